# Pin placement in named groups along one edge

# Sort the signal ports into the groups, by name and then bit within each
proc pin_groups {prefixes} {
  set block [ord::get_db_block]
  set groups [dict create]
  foreach prefix $prefixes {
    dict set groups $prefix {}
  }
  set others {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$bterm getName]
    set bit 0
    set base $name
    regexp {^(.*)\[([0-9]+)\]$} $name -> base bit
    set entry [list $base $bit $name]
    set placed 0
    foreach prefix $prefixes {
      if {[string match "$prefix*" $name]} {
        dict lappend groups $prefix $entry
        set placed 1
        break
      }
    }
    if {!$placed} {
      lappend others $entry
    }
  }

  set result {}
  foreach prefix $prefixes {
    set members [lsort -integer -index 1 [dict get $groups $prefix]]
    set members [lsort -dictionary -index 0 $members]
    if {[llength $members] > 0} {
      lappend result [lmap entry $members {lindex $entry 2}]
    }
  }
  if {[llength $others] > 0} {
    puts "pins: warning: ports outside the groups go last: [lmap entry $others {lindex $entry 2}]"
    set others [lsort -dictionary -index 0 [lsort -integer -index 1 $others]]
    lappend result [lmap entry $others {lindex $entry 2}]
  }
  return $result
}

proc track_pattern {layer_name} {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  if {[$layer getDirection] eq "HORIZONTAL"} {
    return [$grid getGridPatternY 0]
  }
  return [$grid getGridPatternX 0]
}

# Place the groups along an edge (left, right, bottom or top), from one
# coordinate towards another in microns, on the layer's tracks
proc place_pin_groups {edge layer from to pitch group_gap prefixes} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set groups [pin_groups $prefixes]
  set count 0
  foreach group $groups {
    incr count [llength $group]
  }
  if {$count == 0} {
    return
  }

  # Shrink the pitch if the groups do not fit
  set span [expr {abs($to - $from)}]
  set needed [expr {($count - 1) * $pitch + ([llength $groups] - 1) * $group_gap}]
  if {$needed > $span} {
    set pitch [expr {($span - ([llength $groups] - 1) * $group_gap) / ($count - 1)}]
    set needed $span
    puts [format "pins: pitch cut to %.3f um to fit %d pins" $pitch $count]
  }
  lassign [track_pattern $layer] origin tracks step
  set step_um [microns $step]
  if {$pitch < 2 * $step_um} {
    error "pins: $count pins do not fit in [format %.1f $span] um"
  }

  # Centre the groups on the span
  set sign [expr {$to >= $from ? 1 : -1}]
  set position [expr {($from + $to) / 2.0 - $sign * $needed / 2.0}]
  set used {}
  foreach group $groups {
    foreach name $group {
      set track [expr {round(([dbu $position] - $origin) / double($step))}]
      while {$track in $used} {
        incr track $sign
      }
      lappend used $track
      set along [microns [expr {$origin + $track * $step}]]
      switch $edge {
        left { set location [list [microns [$die xMin]] $along] }
        right { set location [list [microns [$die xMax]] $along] }
        bottom { set location [list $along [microns [$die yMin]]] }
        top { set location [list $along [microns [$die yMax]]] }
      }
      place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
      set position [expr {$position + $sign * $pitch}]
    }
    set position [expr {$position - $sign * $pitch + $sign * $group_gap}]
  }
  puts "pins: $count pins in [llength $groups] groups on the $edge edge"
}
