# No top-level signal crosses a tile: M1 to M6 are the tile's own, and M7 is kept for the grid
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "eq_tile"} {
    continue
  }
  set box [$inst getBBox]
  set_global_routing_region_adjustment \
    [lmap edge [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {double($edge) / $dbu}}] \
    -layer M7 -adjustment 1.0
}
