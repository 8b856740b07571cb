# Scan chains stitched by location after a first placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Bits of a port, lowest index first
proc bus_bits {name} {
  set bits {}
  set ports [get_ports -quiet "$name\[*\]"]
  if {![llength $ports]} {
    set ports [get_ports -quiet $name]
  }
  foreach port $ports {
    set full [get_full_name $port]
    set index 0
    regexp {\[(\d+)\]$} $full -> index
    lappend bits [list $index [[ord::get_db_block] findBTerm $full]]
  }
  return [lmap bit [lsort -integer -index 0 $bits] { lindex $bit 1 }]
}

proc pin_x {bterm} {
  set box [$bterm getBBox]
  expr {([$box xMin] + [$box xMax]) / 2}
}

# Scan flops are the cells with a scan input and enable
proc find_scan_flops {} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst findITerm SI] ne "NULL" && [$inst findITerm SE] ne "NULL"} {
      lappend flops $inst
    }
  }
  return $flops
}

# First placement, with the pins fixed and without timing, unless one was made already
if {[[lindex [find_scan_flops] 0] getPlacementStatus] eq "NONE"} {
  global_placement -density $::env(PLACE_DENSITY)
}

# Spare cells, whose flops join the chains like the others
source $::env(SPARE_CELLS_TCL)
set scan_flops [find_scan_flops]

# Chains as {x input output direction}, ordered by x of their south pin
set chains {}
foreach {variable direction} {SCAN_CHAINS_UP up SCAN_CHAINS_DOWN down} {
  foreach chain $::env($variable) {
    lassign [split $chain :] input output
    foreach in_bterm [bus_bits $input] out_bterm [bus_bits $output] {
      set south [expr {$direction eq "up" ? $in_bterm : $out_bterm}]
      lappend chains [list [pin_x $south] $in_bterm $out_bterm $direction]
    }
  }
}
set chains [lsort -integer -index 0 $chains]

# Scan flops by x, in as many groups of equal size as there are chains
set flops {}
foreach inst $scan_flops {
  lassign [$inst getLocation] x y
  lappend flops [list $x $y $inst]
}
set flops [lsort -integer -index 0 $flops]
set count [llength $chains]
set total [llength $flops]
set core [$block getCoreArea]
set band [expr {max(1, round(sqrt(2.0 * [$core dy] * [$core dx] / max(1, $total))))}]

# A chain runs from its input edge to its output edge through its group, turning at each band;
# the band height makes the wire of a serpentine through that many flops shortest
set start 0
set lengths {}
for {set index 0} {$index < $count} {incr index} {
  lassign [lindex $chains $index] x in_bterm out_bterm direction
  set end [expr {($index + 1) * $total / $count}]
  set group [lrange $flops $start [expr {$end - 1}]]
  set start $end

  set ordered {}
  foreach flop $group {
    lassign $flop x y inst
    set row [expr {$y / $band}]
    lappend ordered [list $row [expr {$row % 2 ? -$x : $x}] $inst]
  }
  set ordered [lsort -integer -index 1 $ordered]
  set ordered [lsort -integer -index 0 $ordered]
  if {$direction eq "down"} {
    set ordered [lreverse $ordered]
  }

  set net [$in_bterm getNet]
  foreach item $ordered {
    set inst [lindex $item 2]
    [$inst findITerm SI] connect $net
    set output [$inst findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$inst getName]_scan_out"]
      $output connect $net
    }
  }

  # The scan output port leaves its tie cell for the last flop of the chain
  set old [$out_bterm getNet]
  $out_bterm disconnect
  $out_bterm connect $net
  if {$old ne "NULL" && $old ne $net} {
    foreach iterm [$old getITerms] {
      if {[string match TIE* [[[$iterm getInst] getMaster] getName]]} {
        odb::dbInst_destroy [$iterm getInst]
      }
    }
    if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
      odb::dbNet_destroy $old
    }
  }
  lappend lengths [llength $ordered]
}
utl::info FLW 920 "Scan: $total flops in $count chains of [lsort -integer -unique $lengths] flops, bands of [expr {double($band) / $dbu}] um"
