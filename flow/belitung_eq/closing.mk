# belitung_eq settings from the clock tree on

# Clock tree
# The tree builder spends the skew that it is allowed on setup, and every picosecond of it comes
# back as hold padding at the fast corner. Release 1.1 allowed 50 ps and padded 3,328 paths, so the
# bound is 15 ps. Clock wires are priced on M5, where the trunks go. The SRAMs and the ADC capture
# registers join the tree after it is built.
export CLOCK_WIRE_LAYER = M5
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -max_skew 15
export PRE_CTS_TCL = $(BELITUNG_FLOW)/cts_pre.tcl

# Port budgets count from the mean arrival of the built tree, so the constraints are read again
# before timing is repaired
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(BELITUNG_FLOW)/cts_post.tcl
export CLOCK_TREE_SDC_FILE = $(BELITUNG_ROOT)/constraints/belitung_eq.func.sdc

# The two chains of the top's own flops are reordered by clock leaf, so that shift paths rarely
# cross a skew. The eight column chains pass through the tiles and keep their order.
export SCAN_ORDER_TCL = $(BELITUNG_ROOT)/flow/common/scan_order.tcl
export SCAN_ORDER_INPUTS = scan_in*
export SCAN_ORDER_OUTPUTS = scan_out*
export SCAN_ORDER_CHAINS = 2

# Hold is repaired to 5 ps at FF, the closure's margin at each level, and to 9 ps in the ECO on the
# routed top, since sign-off read its hold 2.7 ps worse than the flow (3.4 ps against 6.1, run 016)
export HOLD_SLACK_MARGIN = 5
export ECO_HOLD_SLACK_MARGIN = 9

# ECO on the routed top, with threshold swaps that keep 30 ps of setup slack through every
# swapped cell
export VT_RECOVERY_TCL = $(BELITUNG_ROOT)/flow/common/vt_recovery.tcl
export VT_RECOVERY_SETUP_MARGIN = 30
# Slew limit while swapping, 90% of the 320 ps that the kit's cells allow
export VT_RECOVERY_SLEW_LIMIT = 288
export VT_CELL_SLEW_LIMIT = 320
export ECO_TCL = $(BELITUNG_FLOW)/eco.tcl

# Hand-off views: the top's abstract, and a timing model at each corner, each written in a session
# with that corner alone. The typical model reads the tile's own typical model, which the tile's
# run writes with the others.
export VIEWS_SDC_FILE = $(BELITUNG_ROOT)/constraints/belitung_eq.func.sdc
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(TILE_DIR)/eq_tile_tt.lib $(RAM_LIBS)
