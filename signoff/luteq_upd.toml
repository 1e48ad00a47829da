include = "signoff/luteq_upd.limits.toml"
design = "designs/luteq_upd.json"

[files]
synth = "build/synth/luteq_upd/synth.v"
def = "build/pnr/luteq_upd/final.def"
gds = "build/pnr/luteq_upd/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/luteq_upd_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/luteq_upd_shift.sdc"]

# port budgets: a registered port leaves each side 35% of the period, and scan
# shift half the period
# updates from the equalizers, whose sources guarantee 5% of the period
[[timing.port]]
name = "update_*"
modes = ["func"]
input_pct = [5, 65]

[[timing.port]]
name = "update_*"
modes = ["shift"]
input_ns = [0.03545, 5.0]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name = "*"
modes = ["func"]
input_pct = [0, 65]
output_pct = [0, 65]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 50]
output_pct = [0, 50]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/sram/fakeregfile_64x64.sv"]

# the testbench runs the whole lane, so the other partitions' memories need their model too
[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/sram/fakeregfile_128x64.sv"]

# the partition alone, at port values that the lane never applies: a
# one-cycle reset and a register read in the sweep's last cycle
[[extra_bench]]
top = "upd_ports_tb"
files = ["tests/ports/upd_ports_tb.sv"]
plusargs = ["+test=sweep_request", "+test=short_reset"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops and stitched into chains after the floorplan"
