yosys -import

proc setting {name {default ""}} {
  return [expr {[info exists ::env($name)] ? $::env($name) : $default}]
}

set design $::env(DESIGN)
set platform $::env(FLOW_HOME)/platforms/asap7
set libdir $platform/lib/NLDM
set vts $::env(VT_LIST)
set primary [string map {VT ""} [lindex $vts 0]]
set reports $::env(REPORT_DIR)
file mkdir $reports

# LIBRARIES
# Mapping is done against the slow corner, because that is where the clock is met.
set liberty {}
foreach vt $vts {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    lappend liberty {*}[glob $libdir/asap7sc7p5t_${group}_${vt}_SS_nldm_*]
  }
}
foreach lib $liberty {
  read_liberty -lib -overwrite $lib
}

set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASR* DHL* DLL*}
set dont_use_args {}
foreach cell $dont_use {
  lappend dont_use_args -dont_use $cell
}
set liberty_args {}
foreach lib $liberty {
  lappend liberty_args -liberty $lib
}

# RTL
read_slang -j [setting THREADS 1] --top $design {*}$::env(RTL_FILES)
hierarchy -check -top $design

# The clock gates are instantiated cells, and nothing may restructure them.
setattr -set keep 1 t:ICG*

# REGISTER ARRAYS AND SRAM REQUEST REGISTERS
# With ARRAYS_TO_FLOPS, unpacked register arrays become flops here, one word
# at a time, so that a flop is named ARRAY[word][bit] as in the RTL. Left to
# synth, arrays with constant addresses are first widened into one word.
# KEEP_REGISTERS names registers that must not be merged with equal ones, so
# that each SRAM keeps its own request registers beside its pins.
set keep_registers [setting KEEP_REGISTERS]
if {[setting ARRAYS_TO_FLOPS 0] || $keep_registers ne ""} {
  yosys proc
}
if {[setting ARRAYS_TO_FLOPS 0]} {
  memory_collect
  memory_map
}
foreach name $keep_registers {
  setattr -set keep 1 w:$name %ci1:+\$dff\[Q\] t:\$dff %i
}

# COARSE AND FINE
# SYNTH_ARGS adds options to both halves of synth.
synth -flatten -top $design -run :fine {*}[setting SYNTH_ARGS] \
  -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
synth -top $design -run fine: -noabc {*}[setting SYNTH_ARGS] \
  -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
opt -purge

# ADDERS
if {[setting ADDER_MAP] ne ""} {
  extract_fa
  techmap -map [setting ADDER_MAP]
  techmap
  opt -fast -purge
}

# FLOPS
# Registers take the name of the wire they drive, so that equivalence
# checking can pair them with the RTL.
splitnets
yosys rename -wire t:*DFF*
dfflibmap -liberty [lindex [glob $libdir/asap7sc7p5t_SEQ_[lindex $vts 0]_SS_nldm_*] 0] {*}$dont_use_args
opt

# LOGIC
setundef -zero
set constr $::env(REPORT_DIR)/abc.constr
set handle [open $constr w]
puts $handle "set_driving_cell BUFx2_ASAP7_75t_$primary"
puts $handle "set_load 3.898"
close $handle
set script_args {}
if {[setting ABC_SCRIPT] ne ""} {
  set script_args [list -script [setting ABC_SCRIPT]]
}
abc {*}$script_args -D $::env(CLOCK_PERIOD) -constr $constr {*}$liberty_args {*}$dont_use_args
splitnets
opt_clean -purge
hilomap -singleton \
  -hicell TIEHIx1_ASAP7_75t_$primary H \
  -locell TIELOx1_ASAP7_75t_$primary L
insbuf -buf BUFx2_ASAP7_75t_$primary A Y

# CHECKS AND REPORTS
proc count_cells {pattern} {
  set names [string trim [tee -q -s result.string select -list t:$pattern]]
  return [expr {$names eq "" ? 0 : [llength [split $names "\n"]]}]
}

tee -o $reports/synth_check.txt check -assert -mapped
set stat [tee -q -o $reports/synth_stat.txt -s result.string stat {*}$liberty_args]
regexp {Chip area for (?:top )?module '[^']*': ([0-9.]+)} $stat -> area

set cells [count_cells *_ASAP7_75t_*]
set handle [open $reports/synth_cells.txt w]
puts $handle [format "cells %d\narea_um2 %.2f" $cells $area]
foreach vt $vts {
  set count [count_cells *_ASAP7_75t_[string map {VT ""} $vt]]
  puts $handle [format "%s %d %.1f%%" $vt $count [expr {100.0 * $count / $cells}]]
}
close $handle

write_verilog -noattr -noexpr -nohex -nodec $::env(OUT_NETLIST)
