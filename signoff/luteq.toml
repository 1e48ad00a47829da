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
sources.VDD = [["M9", 35.58, 21.0], ["M9", 35.58, 23.0], ["M9", 35.58, 25.0], ["M9", 35.58, 27.0], ["M9", 35.58, 29.0], ["M9", 35.58, 31.0], ["M9", 35.58, 33.0], ["M9", 35.58, 35.0], ["M9", 35.58, 37.0], ["M9", 29.58, 21.0], ["M9", 29.58, 23.0], ["M9", 29.58, 25.0], ["M9", 29.58, 27.0], ["M9", 29.58, 29.0], ["M9", 29.58, 31.0], ["M9", 29.58, 33.0], ["M9", 29.58, 35.0], ["M9", 29.58, 37.0], ["M9", 23.58, 21.0], ["M9", 23.58, 23.0], ["M9", 23.58, 25.0], ["M9", 23.58, 27.0], ["M9", 23.58, 29.0], ["M9", 23.58, 31.0], ["M9", 23.58, 33.0], ["M9", 23.58, 35.0], ["M9", 23.58, 37.0], ["M9", 35.58, 81.0], ["M9", 35.58, 83.0], ["M9", 35.58, 85.0], ["M9", 35.58, 87.0], ["M9", 35.58, 89.0], ["M9", 35.58, 91.0], ["M9", 35.58, 93.0], ["M9", 35.58, 95.0], ["M9", 35.58, 97.0], ["M9", 29.58, 81.0], ["M9", 29.58, 83.0], ["M9", 29.58, 85.0], ["M9", 29.58, 87.0], ["M9", 29.58, 89.0], ["M9", 29.58, 91.0], ["M9", 29.58, 93.0], ["M9", 29.58, 95.0], ["M9", 29.58, 97.0], ["M9", 23.58, 81.0], ["M9", 23.58, 83.0], ["M9", 23.58, 85.0], ["M9", 23.58, 87.0], ["M9", 23.58, 89.0], ["M9", 23.58, 91.0], ["M9", 23.58, 93.0], ["M9", 23.58, 95.0], ["M9", 23.58, 97.0], ["M9", 35.58, 141.0], ["M9", 35.58, 143.0], ["M9", 35.58, 145.0], ["M9", 35.58, 147.0], ["M9", 35.58, 149.0], ["M9", 35.58, 151.0], ["M9", 35.58, 153.0], ["M9", 35.58, 155.0], ["M9", 35.58, 157.0], ["M9", 29.58, 141.0], ["M9", 29.58, 143.0], ["M9", 29.58, 145.0], ["M9", 29.58, 147.0], ["M9", 29.58, 149.0], ["M9", 29.58, 151.0], ["M9", 29.58, 153.0], ["M9", 29.58, 155.0], ["M9", 29.58, 157.0], ["M9", 23.58, 141.0], ["M9", 23.58, 143.0], ["M9", 23.58, 145.0], ["M9", 23.58, 147.0], ["M9", 23.58, 149.0], ["M9", 23.58, 151.0], ["M9", 23.58, 153.0], ["M9", 23.58, 155.0], ["M9", 23.58, 157.0], ["M9", 35.58, 201.0], ["M9", 35.58, 203.0], ["M9", 35.58, 205.0], ["M9", 35.58, 207.0], ["M9", 35.58, 209.0], ["M9", 35.58, 211.0], ["M9", 35.58, 213.0], ["M9", 35.58, 215.0], ["M9", 35.58, 217.0], ["M9", 29.58, 201.0], ["M9", 29.58, 203.0], ["M9", 29.58, 205.0], ["M9", 29.58, 207.0], ["M9", 29.58, 209.0], ["M9", 29.58, 211.0], ["M9", 29.58, 213.0], ["M9", 29.58, 215.0], ["M9", 29.58, 217.0], ["M9", 23.58, 201.0], ["M9", 23.58, 203.0], ["M9", 23.58, 205.0], ["M9", 23.58, 207.0], ["M9", 23.58, 209.0], ["M9", 23.58, 211.0], ["M9", 23.58, 213.0], ["M9", 23.58, 215.0], ["M9", 23.58, 217.0], ["M9", 65.58, 51.0], ["M9", 65.58, 53.0], ["M9", 65.58, 55.0], ["M9", 65.58, 57.0], ["M9", 65.58, 59.0], ["M9", 65.58, 61.0], ["M9", 65.58, 63.0], ["M9", 65.58, 65.0], ["M9", 65.58, 67.0], ["M9", 59.58, 51.0], ["M9", 59.58, 53.0], ["M9", 59.58, 55.0], ["M9", 59.58, 57.0], ["M9", 59.58, 59.0], ["M9", 59.58, 61.0], ["M9", 59.58, 63.0], ["M9", 59.58, 65.0], ["M9", 59.58, 67.0], ["M9", 53.58, 51.0], ["M9", 53.58, 53.0], ["M9", 53.58, 55.0], ["M9", 53.58, 57.0], ["M9", 53.58, 59.0], ["M9", 53.58, 61.0], ["M9", 53.58, 63.0], ["M9", 53.58, 65.0], ["M9", 53.58, 67.0], ["M9", 65.58, 111.0], ["M9", 65.58, 113.0], ["M9", 65.58, 115.0], ["M9", 65.58, 117.0], ["M9", 65.58, 119.0], ["M9", 65.58, 121.0], ["M9", 65.58, 123.0], ["M9", 65.58, 125.0], ["M9", 65.58, 127.0], ["M9", 59.58, 111.0], ["M9", 59.58, 113.0], ["M9", 59.58, 115.0], ["M9", 59.58, 117.0], ["M9", 59.58, 119.0], ["M9", 59.58, 121.0], ["M9", 59.58, 123.0], ["M9", 59.58, 125.0], ["M9", 59.58, 127.0], ["M9", 53.58, 111.0], ["M9", 53.58, 113.0], ["M9", 53.58, 115.0], ["M9", 53.58, 117.0], ["M9", 53.58, 119.0], ["M9", 53.58, 121.0], ["M9", 53.58, 123.0], ["M9", 53.58, 125.0], ["M9", 53.58, 127.0], ["M9", 65.58, 171.0], ["M9", 65.58, 173.0], ["M9", 65.58, 175.0], ["M9", 65.58, 177.0], ["M9", 65.58, 179.0], ["M9", 65.58, 181.0], ["M9", 65.58, 183.0], ["M9", 65.58, 185.0], ["M9", 65.58, 187.0], ["M9", 59.58, 171.0], ["M9", 59.58, 173.0], ["M9", 59.58, 175.0], ["M9", 59.58, 177.0], ["M9", 59.58, 179.0], ["M9", 59.58, 181.0], ["M9", 59.58, 183.0], ["M9", 59.58, 185.0], ["M9", 59.58, 187.0], ["M9", 53.58, 171.0], ["M9", 53.58, 173.0], ["M9", 53.58, 175.0], ["M9", 53.58, 177.0], ["M9", 53.58, 179.0], ["M9", 53.58, 181.0], ["M9", 53.58, 183.0], ["M9", 53.58, 185.0], ["M9", 53.58, 187.0], ["M9", 65.58, 231.0], ["M9", 65.58, 233.0], ["M9", 65.58, 235.0], ["M9", 65.58, 237.0], ["M9", 65.58, 239.0], ["M9", 65.58, 241.0], ["M9", 65.58, 243.0], ["M9", 65.58, 245.0], ["M9", 65.58, 247.0], ["M9", 59.58, 231.0], ["M9", 59.58, 233.0], ["M9", 59.58, 235.0], ["M9", 59.58, 237.0], ["M9", 59.58, 239.0], ["M9", 59.58, 241.0], ["M9", 59.58, 243.0], ["M9", 59.58, 245.0], ["M9", 59.58, 247.0], ["M9", 53.58, 231.0], ["M9", 53.58, 233.0], ["M9", 53.58, 235.0], ["M9", 53.58, 237.0], ["M9", 53.58, 239.0], ["M9", 53.58, 241.0], ["M9", 53.58, 243.0], ["M9", 53.58, 245.0], ["M9", 53.58, 247.0], ["M9", 95.58, 21.0], ["M9", 95.58, 23.0], ["M9", 95.58, 25.0], ["M9", 95.58, 27.0], ["M9", 95.58, 29.0], ["M9", 95.58, 31.0], ["M9", 95.58, 33.0], ["M9", 95.58, 35.0], ["M9", 95.58, 37.0], ["M9", 89.58, 21.0], ["M9", 89.58, 23.0], ["M9", 89.58, 25.0], ["M9", 89.58, 27.0], ["M9", 89.58, 29.0], ["M9", 89.58, 31.0], ["M9", 89.58, 33.0], ["M9", 89.58, 35.0], ["M9", 89.58, 37.0], ["M9", 83.58, 21.0], ["M9", 83.58, 23.0], ["M9", 83.58, 25.0], ["M9", 83.58, 27.0], ["M9", 83.58, 29.0], ["M9", 83.58, 31.0], ["M9", 83.58, 33.0], ["M9", 83.58, 35.0], ["M9", 83.58, 37.0], ["M9", 95.58, 81.0], ["M9", 95.58, 83.0], ["M9", 95.58, 85.0], ["M9", 95.58, 87.0], ["M9", 95.58, 89.0], ["M9", 95.58, 91.0], ["M9", 95.58, 93.0], ["M9", 95.58, 95.0], ["M9", 95.58, 97.0], ["M9", 89.58, 81.0], ["M9", 89.58, 83.0], ["M9", 89.58, 85.0], ["M9", 89.58, 87.0], ["M9", 89.58, 89.0], ["M9", 89.58, 91.0], ["M9", 89.58, 93.0], ["M9", 89.58, 95.0], ["M9", 89.58, 97.0], ["M9", 83.58, 81.0], ["M9", 83.58, 83.0], ["M9", 83.58, 85.0], ["M9", 83.58, 87.0], ["M9", 83.58, 89.0], ["M9", 83.58, 91.0], ["M9", 83.58, 93.0], ["M9", 83.58, 95.0], ["M9", 83.58, 97.0], ["M9", 95.58, 141.0], ["M9", 95.58, 143.0], ["M9", 95.58, 145.0], ["M9", 95.58, 147.0], ["M9", 95.58, 149.0], ["M9", 95.58, 151.0], ["M9", 95.58, 153.0], ["M9", 95.58, 155.0], ["M9", 95.58, 157.0], ["M9", 89.58, 141.0], ["M9", 89.58, 143.0], ["M9", 89.58, 145.0], ["M9", 89.58, 147.0], ["M9", 89.58, 149.0], ["M9", 89.58, 151.0], ["M9", 89.58, 153.0], ["M9", 89.58, 155.0], ["M9", 89.58, 157.0], ["M9", 83.58, 141.0], ["M9", 83.58, 143.0], ["M9", 83.58, 145.0], ["M9", 83.58, 147.0], ["M9", 83.58, 149.0], ["M9", 83.58, 151.0], ["M9", 83.58, 153.0], ["M9", 83.58, 155.0], ["M9", 83.58, 157.0], ["M9", 95.58, 201.0], ["M9", 95.58, 203.0], ["M9", 95.58, 205.0], ["M9", 95.58, 207.0], ["M9", 95.58, 209.0], ["M9", 95.58, 211.0], ["M9", 95.58, 213.0], ["M9", 95.58, 215.0], ["M9", 95.58, 217.0], ["M9", 89.58, 201.0], ["M9", 89.58, 203.0], ["M9", 89.58, 205.0], ["M9", 89.58, 207.0], ["M9", 89.58, 209.0], ["M9", 89.58, 211.0], ["M9", 89.58, 213.0], ["M9", 89.58, 215.0], ["M9", 89.58, 217.0], ["M9", 83.58, 201.0], ["M9", 83.58, 203.0], ["M9", 83.58, 205.0], ["M9", 83.58, 207.0], ["M9", 83.58, 209.0], ["M9", 83.58, 211.0], ["M9", 83.58, 213.0], ["M9", 83.58, 215.0], ["M9", 83.58, 217.0], ["M9", 125.58, 51.0], ["M9", 125.58, 53.0], ["M9", 125.58, 55.0], ["M9", 125.58, 57.0], ["M9", 125.58, 59.0], ["M9", 125.58, 61.0], ["M9", 125.58, 63.0], ["M9", 125.58, 65.0], ["M9", 125.58, 67.0], ["M9", 119.58, 51.0], ["M9", 119.58, 53.0], ["M9", 119.58, 55.0], ["M9", 119.58, 57.0], ["M9", 119.58, 59.0], ["M9", 119.58, 61.0], ["M9", 119.58, 63.0], ["M9", 119.58, 65.0], ["M9", 119.58, 67.0], ["M9", 113.58, 51.0], ["M9", 113.58, 53.0], ["M9", 113.58, 55.0], ["M9", 113.58, 57.0], ["M9", 113.58, 59.0], ["M9", 113.58, 61.0], ["M9", 113.58, 63.0], ["M9", 113.58, 65.0], ["M9", 113.58, 67.0], ["M9", 125.58, 111.0], ["M9", 125.58, 113.0], ["M9", 125.58, 115.0], ["M9", 125.58, 117.0], ["M9", 125.58, 119.0], ["M9", 125.58, 121.0], ["M9", 125.58, 123.0], ["M9", 125.58, 125.0], ["M9", 125.58, 127.0], ["M9", 119.58, 111.0], ["M9", 119.58, 113.0], ["M9", 119.58, 115.0], ["M9", 119.58, 117.0], ["M9", 119.58, 119.0], ["M9", 119.58, 121.0], ["M9", 119.58, 123.0], ["M9", 119.58, 125.0], ["M9", 119.58, 127.0], ["M9", 113.58, 111.0], ["M9", 113.58, 113.0], ["M9", 113.58, 115.0], ["M9", 113.58, 117.0], ["M9", 113.58, 119.0], ["M9", 113.58, 121.0], ["M9", 113.58, 123.0], ["M9", 113.58, 125.0], ["M9", 113.58, 127.0], ["M9", 125.58, 171.0], ["M9", 125.58, 173.0], ["M9", 125.58, 175.0], ["M9", 125.58, 177.0], ["M9", 125.58, 179.0], ["M9", 125.58, 181.0], ["M9", 125.58, 183.0], ["M9", 125.58, 185.0], ["M9", 125.58, 187.0], ["M9", 119.58, 171.0], ["M9", 119.58, 173.0], ["M9", 119.58, 175.0], ["M9", 119.58, 177.0], ["M9", 119.58, 179.0], ["M9", 119.58, 181.0], ["M9", 119.58, 183.0], ["M9", 119.58, 185.0], ["M9", 119.58, 187.0], ["M9", 113.58, 171.0], ["M9", 113.58, 173.0], ["M9", 113.58, 175.0], ["M9", 113.58, 177.0], ["M9", 113.58, 179.0], ["M9", 113.58, 181.0], ["M9", 113.58, 183.0], ["M9", 113.58, 185.0], ["M9", 113.58, 187.0], ["M9", 125.58, 231.0], ["M9", 125.58, 233.0], ["M9", 125.58, 235.0], ["M9", 125.58, 237.0], ["M9", 125.58, 239.0], ["M9", 125.58, 241.0], ["M9", 125.58, 243.0], ["M9", 125.58, 245.0], ["M9", 125.58, 247.0], ["M9", 119.58, 231.0], ["M9", 119.58, 233.0], ["M9", 119.58, 235.0], ["M9", 119.58, 237.0], ["M9", 119.58, 239.0], ["M9", 119.58, 241.0], ["M9", 119.58, 243.0], ["M9", 119.58, 245.0], ["M9", 119.58, 247.0], ["M9", 113.58, 231.0], ["M9", 113.58, 233.0], ["M9", 113.58, 235.0], ["M9", 113.58, 237.0], ["M9", 113.58, 239.0], ["M9", 113.58, 241.0], ["M9", 113.58, 243.0], ["M9", 113.58, 245.0], ["M9", 113.58, 247.0], ["M9", 155.58, 21.0], ["M9", 155.58, 23.0], ["M9", 155.58, 25.0], ["M9", 155.58, 27.0], ["M9", 155.58, 29.0], ["M9", 155.58, 31.0], ["M9", 155.58, 33.0], ["M9", 155.58, 35.0], ["M9", 155.58, 37.0], ["M9", 149.58, 21.0], ["M9", 149.58, 23.0], ["M9", 149.58, 25.0], ["M9", 149.58, 27.0], ["M9", 149.58, 29.0], ["M9", 149.58, 31.0], ["M9", 149.58, 33.0], ["M9", 149.58, 35.0], ["M9", 149.58, 37.0], ["M9", 143.58, 21.0], ["M9", 143.58, 23.0], ["M9", 143.58, 25.0], ["M9", 143.58, 27.0], ["M9", 143.58, 29.0], ["M9", 143.58, 31.0], ["M9", 143.58, 33.0], ["M9", 143.58, 35.0], ["M9", 143.58, 37.0], ["M9", 155.58, 81.0], ["M9", 155.58, 83.0], ["M9", 155.58, 85.0], ["M9", 155.58, 87.0], ["M9", 155.58, 89.0], ["M9", 155.58, 91.0], ["M9", 155.58, 93.0], ["M9", 155.58, 95.0], ["M9", 155.58, 97.0], ["M9", 149.58, 81.0], ["M9", 149.58, 83.0], ["M9", 149.58, 85.0], ["M9", 149.58, 87.0], ["M9", 149.58, 89.0], ["M9", 149.58, 91.0], ["M9", 149.58, 93.0], ["M9", 149.58, 95.0], ["M9", 149.58, 97.0], ["M9", 143.58, 81.0], ["M9", 143.58, 83.0], ["M9", 143.58, 85.0], ["M9", 143.58, 87.0], ["M9", 143.58, 89.0], ["M9", 143.58, 91.0], ["M9", 143.58, 93.0], ["M9", 143.58, 95.0], ["M9", 143.58, 97.0], ["M9", 155.58, 141.0], ["M9", 155.58, 143.0], ["M9", 155.58, 145.0], ["M9", 155.58, 147.0], ["M9", 155.58, 149.0], ["M9", 155.58, 151.0], ["M9", 155.58, 153.0], ["M9", 155.58, 155.0], ["M9", 155.58, 157.0], ["M9", 149.58, 141.0], ["M9", 149.58, 143.0], ["M9", 149.58, 145.0], ["M9", 149.58, 147.0], ["M9", 149.58, 149.0], ["M9", 149.58, 151.0], ["M9", 149.58, 153.0], ["M9", 149.58, 155.0], ["M9", 149.58, 157.0], ["M9", 143.58, 141.0], ["M9", 143.58, 143.0], ["M9", 143.58, 145.0], ["M9", 143.58, 147.0], ["M9", 143.58, 149.0], ["M9", 143.58, 151.0], ["M9", 143.58, 153.0], ["M9", 143.58, 155.0], ["M9", 143.58, 157.0], ["M9", 155.58, 201.0], ["M9", 155.58, 203.0], ["M9", 155.58, 205.0], ["M9", 155.58, 207.0], ["M9", 155.58, 209.0], ["M9", 155.58, 211.0], ["M9", 155.58, 213.0], ["M9", 155.58, 215.0], ["M9", 155.58, 217.0], ["M9", 149.58, 201.0], ["M9", 149.58, 203.0], ["M9", 149.58, 205.0], ["M9", 149.58, 207.0], ["M9", 149.58, 209.0], ["M9", 149.58, 211.0], ["M9", 149.58, 213.0], ["M9", 149.58, 215.0], ["M9", 149.58, 217.0], ["M9", 143.58, 201.0], ["M9", 143.58, 203.0], ["M9", 143.58, 205.0], ["M9", 143.58, 207.0], ["M9", 143.58, 209.0], ["M9", 143.58, 211.0], ["M9", 143.58, 213.0], ["M9", 143.58, 215.0], ["M9", 143.58, 217.0], ["M9", 185.58, 51.0], ["M9", 185.58, 53.0], ["M9", 185.58, 55.0], ["M9", 185.58, 57.0], ["M9", 185.58, 59.0], ["M9", 185.58, 61.0], ["M9", 185.58, 63.0], ["M9", 185.58, 65.0], ["M9", 185.58, 67.0], ["M9", 179.58, 51.0], ["M9", 179.58, 53.0], ["M9", 179.58, 55.0], ["M9", 179.58, 57.0], ["M9", 179.58, 59.0], ["M9", 179.58, 61.0], ["M9", 179.58, 63.0], ["M9", 179.58, 65.0], ["M9", 179.58, 67.0], ["M9", 173.58, 51.0], ["M9", 173.58, 53.0], ["M9", 173.58, 55.0], ["M9", 173.58, 57.0], ["M9", 173.58, 59.0], ["M9", 173.58, 61.0], ["M9", 173.58, 63.0], ["M9", 173.58, 65.0], ["M9", 173.58, 67.0], ["M9", 185.58, 111.0], ["M9", 185.58, 113.0], ["M9", 185.58, 115.0], ["M9", 185.58, 117.0], ["M9", 185.58, 119.0], ["M9", 185.58, 121.0], ["M9", 185.58, 123.0], ["M9", 185.58, 125.0], ["M9", 185.58, 127.0], ["M9", 179.58, 111.0], ["M9", 179.58, 113.0], ["M9", 179.58, 115.0], ["M9", 179.58, 117.0], ["M9", 179.58, 119.0], ["M9", 179.58, 121.0], ["M9", 179.58, 123.0], ["M9", 179.58, 125.0], ["M9", 179.58, 127.0], ["M9", 173.58, 111.0], ["M9", 173.58, 113.0], ["M9", 173.58, 115.0], ["M9", 173.58, 117.0], ["M9", 173.58, 119.0], ["M9", 173.58, 121.0], ["M9", 173.58, 123.0], ["M9", 173.58, 125.0], ["M9", 173.58, 127.0], ["M9", 185.58, 171.0], ["M9", 185.58, 173.0], ["M9", 185.58, 175.0], ["M9", 185.58, 177.0], ["M9", 185.58, 179.0], ["M9", 185.58, 181.0], ["M9", 185.58, 183.0], ["M9", 185.58, 185.0], ["M9", 185.58, 187.0], ["M9", 179.58, 171.0], ["M9", 179.58, 173.0], ["M9", 179.58, 175.0], ["M9", 179.58, 177.0], ["M9", 179.58, 179.0], ["M9", 179.58, 181.0], ["M9", 179.58, 183.0], ["M9", 179.58, 185.0], ["M9", 179.58, 187.0], ["M9", 173.58, 171.0], ["M9", 173.58, 173.0], ["M9", 173.58, 175.0], ["M9", 173.58, 177.0], ["M9", 173.58, 179.0], ["M9", 173.58, 181.0], ["M9", 173.58, 183.0], ["M9", 173.58, 185.0], ["M9", 173.58, 187.0], ["M9", 185.58, 231.0], ["M9", 185.58, 233.0], ["M9", 185.58, 235.0], ["M9", 185.58, 237.0], ["M9", 185.58, 239.0], ["M9", 185.58, 241.0], ["M9", 185.58, 243.0], ["M9", 185.58, 245.0], ["M9", 185.58, 247.0], ["M9", 179.58, 231.0], ["M9", 179.58, 233.0], ["M9", 179.58, 235.0], ["M9", 179.58, 237.0], ["M9", 179.58, 239.0], ["M9", 179.58, 241.0], ["M9", 179.58, 243.0], ["M9", 179.58, 245.0], ["M9", 179.58, 247.0], ["M9", 173.58, 231.0], ["M9", 173.58, 233.0], ["M9", 173.58, 235.0], ["M9", 173.58, 237.0], ["M9", 173.58, 239.0], ["M9", 173.58, 241.0], ["M9", 173.58, 243.0], ["M9", 173.58, 245.0], ["M9", 173.58, 247.0], ["M9", 215.58, 21.0], ["M9", 215.58, 23.0], ["M9", 215.58, 25.0], ["M9", 215.58, 27.0], ["M9", 215.58, 29.0], ["M9", 215.58, 31.0], ["M9", 215.58, 33.0], ["M9", 215.58, 35.0], ["M9", 215.58, 37.0], ["M9", 209.58, 21.0], ["M9", 209.58, 23.0], ["M9", 209.58, 25.0], ["M9", 209.58, 27.0], ["M9", 209.58, 29.0], ["M9", 209.58, 31.0], ["M9", 209.58, 33.0], ["M9", 209.58, 35.0], ["M9", 209.58, 37.0], ["M9", 203.58, 21.0], ["M9", 203.58, 23.0], ["M9", 203.58, 25.0], ["M9", 203.58, 27.0], ["M9", 203.58, 29.0], ["M9", 203.58, 31.0], ["M9", 203.58, 33.0], ["M9", 203.58, 35.0], ["M9", 203.58, 37.0], ["M9", 215.58, 81.0], ["M9", 215.58, 83.0], ["M9", 215.58, 85.0], ["M9", 215.58, 87.0], ["M9", 215.58, 89.0], ["M9", 215.58, 91.0], ["M9", 215.58, 93.0], ["M9", 215.58, 95.0], ["M9", 215.58, 97.0], ["M9", 209.58, 81.0], ["M9", 209.58, 83.0], ["M9", 209.58, 85.0], ["M9", 209.58, 87.0], ["M9", 209.58, 89.0], ["M9", 209.58, 91.0], ["M9", 209.58, 93.0], ["M9", 209.58, 95.0], ["M9", 209.58, 97.0], ["M9", 203.58, 81.0], ["M9", 203.58, 83.0], ["M9", 203.58, 85.0], ["M9", 203.58, 87.0], ["M9", 203.58, 89.0], ["M9", 203.58, 91.0], ["M9", 203.58, 93.0], ["M9", 203.58, 95.0], ["M9", 203.58, 97.0], ["M9", 215.58, 141.0], ["M9", 215.58, 143.0], ["M9", 215.58, 145.0], ["M9", 215.58, 147.0], ["M9", 215.58, 149.0], ["M9", 215.58, 151.0], ["M9", 215.58, 153.0], ["M9", 215.58, 155.0], ["M9", 215.58, 157.0], ["M9", 209.58, 141.0], ["M9", 209.58, 143.0], ["M9", 209.58, 145.0], ["M9", 209.58, 147.0], ["M9", 209.58, 149.0], ["M9", 209.58, 151.0], ["M9", 209.58, 153.0], ["M9", 209.58, 155.0], ["M9", 209.58, 157.0], ["M9", 203.58, 141.0], ["M9", 203.58, 143.0], ["M9", 203.58, 145.0], ["M9", 203.58, 147.0], ["M9", 203.58, 149.0], ["M9", 203.58, 151.0], ["M9", 203.58, 153.0], ["M9", 203.58, 155.0], ["M9", 203.58, 157.0], ["M9", 215.58, 201.0], ["M9", 215.58, 203.0], ["M9", 215.58, 205.0], ["M9", 215.58, 207.0], ["M9", 215.58, 209.0], ["M9", 215.58, 211.0], ["M9", 215.58, 213.0], ["M9", 215.58, 215.0], ["M9", 215.58, 217.0], ["M9", 209.58, 201.0], ["M9", 209.58, 203.0], ["M9", 209.58, 205.0], ["M9", 209.58, 207.0], ["M9", 209.58, 209.0], ["M9", 209.58, 211.0], ["M9", 209.58, 213.0], ["M9", 209.58, 215.0], ["M9", 209.58, 217.0], ["M9", 203.58, 201.0], ["M9", 203.58, 203.0], ["M9", 203.58, 205.0], ["M9", 203.58, 207.0], ["M9", 203.58, 209.0], ["M9", 203.58, 211.0], ["M9", 203.58, 213.0], ["M9", 203.58, 215.0], ["M9", 203.58, 217.0], ["M9", 245.58, 51.0], ["M9", 245.58, 53.0], ["M9", 245.58, 55.0], ["M9", 245.58, 57.0], ["M9", 245.58, 59.0], ["M9", 245.58, 61.0], ["M9", 245.58, 63.0], ["M9", 245.58, 65.0], ["M9", 245.58, 67.0], ["M9", 239.58, 51.0], ["M9", 239.58, 53.0], ["M9", 239.58, 55.0], ["M9", 239.58, 57.0], ["M9", 239.58, 59.0], ["M9", 239.58, 61.0], ["M9", 239.58, 63.0], ["M9", 239.58, 65.0], ["M9", 239.58, 67.0], ["M9", 233.58, 51.0], ["M9", 233.58, 53.0], ["M9", 233.58, 55.0], ["M9", 233.58, 57.0], ["M9", 233.58, 59.0], ["M9", 233.58, 61.0], ["M9", 233.58, 63.0], ["M9", 233.58, 65.0], ["M9", 233.58, 67.0], ["M9", 245.58, 111.0], ["M9", 245.58, 113.0], ["M9", 245.58, 115.0], ["M9", 245.58, 117.0], ["M9", 245.58, 119.0], ["M9", 245.58, 121.0], ["M9", 245.58, 123.0], ["M9", 245.58, 125.0], ["M9", 245.58, 127.0], ["M9", 239.58, 111.0], ["M9", 239.58, 113.0], ["M9", 239.58, 115.0], ["M9", 239.58, 117.0], ["M9", 239.58, 119.0], ["M9", 239.58, 121.0], ["M9", 239.58, 123.0], ["M9", 239.58, 125.0], ["M9", 239.58, 127.0], ["M9", 233.58, 111.0], ["M9", 233.58, 113.0], ["M9", 233.58, 115.0], ["M9", 233.58, 117.0], ["M9", 233.58, 119.0], ["M9", 233.58, 121.0], ["M9", 233.58, 123.0], ["M9", 233.58, 125.0], ["M9", 233.58, 127.0], ["M9", 245.58, 171.0], ["M9", 245.58, 173.0], ["M9", 245.58, 175.0], ["M9", 245.58, 177.0], ["M9", 245.58, 179.0], ["M9", 245.58, 181.0], ["M9", 245.58, 183.0], ["M9", 245.58, 185.0], ["M9", 245.58, 187.0], ["M9", 239.58, 171.0], ["M9", 239.58, 173.0], ["M9", 239.58, 175.0], ["M9", 239.58, 177.0], ["M9", 239.58, 179.0], ["M9", 239.58, 181.0], ["M9", 239.58, 183.0], ["M9", 239.58, 185.0], ["M9", 239.58, 187.0], ["M9", 233.58, 171.0], ["M9", 233.58, 173.0], ["M9", 233.58, 175.0], ["M9", 233.58, 177.0], ["M9", 233.58, 179.0], ["M9", 233.58, 181.0], ["M9", 233.58, 183.0], ["M9", 233.58, 185.0], ["M9", 233.58, 187.0], ["M9", 245.58, 231.0], ["M9", 245.58, 233.0], ["M9", 245.58, 235.0], ["M9", 245.58, 237.0], ["M9", 245.58, 239.0], ["M9", 245.58, 241.0], ["M9", 245.58, 243.0], ["M9", 245.58, 245.0], ["M9", 245.58, 247.0], ["M9", 239.58, 231.0], ["M9", 239.58, 233.0], ["M9", 239.58, 235.0], ["M9", 239.58, 237.0], ["M9", 239.58, 239.0], ["M9", 239.58, 241.0], ["M9", 239.58, 243.0], ["M9", 239.58, 245.0], ["M9", 239.58, 247.0], ["M9", 233.58, 231.0], ["M9", 233.58, 233.0], ["M9", 233.58, 235.0], ["M9", 233.58, 237.0], ["M9", 233.58, 239.0], ["M9", 233.58, 241.0], ["M9", 233.58, 243.0], ["M9", 233.58, 245.0], ["M9", 233.58, 247.0]]
sources.VSS = [["M9", 38.58, 51.0], ["M9", 38.58, 53.0], ["M9", 38.58, 55.0], ["M9", 38.58, 57.0], ["M9", 38.58, 59.0], ["M9", 38.58, 61.0], ["M9", 38.58, 63.0], ["M9", 38.58, 65.0], ["M9", 38.58, 67.0], ["M9", 32.58, 51.0], ["M9", 32.58, 53.0], ["M9", 32.58, 55.0], ["M9", 32.58, 57.0], ["M9", 32.58, 59.0], ["M9", 32.58, 61.0], ["M9", 32.58, 63.0], ["M9", 32.58, 65.0], ["M9", 32.58, 67.0], ["M9", 26.58, 51.0], ["M9", 26.58, 53.0], ["M9", 26.58, 55.0], ["M9", 26.58, 57.0], ["M9", 26.58, 59.0], ["M9", 26.58, 61.0], ["M9", 26.58, 63.0], ["M9", 26.58, 65.0], ["M9", 26.58, 67.0], ["M9", 38.58, 111.0], ["M9", 38.58, 113.0], ["M9", 38.58, 115.0], ["M9", 38.58, 117.0], ["M9", 38.58, 119.0], ["M9", 38.58, 121.0], ["M9", 38.58, 123.0], ["M9", 38.58, 125.0], ["M9", 38.58, 127.0], ["M9", 32.58, 111.0], ["M9", 32.58, 113.0], ["M9", 32.58, 115.0], ["M9", 32.58, 117.0], ["M9", 32.58, 119.0], ["M9", 32.58, 121.0], ["M9", 32.58, 123.0], ["M9", 32.58, 125.0], ["M9", 32.58, 127.0], ["M9", 26.58, 111.0], ["M9", 26.58, 113.0], ["M9", 26.58, 115.0], ["M9", 26.58, 117.0], ["M9", 26.58, 119.0], ["M9", 26.58, 121.0], ["M9", 26.58, 123.0], ["M9", 26.58, 125.0], ["M9", 26.58, 127.0], ["M9", 38.58, 171.0], ["M9", 38.58, 173.0], ["M9", 38.58, 175.0], ["M9", 38.58, 177.0], ["M9", 38.58, 179.0], ["M9", 38.58, 181.0], ["M9", 38.58, 183.0], ["M9", 38.58, 185.0], ["M9", 38.58, 187.0], ["M9", 32.58, 171.0], ["M9", 32.58, 173.0], ["M9", 32.58, 175.0], ["M9", 32.58, 177.0], ["M9", 32.58, 179.0], ["M9", 32.58, 181.0], ["M9", 32.58, 183.0], ["M9", 32.58, 185.0], ["M9", 32.58, 187.0], ["M9", 26.58, 171.0], ["M9", 26.58, 173.0], ["M9", 26.58, 175.0], ["M9", 26.58, 177.0], ["M9", 26.58, 179.0], ["M9", 26.58, 181.0], ["M9", 26.58, 183.0], ["M9", 26.58, 185.0], ["M9", 26.58, 187.0], ["M9", 38.58, 231.0], ["M9", 38.58, 233.0], ["M9", 38.58, 235.0], ["M9", 38.58, 237.0], ["M9", 38.58, 239.0], ["M9", 38.58, 241.0], ["M9", 38.58, 243.0], ["M9", 38.58, 245.0], ["M9", 38.58, 247.0], ["M9", 32.58, 231.0], ["M9", 32.58, 233.0], ["M9", 32.58, 235.0], ["M9", 32.58, 237.0], ["M9", 32.58, 239.0], ["M9", 32.58, 241.0], ["M9", 32.58, 243.0], ["M9", 32.58, 245.0], ["M9", 32.58, 247.0], ["M9", 26.58, 231.0], ["M9", 26.58, 233.0], ["M9", 26.58, 235.0], ["M9", 26.58, 237.0], ["M9", 26.58, 239.0], ["M9", 26.58, 241.0], ["M9", 26.58, 243.0], ["M9", 26.58, 245.0], ["M9", 26.58, 247.0], ["M9", 68.58, 21.0], ["M9", 68.58, 23.0], ["M9", 68.58, 25.0], ["M9", 68.58, 27.0], ["M9", 68.58, 29.0], ["M9", 68.58, 31.0], ["M9", 68.58, 33.0], ["M9", 68.58, 35.0], ["M9", 68.58, 37.0], ["M9", 62.58, 21.0], ["M9", 62.58, 23.0], ["M9", 62.58, 25.0], ["M9", 62.58, 27.0], ["M9", 62.58, 29.0], ["M9", 62.58, 31.0], ["M9", 62.58, 33.0], ["M9", 62.58, 35.0], ["M9", 62.58, 37.0], ["M9", 56.58, 21.0], ["M9", 56.58, 23.0], ["M9", 56.58, 25.0], ["M9", 56.58, 27.0], ["M9", 56.58, 29.0], ["M9", 56.58, 31.0], ["M9", 56.58, 33.0], ["M9", 56.58, 35.0], ["M9", 56.58, 37.0], ["M9", 68.58, 81.0], ["M9", 68.58, 83.0], ["M9", 68.58, 85.0], ["M9", 68.58, 87.0], ["M9", 68.58, 89.0], ["M9", 68.58, 91.0], ["M9", 68.58, 93.0], ["M9", 68.58, 95.0], ["M9", 68.58, 97.0], ["M9", 62.58, 81.0], ["M9", 62.58, 83.0], ["M9", 62.58, 85.0], ["M9", 62.58, 87.0], ["M9", 62.58, 89.0], ["M9", 62.58, 91.0], ["M9", 62.58, 93.0], ["M9", 62.58, 95.0], ["M9", 62.58, 97.0], ["M9", 56.58, 81.0], ["M9", 56.58, 83.0], ["M9", 56.58, 85.0], ["M9", 56.58, 87.0], ["M9", 56.58, 89.0], ["M9", 56.58, 91.0], ["M9", 56.58, 93.0], ["M9", 56.58, 95.0], ["M9", 56.58, 97.0], ["M9", 68.58, 141.0], ["M9", 68.58, 143.0], ["M9", 68.58, 145.0], ["M9", 68.58, 147.0], ["M9", 68.58, 149.0], ["M9", 68.58, 151.0], ["M9", 68.58, 153.0], ["M9", 68.58, 155.0], ["M9", 68.58, 157.0], ["M9", 62.58, 141.0], ["M9", 62.58, 143.0], ["M9", 62.58, 145.0], ["M9", 62.58, 147.0], ["M9", 62.58, 149.0], ["M9", 62.58, 151.0], ["M9", 62.58, 153.0], ["M9", 62.58, 155.0], ["M9", 62.58, 157.0], ["M9", 56.58, 141.0], ["M9", 56.58, 143.0], ["M9", 56.58, 145.0], ["M9", 56.58, 147.0], ["M9", 56.58, 149.0], ["M9", 56.58, 151.0], ["M9", 56.58, 153.0], ["M9", 56.58, 155.0], ["M9", 56.58, 157.0], ["M9", 68.58, 201.0], ["M9", 68.58, 203.0], ["M9", 68.58, 205.0], ["M9", 68.58, 207.0], ["M9", 68.58, 209.0], ["M9", 68.58, 211.0], ["M9", 68.58, 213.0], ["M9", 68.58, 215.0], ["M9", 68.58, 217.0], ["M9", 62.58, 201.0], ["M9", 62.58, 203.0], ["M9", 62.58, 205.0], ["M9", 62.58, 207.0], ["M9", 62.58, 209.0], ["M9", 62.58, 211.0], ["M9", 62.58, 213.0], ["M9", 62.58, 215.0], ["M9", 62.58, 217.0], ["M9", 56.58, 201.0], ["M9", 56.58, 203.0], ["M9", 56.58, 205.0], ["M9", 56.58, 207.0], ["M9", 56.58, 209.0], ["M9", 56.58, 211.0], ["M9", 56.58, 213.0], ["M9", 56.58, 215.0], ["M9", 56.58, 217.0], ["M9", 98.58, 51.0], ["M9", 98.58, 53.0], ["M9", 98.58, 55.0], ["M9", 98.58, 57.0], ["M9", 98.58, 59.0], ["M9", 98.58, 61.0], ["M9", 98.58, 63.0], ["M9", 98.58, 65.0], ["M9", 98.58, 67.0], ["M9", 92.58, 51.0], ["M9", 92.58, 53.0], ["M9", 92.58, 55.0], ["M9", 92.58, 57.0], ["M9", 92.58, 59.0], ["M9", 92.58, 61.0], ["M9", 92.58, 63.0], ["M9", 92.58, 65.0], ["M9", 92.58, 67.0], ["M9", 86.58, 51.0], ["M9", 86.58, 53.0], ["M9", 86.58, 55.0], ["M9", 86.58, 57.0], ["M9", 86.58, 59.0], ["M9", 86.58, 61.0], ["M9", 86.58, 63.0], ["M9", 86.58, 65.0], ["M9", 86.58, 67.0], ["M9", 98.58, 111.0], ["M9", 98.58, 113.0], ["M9", 98.58, 115.0], ["M9", 98.58, 117.0], ["M9", 98.58, 119.0], ["M9", 98.58, 121.0], ["M9", 98.58, 123.0], ["M9", 98.58, 125.0], ["M9", 98.58, 127.0], ["M9", 92.58, 111.0], ["M9", 92.58, 113.0], ["M9", 92.58, 115.0], ["M9", 92.58, 117.0], ["M9", 92.58, 119.0], ["M9", 92.58, 121.0], ["M9", 92.58, 123.0], ["M9", 92.58, 125.0], ["M9", 92.58, 127.0], ["M9", 86.58, 111.0], ["M9", 86.58, 113.0], ["M9", 86.58, 115.0], ["M9", 86.58, 117.0], ["M9", 86.58, 119.0], ["M9", 86.58, 121.0], ["M9", 86.58, 123.0], ["M9", 86.58, 125.0], ["M9", 86.58, 127.0], ["M9", 98.58, 171.0], ["M9", 98.58, 173.0], ["M9", 98.58, 175.0], ["M9", 98.58, 177.0], ["M9", 98.58, 179.0], ["M9", 98.58, 181.0], ["M9", 98.58, 183.0], ["M9", 98.58, 185.0], ["M9", 98.58, 187.0], ["M9", 92.58, 171.0], ["M9", 92.58, 173.0], ["M9", 92.58, 175.0], ["M9", 92.58, 177.0], ["M9", 92.58, 179.0], ["M9", 92.58, 181.0], ["M9", 92.58, 183.0], ["M9", 92.58, 185.0], ["M9", 92.58, 187.0], ["M9", 86.58, 171.0], ["M9", 86.58, 173.0], ["M9", 86.58, 175.0], ["M9", 86.58, 177.0], ["M9", 86.58, 179.0], ["M9", 86.58, 181.0], ["M9", 86.58, 183.0], ["M9", 86.58, 185.0], ["M9", 86.58, 187.0], ["M9", 98.58, 231.0], ["M9", 98.58, 233.0], ["M9", 98.58, 235.0], ["M9", 98.58, 237.0], ["M9", 98.58, 239.0], ["M9", 98.58, 241.0], ["M9", 98.58, 243.0], ["M9", 98.58, 245.0], ["M9", 98.58, 247.0], ["M9", 92.58, 231.0], ["M9", 92.58, 233.0], ["M9", 92.58, 235.0], ["M9", 92.58, 237.0], ["M9", 92.58, 239.0], ["M9", 92.58, 241.0], ["M9", 92.58, 243.0], ["M9", 92.58, 245.0], ["M9", 92.58, 247.0], ["M9", 86.58, 231.0], ["M9", 86.58, 233.0], ["M9", 86.58, 235.0], ["M9", 86.58, 237.0], ["M9", 86.58, 239.0], ["M9", 86.58, 241.0], ["M9", 86.58, 243.0], ["M9", 86.58, 245.0], ["M9", 86.58, 247.0], ["M9", 128.58, 21.0], ["M9", 128.58, 23.0], ["M9", 128.58, 25.0], ["M9", 128.58, 27.0], ["M9", 128.58, 29.0], ["M9", 128.58, 31.0], ["M9", 128.58, 33.0], ["M9", 128.58, 35.0], ["M9", 128.58, 37.0], ["M9", 122.58, 21.0], ["M9", 122.58, 23.0], ["M9", 122.58, 25.0], ["M9", 122.58, 27.0], ["M9", 122.58, 29.0], ["M9", 122.58, 31.0], ["M9", 122.58, 33.0], ["M9", 122.58, 35.0], ["M9", 122.58, 37.0], ["M9", 116.58, 21.0], ["M9", 116.58, 23.0], ["M9", 116.58, 25.0], ["M9", 116.58, 27.0], ["M9", 116.58, 29.0], ["M9", 116.58, 31.0], ["M9", 116.58, 33.0], ["M9", 116.58, 35.0], ["M9", 116.58, 37.0], ["M9", 128.58, 81.0], ["M9", 128.58, 83.0], ["M9", 128.58, 85.0], ["M9", 128.58, 87.0], ["M9", 128.58, 89.0], ["M9", 128.58, 91.0], ["M9", 128.58, 93.0], ["M9", 128.58, 95.0], ["M9", 128.58, 97.0], ["M9", 122.58, 81.0], ["M9", 122.58, 83.0], ["M9", 122.58, 85.0], ["M9", 122.58, 87.0], ["M9", 122.58, 89.0], ["M9", 122.58, 91.0], ["M9", 122.58, 93.0], ["M9", 122.58, 95.0], ["M9", 122.58, 97.0], ["M9", 116.58, 81.0], ["M9", 116.58, 83.0], ["M9", 116.58, 85.0], ["M9", 116.58, 87.0], ["M9", 116.58, 89.0], ["M9", 116.58, 91.0], ["M9", 116.58, 93.0], ["M9", 116.58, 95.0], ["M9", 116.58, 97.0], ["M9", 128.58, 141.0], ["M9", 128.58, 143.0], ["M9", 128.58, 145.0], ["M9", 128.58, 147.0], ["M9", 128.58, 149.0], ["M9", 128.58, 151.0], ["M9", 128.58, 153.0], ["M9", 128.58, 155.0], ["M9", 128.58, 157.0], ["M9", 122.58, 141.0], ["M9", 122.58, 143.0], ["M9", 122.58, 145.0], ["M9", 122.58, 147.0], ["M9", 122.58, 149.0], ["M9", 122.58, 151.0], ["M9", 122.58, 153.0], ["M9", 122.58, 155.0], ["M9", 122.58, 157.0], ["M9", 116.58, 141.0], ["M9", 116.58, 143.0], ["M9", 116.58, 145.0], ["M9", 116.58, 147.0], ["M9", 116.58, 149.0], ["M9", 116.58, 151.0], ["M9", 116.58, 153.0], ["M9", 116.58, 155.0], ["M9", 116.58, 157.0], ["M9", 128.58, 201.0], ["M9", 128.58, 203.0], ["M9", 128.58, 205.0], ["M9", 128.58, 207.0], ["M9", 128.58, 209.0], ["M9", 128.58, 211.0], ["M9", 128.58, 213.0], ["M9", 128.58, 215.0], ["M9", 128.58, 217.0], ["M9", 122.58, 201.0], ["M9", 122.58, 203.0], ["M9", 122.58, 205.0], ["M9", 122.58, 207.0], ["M9", 122.58, 209.0], ["M9", 122.58, 211.0], ["M9", 122.58, 213.0], ["M9", 122.58, 215.0], ["M9", 122.58, 217.0], ["M9", 116.58, 201.0], ["M9", 116.58, 203.0], ["M9", 116.58, 205.0], ["M9", 116.58, 207.0], ["M9", 116.58, 209.0], ["M9", 116.58, 211.0], ["M9", 116.58, 213.0], ["M9", 116.58, 215.0], ["M9", 116.58, 217.0], ["M9", 158.58, 51.0], ["M9", 158.58, 53.0], ["M9", 158.58, 55.0], ["M9", 158.58, 57.0], ["M9", 158.58, 59.0], ["M9", 158.58, 61.0], ["M9", 158.58, 63.0], ["M9", 158.58, 65.0], ["M9", 158.58, 67.0], ["M9", 152.58, 51.0], ["M9", 152.58, 53.0], ["M9", 152.58, 55.0], ["M9", 152.58, 57.0], ["M9", 152.58, 59.0], ["M9", 152.58, 61.0], ["M9", 152.58, 63.0], ["M9", 152.58, 65.0], ["M9", 152.58, 67.0], ["M9", 146.58, 51.0], ["M9", 146.58, 53.0], ["M9", 146.58, 55.0], ["M9", 146.58, 57.0], ["M9", 146.58, 59.0], ["M9", 146.58, 61.0], ["M9", 146.58, 63.0], ["M9", 146.58, 65.0], ["M9", 146.58, 67.0], ["M9", 158.58, 111.0], ["M9", 158.58, 113.0], ["M9", 158.58, 115.0], ["M9", 158.58, 117.0], ["M9", 158.58, 119.0], ["M9", 158.58, 121.0], ["M9", 158.58, 123.0], ["M9", 158.58, 125.0], ["M9", 158.58, 127.0], ["M9", 152.58, 111.0], ["M9", 152.58, 113.0], ["M9", 152.58, 115.0], ["M9", 152.58, 117.0], ["M9", 152.58, 119.0], ["M9", 152.58, 121.0], ["M9", 152.58, 123.0], ["M9", 152.58, 125.0], ["M9", 152.58, 127.0], ["M9", 146.58, 111.0], ["M9", 146.58, 113.0], ["M9", 146.58, 115.0], ["M9", 146.58, 117.0], ["M9", 146.58, 119.0], ["M9", 146.58, 121.0], ["M9", 146.58, 123.0], ["M9", 146.58, 125.0], ["M9", 146.58, 127.0], ["M9", 158.58, 171.0], ["M9", 158.58, 173.0], ["M9", 158.58, 175.0], ["M9", 158.58, 177.0], ["M9", 158.58, 179.0], ["M9", 158.58, 181.0], ["M9", 158.58, 183.0], ["M9", 158.58, 185.0], ["M9", 158.58, 187.0], ["M9", 152.58, 171.0], ["M9", 152.58, 173.0], ["M9", 152.58, 175.0], ["M9", 152.58, 177.0], ["M9", 152.58, 179.0], ["M9", 152.58, 181.0], ["M9", 152.58, 183.0], ["M9", 152.58, 185.0], ["M9", 152.58, 187.0], ["M9", 146.58, 171.0], ["M9", 146.58, 173.0], ["M9", 146.58, 175.0], ["M9", 146.58, 177.0], ["M9", 146.58, 179.0], ["M9", 146.58, 181.0], ["M9", 146.58, 183.0], ["M9", 146.58, 185.0], ["M9", 146.58, 187.0], ["M9", 158.58, 231.0], ["M9", 158.58, 233.0], ["M9", 158.58, 235.0], ["M9", 158.58, 237.0], ["M9", 158.58, 239.0], ["M9", 158.58, 241.0], ["M9", 158.58, 243.0], ["M9", 158.58, 245.0], ["M9", 158.58, 247.0], ["M9", 152.58, 231.0], ["M9", 152.58, 233.0], ["M9", 152.58, 235.0], ["M9", 152.58, 237.0], ["M9", 152.58, 239.0], ["M9", 152.58, 241.0], ["M9", 152.58, 243.0], ["M9", 152.58, 245.0], ["M9", 152.58, 247.0], ["M9", 146.58, 231.0], ["M9", 146.58, 233.0], ["M9", 146.58, 235.0], ["M9", 146.58, 237.0], ["M9", 146.58, 239.0], ["M9", 146.58, 241.0], ["M9", 146.58, 243.0], ["M9", 146.58, 245.0], ["M9", 146.58, 247.0], ["M9", 188.58, 21.0], ["M9", 188.58, 23.0], ["M9", 188.58, 25.0], ["M9", 188.58, 27.0], ["M9", 188.58, 29.0], ["M9", 188.58, 31.0], ["M9", 188.58, 33.0], ["M9", 188.58, 35.0], ["M9", 188.58, 37.0], ["M9", 182.58, 21.0], ["M9", 182.58, 23.0], ["M9", 182.58, 25.0], ["M9", 182.58, 27.0], ["M9", 182.58, 29.0], ["M9", 182.58, 31.0], ["M9", 182.58, 33.0], ["M9", 182.58, 35.0], ["M9", 182.58, 37.0], ["M9", 176.58, 21.0], ["M9", 176.58, 23.0], ["M9", 176.58, 25.0], ["M9", 176.58, 27.0], ["M9", 176.58, 29.0], ["M9", 176.58, 31.0], ["M9", 176.58, 33.0], ["M9", 176.58, 35.0], ["M9", 176.58, 37.0], ["M9", 188.58, 81.0], ["M9", 188.58, 83.0], ["M9", 188.58, 85.0], ["M9", 188.58, 87.0], ["M9", 188.58, 89.0], ["M9", 188.58, 91.0], ["M9", 188.58, 93.0], ["M9", 188.58, 95.0], ["M9", 188.58, 97.0], ["M9", 182.58, 81.0], ["M9", 182.58, 83.0], ["M9", 182.58, 85.0], ["M9", 182.58, 87.0], ["M9", 182.58, 89.0], ["M9", 182.58, 91.0], ["M9", 182.58, 93.0], ["M9", 182.58, 95.0], ["M9", 182.58, 97.0], ["M9", 176.58, 81.0], ["M9", 176.58, 83.0], ["M9", 176.58, 85.0], ["M9", 176.58, 87.0], ["M9", 176.58, 89.0], ["M9", 176.58, 91.0], ["M9", 176.58, 93.0], ["M9", 176.58, 95.0], ["M9", 176.58, 97.0], ["M9", 188.58, 141.0], ["M9", 188.58, 143.0], ["M9", 188.58, 145.0], ["M9", 188.58, 147.0], ["M9", 188.58, 149.0], ["M9", 188.58, 151.0], ["M9", 188.58, 153.0], ["M9", 188.58, 155.0], ["M9", 188.58, 157.0], ["M9", 182.58, 141.0], ["M9", 182.58, 143.0], ["M9", 182.58, 145.0], ["M9", 182.58, 147.0], ["M9", 182.58, 149.0], ["M9", 182.58, 151.0], ["M9", 182.58, 153.0], ["M9", 182.58, 155.0], ["M9", 182.58, 157.0], ["M9", 176.58, 141.0], ["M9", 176.58, 143.0], ["M9", 176.58, 145.0], ["M9", 176.58, 147.0], ["M9", 176.58, 149.0], ["M9", 176.58, 151.0], ["M9", 176.58, 153.0], ["M9", 176.58, 155.0], ["M9", 176.58, 157.0], ["M9", 188.58, 201.0], ["M9", 188.58, 203.0], ["M9", 188.58, 205.0], ["M9", 188.58, 207.0], ["M9", 188.58, 209.0], ["M9", 188.58, 211.0], ["M9", 188.58, 213.0], ["M9", 188.58, 215.0], ["M9", 188.58, 217.0], ["M9", 182.58, 201.0], ["M9", 182.58, 203.0], ["M9", 182.58, 205.0], ["M9", 182.58, 207.0], ["M9", 182.58, 209.0], ["M9", 182.58, 211.0], ["M9", 182.58, 213.0], ["M9", 182.58, 215.0], ["M9", 182.58, 217.0], ["M9", 176.58, 201.0], ["M9", 176.58, 203.0], ["M9", 176.58, 205.0], ["M9", 176.58, 207.0], ["M9", 176.58, 209.0], ["M9", 176.58, 211.0], ["M9", 176.58, 213.0], ["M9", 176.58, 215.0], ["M9", 176.58, 217.0], ["M9", 218.58, 51.0], ["M9", 218.58, 53.0], ["M9", 218.58, 55.0], ["M9", 218.58, 57.0], ["M9", 218.58, 59.0], ["M9", 218.58, 61.0], ["M9", 218.58, 63.0], ["M9", 218.58, 65.0], ["M9", 218.58, 67.0], ["M9", 212.58, 51.0], ["M9", 212.58, 53.0], ["M9", 212.58, 55.0], ["M9", 212.58, 57.0], ["M9", 212.58, 59.0], ["M9", 212.58, 61.0], ["M9", 212.58, 63.0], ["M9", 212.58, 65.0], ["M9", 212.58, 67.0], ["M9", 206.58, 51.0], ["M9", 206.58, 53.0], ["M9", 206.58, 55.0], ["M9", 206.58, 57.0], ["M9", 206.58, 59.0], ["M9", 206.58, 61.0], ["M9", 206.58, 63.0], ["M9", 206.58, 65.0], ["M9", 206.58, 67.0], ["M9", 218.58, 111.0], ["M9", 218.58, 113.0], ["M9", 218.58, 115.0], ["M9", 218.58, 117.0], ["M9", 218.58, 119.0], ["M9", 218.58, 121.0], ["M9", 218.58, 123.0], ["M9", 218.58, 125.0], ["M9", 218.58, 127.0], ["M9", 212.58, 111.0], ["M9", 212.58, 113.0], ["M9", 212.58, 115.0], ["M9", 212.58, 117.0], ["M9", 212.58, 119.0], ["M9", 212.58, 121.0], ["M9", 212.58, 123.0], ["M9", 212.58, 125.0], ["M9", 212.58, 127.0], ["M9", 206.58, 111.0], ["M9", 206.58, 113.0], ["M9", 206.58, 115.0], ["M9", 206.58, 117.0], ["M9", 206.58, 119.0], ["M9", 206.58, 121.0], ["M9", 206.58, 123.0], ["M9", 206.58, 125.0], ["M9", 206.58, 127.0], ["M9", 218.58, 171.0], ["M9", 218.58, 173.0], ["M9", 218.58, 175.0], ["M9", 218.58, 177.0], ["M9", 218.58, 179.0], ["M9", 218.58, 181.0], ["M9", 218.58, 183.0], ["M9", 218.58, 185.0], ["M9", 218.58, 187.0], ["M9", 212.58, 171.0], ["M9", 212.58, 173.0], ["M9", 212.58, 175.0], ["M9", 212.58, 177.0], ["M9", 212.58, 179.0], ["M9", 212.58, 181.0], ["M9", 212.58, 183.0], ["M9", 212.58, 185.0], ["M9", 212.58, 187.0], ["M9", 206.58, 171.0], ["M9", 206.58, 173.0], ["M9", 206.58, 175.0], ["M9", 206.58, 177.0], ["M9", 206.58, 179.0], ["M9", 206.58, 181.0], ["M9", 206.58, 183.0], ["M9", 206.58, 185.0], ["M9", 206.58, 187.0], ["M9", 218.58, 231.0], ["M9", 218.58, 233.0], ["M9", 218.58, 235.0], ["M9", 218.58, 237.0], ["M9", 218.58, 239.0], ["M9", 218.58, 241.0], ["M9", 218.58, 243.0], ["M9", 218.58, 245.0], ["M9", 218.58, 247.0], ["M9", 212.58, 231.0], ["M9", 212.58, 233.0], ["M9", 212.58, 235.0], ["M9", 212.58, 237.0], ["M9", 212.58, 239.0], ["M9", 212.58, 241.0], ["M9", 212.58, 243.0], ["M9", 212.58, 245.0], ["M9", 212.58, 247.0], ["M9", 206.58, 231.0], ["M9", 206.58, 233.0], ["M9", 206.58, 235.0], ["M9", 206.58, 237.0], ["M9", 206.58, 239.0], ["M9", 206.58, 241.0], ["M9", 206.58, 243.0], ["M9", 206.58, 245.0], ["M9", 206.58, 247.0], ["M9", 248.58, 21.0], ["M9", 248.58, 23.0], ["M9", 248.58, 25.0], ["M9", 248.58, 27.0], ["M9", 248.58, 29.0], ["M9", 248.58, 31.0], ["M9", 248.58, 33.0], ["M9", 248.58, 35.0], ["M9", 248.58, 37.0], ["M9", 242.58, 21.0], ["M9", 242.58, 23.0], ["M9", 242.58, 25.0], ["M9", 242.58, 27.0], ["M9", 242.58, 29.0], ["M9", 242.58, 31.0], ["M9", 242.58, 33.0], ["M9", 242.58, 35.0], ["M9", 242.58, 37.0], ["M9", 236.58, 21.0], ["M9", 236.58, 23.0], ["M9", 236.58, 25.0], ["M9", 236.58, 27.0], ["M9", 236.58, 29.0], ["M9", 236.58, 31.0], ["M9", 236.58, 33.0], ["M9", 236.58, 35.0], ["M9", 236.58, 37.0], ["M9", 248.58, 81.0], ["M9", 248.58, 83.0], ["M9", 248.58, 85.0], ["M9", 248.58, 87.0], ["M9", 248.58, 89.0], ["M9", 248.58, 91.0], ["M9", 248.58, 93.0], ["M9", 248.58, 95.0], ["M9", 248.58, 97.0], ["M9", 242.58, 81.0], ["M9", 242.58, 83.0], ["M9", 242.58, 85.0], ["M9", 242.58, 87.0], ["M9", 242.58, 89.0], ["M9", 242.58, 91.0], ["M9", 242.58, 93.0], ["M9", 242.58, 95.0], ["M9", 242.58, 97.0], ["M9", 236.58, 81.0], ["M9", 236.58, 83.0], ["M9", 236.58, 85.0], ["M9", 236.58, 87.0], ["M9", 236.58, 89.0], ["M9", 236.58, 91.0], ["M9", 236.58, 93.0], ["M9", 236.58, 95.0], ["M9", 236.58, 97.0], ["M9", 248.58, 141.0], ["M9", 248.58, 143.0], ["M9", 248.58, 145.0], ["M9", 248.58, 147.0], ["M9", 248.58, 149.0], ["M9", 248.58, 151.0], ["M9", 248.58, 153.0], ["M9", 248.58, 155.0], ["M9", 248.58, 157.0], ["M9", 242.58, 141.0], ["M9", 242.58, 143.0], ["M9", 242.58, 145.0], ["M9", 242.58, 147.0], ["M9", 242.58, 149.0], ["M9", 242.58, 151.0], ["M9", 242.58, 153.0], ["M9", 242.58, 155.0], ["M9", 242.58, 157.0], ["M9", 236.58, 141.0], ["M9", 236.58, 143.0], ["M9", 236.58, 145.0], ["M9", 236.58, 147.0], ["M9", 236.58, 149.0], ["M9", 236.58, 151.0], ["M9", 236.58, 153.0], ["M9", 236.58, 155.0], ["M9", 236.58, 157.0], ["M9", 248.58, 201.0], ["M9", 248.58, 203.0], ["M9", 248.58, 205.0], ["M9", 248.58, 207.0], ["M9", 248.58, 209.0], ["M9", 248.58, 211.0], ["M9", 248.58, 213.0], ["M9", 248.58, 215.0], ["M9", 248.58, 217.0], ["M9", 242.58, 201.0], ["M9", 242.58, 203.0], ["M9", 242.58, 205.0], ["M9", 242.58, 207.0], ["M9", 242.58, 209.0], ["M9", 242.58, 211.0], ["M9", 242.58, 213.0], ["M9", 242.58, 215.0], ["M9", 242.58, 217.0], ["M9", 236.58, 201.0], ["M9", 236.58, 203.0], ["M9", 236.58, 205.0], ["M9", 236.58, 207.0], ["M9", 236.58, 209.0], ["M9", 236.58, 211.0], ["M9", 236.58, 213.0], ["M9", 236.58, 215.0], ["M9", 236.58, 217.0]]
# end of bump feed points
