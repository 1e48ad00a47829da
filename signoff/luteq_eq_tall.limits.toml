# equalizer partition, one of the two outlines of luteq_eq
kind = "block"
kit = "asap7"
cells = 128000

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

# the top's drop adds 2.5% to reach the 3% per rail
[limits]
ir_drop_pct = 0.5

[routing]
top_layer = "M5"
top_supply_layer = "M5"

# estimate for IR analysis
[power]
macro_mw = { fakeregfile_128x64 = 1.1 }
