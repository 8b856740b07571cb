# Row channels keep the crossings' M5 tracks free of the grid
source [file join [file dirname [info script]] plan.tcl]

set block [ord::get_db_block]
set dbu $::plan::dbu
set m5 [[ord::get_db_tech] findLayer M5]
set clearance [expr {round(0.048 * $dbu)}]

# M5 tracks of the tiles' pins. Every pin counts, since the scan chains are stitched later.
set pin_spans {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "eq_tile"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] ne $m5} {
          continue
        }
        set rect [odb::Rect [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        [[$iterm getInst] getTransform] apply $rect
        lappend pin_spans [list [$rect xMin] [$rect xMax]]
      }
    }
  }
}

# Row channels: between the top of row r and the bottom of row r + 1, across the core
set channel_boxes {}
for {set row 0} {$row < $::plan::rows - 1} {incr row} {
  set bottom [expr {round(($::plan::tile_y0 + $row * $::plan::tile_pitch + $::plan::tile_h) * $dbu)}]
  set top [expr {round(($::plan::tile_y0 + ($row + 1) * $::plan::tile_pitch) * $dbu)}]
  lappend channel_boxes [list $bottom $top]
}

# Grid straps and via stacks in a row channel that would stand on a crossing's track are taken out.
# The channel's rails are still fed by the straps between pin groups and in the column channel,
# and its cells are ties and the tiles' clock and scan enable buffers.
set removed 0
set kept 0
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  foreach swire [$net getSWires] {
    set straps {}
    foreach sbox [$swire getWires] {
      if {[$sbox isVia] || [$sbox getTechLayer] ne $m5} {
        continue
      }
      foreach channel $channel_boxes {
        lassign $channel bottom top
        if {[$sbox yMin] >= $bottom && [$sbox yMax] <= $top} {
          set blocked 0
          foreach span $pin_spans {
            lassign $span pin_low pin_high
            if {$pin_high + $clearance > [$sbox xMin] && $pin_low - $clearance < [$sbox xMax]} {
              set blocked 1
              break
            }
          }
          if {$blocked} {
            lappend straps [list [$sbox xMin] [$sbox xMax] $bottom $top]
          } else {
            incr kept
          }
        }
      }
    }
    set doomed {}
    foreach sbox [$swire getWires] {
      foreach strap $straps {
        lassign $strap x_low x_high bottom top
        if {[$sbox xMin] >= $x_low && [$sbox xMax] <= $x_high && [$sbox yMin] >= $bottom && [$sbox yMax] <= $top} {
          lappend doomed $sbox
          break
        }
      }
    }
    foreach sbox $doomed {
      odb::dbSBox_destroy $sbox
      incr removed
    }
  }
}
puts "Channels: $removed strap and via shapes taken off crossing tracks, $kept straps kept in the row channels"
