# Holds a floorplanned or placed database to the floorplan and scan targets.

set level $::env(LEVEL)
set platform $::env(FLOW_HOME)/platforms/asap7

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
if {$level eq "xpc_top"} {
  read_lef $::env(TILE_LEF)
}
read_db $::env(DB)

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set failures 0

set limits [open signoff/$level.limits.toml]
set text [read $limits]
close $limits
if {![regexp {\mtop_layer\s*=\s*"(\w+)"} $text -> top_layer] || [$tech findLayer $top_layer] eq "NULL"} {
  puts "FAIL no top_layer in signoff/$level.limits.toml"
  exit 1
}

proc check {ok text} {
  if {$ok} {
    puts "PASS $text"
  } else {
    puts "FAIL $text"
    incr ::failures
  }
}

proc um {dbu} {
  return [ord::dbu_to_microns $dbu]
}

set die [$block getDieArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]

# PIN SIDES
# Each port group has its edge; a pin within 0.1 um of an edge is on it.
proc pin_edge {bterm} {
  set box [$bterm getBBox]
  set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
  if {$y < 0.1} {
    return south
  }
  if {$y > $::die_height - 0.1} {
    return north
  }
  if {$x < 0.1} {
    return west
  }
  if {$x > $::die_width - 0.1} {
    return east
  }
  return inside
}

proc pin_layer_ok {bterm} {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if {[$layer getRoutingLevel] > [[$::tech findLayer $::top_layer] getRoutingLevel]} {
        return 0
      }
    }
  }
  return 1
}

if {$level eq "xpc_tile"} {
  set sides {
    {in_* south} {out_* south} {scan_* south}
    {clk north} {rst_n north} {frz north} {dir north} {tap_* north}
  }
} else {
  set sides {
    {smp_* south} {scan_* south}
    {lb_* north} {tdd_* north} {cal_* north} {clk north} {rst_n north}
    {bw_in_* west} {bw_out_* east}
  }
}

set misplaced {}
set high_pins {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set want ""
  foreach entry $sides {
    if {[string match [lindex $entry 0] $name]} {
      set want [lindex $entry 1]
      break
    }
  }
  if {$want eq "" || [pin_edge $bterm] ne $want} {
    lappend misplaced $name
  }
  if {![pin_layer_ok $bterm]} {
    lappend high_pins $name
  }
}
check [expr {[llength $misplaced] == 0}] "pin sides ([llength $misplaced] misplaced: [lrange $misplaced 0 4])"
check [expr {[llength $high_pins] == 0}] "pins at or below $top_layer ([llength $high_pins] above)"

# SCAN
# Every register is a scan flop whose enable is on scan_en.
set plain 0
set scan 0
set loose_enable 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match DFF* $master] || [string match DHL* $master] || [string match DLL* $master]} {
    incr plain
  }
  if {[string match SDFH* $master]} {
    incr scan
    set net [[$inst findITerm SE] getNet]
    if {$net eq "NULL" || ![string match scan_en* [$net getName]] && [llength [$net getBTerms]] == 0} {
      set driver_ok 0
      if {$net ne "NULL"} {
        foreach iterm [$net getITerms] {
          if {[$iterm isOutputSignal] && [string match BUF* [[$iterm getInst] getMaster] getName]]} {
            set driver_ok 1
          }
        }
      }
      if {!$driver_ok} {
        incr loose_enable
      }
    }
  }
}
check [expr {$plain == 0 && $scan > 0}] "every register is a scan flop ($scan scan, $plain plain)"
check [expr {$loose_enable == 0}] "scan enables driven from scan_en ($loose_enable otherwise)"

# LEVEL TARGETS
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
if {$level eq "xpc_tile"} {
  set cell_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_WELLTAP CORE_TIELOW CORE_TIEHIGH}} {
      continue
    }
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  set utilization [expr {100.0 * $cell_area / $core_area}]
  check [expr {abs($utilization - 58.0) <= 1.5}] [format "starting utilization %.1f%% (58%% planned)" $utilization]
  set aspect [expr {$die_height / $die_width}]
  check [expr {abs($aspect - 108.0 / 56.0) < 0.05}] [format "tile aspect %.3f (plan 1.929)" $aspect]
} else {
  # A macro's keep-out is the ring of 1 um around it in which no row lies.
  proc keep_out_broken {inst} {
    set box [$inst getBBox]
    set ring [ord::microns_to_dbu 1.0]
    foreach row [[ord::get_db_block] getRows] {
      set r [$row getBBox]
      if {[$r xMax] > [$box xMin] - $ring && [$r xMin] < [$box xMax] + $ring &&
          [$r yMax] > [$box yMin] - $ring && [$r yMin] < [$box yMax] + $ring} {
        return 1
      }
    }
    return 0
  }

  check [expr {abs($die_width / $die_height - 2.0) < 0.01}] [format "die %.1f x %.1f um is 2:1" $die_width $die_height]
  set srams 0
  set tiles {}
  set halo_missing 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq "fakeram_256x128"} {
      incr srams
      check [expr {[$inst getOrient] in {R0 MY}}] "[$inst getName] upright ([$inst getOrient])"
      if {[keep_out_broken $inst]} {
        incr halo_missing
      }
    }
    if {$master eq "xpc_tile"} {
      if {[keep_out_broken $inst]} {
        incr halo_missing
      }
      lappend tiles $inst
      check [expr {[$inst getOrient] eq "R0"}] "[$inst getName] at R0 ([$inst getOrient])"
    }
  }
  check [expr {$srams == 12}] "twelve SRAMs ($srams)"
  check [expr {[llength $tiles] == 8}] "eight tiles ([llength $tiles])"
  check [expr {$halo_missing == 0}] "macro keep-outs of 1 um ($halo_missing with a row inside)"
  set rows {}
  set lefts {}
  foreach tile $tiles {
    set box [$tile getBBox]
    lappend rows [$box yMin]
    lappend lefts [list [$box xMin] [$box xMax]]
  }
  check [expr {[llength [lsort -unique $rows]] == 1}] "tiles in one row"
  set lefts [lsort -integer -index 0 $lefts]
  set widest 0.0
  for {set i 1} {$i < [llength $lefts]} {incr i} {
    set gap [um [expr {[lindex $lefts $i 0] - [lindex $lefts [expr {$i - 1}] 1]}]]
    set widest [expr {max($widest, $gap)}]
  }
  check [expr {$widest <= 12.0 + 1e-3}] [format "tile channels at most 12 um (widest %.2f)" $widest]
}

if {$failures > 0} {
  puts "check_floorplan: $failures failed"
  exit 1
}
puts "check_floorplan: all passed"
