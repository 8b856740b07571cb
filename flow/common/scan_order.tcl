# Scan chains reordered by clock leaf once the tree is built
#
# Chains are stitched by location before the tree exists, so neighbours in a chain often hang on
# different leaves or clock gates. The shift path from one to the next is then a flop-to-flop path
# across the clock skew, and hold repair pads it. Here the flops of each chain are grouped by the
# clock net at their clock pin, the groups keep the order in which the chain first reached them,
# and the flops keep their order within a group. Only the joins between groups still cross a skew.
# A chain that passes anything but scan flops between its ports is left as it is.

set block [ord::get_db_block]

proc scan_flop {inst} {
  expr {[$inst findITerm SI] ne "NULL" && [$inst findITerm SE] ne "NULL"}
}

# The next stop of a chain after a net: a scan input pin or a scan output port, reached directly or
# through the buffers and inverters that placement put on the net, and the pin on this net through
# which it is reached. The new order joins each scan input to the previous flop's output directly,
# so the sense of a shift step may change; the scan description is traced from the final netlist.
proc chain_next {net} {
  set front [list [list $net ""]]
  for {set depth 0} {$depth < 8 && [llength $front]} {incr depth} {
    set next {}
    foreach item $front {
      lassign $item net entry
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI" && [scan_flop [$iterm getInst]]} {
          return [list flop $iterm [expr {$entry eq "" ? $iterm : $entry}]]
        }
      }
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT" && [string match $::env(SCAN_ORDER_OUTPUTS) [$bterm getName]]} {
          return [list port $bterm [expr {$entry eq "" ? $bterm : $entry}]]
        }
      }
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
          lappend next [list [[$inst findITerm Y] getNet] [expr {$entry eq "" ? $iterm : $entry}]]
        }
      }
    }
    set front $next
  }
  return [list none "" ""]
}

set reordered 0
set joins_before 0
set joins_after 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || ![string match $::env(SCAN_ORDER_INPUTS) [$bterm getName]]} {
    continue
  }

  # Walk the chain from its port, through the input buffer if there is one
  set net [$bterm getNet]
  lassign [chain_next $net] kind stop entry
  if {$kind ne "flop"} {
    continue
  }
  set head_net [$stop getNet]
  set flops {}
  while {$kind eq "flop"} {
    set inst [$stop getInst]
    if {$inst in $flops} {
      utl::error FLW 965 "Scan order: the chain from [$bterm getName] loops at [$inst getName]"
    }
    lappend flops $inst
    set net [[$inst findITerm QN] getNet]
    lassign [chain_next $net] kind stop entry
  }
  if {$kind ne "port" || [llength $flops] < 2} {
    continue
  }

  # The pin through which the last flop reaches the output port
  set tail $entry

  # Groups by clock net, in the order that the chain first reaches them
  set groups [dict create]
  foreach inst $flops {
    dict lappend groups [[[$inst findITerm CLK] getNet] getName] $inst
  }
  set previous ""
  foreach inst $flops {
    set clock [[[$inst findITerm CLK] getNet] getName]
    if {$previous ne "" && $clock ne $previous} {
      incr joins_before
    }
    set previous $clock
  }
  set ordered [concat {*}[dict values $groups]]
  incr joins_after [expr {[dict size $groups] - 1}]

  # Stitch again in the new order
  set net $head_net
  foreach inst $ordered {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $net
    set net [[$inst findITerm QN] getNet]
  }
  $tail disconnect
  $tail connect $net
  incr reordered
}
# Every chain of scan flops alone must have been found, or the walk missed one
if {$reordered != $::env(SCAN_ORDER_CHAINS)} {
  utl::error FLW 967 "Scan order: $reordered chains of scan flops alone found, $::env(SCAN_ORDER_CHAINS) expected"
}

# Buffers and inverters that served only the old order
set removed 0
set changed 1
while {$changed} {
  set changed 0
  foreach inst [$block getInsts] {
    if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]] || [$inst isDoNotTouch]} {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    if {$output ne "NULL" && ([llength [$output getBTerms]] || [llength [$output getITerms]] > 1)} {
      continue
    }
    odb::dbInst_destroy $inst
    if {$output ne "NULL"} {
      odb::dbNet_destroy $output
    }
    incr removed
    set changed 1
  }
}

utl::info FLW 966 "Scan order: $reordered chains by clock leaf, joins between clock nets $joins_before -> $joins_after, $removed buffers and inverters left without loads removed"
