source [file dirname [info script]]/common.tcl

read_db $::env(IN_DB)
read_libraries

set block [ord::get_db_block]

# OUTLINE
# The core holds the scan netlist at UTIL, with the plan's aspect (height over
# width). Its width is a multiple of 0.432 um, which is both eight sites and
# nine M5 tracks, and its height a multiple of two rows. A fixed OUTLINE (die
# width and height) takes precedence, so that the tile keeps its size for the top.
set margin_x 0.432
set margin_y 1.08
if {[string trim $::env(OUTLINE)] ne ""} {
  lassign $::env(OUTLINE) die_width die_height
  set core_width [expr {$die_width - 2 * $margin_x}]
  set core_height [expr {$die_height - 2 * $margin_y}]
} else {
  set cell_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
  set core_area [expr {$cell_area / $::env(UTIL)}]
  set core_width [expr {sqrt($core_area / $::env(ASPECT))}]
  set core_width [expr {0.432 * ceil($core_width / 0.432)}]
  set core_height [expr {0.54 * ceil($core_area / $core_width / 0.54)}]
  set die_width [expr {$core_width + 2 * $margin_x}]
  set die_height [expr {$core_height + 2 * $margin_y}]
  puts [format "cell area %.1f um2, core %.3f x %.3f um" $cell_area $core_width $core_height]
}

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
source $platform/openRoad/make_tracks.tcl

# PINS
# Samples enter and leave on the south edge, each input bit beside the output
# bit of the same field, with the scan pins at the west end, above the top's
# scan ports. Control, taps and the clock are on the north edge, with the
# clock in the middle. All pins are on M5 tracks.
proc bits {pattern} {
  set names {}
  foreach port [get_ports $pattern] {
    lappend names [get_full_name $port]
  }
  return [lsort -dictionary $names]
}

proc spread_pins {names y} {
  set pitch 0.048
  set offset 0.012
  set first [expr {int(ceil(($::margin_x - $offset) / $pitch))}]
  set last [expr {int(floor(($::margin_x + $::core_width - $offset) / $pitch))}]
  set step [expr {($last - $first) / [llength $names]}]
  if {$step < 2} {
    error "[llength $names] pins do not fit the edge"
  }
  set track [expr {$first + ($last - $first - $step * ([llength $names] - 1)) / 2}]
  foreach name $names {
    place_pin -pin_name $name -layer M5 -location [list [expr {$offset + $track * $pitch}] $y] \
      -pin_size {0.024 0.192} -force_to_die_boundary
    incr track $step
  }
}

set south [concat [bits scan_en] [bits scan_in*] [bits scan_out*] [bits {in_valid in_clear}]]
foreach in_bit [bits in_data*] out_bit [bits out_data*] {
  lappend south $in_bit $out_bit
}
lappend south out_valid
spread_pins $south 0

set taps [bits tap_data*]
set half [expr {[llength $taps] / 2}]
set controls [concat [bits {tap_we tap_elem tap_fir* tap_bank}] [bits {rst_n frz dir}] clk]
set north [concat [lrange $taps 0 [expr {$half - 1}]] $controls [lrange $taps $half end]]
spread_pins $north $die_height

foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "pin [$bterm getName] has no place"
  }
}

# TIE CELLS
# Every tied input gets its own tie cell, which the placer puts beside it.
repair_tie_fanout -separation 0.2 TIELOx1_ASAP7_75t_[vt_tag [lindex $::env(VT_LIST) 0]]/L
repair_tie_fanout -separation 0.2 TIEHIx1_ASAP7_75t_[vt_tag [lindex $::env(VT_LIST) 0]]/H

# TAPS AND END CAPS
# The kit places a tap every 25 um along the rows, in a checkerboard.
set tap_cell TAPCELL_ASAP7_75t_[vt_tag [lindex $::env(VT_LIST) 0]]
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell

puts [format "die %.3f x %.3f um" $die_width $die_height]
report_stage 2_2_floorplan 0
write_db $::env(OUT_DB)
