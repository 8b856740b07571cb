# The equalizer tile, hardened once and placed eight times
include = "signoff/eq_tile.limits.toml"
design = "designs/eq_tile.json"
patience = 2

[files]
synth = "build/eq_tile/results/asap7/eq_tile/base/1_2_yosys.v"
def = "build/eq_tile/results/asap7/eq_tile/base/6_final.def"
gds = "build/eq_tile/results/asap7/eq_tile/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/eq_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/eq_tile.shift.sdc"]

# Hand-off views kept in the checkout, against the copies of this build
[[rebuilt]]
committed = "handoff/views/eq_tile.lef"
built = "build/handoff/views/eq_tile.lef"

[[rebuilt]]
committed = "handoff/views/eq_tile_ss.lib"
built = "build/handoff/views/eq_tile_ss.lib"

[[rebuilt]]
committed = "handoff/views/eq_tile_ff.lib"
built = "build/handoff/views/eq_tile_ff.lib"

[[rebuilt]]
committed = "handoff/views/eq_tile_tt.lib"
built = "build/handoff/views/eq_tile_tt.lib"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_up_out*", "scan_dn_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched during layout"

# Port budgets of the tile, derived from the top's trees in the tile's SDC: every port but the
# clock and scan enable is one end of a flop-to-flop crossing between tiles through 10 um of channel
[[timing.port]]
name = ["scan_en"]
input_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["*"]
input_ns = [0.025, 0.54]
output_ns = [-0.017, 0.485]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 3

# Release 2.0's goals that sign-off measures; hold cells, block cells and flat setup are
# checked by scripts/goals.py
# Setup at SS keeps 20 ps after the leakage recovery
[[goal]]
figure = "setup_slack_ns"
min = 0.020

# Leakage at TT at least 20% below release 1.1's 22.994 uW (run 012)
[[goal]]
figure = "leakage_power_mw"
max = 0.018395
