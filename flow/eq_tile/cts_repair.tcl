# Timing repair against the built tree

source $::env(SCAN_ORDER_TCL)

# The port budgets count from the tree's mean arrival, which the constraints find only once the
# tree is marked as built
set ::clock_tree_built 1
source $::env(CLOCK_TREE_SDC_FILE)
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
estimate_parasitics -placement

source $::env(HOLD_REPAIR_TCL)
repair_timing_helper
detailed_placement
check_placement -verbose
