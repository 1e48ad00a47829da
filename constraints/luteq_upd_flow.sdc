# clock
set period 709
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 21 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# drivers and loads
# timing views are written with no_driving_cell set, because the driver would be counted into every arc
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
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_64x64]

# port delays against the mean clock arrival, every port registered on both sides
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set registered [expr {0.65 * $period}]

# reset from the top
set_input_delay {*}$outside -max $registered [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# updates from the equalizers
set updates [get_ports {update_valid* update_pattern* update_error*}]
set_input_delay {*}$outside -max $registered $updates
# the equalizers guarantee 5% of the period from their mean clock arrival
set_input_delay {*}$outside -min [expr {0.05 * $period}] $updates

# refresh to the equalizers
set refresh [get_ports {refresh_valid* refresh_address* refresh_data*}]
set_output_delay {*}$outside -max $registered $refresh
set_output_delay {*}$outside -min 0 $refresh

# register bus
set requests [get_ports {reg_request_valid reg_request_write reg_request_address* reg_request_data*}]
set_input_delay {*}$outside -max $registered $requests
set_input_delay {*}$outside -min 0 $requests
set responses [get_ports {reg_response_valid reg_response_data*}]
set_output_delay {*}$outside -max $registered $responses
set_output_delay {*}$outside -min 0 $responses

# scan
set scan_inputs [get_ports {scan_en scan_in*}]
set_input_delay {*}$outside -max [expr {0.5 * $period}] $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max [expr {0.5 * $period}] [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
