# The block's top level, with the eight tiles as hardened blocks
include = "signoff/belitung_eq.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/belitung_eq/signoff/synth.v"
def = "build/belitung_eq/signoff/final.def"
gds = "build/belitung_eq/signoff/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/belitung_eq.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/belitung_eq.shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.sv"]

[[macro]]
name = "eq_tile"
lef = "build/eq_tile/views/eq_tile.lef"
gds = "build/eq_tile/views/eq_tile.gds"
lib = { slow = "build/eq_tile/views/eq_tile_ss.lib", fast = "build/eq_tile/views/eq_tile_ff.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched during layout"
