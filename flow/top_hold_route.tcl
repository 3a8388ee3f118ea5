source [file dirname [info script]]/common.tcl

read_db $::env(IN_DB)
set name [file rootname [file tail $::env(OUT_DB)]]
set block [ord::get_db_block]

# Only the hold buffers' nets are left without wires. The ECO route's
# clearing of M2 wires along pins would take out more than 900 routed nets
# again, so it is left out here, and a stop on a pin without access point
# (DRT-1231) clears that pin's net for the next attempt, as for the ECO.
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
write_db $::env(OUT_DB)
