# Share of each layer's tracks kept back from global routing for pin access and vias. M2 and M3
# carry the cells' pin access, M4 and M5 the via stacks down to them, and M6 and M7 only pass
# over, so the share falls with height.
set_global_routing_layer_adjustment M2 0.25
set_global_routing_layer_adjustment M3 0.25
set_global_routing_layer_adjustment M4 0.15
set_global_routing_layer_adjustment M5 0.15
set_global_routing_layer_adjustment M6 0.10
set_global_routing_layer_adjustment M7 0.10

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

# Delay cells for the repairs after global routing, as after the tree
unset_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_L */HB*xp67_ASAP7_75t_R}]
source $::env(HOLD_REPAIR_TCL)
