# ECO on a routed database

# Read the worst setup slack at SS and hold slack at SS and FF, in ps
proc eco_slacks {} {
  set slacks [dict create setup_SS [worst_slack -max -corner SS]]
  foreach corner {SS FF} {
    dict set slacks hold_$corner [worst_slack -min -corner $corner]
  }
  return $slacks
}

proc eco_slack_lines {label slacks} {
  set lines {}
  dict for {check slack} $slacks {
    lappend lines [format "%-7s %-9s %8.1f ps" $label $check $slack]
  }
  return $lines
}

# Name, master and location of every instance
proc eco_inventory {} {
  set inventory [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set inventory [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  return $inventory
}

# Compare two inventories: instances added, removed, resized and moved
proc eco_changes {before after} {
  set changes [dict create added {} removed {} resized {} moved {}]
  dict for {name entry} $after {
    if {![dict exists $before $name]} {
      dict lappend changes added $name
      continue
    }
    set old [dict get $before $name]
    if {[lindex $old 0] ne [lindex $entry 0]} {
      dict lappend changes resized $name
    } elseif {[lrange $old 1 2] ne [lrange $entry 1 2]} {
      dict lappend changes moved $name
    }
  }
  dict for {name entry} $before {
    if {![dict exists $after $name]} {
      dict lappend changes removed $name
    }
  }
  return $changes
}

# Repair the checks under their floors, legalize only the new and resized
# cells, and route again what they touch. Returns the changes.
proc eco_repair {slacks floors margins} {
  set block [ord::get_db_block]
  set before [eco_inventory]

  # Repair on the extracted wires, inside the guides of the global route,
  # slew first where the level keeps a margin on it
  global_route -start_incremental
  if {[dict exists $margins slew] && [dict get $margins slew] ne ""} {
    repair_design -slew_margin [dict get $margins slew]
  }
  if {[dict get $slacks setup_SS] < [dict get $floors setup]} {
    repair_timing -setup -setup_margin [dict get $margins setup] -skip_cell_moves -skip_placing_again
  }
  if {min([dict get $slacks hold_SS], [dict get $slacks hold_FF]) < [dict get $floors hold]} {
    repair_timing -hold -hold_margin [dict get $margins hold]
  }

  # Hold the cells that repair left alone while the new ones are legalized
  set locked {}
  dict for {name entry} $before {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [[$inst getMaster] getName] eq [lindex $entry 0] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  # Take the wires off every signal net of a changed cell, so that the
  # router joins its pins again
  set changes [eco_changes $before [eco_inventory]]
  set nets {}
  foreach name [concat [dict get $changes added] [dict get $changes resized] [dict get $changes moved]] {
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        dict set nets [$net getName] $net
      }
    }
  }
  dict for {name net} $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  dict set changes rerouted [dict keys $nets]
  return $changes
}

# Write what the ECO found and changed
proc eco_report {file lines changes} {
  set out [open $file w]
  foreach line $lines {
    puts $out $line
  }
  foreach kind {added removed resized moved rerouted} {
    set names [expr {[dict exists $changes $kind] ? [dict get $changes $kind] : {}}]
    puts $out [format "%-9s %d" $kind [llength $names]]
  }
  foreach kind {added removed resized moved} {
    if {[dict exists $changes $kind]} {
      foreach name [lsort [dict get $changes $kind]] {
        puts $out "$kind $name"
      }
    }
  }
  close $out
  puts [exec head -20 $file]
}
