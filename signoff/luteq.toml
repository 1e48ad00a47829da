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
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops and stitched into chains after the floorplan"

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
