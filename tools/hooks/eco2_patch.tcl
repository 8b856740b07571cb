# ECO 2 of the top, run by laypnr: the change on spare cells in release 2.0's routed database
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_release.odb 6_0_release.sdc

source $::env(ECO_PATCH_TCL)

orfs_write_db $::env(RESULTS_DIR)/6_0_eco2_patch.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_0_eco2_patch.sdc
write_def $::env(ECO_DEF)
