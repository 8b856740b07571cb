# ECO on the routed tile: the setup, hold and slew misses that the extracted wires still show

proc eco_figures {when} {
  # Timing sees the extracted wires only once they are read back as SPEF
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

# Hold is held to the flow's margin here too, since flat timing reads it a few ps worse
eco_figures "routed"

# Leakage recovery on the extracted wires, ahead of the repairs
source $::env(VT_RECOVERY_TCL)

lassign [eco_figures "after the threshold swaps"] setup hold limits
if {$setup >= 0 && $hold >= $::env(HOLD_SLACK_MARGIN) && $limits == 0} {
  puts "eco: nothing to mend"
  return
}

# Cells change only where they must, and the wires of the nets they touch are routed again
source $::env(HOLD_REPAIR_TCL)
remove_fillers
global_route -start_incremental
if {$limits > 0} {
  repair_design
}
repair_timing -setup -setup_margin 0 -few_cells
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

eco_figures "after the ECO"
