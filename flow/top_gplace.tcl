source [file dirname [info script]]/common.tcl

load_design $::env(IN_DB)
routing_layers
set block [ord::get_db_block]

# INITIAL PLACEMENT
# The quadratic start puts much of the logic inside the tile row, and the
# density force then pushes each cell out at the nearer edge of a tile,
# where it stays, since the tiles are a barrier that it cannot cross again.
# In runs/10 the output feeder's OR gates for tiles 4 to 7 sat in the spine,
# with all their inputs and their load in the feeder strip, and the tap
# broadcast registers sat in the feeder strip, although every tap pin is on
# a tile's north edge. So each cell is given a side before the Nesterov
# placement starts.
global_placement -skip_nesterov_place -density $::env(DENSITY)

set tile_box NULL
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "xpc_tile"} {
    set tile_box [$inst getBBox]
    break
  }
}
set row_lo [$tile_box yMin]
set row_hi [$tile_box yMax]
set row_middle [expr {($row_lo + $row_hi) / 2}]
set fanout_limit $::env(SIDE_FANOUT_LIMIT)

proc movable {inst} {
  return [expr {[[$inst getMaster] getType] eq "CORE" && [$inst getPlacementStatus] ni {FIRM FIXED LOCKED COVER}}]
}

proc side_nets {inst} {
  set nets {}
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [llength [$net getITerms]] <= $::fanout_limit} {
      lappend nets $net
    }
  }
  return $nets
}

proc majority {marks} {
  set south [llength [lsearch -all -exact $marks S]]
  set north [llength [lsearch -all -exact $marks N]]
  if {$south == $north} {
    return T
  }
  return [expr {$south > $north ? "S" : "N"}]
}

# Anchors: ports by their edge, and tile and SRAM pins by their side of the
# tile row's middle. Clock, reset and scan enable nets are left out by their
# fanout.
set marks [dict create]
foreach term [$block getBTerms] {
  set net [$term getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] > $fanout_limit} {
    continue
  }
  set mark [expr {[[$term getBBox] yMax] < $row_lo ? "S" : "N"}]
  foreach other [$net getITerms] {
    if {[movable [$other getInst]]} {
      dict lappend marks [[$other getInst] getName] $mark
    }
  }
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net eq "NULL" || [$net isSpecial] || [llength [$net getITerms]] > $fanout_limit} {
      continue
    }
    lassign [$term getAvgXY] found x y
    set mark [expr {$y < $row_middle ? "S" : "N"}]
    foreach other [$net getITerms] {
      if {[movable [$other getInst]]} {
        dict lappend marks [[$other getInst] getName] $mark
      }
    }
  }
}

# Registers are also anchors by module, on the side where the plan puts
# them: the feeders in the feeder strip, and the engine, the loopback
# receiver, the control registers and the SRAM wrappers north of the tile
# row. In runs/14, 105 feeder registers were placed north of the row, the
# skid buffer's fill count among them, and the ready input's path to it
# crossed the row three times through the middle channel (-116.1 ps at
# sign-off). With only the feeders anchored, 141 of the engine's registers
# were placed south of the row.
foreach inst [$block getInsts] {
  if {![movable $inst]} {
    continue
  }
  set name [$inst getName]
  if {[string match {u_feeder_*.*} $name]} {
    dict set marks $name S
  } elseif {[regexp {^(u_engine|u_lb_rx|u_ctrl|u_cap[0-3]|u_cdl[0-3]|u_cul[0-3])\.} $name]} {
    dict set marks $name N
  }
}

# Each cell takes the majority side of its neighbours one level nearer to an
# anchor. Ties keep the quadratic position.
proc spread_sides {frontier} {
  while {[llength $frontier] > 0} {
    set next [dict create]
    foreach name $frontier {
      set inst [$::block findInst $name]
      set mark [dict get $::side $name]
      if {$inst eq "NULL" || $mark eq "T"} {
        continue
      }
      foreach net [side_nets $inst] {
        foreach other [$net getITerms] {
          set cell [$other getInst]
          if {![dict exists $::side [$cell getName]] && [movable $cell]} {
            dict lappend next [$cell getName] $mark
          }
        }
      }
    }
    dict for {name list} $next {
      dict set ::side $name [majority $list]
    }
    set frontier [dict keys $next]
  }
}

set side [dict create]
dict for {name list} $marks {
  dict set side $name [majority $list]
}
spread_sides [dict keys $marks]

# Cells that start on the wrong side of the tile row, or inside it, are
# moved just past its edge on their own side.
set gap [expr {round(3.0 * [$block getDbUnitsPerMicron])}]
set counts [dict create S 0 N 0 T 0 none 0 moved 0]
foreach inst [$block getInsts] {
  if {![movable $inst]} {
    continue
  }
  set name [$inst getName]
  set mark [expr {[dict exists $side $name] ? [dict get $side $name] : "none"}]
  dict incr counts $mark
  lassign [$inst getLocation] x y
  set height [[$inst getMaster] getHeight]
  if {$mark eq "S" && $y + $height > $row_lo - $gap} {
    $inst setLocation $x [expr {$row_lo - $gap - $height}]
    dict incr counts moved
  } elseif {$mark eq "N" && $y < $row_hi + $gap} {
    $inst setLocation $x [expr {$row_hi + $gap}]
    dict incr counts moved
  }
}
set handle [open $reports/3_1_gplace_sides.txt w]
dict for {key count} $counts {
  puts $handle "$key $count"
}
close $handle

# BEAM-WEIGHT STAGES
# Each beam-weight bit is a chain of two-pin nets from a west port to an
# east port, whose length does not depend on where its two registers sit.
# The quadratic start leaves them at the die's centre, and in runs/11 the
# Nesterov placement kept the first stage 230 to 380 um from its input
# ports (-160.4 ps at global route). Both stages are packed at the edges
# where the plan puts them, and held there while the other cells spread.
proc band_rows {x y_lo y_hi} {
  set rows {}
  foreach row [$::block getRows] {
    set box [$row getBBox]
    if {[$box xMin] <= $x && [$box xMax] >= $x && [$box yMin] >= $y_lo && [$box yMax] <= $y_hi} {
      lappend rows [list [$box yMin] $row]
    }
  }
  return [lsort -integer -index 0 $rows]
}

# Cells sorted by their key fill the rows from the bottom, a few to a row,
# each followed by a gap of its own width, east from x in mode "east" and
# west from it in mode "west".
proc pack_cells {keyed x mode y_lo y_hi} {
  set keyed [lsort -real -index 0 $keyed]
  set count [llength $keyed]
  set rows [band_rows $x $y_lo $y_hi]
  set placed {}
  set span [dict create]
  set index 0
  foreach pair $keyed {
    set inst [lindex $pair 1]
    set row_index [expr {$index * [llength $rows] / $count}]
    set width [[$inst getMaster] getWidth]
    set offset [expr {[dict exists $span $row_index] ? [dict get $span $row_index] : 0}]
    lappend placed [list $inst $row_index $offset $width]
    dict set span $row_index [expr {$offset + 2 * $width}]
    incr index
  }
  set widest 0
  foreach item $placed {
    lassign $item inst row_index offset width
    set row [lindex $rows $row_index 1]
    set total [dict get $span $row_index]
    set widest [expr {max($widest, $total)}]
    switch $mode {
      east { set left [expr {$x + $offset}] }
      west { set left [expr {$x - $offset - $width}] }
    }
    set site [[$row getSite] getWidth]
    set origin [[$row getBBox] xMin]
    set left [expr {$origin + (($left - $origin) / $site) * $site}]
    $inst setOrient [$row getOrient]
    $inst setLocation $left [[$row getBBox] yMin]
    $inst setPlacementStatus FIRM
    lappend ::planned $inst
  }
  return [format "%d rows, %.1f um wide" [llength $rows] [expr {$widest / double([$::block getDbUnitsPerMicron])}]]
}

# The register behind a port, through the buffers that the floorplan put on
# the port nets.
proc signal_terms {inst direction} {
  set terms {}
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$term isClocked]} {
      continue
    }
    if {($direction eq "in" && [$term isInputSignal]) || ($direction eq "out" && [$term isOutputSignal])} {
      lappend terms $term
    }
  }
  return $terms
}

proc registers_after {net depth} {
  set found {}
  foreach term [$net getITerms] {
    set inst [$term getInst]
    if {![$term isInputSignal] || ![movable $inst]} {
      continue
    }
    if {[[$inst getMaster] isSequential]} {
      lappend found $inst
    } elseif {$depth > 0 && [llength [signal_terms $inst in]] == 1} {
      foreach out [signal_terms $inst out] {
        lappend found {*}[registers_after [$out getNet] [expr {$depth - 1}]]
      }
    }
  }
  return $found
}

proc register_before {net depth} {
  foreach term [$net getITerms] {
    if {![$term isOutputSignal]} {
      continue
    }
    set inst [$term getInst]
    if {![movable $inst]} {
      return NULL
    }
    if {[[$inst getMaster] isSequential]} {
      return $inst
    }
    set inputs [signal_terms $inst in]
    if {$depth > 0 && [llength $inputs] == 1} {
      return [register_before [[lindex $inputs 0] getNet] [expr {$depth - 1}]]
    }
  }
  return NULL
}

proc port_registers {pattern} {
  set keyed {}
  foreach term [$::block getBTerms] {
    if {![string match $pattern [$term getName]] || [$term getNet] eq "NULL"} {
      continue
    }
    set y [[$term getBBox] yMin]
    if {[$term getIoType] eq "INPUT"} {
      foreach inst [registers_after [$term getNet] 3] {
        lappend keyed [list $y $inst]
      }
    } else {
      set inst [register_before [$term getNet] 3]
      if {$inst ne "NULL"} {
        lappend keyed [list $y $inst]
      }
    }
  }
  return $keyed
}

proc port_span {pattern} {
  set ys {}
  foreach term [$::block getBTerms] {
    if {[string match $pattern [$term getName]]} {
      lappend ys [[$term getBBox] yMin] [[$term getBBox] yMax]
    }
  }
  return [list [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$ys]]
}

set planned {}
set core [$block getCoreArea]
set micron [$block getDbUnitsPerMicron]
set edge_gap [expr {round(2.0 * $micron)}]
set row_height [[lindex [$block getRows] 0] getBBox]
set row_height [expr {[$row_height yMax] - [$row_height yMin]}]
set handle [open $reports/3_1_gplace_planned.txt w]

# Beam-weight stages at the west and east edges, each register level with
# its own port.
lassign [port_span bw_in_*] y_lo y_hi
set west [port_registers bw_in_*]
set shape [pack_cells $west [expr {[$core xMin] + $edge_gap}] east [expr {$y_lo - 2 * $row_height}] [expr {$y_hi + 2 * $row_height}]]
puts $handle "bw first stage: [llength $west] registers at the west edge, $shape"
lassign [port_span bw_out_*] y_lo y_hi
set east [port_registers bw_out_*]
set shape [pack_cells $east [expr {[$core xMax] - $edge_gap}] west [expr {$y_lo - 2 * $row_height}] [expr {$y_hi + 2 * $row_height}]]
puts $handle "bw second stage: [llength $east] registers at the east edge, $shape"

close $handle

# MIDDLE CHANNEL
# Routability inflation crowds the spine above the middle channel, and in
# runs/10 part of the tap broadcast escaped down the channel into the feeder
# strip, so that its nets crossed the tile row twice. The channel is closed
# while the cells spread, and opened again for the repeaters of the next
# stages. Its partial blockage from the floorplan stays until then.
set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "xpc_tile"} {
    set box [$inst getBBox]
    lappend tiles [list [$box xMin] [$box xMax]]
  }
}
set tiles [lsort -integer -index 0 $tiles]
set widest 0
foreach left [lrange $tiles 0 end-1] right [lrange $tiles 1 end] {
  set gap [expr {[lindex $right 0] - [lindex $left 1]}]
  if {$gap > $widest} {
    set widest $gap
    set channel [list [lindex $left 1] [lindex $right 0]]
  }
}
set closed [odb::dbBlockage_create $block [lindex $channel 0] $row_lo [lindex $channel 1] $row_hi]

# GLOBAL PLACEMENT
# Timing-driven, because the engine's multiplier stages and the long
# distribution and collection buses fill most of the cycle at SS.
# Routability-driven, because the SRAM channels and the spine carry wide
# buses through narrow space. The top's logic is a small part of the die, so
# the density keeps each group packed near its ports and macro pins.
global_placement -skip_initial_place -timing_driven -routability_driven -density $::env(DENSITY)
odb::dbBlockage_destroy $closed

# ESCAPED CELLS
# Some cells still cross the tile row while the density force spreads
# them, and the buffers that the timing-driven mode adds meanwhile have no
# side. In a trial of runs/12, 8 of the 1,024 loads of the tile outputs
# ended north of the row, among them collection OR gates 180 um from their
# tile pins, and a buffer between tile 4 and its OR gate sat in the SRAM
# band. Each cell found on the wrong side of the row, or inside it, goes
# back just past the row's edge on its own side, at the mean x of the pins
# that it connects to.
proc mean_x {inst} {
  set sum 0.0
  set count 0
  foreach net [side_nets $inst] {
    foreach other [$net getITerms] {
      lassign [$other getAvgXY] found x y
      if {$found && [$other getInst] ne $inst} {
        set sum [expr {$sum + $x}]
        incr count
      }
    }
    foreach term [$net getBTerms] {
      set box [$term getBBox]
      set sum [expr {$sum + ([$box xMin] + [$box xMax]) / 2.0}]
      incr count
    }
  }
  if {$count == 0} {
    return [lindex [$inst getLocation] 0]
  }
  return [expr {round($sum / $count)}]
}

# The buffers that the timing-driven placement added take their side from
# their neighbours first.
set known [dict size $side]
spread_sides [dict keys $side]
set offset [expr {round(3.0 * $micron)}]
set returned 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![movable $inst] || ![dict exists $side $name]} {
    continue
  }
  set mark [dict get $side $name]
  lassign [$inst getLocation] x y
  set height [[$inst getMaster] getHeight]
  set width [[$inst getMaster] getWidth]
  if {$mark eq "S" && $y + $height > $row_lo} {
    set y [expr {$row_lo - $offset - $height}]
  } elseif {$mark eq "N" && $y < $row_hi} {
    set y [expr {$row_hi + $offset}]
  } else {
    continue
  }
  set x [expr {min(max([mean_x $inst], [$core xMin]), [$core xMax] - $width)}]
  $inst setLocation $x $y
  incr returned
}
set handle [open $reports/3_1_gplace_sides.txt a]
puts $handle "added during placement [expr {[dict size $side] - $known}]"
puts $handle "returned $returned"
close $handle

foreach inst $planned {
  $inst setPlacementStatus PLACED
}

# STRAY CELLS
# A cell can keep the side that its mark gave it while nearly every pin
# that it connects to lies across the row. In runs/15 the AOI gate ahead of
# the skid buffer's fill count register sat in the spine with all but one
# of its neighbours' pins in the feeder strip, and the path crossed the row
# twice (-23.6 ps after the ECO's sizing). Each cell with at least three
# quarters of those pins, and two or more, on the other side goes there at
# their mean x. A second round takes the cells that the first one freed.
set strays 0
foreach round {1 2} {
  foreach inst [$block getInsts] {
    if {![movable $inst]} {
      continue
    }
    set south 0
    set north 0
    foreach net [side_nets $inst] {
      foreach other [$net getITerms] {
        if {[$other getInst] eq $inst} {
          continue
        }
        lassign [$other getAvgXY] found x y
        if {!$found} {
          continue
        }
        if {$y < $row_middle} {
          incr south
        } else {
          incr north
        }
      }
      foreach term [$net getBTerms] {
        if {[[$term getBBox] yMax] < $row_lo} {
          incr south
        } else {
          incr north
        }
      }
    }
    lassign [$inst getLocation] x y
    set height [[$inst getMaster] getHeight]
    set width [[$inst getMaster] getWidth]
    if {$y >= $row_hi && $south >= 2 && $south >= 3 * $north} {
      set y [expr {$row_lo - $offset - $height}]
    } elseif {$y + $height <= $row_lo && $north >= 2 && $north >= 3 * $south} {
      set y [expr {$row_hi + $offset}]
    } else {
      continue
    }
    set x [expr {min(max([mean_x $inst], [$core xMin]), [$core xMax] - $width)}]
    $inst setLocation $x $y
    incr strays
  }
}
set handle [open $reports/3_1_gplace_sides.txt a]
puts $handle "moved across $strays"
close $handle

report_stage 3_1_gplace
write_db $::env(OUT_DB)
