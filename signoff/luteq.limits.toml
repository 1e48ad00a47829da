# lane equalizer top level, its own cells only
kind = "block"
kit = "asap7"
cells = 36000

# clk, one clock in both modes
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.709
uncertainty_ns = [0.008, 0.021]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.021]

# samples from timing recovery, west edge
[[timing.port]]
name = "sample_*"
modes = ["func"]
input_ns = [0.0, 0.280]

# decisions to the FEC, east edge
[[timing.port]]
name = "decision_*"
modes = ["func"]
output_ns = [0.0, 0.320]

# configuration streams, south edge
[[timing.port]]
name = "config_*"
modes = ["func"]
input_ns = [0.0, 0.390]
output_ns = [0.0, 0.390]

# every other port, and every port in scan shift
[[timing.port]]
name = "*"
input_pct = [0, 50]
output_pct = [0, 50]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# the partitions' own drop adds 0.5% to reach the 3% per rail
[limits]
ir_drop_pct = 2.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# decision symbols per cycle with sample_valid high in every cycle
[[goal]]
figure = "bench_symbols_per_cycle"
min = 40.0

# outline at the starting utilization: equalizers 63%, update partition 56%
[[goal]]
figure = "die_area_um2"
max = 72000.0
