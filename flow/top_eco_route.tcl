source [file dirname [info script]]/common.tcl

read_db $::env(IN_DB)
set name [file rootname [file tail $::env(OUT_DB)]]
set block [ord::get_db_block]

# The router stops on a pin that it finds no access to (DRT-1231), also on
# nets that the ECO did not touch. The wires of those pins' nets, named in
# CLEAR_PINS by the previous attempt, are taken out and routed again.
foreach pin_name [split [string trim [env_list CLEAR_PINS]]] {
  if {$pin_name eq ""} {
    continue
  }
  set split [string last / $pin_name]
  set inst [$block findInst [string range $pin_name 0 [expr {$split - 1}]]]
  if {$inst eq "NULL"} {
    error "no instance for $pin_name"
  }
  set net [[$inst findITerm [string range $pin_name [expr {$split + 1}] end]] getNet]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  puts "cleared [$net getName] at $pin_name"
}

detailed_route -output_drc $reports/${name}_drc.rpt -verbose 1
if {![design_is_routed]} {
  error "nets are left unrouted"
}
report_cells $reports/${name}_cells.txt
utl::redirectFileBegin $reports/${name}_area.txt
report_design_area
utl::redirectFileEnd
write_db $::env(OUT_DB)
