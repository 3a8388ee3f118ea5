source [file dirname [info script]]/common.tcl

load_design $::env(IN_DB)
routing_layers
set name [file rootname [file tail $::env(OUT_DB)]]
set block [ord::get_db_block]

# PARASITICS
# The routed wires are extracted in a session of their own (flow/extract.tcl)
# and read here for each corner, so that the edits below are judged on the
# parasitics that sign-off reads. Nets that the edits make are timed without
# wires until they are routed, and stay short, since every new cell goes
# beside the pin it serves.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(SPEF_FILE)
}

# The port budgets are taken at the register nearest the mean clock
# arrival, and that register is chosen when the SDC is read. Read before the
# SPEF, it was chosen without the routed wires and read the input feeder's
# paths 28 ps better than sign-off (runs/09), so the SDC is read again here
# and once more after the tap balance.
read_constraints
report_corners ${name}_before
report_clock_arrivals $reports/${name}_before_clock.txt

remove_fillers
global_route -start_incremental
set touched {}
set free [dict create]

# TAP BALANCE ON EXTRACTED PARASITICS
# The taps were balanced on placement and global-route estimates. Against
# the routed wires of commit 3b68fbb the south taps came 35 to 60 ps later
# than estimated and some SRAM taps up to 70 ps earlier. Each group is
# brought to the mean arrival at the top's registers, by delay buffers ahead
# of a tap that is early and by taking the last delay buffers out of the
# chain of one that is late. A group that clocks port registers is centred
# on the middle of their arrivals instead of its own mean, because sign-off
# holds every port register within 5% of the period of the mean.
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

# Registers that a port reaches, or that reach a port, through logic alone.
# Ports under case analysis (scan_en) are left out, as in functional timing.
proc is_register {inst} {
  return [regexp {^S?DF} [[$inst getMaster] getName]]
}

proc is_stop {inst} {
  set master [$inst getMaster]
  return [expr {[$master isBlock] || [string match ICG* [$master getName]]}]
}

proc port_registers {} {
  set names [dict create]
  set seen [dict create]
  set forward {}
  set backward {}
  foreach term [$::block getBTerms] {
    set net [$term getNet]
    if {$net eq "NULL" || [lsearch -exact [concat clk [env_list FREE_PORTS]] [$term getName]] >= 0} {
      continue
    }
    if {[$term getIoType] eq "INPUT"} {
      lappend forward $net
    } else {
      lappend backward $net
    }
  }
  while {[llength $forward] > 0} {
    set net [lindex $forward end]
    set forward [lrange $forward 0 end-1]
    if {[dict exists $seen f[$net getId]]} {
      continue
    }
    dict set seen f[$net getId] 1
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} {
        continue
      }
      set inst [$term getInst]
      if {[is_register $inst]} {
        dict set names [$inst getName] 1
      } elseif {![is_stop $inst]} {
        foreach other [$inst getITerms] {
          if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
            lappend forward [$other getNet]
          }
        }
      }
    }
  }
  while {[llength $backward] > 0} {
    set net [lindex $backward end]
    set backward [lrange $backward 0 end-1]
    if {[dict exists $seen b[$net getId]]} {
      continue
    }
    dict set seen b[$net getId] 1
    set driver [net_driver $net]
    if {$driver eq "NULL" || [is_stop $driver]} {
      continue
    }
    if {[is_register $driver]} {
      dict set names [$driver getName] 1
      continue
    }
    foreach other [$driver getITerms] {
      if {[$other isInputSignal] && [$other getNet] ne "NULL"} {
        lappend backward [$other getNet]
      }
    }
  }
  return $names
}

# The middle of the port registers' clock arrivals under each tap.
proc port_register_middles {} {
  set ports [port_registers]
  puts "port registers [dict size $ports]"
  set arrivals [dict create]
  foreach pin [sta::all_registers -clock_pins] {
    set term [sta::sta_to_db_pin $pin]
    if {![dict exists $ports [[$term getInst] getName]]} {
      continue
    }
    set net [$term getNet]
    while {$net ne "NULL" && [lsearch -exact $::group_names [$net getName]] < 0} {
      set driver [net_driver $net]
      if {$driver eq "NULL" || [$driver findITerm A] eq "NULL"} {
        set net NULL
        break
      }
      set net [[$driver findITerm A] getNet]
    }
    if {$net ne "NULL"} {
      dict lappend arrivals [$net getName] [get_property $pin arrival_max_rise]
    }
  }
  set middles [dict create]
  dict for {group times} $arrivals {
    dict set middles $group [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2.0}]
  }
  return $middles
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
set middles [port_register_middles]
set handle [open $reports/${name}_taps.txt w]
puts $handle [format "target %.1f" $target]
dict for {group mean} [tap_groups] {
  set tap [$block findInst [string range $group 0 end-6]]
  set input [$tap findITerm A]
  if {[dict exists $middles $group]} {
    set mean [dict get $middles $group]
  }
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
read_constraints

# TILE BOUNDARY MARGIN
# Flat timing reads the paths from top registers into the tiles up to 27 ps
# worse than the tile's Liberty view (runs/19), since the view's checks are
# written at ideal edges and the tile's pins see up to 240 ps of slew. The
# edits below see the tiles' clock pins with TILE_SETUP_MARGIN_PS more setup
# uncertainty than the SDC gives the clock.
set uncertainty ""
foreach sdc $::env(SDC_FILES) {
  set handle [open $sdc]
  regexp {set_clock_uncertainty -setup (\S+)} [read $handle] -> uncertainty
  close $handle
}
if {$uncertainty eq ""} {
  error "no setup uncertainty in $::env(SDC_FILES)"
}
set tile_clocks [get_pins -of_objects [get_cells -filter "ref_name == xpc_tile" *] -filter "lib_pin_name == clk"]
if {[llength $tile_clocks] == 0} {
  error "no tile clock pins"
}
set_clock_uncertainty -setup [expr {$uncertainty + $::env(TILE_SETUP_MARGIN_PS)}] $tile_clocks
puts "tile clock pins: [llength $tile_clocks] with [expr {$uncertainty + $::env(TILE_SETUP_MARGIN_PS)}] ps setup uncertainty"
report_corners ${name}_margin

# HOLD BUFFERS THAT SETUP CANNOT AFFORD
# Hold repair before routing saw the port registers of the feeder strip
# clocked late and buffered the sample inputs. With the taps balanced, a
# hold buffer on a setup path within ECO_SETUP_GUARD of failing is taken out
# where its paths keep ECO_HOLD_MARGIN without it. The guard covers a hold
# buffer's delay at SS and the 20 ps by which sign-off's extraction read the
# top's setup worse than the flow's on commit 3b68fbb. Paths are read out before any edit, since an edit
# invalidates the tool's path objects. Slacks from get_property are in ps.
set hold_margin $::env(ECO_HOLD_MARGIN)
set setup_guard $::env(ECO_SETUP_GUARD)
set candidates {}
foreach path_end [find_timing_paths -path_delay max -slack_max $setup_guard -group_path_count 5000 -endpoint_path_count 1] {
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

# SETUP BY SIZING
# The route is kept: the setup repair may only give cells another size or
# threshold voltage, so that every net keeps its extracted wire. Each changed
# cell is freed for legal placement and its nets are routed again. It runs
# ahead of the hold repair, which then covers any hold path that the faster
# cells shorten. On the routed database of commit 66d4e69 it changed 511
# cells and took the flow's setup TNS at SS from -4.92 to -1.93 ns (516 to 202
# endpoints); the worst path, a wire, stayed at -161 ps.
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -sequence sizeup -skip_pin_swap \
  -skip_buffer_removal -skip_gate_cloning -skip_buffering -skip_last_gasp -repair_tns 100
set sized 0
foreach inst [$block getInsts] {
  set inst_name [$inst getName]
  if {[dict exists $masters $inst_name] && [dict get $masters $inst_name] eq [[$inst getMaster] getName]} {
    continue
  }
  foreach term [$inst getITerms] {
    if {[$term getNet] ne "NULL" && ![[$term getNet] isSpecial]} {
      lappend touched [[$term getNet] getName]
    }
  }
  dict set free $inst_name 1
  incr sized
}
puts "setup repair changed $sized cells"
report_corners ${name}_setup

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

# USEFUL SKEW
# Sizing leaves a few registers short of setup whose own paths onward have
# room. In runs/15 every register below 0 ps after the ECO had 67 ps or more
# of setup onward and 17 ps or more of hold at FF. Each such register gets a
# tap delay buffer ahead of its clock pin, one per round, when the paths
# that it launches keep SETUP_MARGIN after TAP_STEP_PS more, its D pin keeps
# ECO_HOLD_MARGIN after SKEW_HOLD_COST_PS (the buffer at FF), and its skew
# to every register that launches into it or that it launches into stays
# within ECO_SKEW_LIMIT_PS. A port register takes one only while it stays
# within PORT_SKEW_ROOM_PS of the mean arrival, since sign-off bounds the
# port registers' skew. SRAM pairs are left out of the skew, as in the
# project's own skew check.

# A port reads as no instance's pin and is passed over.
proc sink_arrival {pin} {
  set term [sta::sta_to_db_pin $pin]
  if {$term eq "NULL"} {
    return ""
  }
  set inst [$term getInst]
  set master [[$inst getMaster] getName]
  if {$master eq "fakeram_256x128"} {
    return ""
  }
  set offset 0.0
  if {[dict exists $::offsets $master]} {
    set offset [dict get $::offsets $master]
  }
  foreach other [get_pins -of_objects [get_cells -of_objects $pin]] {
    if {[get_property $other is_clock]} {
      return [expr {[get_property $other arrival_max_rise] + $offset}]
    }
  }
  return ""
}

# How far the earliest register on a path into or out of this one is
# clocked ahead of it. Delay ahead of the clock pin adds to this skew only.
proc skew_behind {inst_name outputs} {
  set capture [get_property [get_pins $inst_name/CLK] arrival_max_rise]
  set low $capture
  set data {}
  foreach pin [get_pins -of_objects [get_cells -of_objects [get_pins $inst_name/CLK]] -filter "direction == input"] {
    if {![get_property $pin is_clock]} {
      lappend data $pin
    }
  }
  set launches [get_fanin -to $data -flat -startpoints_only -trace_arcs enabled]
  set captures [get_fanout -from $outputs -flat -endpoints_only -trace_arcs enabled]
  foreach pin [concat $launches $captures] {
    set time [sink_arrival $pin]
    if {$time ne ""} {
      set low [expr {min($low, $time)}]
    }
  }
  return [expr {$capture - $low}]
}

set setup_margin $::env(SETUP_MARGIN)
set skew_cost $::env(SKEW_HOLD_COST_PS)
set skew_limit $::env(ECO_SKEW_LIMIT_PS)
set port_room $::env(PORT_SKEW_ROOM_PS)
set ports [port_registers]
set mean [register_mean]
set skewed 0
for {set round 0} {$round < 3} {incr round} {
  set pin_names {}
  foreach path_end [find_timing_paths -path_delay max -slack_max $setup_margin -group_path_count 1000 -endpoint_path_count 1] {
    lappend pin_names [get_full_name [$path_end pin]]
  }
  set count 0
  foreach pin_name [lsort -unique $pin_names] {
    set term [sta::sta_to_db_pin [get_pins $pin_name]]
    if {$term eq "NULL" || [[$term getMTerm] getName] ne "D" || ![is_register [$term getInst]]} {
      continue
    }
    set inst [$term getInst]
    set inst_name [$inst getName]
    set outputs [get_pins -of_objects [get_cells -of_objects [get_pins $pin_name]] -filter "direction == output"]
    set onward 1e6
    foreach output $outputs {
      set slack [get_property $output slack_max]
      if {$slack ne "" && $slack < $onward} {
        set onward $slack
      }
    }
    set hold [get_property [get_pins $pin_name] slack_min]
    set arrival [get_property [get_pins $inst_name/CLK] arrival_max_rise]
    set behind [skew_behind $inst_name $outputs]
    set verdict skewed
    if {$onward - $step < $setup_margin} {
      set verdict "no setup onward"
    } elseif {$hold - $skew_cost < $hold_margin} {
      set verdict "no hold"
    } elseif {$behind + $step > $skew_limit} {
      set verdict "skew limit"
    } elseif {[dict exists $ports $inst_name] && $arrival + $step - $mean > $port_room} {
      set verdict "port register"
    }
    puts [format "skew %d: %s setup %.1f onward %.1f hold %.1f behind %.1f, %s" $round $inst_name \
      [get_property [get_pins $pin_name] slack_max] $onward $hold $behind $verdict]
    if {$verdict ne "skewed"} {
      continue
    }
    set clock [$inst findITerm CLK]
    set upstream [$clock getNet]
    $clock disconnect
    lassign [$inst getLocation] x y
    set buffer eco_skew_${round}_$skewed
    set net [clock_buffer $tap_master $buffer $x $y $upstream]
    $clock connect $net
    lappend touched [$upstream getName] [$net getName]
    dict set free $buffer 1
    incr skewed
    incr count
  }
  if {$count == 0} {
    break
  }
}
puts "added $skewed clock delay buffers for setup"
report_corners ${name}_skew

# LONG ROUTED WIRES
# The length repair spaces repeaters on the placement's Steiner trees, and
# the router can still take such a net round a tile on M2 and M3. In runs/10
# a 117 um net took a 255 um route and reached its loads with 536 ps of slew,
# which no drive strength mends. Each load whose extracted slew is over
# ECO_WIRE_SLEW_PS gets a repeater halfway from the driver. Nets that it
# splits have no parasitics until they are routed, so it follows the setup
# sizing and the slew repair.
proc pin_xy {term} {
  lassign [$term getAvgXY] found x y
  if {!$found} {
    lassign [[$term getInst] getLocation] x y
  }
  return [list $x $y]
}

proc in_macro {x y} {
  foreach box $::macro_boxes {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      return 1
    }
  }
  return 0
}

set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

set wire_slew $::env(ECO_WIRE_SLEW_PS)
set wire_buffer $::env(WIRE_BUFFER)
set far_loads [dict create]
foreach pin [get_pins -hierarchical *] {
  if {[get_property $pin direction] ne "input" || [get_property $pin is_clock]} {
    continue
  }
  set slew [get_property $pin slew_max]
  if {$slew eq "" || $slew < $wire_slew} {
    continue
  }
  set term [sta::sta_to_db_pin $pin]
  if {$term eq "NULL" || [[$term getNet] getSigType] ne "SIGNAL"} {
    continue
  }
  dict lappend far_loads [[$term getNet] getName] [get_full_name $pin]
}
set split 0
set inside 0
dict for {net_name pin_names} $far_loads {
  set net [$block findNet $net_name]
  set driver NULL
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      set driver $term
    }
  }
  if {$driver eq "NULL"} {
    continue
  }
  lassign [pin_xy $driver] x0 y0
  set xs {}
  set ys {}
  foreach pin_name $pin_names {
    lassign [pin_xy [sta::sta_to_db_pin [get_pins $pin_name]]] x y
    lappend xs $x
    lappend ys $y
  }
  set x1 [expr {[tcl::mathfunc::max {*}$xs] / 2.0 + [tcl::mathfunc::min {*}$xs] / 2.0}]
  set y1 [expr {[tcl::mathfunc::max {*}$ys] / 2.0 + [tcl::mathfunc::min {*}$ys] / 2.0}]
  set x [expr {($x0 + $x1) / 2.0}]
  set y [expr {($y0 + $y1) / 2.0}]
  # Halfway inside a tile or an SRAM, the legalizer would move the repeater
  # to the macro's edge, up to 60 um away, so such a net is only reported.
  if {[in_macro $x $y]} {
    puts [format "wire: %s left, its midpoint %.1f %.1f is inside a macro" $net_name [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
    incr inside
    continue
  }
  set buffer eco_wire_$split
  insert_buffer -buffer_cell $wire_buffer -load_pins $pin_names \
    -buffer_name $buffer -net_name ${buffer}_net \
    -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
  set new_net [[sta::sta_to_db_pin [get_pins [lindex $pin_names 0]]] getNet]
  lappend touched $net_name [$new_net getName]
  dict set free [[net_driver $new_net] getName] 1
  puts [format "wire: %s %d loads, repeater at %.1f %.1f" $net_name [llength $pin_names] \
    [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
  incr split
}
puts "split $split long routed wires, left $inside with a midpoint inside a macro"

# HOLD REPAIR
# Each endpoint under ECO_HOLD_MARGIN at any corner gets a delay buffer, in
# rounds, on the latest input pin of its path whose setup slack is above
# ECO_SETUP_GUARD. A buffer at the endpoint would slow every path into it,
# and in the trial on runs/10's route the broadcast buffer registers kept
# -8.5 ps at FF, because their D pins also end a read path with little setup
# slack, while the pins on the shift path had plenty.
#
# A setup path through a repeater of the wire split is timed without the
# repeater's wires, which the router can take round a tile. In runs/17's
# trial such a net took 89.5 ps once routed, against 39 ps from the
# placement's estimate, and a hold buffer on a pin behind it cost the path
# its setup. So no pin in the fanin or fanout of a new repeater takes a
# hold buffer.

# Input pins from the endpoint back to the launching register. They are
# read from every path before any slack is asked for, since that search
# leaves the path objects stale.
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

set through_repeater [dict create]
set repeater_inputs [get_pins -quiet eco_wire_*/A]
set repeater_outputs [get_pins -quiet eco_wire_*/Y]
if {[llength $repeater_inputs]} {
  foreach pin [concat [get_fanin -to $repeater_inputs -flat -trace_arcs enabled] \
                 [get_fanout -from $repeater_outputs -flat -trace_arcs enabled]] {
    dict set through_repeater [get_full_name $pin] 1
  }
}
puts "[dict size $through_repeater] pins on paths through [llength $repeater_inputs] new repeaters take no hold buffer"

set hold_cell [lindex [get_lib_cells $::env(HOLD_CELL)] 0]
set added 0
set unplaced [dict create]
for {set round 0} {$round < 4} {incr round} {
  set paths {}
  foreach path_end [find_timing_paths -path_delay min -slack_max $hold_margin -group_path_count 5000 -endpoint_path_count 1] {
    lappend paths [path_inputs $path_end]
  }
  set pins {}
  foreach inputs $paths {
    set chosen ""
    foreach pin_name $inputs {
      if {[dict exists $through_repeater $pin_name]} {
        continue
      }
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
    set pin [get_pins $pin_name]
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
puts "added $added hold buffers, [dict size $unplaced] endpoints without a pin that setup can afford"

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
