# CLOCK
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM has a typical view only, so its arcs carry twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# MODE
# Scan enable is held high while the chains shift.
set_case_analysis 1 [get_ports scan_en]

# LOADS
set_load 4.0 [all_outputs]

# PORT BUDGETS
# Every port has 4000 ps outside the block while the chains shift.
source /opt/signoff/sdc.tcl
# Flat timing across the hierarchy names the register that the top's own
# timing chooses, because flat the tiles' registers would enter the mean.
if {[info exists ::port_reference]} {
  set outside [list -clock clk -reference_pin [get_pins $::port_reference]]
} else {
  set outside [at_mean_arrival clk]
}
set_input_delay {*}$outside -min 0 [all_inputs -no_clocks]
set_output_delay {*}$outside -min 0 [all_outputs]
set_input_delay {*}$outside -max 4000 [get_ports {smp_* lb_* bw_* tdd_* rst_n} -filter "direction == input"]
set_output_delay {*}$outside -max 4000 [get_ports {smp_* lb_* bw_* cal_*} -filter "direction == output"]

# Scan ports
set scan_budget 4000
source constraints/xpc_top.scan.sdc
