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
#
# The two routes need not agree on the trunk. In runs/20 this route put the
# east half of the trunk 60 to 200 ps late (clk_tap_south_4 at 830 ps, the
# west taps at 622 to 643 ps, against 605 to 627 ps for all taps on the
# clock tree stage's estimate), and the round gave the west taps up to eight
# delay buffers each. The next stage's route then put the east half early
# (clk_tap_south_4 at 678 ps, clk_tap_north_0 at 847 ps). So this round
# brings the early groups up to the median group only, which leaves a group
# that one route alone makes late as it is; the ECO stage balances all taps
# again on the extracted wires.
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
balance_taps grt 25 $reports/${name}_taps.txt median
detailed_placement
check_placement -verbose
write_db $::env(OUT_DB)
