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

# port delays against the mean clock arrival, half the shift period on every port
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set half [expr {0.5 * $period}]

set inputs [get_ports {scan_en scan_in* sample_data* sample_valid config_in_data* config_in_valid config_out_ready}]
set_input_delay {*}$outside -max $half $inputs
set_input_delay {*}$outside -min 0 $inputs

set outputs [get_ports {scan_out* decision_data* decision_valid config_in_ready config_out_data* config_out_valid}]
set_output_delay {*}$outside -max $half $outputs
set_output_delay {*}$outside -min 0 $outputs

# reset
# rst_n is asynchronous and feeds only the two-stage synchroniser, so its path gets half a period
set_max_delay $half -ignore_clock_latency -from [get_ports rst_n]
# rst_n has no hold relation to clk, since the synchroniser resolves either edge a cycle later
set_false_path -hold -from [get_ports rst_n]
