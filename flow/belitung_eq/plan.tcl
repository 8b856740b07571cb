# Floorplan geometry of belitung_eq, shared by the floorplan, macro, pin and grid hooks

namespace eval ::plan {
  variable dbu [[ord::get_db_tech] getDbUnitsPerMicron]

  proc master {name} {
    set found [[ord::get_db] findMaster $name]
    if {$found eq "NULL"} {
      error "plan: no master $name is loaded"
    }
    return $found
  }

  proc size {name} {
    variable dbu
    set cell [master $name]
    return [list [expr {double([$cell getWidth]) / $dbu}] [expr {double([$cell getHeight]) / $dbu}]]
  }

  proc floor_to {value step} {
    return [expr {floor($value / $step + 1e-6) * $step}]
  }

  proc ceil_to {value step} {
    return [expr {ceil($value / $step - 1e-6) * $step}]
  }

  proc on_grid {value step offset} {
    set rest [expr {fmod($value - $offset, $step)}]
    return [expr {$rest < 1e-6 || $step - $rest < 1e-6}]
  }

  # Centre x of a master's first pin on a layer, in um from its origin
  proc pin_x {name layer} {
    variable dbu
    foreach term [[master $name] getMTerms] {
      if {[$term getSigType] ne "SIGNAL"} {
        continue
      }
      foreach pin [$term getMPins] {
        foreach box [$pin getGeometry] {
          if {[[$box getTechLayer] getName] eq $layer} {
            return [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
          }
        }
      }
    }
    error "plan: $name has no pin on $layer"
  }

  # Parts
  lassign [size eq_tile] tile_w tile_h
  lassign [size fakeregfile_128x64] feed_ram_w feed_ram_h
  lassign [size fakeregfile_64x64] dec_ram_w dec_ram_h
  variable ram_w [expr {max($feed_ram_w, $dec_ram_w)}]
  variable ram_h [expr {max($feed_ram_h, $dec_ram_h)}]

  # Grids of the kit
  variable site_w 0.054
  variable row_h 0.270
  variable m4_pitch 0.048
  variable m4_offset 0.012
  variable m5_pitch 0.048
  variable m5_offset 0.012

  # Channels between tiles, between the columns, above the strip and above row 3
  # Tile rows stand on a grid of whole cell rows and whole M4 tracks (2.16 um), so that the
  # tiles' clock and scan enable pins lie on the top's M4 tracks. With 0.27 um alone every other
  # row of tiles had its M4 pins half a track off, and the router found no access to them.
  variable channel_max 10.0
  variable tile_step [expr {8 * $row_h}]

  # The channels between tile rows hold only ties, the tiles' clock and scan enable buffers and
  # straight crossings, so the rows stand at the least pitch that leaves them 4.5 um. The height
  # that this frees goes to the gap between the SRAM rows.
  variable row_channel_max 4.6
  variable tile_pitch [floor_to [expr {$tile_h + $row_channel_max}] $tile_step]
  variable channel_y [expr {$tile_pitch - $tile_h}]

  # Strip bands, south to north: I/O and bank write registers, two SRAM rows, lane registers.
  # Each band holds its registers at about 40% density; the pin channels and the channel above
  # the strip take the rest of the strip's logic. Over an SRAM only M6 runs east-west, and the
  # nets that cross the inner pairs asked up to 1.6 times its capacity there, so the gap between
  # the SRAM rows is a band of its own, with every layer, for that traffic and its logic.
  variable pin_band 8.10
  variable ram_gap 24.72
  variable lane_band 8.10

  # Core origin: whole sites from the die edge, with the west tiles' lane pins on M5 tracks
  variable margin 1.0
  variable tile_pin [pin_x eq_tile M5]
  variable core_lx [ceil_to $margin $site_w]
  while {![on_grid [expr {$core_lx + $tile_pin}] $m5_pitch $m5_offset]} {
    set core_lx [expr {$core_lx + $site_w}]
  }
  variable core_ly [ceil_to $margin $row_h]

  # Column channel: the widest one up to 10 um that puts the mirrored east tiles' pins on the
  # same tracks as the west tiles' pins
  variable channel_x [floor_to $channel_max $site_w]
  while {![on_grid [expr {$core_lx + 2 * $tile_w + $channel_x - $tile_pin}] $m5_pitch $m5_offset]} {
    set channel_x [expr {$channel_x - $site_w}]
  }
  variable core_w [expr {2 * $tile_w + $channel_x}]
  variable west_x $core_lx
  variable east_x [expr {$core_lx + $tile_w + $channel_x}]

  # SRAM rows: bottoms on whole rows and on the M4 pin tracks
  proc ram_y {low} {
    variable row_h
    variable m4_pitch
    set y [ceil_to $low $row_h]
    while {![on_grid $y $m4_pitch 0.0]} {
      set y [expr {$y + $row_h}]
    }
    return $y
  }
  variable ram_y0 [ram_y [expr {$core_ly + $pin_band}]]
  variable ram_y1 [ram_y [expr {$ram_y0 + $ram_h + $ram_gap}]]
  variable strip_top [expr {[ceil_to [expr {$ram_y1 + $ram_h + $lane_band + $channel_y}] $tile_step] - $channel_y}]
  variable strip_h [expr {$strip_top - $core_ly}]

  # Tile rows: row r of both columns
  variable rows 4
  variable tile_y0 [expr {$strip_top + $channel_y}]
  variable core_uy [expr {$tile_y0 + $rows * $tile_pitch}]
  variable core_ux [expr {$core_lx + $core_w}]
  variable die_w [expr {$core_ux + $core_lx}]
  variable die_h [expr {$core_uy + $core_ly}]

  # SRAM pair columns: six equal columns across the core, feeder banks in the west four and
  # decision banks in the east two. Each pair puts its pin edges on a shared channel.
  variable pair_columns 6
  variable feed_columns 4
  variable pair_pitch [floor_to [expr {$core_w / $pair_columns}] $site_w]
  variable pin_channel [expr {$pair_pitch - 2 * $ram_w}]

  # Bumps above the block: each rail on a square array, the ground array offset from the supply
  # array by half a pitch in both directions. The two arrays together are centred on the die, with
  # the outermost bumps at least the margin inside its edges, so that each rail has a column near
  # one of the east and west edges, where the SRAM pairs draw most.
  variable bump_pitch 40.0
  variable bump_margin 4.0

  proc bumps {net} {
    variable bump_pitch
    variable bump_margin
    variable die_w
    variable die_h
    set step [expr {$bump_pitch / 2}]
    set columns [expr {int(floor(($die_w - 2 * $bump_margin) / $step)) + 1}]
    set rows [expr {int(floor(($die_h - 2 * $bump_margin) / $step)) + 1}]
    set x0 [expr {($die_w - ($columns - 1) * $step) / 2}]
    set y0 [expr {($die_h - ($rows - 1) * $step) / 2}]
    set first [expr {$net eq "VDD" ? 0 : 1}]
    set points {}
    for {set i $first} {$i < $columns} {incr i 2} {
      for {set j $first} {$j < $rows} {incr j 2} {
        lappend points [list [expr {$x0 + $i * $step}] [expr {$y0 + $j * $step}]]
      }
    }
    return $points
  }

  # Nets between two tiles, which cross a channel from pin to pin
  proc crossing_nets {} {
    set nets {}
    foreach net [[ord::get_db_block] getNets] {
      set iterms [$net getITerms]
      if {[llength $iterms] != 2 || [llength [$net getBTerms]] != 0} {
        continue
      }
      if {[lmap iterm $iterms {[[$iterm getInst] getMaster] getName}] eq {eq_tile eq_tile}} {
        lappend nets $net
      }
    }
    return $nets
  }
}
