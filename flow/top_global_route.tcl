source [file dirname [info script]]/common.tcl

load_design $::env(IN_DB)
routing_layers

# LAYER ADJUSTMENTS
foreach {layer adjustment} [env_list LAYER_ADJUSTMENTS] {
  set_global_routing_layer_adjustment $layer $adjustment
}

# ROUTE
# A few gcells at the south edge of the spine over the middle channel stay
# one track over after the router's extra iterations (12 in a trial, after
# 50 iterations and 50 minutes). They are left to the detailed router, which
# has the whole gcell's tracks, so the global route stops after 20 iterations
# and goes on with what is left, in the incremental routes after each repair
# too (30 gcells over on the netlist of commit 9543f82).
set name [file rootname [file tail $::env(OUT_DB)]]
pin_access
global_route -congestion_iterations 20 -allow_congestion \
  -congestion_report_file $reports/${name}_congestion.rpt -verbose
estimate_parasitics -global_routing
report_corners ${name}_routed

# The taps' groups as this route clocks them, after their balance on the
# previous stage's route.
source [file dirname [info script]]/top_taps.tcl
tap_setup
file delete $reports/${name}_taps.txt
tap_groups_report $reports/${name}_taps.txt

# REPAIR
repair_design -max_wire_length $::env(MAX_WIRE_UM) -slew_margin $::env(SLEW_MARGIN)
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $reports/${name}_congestion_design.rpt

# Hold is left to the ECO stage, which repairs it on the extracted route: on
# the route of runs/08 this stage's hold repair took 45 of its 71 minutes and
# added 6 buffers, and the ECO then added 126.
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $reports/${name}_congestion_timing.rpt

# CHECKS AND REPORTS
check_placement -verbose
global_connect
estimate_parasitics -global_routing
report_corners $name
write_db $::env(OUT_DB)
