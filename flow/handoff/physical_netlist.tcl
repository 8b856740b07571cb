# Routed netlist of one level with and without its physical-only cells, from the final DEF
foreach lef $::env(HANDOFF_LEFS) {
  read_lef $lef
}
read_def $::env(HANDOFF_DEF)

write_verilog $::env(HANDOFF_NETLIST)

# Masters without a signal pin: taps, fillers, decaps and end caps
set instances {}
foreach instance [[ord::get_db_block] getInsts] {
  dict incr instances [[$instance getMaster] getName]
}
set physical_only {}
set removed 0
dict for {name count} $instances {
  set signal_pins 0
  foreach term [[[ord::get_db] findMaster $name] getMTerms] {
    if {[$term getSigType] ni {POWER GROUND}} {
      incr signal_pins
    }
  }
  if {$signal_pins == 0} {
    lappend physical_only $name
    incr removed $count
  }
}
puts "handoff: $removed physical-only instances of [llength $physical_only] masters"

write_verilog -remove_cells $physical_only $::env(HANDOFF_LOGIC_NETLIST)
