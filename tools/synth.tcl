# Synthesis of one level from its RTL, run by gatesyn with the flow's variables in the environment

# Libraries and layout views
foreach library $::env(SYNTH_LIBS) {
  read_liberty $library
}
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
set_dont_use $::env(DONT_USE_CELLS)
set_tie_cells -per_port
set_thread_count $::env(NUM_CORES)

# Registers stay as written, in the polarity of the RTL, so that sign-off's register checks and the
# equivalence proof can pair them by name
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Modules stay as groups of cells, so that cells can be counted by unit; logic is still optimised
# across their borders
set_keep_hierarchy -all -across

# Design and constraints; hardened blocks below the level stay instances of their own views
set blackboxes {}
foreach module $::env(SYNTH_BLACKBOXES) {
  lappend blackboxes -blackbox $module
}
# Bits of unpacked arrays are counted over the array, as sign-off's reader of the RTL names them;
# named by element, the rows of a one-bit array came out reversed against it
read_rtl -top $::env(DESIGN_NAME) -arrays bits {*}$blackboxes {*}$::env(VERILOG_FILES)
read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

# Synthesis times late paths 5% slower than layout does, for the clock tree and wires to come
set_timing_derate -late 1.10 -cell_delay

synthesize -effort high -stages $::env(SYNTH_STAGES)

report_results > $::env(SYNTH_REPORTS)/synth_results.txt
report_estimate > $::env(SYNTH_REPORTS)/synth_estimate.txt
report_cell_usage > $::env(SYNTH_REPORTS)/synth_stat.txt
write_register_record -flat $::env(SYNTH_REPORTS)/synth_registers.tsv
write_netlist -flat -paths $::env(SYNTH_NETLIST)
