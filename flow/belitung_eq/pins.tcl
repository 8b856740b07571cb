# Pin order: south edge ADC bus then FEC bus, west to east; west edge register port, clocks,
# resets and scan, south to north
source [file join [file dirname [info script]] plan.tcl]

proc bus {name} {
  set bits [lmap bit [get_ports -quiet "${name}\[*\]"] {get_full_name $bit}]
  set order [lsort -integer [lmap bit $bits {regsub {.*\[(\d+)\]$} $bit {\1}}]]
  return [lmap index $order {format "%s\[%d\]" $name $index}]
}

proc port {name} {
  if {[llength [get_ports -quiet $name]] != 1} {
    error "pins: no port $name"
  }
  return [list $name]
}

# Pins at a whole number of tracks apart, centred on the span from low to high
proc spread {names layer axis low high pitch offset} {
  set count [llength $names]
  set step [expr {int(($high - $low) / $count / $pitch)}]
  if {$step < 2} {
    error "pins: [lindex $names 0] and the rest do not fit between $low and $high um"
  }
  set first [expr {($low + $high) / 2 - $step * $pitch * ($count - 1) / 2}]
  set first [expr {$offset + round(($first - $offset) / $pitch) * $pitch}]
  foreach name $names {
    if {$axis eq "x"} {
      place_pin -pin_name $name -layer $layer -location [list $first 0] -force_to_die_boundary
    } else {
      place_pin -pin_name $name -layer $layer -location [list 0 $first] -force_to_die_boundary
    }
    set first [expr {$first + $step * $pitch}]
  }
}

# ADC bus under the feeder SRAMs and FEC bus under the decision SRAMs, each with its valid at
# its west end
set feed_east [expr {$::plan::core_lx + $::plan::feed_columns * $::plan::pair_pitch}]
spread [concat [port adc_valid] [bus adc_data]] M5 x $::plan::core_lx $feed_east \
  $::plan::m5_pitch $::plan::m5_offset
spread [concat [port fec_valid] [bus fec_data]] M5 x $feed_east $::plan::core_ux \
  $::plan::m5_pitch $::plan::m5_offset

# West edge, beside the strip
set west [concat \
  [port cfg_req] [port cfg_we] [bus cfg_addr] [bus cfg_wdata] [port cfg_ack] [bus cfg_rdata] \
  [port cfg_clk] [port clk] \
  [port cfg_rst_n] [port rst_n] \
  [port scan_en] [bus scan_in] [bus scan_out]]
spread $west M4 y $::plan::core_ly $::plan::strip_top $::plan::m4_pitch $::plan::m4_offset
