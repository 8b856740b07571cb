# ECO 2 of the top: release 2.0's routed top with a commit behind a ready waiting shadow replacing
# it, made on the release's spare cells in metal only. The copy of the checkout with the change's
# patches stands in build/eco2/tree; its RTL, bench and synthesis are the design here.
include = ["signoff/belitung_eq.limits.toml", "signoff/belitung_eq.bumps.toml"]
design = "build/eco2/design.json"
patience = 3

[files]
synth = "build/eco2/tree/build/belitung_eq/results/asap7/belitung_eq/base/1_2_yosys.v"
def = "build/belitung_eq/results/asap7/belitung_eq/eco2/6_final.def"
gds = "build/belitung_eq/results/asap7/belitung_eq/eco2/6_final.gds"

# Every cell of release 2.0 keeps its master and place, fill included, and M5 and up with their
# vias (V4 and up) stay as they are: the change costs the masks of M1 to M4 and V1 to V3 at most
[frozen]
start = "build/belitung_eq/results/asap7/belitung_eq/base/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "base_layers"]
layers = ["V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9", "Pad"]
reason = "ECO 2 wires seven spare cells of release 2.0 into the commit logic and routes only the nets whose pins change on M2 to M4, with every other wire held"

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

# Hand-off views of the ECO's top kept in the checkout, against the copies of this build
[[rebuilt]]
committed = "handoff/eco2/views/belitung_eq.lef"
built = "build/handoff-eco2/views/belitung_eq.lef"

[[rebuilt]]
committed = "handoff/eco2/views/belitung_eq_ss.lib"
built = "build/handoff-eco2/views/belitung_eq_ss.lib"

[[rebuilt]]
committed = "handoff/eco2/views/belitung_eq_ff.lib"
built = "build/handoff-eco2/views/belitung_eq_ff.lib"

[[rebuilt]]
committed = "handoff/eco2/views/belitung_eq_tt.lib"
built = "build/handoff-eco2/views/belitung_eq_tt.lib"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the two chains of the top's own flops stitched during layout; the column chains through the tiles stand in the RTL"

# Clock-domain crossings: the two resets, the commit and snapshot handshakes, and the data that
# each handshake holds still while the other domain copies it
[[crossing]]
scheme = "reset"
from = ["rst_n"]
reason = "core reset, asserted asynchronously into a two-flop synchronizer on clk and released on its edge"

[[crossing]]
scheme = "reset"
from = ["cfg_rst_n"]
reason = "register reset, asserted asynchronously into a two-flop synchronizer on cfg_clk and released on its edge"

[[crossing]]
scheme = "synchroniser"
from = ["u_control.u_reg_file.commit_request", "u_control.u_core_shadow.commit_acknowledge", "u_control.u_reg_file.snapshot_request", "u_control.snapshot_acknowledge"]
reason = "four-phase request and acknowledge of the commit and the status snapshot, each through two flops in the receiving domain"

[[crossing]]
scheme = "qualified"
from = ["u_control.u_reg_file.g_tap_stream[*].g_tap[*].tap", "u_control.u_reg_file.g_table[*].entry", "u_control.u_reg_file.step_rot", "u_control.u_reg_file.step_ffe", "u_control.u_reg_file.rot_en", "u_control.u_reg_file.ffe_en", "u_control.u_reg_file.angles"]
to = ["u_control.u_core_shadow.shadow_*"]
reason = "staging fields, which the register port holds from the commit request until the acknowledge returns; the core shadow copies them through a clock gate enabled by the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_control.snap_*"]
to = ["u_control.u_reg_file.cfg_rdata"]
reason = "status snapshot, copied once for each request and held until the next; the register port loads it while the synchronized acknowledge is high"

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

# Code that no input reaches
[[coverage.exclude]]
module = "eq_adapt_engine"
text = ["phase <= event_stall ? WAITING : SENDING;", "WAITING: begin", "if (wait_release) begin"]
reason = "a release always finds its candidate ready, so the engine never waits: the candidate starts in the cycle after the previous block event and needs 9 of the 11 cycles, its block's sums are back before then (D is derived for that), and a commit whose matrix job delays it has its matrix and table ready by the next event, which then takes the commit; the RTL asserts that no event stalls"

[[coverage.exclude]]
module = "eq_adapt_engine"
text = ["default: begin"]
reason = "phase codes 5 to 7 are never assigned"

[[coverage.exclude]]
module = "eq_output_sequencer"
text = ["word[i] = zero_delay[1][i] ? '0"]
reason = "an overflow only ever drops a block whose number is a multiple of 3, and such a block starts on an FEC word boundary, so no last word shares units with it: at a full buffer no slot is idle, one block is released in every 11 cycles, and the input gains on the releases only between blocks 3j+2 and 3j+3, whose words are 10 input cycles apart"

# Release 2.0's goal that sign-off measures; hold cells, block cells, leakage of the top's own
# cells (sign-off's figure holds the SRAMs' models) and flat setup are checked by scripts/goals.py
# Setup at SS keeps 20 ps after the leakage recovery
[[goal]]
figure = "setup_slack_ns"
min = 0.020

# ECO 2's own targets: no cell added, removed, resized or moved, and no net rerouted but the 20
# whose pins the change alters (7 new outputs, 9 release nets that gain a spare input or a moved
# pin or lose one, and the tie nets of the 4 clusters used)
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 20
