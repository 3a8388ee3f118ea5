# CLOCK
create_clock -name clk -period 904 [get_ports clk]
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
# Shift is off in functional mode.
set_case_analysis 0 [get_ports scan_en]

# LOADS
set_load 4.0 [all_outputs]

# PORT BUDGETS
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

# Sample ports
set_input_delay {*}$outside -max 360 [get_ports {smp_in_valid smp_in_first smp_in_data[*] smp_out_ready}]
set_output_delay {*}$outside -max 360 [get_ports {smp_in_ready smp_out_valid smp_out_first smp_out_data[*]}]

# Loopback port
set_input_delay {*}$outside -max 490 [get_ports {lb_valid lb_last lb_data[*]}]
set_output_delay {*}$outside -max 490 [get_ports lb_ready]

# Beam-weight bus
set_input_delay {*}$outside -max 405 [get_ports {bw_in_valid bw_in_data[*]}]
set_output_delay {*}$outside -max 405 [get_ports {bw_out_valid bw_out_data[*]}]

# TDD, reset and status
set_input_delay {*}$outside -max 450 [get_ports {tdd_dir tdd_hold rst_n}]
set_output_delay {*}$outside -max 450 [get_ports {cal_busy cal_error}]

# Scan ports
set scan_budget 450
source constraints/xpc_top.scan.sdc
