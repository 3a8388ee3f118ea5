source [file dirname [info script]]/common.tcl

load_design $::env(IN_DB)
routing_layers
set name [file rootname [file tail $::env(OUT_DB)]]
set block [ord::get_db_block]

# PARASITICS
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(SPEF_FILE)
}
read_constraints
report_corners ${name}_before

remove_fillers
global_route -start_incremental

# HOLD BUFFERS
# The ECO route moves the clock wires that the ECO changed, and with them
# the port reference and the tiles' clock pins. In runs/21 three endpoints
# that the ECO had left at 8 ps or more, or had to leave alone next to one
# of its wire repeaters, missed hold at FF by up to 4.7 ps after the route
# (two tile scan inputs and one scan input of a register). Each endpoint
# under HOLD_MARGIN at any corner gets a buffer on the latest input pin of
# its worst path that keeps SETUP_GUARD of setup slack.
proc path_inputs {path_end} {
  set inputs {}
  foreach pin [[$path_end path] pins] {
    set term [sta::sta_to_db_pin $pin]
    if {$term eq "NULL"} {
      break
    }
    set direction [get_property $pin direction]
    if {$direction eq "output" && [[[$term getInst] getMaster] isSequential]} {
      break
    }
    if {$direction eq "input"} {
      lappend inputs [get_full_name $pin]
    }
  }
  return $inputs
}

set hold_margin $::env(HOLD_MARGIN)
set setup_guard $::env(SETUP_GUARD)
set hold_cell [lindex [get_lib_cells $::env(HOLD_CELL)] 0]
set touched {}
set free [dict create]
set added 0
set unplaced [dict create]
for {set round 0} {$round < 4} {incr round} {
  set paths {}
  foreach path_end [find_timing_paths -path_delay min -slack_max $hold_margin -group_path_count 1000 -endpoint_path_count 1] {
    lappend paths [path_inputs $path_end]
  }
  set pins {}
  foreach inputs $paths {
    set chosen ""
    foreach pin_name $inputs {
      if {[get_property [get_pins $pin_name] slack_max] >= $setup_guard} {
        set chosen $pin_name
        break
      }
    }
    if {$chosen eq ""} {
      dict set unplaced [lindex $inputs 0] 1
    } else {
      lappend pins $chosen
    }
  }
  set count 0
  foreach pin_name [lsort -unique $pins] {
    set term [sta::sta_to_db_pin [get_pins $pin_name]]
    set upstream [[$term getNet] getName]
    lassign [[$term getInst] getLocation] x y
    set buffer hold_eco_${round}_$added
    insert_buffer -buffer_cell $hold_cell -load_pins [list $pin_name] \
      -buffer_name $buffer -net_name ${buffer}_net \
      -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
    set new_net [$term getNet]
    lappend touched $upstream [$new_net getName]
    foreach other [$new_net getITerms] {
      if {[$other isOutputSignal]} {
        dict set free [[$other getInst] getName] 1
      }
    }
    puts "hold: $pin_name"
    incr added
    incr count
  }
  if {$count == 0} {
    break
  }
}
puts "added $added hold buffers, [dict size $unplaced] endpoints without a pin that setup can afford"
if {[dict size $unplaced]} {
  puts "left: [dict keys $unplaced]"
}

# LEGAL PLACEMENT AND ROUTE
# Only the new buffers move.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $free [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

foreach net_name [lsort -unique $touched] {
  set net [$block findNet $net_name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental

set fillers {}
foreach vt $::env(VT_LIST) {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fillers ${cell}_ASAP7_75t_[vt_tag $vt]
  }
}
filler_placement $fillers
global_connect
check_placement -verbose

# The new nets have no wires until they are routed, which reads their hold
# a little short.
report_corners $name
write_db $::env(OUT_DB)
