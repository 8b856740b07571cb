# Settings of a small placed block for the floorplan check
export PINS_SOUTH =
export PIN_PAIRS = scan_up_out:scan_up_in scan_dn_in:scan_dn_out
export PINS_EAST = clk scan_en
export PIN_LAYER_SOUTH_NORTH = M5
export PIN_LAYER_EAST = M4
export PIN_EDGE_KEEPOUT_UM = 1.08
export SCAN_CHAINS_UP = scan_up_in:scan_up_out
export SCAN_CHAINS_DOWN = scan_dn_in:scan_dn_out
export SCAN_ENABLE = scan_en
export MAX_UTILIZATION = 66
export MAX_ROUTING_LAYER = M6
