# clock
set period 10000
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 21 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# mode
# scan shift holds the scan enable high
set_case_analysis 1 [get_ports scan_en]

# drivers and loads
if {![info exists no_driving_cell]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# the register file has a typical view only, so it carries a wider derate
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]

# port delays against the mean clock arrival, half the shift period on every port
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set half [expr {0.5 * $period}]

set inputs [all_inputs -no_clocks]
set_input_delay {*}$outside -max $half $inputs
set_input_delay {*}$outside -min 0 $inputs

set_output_delay {*}$outside -max $half [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]

# boundary decisions keep the minimum that their source guarantees in the functional mode
set_input_delay {*}$outside -min 70.9 [get_ports {boundary_prev_in* boundary_next_in*}]
set_output_delay {*}$outside -min -70.9 [get_ports {boundary_first_out* boundary_last_out*}]
set_output_delay {*}$outside -min -35.45 [get_ports {update_valid* update_pattern* update_error*}]
