source [file dirname [info script]]/common.tcl

load_design $::env(IN_DB)
routing_layers
set name [file rootname [file tail $::env(OUT_DB)]]
set block [ord::get_db_block]

# EXTRACTION
# The routed wires are extracted and read for each corner, as in the final
# stage, so that the edits below are judged on the parasitics that sign-off
# reads. Nets that the edits make are timed without wires until they are
# routed, and stay short, since every new cell goes beside the pin it serves.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
set spef $reports/${name}_before.spef
write_spef $spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}
report_corners ${name}_before
report_clock_arrivals $reports/${name}_before_clock.txt

remove_fillers
global_route -start_incremental
set touched {}
set free [dict create]

# TAP BALANCE ON EXTRACTED PARASITICS
# The taps were balanced on placement and global-route estimates, which put
# the south taps' long feeds 35 to 60 ps early and the SRAM taps up to 70 ps
# late against the routed wires. Each group is brought to the mean arrival
# at the top's registers, by delay buffers ahead of a tap that is early and
# by taking the last delay buffers out of the chain of one that is late.
source [file dirname [info script]]/top_taps.tcl
tap_setup

proc register_mean {} {
  set sum 0.0
  set count 0
  foreach pin [sta::all_registers -clock_pins] {
    set master [[[[sta::sta_to_db_pin $pin] getInst] getMaster] getName]
    if {[dict exists $::offsets $master]} {
      continue
    }
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    incr count
  }
  return [expr {$sum / $count}]
}

proc net_driver {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return [$term getInst]
    }
  }
  return NULL
}

set step $::env(TAP_STEP_PS)
set target [register_mean]
set handle [open $reports/${name}_taps.txt w]
puts $handle [format "target %.1f" $target]
dict for {group mean} [tap_groups] {
  set tap [$block findInst [string range $group 0 end-6]]
  set input [$tap findITerm A]
  set delta [expr {$target - $mean}]
  set count [expr {int(floor(abs($delta) / $step + 0.3))}]
  puts $handle [format "%-32s %8.1f %+4d" $group $mean [expr {$delta < 0 ? -$count : $count}]]
  if {$count == 0} {
    continue
  }
  if {$delta > 0} {
    set net [$input getNet]
    lappend touched [$net getName]
    $input disconnect
    lassign [$tap getLocation] x y
    for {set index 0} {$index < $count} {incr index} {
      set net [clock_buffer $tap_master [$tap getName]_delay_eco_$index $x $y $net]
      lappend touched [$net getName]
    }
    $input connect $net
    continue
  }
  for {set index 0} {$index < $count} {incr index} {
    set net [$input getNet]
    set delay [net_driver $net]
    if {$delay eq "NULL" || ![string match [$tap getName]_delay_* [$delay getName]]} {
      break
    }
    set upstream [[$delay findITerm A] getNet]
    $input disconnect
    odb::dbInst_destroy $delay
    odb::dbNet_destroy $net
    $input connect $upstream
    lappend touched [$upstream getName]
  }
}
close $handle
report_clock_arrivals $reports/${name}_balanced_clock.txt

# HOLD BUFFERS THAT SETUP CANNOT AFFORD
# Hold repair before routing saw the port registers of the feeder strip
# clocked late and buffered the sample inputs. With the taps balanced, a
# hold buffer on a failing setup path is taken out where its paths keep the
# hold margin without it. Paths are read out before any edit, since an edit
# invalidates the tool's path objects. Slacks from get_property are in ps.
set hold_margin $::env(HOLD_MARGIN)
set candidates {}
foreach path_end [find_timing_paths -path_delay max -slack_max 0 -group_path_count 2000 -endpoint_path_count 1] {
  foreach pin [[$path_end path] pins] {
    set inst_name [get_name [get_cells -of_objects $pin]]
    if {[string match hold* $inst_name]} {
      lappend candidates $inst_name
    }
  }
}
set removed 0
foreach inst_name [lsort -unique $candidates] {
  set hold_paths [find_timing_paths -path_delay min -through [get_pins $inst_name/Y] -group_path_count 1]
  if {[llength $hold_paths] == 0} {
    continue
  }
  set hold_slack [expr {[[lindex $hold_paths 0] slack] * 1e12}]
  set delay [expr {[get_property [get_pins $inst_name/Y] arrival_min_rise] - [get_property [get_pins $inst_name/A] arrival_min_rise]}]
  if {$hold_slack - $delay < $hold_margin} {
    continue
  }
  # remove_buffers refuses the repair's buffers (RSZ-0097), so the loads
  # are moved to the buffer's input net by hand.
  set inst [$block findInst $inst_name]
  set upstream [[$inst findITerm A] getNet]
  set downstream [[$inst findITerm Y] getNet]
  if {[llength [$downstream getBTerms]] > 0} {
    continue
  }
  set loads {}
  foreach term [$downstream getITerms] {
    if {[$term getInst] ne $inst} {
      lappend loads $term
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $downstream
  foreach term $loads {
    $term connect $upstream
  }
  lappend touched [$upstream getName]
  incr removed
}
puts "removed $removed of [llength [lsort -unique $candidates]] hold buffers on failing setup paths"

# HOLD REPAIR
# Each endpoint under the hold margin at any corner gets a delay buffer ahead
# of its pin, in rounds, where its setup slack allows.
set hold_cell [lindex [get_lib_cells $::env(HOLD_CELL)] 0]
set added 0
for {set round 0} {$round < 4} {incr round} {
  set pins {}
  foreach path_end [find_timing_paths -path_delay min -slack_max $hold_margin -group_path_count 5000 -endpoint_path_count 1] {
    lappend pins [get_full_name [$path_end pin]]
  }
  set count 0
  foreach pin_name $pins {
    set pin [get_pins $pin_name]
    if {[get_property $pin slack_max] < 2 * $hold_margin} {
      continue
    }
    set inst [[sta::sta_to_db_pin $pin] getInst]
    lassign [$inst getLocation] x y
    set buffer eco_hold_${round}_$added
    set upstream [[[sta::sta_to_db_pin $pin] getNet] getName]
    insert_buffer -buffer_cell $hold_cell -load_pins [list $pin_name] \
      -buffer_name $buffer -net_name ${buffer}_net \
      -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
    # The tool appends a number to the names that it is given.
    set new_net [[sta::sta_to_db_pin $pin] getNet]
    lappend touched $upstream [$new_net getName]
    dict set free [[net_driver $new_net] getName] 1
    incr added
    incr count
  }
  if {$count == 0} {
    break
  }
}
puts "added $added hold buffers"

# SLEW
# No electrical repair runs after detailed routing, and the extracted wires
# of some high-fanout nets slow their edges past the Liberty limit. The
# driver of each such net is given the next drive strength of its family.
proc next_drive {master_name} {
  set pattern {^(.*x)([0-9]+)f?(_ASAP7_75t_[A-Z]+)$}
  if {![regexp $pattern $master_name -> stem drive tail]} {
    return ""
  }
  set best ""
  set best_drive 1000
  foreach cell [get_lib_cells ${stem}*${tail}] {
    set other [get_name $cell]
    if {[regexp $pattern $other -> other_stem size other_tail] && $other_stem eq $stem
        && $size > $drive && $size < $best_drive && ![dict exists $::barred $other]} {
      set best $other
      set best_drive $size
    }
  }
  return $best
}

set barred [dict create]
foreach pattern $dont_use {
  foreach cell [get_lib_cells -quiet $pattern] {
    dict set barred [get_name $cell] 1
  }
}
set resized 0
for {set round 0} {$round < 3} {incr round} {
  set report $reports/${name}_slew_$round.txt
  utl::redirectFileBegin $report
  report_check_types -max_slew -violators
  utl::redirectFileEnd
  set drivers {}
  set handle [open $report]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin_name]} {
      set net [get_nets -quiet -of_objects [get_pins -quiet $pin_name]]
      if {$net eq ""} {
        continue
      }
      foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
        lappend drivers [[[sta::sta_to_db_pin $driver] getInst] getName]
      }
    }
  }
  close $handle
  set count 0
  foreach inst_name [lsort -unique $drivers] {
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      puts "slew: no instance $inst_name"
      continue
    }
    set bigger [next_drive [[$inst getMaster] getName]]
    if {$bigger eq ""} {
      continue
    }
    foreach term [$inst getITerms] {
      if {[$term getNet] ne "NULL" && ![[$term getNet] isSpecial]} {
        lappend touched [[$term getNet] getName]
      }
    }
    replace_cell $inst_name $bigger
    dict set free $inst_name 1
    incr count
  }
  incr resized $count
  if {$count == 0} {
    break
  }
}
puts "resized $resized drivers for slew"

# LEGAL PLACEMENT AND ROUTE
# Only the new cells move: the others are locked while the placer works.
set moved {}
foreach inst [$block getInsts] {
  set inst_name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $free $inst_name]
      && ![string match *_delay_eco_* $inst_name]} {
    $inst setPlacementStatus LOCKED
    lappend moved $inst
  }
}
detailed_placement
foreach inst $moved {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

foreach net_name [lsort -unique $touched] {
  set net [$block findNet $net_name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

# The incremental route starts from the guides in the database and routes
# only the nets whose wires were taken out.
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

report_cells $reports/${name}_cells.txt
write_db $::env(OUT_DB)
