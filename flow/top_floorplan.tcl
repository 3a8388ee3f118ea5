source [file dirname [info script]]/common.tcl

read_db $::env(IN_DB)
read_libraries

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc snap_up {value grid} {
  return [expr {round(ceil($value / $grid - 1e-6) * $grid * 1000) / 1000.0}]
}

proc snap_down {value grid} {
  return [expr {round(floor($value / $grid + 1e-6) * $grid * 1000) / 1000.0}]
}

proc instances_of {master} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend names [$inst getName]
    }
  }
  return [lsort -dictionary $names]
}

proc place_fixed {name x y orient} {
  set inst [[ord::get_db_block] findInst $name]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
}

proc master_size {name} {
  set master [[ord::get_db] findMaster $name]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

# GRIDS
# A tile must sit on every track of the top exactly as it sat in its own
# floorplan. Steps of 1.728 um in x (site 0.054, M1 to M7 pitches 0.036,
# 0.048 and 0.064) and 8.64 um in y (row 0.27, M4, M6 and M8 pitches 0.048,
# 0.064 and 0.08) keep every copy on the same grid.
set tile_grid_x 1.728
set tile_grid_y 8.64
set margin 2.16                           ;# die edge to core, 8 rows and 40 sites
set halo 1.08                             ;# keep-out around every macro, 4 rows

lassign [master_size xpc_tile] tile_w tile_h
lassign [master_size fakeram_256x128] ram_w ram_h

# DIE WIDTH FROM THE TILE ROW
set plain_channel 2.0                     ;# least gap between tiles
set middle_channel 12.0                    ;# widest gap, for the clock trunk
set tile_step [snap_up [expr {$tile_w + $plain_channel}] $tile_grid_x]
set middle_step [snap_down [expr {$tile_w + $middle_channel}] $tile_grid_x]
set row_w [expr {6 * $tile_step + $middle_step + $tile_w}]
set tile_x0 [snap_up [expr {$margin + $halo}] $tile_grid_x]
set die_w_min [expr {2 * $tile_x0 + $row_w}]

# BANDS, SOUTH TO NORTH
# The feeder strip was 15.1 um at first. The placer then spilled the
# distribution registers into the middle channel's rows, and global routing
# left 2,003 gcells of overflow in the strip's middle and the channel. The
# next step of the tile grid gives it 23.8 um, which the spine's spare height
# pays for at the same die size.
set feeder_min 20.0                       ;# distribution bus, collection chain and skid buffer
set spine_min 24.0                        ;# beam-weight bus, tap broadcast and control
set ram_channel 12.0                      ;# between the pin edges of a pair
set centre_gap 64.0                       ;# between the capture pairs, under the north ports
set tile_y [snap_up [expr {$margin + $feeder_min}] $tile_grid_y]
set die_h_min [expr {$tile_y + $tile_h + $spine_min + 2 * $halo + $ram_h + $margin}]

# The die is twice as wide as it is tall, on a 0.54 um step so that both
# sides hold whole rows and sites.
set die_h [snap_up [expr {max($die_w_min / 2.0, $die_h_min)}] 0.54]
set die_w [expr {2 * $die_h}]
set centre [expr {$die_w / 2.0}]
set ram_y [snap_down [expr {$die_h - $margin - $halo - $ram_h}] 2.16]
set spine_lo [expr {$tile_y + $tile_h}]
set spine_hi $ram_y

initialize_floorplan \
  -die_area [list 0 0 $die_w $die_h] \
  -core_area [list $margin $margin [expr {$die_w - $margin}] [expr {$die_h - $margin}]] \
  -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

# TILE ROW
# Tiles 0 to 3 lie west of the middle channel and 4 to 7 east of it, all R0.
set tile_x_west [snap_down [expr {$centre - ($middle_step + $tile_w) / 2.0 - 3 * $tile_step}] $tile_grid_x]
set tile_x {}
foreach k {0 1 2 3 4 5 6 7} {
  set x [expr {$tile_x_west + $k * $tile_step + ($k >= 4 ? $middle_step - $tile_step : 0)}]
  lappend tile_x $x
  place_fixed u_tile$k $x $tile_y R0
}
set middle_lo [expr {[lindex $tile_x 3] + $tile_w}]
set middle_hi [lindex $tile_x 4]

# SRAM BAND
# Six facing pairs with their pin edges toward a 12 um channel: the west
# macro of a pair is mirrored (MY) so that its pins face east. From the
# centre outward each half holds the capture, downlink and uplink pairs of
# its eight elements.
set pair_w [expr {2 * $ram_w + $ram_channel}]
set half_w [expr {$centre - $margin - $centre_gap / 2.0}]
set pair_gap [expr {($half_w - 3 * $pair_w) / 2.5}]
set pairs {
  {u_cul0 u_cul1} {u_cdl0 u_cdl1} {u_cap0 u_cap1}
  {u_cap2 u_cap3} {u_cdl2 u_cdl3} {u_cul2 u_cul3}
}
set ram_names [instances_of fakeram_256x128]
set pair_x {}
foreach pair $pairs index {0 1 2 3 4 5} {
  if {$index < 3} {
    set inner [expr {$centre - $centre_gap / 2.0 - (2 - $index) * ($pair_w + $pair_gap)}]
    set x [snap_down [expr {$inner - $pair_w}] $tile_grid_x]
  } else {
    set inner [expr {$centre + $centre_gap / 2.0 + ($index - 3) * ($pair_w + $pair_gap)}]
    set x [snap_up $inner $tile_grid_x]
  }
  lappend pair_x $x
  lassign $pair west east
  place_fixed [lsearch -inline -glob $ram_names $west.*] $x $ram_y MY
  place_fixed [lsearch -inline -glob $ram_names $east.*] [expr {$x + $ram_w + $ram_channel}] $ram_y R0
}

# TIE CELLS
# Every tied input gets its own tie cell. Until the chains are stitched that
# includes the serial input of every scan flop.
set primary [vt_tag [lindex $::env(VT_LIST) 0]]
repair_tie_fanout -separation 0.2 TIELOx1_ASAP7_75t_$primary/L
repair_tie_fanout -separation 0.2 TIEHIx1_ASAP7_75t_$primary/H

# A tie at an SRAM pin lands in the macro's halo, off the rows and the rails.
# The ties are left to global placement, which keeps each beside its load.
foreach inst [$block getInsts] {
  if {[string match TIE* [[$inst getMaster] getName]]} {
    $inst setPlacementStatus NONE
  }
}

# ROWS AND TAPS
# Rows shorter than 2.16 um are dropped, which leaves the plain channels
# between tiles and the ends of the tile row without cells. Those channels
# carry only wires between the feeder strip and the spine.
tapcell \
  -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_$primary \
  -endcap_master TAPCELL_ASAP7_75t_$primary \
  -halo_width_x $halo \
  -halo_width_y $halo \
  -row_min_width 2.16

# PLACEMENT BLOCKAGES
# Global placement fills each SRAM channel to at most half, so that the hold
# buffers of the macro inputs find room there later.
foreach index {0 1 2 3 4 5} {
  set west [expr {[lindex $pair_x $index] + $ram_w}]
  create_blockage -max_density 50 \
    -region [list $west $ram_y [expr {$west + $ram_channel}] [expr {$ram_y + $ram_h}]]
}

# The middle channel's rows are held to 20%. Left open, they filled at the
# upper end with engine and tap broadcast logic, and the global route
# overflowed where the channel meets the spine. A full blockage left the
# legalizer no room for the buffers that repair puts on wires through it.
create_blockage -max_density 20 -region [list $middle_lo $tile_y $middle_hi [expr {$tile_y + $tile_h}]]

# PORTS
proc bus {name width} {
  set bits {}
  for {set i 0} {$i < $width} {incr i} {
    lappend bits "$name\[$i\]"
  }
  return $bits
}

proc span {edge lo hi} {
  return [format "%s:%.3f-%.3f" $edge $lo $hi]
}

# Sample ports on the south edge either side of the middle channel, above
# which the feeder's input and output registers sit
set smp_in [concat smp_in_valid smp_in_ready smp_in_first [bus smp_in_data 128]]
set smp_out [concat smp_out_valid smp_out_ready smp_out_first [bus smp_out_data 128]]
set_io_pin_constraint -pin_names $smp_in \
  -region [span bottom [expr {[lindex $tile_x 3] + 9}] $middle_lo]
set_io_pin_constraint -pin_names $smp_out \
  -region [span bottom [expr {$middle_hi + 9}] [expr {[lindex $tile_x 4] + $tile_w}]]

# Scan ports on the south edge, each tile's pair under the tile's west end,
# below its own scan pins, and the top's chains under the middle channel
foreach k {0 1 2 3 4 5 6 7} {
  set chains [list [expr {2 * $k}] [expr {2 * $k + 1}]]
  set names {}
  foreach chain $chains {
    lappend names "scan_in\[$chain\]" "scan_out\[$chain\]"
  }
  set x [lindex $tile_x $k]
  set_io_pin_constraint -pin_names $names -group -order -region [span bottom [expr {$x + 1}] [expr {$x + 8}]]
}
set top_scan {scan_en}
foreach chain {16 17 18 19} {
  lappend top_scan "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set_io_pin_constraint -pin_names $top_scan -group -order -region [span bottom $middle_lo $middle_hi]

# Loopback, TDD, status, reset and clock on the north edge over the centre
# gap of the SRAM band, with the clock in the middle
set north [concat lb_valid lb_ready lb_last [bus lb_data 128] tdd_dir tdd_hold cal_busy cal_error rst_n]
set_io_pin_constraint -pin_names $north \
  -region [span top [expr {$centre - $centre_gap / 2.0 + 2}] [expr {$centre + $centre_gap / 2.0 - 2}]]
set_io_pin_constraint -pin_names clk -region [span top [expr {$centre - 0.5}] [expr {$centre + 0.5}]]

# Beam weights in on the west edge and out on the east edge, at the spine
set_io_pin_constraint -pin_names [concat bw_in_valid [bus bw_in_data 256]] \
  -region [span left [expr {$spine_lo + 1}] [expr {$spine_hi - 1}]]
set_io_pin_constraint -pin_names [concat bw_out_valid [bus bw_out_data 256]] \
  -region [span right [expr {$spine_lo + 1}] [expr {$spine_hi - 1}]]

# Four tracks between pins, so that no bus lands on adjacent tracks at the edge
place_pins -hor_layers {M4 M6} -ver_layers {M5} -corner_avoidance 0 -min_distance 4 -min_distance_in_tracks

# RECORD
set report [open $reports/2_2_floorplan_bands.txt w]
puts $report [format "die %.3f x %.3f um, core margin %.3f um" $die_w $die_h $margin]
puts $report [format "tile %.3f x %.3f um, step %.3f um, middle step %.3f um" $tile_w $tile_h $tile_step $middle_step]
puts $report [format "plain channel %.3f um, middle channel %.3f um" [expr {$tile_step - $tile_w}] [expr {$middle_hi - $middle_lo}]]
puts $report [format "feeder strip %.3f to %.3f um" $margin $tile_y]
puts $report [format "tile row %.3f to %.3f um" $tile_y $spine_lo]
puts $report [format "spine %.3f to %.3f um" $spine_lo [expr {$ram_y - $halo}]]
puts $report [format "SRAM band %.3f to %.3f um, pair gap %.3f um" $ram_y [expr {$ram_y + $ram_h}] $pair_gap]
foreach name [concat [instances_of xpc_tile] [instances_of fakeram_256x128]] {
  set inst [$block findInst $name]
  set box [$inst getBBox]
  puts $report [format "%-16s %-4s %9.3f %9.3f %9.3f %9.3f" $name [$inst getOrient] \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
close $report

report_stage 2_2_floorplan 0
write_db $::env(OUT_DB)
