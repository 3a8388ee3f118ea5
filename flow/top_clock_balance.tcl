source [file dirname [info script]]/common.tcl

load_design $::env(IN_DB)
routing_layers
set name [file rootname [file tail $::env(OUT_DB)]]

# TAP BALANCE ON GLOBAL-ROUTE PARASITICS
# The clock tree stage balanced the taps on placement estimates, which take
# each net as a Steiner tree. The global route is made here with the next
# stage's settings, and one more round of delay buffers is set ahead of the
# taps that it clocks early. The next stage routes again from scratch:
# adding the buffers inside an incremental route left the estimator in a
# state that repair_design refused (EST-0104).
foreach {layer adjustment} [env_list LAYER_ADJUSTMENTS] {
  set_global_routing_layer_adjustment $layer $adjustment
}
pin_access
global_route -congestion_iterations 20 -allow_congestion -verbose
estimate_parasitics -global_routing
report_corners ${name}_routed

source [file dirname [info script]]/top_taps.tcl
tap_setup
file delete $reports/${name}_taps.txt
balance_taps grt 25 $reports/${name}_taps.txt
detailed_placement
check_placement -verbose
write_db $::env(OUT_DB)
