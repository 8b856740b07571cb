# Timing endpoints under each exception of the top's constraints, in both modes
#   sta -threads 4 -exit scripts/exception_endpoints.tcl
# EXCEPTION_NETLIST, EXCEPTION_TILE_LIB and EXCEPTION_WORK (folder of the Liberty copies) override the defaults.

set root [file normalize [file join [file dirname [info script]] ..]]
set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set netlist [expr {[info exists ::env(EXCEPTION_NETLIST)] ? $::env(EXCEPTION_NETLIST) \
                     : "$root/build/belitung_eq/results/asap7/belitung_eq/base/6_final.v"}]
set tile_lib [expr {[info exists ::env(EXCEPTION_TILE_LIB)] ? $::env(EXCEPTION_TILE_LIB) \
                      : "$root/build/eq_tile/views/eq_tile_ss.lib"}]

# Cells and SRAMs at SS, as the top's flow takes them
set cell_dir $flow_home/platforms/asap7/lib/NLDM
set libraries {}
foreach vt {LVT SLVT RVT} {
  foreach pattern {AO_%_SS_nldm_211120.lib.gz INVBUF_%_SS_nldm_220122.lib.gz OA_%_SS_nldm_211120.lib.gz
                   SEQ_%_SS_nldm_220123.lib SIMPLE_%_SS_nldm_211120.lib.gz} {
    lappend libraries $cell_dir/asap7sc7p5t_[string map [list % $vt] $pattern]
  }
}
lappend libraries $cell_dir/fakeregfile_128x64.lib $cell_dir/fakeregfile_64x64.lib $tile_lib

# The kit's clock gates pass CLK to GCLK only under the condition (ENA) + (!ENA * SE). With scan_en
# held at 1 the timer takes that arc as disabled by the constant, so in the shift mode no register
# behind a clock gate would have a clock. The sequential libraries are read from copies without
# that condition, as sign-off reads them.
set work [expr {[info exists ::env(EXCEPTION_WORK)] ? $::env(EXCEPTION_WORK) : "$root/build/exception_endpoints"}]
file mkdir $work

proc ungated_copy {library} {
  set copy $::work/[file tail $library]
  set source [open $library]
  set target [open $copy w]
  set pin ""
  set group ""
  while {[gets $source line] >= 0} {
    regexp {^\s*pin \((\w+)\)} $line -> pin
    regexp {^\s*(\w+) \(.*\) \{\s*$} $line -> group
    if {$pin eq "GCLK" && $group eq "timing" && [string trim $line] eq {when : "(ENA) + (!ENA * SE)";}} continue
    puts $target $line
  }
  close $source
  close $target
  return $copy
}

puts "netlist $netlist"
foreach library $libraries {
  if {[string match *_SEQ_* [file tail $library]]} {
    set copy [ungated_copy $library]
    puts "liberty $library (read as $copy, clock gate arcs without their condition)"
    read_liberty $copy
  } else {
    puts "liberty $library"
    read_liberty $library
  }
}

# Exception commands of one SDC file, as {line text} with continued lines joined
set exception_commands {set_false_path set_multicycle_path set_max_delay set_min_delay set_disable_timing
                        set_case_analysis set_clock_groups}

proc exception_lines {sdc} {
  set channel [open $sdc]
  set text [read $channel]
  close $channel
  set found {}
  set number 0
  set start 0
  set command ""
  foreach line [split $text \n] {
    incr number
    if {$command eq ""} { set start $number }
    append command $line
    if {[string index $line end] eq "\\"} {
      set command [string range $command 0 end-1]
      continue
    }
    if {[regexp {^\s*([a-z_]+)} $command -> word] && $word in $::exception_commands} {
      lappend found [list $start [string trim $command]]
    }
    set command ""
  }
  return $found
}

# Options of an exception, split into what selects its paths and which side it acts on
proc path_options {words} {
  set select {}
  set sides {}
  set index 1
  while {$index < [llength $words]} {
    set word [lindex $words $index]
    switch -- $word {
      -from - -to - -through - -rise_from - -fall_from - -rise_to - -fall_to - -rise_through - -fall_through {
        lappend select $word [lindex $words [incr index]]
      }
      -setup { lappend sides max }
      -hold { lappend sides min }
      -comment { incr index }
    }
    incr index
  }
  return [list $select $sides]
}

proc endpoints {side select args} {
  set ends [find_timing_paths -path_delay $side {*}$select {*}$args -group_path_count $::path_limit \
              -endpoint_path_count 1 -unique_paths_to_endpoint]
  if {[llength $ends] >= $::path_limit} { error "$side paths of {$select} reach the limit of $::path_limit" }
  set ::most_paths [expr {max($::most_paths, [llength $ends])}]
  return $ends
}

# One path per endpoint, so no query can return more paths than the design has endpoints. The limit
# stands far above that and the script stops if a query ever reaches it.
set path_limit 1000000
set most_paths 0

# The functional constraints hold scan_en low only when SCAN_EN_FREE is unset, as in sign-off.
unset -nocomplain ::env(SCAN_EN_FREE)

set exception_total 0
set covered_total 0
set every_mode {}
foreach mode {func shift} {
  set sdc $root/constraints/belitung_eq.$mode.sdc
  read_verilog $netlist
  link_design belitung_eq
  read_sdc $sdc
  set_propagated_clock [all_clocks]
  set ::sta_recovery_removal_checks_enabled 1
  set ::sta_gated_clock_checks_enabled 1
  puts ""
  puts "mode $mode, sdc $sdc"
  puts "$mode: [llength [endpoints max {}]] endpoints with a setup check, [llength [endpoints min {}]] with a hold check"

  set owners {}
  set exceptions [exception_lines $sdc]
  incr exception_total [llength $exceptions]
  foreach entry $exceptions {
    lassign $entry line text
    set site [file tail $sdc]:$line
    regexp {^[a-z_]+} $text command
    if {$command in {set_case_analysis set_disable_timing}} {
      puts [format "%-6s %-22s %-6s %8s   %s" $mode $site - - $text]
      continue
    }

    set words [uplevel #0 "list [string range $text [string length $command] end]"]
    lassign [path_options [linsert $words 0 $command]] select sides
    switch -- $command {
      set_max_delay { set sides max }
      set_min_delay { set sides min }
      set_multicycle_path { if {$sides ne "min"} { set sides max } }
      set_false_path { if {$sides eq ""} { set sides {max min} } }
    }

    # A bound is counted on the paths that it now times. A false path hides its paths, so it is
    # taken out for the count and read in again. Its endpoints are counted with unconstrained
    # paths too, and checked says how many of them would have a check without it.
    set pins {}
    set checked 0
    foreach side $sides {
      if {$command eq "set_false_path"} {
        unset_path_exceptions {*}[expr {$side eq "max" ? "-setup" : "-hold"}] {*}$select
        set ends [endpoints $side $select -unconstrained]
      } else {
        set ends [endpoints $side $select]
      }
      foreach end $ends {
        if {$command in {set_max_delay set_min_delay} && ![$end is_path_delay]} continue
        dict set pins [get_full_name [$end pin]] 1
        if {![$end is_unconstrained]} { incr checked }
      }
      if {$command eq "set_false_path"} { uplevel #0 $text }
    }

    set count [dict size $pins]
    incr covered_total $count
    foreach pin [dict keys $pins] {
      dict lappend owners $pin $site
      dict set every_mode $pin 1
    }
    puts [format "%-6s %-22s %-6s %8d   %s   (checked %d)" $mode $site [join $sides /] $count $text $checked]

    # Endpoints by the block that holds them
    set blocks {}
    foreach pin [dict keys $pins] {
      if {[string first / $pin] < 0} {
        dict incr blocks ports
        continue
      }
      set instance [lindex [split $pin /] 0]
      dict incr blocks [string range $instance 0 [expr {[string last . $instance] - 1}]]
    }
    foreach block [lsort [dict keys $blocks]] { puts [format "%44s %8d   in %s" "" [dict get $blocks $block] $block] }
  }

  # Endpoints under more than one exception, by the set of exceptions
  set shared {}
  foreach {pin sites} $owners {
    if {[llength $sites] > 1} { dict incr shared [join $sites " and "] }
  }
  puts "$mode: [dict size $owners] distinct endpoints under an exception, [tcl::mathop::+ 0 {*}[dict values $shared]] under more than one"
  foreach {sites count} $shared { puts "  $count under $sites" }
}

puts ""
puts "both modes: $exception_total exceptions, $covered_total endpoints summed over every exception,\
      [dict size $every_mode] distinct endpoints"
puts "path limit $path_limit, largest query $most_paths paths"
