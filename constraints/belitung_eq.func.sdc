# belitung_eq, functional mode (ps, fF)

# Core clock
create_clock -name clk -period 1000 [get_ports clk]

# Register-port clock, asynchronous to clk
create_clock -name cfg_clk -period 10000 [get_ports cfg_clk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# Scan enable is held low in functional mode. The flow sets SCAN_EN_FREE to leave it free, so
# that placement and repair also see the shift paths and pad them for hold.
if {![info exists ::env(SCAN_EN_FREE)] || !$::env(SCAN_EN_FREE)} {
  set_case_analysis 0 [get_ports scan_en]
}

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have typical views only, so they carry 10% instead of 5%
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeregfile_128x64 */fakeregfile_64x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeregfile_128x64 */fakeregfile_64x64}]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set cfg_edge [at_mean_arrival cfg_clk]

# ADC-side bus
set adc_inputs [get_ports {adc_data[*] adc_valid}]
set_input_delay {*}$core_edge -max 400 $adc_inputs
set_input_delay {*}$core_edge -min 0 $adc_inputs

# FEC bus
set fec_outputs [get_ports {fec_data[*] fec_valid}]
set_output_delay {*}$core_edge -max 450 $fec_outputs
set_output_delay {*}$core_edge -min 0 $fec_outputs

# Register port
set cfg_inputs [get_ports {cfg_req cfg_we cfg_addr[*] cfg_wdata[*]}]
set cfg_outputs [get_ports {cfg_ack cfg_rdata[*]}]
set_input_delay {*}$cfg_edge -max 4500 $cfg_inputs
set_input_delay {*}$cfg_edge -min 0 $cfg_inputs
set_output_delay {*}$cfg_edge -max 4500 $cfg_outputs
set_output_delay {*}$cfg_edge -min 0 $cfg_outputs

# Scan chains
# scan_in only reaches scan inputs that scan_en keeps deselected here, but the scan ports keep
# budgets so that no endpoint is left unconstrained. Chains 0 to 8 shift on clk and take the data
# buses' budgets. Chain 9 holds the register port's flops, so it shifts on cfg_clk and takes the
# register port's budgets.
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8]}]
set_input_delay {*}$core_edge -max 400 $core_scan_inputs
set_input_delay {*}$core_edge -min 0 $core_scan_inputs
set_output_delay {*}$core_edge -max 450 $core_scan_outputs
set_output_delay {*}$core_edge -min 0 $core_scan_outputs
set_input_delay {*}$cfg_edge -max 4500 [get_ports {scan_in[9]}]
set_input_delay {*}$cfg_edge -min 0 [get_ports {scan_in[9]}]
set_output_delay {*}$cfg_edge -max 4500 [get_ports {scan_out[9]}]
set_output_delay {*}$cfg_edge -min 0 [get_ports {scan_out[9]}]

# Resets
# rst_n asserts asynchronously at the core reset synchronizer and is released through it, so it has
# no timing to clk. We bound it to one core period to keep the pin close to both synchronizer stages.
set_max_delay 1000 -from [get_ports rst_n] -ignore_clock_latency
set_false_path -hold -from [get_ports rst_n]

# cfg_rst_n does the same at the register-port synchronizer, with the same bound.
set_max_delay 1000 -from [get_ports cfg_rst_n] -ignore_clock_latency
set_false_path -hold -from [get_ports cfg_rst_n]

# Clock crossings
# Register fields, the commit request and the snapshot request reach clk through the commit and
# snapshot handshakes, which hold the data until two synchronizer stages have seen the request. One
# core period keeps every bit of a field inside that window. Hold has no meaning between the
# unrelated clocks.
set_max_delay 1000 -from [get_clocks cfg_clk] -to [get_clocks clk] -ignore_clock_latency
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks clk]

# Acknowledges and status snapshots reach cfg_clk the same way, held until the register side has
# synchronized the acknowledge, so they get the same bound and no hold check.
set_max_delay 1000 -from [get_clocks clk] -to [get_clocks cfg_clk] -ignore_clock_latency
set_false_path -hold -from [get_clocks clk] -to [get_clocks cfg_clk]
