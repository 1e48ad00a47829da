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
sources.VDD = [["M9", 35.58, 26.0], ["M9", 35.58, 28.0], ["M9", 35.58, 30.0], ["M9", 35.58, 32.0], ["M9", 35.58, 34.0], ["M9", 35.58, 36.0], ["M9", 35.58, 38.0], ["M9", 35.58, 40.0], ["M9", 35.58, 42.0], ["M9", 29.58, 26.0], ["M9", 29.58, 28.0], ["M9", 29.58, 30.0], ["M9", 29.58, 32.0], ["M9", 29.58, 34.0], ["M9", 29.58, 36.0], ["M9", 29.58, 38.0], ["M9", 29.58, 40.0], ["M9", 29.58, 42.0], ["M9", 23.58, 26.0], ["M9", 23.58, 28.0], ["M9", 23.58, 30.0], ["M9", 23.58, 32.0], ["M9", 23.58, 34.0], ["M9", 23.58, 36.0], ["M9", 23.58, 38.0], ["M9", 23.58, 40.0], ["M9", 23.58, 42.0], ["M9", 35.58, 96.0], ["M9", 35.58, 98.0], ["M9", 35.58, 100.0], ["M9", 35.58, 102.0], ["M9", 35.58, 104.0], ["M9", 35.58, 106.0], ["M9", 35.58, 108.0], ["M9", 35.58, 110.0], ["M9", 35.58, 112.0], ["M9", 29.58, 96.0], ["M9", 29.58, 98.0], ["M9", 29.58, 100.0], ["M9", 29.58, 102.0], ["M9", 29.58, 104.0], ["M9", 29.58, 106.0], ["M9", 29.58, 108.0], ["M9", 29.58, 110.0], ["M9", 29.58, 112.0], ["M9", 23.58, 96.0], ["M9", 23.58, 98.0], ["M9", 23.58, 100.0], ["M9", 23.58, 102.0], ["M9", 23.58, 104.0], ["M9", 23.58, 106.0], ["M9", 23.58, 108.0], ["M9", 23.58, 110.0], ["M9", 23.58, 112.0], ["M9", 35.58, 166.0], ["M9", 35.58, 168.0], ["M9", 35.58, 170.0], ["M9", 35.58, 172.0], ["M9", 35.58, 174.0], ["M9", 35.58, 176.0], ["M9", 35.58, 178.0], ["M9", 35.58, 180.0], ["M9", 35.58, 182.0], ["M9", 29.58, 166.0], ["M9", 29.58, 168.0], ["M9", 29.58, 170.0], ["M9", 29.58, 172.0], ["M9", 29.58, 174.0], ["M9", 29.58, 176.0], ["M9", 29.58, 178.0], ["M9", 29.58, 180.0], ["M9", 29.58, 182.0], ["M9", 23.58, 166.0], ["M9", 23.58, 168.0], ["M9", 23.58, 170.0], ["M9", 23.58, 172.0], ["M9", 23.58, 174.0], ["M9", 23.58, 176.0], ["M9", 23.58, 178.0], ["M9", 23.58, 180.0], ["M9", 23.58, 182.0], ["M9", 35.58, 236.0], ["M9", 35.58, 238.0], ["M9", 35.58, 240.0], ["M9", 35.58, 242.0], ["M9", 35.58, 244.0], ["M9", 35.58, 246.0], ["M9", 35.58, 248.0], ["M9", 35.58, 250.0], ["M9", 35.58, 252.0], ["M9", 29.58, 236.0], ["M9", 29.58, 238.0], ["M9", 29.58, 240.0], ["M9", 29.58, 242.0], ["M9", 29.58, 244.0], ["M9", 29.58, 246.0], ["M9", 29.58, 248.0], ["M9", 29.58, 250.0], ["M9", 29.58, 252.0], ["M9", 23.58, 236.0], ["M9", 23.58, 238.0], ["M9", 23.58, 240.0], ["M9", 23.58, 242.0], ["M9", 23.58, 244.0], ["M9", 23.58, 246.0], ["M9", 23.58, 248.0], ["M9", 23.58, 250.0], ["M9", 23.58, 252.0], ["M9", 71.58, 61.0], ["M9", 71.58, 63.0], ["M9", 71.58, 65.0], ["M9", 71.58, 67.0], ["M9", 71.58, 69.0], ["M9", 71.58, 71.0], ["M9", 71.58, 73.0], ["M9", 71.58, 75.0], ["M9", 71.58, 77.0], ["M9", 65.58, 61.0], ["M9", 65.58, 63.0], ["M9", 65.58, 65.0], ["M9", 65.58, 67.0], ["M9", 65.58, 69.0], ["M9", 65.58, 71.0], ["M9", 65.58, 73.0], ["M9", 65.58, 75.0], ["M9", 65.58, 77.0], ["M9", 59.58, 61.0], ["M9", 59.58, 63.0], ["M9", 59.58, 65.0], ["M9", 59.58, 67.0], ["M9", 59.58, 69.0], ["M9", 59.58, 71.0], ["M9", 59.58, 73.0], ["M9", 59.58, 75.0], ["M9", 59.58, 77.0], ["M9", 71.58, 131.0], ["M9", 71.58, 133.0], ["M9", 71.58, 135.0], ["M9", 71.58, 137.0], ["M9", 71.58, 139.0], ["M9", 71.58, 141.0], ["M9", 71.58, 143.0], ["M9", 71.58, 145.0], ["M9", 71.58, 147.0], ["M9", 65.58, 131.0], ["M9", 65.58, 133.0], ["M9", 65.58, 135.0], ["M9", 65.58, 137.0], ["M9", 65.58, 139.0], ["M9", 65.58, 141.0], ["M9", 65.58, 143.0], ["M9", 65.58, 145.0], ["M9", 65.58, 147.0], ["M9", 59.58, 131.0], ["M9", 59.58, 133.0], ["M9", 59.58, 135.0], ["M9", 59.58, 137.0], ["M9", 59.58, 139.0], ["M9", 59.58, 141.0], ["M9", 59.58, 143.0], ["M9", 59.58, 145.0], ["M9", 59.58, 147.0], ["M9", 71.58, 201.0], ["M9", 71.58, 203.0], ["M9", 71.58, 205.0], ["M9", 71.58, 207.0], ["M9", 71.58, 209.0], ["M9", 71.58, 211.0], ["M9", 71.58, 213.0], ["M9", 71.58, 215.0], ["M9", 71.58, 217.0], ["M9", 65.58, 201.0], ["M9", 65.58, 203.0], ["M9", 65.58, 205.0], ["M9", 65.58, 207.0], ["M9", 65.58, 209.0], ["M9", 65.58, 211.0], ["M9", 65.58, 213.0], ["M9", 65.58, 215.0], ["M9", 65.58, 217.0], ["M9", 59.58, 201.0], ["M9", 59.58, 203.0], ["M9", 59.58, 205.0], ["M9", 59.58, 207.0], ["M9", 59.58, 209.0], ["M9", 59.58, 211.0], ["M9", 59.58, 213.0], ["M9", 59.58, 215.0], ["M9", 59.58, 217.0], ["M9", 71.58, 271.0], ["M9", 71.58, 273.0], ["M9", 71.58, 275.0], ["M9", 71.58, 277.0], ["M9", 71.58, 279.0], ["M9", 71.58, 281.0], ["M9", 71.58, 283.0], ["M9", 71.58, 285.0], ["M9", 71.58, 287.0], ["M9", 65.58, 271.0], ["M9", 65.58, 273.0], ["M9", 65.58, 275.0], ["M9", 65.58, 277.0], ["M9", 65.58, 279.0], ["M9", 65.58, 281.0], ["M9", 65.58, 283.0], ["M9", 65.58, 285.0], ["M9", 65.58, 287.0], ["M9", 59.58, 271.0], ["M9", 59.58, 273.0], ["M9", 59.58, 275.0], ["M9", 59.58, 277.0], ["M9", 59.58, 279.0], ["M9", 59.58, 281.0], ["M9", 59.58, 283.0], ["M9", 59.58, 285.0], ["M9", 59.58, 287.0], ["M9", 107.58, 26.0], ["M9", 107.58, 28.0], ["M9", 107.58, 30.0], ["M9", 107.58, 32.0], ["M9", 107.58, 34.0], ["M9", 107.58, 36.0], ["M9", 107.58, 38.0], ["M9", 107.58, 40.0], ["M9", 107.58, 42.0], ["M9", 101.58, 26.0], ["M9", 101.58, 28.0], ["M9", 101.58, 30.0], ["M9", 101.58, 32.0], ["M9", 101.58, 34.0], ["M9", 101.58, 36.0], ["M9", 101.58, 38.0], ["M9", 101.58, 40.0], ["M9", 101.58, 42.0], ["M9", 95.58, 26.0], ["M9", 95.58, 28.0], ["M9", 95.58, 30.0], ["M9", 95.58, 32.0], ["M9", 95.58, 34.0], ["M9", 95.58, 36.0], ["M9", 95.58, 38.0], ["M9", 95.58, 40.0], ["M9", 95.58, 42.0], ["M9", 107.58, 96.0], ["M9", 107.58, 98.0], ["M9", 107.58, 100.0], ["M9", 107.58, 102.0], ["M9", 107.58, 104.0], ["M9", 107.58, 106.0], ["M9", 107.58, 108.0], ["M9", 107.58, 110.0], ["M9", 107.58, 112.0], ["M9", 101.58, 96.0], ["M9", 101.58, 98.0], ["M9", 101.58, 100.0], ["M9", 101.58, 102.0], ["M9", 101.58, 104.0], ["M9", 101.58, 106.0], ["M9", 101.58, 108.0], ["M9", 101.58, 110.0], ["M9", 101.58, 112.0], ["M9", 95.58, 96.0], ["M9", 95.58, 98.0], ["M9", 95.58, 100.0], ["M9", 95.58, 102.0], ["M9", 95.58, 104.0], ["M9", 95.58, 106.0], ["M9", 95.58, 108.0], ["M9", 95.58, 110.0], ["M9", 95.58, 112.0], ["M9", 107.58, 166.0], ["M9", 107.58, 168.0], ["M9", 107.58, 170.0], ["M9", 107.58, 172.0], ["M9", 107.58, 174.0], ["M9", 107.58, 176.0], ["M9", 107.58, 178.0], ["M9", 107.58, 180.0], ["M9", 107.58, 182.0], ["M9", 101.58, 166.0], ["M9", 101.58, 168.0], ["M9", 101.58, 170.0], ["M9", 101.58, 172.0], ["M9", 101.58, 174.0], ["M9", 101.58, 176.0], ["M9", 101.58, 178.0], ["M9", 101.58, 180.0], ["M9", 101.58, 182.0], ["M9", 95.58, 166.0], ["M9", 95.58, 168.0], ["M9", 95.58, 170.0], ["M9", 95.58, 172.0], ["M9", 95.58, 174.0], ["M9", 95.58, 176.0], ["M9", 95.58, 178.0], ["M9", 95.58, 180.0], ["M9", 95.58, 182.0], ["M9", 107.58, 236.0], ["M9", 107.58, 238.0], ["M9", 107.58, 240.0], ["M9", 107.58, 242.0], ["M9", 107.58, 244.0], ["M9", 107.58, 246.0], ["M9", 107.58, 248.0], ["M9", 107.58, 250.0], ["M9", 107.58, 252.0], ["M9", 101.58, 236.0], ["M9", 101.58, 238.0], ["M9", 101.58, 240.0], ["M9", 101.58, 242.0], ["M9", 101.58, 244.0], ["M9", 101.58, 246.0], ["M9", 101.58, 248.0], ["M9", 101.58, 250.0], ["M9", 101.58, 252.0], ["M9", 95.58, 236.0], ["M9", 95.58, 238.0], ["M9", 95.58, 240.0], ["M9", 95.58, 242.0], ["M9", 95.58, 244.0], ["M9", 95.58, 246.0], ["M9", 95.58, 248.0], ["M9", 95.58, 250.0], ["M9", 95.58, 252.0], ["M9", 143.58, 61.0], ["M9", 143.58, 63.0], ["M9", 143.58, 65.0], ["M9", 143.58, 67.0], ["M9", 143.58, 69.0], ["M9", 143.58, 71.0], ["M9", 143.58, 73.0], ["M9", 143.58, 75.0], ["M9", 143.58, 77.0], ["M9", 137.58, 61.0], ["M9", 137.58, 63.0], ["M9", 137.58, 65.0], ["M9", 137.58, 67.0], ["M9", 137.58, 69.0], ["M9", 137.58, 71.0], ["M9", 137.58, 73.0], ["M9", 137.58, 75.0], ["M9", 137.58, 77.0], ["M9", 131.58, 61.0], ["M9", 131.58, 63.0], ["M9", 131.58, 65.0], ["M9", 131.58, 67.0], ["M9", 131.58, 69.0], ["M9", 131.58, 71.0], ["M9", 131.58, 73.0], ["M9", 131.58, 75.0], ["M9", 131.58, 77.0], ["M9", 143.58, 131.0], ["M9", 143.58, 133.0], ["M9", 143.58, 135.0], ["M9", 143.58, 137.0], ["M9", 143.58, 139.0], ["M9", 143.58, 141.0], ["M9", 143.58, 143.0], ["M9", 143.58, 145.0], ["M9", 143.58, 147.0], ["M9", 137.58, 131.0], ["M9", 137.58, 133.0], ["M9", 137.58, 135.0], ["M9", 137.58, 137.0], ["M9", 137.58, 139.0], ["M9", 137.58, 141.0], ["M9", 137.58, 143.0], ["M9", 137.58, 145.0], ["M9", 137.58, 147.0], ["M9", 131.58, 131.0], ["M9", 131.58, 133.0], ["M9", 131.58, 135.0], ["M9", 131.58, 137.0], ["M9", 131.58, 139.0], ["M9", 131.58, 141.0], ["M9", 131.58, 143.0], ["M9", 131.58, 145.0], ["M9", 131.58, 147.0], ["M9", 143.58, 201.0], ["M9", 143.58, 203.0], ["M9", 143.58, 205.0], ["M9", 143.58, 207.0], ["M9", 143.58, 209.0], ["M9", 143.58, 211.0], ["M9", 143.58, 213.0], ["M9", 143.58, 215.0], ["M9", 143.58, 217.0], ["M9", 137.58, 201.0], ["M9", 137.58, 203.0], ["M9", 137.58, 205.0], ["M9", 137.58, 207.0], ["M9", 137.58, 209.0], ["M9", 137.58, 211.0], ["M9", 137.58, 213.0], ["M9", 137.58, 215.0], ["M9", 137.58, 217.0], ["M9", 131.58, 201.0], ["M9", 131.58, 203.0], ["M9", 131.58, 205.0], ["M9", 131.58, 207.0], ["M9", 131.58, 209.0], ["M9", 131.58, 211.0], ["M9", 131.58, 213.0], ["M9", 131.58, 215.0], ["M9", 131.58, 217.0], ["M9", 143.58, 271.0], ["M9", 143.58, 273.0], ["M9", 143.58, 275.0], ["M9", 143.58, 277.0], ["M9", 143.58, 279.0], ["M9", 143.58, 281.0], ["M9", 143.58, 283.0], ["M9", 143.58, 285.0], ["M9", 143.58, 287.0], ["M9", 137.58, 271.0], ["M9", 137.58, 273.0], ["M9", 137.58, 275.0], ["M9", 137.58, 277.0], ["M9", 137.58, 279.0], ["M9", 137.58, 281.0], ["M9", 137.58, 283.0], ["M9", 137.58, 285.0], ["M9", 137.58, 287.0], ["M9", 131.58, 271.0], ["M9", 131.58, 273.0], ["M9", 131.58, 275.0], ["M9", 131.58, 277.0], ["M9", 131.58, 279.0], ["M9", 131.58, 281.0], ["M9", 131.58, 283.0], ["M9", 131.58, 285.0], ["M9", 131.58, 287.0], ["M9", 179.58, 26.0], ["M9", 179.58, 28.0], ["M9", 179.58, 30.0], ["M9", 179.58, 32.0], ["M9", 179.58, 34.0], ["M9", 179.58, 36.0], ["M9", 179.58, 38.0], ["M9", 179.58, 40.0], ["M9", 179.58, 42.0], ["M9", 173.58, 26.0], ["M9", 173.58, 28.0], ["M9", 173.58, 30.0], ["M9", 173.58, 32.0], ["M9", 173.58, 34.0], ["M9", 173.58, 36.0], ["M9", 173.58, 38.0], ["M9", 173.58, 40.0], ["M9", 173.58, 42.0], ["M9", 167.58, 26.0], ["M9", 167.58, 28.0], ["M9", 167.58, 30.0], ["M9", 167.58, 32.0], ["M9", 167.58, 34.0], ["M9", 167.58, 36.0], ["M9", 167.58, 38.0], ["M9", 167.58, 40.0], ["M9", 167.58, 42.0], ["M9", 179.58, 96.0], ["M9", 179.58, 98.0], ["M9", 179.58, 100.0], ["M9", 179.58, 102.0], ["M9", 179.58, 104.0], ["M9", 179.58, 106.0], ["M9", 179.58, 108.0], ["M9", 179.58, 110.0], ["M9", 179.58, 112.0], ["M9", 173.58, 96.0], ["M9", 173.58, 98.0], ["M9", 173.58, 100.0], ["M9", 173.58, 102.0], ["M9", 173.58, 104.0], ["M9", 173.58, 106.0], ["M9", 173.58, 108.0], ["M9", 173.58, 110.0], ["M9", 173.58, 112.0], ["M9", 167.58, 96.0], ["M9", 167.58, 98.0], ["M9", 167.58, 100.0], ["M9", 167.58, 102.0], ["M9", 167.58, 104.0], ["M9", 167.58, 106.0], ["M9", 167.58, 108.0], ["M9", 167.58, 110.0], ["M9", 167.58, 112.0], ["M9", 179.58, 166.0], ["M9", 179.58, 168.0], ["M9", 179.58, 170.0], ["M9", 179.58, 172.0], ["M9", 179.58, 174.0], ["M9", 179.58, 176.0], ["M9", 179.58, 178.0], ["M9", 179.58, 180.0], ["M9", 179.58, 182.0], ["M9", 173.58, 166.0], ["M9", 173.58, 168.0], ["M9", 173.58, 170.0], ["M9", 173.58, 172.0], ["M9", 173.58, 174.0], ["M9", 173.58, 176.0], ["M9", 173.58, 178.0], ["M9", 173.58, 180.0], ["M9", 173.58, 182.0], ["M9", 167.58, 166.0], ["M9", 167.58, 168.0], ["M9", 167.58, 170.0], ["M9", 167.58, 172.0], ["M9", 167.58, 174.0], ["M9", 167.58, 176.0], ["M9", 167.58, 178.0], ["M9", 167.58, 180.0], ["M9", 167.58, 182.0], ["M9", 179.58, 236.0], ["M9", 179.58, 238.0], ["M9", 179.58, 240.0], ["M9", 179.58, 242.0], ["M9", 179.58, 244.0], ["M9", 179.58, 246.0], ["M9", 179.58, 248.0], ["M9", 179.58, 250.0], ["M9", 179.58, 252.0], ["M9", 173.58, 236.0], ["M9", 173.58, 238.0], ["M9", 173.58, 240.0], ["M9", 173.58, 242.0], ["M9", 173.58, 244.0], ["M9", 173.58, 246.0], ["M9", 173.58, 248.0], ["M9", 173.58, 250.0], ["M9", 173.58, 252.0], ["M9", 167.58, 236.0], ["M9", 167.58, 238.0], ["M9", 167.58, 240.0], ["M9", 167.58, 242.0], ["M9", 167.58, 244.0], ["M9", 167.58, 246.0], ["M9", 167.58, 248.0], ["M9", 167.58, 250.0], ["M9", 167.58, 252.0], ["M9", 215.58, 61.0], ["M9", 215.58, 63.0], ["M9", 215.58, 65.0], ["M9", 215.58, 67.0], ["M9", 215.58, 69.0], ["M9", 215.58, 71.0], ["M9", 215.58, 73.0], ["M9", 215.58, 75.0], ["M9", 215.58, 77.0], ["M9", 209.58, 61.0], ["M9", 209.58, 63.0], ["M9", 209.58, 65.0], ["M9", 209.58, 67.0], ["M9", 209.58, 69.0], ["M9", 209.58, 71.0], ["M9", 209.58, 73.0], ["M9", 209.58, 75.0], ["M9", 209.58, 77.0], ["M9", 203.58, 61.0], ["M9", 203.58, 63.0], ["M9", 203.58, 65.0], ["M9", 203.58, 67.0], ["M9", 203.58, 69.0], ["M9", 203.58, 71.0], ["M9", 203.58, 73.0], ["M9", 203.58, 75.0], ["M9", 203.58, 77.0], ["M9", 215.58, 131.0], ["M9", 215.58, 133.0], ["M9", 215.58, 135.0], ["M9", 215.58, 137.0], ["M9", 215.58, 139.0], ["M9", 215.58, 141.0], ["M9", 215.58, 143.0], ["M9", 215.58, 145.0], ["M9", 215.58, 147.0], ["M9", 209.58, 131.0], ["M9", 209.58, 133.0], ["M9", 209.58, 135.0], ["M9", 209.58, 137.0], ["M9", 209.58, 139.0], ["M9", 209.58, 141.0], ["M9", 209.58, 143.0], ["M9", 209.58, 145.0], ["M9", 209.58, 147.0], ["M9", 203.58, 131.0], ["M9", 203.58, 133.0], ["M9", 203.58, 135.0], ["M9", 203.58, 137.0], ["M9", 203.58, 139.0], ["M9", 203.58, 141.0], ["M9", 203.58, 143.0], ["M9", 203.58, 145.0], ["M9", 203.58, 147.0], ["M9", 215.58, 201.0], ["M9", 215.58, 203.0], ["M9", 215.58, 205.0], ["M9", 215.58, 207.0], ["M9", 215.58, 209.0], ["M9", 215.58, 211.0], ["M9", 215.58, 213.0], ["M9", 215.58, 215.0], ["M9", 215.58, 217.0], ["M9", 209.58, 201.0], ["M9", 209.58, 203.0], ["M9", 209.58, 205.0], ["M9", 209.58, 207.0], ["M9", 209.58, 209.0], ["M9", 209.58, 211.0], ["M9", 209.58, 213.0], ["M9", 209.58, 215.0], ["M9", 209.58, 217.0], ["M9", 203.58, 201.0], ["M9", 203.58, 203.0], ["M9", 203.58, 205.0], ["M9", 203.58, 207.0], ["M9", 203.58, 209.0], ["M9", 203.58, 211.0], ["M9", 203.58, 213.0], ["M9", 203.58, 215.0], ["M9", 203.58, 217.0], ["M9", 215.58, 271.0], ["M9", 215.58, 273.0], ["M9", 215.58, 275.0], ["M9", 215.58, 277.0], ["M9", 215.58, 279.0], ["M9", 215.58, 281.0], ["M9", 215.58, 283.0], ["M9", 215.58, 285.0], ["M9", 215.58, 287.0], ["M9", 209.58, 271.0], ["M9", 209.58, 273.0], ["M9", 209.58, 275.0], ["M9", 209.58, 277.0], ["M9", 209.58, 279.0], ["M9", 209.58, 281.0], ["M9", 209.58, 283.0], ["M9", 209.58, 285.0], ["M9", 209.58, 287.0], ["M9", 203.58, 271.0], ["M9", 203.58, 273.0], ["M9", 203.58, 275.0], ["M9", 203.58, 277.0], ["M9", 203.58, 279.0], ["M9", 203.58, 281.0], ["M9", 203.58, 283.0], ["M9", 203.58, 285.0], ["M9", 203.58, 287.0], ["M9", 245.58, 26.0], ["M9", 245.58, 28.0], ["M9", 245.58, 30.0], ["M9", 245.58, 32.0], ["M9", 245.58, 34.0], ["M9", 245.58, 36.0], ["M9", 245.58, 38.0], ["M9", 245.58, 40.0], ["M9", 245.58, 42.0], ["M9", 239.58, 26.0], ["M9", 239.58, 28.0], ["M9", 239.58, 30.0], ["M9", 239.58, 32.0], ["M9", 239.58, 34.0], ["M9", 239.58, 36.0], ["M9", 239.58, 38.0], ["M9", 239.58, 40.0], ["M9", 239.58, 42.0], ["M9", 233.58, 26.0], ["M9", 233.58, 28.0], ["M9", 233.58, 30.0], ["M9", 233.58, 32.0], ["M9", 233.58, 34.0], ["M9", 233.58, 36.0], ["M9", 233.58, 38.0], ["M9", 233.58, 40.0], ["M9", 233.58, 42.0], ["M9", 245.58, 96.0], ["M9", 245.58, 98.0], ["M9", 245.58, 100.0], ["M9", 245.58, 102.0], ["M9", 245.58, 104.0], ["M9", 245.58, 106.0], ["M9", 245.58, 108.0], ["M9", 245.58, 110.0], ["M9", 245.58, 112.0], ["M9", 239.58, 96.0], ["M9", 239.58, 98.0], ["M9", 239.58, 100.0], ["M9", 239.58, 102.0], ["M9", 239.58, 104.0], ["M9", 239.58, 106.0], ["M9", 239.58, 108.0], ["M9", 239.58, 110.0], ["M9", 239.58, 112.0], ["M9", 233.58, 96.0], ["M9", 233.58, 98.0], ["M9", 233.58, 100.0], ["M9", 233.58, 102.0], ["M9", 233.58, 104.0], ["M9", 233.58, 106.0], ["M9", 233.58, 108.0], ["M9", 233.58, 110.0], ["M9", 233.58, 112.0], ["M9", 245.58, 166.0], ["M9", 245.58, 168.0], ["M9", 245.58, 170.0], ["M9", 245.58, 172.0], ["M9", 245.58, 174.0], ["M9", 245.58, 176.0], ["M9", 245.58, 178.0], ["M9", 245.58, 180.0], ["M9", 245.58, 182.0], ["M9", 239.58, 166.0], ["M9", 239.58, 168.0], ["M9", 239.58, 170.0], ["M9", 239.58, 172.0], ["M9", 239.58, 174.0], ["M9", 239.58, 176.0], ["M9", 239.58, 178.0], ["M9", 239.58, 180.0], ["M9", 239.58, 182.0], ["M9", 233.58, 166.0], ["M9", 233.58, 168.0], ["M9", 233.58, 170.0], ["M9", 233.58, 172.0], ["M9", 233.58, 174.0], ["M9", 233.58, 176.0], ["M9", 233.58, 178.0], ["M9", 233.58, 180.0], ["M9", 233.58, 182.0], ["M9", 245.58, 236.0], ["M9", 245.58, 238.0], ["M9", 245.58, 240.0], ["M9", 245.58, 242.0], ["M9", 245.58, 244.0], ["M9", 245.58, 246.0], ["M9", 245.58, 248.0], ["M9", 245.58, 250.0], ["M9", 245.58, 252.0], ["M9", 239.58, 236.0], ["M9", 239.58, 238.0], ["M9", 239.58, 240.0], ["M9", 239.58, 242.0], ["M9", 239.58, 244.0], ["M9", 239.58, 246.0], ["M9", 239.58, 248.0], ["M9", 239.58, 250.0], ["M9", 239.58, 252.0], ["M9", 233.58, 236.0], ["M9", 233.58, 238.0], ["M9", 233.58, 240.0], ["M9", 233.58, 242.0], ["M9", 233.58, 244.0], ["M9", 233.58, 246.0], ["M9", 233.58, 248.0], ["M9", 233.58, 250.0], ["M9", 233.58, 252.0], ["M9", 281.58, 61.0], ["M9", 281.58, 63.0], ["M9", 281.58, 65.0], ["M9", 281.58, 67.0], ["M9", 281.58, 69.0], ["M9", 281.58, 71.0], ["M9", 281.58, 73.0], ["M9", 281.58, 75.0], ["M9", 281.58, 77.0], ["M9", 275.58, 61.0], ["M9", 275.58, 63.0], ["M9", 275.58, 65.0], ["M9", 275.58, 67.0], ["M9", 275.58, 69.0], ["M9", 275.58, 71.0], ["M9", 275.58, 73.0], ["M9", 275.58, 75.0], ["M9", 275.58, 77.0], ["M9", 269.58, 61.0], ["M9", 269.58, 63.0], ["M9", 269.58, 65.0], ["M9", 269.58, 67.0], ["M9", 269.58, 69.0], ["M9", 269.58, 71.0], ["M9", 269.58, 73.0], ["M9", 269.58, 75.0], ["M9", 269.58, 77.0], ["M9", 281.58, 131.0], ["M9", 281.58, 133.0], ["M9", 281.58, 135.0], ["M9", 281.58, 137.0], ["M9", 281.58, 139.0], ["M9", 281.58, 141.0], ["M9", 281.58, 143.0], ["M9", 281.58, 145.0], ["M9", 281.58, 147.0], ["M9", 275.58, 131.0], ["M9", 275.58, 133.0], ["M9", 275.58, 135.0], ["M9", 275.58, 137.0], ["M9", 275.58, 139.0], ["M9", 275.58, 141.0], ["M9", 275.58, 143.0], ["M9", 275.58, 145.0], ["M9", 275.58, 147.0], ["M9", 269.58, 131.0], ["M9", 269.58, 133.0], ["M9", 269.58, 135.0], ["M9", 269.58, 137.0], ["M9", 269.58, 139.0], ["M9", 269.58, 141.0], ["M9", 269.58, 143.0], ["M9", 269.58, 145.0], ["M9", 269.58, 147.0], ["M9", 281.58, 201.0], ["M9", 281.58, 203.0], ["M9", 281.58, 205.0], ["M9", 281.58, 207.0], ["M9", 281.58, 209.0], ["M9", 281.58, 211.0], ["M9", 281.58, 213.0], ["M9", 281.58, 215.0], ["M9", 281.58, 217.0], ["M9", 275.58, 201.0], ["M9", 275.58, 203.0], ["M9", 275.58, 205.0], ["M9", 275.58, 207.0], ["M9", 275.58, 209.0], ["M9", 275.58, 211.0], ["M9", 275.58, 213.0], ["M9", 275.58, 215.0], ["M9", 275.58, 217.0], ["M9", 269.58, 201.0], ["M9", 269.58, 203.0], ["M9", 269.58, 205.0], ["M9", 269.58, 207.0], ["M9", 269.58, 209.0], ["M9", 269.58, 211.0], ["M9", 269.58, 213.0], ["M9", 269.58, 215.0], ["M9", 269.58, 217.0], ["M9", 281.58, 271.0], ["M9", 281.58, 273.0], ["M9", 281.58, 275.0], ["M9", 281.58, 277.0], ["M9", 281.58, 279.0], ["M9", 281.58, 281.0], ["M9", 281.58, 283.0], ["M9", 281.58, 285.0], ["M9", 281.58, 287.0], ["M9", 275.58, 271.0], ["M9", 275.58, 273.0], ["M9", 275.58, 275.0], ["M9", 275.58, 277.0], ["M9", 275.58, 279.0], ["M9", 275.58, 281.0], ["M9", 275.58, 283.0], ["M9", 275.58, 285.0], ["M9", 275.58, 287.0], ["M9", 269.58, 271.0], ["M9", 269.58, 273.0], ["M9", 269.58, 275.0], ["M9", 269.58, 277.0], ["M9", 269.58, 279.0], ["M9", 269.58, 281.0], ["M9", 269.58, 283.0], ["M9", 269.58, 285.0], ["M9", 269.58, 287.0]]
sources.VSS = [["M9", 38.58, 61.0], ["M9", 38.58, 63.0], ["M9", 38.58, 65.0], ["M9", 38.58, 67.0], ["M9", 38.58, 69.0], ["M9", 38.58, 71.0], ["M9", 38.58, 73.0], ["M9", 38.58, 75.0], ["M9", 38.58, 77.0], ["M9", 32.58, 61.0], ["M9", 32.58, 63.0], ["M9", 32.58, 65.0], ["M9", 32.58, 67.0], ["M9", 32.58, 69.0], ["M9", 32.58, 71.0], ["M9", 32.58, 73.0], ["M9", 32.58, 75.0], ["M9", 32.58, 77.0], ["M9", 26.58, 61.0], ["M9", 26.58, 63.0], ["M9", 26.58, 65.0], ["M9", 26.58, 67.0], ["M9", 26.58, 69.0], ["M9", 26.58, 71.0], ["M9", 26.58, 73.0], ["M9", 26.58, 75.0], ["M9", 26.58, 77.0], ["M9", 38.58, 131.0], ["M9", 38.58, 133.0], ["M9", 38.58, 135.0], ["M9", 38.58, 137.0], ["M9", 38.58, 139.0], ["M9", 38.58, 141.0], ["M9", 38.58, 143.0], ["M9", 38.58, 145.0], ["M9", 38.58, 147.0], ["M9", 32.58, 131.0], ["M9", 32.58, 133.0], ["M9", 32.58, 135.0], ["M9", 32.58, 137.0], ["M9", 32.58, 139.0], ["M9", 32.58, 141.0], ["M9", 32.58, 143.0], ["M9", 32.58, 145.0], ["M9", 32.58, 147.0], ["M9", 26.58, 131.0], ["M9", 26.58, 133.0], ["M9", 26.58, 135.0], ["M9", 26.58, 137.0], ["M9", 26.58, 139.0], ["M9", 26.58, 141.0], ["M9", 26.58, 143.0], ["M9", 26.58, 145.0], ["M9", 26.58, 147.0], ["M9", 38.58, 201.0], ["M9", 38.58, 203.0], ["M9", 38.58, 205.0], ["M9", 38.58, 207.0], ["M9", 38.58, 209.0], ["M9", 38.58, 211.0], ["M9", 38.58, 213.0], ["M9", 38.58, 215.0], ["M9", 38.58, 217.0], ["M9", 32.58, 201.0], ["M9", 32.58, 203.0], ["M9", 32.58, 205.0], ["M9", 32.58, 207.0], ["M9", 32.58, 209.0], ["M9", 32.58, 211.0], ["M9", 32.58, 213.0], ["M9", 32.58, 215.0], ["M9", 32.58, 217.0], ["M9", 26.58, 201.0], ["M9", 26.58, 203.0], ["M9", 26.58, 205.0], ["M9", 26.58, 207.0], ["M9", 26.58, 209.0], ["M9", 26.58, 211.0], ["M9", 26.58, 213.0], ["M9", 26.58, 215.0], ["M9", 26.58, 217.0], ["M9", 38.58, 271.0], ["M9", 38.58, 273.0], ["M9", 38.58, 275.0], ["M9", 38.58, 277.0], ["M9", 38.58, 279.0], ["M9", 38.58, 281.0], ["M9", 38.58, 283.0], ["M9", 38.58, 285.0], ["M9", 38.58, 287.0], ["M9", 32.58, 271.0], ["M9", 32.58, 273.0], ["M9", 32.58, 275.0], ["M9", 32.58, 277.0], ["M9", 32.58, 279.0], ["M9", 32.58, 281.0], ["M9", 32.58, 283.0], ["M9", 32.58, 285.0], ["M9", 32.58, 287.0], ["M9", 26.58, 271.0], ["M9", 26.58, 273.0], ["M9", 26.58, 275.0], ["M9", 26.58, 277.0], ["M9", 26.58, 279.0], ["M9", 26.58, 281.0], ["M9", 26.58, 283.0], ["M9", 26.58, 285.0], ["M9", 26.58, 287.0], ["M9", 74.58, 26.0], ["M9", 74.58, 28.0], ["M9", 74.58, 30.0], ["M9", 74.58, 32.0], ["M9", 74.58, 34.0], ["M9", 74.58, 36.0], ["M9", 74.58, 38.0], ["M9", 74.58, 40.0], ["M9", 74.58, 42.0], ["M9", 68.58, 26.0], ["M9", 68.58, 28.0], ["M9", 68.58, 30.0], ["M9", 68.58, 32.0], ["M9", 68.58, 34.0], ["M9", 68.58, 36.0], ["M9", 68.58, 38.0], ["M9", 68.58, 40.0], ["M9", 68.58, 42.0], ["M9", 62.58, 26.0], ["M9", 62.58, 28.0], ["M9", 62.58, 30.0], ["M9", 62.58, 32.0], ["M9", 62.58, 34.0], ["M9", 62.58, 36.0], ["M9", 62.58, 38.0], ["M9", 62.58, 40.0], ["M9", 62.58, 42.0], ["M9", 74.58, 96.0], ["M9", 74.58, 98.0], ["M9", 74.58, 100.0], ["M9", 74.58, 102.0], ["M9", 74.58, 104.0], ["M9", 74.58, 106.0], ["M9", 74.58, 108.0], ["M9", 74.58, 110.0], ["M9", 74.58, 112.0], ["M9", 68.58, 96.0], ["M9", 68.58, 98.0], ["M9", 68.58, 100.0], ["M9", 68.58, 102.0], ["M9", 68.58, 104.0], ["M9", 68.58, 106.0], ["M9", 68.58, 108.0], ["M9", 68.58, 110.0], ["M9", 68.58, 112.0], ["M9", 62.58, 96.0], ["M9", 62.58, 98.0], ["M9", 62.58, 100.0], ["M9", 62.58, 102.0], ["M9", 62.58, 104.0], ["M9", 62.58, 106.0], ["M9", 62.58, 108.0], ["M9", 62.58, 110.0], ["M9", 62.58, 112.0], ["M9", 74.58, 166.0], ["M9", 74.58, 168.0], ["M9", 74.58, 170.0], ["M9", 74.58, 172.0], ["M9", 74.58, 174.0], ["M9", 74.58, 176.0], ["M9", 74.58, 178.0], ["M9", 74.58, 180.0], ["M9", 74.58, 182.0], ["M9", 68.58, 166.0], ["M9", 68.58, 168.0], ["M9", 68.58, 170.0], ["M9", 68.58, 172.0], ["M9", 68.58, 174.0], ["M9", 68.58, 176.0], ["M9", 68.58, 178.0], ["M9", 68.58, 180.0], ["M9", 68.58, 182.0], ["M9", 62.58, 166.0], ["M9", 62.58, 168.0], ["M9", 62.58, 170.0], ["M9", 62.58, 172.0], ["M9", 62.58, 174.0], ["M9", 62.58, 176.0], ["M9", 62.58, 178.0], ["M9", 62.58, 180.0], ["M9", 62.58, 182.0], ["M9", 74.58, 236.0], ["M9", 74.58, 238.0], ["M9", 74.58, 240.0], ["M9", 74.58, 242.0], ["M9", 74.58, 244.0], ["M9", 74.58, 246.0], ["M9", 74.58, 248.0], ["M9", 74.58, 250.0], ["M9", 74.58, 252.0], ["M9", 68.58, 236.0], ["M9", 68.58, 238.0], ["M9", 68.58, 240.0], ["M9", 68.58, 242.0], ["M9", 68.58, 244.0], ["M9", 68.58, 246.0], ["M9", 68.58, 248.0], ["M9", 68.58, 250.0], ["M9", 68.58, 252.0], ["M9", 62.58, 236.0], ["M9", 62.58, 238.0], ["M9", 62.58, 240.0], ["M9", 62.58, 242.0], ["M9", 62.58, 244.0], ["M9", 62.58, 246.0], ["M9", 62.58, 248.0], ["M9", 62.58, 250.0], ["M9", 62.58, 252.0], ["M9", 110.58, 61.0], ["M9", 110.58, 63.0], ["M9", 110.58, 65.0], ["M9", 110.58, 67.0], ["M9", 110.58, 69.0], ["M9", 110.58, 71.0], ["M9", 110.58, 73.0], ["M9", 110.58, 75.0], ["M9", 110.58, 77.0], ["M9", 104.58, 61.0], ["M9", 104.58, 63.0], ["M9", 104.58, 65.0], ["M9", 104.58, 67.0], ["M9", 104.58, 69.0], ["M9", 104.58, 71.0], ["M9", 104.58, 73.0], ["M9", 104.58, 75.0], ["M9", 104.58, 77.0], ["M9", 98.58, 61.0], ["M9", 98.58, 63.0], ["M9", 98.58, 65.0], ["M9", 98.58, 67.0], ["M9", 98.58, 69.0], ["M9", 98.58, 71.0], ["M9", 98.58, 73.0], ["M9", 98.58, 75.0], ["M9", 98.58, 77.0], ["M9", 110.58, 131.0], ["M9", 110.58, 133.0], ["M9", 110.58, 135.0], ["M9", 110.58, 137.0], ["M9", 110.58, 139.0], ["M9", 110.58, 141.0], ["M9", 110.58, 143.0], ["M9", 110.58, 145.0], ["M9", 110.58, 147.0], ["M9", 104.58, 131.0], ["M9", 104.58, 133.0], ["M9", 104.58, 135.0], ["M9", 104.58, 137.0], ["M9", 104.58, 139.0], ["M9", 104.58, 141.0], ["M9", 104.58, 143.0], ["M9", 104.58, 145.0], ["M9", 104.58, 147.0], ["M9", 98.58, 131.0], ["M9", 98.58, 133.0], ["M9", 98.58, 135.0], ["M9", 98.58, 137.0], ["M9", 98.58, 139.0], ["M9", 98.58, 141.0], ["M9", 98.58, 143.0], ["M9", 98.58, 145.0], ["M9", 98.58, 147.0], ["M9", 110.58, 201.0], ["M9", 110.58, 203.0], ["M9", 110.58, 205.0], ["M9", 110.58, 207.0], ["M9", 110.58, 209.0], ["M9", 110.58, 211.0], ["M9", 110.58, 213.0], ["M9", 110.58, 215.0], ["M9", 110.58, 217.0], ["M9", 104.58, 201.0], ["M9", 104.58, 203.0], ["M9", 104.58, 205.0], ["M9", 104.58, 207.0], ["M9", 104.58, 209.0], ["M9", 104.58, 211.0], ["M9", 104.58, 213.0], ["M9", 104.58, 215.0], ["M9", 104.58, 217.0], ["M9", 98.58, 201.0], ["M9", 98.58, 203.0], ["M9", 98.58, 205.0], ["M9", 98.58, 207.0], ["M9", 98.58, 209.0], ["M9", 98.58, 211.0], ["M9", 98.58, 213.0], ["M9", 98.58, 215.0], ["M9", 98.58, 217.0], ["M9", 110.58, 271.0], ["M9", 110.58, 273.0], ["M9", 110.58, 275.0], ["M9", 110.58, 277.0], ["M9", 110.58, 279.0], ["M9", 110.58, 281.0], ["M9", 110.58, 283.0], ["M9", 110.58, 285.0], ["M9", 110.58, 287.0], ["M9", 104.58, 271.0], ["M9", 104.58, 273.0], ["M9", 104.58, 275.0], ["M9", 104.58, 277.0], ["M9", 104.58, 279.0], ["M9", 104.58, 281.0], ["M9", 104.58, 283.0], ["M9", 104.58, 285.0], ["M9", 104.58, 287.0], ["M9", 98.58, 271.0], ["M9", 98.58, 273.0], ["M9", 98.58, 275.0], ["M9", 98.58, 277.0], ["M9", 98.58, 279.0], ["M9", 98.58, 281.0], ["M9", 98.58, 283.0], ["M9", 98.58, 285.0], ["M9", 98.58, 287.0], ["M9", 146.58, 26.0], ["M9", 146.58, 28.0], ["M9", 146.58, 30.0], ["M9", 146.58, 32.0], ["M9", 146.58, 34.0], ["M9", 146.58, 36.0], ["M9", 146.58, 38.0], ["M9", 146.58, 40.0], ["M9", 146.58, 42.0], ["M9", 140.58, 26.0], ["M9", 140.58, 28.0], ["M9", 140.58, 30.0], ["M9", 140.58, 32.0], ["M9", 140.58, 34.0], ["M9", 140.58, 36.0], ["M9", 140.58, 38.0], ["M9", 140.58, 40.0], ["M9", 140.58, 42.0], ["M9", 134.58, 26.0], ["M9", 134.58, 28.0], ["M9", 134.58, 30.0], ["M9", 134.58, 32.0], ["M9", 134.58, 34.0], ["M9", 134.58, 36.0], ["M9", 134.58, 38.0], ["M9", 134.58, 40.0], ["M9", 134.58, 42.0], ["M9", 146.58, 96.0], ["M9", 146.58, 98.0], ["M9", 146.58, 100.0], ["M9", 146.58, 102.0], ["M9", 146.58, 104.0], ["M9", 146.58, 106.0], ["M9", 146.58, 108.0], ["M9", 146.58, 110.0], ["M9", 146.58, 112.0], ["M9", 140.58, 96.0], ["M9", 140.58, 98.0], ["M9", 140.58, 100.0], ["M9", 140.58, 102.0], ["M9", 140.58, 104.0], ["M9", 140.58, 106.0], ["M9", 140.58, 108.0], ["M9", 140.58, 110.0], ["M9", 140.58, 112.0], ["M9", 134.58, 96.0], ["M9", 134.58, 98.0], ["M9", 134.58, 100.0], ["M9", 134.58, 102.0], ["M9", 134.58, 104.0], ["M9", 134.58, 106.0], ["M9", 134.58, 108.0], ["M9", 134.58, 110.0], ["M9", 134.58, 112.0], ["M9", 146.58, 166.0], ["M9", 146.58, 168.0], ["M9", 146.58, 170.0], ["M9", 146.58, 172.0], ["M9", 146.58, 174.0], ["M9", 146.58, 176.0], ["M9", 146.58, 178.0], ["M9", 146.58, 180.0], ["M9", 146.58, 182.0], ["M9", 140.58, 166.0], ["M9", 140.58, 168.0], ["M9", 140.58, 170.0], ["M9", 140.58, 172.0], ["M9", 140.58, 174.0], ["M9", 140.58, 176.0], ["M9", 140.58, 178.0], ["M9", 140.58, 180.0], ["M9", 140.58, 182.0], ["M9", 134.58, 166.0], ["M9", 134.58, 168.0], ["M9", 134.58, 170.0], ["M9", 134.58, 172.0], ["M9", 134.58, 174.0], ["M9", 134.58, 176.0], ["M9", 134.58, 178.0], ["M9", 134.58, 180.0], ["M9", 134.58, 182.0], ["M9", 146.58, 236.0], ["M9", 146.58, 238.0], ["M9", 146.58, 240.0], ["M9", 146.58, 242.0], ["M9", 146.58, 244.0], ["M9", 146.58, 246.0], ["M9", 146.58, 248.0], ["M9", 146.58, 250.0], ["M9", 146.58, 252.0], ["M9", 140.58, 236.0], ["M9", 140.58, 238.0], ["M9", 140.58, 240.0], ["M9", 140.58, 242.0], ["M9", 140.58, 244.0], ["M9", 140.58, 246.0], ["M9", 140.58, 248.0], ["M9", 140.58, 250.0], ["M9", 140.58, 252.0], ["M9", 134.58, 236.0], ["M9", 134.58, 238.0], ["M9", 134.58, 240.0], ["M9", 134.58, 242.0], ["M9", 134.58, 244.0], ["M9", 134.58, 246.0], ["M9", 134.58, 248.0], ["M9", 134.58, 250.0], ["M9", 134.58, 252.0], ["M9", 182.58, 61.0], ["M9", 182.58, 63.0], ["M9", 182.58, 65.0], ["M9", 182.58, 67.0], ["M9", 182.58, 69.0], ["M9", 182.58, 71.0], ["M9", 182.58, 73.0], ["M9", 182.58, 75.0], ["M9", 182.58, 77.0], ["M9", 176.58, 61.0], ["M9", 176.58, 63.0], ["M9", 176.58, 65.0], ["M9", 176.58, 67.0], ["M9", 176.58, 69.0], ["M9", 176.58, 71.0], ["M9", 176.58, 73.0], ["M9", 176.58, 75.0], ["M9", 176.58, 77.0], ["M9", 170.58, 61.0], ["M9", 170.58, 63.0], ["M9", 170.58, 65.0], ["M9", 170.58, 67.0], ["M9", 170.58, 69.0], ["M9", 170.58, 71.0], ["M9", 170.58, 73.0], ["M9", 170.58, 75.0], ["M9", 170.58, 77.0], ["M9", 182.58, 131.0], ["M9", 182.58, 133.0], ["M9", 182.58, 135.0], ["M9", 182.58, 137.0], ["M9", 182.58, 139.0], ["M9", 182.58, 141.0], ["M9", 182.58, 143.0], ["M9", 182.58, 145.0], ["M9", 182.58, 147.0], ["M9", 176.58, 131.0], ["M9", 176.58, 133.0], ["M9", 176.58, 135.0], ["M9", 176.58, 137.0], ["M9", 176.58, 139.0], ["M9", 176.58, 141.0], ["M9", 176.58, 143.0], ["M9", 176.58, 145.0], ["M9", 176.58, 147.0], ["M9", 170.58, 131.0], ["M9", 170.58, 133.0], ["M9", 170.58, 135.0], ["M9", 170.58, 137.0], ["M9", 170.58, 139.0], ["M9", 170.58, 141.0], ["M9", 170.58, 143.0], ["M9", 170.58, 145.0], ["M9", 170.58, 147.0], ["M9", 182.58, 201.0], ["M9", 182.58, 203.0], ["M9", 182.58, 205.0], ["M9", 182.58, 207.0], ["M9", 182.58, 209.0], ["M9", 182.58, 211.0], ["M9", 182.58, 213.0], ["M9", 182.58, 215.0], ["M9", 182.58, 217.0], ["M9", 176.58, 201.0], ["M9", 176.58, 203.0], ["M9", 176.58, 205.0], ["M9", 176.58, 207.0], ["M9", 176.58, 209.0], ["M9", 176.58, 211.0], ["M9", 176.58, 213.0], ["M9", 176.58, 215.0], ["M9", 176.58, 217.0], ["M9", 170.58, 201.0], ["M9", 170.58, 203.0], ["M9", 170.58, 205.0], ["M9", 170.58, 207.0], ["M9", 170.58, 209.0], ["M9", 170.58, 211.0], ["M9", 170.58, 213.0], ["M9", 170.58, 215.0], ["M9", 170.58, 217.0], ["M9", 182.58, 271.0], ["M9", 182.58, 273.0], ["M9", 182.58, 275.0], ["M9", 182.58, 277.0], ["M9", 182.58, 279.0], ["M9", 182.58, 281.0], ["M9", 182.58, 283.0], ["M9", 182.58, 285.0], ["M9", 182.58, 287.0], ["M9", 176.58, 271.0], ["M9", 176.58, 273.0], ["M9", 176.58, 275.0], ["M9", 176.58, 277.0], ["M9", 176.58, 279.0], ["M9", 176.58, 281.0], ["M9", 176.58, 283.0], ["M9", 176.58, 285.0], ["M9", 176.58, 287.0], ["M9", 170.58, 271.0], ["M9", 170.58, 273.0], ["M9", 170.58, 275.0], ["M9", 170.58, 277.0], ["M9", 170.58, 279.0], ["M9", 170.58, 281.0], ["M9", 170.58, 283.0], ["M9", 170.58, 285.0], ["M9", 170.58, 287.0], ["M9", 218.58, 26.0], ["M9", 218.58, 28.0], ["M9", 218.58, 30.0], ["M9", 218.58, 32.0], ["M9", 218.58, 34.0], ["M9", 218.58, 36.0], ["M9", 218.58, 38.0], ["M9", 218.58, 40.0], ["M9", 218.58, 42.0], ["M9", 212.58, 26.0], ["M9", 212.58, 28.0], ["M9", 212.58, 30.0], ["M9", 212.58, 32.0], ["M9", 212.58, 34.0], ["M9", 212.58, 36.0], ["M9", 212.58, 38.0], ["M9", 212.58, 40.0], ["M9", 212.58, 42.0], ["M9", 206.58, 26.0], ["M9", 206.58, 28.0], ["M9", 206.58, 30.0], ["M9", 206.58, 32.0], ["M9", 206.58, 34.0], ["M9", 206.58, 36.0], ["M9", 206.58, 38.0], ["M9", 206.58, 40.0], ["M9", 206.58, 42.0], ["M9", 218.58, 96.0], ["M9", 218.58, 98.0], ["M9", 218.58, 100.0], ["M9", 218.58, 102.0], ["M9", 218.58, 104.0], ["M9", 218.58, 106.0], ["M9", 218.58, 108.0], ["M9", 218.58, 110.0], ["M9", 218.58, 112.0], ["M9", 212.58, 96.0], ["M9", 212.58, 98.0], ["M9", 212.58, 100.0], ["M9", 212.58, 102.0], ["M9", 212.58, 104.0], ["M9", 212.58, 106.0], ["M9", 212.58, 108.0], ["M9", 212.58, 110.0], ["M9", 212.58, 112.0], ["M9", 206.58, 96.0], ["M9", 206.58, 98.0], ["M9", 206.58, 100.0], ["M9", 206.58, 102.0], ["M9", 206.58, 104.0], ["M9", 206.58, 106.0], ["M9", 206.58, 108.0], ["M9", 206.58, 110.0], ["M9", 206.58, 112.0], ["M9", 218.58, 166.0], ["M9", 218.58, 168.0], ["M9", 218.58, 170.0], ["M9", 218.58, 172.0], ["M9", 218.58, 174.0], ["M9", 218.58, 176.0], ["M9", 218.58, 178.0], ["M9", 218.58, 180.0], ["M9", 218.58, 182.0], ["M9", 212.58, 166.0], ["M9", 212.58, 168.0], ["M9", 212.58, 170.0], ["M9", 212.58, 172.0], ["M9", 212.58, 174.0], ["M9", 212.58, 176.0], ["M9", 212.58, 178.0], ["M9", 212.58, 180.0], ["M9", 212.58, 182.0], ["M9", 206.58, 166.0], ["M9", 206.58, 168.0], ["M9", 206.58, 170.0], ["M9", 206.58, 172.0], ["M9", 206.58, 174.0], ["M9", 206.58, 176.0], ["M9", 206.58, 178.0], ["M9", 206.58, 180.0], ["M9", 206.58, 182.0], ["M9", 218.58, 236.0], ["M9", 218.58, 238.0], ["M9", 218.58, 240.0], ["M9", 218.58, 242.0], ["M9", 218.58, 244.0], ["M9", 218.58, 246.0], ["M9", 218.58, 248.0], ["M9", 218.58, 250.0], ["M9", 218.58, 252.0], ["M9", 212.58, 236.0], ["M9", 212.58, 238.0], ["M9", 212.58, 240.0], ["M9", 212.58, 242.0], ["M9", 212.58, 244.0], ["M9", 212.58, 246.0], ["M9", 212.58, 248.0], ["M9", 212.58, 250.0], ["M9", 212.58, 252.0], ["M9", 206.58, 236.0], ["M9", 206.58, 238.0], ["M9", 206.58, 240.0], ["M9", 206.58, 242.0], ["M9", 206.58, 244.0], ["M9", 206.58, 246.0], ["M9", 206.58, 248.0], ["M9", 206.58, 250.0], ["M9", 206.58, 252.0], ["M9", 248.58, 61.0], ["M9", 248.58, 63.0], ["M9", 248.58, 65.0], ["M9", 248.58, 67.0], ["M9", 248.58, 69.0], ["M9", 248.58, 71.0], ["M9", 248.58, 73.0], ["M9", 248.58, 75.0], ["M9", 248.58, 77.0], ["M9", 242.58, 61.0], ["M9", 242.58, 63.0], ["M9", 242.58, 65.0], ["M9", 242.58, 67.0], ["M9", 242.58, 69.0], ["M9", 242.58, 71.0], ["M9", 242.58, 73.0], ["M9", 242.58, 75.0], ["M9", 242.58, 77.0], ["M9", 236.58, 61.0], ["M9", 236.58, 63.0], ["M9", 236.58, 65.0], ["M9", 236.58, 67.0], ["M9", 236.58, 69.0], ["M9", 236.58, 71.0], ["M9", 236.58, 73.0], ["M9", 236.58, 75.0], ["M9", 236.58, 77.0], ["M9", 248.58, 131.0], ["M9", 248.58, 133.0], ["M9", 248.58, 135.0], ["M9", 248.58, 137.0], ["M9", 248.58, 139.0], ["M9", 248.58, 141.0], ["M9", 248.58, 143.0], ["M9", 248.58, 145.0], ["M9", 248.58, 147.0], ["M9", 242.58, 131.0], ["M9", 242.58, 133.0], ["M9", 242.58, 135.0], ["M9", 242.58, 137.0], ["M9", 242.58, 139.0], ["M9", 242.58, 141.0], ["M9", 242.58, 143.0], ["M9", 242.58, 145.0], ["M9", 242.58, 147.0], ["M9", 236.58, 131.0], ["M9", 236.58, 133.0], ["M9", 236.58, 135.0], ["M9", 236.58, 137.0], ["M9", 236.58, 139.0], ["M9", 236.58, 141.0], ["M9", 236.58, 143.0], ["M9", 236.58, 145.0], ["M9", 236.58, 147.0], ["M9", 248.58, 201.0], ["M9", 248.58, 203.0], ["M9", 248.58, 205.0], ["M9", 248.58, 207.0], ["M9", 248.58, 209.0], ["M9", 248.58, 211.0], ["M9", 248.58, 213.0], ["M9", 248.58, 215.0], ["M9", 248.58, 217.0], ["M9", 242.58, 201.0], ["M9", 242.58, 203.0], ["M9", 242.58, 205.0], ["M9", 242.58, 207.0], ["M9", 242.58, 209.0], ["M9", 242.58, 211.0], ["M9", 242.58, 213.0], ["M9", 242.58, 215.0], ["M9", 242.58, 217.0], ["M9", 236.58, 201.0], ["M9", 236.58, 203.0], ["M9", 236.58, 205.0], ["M9", 236.58, 207.0], ["M9", 236.58, 209.0], ["M9", 236.58, 211.0], ["M9", 236.58, 213.0], ["M9", 236.58, 215.0], ["M9", 236.58, 217.0], ["M9", 248.58, 271.0], ["M9", 248.58, 273.0], ["M9", 248.58, 275.0], ["M9", 248.58, 277.0], ["M9", 248.58, 279.0], ["M9", 248.58, 281.0], ["M9", 248.58, 283.0], ["M9", 248.58, 285.0], ["M9", 248.58, 287.0], ["M9", 242.58, 271.0], ["M9", 242.58, 273.0], ["M9", 242.58, 275.0], ["M9", 242.58, 277.0], ["M9", 242.58, 279.0], ["M9", 242.58, 281.0], ["M9", 242.58, 283.0], ["M9", 242.58, 285.0], ["M9", 242.58, 287.0], ["M9", 236.58, 271.0], ["M9", 236.58, 273.0], ["M9", 236.58, 275.0], ["M9", 236.58, 277.0], ["M9", 236.58, 279.0], ["M9", 236.58, 281.0], ["M9", 236.58, 283.0], ["M9", 236.58, 285.0], ["M9", 236.58, 287.0], ["M9", 284.58, 26.0], ["M9", 284.58, 28.0], ["M9", 284.58, 30.0], ["M9", 284.58, 32.0], ["M9", 284.58, 34.0], ["M9", 284.58, 36.0], ["M9", 284.58, 38.0], ["M9", 284.58, 40.0], ["M9", 284.58, 42.0], ["M9", 278.58, 26.0], ["M9", 278.58, 28.0], ["M9", 278.58, 30.0], ["M9", 278.58, 32.0], ["M9", 278.58, 34.0], ["M9", 278.58, 36.0], ["M9", 278.58, 38.0], ["M9", 278.58, 40.0], ["M9", 278.58, 42.0], ["M9", 272.58, 26.0], ["M9", 272.58, 28.0], ["M9", 272.58, 30.0], ["M9", 272.58, 32.0], ["M9", 272.58, 34.0], ["M9", 272.58, 36.0], ["M9", 272.58, 38.0], ["M9", 272.58, 40.0], ["M9", 272.58, 42.0], ["M9", 284.58, 96.0], ["M9", 284.58, 98.0], ["M9", 284.58, 100.0], ["M9", 284.58, 102.0], ["M9", 284.58, 104.0], ["M9", 284.58, 106.0], ["M9", 284.58, 108.0], ["M9", 284.58, 110.0], ["M9", 284.58, 112.0], ["M9", 278.58, 96.0], ["M9", 278.58, 98.0], ["M9", 278.58, 100.0], ["M9", 278.58, 102.0], ["M9", 278.58, 104.0], ["M9", 278.58, 106.0], ["M9", 278.58, 108.0], ["M9", 278.58, 110.0], ["M9", 278.58, 112.0], ["M9", 272.58, 96.0], ["M9", 272.58, 98.0], ["M9", 272.58, 100.0], ["M9", 272.58, 102.0], ["M9", 272.58, 104.0], ["M9", 272.58, 106.0], ["M9", 272.58, 108.0], ["M9", 272.58, 110.0], ["M9", 272.58, 112.0], ["M9", 284.58, 166.0], ["M9", 284.58, 168.0], ["M9", 284.58, 170.0], ["M9", 284.58, 172.0], ["M9", 284.58, 174.0], ["M9", 284.58, 176.0], ["M9", 284.58, 178.0], ["M9", 284.58, 180.0], ["M9", 284.58, 182.0], ["M9", 278.58, 166.0], ["M9", 278.58, 168.0], ["M9", 278.58, 170.0], ["M9", 278.58, 172.0], ["M9", 278.58, 174.0], ["M9", 278.58, 176.0], ["M9", 278.58, 178.0], ["M9", 278.58, 180.0], ["M9", 278.58, 182.0], ["M9", 272.58, 166.0], ["M9", 272.58, 168.0], ["M9", 272.58, 170.0], ["M9", 272.58, 172.0], ["M9", 272.58, 174.0], ["M9", 272.58, 176.0], ["M9", 272.58, 178.0], ["M9", 272.58, 180.0], ["M9", 272.58, 182.0], ["M9", 284.58, 236.0], ["M9", 284.58, 238.0], ["M9", 284.58, 240.0], ["M9", 284.58, 242.0], ["M9", 284.58, 244.0], ["M9", 284.58, 246.0], ["M9", 284.58, 248.0], ["M9", 284.58, 250.0], ["M9", 284.58, 252.0], ["M9", 278.58, 236.0], ["M9", 278.58, 238.0], ["M9", 278.58, 240.0], ["M9", 278.58, 242.0], ["M9", 278.58, 244.0], ["M9", 278.58, 246.0], ["M9", 278.58, 248.0], ["M9", 278.58, 250.0], ["M9", 278.58, 252.0], ["M9", 272.58, 236.0], ["M9", 272.58, 238.0], ["M9", 272.58, 240.0], ["M9", 272.58, 242.0], ["M9", 272.58, 244.0], ["M9", 272.58, 246.0], ["M9", 272.58, 248.0], ["M9", 272.58, 250.0], ["M9", 272.58, 252.0]]
# end of bump feed points
