# Spare cells in clusters of twelve, so that a later fix needs new metal only

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

namespace eval ::spare {
  variable rows [dict create]
  variable taken [dict create]
}

# Cluster mix in placement order
# The cells up to half the cluster's width take its lower line and the rest the upper one.
set spare_mix {
  flop SDFHx1 nand3 NAND3x1 nor3 NOR3x1 tie TIELOx1 and4 AND4x1 ao22 AO22x1 ao31 AO31x2
  oa21 OA21x2 and2 AND2x2 or2 OR2x2 inv0 INVx1 inv1 INVx1 buf BUFx2
}
set spare_masters [dict create]
set cluster_width 0
foreach {kind cell} $spare_mix {
  set master [[ord::get_db] findMaster "${cell}_ASAP7_75t_L"]
  if {$master eq "NULL"} {
    utl::error FLW 970 "Spares: no master ${cell}_ASAP7_75t_L in the libraries"
  }
  dict set spare_masters $kind $master
  incr cluster_width [$master getWidth]
}
set spare_lines {{} {}}
set line_widths {0 0}
set run 0
foreach {kind cell} $spare_mix {
  set line [expr {2 * $run < $cluster_width ? 0 : 1}]
  set width [[dict get $spare_masters $kind] getWidth]
  lset spare_lines $line [linsert [lindex $spare_lines $line] end $kind]
  lset line_widths $line [expr {[lindex $line_widths $line] + $width}]
  incr run $width
}

# Scan enable: the net on the SE pins of most scan flops
set enables [dict create]
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] eq "NULL" || [$inst findITerm SE] eq "NULL"} {
    continue
  }
  set net [[$inst findITerm SE] getNet]
  if {$net ne "NULL"} {
    dict incr enables [$net getName]
  }
}
if {![dict size $enables]} {
  utl::error FLW 971 "Spares: no scan flop has its scan enable connected"
}
set scan_enable [$block findNet [lindex [lsort -stride 2 -index 1 -integer -decreasing $enables] 0]]

# Clock of the spare flops before the tree exists: the net of the clock port, which must reach
# scan flops without a gate
proc ::spare::clock_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    utl::error FLW 972 "Spares: no clock port $name"
  }
  set net [$bterm getNet]
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK" && [[$iterm getInst] findITerm SI] ne "NULL"} {
      return $net
    }
  }
  utl::error FLW 973 "Spares: the net of $name clocks no scan flop directly"
}

# Rows by their y, as {x_low x_high origin site orientation}
set first_row [lindex [$block getRows] 0]
set ::spare::row_height [[$first_row getSite] getHeight]
set ::spare::row_base [lindex [$first_row getOrigin] 1]
foreach row [$block getRows] {
  set box [$row getBBox]
  lassign [$row getOrigin] origin y
  dict lappend ::spare::rows $y [list [$box xMin] [$box xMax] $origin [$row getSpacing] [$row getOrient]]
}

# Stretches of the rows that a box takes
proc ::spare::cover {x_low y_low x_high y_high} {
  variable taken
  variable row_height
  variable row_base
  set first [expr {($y_low - $row_height - $row_base) / $row_height + 1}]
  set last [expr {($y_high - $row_base - 1) / $row_height}]
  for {set index $first} {$index <= $last} {incr index} {
    dict lappend taken [expr {$row_base + $index * $row_height}] [list $x_low $x_high]
  }
}

# Free stretches of the rows at y between two x, as {low high origin site orientation}
proc ::spare::gaps {y x_low x_high} {
  variable rows
  variable taken
  if {![dict exists $rows $y]} {
    return {}
  }
  set blocked {}
  if {[dict exists $taken $y]} {
    set blocked [lsort -integer -index 0 [dict get $taken $y]]
  }
  set found {}
  foreach row [dict get $rows $y] {
    lassign $row start end origin site orient
    set cursor [expr {max($start, $x_low)}]
    set end [expr {min($end, $x_high)}]
    foreach stretch $blocked {
      lassign $stretch low high
      if {$high <= $cursor || $low >= $end} {
        continue
      }
      if {$low > $cursor} {
        lappend found [list $cursor $low $origin $site $orient]
      }
      set cursor [expr {max($cursor, $high)}]
    }
    if {$cursor < $end} {
      lappend found [list $cursor $end $origin $site $orient]
    }
  }
  return $found
}

# Lower left corner and row orientations of the free spot for two lines of cells that lies
# nearest to a point of an area, or nothing
proc ::spare::fit {area x y widths} {
  variable rows
  variable row_height
  lassign $area x_low y_low x_high y_high
  lassign $widths lower_width upper_width
  set desired [expr {$x - max($lower_width, $upper_width) / 2}]
  set candidates {}
  foreach row_y [dict keys $rows] {
    if {$row_y >= $y_low && $row_y + 2 * $row_height <= $y_high} {
      lappend candidates [list [expr {abs($row_y + $row_height - $y)}] $row_y]
    }
  }
  set best {}
  set best_cost 0
  foreach candidate [lsort -integer -index 0 $candidates] {
    lassign $candidate cost_y row_y
    if {$best ne "" && $cost_y >= $best_cost} {
      break
    }
    foreach lower [gaps $row_y $x_low $x_high] {
      lassign $lower lower_low lower_high origin site lower_orient
      foreach upper [gaps [expr {$row_y + $row_height}] $x_low $x_high] {
        lassign $upper upper_low upper_high upper_origin upper_site upper_orient
        set low [expr {max($lower_low, $upper_low)}]
        set high [expr {min($lower_high - $lower_width, $upper_high - $upper_width)}]
        set spot [expr {min(max($desired, $low), $high)}]
        set spot [expr {$origin + round(double($spot - $origin) / $site) * $site}]
        if {$spot < $low} {
          incr spot $site
        }
        if {$spot > $high} {
          incr spot -$site
        }
        if {$spot < $low || $spot > $high || ($spot - $upper_origin) % $upper_site != 0} {
          continue
        }
        set cost [expr {$cost_y + abs($spot - $desired)}]
        if {$best eq "" || $cost < $best_cost} {
          set best [list $spot $row_y $lower_orient $upper_orient]
          set best_cost $cost
        }
      }
    }
  }
  return $best
}

# Fixed cells and placement blockages, soft ones too
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
    set box [$inst getBBox]
    ::spare::cover [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  ::spare::cover [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# Clusters as {x y area clock}
# Regions come first, since their areas are the smaller.
set clusters {}
if {[info exists ::env(SPARE_REGIONS)]} {
  foreach region $::env(SPARE_REGIONS) {
    lassign [split $region :] pattern count clocks
    set clocks [split $clocks /]
    set xs {}
    set ys {}
    foreach inst [$block getInsts] {
      if {[$inst getPlacementStatus] eq "NONE" || [[$inst getMaster] isBlock]} {
        continue
      }
      if {[string match $pattern [$inst getName]]} {
        set box [$inst getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
      }
    }
    if {![llength $xs]} {
      utl::error FLW 975 "Spares: no placed cell matches $pattern"
    }

    # A unit's box is the middle 90% of its cells in each direction, because a few of them sit
    # beside the far ports and macros that they drive
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    set last [expr {[llength $xs] - 1}]
    set area [list [lindex $xs [expr {int(0.05 * $last)}]] [lindex $ys [expr {int(0.05 * $last)}]] \
                   [lindex $xs [expr {int(0.95 * $last)}]] [lindex $ys [expr {int(0.95 * $last)}]]]
    lassign $area x_low y_low x_high y_high
    set width [expr {$x_high - $x_low}]
    set height [expr {max($y_high - $y_low, 1)}]

    # Points on lines across the box, as many to a line as its shape asks for
    set columns [expr {max(1, min($count, round(sqrt(double($count) * $width / $height))))}]
    set bands [expr {($count + $columns - 1) / $columns}]
    for {set index 0} {$index < $count} {incr index} {
      set band [expr {$index / $columns}]
      set in_band [expr {min($columns, $count - $band * $columns)}]
      set x [expr {$x_low + round(($index % $columns + 0.5) * $width / $in_band)}]
      set y [expr {$y_low + round(($band + 0.5) * $height / $bands)}]
      lappend clusters [list $x $y $area [lindex $clocks [expr {$index % [llength $clocks]}]]]
    }
    lassign [lmap value $area {format %.1f [expr {double($value) / $dbu}]}] left bottom right top
    utl::info FLW 976 "Spares: $count clusters in the box of $pattern, x $left to $right um, y $bottom to $top um"
  }
}

# Grid over the core, or over the part of it below the lowest instance of SPARE_GRID_BELOW
set area [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
if {[info exists ::env(SPARE_GRID_BELOW)]} {
  set bottom ""
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::env(SPARE_GRID_BELOW)} {
      set y [[$inst getBBox] yMin]
      if {$bottom eq "" || $y < $bottom} {
        set bottom $y
      }
    }
  }
  if {$bottom eq ""} {
    utl::error FLW 977 "Spares: no instance of $::env(SPARE_GRID_BELOW)"
  }
  lset area 3 $bottom
}
lassign $area x_low y_low x_high y_high
lassign $::env(SPARE_GRID) columns bands
for {set band 0} {$band < $bands} {incr band} {
  for {set column 0} {$column < $columns} {incr column} {
    set x [expr {$x_low + round(($column + 0.5) * ($x_high - $x_low) / $columns)}]
    set y [expr {$y_low + round(($band + 0.5) * ($y_high - $y_low) / $bands)}]
    lappend clusters [list $x $y $area $::env(SPARE_CLOCK)]
  }
}

# Clusters, each fixed (FIRM, which DEF writes as FIXED) at the free spot nearest to its point
set clock_nets [dict create]
set flops [dict create]
set number 0
foreach cluster $clusters {
  lassign $cluster x y area clock
  set name [format "spare_c%02d" $number]
  incr number
  if {![dict exists $clock_nets $clock]} {
    dict set clock_nets $clock [::spare::clock_net $clock]
  }
  set spot [::spare::fit $area $x $y $line_widths]
  if {$spot eq ""} {
    utl::error FLW 978 "Spares: no free spot for $name near ([expr {double($x) / $dbu}], [expr {double($y) / $dbu}]) um"
  }
  lassign $spot left bottom lower_orient upper_orient

  # Every input on the tie but the flop's clock, scan enable and scan input
  set tie_net [odb::dbNet_create $block "${name}_tie_low"]
  set cells {}
  foreach kinds $spare_lines orient [list $lower_orient $upper_orient] line_y [list $bottom [expr {$bottom + $::spare::row_height}]] {
    set x_at $left
    foreach kind $kinds {
      set master [dict get $spare_masters $kind]
      set inst [odb::dbInst_create $block $master "${name}_$kind"]
      if {$kind eq "flop"} {
        [$inst findITerm CLK] connect [dict get $clock_nets $clock]
        [$inst findITerm SE] connect $scan_enable
        [$inst findITerm D] connect $tie_net
      } else {
        foreach iterm [$inst getITerms] {
          if {($kind eq "tie" && [$iterm isOutputSignal]) || ($kind ne "tie" && [$iterm isInputSignal])} {
            $iterm connect $tie_net
          }
        }
        lappend cells $inst
      }
      $inst setOrient $orient
      $inst setLocation $x_at $line_y
      $inst setPlacementStatus FIRM
      incr x_at [$master getWidth]
    }
    ::spare::cover $left $line_y $x_at [expr {$line_y + $::spare::row_height}]
  }

  # The flop stays free of dont_touch, which would stop the clock tree builder
  foreach inst $cells {
    $inst setDoNotTouch 1
  }
  $tie_net setDoNotTouch 1
  dict incr flops $clock
}
global_connect

set counts [lmap {clock count} $flops {format "%d on %s" $count $clock}]
utl::info FLW 979 "Spares: $number clusters of [expr {[llength $spare_mix] / 2 - 1}] cells and a tie, flops [join $counts {, }]"
