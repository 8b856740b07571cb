# Flat timing of one mode at one corner, setup and hold, across the hierarchy (driven by flat_timing.py)

proc setting {name} {
  if {![info exists ::env(FLAT_$name)]} {
    error "flat timing: FLAT_$name is not set"
  }
  return $::env(FLAT_$name)
}

proc result {args} {
  puts $::results [join $args " "]
  flush $::results
}

set results [open [setting RESULTS] w]
if {[info commands set_thread_count] ne ""} {
  set_thread_count [setting THREADS]
}

# Libraries of the corner
foreach library [setting LIBERTY] {
  read_liberty $library
}

# Netlists, linked flat below the top
foreach netlist [setting NETLISTS] {
  read_verilog $netlist
}
link_design [setting TOP]

set instances [setting INSTANCES]
foreach instance $instances {
  if {[get_cells -quiet $instance] eq ""} {
    error "flat timing: no instance $instance in [setting TOP]"
  }
}
result instances [llength $instances]
result cells [llength [get_cells -hierarchical *]]

# Parasitics, the partition's file once for each of its instances
read_spef [setting TOP_SPEF]
foreach instance $instances {
  read_spef -path $instance [setting PARTITION_SPEF]
}

# Constraints of the mode, with the clock trees built
set ::clock_tree_built 1
read_sdc [setting SDC]
set_propagated_clock [all_clocks]

# Drivers without parasitics; an unloaded one (an unused macro output) is harmless
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set unannotated 0
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [get_ports -quiet $name]
  }
  if {$pin eq ""} {
    continue
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
    incr unannotated
    if {$unannotated <= 10} {
      result unannotated_pin [get_full_name $pin]
    }
  }
}
result unannotated $unannotated

# Path classes: every start region to every end region is put into the path group of the class that
# the driver names for it. Regions are the partition instances (their leaf cells), the strip (the
# top's own leaf cells) and the ports (inputs as starts, outputs as ends).
set classes {}
if {[setting CLASSES] ne ""} {
  set region_cells [dict create strip {}]
  foreach instance $instances {
    dict set region_cells $instance {}
  }
  foreach cell [get_cells -hierarchical *] {
    if {[get_property $cell is_hierarchical]} {
      continue
    }
    set name [get_full_name $cell]
    set region strip
    set slash [string first / $name]
    if {$slash > 0 && [string range $name 0 [expr {$slash - 1}]] in $instances} {
      set region [string range $name 0 [expr {$slash - 1}]]
    }
    dict lappend region_cells $region $cell
  }
  foreach {region cells} $region_cells {
    result region $region [llength $cells]
  }
  set class_file [open [setting CLASSES]]
  foreach line [split [read $class_file] "\n"] {
    if {[llength $line] != 3} {
      continue
    }
    lassign $line class from to
    if {$class ni $classes} {
      lappend classes $class
      set pairs($class) 0
    }
    if {$from eq "port"} {
      set starts [all_inputs]
    } else {
      set starts [dict get $region_cells $from]
    }
    if {$to eq "port"} {
      set ends [all_outputs]
    } else {
      set ends [dict get $region_cells $to]
    }
    if {[llength $starts] && [llength $ends]} {
      group_path -name $class -from $starts -to $ends
      incr pairs($class)
    }
  }
  close $class_file
}

proc pin_name {pin} {
  if {$pin eq ""} {
    return -
  }
  return [get_full_name $pin]
}

proc clock_name {clock} {
  if {$clock eq ""} {
    return -
  }
  return [get_name $clock]
}

# Slack on both sides at this corner: the design's worst, then the worst path of each class and the
# number of its endpoints under the margin
# The bodies of with_output_to_variable run in a scope of their own, so they read globals by name.
set margin [setting MARGIN]
foreach side {setup hold} {
  set ::direction [expr {$side eq "setup" ? "max" : "min"}]
  with_output_to_variable worst { report_worst_slack -$::direction -digits 3 }
  result worst $side [lindex [string trim $worst] end]
  with_output_to_variable total { report_tns -$::direction -digits 3 }
  result total $side [lindex [string trim $total] end]
  with_output_to_variable ends {
    report_checks -path_delay $::direction -group_path_count 1 -format end -digits 3
  }
  set worst_end ""
  foreach line [split $ends "\n"] {
    if {[regexp {^\S+_delay/\S+ group (.+)$} [string trim $line] -> group]} {
      if {[llength $classes] && $group ni $classes} {
        result stray_group $side $group
      }
    }
    if {[regexp {^(\S+)\s+(?:\(\S+\)\s+)?-?[0-9.]+\s+-?[0-9.]+\s+(-?[0-9.]+)} $line -> endpoint slack]} {
      if {$worst_end eq "" || $slack < [lindex $worst_end 1]} {
        set worst_end [list $endpoint $slack]
      }
    }
  }
  if {$worst_end ne ""} {
    result endpoint $side {*}$worst_end
  }
  foreach class $classes {
    if {!$pairs($class)} {
      result [join [list class $side $class none] \t]
      continue
    }
    set path [lindex [find_timing_paths -path_delay $::direction -path_group $class -group_path_count 1] 0]
    if {$path eq ""} {
      result [join [list class $side $class none] \t]
      continue
    }
    set near {}
    foreach end [find_timing_paths -path_delay $::direction -path_group $class -group_path_count 100000000 \
                   -endpoint_path_count 1 -slack_max $margin] {
      if {[get_property $end slack] < $margin} {
        dict set near [pin_name [get_property $end endpoint]] 1
      }
    }
    result [join [list class $side $class [format %.3f [get_property $path slack]] [dict size $near] \
      [pin_name [get_property $path startpoint]] [pin_name [get_property $path endpoint]] \
      [clock_name [get_property $path startpoint_clock]] [clock_name [get_property $path endpoint_clock]]] \t]
  }
}

# Paths for the report: the worst of each class, or of each usual group without classes
with_output_to_variable gaps { check_setup -verbose }
set report [open [setting REPORT] w]
puts $report $gaps
set unconstrained 0
regexp {There are (\d+) unconstrained endpoints} $gaps -> unconstrained
result unconstrained $unconstrained
foreach ::direction {max min} {
  with_output_to_variable paths {
    report_checks -path_delay $::direction -group_path_count 1 -format full_clock_expanded -digits 1
  }
  puts $report $paths
}

# Skew over every register, as the mean of the early and late latency at its clock pin. Clock
# gates are no registers here, and the SRAMs' clock pins are reported apart from the flops.
set unclocked 0
foreach pin [all_registers -edge_triggered -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {[get_property $cell is_clock_gate]} {
    continue
  }
  set clocks [get_property $pin clocks]
  if {![llength $clocks]} {
    incr unclocked
    if {$unclocked <= 10} {
      result unclocked_pin [get_full_name $pin]
    }
    continue
  }
  set kind skew
  if {[get_property $cell is_macro] || [get_property $cell is_memory]} {
    set kind macro_skew
  }
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  foreach clock $clocks {
    set key [list $kind [get_name $clock]]
    set latency [expr {($early + $late) / 2.0 - [lindex [$clock waveform] 0]}]
    set name [get_full_name $pin]
    if {![info exists count($key)]} {
      set count($key) 0
      set earliest($key) [list $latency $name]
      set latest($key) [list $latency $name]
    }
    incr count($key)
    if {$latency < [lindex $earliest($key) 0]} {
      set earliest($key) [list $latency $name]
    }
    if {$latency > [lindex $latest($key) 0]} {
      set latest($key) [list $latency $name]
    }
  }
}
result unclocked $unclocked
if {[setting SKEW]} {
  foreach key [lsort [array names count]] {
    result {*}$key $count($key) [format %.1f [lindex $earliest($key) 0]] [lindex $earliest($key) 1] \
      [format %.1f [lindex $latest($key) 0]] [lindex $latest($key) 1]
  }
}

close $report
result done
close $results
