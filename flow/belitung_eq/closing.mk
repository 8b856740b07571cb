# belitung_eq settings from the clock tree on

# Clock tree
# Skew over the whole block, tiles included, must stay under 100 ps, so the tree keeps 50 ps for
# itself and leaves the rest to the tiles' own trees and to routing. Clock wires are priced on M5,
# where the trunks go. The SRAMs join the register tree after it is built.
export CLOCK_WIRE_LAYER = M5
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -max_skew 50
export PRE_CTS_TCL = $(BELITUNG_FLOW)/cts_pre.tcl

# Port budgets count from the mean arrival of the built tree, so the constraints are read again
# before timing is repaired
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(BELITUNG_FLOW)/cts_post.tcl
export CLOCK_TREE_SDC_FILE = $(BELITUNG_ROOT)/constraints/belitung_eq.func.sdc

# ECO on the routed top
export ECO_TCL = $(BELITUNG_FLOW)/eco.tcl

# Hand-off views: the top's abstract, and a timing model at each corner, each written in a session
# with that corner alone. The typical model reads the tile's own typical model, which the tile's
# run writes with the others.
export VIEWS_SDC_FILE = $(BELITUNG_ROOT)/constraints/belitung_eq.func.sdc
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(TILE_DIR)/eq_tile_tt.lib $(RAM_LIBS)
