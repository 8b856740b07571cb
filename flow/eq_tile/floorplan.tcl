# Floorplan of the tile: keep-outs along the pin edges, then the scan flops

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Strips along the north and south edges are kept for the port buffers, and leave room for the
# wires that climb from 900 pins on M5 down to the cells. They are soft, so that the buffers can
# be legalized into them.
set depth [expr {round($::env(PIN_EDGE_KEEPOUT_UM) * $dbu)}]
foreach {bottom top} [list [$core yMin] [expr {[$core yMin] + $depth}] \
                          [expr {[$core yMax] - $depth}] [$core yMax]] {
  set keepout [odb::dbBlockage_create $block [$core xMin] $bottom [$core xMax] $top]
  $keepout setSoft
}

source [file join [file dirname [info script]] scan_swap.tcl]
