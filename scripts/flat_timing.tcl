set platform $::env(FLOW_HOME)/platforms/asap7
set view $::env(VIEW)
set mode $::env(MODE)
set corner $::env(CORNER)
set out $::env(OUT_DIR)
file mkdir $out

proc env_or {name fallback} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $fallback
}

proc net_of {pin} {
  set net [$pin net]
  if {$net eq "NULL" && [$pin term] ne "NULL"} {
    set net [[$pin term] net]
  }
  return $net
}

proc ps {seconds} {
  return [format %.1f [expr {$seconds * 1e12}]]
}

# VERDICT
# A session that cannot load its views stops at once. Timing failures are
# counted, so that every figure is still written.
set failures 0

if {![info exists check]} {
  set check timing
}
set session "$check $view $mode $corner"

proc stop {text} {
  puts "FAIL $::session: $text"
  exit 1
}

proc fail {text} {
  puts "FAIL $::session: $text"
  incr ::failures
}

set figures {}
proc figure {name value} {
  dict set ::figures $name $value
  puts "$name $value"
}

# Runs a read command and stops on an error or on any warning, since a
# warning from the readers means a name, a file or a view that does not match.
proc strict {what script} {
  sta::redirect_string_begin
  set status [catch {uplevel 1 $script} message]
  set text [string trim [sta::redirect_string_end]]
  if {$status} {
    stop "$what: $message"
  }
  set warnings [regexp -all -line {^(Warning|Error)} $text]
  if {$warnings} {
    puts [join [lrange [split $text \n] 0 9] \n]
    stop "$what: $warnings warnings"
  }
}

# INPUTS
set top_netlist [env_or TOP_NETLIST ""]
set top_spef [env_or TOP_SPEF ""]
set tile_netlist [env_or TILE_NETLIST ""]
set tile_spef [env_or TILE_SPEF ""]
set tile_lib [string map [list @CORNER@ $corner] [env_or TILE_LIB ""]]
set sdc_files $::env(SDC_FILES)

switch $view {
  flat {
    set needed [list $top_netlist $top_spef $tile_netlist $tile_spef]
    set design xpc_top
  }
  abstract {
    set needed [list $top_netlist $top_spef $tile_lib]
    set design xpc_top
  }
  tile {
    set needed [list $tile_netlist $tile_spef]
    set design xpc_tile
  }
  default {
    stop "unknown view $view"
  }
}
foreach file [concat $needed $sdc_files] {
  if {$file eq "" || ![file readable $file]} {
    stop "missing input '$file'"
  }
}

# LIBRARIES
# One corner a session, so that no view mixes the corners' delays. The kit
# links one FF view under a second date, so links are resolved and each
# file is read once.
suppress_msg 1212
set start [clock seconds]
set libs {}
foreach vt [env_or VT_LIST "LVT RVT SLVT"] {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*] {
      if {[file type $lib] eq "link"} {
        set lib [file join [file dirname $lib] [file readlink $lib]]
      }
      lappend libs $lib
    }
  }
}
foreach lib [lsort -unique $libs] {
  strict "Liberty $lib" {read_liberty $lib}
}
if {$design eq "xpc_top"} {
  strict "SRAM Liberty" {read_liberty $platform/lib/NLDM/fakeram_256x128.lib}
}
if {$view eq "abstract"} {
  strict "tile Liberty" {read_liberty $tile_lib}
}

# NETLISTS
# Fill, decap and tap cells have no Liberty and become empty black boxes.
# Every other cell must resolve, and the tiles must be hierarchical in the
# flat view and Liberty cells in the abstract one.
suppress_msg 198
if {$view in {flat tile}} {
  strict "tile netlist" {read_verilog $tile_netlist}
}
if {$design eq "xpc_top"} {
  strict "top netlist" {read_verilog $top_netlist}
}
strict "link" {link_design $design}

set timed 0
set physical 0
set unresolved {}
set iterator [sta::leaf_instance_iterator]
while {[$iterator has_next]} {
  set inst [$iterator next]
  if {[$inst liberty_cell] ne "NULL"} {
    incr timed
  } elseif {[regexp {^(FILLER|DECAP|TAPCELL)} [[$inst cell] name]]} {
    incr physical
  } else {
    lappend unresolved "[get_full_name $inst] ([[$inst cell] name])"
  }
}
$iterator finish
if {[llength $unresolved]} {
  puts [join [lrange $unresolved 0 9] \n]
  stop "[llength $unresolved] instances without a timing view"
}
figure timed_cells $timed
figure physical_cells $physical

set tiles {}
if {$design eq "xpc_top"} {
  foreach inst [get_cells -filter "ref_name == xpc_tile" *] {
    lappend tiles [get_full_name $inst]
  }
  set tiles [lsort -dictionary $tiles]
  if {[llength $tiles] != 8} {
    stop "[llength $tiles] xpc_tile instances, expected 8"
  }
  foreach tile $tiles {
    set hierarchical [get_property [get_cells $tile] is_hierarchical]
    if {($view eq "flat") != $hierarchical} {
      stop "$tile is [expr {$hierarchical ? "hierarchical" : "a Liberty cell"}] in the $view view"
    }
  }
}

# PARASITICS
# The tile's SPEF is read once for each instance, under the instance's path.
if {$design eq "xpc_top"} {
  strict "top SPEF" {read_spef $top_spef}
}
if {$view eq "flat"} {
  foreach tile $tiles {
    strict "tile SPEF on $tile" {read_spef -path $tile $tile_spef}
  }
} elseif {$view eq "tile"} {
  strict "tile SPEF" {read_spef $tile_spef}
}

# A driver without parasitics fails unless its net has no load: the
# extraction leaves out unread SRAM outputs and unconnected scan ports.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set report [sta::redirect_string_end]
set unannotated {}
set unloaded 0
set section ""
foreach line [split $report \n] {
  if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers} $line -> count section]} {
    continue
  }
  set name [string trim $line]
  if {$name eq "" || $section eq ""} {
    continue
  }
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} {
    set pin [sta::get_port_pin [get_ports $name]]
  }
  set loads 0
  set pins [[net_of $pin] connected_pin_iterator]
  while {[$pins has_next]} {
    set other [$pins next]
    if {[$other is_leaf] && [$other is_load]} {
      incr loads
    }
  }
  $pins finish
  if {$loads == 0 && $section eq "unannotated"} {
    incr unloaded
  } else {
    lappend unannotated "$section $name ($loads loads)"
  }
}
set handle [open $out/unannotated.txt w]
puts $handle [join $unannotated \n]
close $handle
figure unannotated_loaded_drivers [llength $unannotated]
figure unannotated_unloaded_drivers $unloaded
if {[llength $unannotated]} {
  puts [join [lrange $unannotated 0 9] \n]
  stop "[llength $unannotated] loaded drivers without parasitics, listed in $out/unannotated.txt"
}

# Figures of an earlier session, one name and value a line.
proc read_figures {file} {
  set values {}
  if {$file eq ""} {
    return $values
  }
  if {![file readable $file]} {
    stop "missing reference figures $file"
  }
  set handle [open $file]
  foreach line [split [read $handle] \n] {
    if {[llength $line] == 2} {
      dict set values {*}$line
    }
  }
  close $handle
  return $values
}

# CONSTRAINTS
# As sign-off reads them once the tree is built: port budgets from the mean
# clock arrival, and propagated clocks.
#
# Flat, the top's port budgets count from the register that the top's own
# timing chose (the abstract session's figure), not from the mean over every
# register. The tiles' trees are balanced with the top's at SS, and at FF
# the tiles' registers ran 5.1 ps ahead of the top's in runs/17, which moved
# the flat mean 3.8 ps earlier and read the port inputs' hold 2.6 ps worse
# than the top's sign-off did. The skew check reads no port budget and
# names no abstract session.
set ::clock_tree_built 1
if {$view eq "flat" && [env_or ABSTRACT_FIGURES ""] ne ""} {
  set reference [read_figures [env_or ABSTRACT_FIGURES ""]]
  if {![dict exists $reference port_reference_pin]} {
    stop "no port_reference_pin in the abstract session's figures"
  }
  set ::port_reference [dict get $reference port_reference_pin]
}
foreach sdc $sdc_files {
  strict "SDC $sdc" {read_sdc $sdc}
}
set_propagated_clock [all_clocks]
if {[info exists ::port_reference]} {
  figure port_reference_pin $::port_reference
}
foreach key [array names ::clock_arrival::chosen] {
  figure port_reference_pin [lindex [split $key ,] end]
}

# OpenSTA passes no clock edge through a clock gate whose SE is held at 1,
# which would leave every register behind a tile's gates untimed in shift
# mode. The case analysis on scan_en is moved to the scan flops' SE pins, so
# the gates still see an enable and pass the clock, and the same paths are
# timed.
set scan_case [sta::pin_case_logic_value [sta::get_port_pin_error port [get_ports scan_en]]]
if {$scan_case eq "1"} {
  unset_case_analysis [get_ports scan_en]
  set flops [get_cells -hierarchical -filter "ref_name =~ SDFH*" *]
  set_case_analysis 1 [get_pins -of_objects $flops -filter "lib_pin_name == SE"]
  figure scan_case_pins [llength $flops]
}
figure load_seconds [expr {[clock seconds] - $start}]

if {[info exists ::load_only] && $::load_only} {
  return
}

# SLACK
set start [clock seconds]
set setup_wns [sta::worst_slack_cmd max]
figure timing_seconds [expr {[clock seconds] - $start}]
figure setup_wns_ps [ps $setup_wns]
figure setup_tns_ps [ps [sta::total_negative_slack_cmd max]]
figure setup_violations [sta::endpoint_violation_count max]
set hold_wns [sta::worst_slack_cmd min]
figure hold_wns_ps [ps $hold_wns]
figure hold_tns_ps [ps [sta::total_negative_slack_cmd min]]
figure hold_violations [sta::endpoint_violation_count min]

report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $out/setup_paths.txt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $out/hold_paths.txt

proc start_of {path_end} {
  set pins [[$path_end path] pins]
  foreach pin [lreverse $pins] {
    if {[get_property $pin is_register_clock]} {
      return [get_full_name [$pin instance]]
    }
  }
  return [get_full_name [lindex $pins end]]
}

foreach side {max min} {
  set handle [open $out/worst_${side}.txt w]
  puts $handle [format "%8s  %s" slack_ps "startpoint -> endpoint"]
  foreach path_end [find_timing_paths -path_delay $side -group_path_count 50 -endpoint_path_count 1] {
    puts $handle [format "%8s  %s -> %s" [ps [$path_end slack]] [start_of $path_end] \
      [get_full_name [$path_end pin]]]
  }
  close $handle
}

# BROADCAST REGISTERS
# The top's freeze, direction and tap broadcast registers are the startpoints
# that reach each group of tile pins. Flat, their paths run through the pins
# to the tile's registers and clock gates; abstract, they end at the pins.
proc slack_of {path_ends} {
  if {![llength $path_ends]} {
    return [list "" "" ""]
  }
  set path_end [lindex $path_ends 0]
  return [list [ps [$path_end slack]] [start_of $path_end] [get_full_name [$path_end pin]]]
}

proc group_pins {tiles patterns} {
  set pins {}
  foreach tile $tiles {
    foreach pattern $patterns {
      lappend pins {*}[get_pins $tile/$pattern]
    }
  }
  return $pins
}

# The leaf pin that drives a tile pin, since a hierarchical pin has no fanin
# of its own.
proc leaf_driver {pin} {
  if {[$pin is_leaf]} {
    return $pin
  }
  set pins [[net_of $pin] connected_pin_iterator]
  set driver ""
  while {[$pins has_next]} {
    set other [$pins next]
    if {[$other is_driver] && ([$other is_leaf] || [$other is_top_level_port])} {
      set driver $other
    }
  }
  $pins finish
  return $driver
}

set groups {frz {frz} dir {dir} tap {tap_we tap_elem tap_fir* tap_bank tap_data*}}
if {$design eq "xpc_top"} {
  set handle [open $out/broadcast.txt w]
  puts $handle [format "%-5s %-8s %9s %9s  %s" group tile setup_ps hold_ps "worst setup path; worst hold path"]
  dict for {group patterns} $groups {
    set drivers {}
    foreach pin [group_pins $tiles $patterns] {
      lappend drivers [leaf_driver $pin]
    }
    set registers {}
    foreach cell [get_fanin -to [lsort -unique $drivers] -flat -startpoints_only -only_cells -trace_arcs enabled] {
      lappend registers [get_full_name $cell]
    }
    set registers [lsort -dictionary -unique $registers]
    figure ${group}_registers [llength $registers]
    puts $handle "# $group registers: [lrange $registers 0 3][expr {[llength $registers] > 4 ? " ..." : ""}]"
    set worst_setup ""
    set worst_hold ""
    foreach tile $tiles {
      set tile_pins [group_pins $tile $patterns]
      set through [expr {$view eq "flat" ? "-through" : "-to"}]
      lassign [slack_of [find_timing_paths -from [get_cells $registers] $through $tile_pins \
        -path_delay max -group_path_count 1]] setup setup_start setup_end
      lassign [slack_of [find_timing_paths -from [get_cells $registers] $through $tile_pins \
        -path_delay min -group_path_count 1]] hold hold_start hold_end
      puts $handle [format "%-5s %-8s %9s %9s  %s -> %s; %s -> %s" $group $tile $setup $hold \
        $setup_start $setup_end $hold_start $hold_end]
      figure ${group}_${tile}_setup_ps $setup
      figure ${group}_${tile}_hold_ps $hold
      if {$setup ne "" && ($worst_setup eq "" || $setup < $worst_setup)} {
        set worst_setup $setup
      }
      if {$hold ne "" && ($worst_hold eq "" || $hold < $worst_hold)} {
        set worst_hold $hold
      }
    }
    figure ${group}_setup_ps $worst_setup
    figure ${group}_hold_ps $worst_hold
    if {$view eq "flat"} {
      report_checks -from [get_cells $registers] -through [group_pins $tiles $patterns] \
        -path_delay min_max -format full_clock_expanded -fields {slew cap fanout} -digits 1 \
        > $out/broadcast_${group}_paths.txt
    }
  }
  close $handle
}

# PATHS INSIDE A TILE
# Register to register within one tile, for the comparison with the tile's
# own timing.
proc registers_under {prefix} {
  set clocks {}
  set data {}
  foreach pin [all_registers -clock_pins] {
    if {[string match $prefix* [get_full_name $pin]]} {
      lappend clocks $pin
    }
  }
  foreach pin [all_registers -data_pins] {
    if {[string match $prefix* [get_full_name $pin]]} {
      lappend data $pin
    }
  }
  return [list $clocks $data]
}

set inside {}
if {$view eq "tile"} {
  set inside {{tile ""}}
} elseif {$view eq "flat"} {
  foreach tile $tiles {
    lappend inside [list $tile $tile/]
  }
}
if {[llength $inside]} {
  set handle [open $out/inside.txt w]
  puts $handle [format "%-8s %9s %9s  %s" tile setup_ps hold_ps "worst hold path"]
  foreach entry $inside {
    lassign $entry label prefix
    lassign [registers_under $prefix] clocks data
    lassign [slack_of [find_timing_paths -from $clocks -to $data -path_delay max -group_path_count 1]] setup
    lassign [slack_of [find_timing_paths -from $clocks -to $data -path_delay min -group_path_count 1]] \
      hold hold_start hold_end
    puts $handle [format "%-8s %9s %9s  %s -> %s" $label $setup $hold $hold_start $hold_end]
    figure inside_${label}_setup_ps $setup
    figure inside_${label}_hold_ps $hold
  }
  close $handle
}

# COMPARISON
# The flat figures against the top timed with the tile's Liberty view and
# against the tile timed alone, from their own sessions.

proc compare {handle label name flat reference} {
  if {$flat eq "" || $reference eq ""} {
    return
  }
  set difference [format %.1f [expr {$flat - $reference}]]
  puts $handle [format "%-10s %-16s %10s %10s %10s" $label $name $flat $reference $difference]
  figure flat_minus_${label}_$name $difference
}

if {$view eq "flat"} {
  set handle [open $out/comparison.txt w]
  puts $handle [format "%-10s %-16s %10s %10s %10s" against figure flat_ps other_ps difference]
  set abstract [read_figures [env_or ABSTRACT_FIGURES ""]]
  foreach name {setup_wns_ps hold_wns_ps frz_setup_ps frz_hold_ps dir_setup_ps dir_hold_ps tap_setup_ps tap_hold_ps} {
    if {[dict exists $abstract $name]} {
      compare $handle abstract $name [dict get $figures $name] [dict get $abstract $name]
    }
  }
  set alone [read_figures [env_or TILE_FIGURES ""]]
  foreach side {setup hold} {
    set worst ""
    foreach tile $tiles {
      set slack [dict get $figures inside_${tile}_${side}_ps]
      if {$slack ne "" && ($worst eq "" || $slack < $worst)} {
        set worst $slack
      }
    }
    figure inside_${side}_ps $worst
    if {[dict exists $alone inside_tile_${side}_ps]} {
      compare $handle tile inside_${side}_ps $worst [dict get $alone inside_tile_${side}_ps]
    }
  }
  close $handle
}

set handle [open $out/figures.txt w]
dict for {name value} $figures {
  puts $handle "$name $value"
}
close $handle

# JUDGEMENT
# Only the flat view is judged on slack. The abstract and tile sessions are
# references for the comparison, and sign-off judges them in its own runs.
if {$view eq "flat"} {
  if {$setup_wns < 0} {
    fail "setup WNS [ps $setup_wns] ps, TNS [dict get $figures setup_tns_ps] ps on [dict get $figures setup_violations] endpoints"
  }
  if {$hold_wns < 0} {
    fail "hold WNS [ps $hold_wns] ps, TNS [dict get $figures hold_tns_ps] ps on [dict get $figures hold_violations] endpoints"
  }
}
if {$failures} {
  exit 1
}
set verdict [expr {$view eq "flat" ? "PASS" : "REFERENCE"}]
puts "$verdict $session: setup WNS [ps $setup_wns] ps, hold WNS [ps $hold_wns] ps"
