# ECO 1 of the top, run by laypnr: the routed database of release 1.1, the ECO's script, and the
# result under the name that the final step reads
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_release.odb 6_0_release.sdc
set_propagated_clock [all_clocks]

source $::env(ECO1_TCL)

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
