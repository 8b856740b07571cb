# Pin placement of the tile, after the power grid so that pins keep off the straps

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# Bits of a port, lowest index first
proc bus_bits {name} {
  set bits {}
  set ports [get_ports -quiet "$name\[*\]"]
  if {![llength $ports]} {
    set ports [get_ports -quiet $name]
  }
  foreach port $ports {
    set full [get_full_name $port]
    if {[regexp {\[(\d+)\]$} $full -> index]} {
      lappend bits [list $index $full]
    } else {
      lappend bits [list 0 $full]
    }
  }
  return [lmap bit [lsort -integer -index 0 $bits] { lindex $bit 1 }]
}

# North partner of each south port
set partner [dict create]
foreach pair $::env(PIN_PAIRS) {
  lassign [split $pair :] north south
  dict set partner $south $north
}

# South order: a bus with one lane more than its partner is interleaved lane by lane
set south_data {}
foreach south $::env(PINS_SOUTH) {
  set bits [bus_bits $south]
  set lane_width [llength $bits]
  if {[dict exists $partner $south]} {
    set extra [expr {[llength $bits] - [llength [bus_bits [dict get $partner $south]]]}]
    if {$extra > 0 && [llength $bits] % $extra == 0} {
      set lane_width $extra
    }
  }
  set lanes [expr {[llength $bits] / $lane_width}]
  for {set bit 0} {$bit < $lane_width} {incr bit} {
    for {set lane 0} {$lane < $lanes} {incr lane} {
      lappend south_data [lindex $bits [expr {$lane * $lane_width + $bit}]]
    }
  }
}

# Scan pins on the south edge, up and down chains alternating: up chains enter here, down chains
# leave here
set south_scan {}
set up_inputs {}
foreach chain $::env(SCAN_CHAINS_UP) {
  lappend up_inputs {*}[bus_bits [lindex [split $chain :] 0]]
}
set down_outputs {}
foreach chain $::env(SCAN_CHAINS_DOWN) {
  lappend down_outputs {*}[bus_bits [lindex [split $chain :] 1]]
}
foreach up $up_inputs down $down_outputs {
  if {$up ne ""} { lappend south_scan $up }
  if {$down ne ""} { lappend south_scan $down }
}

# Scan pins go into the order at the middle of their strip of the edge
set south_pins $south_data
set strips [llength $south_scan]
for {set strip [expr {$strips - 1}]} {$strip >= 0} {incr strip -1} {
  set at [expr {int(($strip + 0.5) * [llength $south_data] / $strips)}]
  set south_pins [linsert $south_pins $at [lindex $south_scan $strip]]
}

# Free tracks of the pin layer over the core, clear of the straps on that layer by a track
set core [$block getCoreArea]
set layer [[ord::get_db_tech] findLayer $::env(PIN_LAYER_SOUTH_NORTH)]
set pitch [$layer getPitch]
set straps {}
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] eq $layer} {
        lappend straps [list [expr {[$box xMin] - $pitch}] [expr {[$box xMax] + $pitch}]]
      }
    }
  }
}
set slots {}
foreach x [[$block findTrackGrid $layer] getGridX] {
  if {$x < [$core xMin] || $x > [$core xMax]} continue
  set free 1
  foreach strap $straps {
    if {$x >= [lindex $strap 0] && $x <= [lindex $strap 1]} {
      set free 0
      break
    }
  }
  if {$free} { lappend slots $x }
}

# Pins spread evenly over the free tracks, in order
set count [llength $south_pins]
if {$count > [llength $slots]} {
  utl::error FLW 901 "$count south pins need more than the [llength $slots] free tracks"
}
set position [dict create]
for {set index 0} {$index < $count} {incr index} {
  set slot [expr {int(($index + 0.5) * [llength $slots] / $count)}]
  dict set position [lindex $south_pins $index] [lindex $slots $slot]
}

# South pins, and each north pin at the x of its south partner
set layer_name $::env(PIN_LAYER_SOUTH_NORTH)
set length [expr {4.0 * [$layer getWidth] / $dbu}]
set size [list [expr {double([$layer getWidth]) / $dbu}] $length]
set south_y [expr {double([$die yMin]) / $dbu + $length / 2}]
set north_y [expr {double([$die yMax]) / $dbu - $length / 2}]
dict for {pin x} $position {
  set x [expr {double($x) / $dbu}]
  place_pin -pin_name $pin -layer $layer_name -location [list $x $south_y] -pin_size $size
  regexp {^([^\[]+)(.*)$} $pin -> base index
  if {[dict exists $partner $base] && [$block findBTerm "[dict get $partner $base]$index"] ne "NULL"} {
    place_pin -pin_name "[dict get $partner $base]$index" -layer $layer_name \
      -location [list $x $north_y] -pin_size $size
  }
}

# Clock and scan enable on the inner edge, at the middle and ten tracks below it
set east_layer [[ord::get_db_tech] findLayer $::env(PIN_LAYER_EAST)]
set east_tracks [[$block findTrackGrid $east_layer] getGridY]
set middle [expr {[llength $east_tracks] / 2}]
set east_size [list $length [expr {double([$east_layer getWidth]) / $dbu}]]
set east_x [expr {double([$die xMax]) / $dbu - $length / 2}]
set step 0
foreach name $::env(PINS_EAST) {
  set y [expr {double([lindex $east_tracks [expr {$middle - 10 * $step}]]) / $dbu}]
  place_pin -pin_name $name -layer $::env(PIN_LAYER_EAST) -location [list $east_x $y] -pin_size $east_size
  incr step
}

# Every port must have its pin
set missing {}
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} { lappend missing [$bterm getName] }
}
if {[llength $missing]} {
  utl::error FLW 902 "No pin plan for [llength $missing] ports, such as [lrange $missing 0 4]"
}
