# Scan flops in place of the top's plain flops, and a tie of its own for each unused tile input

set block [ord::get_db_block]
set scan_enable [[$block findBTerm $::env(SCAN_ENABLE)] getNet]

proc is_synchronizer {name} {
  foreach pattern $::env(SYNCHRONIZER_INSTANCES) {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# Each rising-edge flop with QN becomes SDFHx1 of its own threshold voltage, with its scan enable
# connected now and its scan input once the chains are stitched. The synchronizer stages stay
# plain flops, so that no chain passes through or ends on one.
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  if {![regexp {^DFFHQNx1(_ASAP7_75t_\w+)$} [$master getName] -> flavour] || [is_synchronizer $name]} {
    if {[regexp {^(DFF|DHL|DLL)} [$master getName]]} {
      lappend kept $name
    }
    continue
  }
  set nets [dict create]
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  $inst rename "${name}_plain"
  set scan [odb::dbInst_create $block [[ord::get_db] findMaster "SDFHx1$flavour"] $name]
  odb::dbInst_destroy $inst
  dict for {pin net} $nets {
    [$scan findITerm $pin] connect $net
  }
  [$scan findITerm SE] connect $scan_enable
  incr swapped
}
utl::info FLW 930 "Scan: $swapped flops swapped to SDFHx1, [llength $kept] synchronizer stages kept"
foreach name $kept {
  if {![is_synchronizer $name]} {
    utl::error FLW 931 "Scan: $name is a plain flop outside the synchronizers"
  }
}

# Clock gates take the scan enable as their test enable
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && [[$inst findITerm SE] getNet] ne $scan_enable} {
    utl::error FLW 932 "Scan: clock gate [$inst getName] has its test enable off $::env(SCAN_ENABLE)"
  }
}

# Unused tile inputs
# Synthesis ties every unused tile input to one constant net that spans both columns. Each pin
# gets a tie cell of its own instead, which placement puts in the channel beside the pin. The
# scan inputs are left to the stitch.
set ties 0
foreach tile [$block getInsts] {
  if {[[$tile getMaster] getName] ne "eq_tile"} {
    continue
  }
  foreach iterm [$tile getITerms] {
    set net [$iterm getNet]
    set pin [[$iterm getMTerm] getName]
    if {$net eq "NULL" || [[$iterm getMTerm] getIoType] ne "INPUT" || [string match scan_* $pin]} {
      continue
    }
    set tie_master ""
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal] && [string match TIE* [[[$driver getInst] getMaster] getName]]} {
        set tie_master [[$driver getInst] getMaster]
      }
    }
    if {$tie_master eq ""} {
      continue
    }
    set label "[$tile getName]_[regsub -all {[\[\]]} $pin _]"
    set tie [odb::dbInst_create $block $tie_master "tie_$label"]
    set tie_net [odb::dbNet_create $block "tie_$label"]
    $iterm disconnect
    $iterm connect $tie_net
    foreach output [$tie getITerms] {
      if {[$output isOutputSignal]} {
        $output connect $tie_net
      }
    }
    incr ties
  }
}
utl::info FLW 933 "Ties: $ties unused tile inputs with a tie cell each"

# Ties that now drive nothing
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} {
    continue
  }
  set loads 0
  foreach output [$inst getITerms] {
    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
      set net [$output getNet]
      set loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
    }
  }
  if {$loads == 0} {
    odb::dbInst_destroy $inst
  }
}
