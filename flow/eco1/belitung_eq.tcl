# ECO 1 on the routed top of release 1.1: commits dropped after an overflow, and STATUS[2]

set eco_block [ord::get_db_block]
set eco_db [ord::get_db]
set eco_new_cells {}
set eco_touched_nets {}
set eco_cut_nets {}

# Routes of the release stay; the session records the nets that the edits touch
source [file join [file dirname [info script]] .. belitung_eq routing.tcl]
global_route -start_incremental

proc eco_inst {name} {
  set inst [$::eco_block findInst $name]
  if {$inst == "NULL"} {
    error "eco: no instance $name"
  }
  return $inst
}

proc eco_iterm {inst_name pin} {
  set iterm [[eco_inst $inst_name] findITerm $pin]
  if {$iterm == "NULL"} {
    error "eco: no pin $pin on $inst_name"
  }
  return $iterm
}

proc eco_net_at {inst_name pin} {
  set net [[eco_iterm $inst_name $pin] getNet]
  if {$net == "NULL"} {
    error "eco: pin $inst_name/$pin is not connected"
  }
  return $net
}

proc eco_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "eco: net [$net getName] has no driving cell"
}

proc eco_touch {net} {
  if {[lsearch -exact $::eco_touched_nets [$net getName]] < 0} {
    lappend ::eco_touched_nets [$net getName]
  }
}

proc eco_cell {name master_name} {
  set master [$::eco_db findMaster $master_name]
  if {$master == "NULL"} {
    error "eco: no cell $master_name"
  }
  set inst [odb::dbInst_create $::eco_block $master $name]
  lappend ::eco_new_cells $name
  return $inst
}

# Nets are named apart from the cells, since a netlist may not use one name for both
proc eco_new_net {name} {
  return [odb::dbNet_create $::eco_block ${name}_net]
}

# Connects a pin to a net, taking it off its old net first
proc eco_connect {inst_name pin net} {
  set iterm [eco_iterm $inst_name $pin]
  set old [$iterm getNet]
  if {$old != "NULL"} {
    $iterm disconnect
    eco_touch $old
    if {[lsearch -exact $::eco_cut_nets [$old getName]] < 0} {
      lappend ::eco_cut_nets [$old getName]
    }
  }
  $iterm connect $net
  eco_touch $net
}

# Nets of the release netlist that the change reads, found from the registers and the clock gate
# that it touches
set overflow_n [eco_net_at {u_scheduler.overflow$_DFFE_PP_} QN]
set waiting_n {}
for {set bit 0} {$bit < 6} {incr bit} {
  lappend waiting_n [eco_net_at "u_scheduler.waiting\[$bit\]\$_DFF_P_" QN]
}

set shadow {u_control.u_core_shadow}
set pending_flop "$shadow.shadow_pending\$_DFFE_PP_"
set acknowledge_flop "$shadow.commit_acknowledge\$_DFFE_PP_"
set pending_n [eco_net_at $pending_flop QN]
set acknowledge_n [eco_net_at $acknowledge_flop QN]
set pending_next [eco_net_at $pending_flop D]
set core_reset_n [eco_net_at {u_control.core_rst$_DFF_P_} QN]

# The copy is the clock gate's enable. Of the inputs of the gate that drives it, standby_free is the
# one that comes neither from the request, the reset, the acknowledge nor the pending flag.
set copy [eco_net_at "$shadow.u_gate.u_cell" ENA]
set copy_gate [[eco_driver $copy] getInst]
set request_n [eco_net_at {u_control.u_request_sync.q[0]$_DFF_P_} QN]
set standby_free {}
set core_running {}
foreach iterm [$copy_gate getITerms] {
  if {[$iterm isOutputSignal] || [$iterm getNet] == "NULL" || [[$iterm getNet] getSigType] != "SIGNAL"} {
    continue
  }
  set net [$iterm getNet]
  if {$net == $pending_n || $net == $acknowledge_n} {
    continue
  }
  set source [[[eco_driver $net] getInst] findITerm A]
  if {$source != "NULL" && [$source getNet] == $request_n} {
    continue
  }
  if {$source != "NULL" && [$source getNet] == $core_reset_n} {
    set core_running $net
    continue
  }
  lappend standby_free [list $iterm $net]
}
if {[llength $standby_free] != 1 || $core_running == ""} {
  error "eco: the copy gate [$copy_gate getName] does not have the expected inputs"
}
lassign [lindex $standby_free 0] standby_pin standby_free

# The register port loads a snapshot into cfg_rdata[1] through an AO32 whose A1 and A2 select the
# snapshot and whose A3 is the snapshot word's bit 1, a mux that holds snap_commit_busy. The
# address bits that pick STATUS come from the inputs of cfg_addr.
proc eco_cone_has {net target depth} {
  if {$net == $target} {
    return 1
  }
  if {$depth == 0} {
    return 0
  }
  foreach iterm [[[eco_driver $net] getInst] getITerms] {
    if {![$iterm isOutputSignal] && [$iterm getNet] != "NULL" && [eco_cone_has [$iterm getNet] $target [expr {$depth - 1}]]} {
      return 1
    }
  }
  return 0
}

proc eco_port_input {name} {
  set bterm [$::eco_block findBTerm $name]
  if {$bterm == "NULL"} {
    error "eco: no port $name"
  }
  set loads [[$bterm getNet] getITerms]
  if {[llength $loads] != 1} {
    error "eco: port $name has [llength $loads] loads, not its one input buffer"
  }
  set buffer [[lindex $loads 0] getInst]
  if {![string match BUF* [[$buffer getMaster] getName]]} {
    error "eco: port $name does not end on a buffer"
  }
  return [[$buffer findITerm Y] getNet]
}

set rdata {u_control.u_reg_file.cfg_rdata}
set busy_select [[eco_driver [eco_net_at "$rdata\[1\]\$_SDFF_PP0_" D]] getInst]
set busy_n [eco_net_at {u_control.snap_commit_busy$_DFF_P_} QN]
if {![string match AO32* [[$busy_select getMaster] getName]] || ![eco_cone_has [[$busy_select findITerm A3] getNet] $busy_n 3]} {
  error "eco: the snapshot select of cfg_rdata\[1\] is not where it is expected"
}
set snapshot_select_a [[$busy_select findITerm A1] getNet]
set snapshot_select_b [[$busy_select findITerm A2] getNet]
set address_0 [eco_port_input {cfg_addr[0]}]
set address_1 [eco_port_input {cfg_addr[1]}]
set rdata2_next [eco_net_at "$rdata\[2\]\$_SDFF_PP0_" D]

# No stored block left after an overflow: overflow and a zero count of waiting blocks
set waiting_low [eco_new_net eco1_waiting_low]
set waiting_high [eco_new_net eco1_waiting_high]
set drained [eco_new_net eco1_overflow_drained]
set drained_n [eco_new_net eco1_overflow_drained_n]
eco_cell eco1_waiting_low NAND3x1_ASAP7_75t_L
eco_cell eco1_waiting_high NAND3x1_ASAP7_75t_L
eco_cell eco1_drained NOR3x1_ASAP7_75t_L
eco_cell eco1_drained_inv INVx1_ASAP7_75t_L
foreach pin {A B C} bit {0 1 2} {
  eco_connect eco1_waiting_low $pin [lindex $waiting_n $bit]
  eco_connect eco1_waiting_high $pin [lindex $waiting_n [expr {$bit + 3}]]
}
eco_connect eco1_waiting_low Y $waiting_low
eco_connect eco1_waiting_high Y $waiting_high
eco_connect eco1_drained A $overflow_n
eco_connect eco1_drained B $waiting_low
eco_connect eco1_drained C $waiting_high
eco_connect eco1_drained Y $drained
eco_connect eco1_drained_inv A $drained
eco_connect eco1_drained_inv Y $drained_n

# The copy no longer waits for the standby bank once drained
set standby_or_drained [eco_new_net eco1_standby_or_drained]
eco_cell eco1_standby_or_drained OR2x2_ASAP7_75t_L
eco_connect eco1_standby_or_drained A $standby_free
eco_connect eco1_standby_or_drained B $drained
eco_connect eco1_standby_or_drained Y $standby_or_drained
eco_connect [$copy_gate getName] [[$standby_pin getMTerm] getName] $standby_or_drained

# A drained copy loads no shadow and leaves no shadow waiting
set gate_enable [eco_new_net eco1_shadow_enable]
eco_cell eco1_shadow_enable AND2x2_ASAP7_75t_L
eco_connect eco1_shadow_enable A $copy
eco_connect eco1_shadow_enable B $drained_n
eco_connect eco1_shadow_enable Y $gate_enable
eco_connect "$shadow.u_gate.u_cell" ENA $gate_enable

set pending_kept [eco_new_net eco1_pending_next]
eco_cell eco1_pending_next AND2x2_ASAP7_75t_L
eco_connect eco1_pending_next A $pending_next
eco_connect eco1_pending_next B $drained_n
eco_connect eco1_pending_next Y $pending_kept
eco_connect $pending_flop D $pending_kept

# Sticky drop flag: set where a shadow would be left waiting while drained, cleared by core reset
set dropped_flop "$shadow.commit_dropped\$_DFFE_PP_"
set dropped_next [eco_new_net eco1_dropped_next]
set dropped_n [eco_new_net eco1_dropped_n]
set dropped [eco_new_net eco1_dropped]
eco_cell $dropped_flop SDFHx1_ASAP7_75t_L
eco_cell eco1_dropped_next AO22x1_ASAP7_75t_L
eco_cell eco1_dropped_inv INVx1_ASAP7_75t_L
eco_connect eco1_dropped_next A1 $dropped
eco_connect eco1_dropped_next A2 $core_running
eco_connect eco1_dropped_next B1 $pending_next
eco_connect eco1_dropped_next B2 $drained
eco_connect eco1_dropped_next Y $dropped_next
eco_connect $dropped_flop D $dropped_next
eco_connect $dropped_flop QN $dropped_n
eco_connect eco1_dropped_inv A $dropped_n
eco_connect eco1_dropped_inv Y $dropped
eco_connect $dropped_flop CLK [eco_net_at $pending_flop CLK]
eco_connect $dropped_flop SE [eco_net_at $pending_flop SE]

# Snapshot of the flag, on the snapshot clock beside snap_commit_busy
set snap_flop {u_control.snap_commit_dropped$_DFF_P_}
set busy_flop {u_control.snap_commit_busy$_DFF_P_}
set snap_n [eco_new_net eco1_snap_dropped_n]
eco_cell $snap_flop SDFHx1_ASAP7_75t_L
eco_connect $snap_flop D $dropped
eco_connect $snap_flop QN $snap_n
eco_connect $snap_flop CLK [eco_net_at $busy_flop CLK]
eco_connect $snap_flop SE [eco_net_at $busy_flop SE]

# STATUS[2] into cfg_rdata[2]: a snapshot read at address bits 1:0 = 0 with the flag set
set status_dropped [eco_new_net eco1_status_dropped]
set rdata2_new [eco_new_net eco1_rdata2_next]
eco_cell eco1_status_dropped NOR3x1_ASAP7_75t_L
eco_cell eco1_rdata2 AO31x2_ASAP7_75t_L
eco_connect eco1_status_dropped A $address_0
eco_connect eco1_status_dropped B $address_1
eco_connect eco1_status_dropped C $snap_n
eco_connect eco1_status_dropped Y $status_dropped
eco_connect eco1_rdata2 A1 $snapshot_select_a
eco_connect eco1_rdata2 A2 $snapshot_select_b
eco_connect eco1_rdata2 A3 $status_dropped
eco_connect eco1_rdata2 B $rdata2_next
eco_connect eco1_rdata2 Y $rdata2_new
eco_connect "$rdata\[2\]\$_SDFF_PP0_" D $rdata2_new

# Chain 8: each new flop goes in ahead of the flop beside which it is clocked
foreach {flop next_flop} [list $dropped_flop $pending_flop $snap_flop $busy_flop] {
  eco_connect $flop SI [eco_net_at $next_flop SI]
  eco_connect $next_flop SI [eco_net_at $flop QN]
}

puts "eco: [llength $eco_new_cells] cells added, [llength $eco_touched_nets] nets with changed pins"

# Placement
# Each new cell takes the run of fill cells, within one row and wide enough, nearest to the mean
# of the middles of its nets, each net taken as the mean place of its other cells. Nets of more
# than 12 pins (clock, scan enable, reset) do not pull. Only the fill cells under the new cell are removed; the rest of the run is filled again.
set fill_masters $::env(FILL_CELLS)
set fill_rows [dict create]
foreach inst [$eco_block getInsts] {
  if {[lsearch -exact $fill_masters [[$inst getMaster] getName]] < 0} {
    continue
  }
  set box [$inst getBBox]
  dict lappend fill_rows [$box yMin] [list [$box xMin] [$box xMax] [$inst getName]]
}
foreach y [dict keys $fill_rows] {
  dict set fill_rows $y [lsort -integer -index 0 [dict get $fill_rows $y]]
}
set site_width [[[lindex [$eco_block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$eco_block getRows] 0] getSite] getHeight]
set fills_removed 0

proc eco_target {inst} {
  set sum_x 0.0
  set sum_y 0.0
  set nets 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net == "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 12} {
      continue
    }
    set net_x 0.0
    set net_y 0.0
    set count 0
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst == $inst || ![$other_inst isPlaced]} {
        continue
      }
      set box [$other_inst getBBox]
      set net_x [expr {$net_x + ([$box xMin] + [$box xMax]) / 2.0}]
      set net_y [expr {$net_y + ([$box yMin] + [$box yMax]) / 2.0}]
      incr count
    }
    if {$count > 0} {
      set sum_x [expr {$sum_x + $net_x / $count}]
      set sum_y [expr {$sum_y + $net_y / $count}]
      incr nets
    }
  }
  if {$nets == 0} {
    error "eco: nothing placed pulls [$inst getName]"
  }
  return [list [expr {$sum_x / $nets}] [expr {$sum_y / $nets}]]
}

proc eco_place {name} {
  set inst [eco_inst $name]
  set width [[$inst getMaster] getWidth]
  lassign [eco_target $inst] target_x target_y
  set best {}
  dict for {y fills} $::fill_rows {
    set row_cost [expr {abs($y + $::row_height / 2.0 - $target_y)}]
    if {$best ne "" && $row_cost >= [lindex $best 0]} {
      continue
    }
    # runs of touching fill cells
    set run_start -1
    set run_end -1
    foreach fill [concat $fills [list {-1 -1 end}]] {
      lassign $fill x0 x1
      if {$x0 == $run_end} {
        set run_end $x1
        continue
      }
      if {$run_end - $run_start >= $width} {
        set x [expr {max($run_start, min($run_end - $width, $target_x - $width / 2.0))}]
        set x [expr {$run_start + int(($x - $run_start) / $::site_width) * $::site_width}]
        set cost [expr {$row_cost + abs($x + $width / 2.0 - $target_x)}]
        if {$best eq "" || $cost < [lindex $best 0]} {
          set best [list $cost $x $y]
        }
      }
      set run_start $x0
      set run_end $x1
    }
  }
  if {$best eq ""} {
    error "eco: no room for $name"
  }
  lassign $best cost x y

  # fill cells under the new cell go; the row's orientation is theirs
  set kept {}
  set orient ""
  foreach fill [dict get $::fill_rows $y] {
    lassign $fill x0 x1 fill_name
    if {$x1 > $x && $x0 < $x + $width} {
      set fill_inst [eco_inst $fill_name]
      set orient [$fill_inst getOrient]
      odb::dbInst_destroy $fill_inst
      incr ::fills_removed
    } else {
      lappend kept $fill
    }
  }
  dict set ::fill_rows $y $kept
  $inst setOrient $orient
  $inst setLocation [expr {int($x)}] $y
  $inst setPlacementStatus PLACED
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  puts [format "eco: %s at (%.3f, %.3f), %.2f um from its pull" $name [expr {double($x) / $dbu}] \
    [expr {double($y) / $dbu}] [expr {$cost / $dbu}]]
}

# Cells nearer the registers that they feed go first, so that each cell is pulled by its loads
foreach name [lreverse $eco_new_cells] {
  eco_place $name
}
filler_placement $fill_masters
check_placement -verbose
global_connect
puts "eco: $fills_removed fill cells removed under the new cells"

# Routing: nets that lost a pin lose their wires, the others keep theirs and gain the new pins
foreach name $eco_cut_nets {
  set net [$eco_block findNet $name]
  if {[$net getWire] != "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [llength $eco_cut_nets] nets routed again, [expr {[llength $eco_touched_nets] - [llength $eco_cut_nets]}] extended"
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/eco1_drc.rpt -droute_end_iter 64 -verbose 1
