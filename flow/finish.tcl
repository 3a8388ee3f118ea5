source [file dirname [info script]]/common.tcl

load_design $::env(IN_DB)
set name [file rootname [file tail $::env(OUT_DB)]]

# FINAL VIEWS
# Extraction drops the router's patches from the database, so the database,
# the DEF and the netlist are written ahead of it.
write_db $::env(OUT_DB)
write_def $::env(OUT_DEF)
write_verilog $::env(OUT_NETLIST)

# EXTRACTION
# One rule set serves every corner. The SPEF is read for each corner on its
# own, since a single read leaves the fast corner's hold a few ps off.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(OUT_SPEF)
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(OUT_SPEF)
}

# The port budgets' reference register is chosen when the SDC is read, so
# the SDC is read again on the extracted wires, as sign-off reads it.
read_constraints
report_corners $name

# CLOCK
report_clock_arrivals $reports/${name}_clock.txt

# WIRES
utl::redirectFileBegin $reports/${name}_wires.txt
report_wire_length -net * -detailed_route -summary
utl::redirectFileEnd
