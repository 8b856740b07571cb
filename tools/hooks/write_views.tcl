# Hand-off views of a level at one corner, by laypnr: its timing model and, at the slow corner,
# its abstract. Only one corner is loaded, so that each model gets its own clock-to-output.
source /opt/signoff/sdc.tcl
foreach library $::env(CORNER_LIB_FILES) {
  read_liberty $library
}
read_db $::env(RESULTS_DIR)/6_final.odb
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $::env(RESULTS_DIR)/6_final.spef

# Insertion delay that the top's tree balances
set arrivals [dict values [lindex [::clock_arrival::sinks clk] 1]]
puts [format "views: %s insertion delay %.1f ps (mean register arrival), registers %.1f to %.1f ps" \
  [file tail $::env(VIEW_LIB)] [mean_clock_arrival clk] \
  [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# The model carries the tree's own delay; the source latency belongs to the top
set_clock_latency -source 0 [all_clocks]
set name [file rootname [file tail $::env(VIEW_LIB)]]
write_timing_model -library_name $name -cell_name $::env(DESIGN_NAME) $::env(VIEW_LIB)
puts "views: wrote $::env(VIEW_LIB)"
if {$::env(VIEW_LEF) ne ""} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
  puts "views: wrote $::env(VIEW_LEF)"
}
