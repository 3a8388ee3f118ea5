# CLOCK TAPS
# Procedures shared by the clock trunk (top_trunk.tcl, in the clock tree
# stage) and the tap balance on global-route parasitics (top_global_route.tcl).
# The caller sets block, tap_master, row_height, site_width and group_names
# (the output nets of the taps) at global scope, or has tap_setup find them
# in a database that holds the trunk.

# A buffer's output net is named apart from the buffer, since the SPEF would
# otherwise read the net's inner nodes (NAME:1) as pins of the instance.
proc clock_buffer {master name x y input} {
  set inst [odb::dbInst_create $::block $master $name]
  set net [odb::dbNet_create $::block ${name}_clock]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $net
  set x [expr {round($x / $::site_width) * $::site_width}]
  set y [expr {round($y / $::row_height) * $::row_height}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $net
}

# TAP BALANCE
# Every group below a tap is brought to the same effective arrival at SS: the
# mean at the registers' clock pins, a tile's pin arrival plus its own
# insertion delay, and an SRAM's pin arrival plus the lead by which it must
# run ahead of its request and read data registers (SRAM_CLOCK_LEAD_PS). Each
# tap that is early by 0.7 of a buffer delay or more gets a chain of delay
# buffers ahead of it, so that all groups end near the latest one. Rounding
# to the nearest buffer overshot and raised the latest group every round.
proc liberty_insertion {cell} {
  foreach view [env_list EXTRA_LIBS] {
    set file [string map {@CORNER@ SS} $view]
    if {[string match *${cell}* [file tail $file]]} {
      set handle [open $file]
      set text [read $handle]
      close $handle
      if {[regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $text -> value]} {
        return $value
      }
    }
  }
  error "no max_clock_tree_path for $cell in [env_list EXTRA_LIBS]"
}
set offsets [dict create xpc_tile [liberty_insertion xpc_tile] fakeram_256x128 $::env(SRAM_CLOCK_LEAD_PS)]

proc tap_groups {} {
  set groups {}
  foreach pin [sta::all_registers -clock_pins] {
    set term [sta::sta_to_db_pin $pin]
    set offset 0.0
    set master [[[$term getInst] getMaster] getName]
    if {[dict exists $::offsets $master]} {
      set offset [dict get $::offsets $master]
    }
    set net [$term getNet]
    while {$net ne "NULL"} {
      if {[lsearch -exact $::group_names [$net getName]] >= 0} {
        dict lappend groups [$net getName] [expr {[get_property $pin arrival_max_rise] + $offset}]
        break
      }
      set driver NULL
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
          set driver [$other getInst]
        }
      }
      if {$driver eq "NULL" || [$driver findITerm A] eq "NULL"} {
        break
      }
      set net [[$driver findITerm A] getNet]
    }
  }
  set means {}
  dict for {name times} $groups {
    dict set means $name [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  }
  return $means
}

# With target median, the groups are brought to the median group instead of
# the latest, and the groups later than it are left as they are.
proc balance_taps {round step file {target latest}} {
  set means [tap_groups]
  if {$target eq "median"} {
    set sorted [lsort -real [dict values $means]]
    set latest [lindex $sorted [expr {[llength $sorted] / 2}]]
  } elseif {$target eq "latest"} {
    set latest [tcl::mathfunc::max {*}[dict values $means]]
  } else {
    error "balance_taps: unknown target $target"
  }
  set handle [open $file a]
  dict for {name mean} $means {
    set count [expr {int(floor(($latest - $mean) / $step + 0.3))}]
    puts $handle [format "%s %-32s %8.1f %3d" $round $name $mean $count]
    if {$count < 1} {
      continue
    }
    set tap [$::block findInst [string range $name 0 end-6]]
    set input [$tap findITerm A]
    set net [$input getNet]
    $input disconnect
    lassign [$tap getLocation] x y
    for {set index 0} {$index < $count} {incr index} {
      set net [clock_buffer $::tap_master [$tap getName]_delay_${round}_$index $x $y $net]
    }
    $input connect $net
  }
  close $handle
}

# The groups' mean arrivals after the last round, for the record.
proc tap_groups_report {file} {
  set handle [open $file a]
  dict for {name mean} [tap_groups] {
    puts $handle [format "%s %-32s %8.1f" final $name $mean]
  }
  close $handle
}

# Masters, row geometry and the taps' output nets of a database that holds
# the trunk. The delay buffers' nets are not groups of their own.
proc tap_setup {} {
  set ::block [ord::get_db_block]
  set ::tap_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_[vt_tag [lindex $::env(VT_LIST) 0]]]
  set ::row_height [[[lindex [$::block getRows] 0] getSite] getHeight]
  set ::site_width [[[lindex [$::block getRows] 0] getSite] getWidth]
  set ::group_names {}
  foreach net [$::block getNets] {
    set net_name [$net getName]
    if {[string match clk_tap_*_clock $net_name] && ![string match *_delay_* $net_name]} {
      lappend ::group_names $net_name
    }
  }
  if {[llength $::group_names] == 0} {
    error "no clock taps found"
  }
}
