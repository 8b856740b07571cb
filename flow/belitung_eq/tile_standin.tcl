# Stand-in views of the placed tile, for the top to start before the tile's own views exist
foreach library $::env(CORNER_LIB_FILES) {
  read_liberty $library
}
read_db $::env(TILE_PLACED_ODB)
read_sdc $::env(TILE_VIEW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
write_timing_model -library_name eq_tile_$::env(VIEW_CORNER) $::env(TILE_DIR)/eq_tile_$::env(VIEW_CORNER).lib
if {$::env(VIEW_CORNER) eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $::env(TILE_DIR)/eq_tile.lef
}
