# Figures of one stage in one mode at one corner, by laypnr; lines that start with 'stage:' are
# the summary that flow.mk prints
source /opt/signoff/sdc.tcl
foreach library $::env(CORNER_LIB_FILES) {
  read_liberty $library
}
read_db $::env(RESULTS_DIR)/$::env(STAGE_DATABASE)
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl

set stage [string range $::env(STAGE_DATABASE) 0 0]
set spef $::env(RESULTS_DIR)/[file rootname $::env(STAGE_DATABASE)].spef
if {[file exists $spef]} {
  read_spef $spef
} elseif {$stage >= 5 && $::env(STAGE_DATABASE) ne "5_1_grt.odb"} {
  extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
} else {
  estimate_parasitics -placement
}

# Slack
foreach check {max min} {
  puts "== [expr {$check eq "max" ? "setup" : "hold"}]"
  report_worst_slack -$check -digits 1
  report_tns -$check -digits 1
  report_checks -path_delay $check -group_path_count 5 -format end -digits 1
  report_checks -path_delay $check -fields {fanout capacitance slew} -digits 1
}
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Clock tree
report_clock_skew -digits 1
report_clock_skew -hold -digits 1
report_clock_min_period

# Cells by threshold voltage, without fillers, decaps and taps
set counts [dict create L 0 R 0 SL 0]
set physical 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(FILLER|DECAP|TAPCELL)} $master]} {
    incr physical
    continue
  }
  if {[regexp {_ASAP7_75t_(SL|L|R)$} $master -> flavour]} {
    dict incr counts $flavour
  }
}
set cells [tcl::mathop::+ {*}[dict values $counts]]
report_design_area

puts [format "stage: setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
  [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
set arrivals [dict values [lindex [::clock_arrival::sinks clk] 1]]
puts [format "stage: register clock arrival %.1f to %.1f ps, mean %.1f ps (insertion delay), spread %.1f ps" \
  [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] [mean_clock_arrival clk] \
  [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]]
puts [format "stage: %d cells (%d fill, decap and tap), SLVT %.1f%%, LVT %.1f%%, RVT %.1f%%" \
  $cells $physical [expr {100.0 * [dict get $counts SL] / $cells}] \
  [expr {100.0 * [dict get $counts L] / $cells}] [expr {100.0 * [dict get $counts R] / $cells}]]
