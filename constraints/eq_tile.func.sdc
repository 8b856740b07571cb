# eq_tile, functional mode
source /opt/signoff/sdc.tcl

# Core clock
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Scan enable is held low in function. The flow sets SCAN_EN_FREE to leave it free, so that
# placement and repair also see the shift paths and pad them for hold.
if {![info exists ::env(SCAN_EN_FREE)] || !$::env(SCAN_EN_FREE)} {
  set_case_analysis 0 [get_ports scan_en]
}

# Ports
set crossing_inputs [delete_from_list [all_inputs -no_clocks] [get_ports scan_en]]
set crossing_outputs [all_outputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 3 $crossing_outputs

# Every port but clk and scan_en is one end of a tile crossing: a register in the tile below or
# above, 10 um of channel wire and a register here, with one stage between them. The budgets are
# counted from the mean clock arrival at this tile's registers.
#
# Setup at SS. The driving tile's clock-to-output is about 150 ps (50 ps clock-to-Q of SDFHx1
# with its load and derate, then a buffer and up to 30 um of wire to the pin). The channel wire
# adds under 5 ps. The receiving tile's input path is about 100 ps (buffer and wire to the first
# register, and 27 ps of setup). Port registers of two tiles may be 50 ps apart at SS (up to
# 20 ps between the tiles' mean arrivals, and 30 ps from each register to its tile's mean).
# With 30 ps of uncertainty that is 335 ps of the 1000 ps period. The remaining 665 ps is split
# evenly, which gives the driver 485 ps for its clock-to-output and the receiver 430 ps for its
# input path. The input delay is then 485 + 5 + 50 = 540 ps and the output delay
# 5 + 430 + 50 = 485 ps. The two add up to the period less uncertainty plus wire and skew, so
# two tiles that each meet these budgets also meet the crossing between them.
#
# Hold. The port registers of two adjacent tiles are at most 24 ps apart at FF and 46 ps at SS in
# the top's trees (flat timing, launch early against capture late, with the derates and the
# credit for the shared part of the tree). A tile's earliest clock-to-output is 49 ps at FF and
# 98 ps at SS (clock-to-Q of SDFHx1, an inverter and the output buffer), and its earliest input
# path is 17 ps at FF and 36 ps at SS against 6 to 7 ps of hold. The minimum input delay is the
# smaller of 49 - 24 and 98 - 46, so 25 ps, and the minimum output delay the smaller of
# 17 - 6 - 24 and 36 - 7 - 46, so -17 ps. Each side then meets its budget without padding, and
# the crossing keeps the 10 ps of hold uncertainty after the skew.
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 540 $crossing_inputs
set_input_delay {*}$outside -min 25 $crossing_inputs
set_output_delay {*}$outside -max 485 $crossing_outputs
set_output_delay {*}$outside -min -17 $crossing_outputs

# Scan enable comes up the column channel from the top without a register, through the top's
# own buffer tree, so it is taken to arrive half a period late.
set_input_delay {*}$outside -max 500 [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]
