# belitung_eq: the top level, with the eight tiles hardened
kind = "block"
kit = "asap7"
cells = 30000

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["cfg_clk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["clk", "cfg_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

[[timing.port]]
name = ["adc_*"]
modes = ["func"]
input_ns = [0.0, 0.4]

[[timing.port]]
name = ["fec_*"]
modes = ["func"]
output_ns = [0.0, 0.45]

[[timing.port]]
name = ["cfg_*"]
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeregfile_128x64 = 3.0
macro_mw.fakeregfile_64x64 = 3.0

[[goal]]
figure = "bench_triples_per_kcycle"
min = 23000

# Outline that the tile's 56% starting utilization gives, with channels of at most 10 um and the
# south strip: 228.312 x 368.280 um (84,083 um2), fixed at RTL freeze
[[goal]]
figure = "die_area_um2"
max = 84100
