# Scan chains: eight through the tile columns, two through the top's own flops by location

set block [ord::get_db_block]

proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 940 "Scan: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_[regsub -all {[\[\]]} $pin _]"]
    $iterm connect $net
  }
  return $net
}

proc join_input {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

# The chain's last net drives the scan output port, in place of the constant from synthesis
proc join_output {port net} {
  set bterm [[ord::get_db_block] findBTerm $port]
  set old [$bterm getNet]
  $bterm disconnect
  $bterm connect $net
  if {$old ne "NULL" && $old ne $net && [llength [$old getBTerms]] == 0} {
    set loads 0
    set ties {}
    foreach iterm [$old getITerms] {
      if {[string match TIE* [[[$iterm getInst] getMaster] getName]]} {
        lappend ties [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads == 0} {
      foreach tie $ties {
        odb::dbInst_destroy $tie
      }
      odb::dbNet_destroy $old
    }
  }
}

# First placement, with the pins fixed and without timing, so that the chains of the top's own
# flops and the spare cells can go by location
set first_flop ""
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] ne "NULL" && [$inst findITerm SE] ne "NULL"} {
    set first_flop $inst
    break
  }
}
if {$first_flop ne "" && [$first_flop getPlacementStatus] eq "NONE"} {
  global_placement -density $::env(PLACE_DENSITY)
}

# Spare cells, whose flops join the chains of their clocks below
source $::env(SPARE_CELLS_TCL)

# Column chains
# Chain i of column c enters at scan_in[4c+i], runs up through scan_up of the four tiles, turns in
# the north channel from scan_up_out to scan_dn_in of row 3, runs down through scan_dn and leaves
# at scan_out[4c+i]. Every crossing between rows joins a north pin to the south pin above it.
set rows 4
set tile_chains 4
for {set column 0} {$column < 2} {incr column} {
  set tiles {}
  for {set row 0} {$row < $rows} {incr row} {
    lappend tiles [$block findInst "u_tile_[expr {$rows * $column + $row}]"]
  }
  for {set chain 0} {$chain < $tile_chains} {incr chain} {
    set bit [expr {$tile_chains * $column + $chain}]
    set net [port_net "scan_in\[$bit\]"]
    foreach tile $tiles {
      join_input $tile "scan_up_in\[$chain\]" $net
      set net [output_net $tile "scan_up_out\[$chain\]"]
    }
    foreach tile [lreverse $tiles] {
      join_input $tile "scan_dn_in\[$chain\]" $net
      set net [output_net $tile "scan_dn_out\[$chain\]"]
    }
    join_output "scan_out\[$bit\]" $net
  }
}
utl::info FLW 941 "Scan: [expr {2 * $tile_chains}] column chains through [expr {2 * $rows}] tiles"

# Clock of a register: the port that its clock pin reaches through clock gates and buffers
proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 8} {incr depth} {
    set bterms [$net getBTerms]
    if {[llength $bterms]} {
      return [[lindex $bterms 0] getName]
    }
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set driver [$iterm getInst]
      foreach input {CLK A} {
        set pin [$driver findITerm $input]
        if {$pin ne "NULL"} {
          set next [$pin getNet]
          break
        }
      }
    }
    set net $next
  }
  return ""
}

# Chains of the top's own flops
# Scan flops are split by clock, one chain each, so that no chain needs a lockup latch: scan_in[8]
# takes clk and scan_in[9] cfg_clk.
set domains [dict create clk {} cfg_clk {}]
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] eq "NULL" || [$inst findITerm SE] eq "NULL"} {
    continue
  }
  set root [clock_root $inst]
  if {![dict exists $domains $root]} {
    utl::error FLW 942 "Scan: [$inst getName] is clocked from '$root', not clk or cfg_clk"
  }
  lassign [$inst getLocation] x y
  dict lappend domains $root [list $x $y $inst]
}

# Each chain leaves the west edge along the south half of its flops, in columns of alternating
# direction, and comes back along the north half, so that both its ends lie near the west pins.
# The column width makes the wire through that many flops shortest.
set core [$block getCoreArea]
set first_port [expr {2 * $tile_chains}]
set lengths {}
foreach clock {clk cfg_clk} port [list $first_port [expr {$first_port + 1}]] {
  set flops [lsort -integer -index 1 [dict get $domains $clock]]
  set total [llength $flops]
  if {$total == 0} {
    utl::error FLW 943 "Scan: no scan flops on $clock"
  }
  set span_y [expr {[lindex $flops end 1] - [lindex $flops 0 1] + 1}]
  set band [expr {max(1, round(sqrt(2.0 * $span_y * [$core dx] / $total)))}]
  set half [expr {$total / 2}]
  set ordered {}
  foreach part [list [lrange $flops 0 [expr {$half - 1}]] [lrange $flops $half end]] direction {1 -1} {
    set items {}
    foreach flop $part {
      lassign $flop x y inst
      set column [expr {$direction * ($x / $band)}]
      lappend items [list $column [expr {$column % 2 ? -$y : $y}] $inst]
    }
    set items [lsort -integer -index 1 $items]
    foreach item [lsort -integer -index 0 $items] {
      lappend ordered [lindex $item 2]
    }
  }
  set net [port_net "scan_in\[$port\]"]
  foreach inst $ordered {
    join_input $inst SI $net
    set net [output_net $inst QN]
  }
  join_output "scan_out\[$port\]" $net
  lappend lengths "$clock [llength $ordered]"
}
utl::info FLW 944 "Scan: top chains by clock, [join $lengths {, }] flops"

# Ties of the unused tile inputs, fixed in the channels before the timing-driven placement
source [file join [file dirname [info script]] ties.tcl]
