include = "signoff/luteq_eq_tall.limits.toml"
design = "designs/luteq_eq_tall.json"

[files]
synth = "build/synth/luteq_eq_tall/synth.v"
def = "build/pnr/luteq_eq_tall/final.def"
gds = "build/pnr/luteq_eq_tall/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/luteq_eq_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/luteq_eq_shift.sdc"]

# port budgets: a registered port leaves each side 35% of the period, a boundary
# decision 50% to its source and 20% to its receiver, and scan shift half the period
[[timing.port]]
name = "boundary_*_in"
modes = ["func"]
input_pct = [10, 80]

[[timing.port]]
name = "boundary_*_out"
modes = ["func"]
output_pct = [-10, 50]

# in shift the boundary decisions keep the source's 71 ps minimum, since the scan flops' data pins are still checked
[[timing.port]]
name = "boundary_*_in"
modes = ["shift"]
input_ns = [0.0709, 5.0]

[[timing.port]]
name = "boundary_*_out"
modes = ["shift"]
output_ns = [-0.0709, 5.0]

# updates to the update partition, whose receiver counts on the 35 ps minimum
[[timing.port]]
name = "update_*"
modes = ["func"]
output_pct = [-5, 65]

[[timing.port]]
name = "update_*"
modes = ["shift"]
output_ns = [-0.03545, 5.0]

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
name = "fakeregfile_128x64"
model = ["rtl/sram/fakeregfile_128x64.sv"]

# the testbench runs the whole lane, so the other partitions' memories need their model too
[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/sram/fakeregfile_64x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops and stitched into chains after the floorplan"

# the register bus is 24 bits wide for the update partition; the taps are 8 bits
[[allow]]
what = "constant_output"
names = ["reg_response_data[8]", "reg_response_data[9]", "reg_response_data[10]", "reg_response_data[11]", "reg_response_data[12]", "reg_response_data[13]", "reg_response_data[14]", "reg_response_data[15]", "reg_response_data[16]", "reg_response_data[17]", "reg_response_data[18]", "reg_response_data[19]", "reg_response_data[20]", "reg_response_data[21]", "reg_response_data[22]", "reg_response_data[23]"]
reason = "the equalizer's registers are 8-bit taps, so the upper 16 bits of a response are always zero"

[[allow]]
what = "unread_input"
names = ["reg_request_data[8]", "reg_request_data[9]", "reg_request_data[10]", "reg_request_data[11]", "reg_request_data[12]", "reg_request_data[13]", "reg_request_data[14]", "reg_request_data[15]", "reg_request_data[16]", "reg_request_data[17]", "reg_request_data[18]", "reg_request_data[19]", "reg_request_data[20]", "reg_request_data[21]", "reg_request_data[22]", "reg_request_data[23]"]
reason = "the equalizer's registers are 8-bit taps, so the upper 16 bits of a write are not stored"
