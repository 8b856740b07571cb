# Hold buffers and delay cells of a layout by the kind of path that they pad, from the database
# alone. A chain of hold cells is followed back to its driver and on to its loads.
#   HOLD_ODB   database to read
#   HOLD_JSON  optional file for the counts
read_db $::env(HOLD_ODB)
set block [ord::get_db_block]

proc is_hold {inst} {
  return [string match hold* [$inst getName]]
}

proc is_flop {master} {
  return [regexp {^(SDFH|DFFH|DFFL|ASYNC_DFF)} [$master getName]]
}

# Driver of a chain: an instance pin or a port
proc chain_driver {inst} {
  set seen {}
  while {1} {
    set net ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set net [$iterm getNet]
      }
    }
    if {$net eq ""} {
      return [list none ""]
    }
    foreach bterm [$net getBTerms] {
      return [list port [$bterm getName]]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return [list none [$net getName]]
    }
    set previous [$driver getInst]
    if {![is_hold $previous] || $previous in $seen} {
      return [list pin $driver]
    }
    lappend seen $previous
    set inst $previous
  }
}

# Loads of a chain: instance pins and ports past the last hold cell
proc chain_loads {inst} {
  set loads {}
  set front [list $inst]
  set seen {}
  while {[llength $front]} {
    set next {}
    foreach cell $front {
      lappend seen $cell
      foreach iterm [$cell getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
          continue
        }
        set net [$iterm getNet]
        foreach bterm [$net getBTerms] {
          lappend loads [list port [$bterm getName]]
        }
        foreach sink [$net getITerms] {
          if {![$sink isInputSignal]} {
            continue
          }
          set load [$sink getInst]
          if {[is_hold $load]} {
            if {$load ni $seen} {
              lappend next $load
            }
          } else {
            lappend loads [list pin $sink]
          }
        }
      }
    }
    set front $next
  }
  return $loads
}

# Class of a chain, from its loads first and then its driver
proc chain_class {driver loads} {
  set classes {}
  foreach load $loads {
    lassign $load kind object
    if {$kind eq "port"} {
      lappend classes "output port"
      continue
    }
    set inst [$object getInst]
    set master [$inst getMaster]
    set pin [[$object getMTerm] getName]
    if {[string match output* [$inst getName]]} {
      lappend classes "output port"
    } elseif {[$master isBlock]} {
      lappend classes "input of [$master getName]"
    } elseif {[is_flop $master] && $pin eq "SI"} {
      lappend classes "scan input"
    } elseif {[is_flop $master]} {
      lappend classes "data input"
    } else {
      lappend classes "logic"
    }
  }
  lassign $driver kind object
  set from_port [expr {$kind eq "port" || ($kind eq "pin" && [string match input* [[$object getInst] getName]])}]
  foreach class {"scan input" "output port"} {
    if {$class in $classes} {
      return $class
    }
  }
  if {$from_port} {
    return "input port"
  }
  if {$kind eq "pin" && [[[$object getInst] getMaster] isBlock]} {
    return "output of [[[$object getInst] getMaster] getName]"
  }
  if {"data input" in $classes} {
    return "data input"
  }
  foreach class $classes {
    if {[string match "input of *" $class]} {
      return $class
    }
  }
  return "logic"
}

# Chains start at a hold cell whose driver is no hold cell
set counts [dict create]
set chains [dict create]
set total 0
foreach inst [$block getInsts] {
  if {![is_hold $inst]} {
    continue
  }
  incr total
  set head 1
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      foreach source [[$iterm getNet] getITerms] {
        if {[$source isOutputSignal] && [is_hold [$source getInst]]} {
          set head 0
        }
      }
    }
  }
  if {!$head} {
    continue
  }

  # Cells of this chain, counted from its head
  set members [list $inst]
  set front [list $inst]
  while {[llength $front]} {
    set next {}
    foreach cell $front {
      foreach iterm [$cell getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          foreach sink [[$iterm getNet] getITerms] {
            set load [$sink getInst]
            if {[$sink isInputSignal] && [is_hold $load] && $load ni $members} {
              lappend members $load
              lappend next $load
            }
          }
        }
      }
    }
    set front $next
  }
  set class [chain_class [chain_driver $inst] [chain_loads $inst]]
  dict incr counts $class [llength $members]
  dict incr chains $class
}

set counted [tcl::mathop::+ 0 {*}[dict values $counts]]
foreach class [lsort [dict keys $counts]] {
  puts [format "hold: %-30s %6d cells in %5d chains" $class [dict get $counts $class] [dict get $chains $class]]
}
puts [format "hold: %-30s %6d cells (%d counted in chains)" total $total $counted]
if {$counted != $total} {
  puts "hold: error, [expr {$total - $counted}] hold cells belong to no chain"
  exit 1
}
if {[info exists ::env(HOLD_JSON)]} {
  set out [open $::env(HOLD_JSON) w]
  puts $out "\{"
  set rows {}
  foreach class [lsort [dict keys $counts]] {
    lappend rows "  \"$class\": [dict get $counts $class]"
  }
  lappend rows "  \"total\": $total"
  puts $out [join $rows ",\n"]
  puts $out "\}"
  close $out
}
