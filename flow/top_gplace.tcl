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

# Each cell takes the majority side of its neighbours one level nearer to an
# anchor. Ties keep the quadratic position.
set side [dict create]
dict for {name list} $marks {
  dict set side $name [majority $list]
}
set frontier [dict keys $marks]
while {[llength $frontier] > 0} {
  set next [dict create]
  foreach name $frontier {
    set mark [dict get $side $name]
    if {$mark eq "T"} {
      continue
    }
    foreach net [side_nets [$block findInst $name]] {
      foreach other [$net getITerms] {
        set cell [$other getInst]
        if {![dict exists $side [$cell getName]] && [movable $cell]} {
          dict lappend next [$cell getName] $mark
        }
      }
    }
  }
  dict for {name list} $next {
    dict set side $name [majority $list]
  }
  set frontier [dict keys $next]
}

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

report_stage 3_1_gplace
write_db $::env(OUT_DB)
