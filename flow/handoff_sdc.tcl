source [file dirname [info script]]/common.tcl

# LIBRARIES
# The kit's clock gates have a falling-only CLK to GCLK arc with a condition
# on ENA and SE. With SE held at 1 it disables the default arc, and OpenSTA
# passes no rising edge through the gate. With the kit's views in shift mode
# one register of the routed tile kept its clock, and the mean arrival moved
# by 29 ps at SS. Sign-off reads the SEQ views without that condition, and
# so does this session.
set mended $::env(LIBERTY_DIR)
file mkdir $mended

proc timer_view {lib} {
  if {![string match *_SEQ_* [file tail $lib]]} {
    return $lib
  }
  set handle [open $lib]
  set text [read $handle]
  close $handle
  set count [regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]
  if {$count == 0} {
    return $lib
  }
  set copy $::mended/[file tail $lib]
  set handle [open $copy w]
  puts -nonewline $handle $text
  close $handle
  return $copy
}

# The three corners of sign-off share one session, so that the register that
# the port budgets count from is the one nearest the mean at all of them.
# Sign-off times one corner a session and may choose another register at
# each. On the routed tile the shared one is within 0.2 ps of every corner's
# mean.
# One FF view of the kit is a link to a file of another date, so links are
# resolved and each file is read once.
set corners {SS TT FF}
source $platform/liberty_suppressions.tcl
define_corners {*}$corners
foreach corner $corners {
  set libs {}
  foreach lib [liberty_files $corner] {
    if {[file type $lib] eq "link"} {
      set lib [file join [file dirname $lib] [file readlink $lib]]
    }
    lappend libs $lib
  }
  foreach lib [lsort -unique $libs] {
    read_liberty -corner $corner [timer_view $lib]
  }
}

# NETLIST AND PARASITICS
# Without SPEF_FILE the nets are ideal, which serves a netlist that is not
# routed yet.
read_lefs
read_verilog $::env(IN_NETLIST)
link_design $design
if {[env_list SPEF_FILE] ne ""} {
  foreach corner $corners {
    read_spef -corner $corner $::env(SPEF_FILE)
  }
}

# CONSTRAINTS
# Read as sign-off reads them on a built tree, from the project's root with
# clock_tree_built set and with propagated clocks. Sign-off sets no
# port_reference (only the flat timing check does), so the budgets count
# from the register nearest the mean clock arrival.
set ::clock_tree_built 1

# A name that matches nothing is only a warning to the reader, and the
# written copy would leave its constraint out, so any warning stops here.
foreach sdc $::env(SDC_FILES) {
  utl::redirectStringBegin
  set status [catch {read_sdc $sdc} message]
  set text [utl::redirectStringEnd]
  puts -nonewline $text
  if {$status} {
    error "$sdc: $message"
  }
  if {[regexp -line {^\[(WARNING|ERROR)} $text]} {
    error "$sdc: the reader warned, see above"
  }
}
set_propagated_clock [all_clocks]

# REFERENCE REGISTER
if {[array exists ::clock_arrival::chosen]} {
  foreach key [lsort [array names ::clock_arrival::chosen]] {
    lassign [split $key ,] clock pin
    puts "port budgets of $clock count from $pin"
  }
}

# WRITE
write_sdc -no_timestamp $::env(OUT_SDC)
