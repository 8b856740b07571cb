# Whole top, south strip and clock tree of the routed top

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / $dbu}]
set die_height [expr {[$die yMax] / $dbu}]
set out $::env(PICTURE_DIR)

proc microns {box} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  lmap edge [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {double($edge) / $dbu}}
}

# Macros by role
set tiles {}
set feed_rams {}
set decision_rams {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "eq_tile"} {
    lappend tiles $inst
  } elseif {$master eq "fakeregfile_128x64"} {
    lappend feed_rams $inst
  } elseif {$master eq "fakeregfile_64x64"} {
    lappend decision_rams $inst
  }
}
if {[llength $tiles] != 8 || [llength $feed_rams] != 16 || [llength $decision_rams] != 8} {
  error "expected 8 tiles and 24 SRAMs, found [llength $tiles], [llength $feed_rams] and [llength $decision_rams]"
}

# Routing in translucent colors, supply nets and pin markers hidden
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Nets/*" visible true
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/Pins" visible true
gui::set_display_controls "Shape Types/Routing/*" visible true
gui::set_display_controls "Misc/Labels" visible true
gui::set_display_controls "Misc/Scale bar" visible true
gui::set_display_controls "Misc/Highlight selected" visible true
set layer_colors {
  M1 #a0a0a0c0 M2 #5080ff40 M3 #ff508040 M4 #50ff8040 M5 #ffd05040 M6 #b070ff40 M7 #50e0e040
  V1 #303030 V2 #303030 V3 #303030 V4 #303030 V5 #303030 V6 #303030
}
foreach {layer color} $layer_colors {
  gui::set_display_controls "Layers/$layer" color $color
}

# Macros outlined by role and named
foreach inst $tiles {
  gui::highlight_inst [$inst getName] 5
}
foreach inst $feed_rams {
  gui::highlight_inst [$inst getName] 6
}
foreach inst $decision_rams {
  gui::highlight_inst [$inst getName] 7
}

proc label_macros {insts pattern text size color {height 0.5}} {
  set names {}
  foreach inst $insts {
    lassign [microns [$inst getBBox]] x0 y0 x1 y1
    regexp $pattern [$inst getName] -> index
    set position [list [expr {($x0 + $x1) / 2}] [expr {$y0 + $height * ($y1 - $y0)}]]
    lappend names [add_label -position $position -size $size -color $color [format $text $index]]
  }
  return $names
}

# Whole top
set title_y [expr {$die_height + 8}]
set resolution [expr {($die_height + 20) / 2000.0}]
set labels [concat \
  [label_macros $tiles {u_tile_(\d+)} "tile %d" 30 white] \
  [label_macros $feed_rams {g_feed_bank\D*(\d+)} "F%d" 12 white] \
  [label_macros $decision_rams {g_dec_bank\D*(\d+)} "D%d" 12 white]]
lappend labels [add_label -position [list [expr {$die_width / 2}] $title_y] -size 16 -color white \
  "belitung_eq, routed: tiles u_tile_0 to 7, F = feeder SRAM g_feed_bank\[n\], D = decision SRAM g_dec_bank\[n\]"]
save_image -resolution $resolution -area [list -4 -4 [expr {$die_width + 4}] [expr {$die_height + 16}]] $out/top.png
foreach label $labels {
  gui::delete_label $label
}

# Small picture for the README
set labels [label_macros $tiles {u_tile_(\d+)} "tile %d" 14 white]
save_image -width 600 -area [list 0 0 $die_width $die_height] $out/top_small.png
foreach label $labels {
  gui::delete_label $label
}

# South strip with a margin of the tiles above it
set strip_top [expr {$die_height}]
foreach inst $tiles {
  set strip_top [expr {min($strip_top, [lindex [microns [$inst getBBox]] 1])}]
}
set area_top [expr {$strip_top + 14}]
set labels [concat \
  [label_macros $tiles {u_tile_(\d+)} "tile %d" 14 white 0.06] \
  [label_macros $feed_rams {g_feed_bank\D*(\d+)} "feed %d" 12 white] \
  [label_macros $decision_rams {g_dec_bank\D*(\d+)} "dec %d" 12 white]]
lappend labels [add_label -position [list [expr {$die_width / 2}] [expr {$strip_top + 10.5}]] -size 16 -color white \
  "South strip of belitung_eq: feeder SRAMs (feed n), decision SRAMs (dec n) and the top's own logic"]
save_image -width 2000 -area [list 0 0 $die_width $area_top] $out/strip.png
foreach label $labels {
  gui::delete_label $label
}

# Clock tree over the dimmed layout: clk by level, cfg_clk whole
gui::clear_highlights -1
source [file join [file dirname [info script]] clock.tcl]
set clock_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set root [clock_root $net]
  if {$root eq "clk"} {
    highlight_clock_net $net [expr {[clock_trunk $net] ? 1 : 4}]
  } elseif {$root eq "cfg_clk"} {
    highlight_clock_net $net 2
  } else {
    error "clock net [$net getName] comes from no clock port"
  }
  incr clock_nets
}
if {$clock_nets == 0} {
  error "no clock nets found"
}

foreach layer [dict keys $layer_colors] {
  gui::set_display_controls "Layers/$layer" color #30303080
}
label_macros $tiles {u_tile_(\d+)} "tile %d" 24 #a0a0a0
foreach inst $tiles {
  lassign [microns [[$inst findITerm clk] getBBox]] x0 y0 x1 y1
  add_label -position [list $x0 [expr {$y1 + 1.5}]] -anchor "bottom left" -size 12 -color white "clk"
}

# The two clock ports sit less than a micron apart, so the lower one is labelled below it
set port_heights {}
foreach port {clk cfg_clk} {
  lappend port_heights [list $port [lindex [microns [[$block findBTerm $port] getBBox]] 1]]
}
foreach pair [lsort -real -index 1 $port_heights] anchor {"top left" "bottom left"} offset {-1 1} {
  lassign $pair port y
  add_label -position [list 1 [expr {$y + $offset}]] -anchor $anchor -size 12 -color white $port
}
add_label -position [list [expr {$die_width / 2}] $title_y] -size 16 -color white \
  "Clock tree of belitung_eq: clk trunk yellow, clk leaves red, cfg_clk cyan (nets, buffers and clock gates)"
save_image -resolution $resolution -area [list -4 -4 [expr {$die_width + 4}] [expr {$die_height + 16}]] $out/top_clock.png

# Control area of the strip with its spare clusters
gui::clear_highlights -1
gui::clear_labels
foreach {layer color} $layer_colors {
  gui::set_display_controls "Layers/$layer" color $color
}
set xs {}
set ys {}
foreach inst [$block getInsts] {
  if {[string match u_control.* [$inst getName]]} {
    lassign [$inst getLocation] x y
    lappend xs [expr {$x / $dbu}]
    lappend ys [expr {$y / $dbu}]
  }
}
if {[llength $xs] < 100} {
  error "found [llength $xs] cells of u_control"
}
set xs [lsort -real $xs]
set ys [lsort -real $ys]
set low [expr {[llength $xs] / 20}]
set high [expr {[llength $xs] - 1 - $low}]
set area [list [expr {[lindex $xs $low] - 6}] [expr {[lindex $ys $low] - 6}] \
               [expr {[lindex $xs $high] + 6}] [expr {[lindex $ys $high] + 10}]]
lassign $area area_x0 area_y0 area_x1 area_y1

set clusters [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^spare_(c\d+)_} [$inst getName] -> cluster]} {
    continue
  }
  gui::highlight_inst [$inst getName] 2
  lassign [microns [$inst getBBox]] x0 y0 x1 y1
  if {$x0 >= $area_x0 && $x1 <= $area_x1 && $y0 >= $area_y0 && $y1 <= $area_y1} {
    dict lappend clusters $cluster [list $x0 $y1]
  }
}
if {![dict size $clusters]} {
  error "no spare cluster in the control area"
}
dict for {cluster corners} $clusters {
  lassign [lindex [lsort -real -index 1 -decreasing $corners] 0] x y
  add_label -position [list $x [expr {$y + 0.8}]] -anchor "bottom left" -size 14 -color white "spare $cluster"
}
add_label -position [list [expr {($area_x0 + $area_x1) / 2}] [expr {$area_y1 - 2}]] -size 16 -color white \
  "Control area of belitung_eq's strip: [dict size $clusters] spare clusters in cyan (12 cells and a tie each)"
save_image -width 2000 -area $area $out/top_spares.png
