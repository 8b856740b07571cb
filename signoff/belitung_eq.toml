# The block's top level, with the eight tiles as hardened blocks
include = "signoff/belitung_eq.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/belitung_eq/results/asap7/belitung_eq/base/1_2_yosys.v"
def = "build/belitung_eq/results/asap7/belitung_eq/base/6_final.def"
gds = "build/belitung_eq/results/asap7/belitung_eq/base/6_final.gds"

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
lib = { slow = "build/eq_tile/views/eq_tile_ss.lib", typical = "build/eq_tile/views/eq_tile_tt.lib", fast = "build/eq_tile/views/eq_tile_ff.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched during layout"

# Port budgets beyond the specification's: the scan ports in both modes, and the data and
# register ports in shift mode, where they keep their functional budgets. Chain 9 holds the
# register port's flops and shifts on cfg_clk, so it takes the register port's budget.
[[timing.port]]
name = ["scan_in[9]", "scan_out[9]"]
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.45]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["adc_*"]
modes = ["shift"]
input_ns = [0.0, 0.4]

[[timing.port]]
name = ["fec_*"]
modes = ["shift"]
output_ns = [0.0, 0.45]

[[timing.port]]
name = ["cfg_*"]
modes = ["shift"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

# The register port is 32 bits wide, and no writable field lies above bit 23
[[allow]]
what = "unread_input"
names = ["cfg_wdata[24]", "cfg_wdata[25]", "cfg_wdata[26]", "cfg_wdata[27]", "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]"]
reason = "no writable register field lies above bit 23 (ANGLES ends there), and the interface specifies that unused bits are ignored on writes"
