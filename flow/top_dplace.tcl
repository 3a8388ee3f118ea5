source [file dirname [info script]]/common.tcl

load_design $::env(IN_DB)
routing_layers

# The partial blockages over the SRAM channels served global placement only.
# The legalizer and its checks take any blockage as a hard one, so they go.
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100} {
    odb::dbBlockage_destroy $blockage
  }
}
estimate_parasitics -placement

# PORT BUFFERS AND ELECTRICAL REPAIR
# Long nets get repeaters by length and with a slew margin. In runs/09 single
# repeaters drove 215 to 235 um of wire, and the detailed route took their
# slew from 262 ps as the global route estimated it to 435 ps, past the
# 320 ps limit, and 110 ps onto the slowest tile output path.
set repair_args [list -max_wire_length $::env(MAX_WIRE_UM) -slew_margin $::env(SLEW_MARGIN)]
buffer_ports -inputs -outputs
repair_design {*}$repair_args
detailed_placement

# SETUP REPAIR
estimate_parasitics -placement
repair_timing -setup -repair_tns 100

# Setup repair leaves a few long two-pin nets over the slew limit, so the
# electrical repair runs once more before the last legalization.
repair_design {*}$repair_args
detailed_placement
optimize_mirroring

check_placement -verbose
report_stage 3_2_place
write_db $::env(OUT_DB)
