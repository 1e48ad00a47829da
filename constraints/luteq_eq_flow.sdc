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
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]

# port delays against the mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set registered [expr {0.65 * $period}]

# reset and partition index from the top
set top_inputs [get_ports {rst_n eq_index*}]
set_input_delay {*}$outside -max $registered $top_inputs
set_input_delay {*}$outside -min 0 $top_inputs

# frame path from the top
set frame_inputs [get_ports {frame_advance tap_apply window_data*}]
set_input_delay {*}$outside -max $registered $frame_inputs
set_input_delay {*}$outside -min 0 $frame_inputs

# final decisions to the top
set decisions [get_ports {decision_data* decision_valid}]
set_output_delay {*}$outside -max $registered $decisions
set_output_delay {*}$outside -min 0 $decisions

# boundary decisions, sliced and sent in the same cycle
# The receiver's 20% leaves no room for hold buffers when the decision may arrive with the clock, so
# the source guarantees 10% of the period from its mean clock arrival and the receiver counts on it.
set boundary_inputs [get_ports {boundary_prev_in* boundary_next_in*}]
set_input_delay {*}$outside -max [expr {0.8 * $period}] $boundary_inputs
set_input_delay {*}$outside -min [expr {0.1 * $period}] $boundary_inputs
set boundary_outputs [get_ports {boundary_first_out* boundary_last_out*}]
set_output_delay {*}$outside -max [expr {0.5 * $period}] $boundary_outputs
set_output_delay {*}$outside -min [expr {-0.1 * $period}] $boundary_outputs

# updates to the update partition
# The update partition's input registers had no room for hold buffers under a minimum of zero, and 10%
# left no room on this side, so the equalizer guarantees 5% of the period from its mean clock arrival.
set updates [get_ports {update_valid* update_pattern* update_error*}]
set_output_delay {*}$outside -max $registered $updates
set_output_delay {*}$outside -min [expr {-0.05 * $period}] $updates

# refresh from the update partition
set refresh [get_ports {refresh_valid refresh_address* refresh_data*}]
set_input_delay {*}$outside -max $registered $refresh
set_input_delay {*}$outside -min 0 $refresh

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
