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

# The net one buffer above a leaf, which arrives a buffer delay earlier
proc net_above {leaf_driver} {
  set net [[$leaf_driver findITerm A] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
      return [[[$iterm getInst] findITerm A] getNet]
    }
  }
  return $net
}

# Each SRAM clock pin gets a copy of the nearest leaf buffer, fed from the net one buffer above
# that leaf. An SRAM asks 50 ps of hold at every corner and gives its read data 218 ps after the
# edge, so it is clocked a buffer delay ahead of the registers that drive it. A pin takes 25 fF,
# too much to share a leaf.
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
  [$buffer findITerm A] connect [net_above $best]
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
utl::info FLW 952 "Clock tree: $index SRAM clock pins on copies of the nearest of [llength $leaves] register leaves of clk, one buffer above it"

# ADC capture registers on leaves of their own
# The ADC bus arrives with no minimum delay after the mean clock edge, so a capture register that
# is clocked after the mean needs hold padding on its input, four or five cells an input in release
# 1.1. Each leaf's capture registers move to a copy of that leaf buffer fed from the same net, which
# carries their load alone and clocks them a little earlier. Fed from the net one buffer above,
# they stood 57 ps before the mean at SS, over sign-off's bound of 50 ps for port registers
# (run 016).
set capture [dict create]
foreach bterm [$block getBTerms] {
  if {![string match {adc_*} [$bterm getName]]} {
    continue
  }
  set nets [list [$bterm getNet]]
  foreach iterm [[$bterm getNet] getITerms] {
    if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
      lappend nets [[[$iterm getInst] findITerm Y] getNet]
    }
  }
  foreach net $nets {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "D" && [$inst findITerm CLK] ne "NULL"} {
        dict lappend capture [[[$inst findITerm CLK] getNet] getName] $inst
      }
    }
  }
}
set moved 0
set early 0
dict for {leaf_name registers} $capture {
  set leaf_net [$block findNet $leaf_name]
  set driver [$leaf_net getFirstDriverInst]
  if {$driver eq "NULL" || ![regexp {^BUF} [[$driver getMaster] getName]]} {
    continue
  }
  set buffer [odb::dbInst_create $block [$driver getMaster] "adc_clock_buffer_$early"]
  set net [odb::dbNet_create $block "adc_clock_$early"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$driver findITerm A] getNet]
  [$buffer findITerm Y] connect $net
  set sum_x 0
  set sum_y 0
  foreach inst $registers {
    set clock [$inst findITerm CLK]
    $clock disconnect
    $clock connect $net
    lassign [$inst getLocation] x y
    incr sum_x $x
    incr sum_y $y
    incr moved
  }
  $buffer setLocation [expr {$sum_x / [llength $registers]}] [expr {$sum_y / [llength $registers]}]
  $buffer setPlacementStatus PLACED
  incr early
}
utl::info FLW 953 "Clock tree: $moved ADC capture registers moved to $early leaf buffers of their own"

# Scan chains by clock leaf
source $::env(SCAN_ORDER_TCL)

# Port budgets count from the mean arrival at the registers, which exists only now
set ::clock_tree_built 1
source $::env(CLOCK_TREE_SDC_FILE)
set_propagated_clock [all_clocks]

# Flat timing counts the port budgets from the mean clock arrival over the tiles' registers too,
# which lies before the top's own, and reads the ADC input paths up to 12 ps worse than the top
# alone (run 016). The layout repairs them against a minimum input delay of -15 ps, so that flat
# timing keeps the closure's 5 ps; sign-off and the timing models keep the specification's 0 from
# the SDC, and this setting goes no further than the layout's own stage constraints.
set_input_delay {*}$core_edge -min -15 $adc_inputs
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
estimate_parasitics -placement

# Delay cells pad hold. The platform bars them with its other weak cells, and hold repair then
# strung four or five buffers on each ADC input, in the pin band under the feeder's regrouping.
unset_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_L */HB*xp67_ASAP7_75t_R}]
source $::env(HOLD_REPAIR_TCL)
repair_timing_helper
detailed_placement
check_placement
