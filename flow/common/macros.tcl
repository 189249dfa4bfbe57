# Macro queries and placement helpers

proc sort_by_name {insts} {
  set entries [lmap inst $insts {list [$inst getName] $inst}]
  return [lmap entry [lsort -dictionary -index 0 $entries] {lindex $entry 1}]
}

proc insts_of_master {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return [sort_by_name $found]
}

proc all_macros {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend found $inst
    }
  }
  return [sort_by_name $found]
}

proc master_size {master_name} {
  set master [[ord::get_db] findMaster $master_name]
  return [list [microns [$master getWidth]] [microns [$master getHeight]]]
}

# Pair macros that share the net on one pin, such as a bank pair on one
# address; fall back to name order when the nets do not part them in twos
proc pair_by_net {insts pin} {
  set groups [dict create]
  foreach inst $insts {
    set iterm [$inst findITerm $pin]
    set net [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
    set key [expr {$net eq "NULL" ? [$inst getName] : [$net getName]}]
    dict lappend groups $key $inst
  }
  set pairs {}
  foreach members [dict values $groups] {
    if {[llength $members] != 2} {
      set pairs {}
      break
    }
    lappend pairs $members
  }
  if {[llength $pairs] == 0} {
    puts "macro: $pin does not part the macros in twos; pairing them by name"
    foreach {first second} $insts {
      lappend pairs [concat $first $second]
    }
  }
  set entries [lmap pair $pairs {list [[lindex $pair 0] getName] $pair}]
  return [lmap entry [lsort -dictionary -index 0 $entries] {lindex $entry 1}]
}

proc site_size {site_name} {
  foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite $site_name]
    if {$site ne "NULL"} {
      return [list [microns [$site getWidth]] [microns [$site getHeight]]]
    }
  }
  error "no site $site_name"
}

# Tell whether a database box lies inside {x1 y1 x2 y2} in database units
proc box_inside {box bounds} {
  lassign $bounds x1 y1 x2 y2
  return [expr {[$box xMin] >= $x1 && [$box yMin] >= $y1 && [$box xMax] <= $x2 && [$box yMax] <= $y2}]
}

proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-9) * $step}]
}

proc snap_down {value step} {
  return [expr {floor($value / $step + 1e-9) * $step}]
}

# Place a macro on the tracks that place_macro picks, then step it back by
# whole M4 pitches until it ends below the given bounds (the core by default).
# The first try starts one pitch low, since the snap may move it up onto a
# neighbour, which place_macro refuses.
proc place_fixed {inst x y orientation {right ""} {top ""}} {
  set name [$inst getName]
  set core [[ord::get_db_block] getCoreArea]
  set right [expr {$right eq "" ? [$core xMax] : [dbu $right]}]
  set top [expr {$top eq "" ? [$core yMax] : [dbu $top]}]
  set pitch [dbu 0.048]
  place_macro -macro_name $name -location [list $x [expr {$y - [microns $pitch]}]] -orientation $orientation
  set box [$inst getBBox]
  set left [expr {$pitch * ceil(max(0, [$box xMax] - $right) / double($pitch))}]
  set down [expr {$pitch * ceil(max(0, [$box yMax] - $top) / double($pitch))}]
  if {$left > 0 || $down > 0} {
    $inst setPlacementStatus PLACED
    place_macro -macro_name $name -location [list [microns [expr {[$box xMin] - $left}]] \
      [microns [expr {[$box yMin] - $down}]]] -orientation $orientation -exact
    set box [$inst getBBox]
  }
  $inst setPlacementStatus FIRM
  puts [format "macro: %-40s %-4s at (%.3f %.3f) - (%.3f %.3f)" $name $orientation \
    [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
  return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}
