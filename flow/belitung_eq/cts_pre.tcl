# SRAM clock pins
# The tree builder would put the SRAMs on a tree of their own with the tiles, which clocked them
# well ahead of the registers that they talk to. Their clock pins leave the clock net here and
# join the register tree once it is built.
set ::ram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match fakeregfile_* [[$inst getMaster] getName]]} {
    continue
  }
  foreach pin {wclk rclk} {
    set iterm [$inst findITerm $pin]
    lappend ::ram_clock_pins [list $inst $pin [$iterm getNet]]
    $iterm disconnect
  }
}
utl::info FLW 950 "Clock tree: [llength $::ram_clock_pins] SRAM clock pins held off the tree builder"

# Clock wires are priced on the layer of the tree's trunks, not by the platform's average
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
