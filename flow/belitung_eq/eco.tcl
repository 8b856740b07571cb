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
