# eq_tile, scan shift mode
source /opt/signoff/sdc.tcl

# Shift clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Scan enable is held high for the whole shift
set_case_analysis 1 [get_ports scan_en]

# Ports
set crossing_inputs [delete_from_list [all_inputs -no_clocks] [get_ports scan_en]]
set crossing_outputs [all_outputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 3 $crossing_outputs

# The budgets are those of the functional mode (eq_tile.func.sdc derives them). Hold does not
# depend on the period, and the 10 ns shift period leaves setup more than 8 ns of room.
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 540 $crossing_inputs
set_input_delay {*}$outside -min 25 $crossing_inputs
set_output_delay {*}$outside -max 485 $crossing_outputs
set_output_delay {*}$outside -min -17 $crossing_outputs
