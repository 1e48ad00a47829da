include = "signoff/luteq.limits.toml"
design = "design.json"

[files]
synth = "build/synth/luteq/synth.v"
def = "build/pnr/luteq/final.def"
gds = "build/pnr/luteq/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/luteq_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/luteq_shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/sram/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/sram/fakeregfile_64x64.sv"]

[[macro]]
name = "luteq_eq_wide"
lef = "build/pnr/luteq_eq_wide/luteq_eq_wide.lef"
gds = "build/pnr/luteq_eq_wide/final.gds"
lib = { slow = "build/pnr/luteq_eq_wide/luteq_eq_wide_slow.lib", typical = "build/pnr/luteq_eq_wide/luteq_eq_wide_typical.lib", fast = "build/pnr/luteq_eq_wide/luteq_eq_wide_fast.lib" }

[[macro]]
name = "luteq_eq_tall"
lef = "build/pnr/luteq_eq_tall/luteq_eq_tall.lef"
gds = "build/pnr/luteq_eq_tall/final.gds"
lib = { slow = "build/pnr/luteq_eq_tall/luteq_eq_tall_slow.lib", typical = "build/pnr/luteq_eq_tall/luteq_eq_tall_typical.lib", fast = "build/pnr/luteq_eq_tall/luteq_eq_tall_fast.lib" }

[[macro]]
name = "luteq_upd"
lef = "build/pnr/luteq_upd/luteq_upd.lef"
gds = "build/pnr/luteq_upd/final.gds"
lib = { slow = "build/pnr/luteq_upd/luteq_upd_slow.lib", typical = "build/pnr/luteq_upd/luteq_upd_typical.lib", fast = "build/pnr/luteq_upd/luteq_upd_fast.lib" }

[[inserted]]
hold = { scan_en = 0, "u_eq0/scan_in" = 0, "u_eq1/scan_in" = 0, "u_eq2/scan_in" = 0, "u_eq3/scan_in" = 0, "u_upd/scan_in" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops and stitched into chains after the floorplan, and the chains reach each partition's scan inputs through the top's lockup latches; each partition proves equal to its RTL with scan_en at 0 and its scan inputs free, so they are held here"

[[allow]]
what = "latch"
names = ["*_scan_out_*_lockup"]
reason = "lockup latches where a scan chain leaves an equalizer, open while the clock is low, so that skew between partitions costs no shift hold"

[[allow]]
what = "constant_output"
names = ["config_out_data[26]"]
reason = "the top bit of the status field, whose codes are 0 to 2, and data words carry their value in bits 23:0, so the bit is 0 in every response word (Interface and behaviour, Configuration packets)"

[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
modes = ["func"]
reason = "asynchronous reset pin, both edges synchronised by two plain flops"

[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
modes = ["shift"]
reason = "asynchronous reset pin; the two synchroniser stages stay off the scan chains, so shift keeps the same structure"

# The supply mesh is fed from 16 um bumps on a 50 um grid, VDD and VSS alternating,
# each at points along its own net's M9 strap under the pad; make bump-sources
# writes them again from the routed DEF.
[power]
# bump feed points, written by scripts/bump_sources.py from the routed DEF
sources.VDD = [["M9", 28.68, 17.0], ["M9", 28.68, 21.0], ["M9", 28.68, 25.0], ["M9", 28.68, 29.0], ["M9", 28.68, 33.0], ["M9", 28.68, 117.0], ["M9", 28.68, 121.0], ["M9", 28.68, 125.0], ["M9", 28.68, 129.0], ["M9", 28.68, 133.0], ["M9", 28.68, 217.0], ["M9", 28.68, 221.0], ["M9", 28.68, 225.0], ["M9", 28.68, 229.0], ["M9", 28.68, 233.0], ["M9", 68.68, 67.0], ["M9", 68.68, 71.0], ["M9", 68.68, 75.0], ["M9", 68.68, 79.0], ["M9", 68.68, 83.0], ["M9", 68.68, 167.0], ["M9", 68.68, 171.0], ["M9", 68.68, 175.0], ["M9", 68.68, 179.0], ["M9", 68.68, 183.0], ["M9", 68.68, 267.0], ["M9", 68.68, 271.0], ["M9", 68.68, 275.0], ["M9", 68.68, 279.0], ["M9", 68.68, 283.0], ["M9", 128.68, 17.0], ["M9", 128.68, 21.0], ["M9", 128.68, 25.0], ["M9", 128.68, 29.0], ["M9", 128.68, 33.0], ["M9", 128.68, 117.0], ["M9", 128.68, 121.0], ["M9", 128.68, 125.0], ["M9", 128.68, 129.0], ["M9", 128.68, 133.0], ["M9", 128.68, 217.0], ["M9", 128.68, 221.0], ["M9", 128.68, 225.0], ["M9", 128.68, 229.0], ["M9", 128.68, 233.0], ["M9", 168.68, 67.0], ["M9", 168.68, 71.0], ["M9", 168.68, 75.0], ["M9", 168.68, 79.0], ["M9", 168.68, 83.0], ["M9", 168.68, 167.0], ["M9", 168.68, 171.0], ["M9", 168.68, 175.0], ["M9", 168.68, 179.0], ["M9", 168.68, 183.0], ["M9", 168.68, 267.0], ["M9", 168.68, 271.0], ["M9", 168.68, 275.0], ["M9", 168.68, 279.0], ["M9", 168.68, 283.0], ["M9", 228.68, 17.0], ["M9", 228.68, 21.0], ["M9", 228.68, 25.0], ["M9", 228.68, 29.0], ["M9", 228.68, 33.0], ["M9", 228.68, 117.0], ["M9", 228.68, 121.0], ["M9", 228.68, 125.0], ["M9", 228.68, 129.0], ["M9", 228.68, 133.0], ["M9", 228.68, 217.0], ["M9", 228.68, 221.0], ["M9", 228.68, 225.0], ["M9", 228.68, 229.0], ["M9", 228.68, 233.0], ["M9", 268.68, 67.0], ["M9", 268.68, 71.0], ["M9", 268.68, 75.0], ["M9", 268.68, 79.0], ["M9", 268.68, 83.0], ["M9", 268.68, 167.0], ["M9", 268.68, 171.0], ["M9", 268.68, 175.0], ["M9", 268.68, 179.0], ["M9", 268.68, 183.0], ["M9", 268.68, 267.0], ["M9", 268.68, 271.0], ["M9", 268.68, 275.0], ["M9", 268.68, 279.0], ["M9", 268.68, 283.0]]
sources.VSS = [["M9", 26.08, 67.0], ["M9", 26.08, 71.0], ["M9", 26.08, 75.0], ["M9", 26.08, 79.0], ["M9", 26.08, 83.0], ["M9", 26.08, 167.0], ["M9", 26.08, 171.0], ["M9", 26.08, 175.0], ["M9", 26.08, 179.0], ["M9", 26.08, 183.0], ["M9", 26.08, 267.0], ["M9", 26.08, 271.0], ["M9", 26.08, 275.0], ["M9", 26.08, 279.0], ["M9", 26.08, 283.0], ["M9", 66.08, 17.0], ["M9", 66.08, 21.0], ["M9", 66.08, 25.0], ["M9", 66.08, 29.0], ["M9", 66.08, 33.0], ["M9", 66.08, 117.0], ["M9", 66.08, 121.0], ["M9", 66.08, 125.0], ["M9", 66.08, 129.0], ["M9", 66.08, 133.0], ["M9", 66.08, 217.0], ["M9", 66.08, 221.0], ["M9", 66.08, 225.0], ["M9", 66.08, 229.0], ["M9", 66.08, 233.0], ["M9", 126.08, 67.0], ["M9", 126.08, 71.0], ["M9", 126.08, 75.0], ["M9", 126.08, 79.0], ["M9", 126.08, 83.0], ["M9", 126.08, 167.0], ["M9", 126.08, 171.0], ["M9", 126.08, 175.0], ["M9", 126.08, 179.0], ["M9", 126.08, 183.0], ["M9", 126.08, 267.0], ["M9", 126.08, 271.0], ["M9", 126.08, 275.0], ["M9", 126.08, 279.0], ["M9", 126.08, 283.0], ["M9", 166.08, 17.0], ["M9", 166.08, 21.0], ["M9", 166.08, 25.0], ["M9", 166.08, 29.0], ["M9", 166.08, 33.0], ["M9", 166.08, 117.0], ["M9", 166.08, 121.0], ["M9", 166.08, 125.0], ["M9", 166.08, 129.0], ["M9", 166.08, 133.0], ["M9", 166.08, 217.0], ["M9", 166.08, 221.0], ["M9", 166.08, 225.0], ["M9", 166.08, 229.0], ["M9", 166.08, 233.0], ["M9", 226.08, 67.0], ["M9", 226.08, 71.0], ["M9", 226.08, 75.0], ["M9", 226.08, 79.0], ["M9", 226.08, 83.0], ["M9", 226.08, 167.0], ["M9", 226.08, 171.0], ["M9", 226.08, 175.0], ["M9", 226.08, 179.0], ["M9", 226.08, 183.0], ["M9", 226.08, 267.0], ["M9", 226.08, 271.0], ["M9", 226.08, 275.0], ["M9", 226.08, 279.0], ["M9", 226.08, 283.0], ["M9", 266.08, 17.0], ["M9", 266.08, 21.0], ["M9", 266.08, 25.0], ["M9", 266.08, 29.0], ["M9", 266.08, 33.0], ["M9", 266.08, 117.0], ["M9", 266.08, 121.0], ["M9", 266.08, 125.0], ["M9", 266.08, 129.0], ["M9", 266.08, 133.0], ["M9", 266.08, 217.0], ["M9", 266.08, 221.0], ["M9", 266.08, 225.0], ["M9", 266.08, 229.0], ["M9", 266.08, 233.0]]
# end of bump feed points
