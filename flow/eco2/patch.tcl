# ECO 2 on the routed top of release 2.0, first part: the change on spare cells
#
# A commit that finds a ready waiting shadow replaces it (shadow_renew). In gates:
#   renew_state   = AND4(shadow_ready, !commit_acknowledge, !overflow_drained, not_hold_or_event)
#   request       = INV(!commit_request)
#   renew         = AND2(renew_state, request)
#   ack_or_renew  = OR2(commit_acknowledge, renew), in place of the acknowledge in its next
#                   state (acknowledge or copy, outside reset, while requested)
#   the shadow's clock gate enable = that next state, !overflow_drained and !commit_acknowledge
#                   (its first input moves from the copy to the acknowledge's QN net)
#   renew_n       = INV(renew)
#   matrix_done and table_sent next state = AND2(next state of release 2.0, renew_n)
# not_hold_or_event is release 2.0's !((!block_seen && shadow_ready) || event_now), so that with
# shadow_ready it gives the RTL's shadow_open = shadow_ready && block_seen && !event_now. It is
# taken there rather than from the block event term itself, which lies on the take's critical
# path and lost 35 ps at SS to the extra wire (run 023). Every input comes from a net of release
# 2.0 that has no wire above M3, so that rerouting it keeps M5 and up as they are. No cell is
# added, removed, moved or resized, and no start gate loses all its loads.

set eco_block [ord::get_db_block]
set eco_dbu [$eco_block getDbUnitsPerMicron]
set eco_changed_nets {}
set eco_used_spares {}

proc eco_inst {name} {
  set inst [$::eco_block findInst $name]
  if {$inst == "NULL"} {
    error "eco2: no instance $name"
  }
  return $inst
}

proc eco_net_at {inst_name pin} {
  set iterm [[eco_inst $inst_name] findITerm $pin]
  if {$iterm == "NULL" || [$iterm getNet] == "NULL"} {
    error "eco2: no net on $inst_name/$pin"
  }
  return [$iterm getNet]
}

proc eco_touch {net} {
  if {[lsearch -exact $::eco_changed_nets [$net getName]] < 0} {
    lappend ::eco_changed_nets [$net getName]
  }
}

proc eco_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Release 2.0's nets that the change reads, found from the registers and gates that drive them.
# Each is checked against the cell that drives it, so that the script stops on any other database.
proc eco_signal {inst_name pin master_pattern} {
  set inst [eco_inst $inst_name]
  if {![string match $master_pattern [[$inst getMaster] getName]]} {
    error "eco2: $inst_name is a [[$inst getMaster] getName], not $master_pattern"
  }
  return [eco_net_at $inst_name $pin]
}

set shadow_ready     [eco_signal u_control._1849_ Y INVx1_*]
set ready_terms      [eco_net_at u_control._1849_ A]
foreach {register} {u_control.u_core_shadow.shadow_pending$_DFFE_PP_ u_control.u_engine.shadow_matrix_done$_DFFE_PP_ \
                    u_control.u_engine.shadow_table_sent$_DFFE_PP_} {
  set found 0
  foreach iterm [[eco_inst u_control._1848_] getITerms] {
    if {[$iterm getNet] == [eco_net_at $register QN]} {
      set found 1
    }
  }
  if {!$found} {
    error "eco2: shadow_ready does not read $register"
  }
}
set acknowledge_n    [eco_signal u_control.u_core_shadow.commit_acknowledge\$_DFFE_PP_ QN SDFH*]
set request_n        [eco_signal u_control.u_request_sync.q\[0\]\$_DFF_P_ QN DFFHQN*]
set not_drained      [eco_signal u_control.u_core_shadow._0012_ Y INVx1_*]
set not_hold_or_event [eco_signal u_control.u_engine._5676_ Y INVx1_*]
eco_signal u_control.u_engine._5675_ Y AO21x1_*
if {[eco_net_at u_control.u_engine._5676_ A] != [eco_net_at u_control.u_engine._5675_ Y] || \
    [eco_net_at u_control.u_engine._5675_ A1] != [eco_net_at u_control.u_engine.block_seen\$_DFFE_PP_ QN] || \
    [eco_net_at u_control.u_engine._5675_ A2] != $shadow_ready || \
    [eco_net_at u_control.u_engine._5675_ B] != [eco_net_at u_control._1851_ Y] || \
    [eco_net_at u_control._1851_ A] != [eco_net_at u_control._1850_ Y] || \
    [eco_net_at u_control._1850_ C] != [eco_net_at u_scheduler.block_start\$_DFF_P_ QN]} {
  error "eco2: the hold and block event term is not release 2.0's"
}
set acknowledge      [eco_signal u_control._1844_ Y INVx1_*]
if {[eco_net_at u_control._1844_ A] != $acknowledge_n} {
  error "eco2: u_control._1844_ does not invert the acknowledge"
}
set old_matrix_next  [eco_net_at u_control.u_engine.shadow_matrix_done\$_DFFE_PP_ D]
set old_table_next   [eco_net_at u_control.u_engine.shadow_table_sent\$_DFFE_PP_ D]

# Spares: a cell of a cluster is free while every input is on the cluster's tie net and its output
# is open
proc eco_free {inst} {
  if {[lsearch -exact $::eco_used_spares [$inst getName]] >= 0} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isInputSignal] && ($net == "NULL" || ![string match spare_c*_tie_low [$net getName]])} {
      return 0
    }
    if {[$iterm isOutputSignal] && $net != "NULL"} {
      return 0
    }
  }
  return 1
}

# The free spare of a kind nearest to the middle of the cells that it joins
proc eco_nearest {kind points} {
  set x 0
  set y 0
  foreach point $points {
    incr x [lindex $point 0]
    incr y [lindex $point 1]
  }
  set x [expr {$x / [llength $points]}]
  set y [expr {$y / [llength $points]}]
  set best ""
  set best_distance 0
  foreach inst [$::eco_block getInsts] {
    if {![regexp "^spare_c\[0-9\]+_$kind\$" [$inst getName]] || ![eco_free $inst]} {
      continue
    }
    lassign [eco_center $inst] spare_x spare_y
    set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
    if {$best == "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best == ""} {
    error "eco2: no free spare of kind $kind"
  }
  return [list $best $best_distance]
}

# Places of the cells on a net other than the given spare
proc eco_points {net} {
  set points {}
  foreach iterm [$net getITerms] {
    if {![string match spare_c* [[$iterm getInst] getName]]} {
      lappend points [eco_center [$iterm getInst]]
    }
  }
  return $points
}

# One gate of the change: inputs as {pin net}, a new output net, and the pins that it takes over.
# A gate that follows another spare on the commit's path to the shadow's clock gate is placed
# beside it, so that the path does not run back and forth between clusters.
proc eco_gate {kind inputs output loads {follow ""}} {
  set points {}
  set inputs_near $inputs
  if {$follow != ""} {
    set inputs_near {}
    lappend points [eco_center [[lindex [$follow getITerms] 0] getInst]]
  }
  foreach {pin net} $inputs_near {
    if {[string match eco2_* [$net getName]]} {
      lappend points [eco_center [[lindex [$net getITerms] 0] getInst]]
    } else {
      lappend points {*}[eco_points $net]
    }
  }
  if {$follow == ""} {
    foreach {inst_name pin} $loads {
      lappend points [eco_center [eco_inst $inst_name]]
    }
  }
  lassign [eco_nearest $kind $points] spare distance
  lappend ::eco_used_spares [$spare getName]

  # Spares and their tie nets are dont_touch only to keep the repairs off them
  $spare setDoNotTouch 0
  foreach iterm [$spare getITerms] {
    if {[$iterm isInputSignal]} {
      [$iterm getNet] setDoNotTouch 0
    }
  }

  foreach iterm [$spare getITerms] {
    if {[$iterm isInputSignal]} {
      eco_touch [$iterm getNet]
    }
  }
  set out_net [odb::dbNet_create $::eco_block eco2_$output]
  foreach iterm [$spare getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm connect $out_net
    }
  }
  eco_touch $out_net
  foreach {pin net} $inputs {
    set iterm [$spare findITerm $pin]
    $iterm disconnect
    $iterm connect $net
    eco_touch $net
  }
  foreach {inst_name pin} $loads {
    set iterm [[eco_inst $inst_name] findITerm $pin]
    eco_touch [$iterm getNet]
    $iterm disconnect
    $iterm connect $out_net
  }
  utl::info FLW 990 [format "eco2: %-16s %-16s %.1f um from its cells" $output [$spare getName] \
    [expr {double($distance) / $::eco_dbu}]]
  return $out_net
}

set renew_state [eco_gate and4 [list A $shadow_ready B $acknowledge_n C $not_drained D $not_hold_or_event] renew_state {}]
set request [eco_gate {inv[01]} [list A $request_n] request {}]
set renew [eco_gate and2 [list A $renew_state B $request] renew {} $renew_state]
eco_gate or2 [list A $acknowledge B $renew] ack_or_renew [list u_control.u_core_shadow._0016_ A1] $renew

# The clock gate's enable no longer reads the copy, so the copy's path to it stays release 2.0's
set iterm [[eco_inst u_control.u_core_shadow.u_gate._02_] findITerm A]
eco_touch [$iterm getNet]
$iterm disconnect
$iterm connect $acknowledge_n
eco_touch $acknowledge_n
set renew_n [eco_gate {inv[01]} [list A $renew] renew_n {}]
eco_gate and2 [list A $old_matrix_next B $renew_n] matrix_done_next \
  [list u_control.u_engine.shadow_matrix_done\$_DFFE_PP_ D]
eco_gate and2 [list A $old_table_next B $renew_n] table_sent_next \
  [list u_control.u_engine.shadow_table_sent\$_DFFE_PP_ D]

# No start gate may be left without a load
foreach name {u_control.u_core_shadow._0015_ u_control.u_engine._5774_ u_control.u_engine._5773_} {
  set net [eco_net_at $name Y]
  if {[llength [$net getITerms]] < 2} {
    error "eco2: $name lost its last load"
  }
}

# Wires of every changed net go; no changed net may reach above M3 before the change, so that the
# reroute below M5 leaves the upper layers as they are
foreach name [lsort $eco_changed_nets] {
  set net [$eco_block findNet $name]
  set wire [$net getWire]
  if {$wire == "NULL"} {
    continue
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode == $odb::dbWireDecoder_PATH || $opcode == $odb::dbWireDecoder_JUNCTION || \
        $opcode == $odb::dbWireDecoder_SHORT} {
      if {[[$decoder getLayer] getRoutingLevel] > 3} {
        error "eco2: net $name has a wire on [[$decoder getLayer] getName]"
      }
    }
  }
  odb::dbWire_destroy $wire
}

set out [open $::env(ECO_NETS) w]
puts $out [join [lsort $eco_changed_nets] \n]
close $out
utl::info FLW 991 "eco2: [llength $eco_used_spares] spares used, [llength $eco_changed_nets] nets to route: [join [lsort $eco_changed_nets] {, }]"
