# ECO 2 of the top, run by laypnr: the changed nets' wiring put into the patched database, and
# the result under the name that the final step reads
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_eco2_patch.odb 6_0_eco2_patch.sdc

source $::env(ECO_SPLICE_TCL)

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
