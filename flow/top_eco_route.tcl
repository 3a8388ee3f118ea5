source [file dirname [info script]]/common.tcl

read_db $::env(IN_DB)
set name [file rootname [file tail $::env(OUT_DB)]]
set block [ord::get_db_block]

# WIRES ALONG M2 PINS
# The router stopped on DRT-1231 (a pin without access point) on nets that
# the ECO did not touch, each time at the SE or SI pin of a scan flop,
# whose shape includes M2. In runs/16 and runs/18 the pin's preferred access
# point lay west of a line of the routing grid, while the net's M2 wire ran
# along the pin and ended on it on that line, so a worker east of the line
# met the pin with no access point inside it (runs/19). Every net whose M2
# wire meets an M2 pin shape only in grid cells that hold none of the pin's
# access points loses its wires here and is routed again from its guides.
proc grid_cell {x y} {
  return [list [lsearch -sorted -integer -bisect $::grid_x $x] [lsearch -sorted -integer -bisect $::grid_y $y]]
}

proc m2_segments {wire} {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set segments {}
  set layer ""
  set last ""
  while {1} {
    set op [$decoder next]
    if {$op == $::odb::dbWireDecoder_END_DECODE} {
      break
    }
    if {$op in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION $::odb::dbWireDecoder_SHORT $::odb::dbWireDecoder_VWIRE]} {
      set layer [[$decoder getLayer] getName]
      set last ""
    } elseif {$op in [list $::odb::dbWireDecoder_POINT $::odb::dbWireDecoder_POINT_EXT]} {
      set point [lrange [$decoder getPoint] 0 1]
      if {$last ne "" && $layer eq "M2"} {
        lappend segments [concat $last $point]
      }
      set last $point
    } elseif {$op == $::odb::dbWireDecoder_TECH_VIA} {
      set layer [[[$decoder getTechVia] getTopLayer] getName]
    } elseif {$op == $::odb::dbWireDecoder_VIA} {
      set layer [[[$decoder getVia] getTopLayer] getName]
    }
  }
  return $segments
}

proc m2_pin_boxes {term} {
  set transform [[$term getInst] getTransform]
  set boxes {}
  foreach mpin [[$term getMTerm] getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [$box getTechLayer]
      if {$layer eq "NULL" || [$layer getName] ne "M2"} {
        continue
      }
      set low [odb::new_Point [$box xMin] [$box yMin]]
      set high [odb::new_Point [$box xMax] [$box yMax]]
      $transform apply $low
      $transform apply $high
      lappend boxes [list [expr {min([$low x], [$high x])}] [expr {min([$low y], [$high y])}] \
        [expr {max([$low x], [$high x])}] [expr {max([$low y], [$high y])}]]
    }
  }
  return $boxes
}

set grid [$block getGCellGrid]
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
set stranded 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK} || [$net getWire] eq "NULL"} {
    continue
  }
  set pins {}
  foreach term [$net getITerms] {
    set boxes [m2_pin_boxes $term]
    if {[llength $boxes] == 0} {
      continue
    }
    lassign [[$term getInst] getLocation] x0 y0
    set cells {}
    foreach access [$term getPrefAccessPoints] {
      lassign [$access getPoint] x y
      lappend cells [grid_cell [expr {$x0 + $x}] [expr {$y0 + $y}]]
    }
    if {[llength $cells]} {
      lappend pins [list $boxes $cells]
    }
  }
  if {[llength $pins] == 0} {
    continue
  }
  set hit 0
  foreach segment [m2_segments [$net getWire]] {
    lassign $segment ax ay bx by
    foreach pin $pins {
      lassign $pin boxes cells
      foreach box $boxes {
        lassign $box px0 py0 px1 py1
        set ox0 [expr {max(min($ax, $bx), $px0)}]
        set ox1 [expr {min(max($ax, $bx), $px1)}]
        set oy0 [expr {max(min($ay, $by), $py0)}]
        set oy1 [expr {min(max($ay, $by), $py1)}]
        if {$ox0 > $ox1 || $oy0 > $oy1} {
          continue
        }
        if {[grid_cell $ox0 $oy0] ni $cells && [grid_cell $ox1 $oy1] ni $cells} {
          set hit 1
        }
      }
    }
  }
  if {$hit} {
    odb::dbWire_destroy [$net getWire]
    incr stranded
  }
}
puts "cleared $stranded nets whose M2 wire meets an M2 pin away from its access points"

# The router can still stop on a pin that it finds no access to, also on
# nets that the ECO did not touch. The wires of those pins' nets, named in
# CLEAR_PINS by the previous attempt, are taken out and routed again.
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
utl::redirectFileBegin $reports/${name}_area.txt
report_design_area
utl::redirectFileEnd
write_db $::env(OUT_DB)
