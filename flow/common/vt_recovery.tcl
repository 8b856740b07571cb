# Leakage recovery on the routed, extracted design: threshold swaps where setup slack allows

set vt_start [clock seconds]
set block [ord::get_db_block]
set vt_names {SL SLVT L LVT R RVT}

# Higher thresholds of each flavour, the one that saves most first
set vt_higher {SL {R L} L {R} R {}}

# Margins
set vt_setup_margin $::env(VT_RECOVERY_SETUP_MARGIN)
set vt_hold_margin 0
if {[info exists ::env(HOLD_SLACK_MARGIN)] && $::env(HOLD_SLACK_MARGIN) ne ""} {
  set vt_hold_margin $::env(HOLD_SLACK_MARGIN)
}

# Cells that keep their threshold
set vt_kept_names {clkbuf* clkload* ram_clock* root_buf*}
set vt_kept_masters {ICG* TIE* TAPCELL* FILLER* DECAP*}

# The level's own dont-use cells are never a target, which keeps the synchronizers and the plain
# flops at LVT. The platform's list is left out, because it bars the scan flops from synthesis only.
set vt_dont_use {}
if {[info exists ::env(DESIGN_DONT_USE_CELLS)]} {
  set vt_dont_use $::env(DESIGN_DONT_USE_CELLS)
}

proc vt_flavour {master_name} {
  if {[regexp {_ASAP7_75t_(SL|L|R)$} $master_name -> flavour]} {
    return $flavour
  }
  return ""
}

proc vt_kind {inst} {
  set name [$inst getName]
  set master_name [[$inst getMaster] getName]
  if {[regexp {^(clkbuf|clkload|ram_clock|root_buf)} $name] || [string match ICG* $master_name]} {
    return "clock tree"
  }
  if {[string match spare_* $name]} {
    return spare
  }
  if {[regexp {^(SDF|DFF|DHL|DLL)} $master_name]} {
    return flop
  }
  if {[regexp {^hold[0-9]+$} $name]} {
    return "hold buffer"
  }
  return other
}

proc vt_drives_clock {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

# Standard cells by kind and threshold, fill, decap and taps left out
proc vt_census {} {
  set counts [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set flavour [vt_flavour [[$inst getMaster] getName]]
    if {$flavour ne "" && [[$inst getMaster] getType] eq "CORE"} {
      dict incr counts "[vt_kind $inst]:$flavour"
    }
  }
  return $counts
}

proc vt_report_census {when counts} {
  foreach kind {flop "clock tree" "hold buffer" spare other} {
    set parts {}
    foreach {flavour name} $::vt_names {
      if {[dict exists $counts "$kind:$flavour"]} {
        lappend parts "$name [dict get $counts $kind:$flavour]"
      }
    }
    if {[llength $parts]} {
      puts "vt: $when, $kind: [join $parts {, }]"
    }
  }
}

# Leakage of a cell at the typical corner, from the tables of its library: the figure without a
# condition where there is one, else the mean of the conditional figures, as if every state were
# equally likely. Sign-off weighs the states by the workload, so its totals differ a little.
proc vt_cell_leakage {plain total count} {
  if {$plain ne ""} {
    return $plain
  }
  if {$count > 0} {
    return [expr {$total / $count}]
  }
  return 0.0
}

proc vt_read_leakage {files} {
  set table [dict create]
  foreach file $files {
    set channel [open $file]
    if {[string match *.gz $file]} {
      zlib push gunzip $channel
    }
    set scale 1e-12
    set cell ""
    while {[gets $channel line] >= 0} {
      if {[regexp {^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)} $line -> next]} {
        if {$cell ne ""} {
          dict set table $cell [vt_cell_leakage $plain $total $count]
        }
        set cell $next
        set total 0.0
        set count 0
        set plain ""
        set value ""
        set conditional 0
      } elseif {[regexp {leakage_power_unit\s*:\s*"?1(\w+)"?} $line -> unit]} {
        set scale [dict get {pW 1e-12 nW 1e-9 uW 1e-6 mW 1e-3 W 1} $unit]
      } elseif {$cell eq ""} {
        continue
      } elseif {[regexp {^\s*value\s*:\s*([-0-9.eE+]+)} $line -> value]} {
        set value [expr {$value * $scale}]
        set conditional 0
      } elseif {[regexp {^\s*when\s*:} $line]} {
        set conditional 1
      } elseif {$value ne "" && [regexp {^\s*related_pg_pin\s*:\s*"?(\w+)} $line -> supply]} {
        if {$supply ne "VSS"} {
          if {$conditional} {
            set total [expr {$total + $value}]
            incr count
          } else {
            set plain $value
          }
        }
        set value ""
      }
    }
    if {$cell ne ""} {
      dict set table $cell [vt_cell_leakage $plain $total $count]
    }
    close $channel
  }
  return $table
}

proc vt_leakage {} {
  set total 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[dict exists $::vt_leakage_table $master_name]} {
      set total [expr {$total + [dict get $::vt_leakage_table $master_name]}]
    }
  }
  return $total
}

# Worst setup and hold slack of the paths through a cell, in ps
proc vt_slacks {inst} {
  set setup 1e30
  set hold 1e30
  foreach pin [get_pins -of_objects $inst] {
    set slack [get_property $pin slack_max]
    if {[string is double -strict $slack] && $slack < $setup} {
      set setup $slack
    }
    set slack [get_property $pin slack_min]
    if {[string is double -strict $slack] && $slack < $hold} {
      set hold $slack
    }
  }
  return [list $setup $hold]
}

proc vt_design_slacks {} {
  list [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]
}

proc vt_limit_misses {} {
  expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] \
        + [sta::max_fanout_violation_count]}
}

# A batch stands if every cell in it keeps the margins and the design keeps its floors and adds
# no slew or load miss, since a swap also moves the paths through its drivers and, for a flop,
# those of its clock leaf. A weaker driver that slews too slowly would send the ECO to reroute.
# A cell whose hold already misses the margin may be swapped if that does not make it worse,
# because the ECO's hold repair comes after.
proc vt_batch_holds {batch} {
  incr ::vt_timings
  lassign [vt_design_slacks] setup hold
  if {$setup < $::vt_setup_floor || $hold < $::vt_hold_floor || [vt_limit_misses] > $::vt_limit_floor} {
    return 0
  }
  foreach item $batch {
    lassign $item sta_inst original targets setup_before hold_before
    lassign [vt_slacks $sta_inst] setup hold
    if {$setup < $::vt_setup_margin || $hold < min($::vt_hold_margin, $hold_before)} {
      return 0
    }
  }
  return 1
}

# Swaps of a batch to each cell's first target; returns 1 if the batch stood whole. A batch that
# fails is undone and tried again in halves, and a single cell goes on to its next target.
proc vt_try {batch} {
  foreach item $batch {
    replace_cell [lindex $item 0] [lindex $item 2 0]
  }
  if {[vt_batch_holds $batch]} {
    foreach item $batch {
      lappend ::vt_swaps [list [lindex $item 0] [lindex $item 1] [lindex $item 2 0]]
    }
    return 1
  }

  if {[llength $batch] == 1} {
    lassign [lindex $batch 0] sta_inst original targets
    foreach target [lrange $targets 1 end] {
      replace_cell $sta_inst $target
      if {[vt_batch_holds $batch]} {
        lappend ::vt_swaps [list $sta_inst $original $target]
        return 0
      }
    }
    replace_cell $sta_inst $original
    return 0
  }

  foreach item $batch {
    replace_cell [lindex $item 0] [lindex $item 1]
  }
  set half [expr {[llength $batch] / 2}]
  vt_try [lrange $batch 0 [expr {$half - 1}]]
  vt_try [lrange $batch $half end]
  return 0
}

# Undoes swaps until the design keeps both floors: first those of the cells whose own paths
# break a floor, then, where the cause lies off the swapped cells' paths, the latest one
proc vt_restore_floors {setup_floor hold_floor} {
  set undone 0
  while {[llength $::vt_swaps]} {
    lassign [vt_design_slacks] setup hold
    if {$setup >= $setup_floor && $hold >= $hold_floor} {
      break
    }
    set kept {}
    set broken {}
    foreach swap $::vt_swaps {
      lassign [vt_slacks [lindex $swap 0]] setup hold
      if {$setup < $setup_floor || $hold < $hold_floor} {
        lappend broken $swap
      } else {
        lappend kept $swap
      }
    }
    if {![llength $broken]} {
      set broken [lrange $kept end end]
      set kept [lrange $kept 0 end-1]
    }
    foreach swap $broken {
      replace_cell [lindex $swap 0] [lindex $swap 1]
    }
    incr undone [llength $broken]
    set ::vt_swaps $kept
  }
  return $undone
}

# Typical libraries of the standard cells
set vt_libraries {}
foreach file $::env(TYPICAL_LIB_FILES) {
  if {[string match *asap7sc7p5t_* [file tail $file]]} {
    lappend vt_libraries $file
  }
}
set vt_leakage_table [vt_read_leakage $vt_libraries]

# Starting point, with the scan enable free as the flow times it, and in function. The swaps are
# timed with it free, so that the shift paths and the scan enable's own tree keep their slack.
set vt_census_before [vt_census]
set vt_leakage_before [vt_leakage]
lassign [vt_design_slacks] vt_design_setup vt_design_hold
set vt_scan_enable {}
if {[info exists ::env(SCAN_ENABLE)]} {
  set vt_scan_enable [get_ports -quiet $::env(SCAN_ENABLE)]
}
if {[llength $vt_scan_enable]} {
  set_case_analysis 0 $vt_scan_enable
  lassign [vt_design_slacks] vt_function_setup vt_function_hold
  unset_case_analysis $vt_scan_enable
}
puts [format "vt: margins, setup %.1f ps and hold %.1f ps through every swapped cell" \
  $vt_setup_margin $vt_hold_margin]
vt_report_census before $vt_census_before
set vt_setup_floor [expr {min($vt_setup_margin, $vt_design_setup)}]
set vt_hold_floor [expr {min($vt_hold_margin, $vt_design_hold)}]
# Slews are judged against 90% of the cells' limit while cells are swapped, since sign-off's
# extraction read two swapped drivers 2% over a limit that the flow's own met (run 016)
set_max_transition $::env(VT_RECOVERY_SLEW_LIMIT) [current_design]
set vt_limit_floor [vt_limit_misses]

# Candidates with more setup slack than the margin, most slack first
set vt_candidates {}
set vt_skipped [dict create]
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  set flavour [vt_flavour $master_name]
  if {$flavour eq "" || [dict get $vt_higher $flavour] eq ""} {
    continue
  }
  set name [$inst getName]
  set reason ""
  if {[[$inst getMaster] getType] ne "CORE"} {
    set reason physical
  } elseif {[$inst isDoNotTouch]} {
    set reason "dont_touch"
  } elseif {[string match spare_* $name]} {
    set reason "spare"
  } else {
    foreach pattern $vt_kept_names {
      if {[string match $pattern $name]} {
        set reason "clock tree"
      }
    }
    foreach pattern $vt_kept_masters {
      if {[string match $pattern $master_name]} {
        set reason "clock gate or tie"
      }
    }
    if {$reason eq "" && [vt_drives_clock $inst]} {
      set reason "clock tree"
    }
  }
  if {$reason ne ""} {
    dict incr vt_skipped $reason
    continue
  }

  set targets {}
  regexp {^(.*_ASAP7_75t_)} $master_name -> stem
  foreach flavour [dict get $vt_higher $flavour] {
    set target $stem$flavour
    set barred 0
    foreach pattern $vt_dont_use {
      if {[string match $pattern $target]} {
        set barred 1
      }
    }
    if {!$barred && [llength [get_lib_cells -quiet */$target]]} {
      lappend targets $target
    }
  }
  if {$targets eq ""} {
    dict incr vt_skipped "no higher threshold allowed"
    continue
  }

  set sta_inst [get_cells $name]
  lassign [vt_slacks $sta_inst] setup hold
  if {$setup < $vt_setup_margin} {
    dict incr vt_skipped "setup slack under the margin"
    continue
  }
  lappend vt_candidates [list $sta_inst $master_name $targets $setup $hold]
}
set vt_candidates [lsort -real -decreasing -index 3 $vt_candidates]
set skipped_text {}
dict for {reason count} $vt_skipped {
  lappend skipped_text "$reason $count"
}
puts "vt: [llength $vt_candidates] candidates, left out: [join $skipped_text {, }]"

# Swaps, most slack first. A swap keeps the cell's footprint and pins, so the routing stays as it
# is. Batches grow while they pass whole and shrink down to single cells near the margin.
set vt_swaps {}
set vt_timings 0
set vt_batch_size 128
set first 0
while {$first < [llength $vt_candidates]} {
  set batch [lrange $vt_candidates $first [expr {$first + $vt_batch_size - 1}]]
  if {[vt_try $batch]} {
    set vt_batch_size [expr {min(2 * $vt_batch_size, 128)}]
  } else {
    set vt_batch_size [expr {max($vt_batch_size / 2, 1)}]
  }
  incr first [llength $batch]
}
lassign [vt_design_slacks] setup hold
puts [format "vt: after the swaps, setup WNS %.1f -> %.1f ps, hold WNS %.1f -> %.1f ps" \
  $vt_design_setup $setup $vt_design_hold $hold]

# In function, with the scan enable held low, inputs of a gate that then carry one signal are
# timed as switching together, which costs some gates several ps that the free scan enable hides.
# Swaps on the paths that this takes under a floor are undone.
set vt_undone 0
if {[llength $vt_scan_enable]} {
  set_case_analysis 0 $vt_scan_enable
  lassign [vt_design_slacks] setup hold
  set vt_undone [vt_restore_floors [expr {min($vt_setup_margin, $vt_function_setup)}] \
    [expr {min($vt_hold_margin, $vt_function_hold)}]]
  lassign [vt_design_slacks] setup_after hold_after
  puts [format "vt: in function, setup WNS %.1f -> %.1f -> %.1f ps, hold WNS %.1f -> %.1f -> %.1f ps,\
    %d swaps undone" $vt_function_setup $setup $setup_after $vt_function_hold $hold $hold_after \
    $vt_undone]
  unset_case_analysis $vt_scan_enable
}

# Whole design once more as the flow times it
incr vt_undone [vt_restore_floors $vt_setup_floor $vt_hold_floor]
lassign [vt_design_slacks] setup hold
set_max_transition $::env(VT_CELL_SLEW_LIMIT) [current_design]
puts [format "vt: at the end, setup WNS %.1f -> %.1f ps, hold WNS %.1f -> %.1f ps" \
  $vt_design_setup $setup $vt_design_hold $hold]

# Results
set moves [dict create]
foreach swap $vt_swaps {
  lassign $swap sta_inst original target
  dict incr moves "[dict get $vt_names [vt_flavour $original]] to [dict get $vt_names [vt_flavour $target]]"
}
set move_text {}
dict for {move count} $moves {
  lappend move_text "$move $count"
}
puts "vt: [llength $vt_swaps] cells swapped ([join $move_text {, }]), $vt_timings timings,\
  $vt_undone swaps undone"
vt_report_census after [vt_census]
set vt_leakage_after [vt_leakage]
puts [format "vt: standard-cell leakage at TT from the typical libraries' tables %.2f -> %.2f uW (%+.1f%%)" \
  [expr {$vt_leakage_before * 1e6}] [expr {$vt_leakage_after * 1e6}] \
  [expr {100.0 * ($vt_leakage_after - $vt_leakage_before) / $vt_leakage_before}]]
puts "vt: [expr {[clock seconds] - $vt_start}] s"
