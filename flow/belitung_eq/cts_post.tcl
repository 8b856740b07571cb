# SRAMs on the register tree, then timing repair against the port budgets of the built tree

set block [ord::get_db_block]

# Clock nets that end at registers and reach their root through buffers alone, with the location
# of their driver
proc ungated_root {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|INV|CKINV|HB)} [[$driver getMaster] getName]]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

set leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver ""
  set registers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[[$iterm getMTerm] getName] eq "CLK" && [regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} {
      incr registers
    }
  }
  if {$driver eq "" || $registers == 0 || ![regexp {^BUF} [[$driver getMaster] getName]]} {
    continue
  }
  if {[ungated_root $net] ne "clk"} {
    continue
  }
  lassign [$driver getLocation] x y
  lappend leaves [list $x $y $driver]
}
if {![llength $leaves]} {
  utl::error FLW 951 "Clock tree: no buffered leaf of clk for the SRAMs"
}

# Each SRAM clock pin gets a copy of the nearest leaf buffer, fed from that leaf's input, so that
# it is clocked with the leaf's registers. A pin takes 25 fF, too much to share a leaf.
set dbu [$block getDbUnitsPerMicron]
set index 0
foreach item $::ram_clock_pins {
  lassign $item inst pin old_net
  set box [[$inst findITerm $pin] getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  set best_distance 0
  foreach leaf $leaves {
    lassign $leaf x y driver
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $driver
      set best_distance $distance
    }
  }
  # A cell and a net of one name are one declaration too many in the written netlist
  set buffer [odb::dbInst_create $block [$best getMaster] "ram_clock_buffer_$index"]
  set net [odb::dbNet_create $block "ram_clock_$index"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$best findITerm A] getNet]
  [$buffer findITerm Y] connect $net
  [$inst findITerm $pin] connect $net

  # Beside the pin, on the pin's side of the SRAM
  set macro [$inst getBBox]
  if {$pin_x < ([$macro xMin] + [$macro xMax]) / 2} {
    set x [expr {[$macro xMin] - 2 * $dbu}]
  } else {
    set x [expr {[$macro xMax] + $dbu}]
  }
  $buffer setLocation $x $pin_y
  $buffer setPlacementStatus PLACED
  incr index
}
utl::info FLW 952 "Clock tree: $index SRAM clock pins on copies of the nearest of [llength $leaves] register leaves of clk"

# Port budgets count from the mean arrival at the registers, which exists only now
set ::clock_tree_built 1
source $::env(CLOCK_TREE_SDC_FILE)
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
estimate_parasitics -placement

# Delay cells pad hold. The platform bars them with its other weak cells, and hold repair then
# strung four or five buffers on each ADC input, in the pin band under the feeder's regrouping.
unset_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_L */HB*xp67_ASAP7_75t_R}]
repair_timing_helper
detailed_placement
check_placement
