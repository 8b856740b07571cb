# ECO on the routed top: only the misses that the extracted wires still show

proc routed_figures {when} {
  # The extracted wires count in timing only once they are read back as SPEF
  set spef $::env(RESULTS_DIR)/5_4_eco.spef
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  read_spef $spef
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  set limits [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] \
                    + [sta::max_fanout_violation_count]}]
  puts [format "eco: %s, setup WNS %.1f ps, hold WNS %.1f ps, %d slew, load or fanout misses" \
    $when $setup $hold $limits]
  return [list $setup $hold $limits]
}

# Flat timing reads the column chains' scan inputs, which go straight to the first scan flop of a
# row-0 tile, worse than the top alone does: +4.4 ps of hold at FF on release 2.0's layout (run
# 021). The ECO repairs them, with the ADC inputs, against a minimum input delay of -15 ps, so that
# flat timing keeps the closure's 5 ps; the global route before it stays as it is.
set ::clock_tree_built 1
source $::env(CLOCK_TREE_SDC_FILE)
set_propagated_clock [all_clocks]
set_input_delay {*}$core_edge -min -15 $adc_inputs
set_input_delay {*}$core_edge -min -15 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
# Their scan outputs, fed by the last scan flop of a row-0 tile, read setup about 10 ps worse flat
# than at the top alone (+20.5 ps flat, run 021): the threshold swaps keep their slack against an
# output delay 15 ps larger.
set_output_delay {*}$core_edge -max 465 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]

# Hold is held to the ECO's margin, which allows for sign-off reading the routed top worse
routed_figures "routed"

# Leakage recovery on the extracted wires, ahead of the repairs
source $::env(VT_RECOVERY_TCL)

lassign [routed_figures "after the threshold swaps"] setup hold limits
if {$setup >= 0 && $hold >= $::env(ECO_HOLD_SLACK_MARGIN) && $limits == 0} {
  puts "eco: nothing to mend"
  return
}

# Changed cells only, with the wires of their nets routed again
source $::env(HOLD_REPAIR_TCL)
remove_fillers
global_route -start_incremental
if {$limits > 0} {
  repair_design
}
# Delay cells for hold, as in the earlier repairs
unset_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_L */HB*xp67_ASAP7_75t_R}]
repair_timing -setup -setup_margin 0 -few_cells
repair_timing -hold -hold_margin $::env(ECO_HOLD_SLACK_MARGIN)
detailed_placement
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

routed_figures "after the ECO"
