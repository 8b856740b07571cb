# Clock nets by the port that they come from and by their level in the tree

proc clock_output {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return $net
    }
  }
  return ""
}

proc clock_root {net} {
  foreach bterm [$net getBTerms] {
    return [$bterm getName]
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    foreach input [[$iterm getInst] getITerms] {
      set input_net [$input getNet]
      if {[$input isInputSignal] && $input_net ne "NULL" && [$input_net getSigType] eq "CLOCK"} {
        return [clock_root $input_net]
      }
    }
  }
  return ""
}

# A trunk net feeds only buffers and clock gates, a leaf net reaches registers or blocks
proc clock_trunk {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [clock_output [$iterm getInst]] eq ""} {
      return 0
    }
  }
  return 1
}

proc highlight_clock_net {net group} {
  gui::highlight_net [$net getName] $group
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      gui::highlight_inst [[$iterm getInst] getName] $group
    }
  }
}
