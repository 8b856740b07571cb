# ECO 2, last part: the wiring of the changed nets from the scratch session, put into the
# patched database of release 2.0 step by step. Junctions refer to the steps by their number.

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set wires [open $::env(ECO_WIRES)]
set spliced 0
while {[gets $wires line] >= 0} {
  lassign $line name steps
  set net [$block findNet $name]
  if {$net == "NULL"} {
    error "eco2: no net $name in the patched database"
  }
  if {[$net getWire] != "NULL"} {
    error "eco2: net $name is still routed in the patched database"
  }
  set wire [odb::dbWire_create $net]
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  set ids [dict create]
  foreach step $steps {
    set arguments [lassign $step opcode junction]
    if {$opcode == $odb::dbWireDecoder_PATH} {
      lassign $arguments layer type
      $encoder newPath [$tech findLayer $layer] $type
    } elseif {$opcode == $odb::dbWireDecoder_JUNCTION} {
      lassign $arguments layer type from
      $encoder newPath [dict get $ids $from] $type
    } elseif {$opcode == $odb::dbWireDecoder_SHORT} {
      lassign $arguments layer type from
      $encoder newPathShort [dict get $ids $from] [$tech findLayer $layer] $type
    } elseif {$opcode == $odb::dbWireDecoder_VWIRE} {
      lassign $arguments layer type from
      $encoder newPathVirtualWire [dict get $ids $from] [$tech findLayer $layer] $type
    } elseif {$opcode == $odb::dbWireDecoder_POINT} {
      lassign $arguments x y
      dict set ids $junction [$encoder addPoint $x $y]
    } elseif {$opcode == $odb::dbWireDecoder_POINT_EXT} {
      lassign $arguments x y extension
      dict set ids $junction [$encoder addPoint $x $y $extension]
    } elseif {$opcode == $odb::dbWireDecoder_TECH_VIA} {
      dict set ids $junction [$encoder addTechVia [$tech findVia [lindex $arguments 0]]]
    } elseif {$opcode == $odb::dbWireDecoder_RECT} {
      $encoder addRect {*}$arguments
    } elseif {$opcode == $odb::dbWireDecoder_ITERM} {
      lassign $arguments inst_name pin
      $encoder addITerm [[$block findInst $inst_name] findITerm $pin]
    } else {
      error "eco2: step $opcode of net $name is not handled"
    }
  }
  $encoder end
  incr spliced
}
close $wires
utl::info FLW 993 "eco2: wiring of $spliced nets put into the patched database"
