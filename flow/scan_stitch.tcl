source [file dirname [info script]]/common.tcl

read_db $::env(IN_DB)

set db [ord::get_db]
set block [ord::get_db_block]
set buffer_master [$db findMaster BUFx2_ASAP7_75t_[vt_tag [lindex $::env(VT_LIST) 0]]]

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A tie cell that drives only this pin goes with the old connection.
proc drop_tie {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return
  }
  $iterm disconnect
  set others [$net getITerms]
  if {[llength $others] == 1 && [llength [$net getBTerms]] == 0} {
    set tie [[lindex $others 0] getInst]
    if {[string match TIE* [[$tie getMaster] getName]]} {
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $net
    }
  }
}

proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block "[$inst getName]_scan"]
    $iterm connect $net
  }
  return $net
}

# A new port buffer goes inside the core next to its pin, and the next
# legalization finds it a site.
proc place_beside_port {buffer port} {
  set core [$::block getCoreArea]
  set box [$port getBBox]
  set x [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - [[$buffer getMaster] getWidth])}]
  set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - [[$buffer getMaster] getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

# FLOPS
set flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match SDFH* [$master getName]] && [$master findMTerm SI] ne "NULL"} {
    lappend flops [list $inst {*}[center $inst]]
  }
}
# SCAN_PORTS lists the port indices of this level's own chains. At the top
# the lower ports run straight through the tiles and are not stitched here.
set ports [env_list SCAN_PORTS]
if {![llength $ports]} {
  while {[$block findBTerm "scan_in\[[llength $ports]\]"] ne "NULL"} {
    lappend ports [llength $ports]
  }
}
set chains [llength $ports]
if {$chains == 0 || [llength $flops] < 2 * $chains} {
  error "[llength $flops] scan flops for $chains chains"
}

# ORDER
# Each chain owns a vertical strip of the core, with equal flop counts. It
# runs away from the edge of the scan pins in the outer half of its strip
# and back in the inner half, so that both of its ends lie near that edge.
# Within a half the flops are taken in bands of six rows, alternately left
# to right and right to left.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set band [expr {6 * $row_height}]
set die_middle [expr {([[$block getDieArea] xMin] + [[$block getDieArea] xMax]) / 2}]

set port_box [[$block findBTerm "scan_in\[[lindex $ports 0]\]"] getBBox]
set die_box [$block getDieArea]
set from_north [expr {[$port_box yMin] > ([$die_box yMin] + [$die_box yMax]) / 2}]

proc serpentine {flops band downward} {
  set keyed {}
  foreach flop $flops {
    lassign $flop inst x y
    set row [expr {$y / $band}]
    set rank [expr {$downward ? -$row : $row}]
    set across [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $rank $across {*}$flop]
  }
  set ordered {}
  foreach flop [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lrange $flop 2 end]
  }
  return $ordered
}

set flops [lsort -integer -index 1 $flops]
set total [llength $flops]
set order {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set first [expr {$chain * $total / $chains}]
  set last [expr {($chain + 1) * $total / $chains - 1}]
  set strip [lrange $flops $first $last]
  set half [expr {[llength $strip] / 2}]
  set left [lrange $strip 0 [expr {$half - 1}]]
  set right [lrange $strip $half end]
  set strip_middle [lindex $strip $half 1]
  if {$strip_middle < $die_middle} {
    set outer $left
    set inner $right
  } else {
    set outer $right
    set inner $left
  }
  lappend order [concat [serpentine $outer $band $from_north] [serpentine $inner $band [expr {!$from_north}]]]
}

# STITCH
# QN of each flop drives SI of the next. The SDFH stores and drives the
# complement, so every stage of a chain inverts.
set stitched 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set previous NULL
  foreach flop [lindex $order $chain] {
    set inst [lindex $flop 0]
    set si [$inst findITerm SI]
    drop_tie $si
    if {$previous eq "NULL"} {
      set index [lindex $ports $chain]
      set port [$block findBTerm "scan_in\[$index\]"]
      set port_net [$port getNet]
      set buffer [odb::dbInst_create $block $buffer_master "scan_in${index}_buffer"]
      set buffered [odb::dbNet_create $block "scan_in${index}_buffered"]
      [$buffer findITerm A] connect $port_net
      [$buffer findITerm Y] connect $buffered
      $si connect $buffered
      place_beside_port $buffer $port
    } else {
      $si connect [output_net $previous]
    }
    set previous $inst
    incr stitched
  }

  # The output buffer that port buffering left on the tied scan output takes
  # the last QN in place of its tie.
  set index [lindex $ports $chain]
  set port [$block findBTerm "scan_out\[$index\]"]
  set port_net [$port getNet]
  set driver NULL
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver ne "NULL" && [string match BUF* [[$driver getMaster] getName]]} {
    set input [$driver findITerm A]
    drop_tie $input
    $input connect [output_net $previous]
  } else {
    if {$driver ne "NULL"} {
      odb::dbInst_destroy $driver
    }
    set buffer [odb::dbInst_create $block $buffer_master "scan_out${index}_buffer"]
    [$buffer findITerm A] connect [output_net $previous]
    [$buffer findITerm Y] connect $port_net
    place_beside_port $buffer $port
  }
}
if {$stitched != $total} {
  error "stitched $stitched of $total flops"
}

# Any tie left on a scan input means a flop was missed.
foreach inst [$block getInsts] {
  set si [$inst findITerm SI]
  if {$si eq "NULL"} {
    continue
  }
  set net [$si getNet]
  foreach iterm [$net getITerms] {
    if {[string match TIE* [[[$iterm getInst] getMaster] getName]]} {
      error "[$inst getName] still has a tied scan input"
    }
  }
}

# CHAIN REPORT
# Position 0 is next to scan_in. Names are those of the netlist, without the
# escapes that the database adds.
set handle [open $reports/scan_chains.txt w]
puts $handle "chain position flop"
for {set chain 0} {$chain < $chains} {incr chain} {
  set position 0
  foreach flop [lindex $order $chain] {
    puts $handle "[lindex $ports $chain] $position [string map {\\ {}} [[lindex $flop 0] getName]]"
    incr position
  }
}
close $handle

# WIRE LENGTH
# Manhattan length of the stitches, to compare orderings.
for {set chain 0} {$chain < $chains} {incr chain} {
  set chain_length 0
  set previous {}
  foreach flop [lindex $order $chain] {
    lassign $flop inst x y
    if {[llength $previous]} {
      set chain_length [expr {$chain_length + abs($x - [lindex $previous 0]) + abs($y - [lindex $previous 1])}]
    }
    set previous [list $x $y]
  }
  puts [format "chain %d: %d flops, %.1f um of stitches" $chain [llength [lindex $order $chain]] \
    [ord::dbu_to_microns $chain_length]]
}

# LEGALIZE
global_connect
detailed_placement
check_placement -verbose
report_stage [file rootname [file tail $::env(OUT_DB)]] 0
write_db $::env(OUT_DB)
