# Placement density and clock tree of the routed tile

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / $dbu}]
set die_height [expr {[$die yMax] / $dbu}]
set out $::env(PICTURE_DIR)
set area [list -1 -1 [expr {$die_width + 12}] [expr {$die_height + 5}]]
set title_position [list [expr {$die_width / 2}] [expr {$die_height + 2.5}]]

# Cells and their density, without routing
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Labels" visible true
gui::set_display_controls "Misc/Scale bar" visible true
gui::set_display_controls "Heat Maps/Placement Density" visible true
gui::set_heatmap Placement GridX 2
gui::set_heatmap Placement GridY 2
gui::set_heatmap Placement ShowLegend 1
gui::set_heatmap Placement rebuild

set title [add_label -position $title_position -size 16 -color white \
  "eq_tile placement density in 2 um squares (share of the square covered by cells)"]
save_image -width 2000 -area $area $out/tile_density.png
gui::delete_label $title
gui::set_display_controls "Heat Maps/Placement Density" visible false

# Clock tree over the dimmed layout
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Nets/*" visible true
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Shape Types/Routing/*" visible true
gui::set_display_controls "Misc/Highlight selected" visible true
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] in {ROUTING CUT}} {
    gui::set_display_controls "Layers/[$layer getName]" color #30303080
  }
}

source [file join [file dirname [info script]] clock.tcl]
set clock_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  if {[clock_root $net] ne "clk"} {
    error "clock net [$net getName] does not come from clk"
  }
  highlight_clock_net $net [expr {[clock_trunk $net] ? 1 : 4}]
  incr clock_nets
}
if {$clock_nets == 0} {
  error "no clock nets found"
}

foreach pin [[$block findBTerm clk] getBPins] {
  set box [lindex [$pin getBoxes] 0]
  set x [expr {([$box xMin] + [$box xMax]) / 2 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2 / $dbu}]
  add_label -position [list [expr {$x + 0.6}] $y] -anchor "left center" -size 14 -color white "clk"
}
add_label -position $title_position -size 16 -color white \
  "eq_tile clock tree: $clock_nets nets of clk, trunk yellow, leaves red (nets, buffers and clock gates)"
save_image -width 2000 -area $area $out/tile_clock.png
