# Crossings between tiles stay wires from pin to pin: no repair may buffer them. The scan chains
# are stitched by now, so their crossings are final.
source [file join [file dirname [info script]] plan.tcl]

set crossings [::plan::crossing_nets]
foreach net $crossings {
  $net setDoNotTouch 1
}
puts "Placement: [llength $crossings] crossing nets kept as wires"
