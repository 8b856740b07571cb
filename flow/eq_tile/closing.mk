# eq_tile settings from the clock tree to the hand-off views

# Clock tree
# The tree is built of BUFx12-class cells and priced on M5, where its trunks go. The skew bound
# keeps every port register within 30 ps of the tile's mean arrival, which the port budgets in
# the tile's SDC take for granted.
export CLOCK_WIRE_LAYER = M5
export PRE_CTS_TCL = $(TILE_FLOW)/cts_setup.tcl
export CTS_ARGS = -buf_list {BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L} -root_buf BUFx16f_ASAP7_75t_L \
                  -sink_clustering_enable -repair_clock_nets -max_skew 25
# Port budgets count from the mean arrival of the built tree, so the constraints are read again
# before timing is repaired
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(TILE_FLOW)/cts_repair.tcl
export CLOCK_TREE_SDC_FILE = $(PROJECT)/constraints/eq_tile.func.sdc

# Scan chains reordered by clock leaf, so that shift paths rarely cross a skew
export SCAN_ORDER_TCL = $(PROJECT)/flow/common/scan_order.tcl
export SCAN_ORDER_INPUTS = scan_*_in*
export SCAN_ORDER_OUTPUTS = scan_*_out*
export SCAN_ORDER_CHAINS = 8

# Timing repair at both corners
# Hold is padded to 8 ps at FF. Sign-off reads the tile's hold 1.5 ps worse than the flow does,
# and with 6 ps it read 4.9 ps, under the closure's 5 ps (run 016).
export SETUP_SLACK_MARGIN = 5
export HOLD_SLACK_MARGIN = 8

# Routing
export MIN_CLK_ROUTING_LAYER = M4

# Threshold swaps keep 30 ps of setup slack through every swapped cell in the flow's own figure,
# which reads the tile a few ps worse than sign-off does.
export VT_RECOVERY_TCL = $(PROJECT)/flow/common/vt_recovery.tcl
export VT_RECOVERY_SETUP_MARGIN = 30
# Slew limit while swapping, 90% of the 320 ps that the kit's cells allow
export VT_RECOVERY_SLEW_LIMIT = 288
export VT_CELL_SLEW_LIMIT = 320

# ECO on the routed tile
export ECO_TCL = $(TILE_FLOW)/eco.tcl

# Hand-off views
export VIEWS_SDC_FILE = $(PROJECT)/constraints/eq_tile.func.sdc

# Picture for the README
PICTURE_NAME = tile_layout.png
