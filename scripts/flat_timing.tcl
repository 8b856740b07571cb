# Flat timing of one mode at one corner, across the hierarchy (driven by flat_timing.py)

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

# Unconstrained endpoints and other gaps of the constraints
with_output_to_variable gaps { check_setup -verbose }
set report [open [setting REPORT] w]
puts $report $gaps
set unconstrained 0
regexp {There are (\d+) unconstrained endpoints} $gaps -> unconstrained
result unconstrained $unconstrained

# Slack
# The bodies of with_output_to_variable run in a scope of their own, so they read globals by name.
set direction [expr {[setting SIDE] eq "setup" ? "max" : "min"}]
with_output_to_variable worst { report_worst_slack -$::direction -digits 3 }
result worst [lindex [string trim $worst] end]
with_output_to_variable total { report_tns -$::direction -digits 3 }
result total [lindex [string trim $total] end]
with_output_to_variable paths {
  report_checks -path_delay $::direction -group_path_count 5 -format full_clock_expanded -digits 1
}
puts $report $paths
with_output_to_variable ends {
  report_checks -path_delay $::direction -format end -digits 1
}
set worst_end ""
foreach line [split $ends "\n"] {
  if {[regexp {^(\S+)\s+(?:\(\S+\)\s+)?-?[0-9.]+\s+-?[0-9.]+\s+(-?[0-9.]+)} $line -> endpoint slack]} {
    if {$worst_end eq "" || $slack < [lindex $worst_end 1]} {
      set worst_end [list $endpoint $slack]
    }
  }
}
if {$worst_end ne ""} {
  result endpoint {*}$worst_end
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
