# Clock wires are priced on the layer of the tree's trunks, not by the platform's average
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
