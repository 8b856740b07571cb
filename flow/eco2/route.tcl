# ECO 2, second part: the changed nets routed on M2 to M4 in a scratch session from the patched
# DEF, with every other wire near them held as special wiring, so that the router moves nothing
# else. Wires far from the change are left out. The new wiring is written as decoder steps for
# the last part, which puts it into the patched database.

foreach lef $::env(ECO_LEFS) {
  read_lef $lef
}
read_def $::env(ECO_DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set changed {}
foreach name [split [string trim [read [open $::env(ECO_NETS)]]] \n] {
  dict set changed $name 1
}

# Window of the change: every cell on a changed net, and 15 um around them
set x_low ""
foreach name [dict keys $changed] {
  foreach iterm [[$block findNet $name] getITerms] {
    set box [[$iterm getInst] getBBox]
    if {$x_low == ""} {
      lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x_low y_low x_high y_high
    }
    set x_low [expr {min($x_low, [$box xMin])}]
    set y_low [expr {min($y_low, [$box yMin])}]
    set x_high [expr {max($x_high, [$box xMax])}]
    set y_high [expr {max($y_high, [$box yMax])}]
  }
}
set margin [expr {15 * $dbu}]
set window [list [expr {$x_low - $margin}] [expr {$y_low - $margin}] [expr {$x_high + $margin}] [expr {$y_high + $margin}]]

proc near_window {box} {
  lassign $::window x_low y_low x_high y_high
  return [expr {[$box xMax] >= $x_low && [$box xMin] <= $x_high && [$box yMax] >= $y_low && [$box yMin] <= $y_high}]
}

# A regular wire as special boxes: segments with their end extensions, patches and vias
proc hold_wire {net wire} {
  set swire [odb::dbSWire_create $net ROUTED]
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set last ""
  set layer ""
  set width 0
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode == $odb::dbWireDecoder_PATH || $opcode == $odb::dbWireDecoder_JUNCTION || \
        $opcode == $odb::dbWireDecoder_SHORT || $opcode == $odb::dbWireDecoder_VWIRE} {
      set layer [$decoder getLayer]
      set width [$layer getWidth]
      set last ""
      set virtual [expr {$opcode == $odb::dbWireDecoder_VWIRE}]
    } elseif {$opcode == $odb::dbWireDecoder_RULE} {
      set width [[$decoder getRule] getWidth]
    } elseif {$opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT} {
      lassign [$decoder getPoint_ext] x y extension
      if {$opcode == $odb::dbWireDecoder_POINT} {
        set extension [expr {$width / 2}]
      }
      set point [list $x $y $extension]
      if {$last != "" && !$virtual} {
        lassign $last x0 y0 extension0
        set half [expr {$width / 2}]
        if {$y0 == $y} {
          set left [expr {min($x0 - $extension0, $x - $extension)}]
          set right [expr {max($x0 + $extension0, $x + $extension)}]
          odb::dbSBox_create $swire $layer $left [expr {$y - $half}] $right [expr {$y + $half}] NONE
        } else {
          set bottom [expr {min($y0 - $extension0, $y - $extension)}]
          set top [expr {max($y0 + $extension0, $y + $extension)}]
          odb::dbSBox_create $swire $layer [expr {$x - $half}] $bottom [expr {$x + $half}] $top NONE
        }
      }
      set last $point
    } elseif {$opcode == $odb::dbWireDecoder_TECH_VIA || $opcode == $odb::dbWireDecoder_VIA} {
      lassign [$decoder getPoint] x y
      if {$opcode == $odb::dbWireDecoder_TECH_VIA} {
        odb::dbSBox_create $swire [$decoder getTechVia] $x $y NONE
      } else {
        odb::dbSBox_create $swire [$decoder getVia] $x $y NONE
      }
      set layer [$decoder getLayer]
      set width [$layer getWidth]
      set last [list $x $y [expr {$width / 2}]]
    } elseif {$opcode == $odb::dbWireDecoder_RECT} {
      lassign [$decoder getPoint] x y
      lassign [$decoder getRect] dx1 dy1 dx2 dy2
      odb::dbSBox_create $swire $layer [expr {$x + $dx1}] [expr {$y + $dy1}] [expr {$x + $dx2}] [expr {$y + $dy2}] NONE
    }
  }
}

set held 0
set left_out 0
foreach net [$block getNets] {
  if {[dict exists $changed [$net getName]] || [$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire != "NULL"} {
    if {[near_window [$wire getBBox]]} {
      hold_wire $net $wire
      incr held
    } else {
      incr left_out
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
}
utl::info FLW 992 "eco2: $held nets held as special wiring, $left_out far nets left out, [dict size $changed] to route"

# Only the changed nets are regular now
set_routing_layers -signal M2-M4
global_route -verbose
detailed_route -bottom_routing_layer M2 -top_routing_layer M4 -output_drc $::env(ECO_DRC) \
  -droute_end_iter 64 -verbose 1
set violations [detailed_route_num_drvs]
if {$violations != 0} {
  error "eco2: detailed routing ends with $violations violations"
}

# Decoder steps of each changed net
set out [open $::env(ECO_WIRES) w]
foreach name [lsort [dict keys $changed]] {
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire == "NULL"} {
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      error "eco2: net $name is not routed"
    }
    continue
  }
  set steps {}
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    set step [list $opcode [$decoder getJunctionId]]
    if {$opcode == $odb::dbWireDecoder_PATH || $opcode == $odb::dbWireDecoder_JUNCTION || \
        $opcode == $odb::dbWireDecoder_SHORT || $opcode == $odb::dbWireDecoder_VWIRE} {
      lappend step [[$decoder getLayer] getName] [$decoder getWireType] [$decoder getJunctionValue]
    } elseif {$opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT} {
      lappend step {*}[$decoder getPoint_ext]
    } elseif {$opcode == $odb::dbWireDecoder_TECH_VIA} {
      lappend step [[$decoder getTechVia] getName]
    } elseif {$opcode == $odb::dbWireDecoder_VIA} {
      error "eco2: net $name uses a generated via [[$decoder getVia] getName]"
    } elseif {$opcode == $odb::dbWireDecoder_RECT} {
      lappend step {*}[$decoder getRect]
    } elseif {$opcode == $odb::dbWireDecoder_RULE} {
      error "eco2: net $name has a non-default rule"
    } elseif {$opcode == $odb::dbWireDecoder_ITERM} {
      set iterm [$decoder getITerm]
      lappend step [[$iterm getInst] getName] [[$iterm getMTerm] getName]
    }
    lappend steps $step
  }
  puts $out [list $name $steps]
}
close $out
