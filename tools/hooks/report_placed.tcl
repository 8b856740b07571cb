# Timing of the placed design in one mode at one corner, as sign-off reads it, by laypnr
foreach library $::env(CORNER_LIB_FILES) {
  read_liberty $library
}
read_db $::env(RESULTS_DIR)/3_place.odb
read_sdc $::env(MODE_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

foreach check {max min} {
  puts "== [expr {$check eq "max" ? "setup" : "hold"}]"
  report_worst_slack -$check -digits 1
  report_tns -$check -digits 1
  report_checks -path_delay $check -group_path_count 5 -format end -digits 1
  report_checks -path_delay $check -fields {fanout capacitance slew} -digits 1
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
