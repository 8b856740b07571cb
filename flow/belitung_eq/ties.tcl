# Tie cells of the unused tile inputs, each on a free site in the channel beside its pin

source [file join [file dirname [info script]] plan.tcl]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The tie cells come with their own net's name, which a Verilog reader takes for a second
# declaration, so each one is renamed
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match TIE* [[$inst getMaster] getName]] && [$block findNet $name] ne "NULL"} {
    $inst rename "u_$name"
  }
}

# Sites taken by fixed cells (taps) in each row above the top of tile row 0
set rows {}
set taken [dict create]
set lowest [expr {round(($::plan::tile_y0 + $::plan::tile_h) * $dbu)}]
foreach row [$block getRows] {
  set site_width [[$row getSite] getWidth]
  lassign [$row getOrigin] row_x row_y
  if {$row_y < $lowest} {
    continue
  }
  lappend rows [list $row_y $row_x $site_width [$row getSiteCount] [$row getOrient] [$row getName]]
  dict set taken [$row getName] {}
}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED} || [[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  foreach item $rows {
    lassign $item row_y row_x site_width count orient name
    if {[$box yMin] <= $row_y && [$box yMax] > $row_y} {
      for {set site [expr {([$box xMin] - $row_x) / $site_width}]} \
          {$site * $site_width + $row_x < [$box xMax]} {incr site} {
        dict lappend taken $name $site
      }
    }
  }
}

# The free site range nearest to x in a row, or -1
proc free_site {name row_x site_width count x width taken} {
  set taken_sites [dict get $taken $name]
  set first [expr {round(double($x - $row_x) / $site_width - $width / 2.0)}]
  for {set step 0} {$step <= 8} {incr step} {
    foreach site [list [expr {$first + $step}] [expr {$first - $step}]] {
      if {$site < 0 || $site + $width > $count} {
        continue
      }
      set free 1
      for {set index $site} {$index < $site + $width} {incr index} {
        if {$index in $taken_sites} {
          set free 0
          break
        }
      }
      if {$free} {
        return $site
      }
    }
  }
  return -1
}

# Each tie goes to the nearest row of the channel on its pin's side of the tile, as close to the
# pin's x as the sites allow, and stays there
set placed 0
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} {
    continue
  }
  set load ""
  foreach output [$inst getITerms] {
    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
      continue
    }
    foreach iterm [[$output getNet] getITerms] {
      if {[[[$iterm getInst] getMaster] getName] eq "eq_tile"} {
        set load $iterm
      }
    }
  }
  if {$load eq ""} {
    continue
  }
  set tile [[$load getInst] getBBox]
  set pin [$load getBBox]
  set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set north [expr {[$pin yMin] > ([$tile yMin] + [$tile yMax]) / 2}]
  set master [$inst getMaster]
  set height [$master getHeight]

  # Rows of the channel, nearest to the tile edge first
  set candidates {}
  foreach item $rows {
    lassign $item row_y
    if {$north} {
      set gap [expr {$row_y - [$tile yMax]}]
    } else {
      set gap [expr {[$tile yMin] - ($row_y + $height)}]
    }
    if {$gap >= 0 && $gap < $::plan::channel_y * $dbu} {
      lappend candidates [list $gap {*}$item]
    }
  }
  set done 0
  foreach item [lsort -integer -index 0 $candidates] {
    lassign $item gap row_y row_x site_width count orient name
    set width [expr {[$master getWidth] / $site_width}]
    set site [free_site $name $row_x $site_width $count $pin_x $width $taken]
    if {$site < 0} {
      continue
    }
    for {set index $site} {$index < $site + $width} {incr index} {
      dict lappend taken $name $index
    }
    $inst setOrient $orient
    $inst setLocation [expr {$row_x + $site * $site_width}] $row_y
    $inst setPlacementStatus FIRM
    set done 1
    incr placed
    break
  }
  if {!$done} {
    utl::error FLW 960 "Ties: no free site in the channel beside [[$load getInst] getName]/[[$load getMTerm] getName]"
  }
}
utl::info FLW 961 "Ties: $placed tie cells fixed in the channels beside their tile pins"
