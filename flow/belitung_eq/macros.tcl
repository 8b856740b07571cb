# Tiles and SRAMs
source [file join [file dirname [info script]] plan.tcl]

# Instances of the given masters, in the dictionary order of their names
proc instances_of {masters} {
  set block [ord::get_db_block]
  set names {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $masters} {
      lappend names [$inst getName]
    }
  }
  return [lmap name [lsort -dictionary $names] {$block findInst $name}]
}

proc put {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

# Tiles: tile k sits in column k / 4 and row k mod 4, and the east column is mirrored so that
# both columns turn their clock pins to the channel between them
set tiles [instances_of eq_tile]
if {[llength $tiles] != 2 * $::plan::rows} {
  error "macros: expected [expr {2 * $::plan::rows}] tiles, found [llength $tiles]"
}
foreach tile $tiles {
  if {![regexp {(\d+)$} [$tile getName] -> index]} {
    error "macros: tile [$tile getName] has no index"
  }
  set column [expr {$index / $::plan::rows}]
  set row [expr {$index % $::plan::rows}]
  set y [expr {$::plan::tile_y0 + $row * $::plan::tile_pitch}]
  if {$column == 0} {
    put $tile $::plan::west_x $y R0
  } else {
    put $tile $::plan::east_x $y MY
  }
}

# SRAM pairs: the west SRAM of a pair is mirrored, so that both pin edges face the pair's channel.
# Feeder banks fill the western pair columns and decision banks the eastern ones, lower row first.
proc place_pairs {rams first_column columns} {
  set slot 0
  foreach ram $rams {
    set column [expr {$first_column + ($slot / 2) % $columns}]
    set row [expr {$slot / (2 * $columns)}]
    set y [expr {$row == 0 ? $::plan::ram_y0 : $::plan::ram_y1}]
    set left [expr {$::plan::core_lx + $column * $::plan::pair_pitch}]
    if {$slot % 2 == 0} {
      put $ram $left $y MY
    } else {
      put $ram [expr {$left + $::plan::pair_pitch - [[$ram getMaster] getWidth] / double($::plan::dbu)}] $y R0
    }
    incr slot
  }
}

set feed_rams [instances_of fakeregfile_128x64]
set dec_rams [instances_of fakeregfile_64x64]
set feed_columns $::plan::feed_columns
set dec_columns [expr {$::plan::pair_columns - $feed_columns}]
if {[llength $feed_rams] != 4 * $feed_columns || [llength $dec_rams] != 4 * $dec_columns} {
  error "macros: expected [expr {4 * $feed_columns}] feeder and [expr {4 * $dec_columns}] decision SRAMs"
}
place_pairs $feed_rams 0 $feed_columns
place_pairs $dec_rams $feed_columns $dec_columns

# Channels
# Left open, the placer filled the channels between the tiles with control logic drawn to the
# broadcast pins, and the router then crossed the tiles on M7 and could not leave the column
# channel. Soft blockages keep global placement out of the column channel and of the channels
# above rows 0 to 3, and still let the tiles' clock and scan enable buffers legalize there. The
# ties in these channels are fixed before the timing-driven placement.
proc soft_blockage {x_low y_low x_high y_high} {
  set dbu $::plan::dbu
  set blockage [odb::dbBlockage_create [ord::get_db_block] [expr {round($x_low * $dbu)}] \
    [expr {round($y_low * $dbu)}] [expr {round($x_high * $dbu)}] [expr {round($y_high * $dbu)}]]
  $blockage setSoft
}

soft_blockage [expr {$::plan::west_x + $::plan::tile_w}] $::plan::strip_top $::plan::east_x $::plan::core_uy
for {set row 0} {$row < $::plan::rows} {incr row} {
  set bottom [expr {$::plan::tile_y0 + $row * $::plan::tile_pitch + $::plan::tile_h}]
  soft_blockage $::plan::core_lx $bottom $::plan::core_ux [expr {$bottom + $::plan::channel_y}]
}

# Pin escapes of the SRAMs: each SRAM has its pins on one edge only, all on M4, and every net to
# them leaves through the halo beside that edge. With logic placed right at the halo, the M3
# tracks beside the ends of the pin edge and the tracks over the macro next to it held the global
# route's only overflow in run 018 (one track on each of two edges by F14's pin edge). A soft
# placement blockage outside the halo of each pin edge, the height of the macro and its halo,
# keeps global placement off those tracks and leaves them to the pin escapes. It is soft because
# the rows' end caps stand in it, and repair buffers may still be legalized there.
set pin_escape_depth 2.16
proc pin_edge_blockage {inst depth} {
  set dbu $::plan::dbu
  set halo [expr {round(1.08 * $dbu)}]
  set box [$inst getBBox]
  set centre [expr {([$box xMin] + [$box xMax]) / 2}]
  set west 0
  set east 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    set pin [$iterm getBBox]
    if {[$pin xMin] + [$pin xMax] < 2 * $centre} {
      incr west
    } else {
      incr east
    }
  }
  if {($west > 0) == ($east > 0)} {
    error "macros: [$inst getName] has signal pins on both edges or none ($west west, $east east)"
  }
  set depth [expr {round($depth * $dbu)}]
  if {$west} {
    set x_high [expr {[$box xMin] - $halo}]
    set x_low [expr {$x_high - $depth}]
  } else {
    set x_low [expr {[$box xMax] + $halo}]
    set x_high [expr {$x_low + $depth}]
  }
  set blockage [odb::dbBlockage_create [ord::get_db_block] $x_low [expr {[$box yMin] - $halo}] \
    $x_high [expr {[$box yMax] + $halo}]]
  $blockage setSoft
}
foreach ram [concat $feed_rams $dec_rams] {
  pin_edge_blockage $ram $pin_escape_depth
}
puts "macros: [llength [concat $feed_rams $dec_rams]] soft pin-edge blockages of $pin_escape_depth um beside the SRAMs' halos"
