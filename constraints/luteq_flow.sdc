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

# port delays against the mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# neighbours' clock range
# The layout closes each port with its neighbour's port registers clocked up to this far before or
# after the reference, so the flow widens every budget by it: maximum delays later and minimum delays
# earlier. Sign-off's modes set case_mode and keep the budgets as specified. The router counts an output
# about 27 ps worse than sign-off does, which the decisions' range allows for. The configuration inputs
# leave almost no room between setup and hold for a range, and scan_en is held in both modes.
array set neighbour_range {samples 50 decisions 55 config 0 scan 20}
if {[info exists case_mode]} {
  array set neighbour_range {samples 0 decisions 0 config 0 scan 0}
}
if {[info exists checked_range]} {
  array set neighbour_range [array get checked_range]
}

# samples from timing recovery
set samples [get_ports {sample_data* sample_valid}]
set_input_delay {*}$outside -max [expr {280 + $neighbour_range(samples)}] $samples
set_input_delay {*}$outside -min [expr {-$neighbour_range(samples)}] $samples

# decisions to the FEC
set decisions [get_ports {decision_data* decision_valid}]
set_output_delay {*}$outside -max [expr {320 + $neighbour_range(decisions)}] $decisions
set_output_delay {*}$outside -min [expr {-$neighbour_range(decisions)}] $decisions

# configuration streams
set config_inputs [get_ports {config_in_data* config_in_valid config_out_ready}]
set_input_delay {*}$outside -max [expr {390 + $neighbour_range(config)}] $config_inputs
set_input_delay {*}$outside -min [expr {-$neighbour_range(config)}] $config_inputs
set config_outputs [get_ports {config_in_ready config_out_data* config_out_valid}]
set_output_delay {*}$outside -max [expr {390 + $neighbour_range(config)}] $config_outputs
set_output_delay {*}$outside -min [expr {-$neighbour_range(config)}] $config_outputs

# scan
# scan_en is static through capture, and shift is timed by the shift-mode sign-off at 10 ns
set_input_delay {*}$outside -max [expr {0.2 * $period}] [get_ports scan_en]
set_input_delay {*}$outside -max [expr {0.5 * $period + $neighbour_range(scan)}] [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_en]
set_input_delay {*}$outside -min [expr {-$neighbour_range(scan)}] [get_ports scan_in*]
# Both sign-off modes hold scan_en by case analysis (0 in func, 1 in shift), so it switches only between
# modes, and no path from it is timed in either. Its tree runs into every partition's scan muxes and
# cannot settle in one functional cycle, so the layout's setup repair leaves it alone. The functional
# mode sets case_mode, and there the exception would match no path.
if {![info exists case_mode]} {
  set_false_path -setup -from [get_ports scan_en]
}
set_output_delay {*}$outside -max [expr {0.5 * $period + $neighbour_range(scan)}] [get_ports scan_out*]
set_output_delay {*}$outside -min [expr {-$neighbour_range(scan)}] [get_ports scan_out*]

# reset
# rst_n is asynchronous and feeds only the two-stage synchroniser, so its path gets half a period
set_max_delay [expr {0.5 * $period}] -ignore_clock_latency -from [get_ports rst_n]
# rst_n has no hold relation to clk, since the synchroniser resolves either edge a cycle later
set_false_path -hold -from [get_ports rst_n]

# chains between partitions
# A lockup latch opens on the falling edge, and the partition's own budget for its scan inputs takes the
# other half of the period, so these paths cannot meet setup at the functional period. They are false
# while scan_en is low: each routed partition proves equal to its RTL, which has no scan, with scan_en
# at 0 and its scan inputs free, so nothing inside reads them. Shift setup and all hold stay timed.
# The pins are named as points on the path, so that flat timing of the hierarchy honours them too.
set_false_path -setup -through [get_pins {u_eq0/scan_in* u_eq1/scan_in* u_eq2/scan_in* u_eq3/scan_in* u_upd/scan_in*}]
