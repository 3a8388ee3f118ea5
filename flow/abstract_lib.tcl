source [file dirname [info script]]/common.tcl

load_design $::env(IN_DB)

# A routed block brings its extracted SPEF, and a placed one is estimated.
if {[env_list SPEF_FILE] ne ""} {
  read_spef $::env(SPEF_FILE)
} else {
  estimate_parasitics -placement
}

# The view keeps the arcs of VIEW_FREE_PORTS (scan_en), which the top times in
# shift mode, so their case analysis is lifted here.
foreach port [env_list VIEW_FREE_PORTS] {
  unset_case_analysis [get_ports $port]
}

set corner $::env(CORNERS)
write_timing_model -library_name ${design}_$corner -cell_name $design $::env(OUT_LIB)

# OCV IN THE CHECK ARCS
# write_timing_model sets the SDC's derates aside, so its setup and hold arcs
# carry no OCV on the block's own data and clock paths (30 to 40 ps on the
# paths into the tile at SS in runs/17). Each check is measured again with the
# derates in force, as the writer measures it: the data delay from the port,
# less the capture clock's latency for setup or plus it for hold, plus the
# library's check. The top derates the view's delay arcs with its own cells,
# and no SDC derates cell checks, so the OCV is counted once on either kind.
proc check_margin {port rf side} {
  set path_ends [find_timing_paths -${rf}_from $port -path_delay $side -group_path_count 1]
  if {[llength $path_ends] == 0} {
    return ""
  }
  set path_end [lindex $path_ends 0]
  if {![$path_end is_check]} {
    return ""
  }
  # Every figure is read before get_property, whose search leaves the path
  # objects stale.
  set start [lindex [[$path_end path] pins] end]
  set arrival [expr {[$path_end data_arrival_time] * 1e12}]
  set clock [expr {[$path_end target_clk_delay] * 1e12}]
  set check [expr {[$path_end margin] * 1e12}]
  set data [expr {$arrival - [get_property $start arrival_${side}_$rf]}]
  if {$side eq "max"} {
    return [expr {$data - $clock + $check}]
  }
  return [expr {$clock - $data + $check}]
}

proc check_margins {} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set margins [dict create]
  foreach port [get_ports -filter "direction == input" *] {
    if {[get_full_name $port] in $clock_ports} {
      continue
    }
    foreach side {max min} {
      foreach rf {rise fall} {
        set margin [check_margin $port $rf $side]
        if {$margin ne ""} {
          dict set margins [get_full_name $port] $side $rf $margin
        }
      }
    }
  }
  return $margins
}

# pin name, side and transition of each check value in the view
proc view_checks {file} {
  set handle [open $file]
  set lines [split [read $handle] "\n"]
  close $handle
  set checks {}
  set pin ""
  set side ""
  set rf ""
  set index 0
  foreach line $lines {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
      set side ""
    } elseif {[regexp {timing_type : (setup|hold)_rising;} $line -> type]} {
      set side [expr {$type eq "setup" ? "max" : "min"}]
    } elseif {[regexp {timing_type :} $line]} {
      set side ""
    } elseif {$side ne "" && [regexp {^\s*(rise|fall)_constraint\(scalar\)} $line -> rf]} {
    } elseif {$side ne "" && $rf ne "" && [regexp {values\("([-0-9.]+)"\)} $line -> value]} {
      lappend checks [list $index $pin $side $rf $value]
      set rf ""
    }
    incr index
  }
  return [list $lines $checks]
}

set derated [check_margins]
foreach type {cell_delay net_delay} {
  set_timing_derate -early 1.0 -$type
  set_timing_derate -late 1.0 -$type
}
set plain [check_margins]

# The measurement without derates must give the writer's own values, or the
# derated values would not be the same kind of figure.
lassign [view_checks $::env(OUT_LIB)] lines checks
set worst 0.0
set added {max 0.0 min 0.0}
foreach check $checks {
  lassign $check index pin side rf value
  if {![dict exists $plain $pin $side $rf]} {
    error "no $side path from $pin ($rf) for the view's check of $value ps"
  }
  set worst [expr {max($worst, abs([dict get $plain $pin $side $rf] - $value))}]
  set margin [dict get $derated $pin $side $rf]
  dict set added $side [expr {max([dict get $added $side], $margin - $value)}]
  lset lines $index [regsub {values\("[-0-9.]+"\)} [lindex $lines $index] [format {values("%.5f")} $margin]]
}
if {$worst > 0.5} {
  error "check arcs measured [format %.2f $worst] ps away from write_timing_model's"
}
set handle [open $::env(OUT_LIB) w]
puts -nonewline $handle [join $lines "\n"]
close $handle
puts [format "derated %d check values, measured within %.3f ps of the writer, setup up to %.1f ps, hold up to %.1f ps" \
  [llength $checks] $worst [dict get $added max] [dict get $added min]]
