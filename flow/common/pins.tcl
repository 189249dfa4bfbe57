# Pin placement in named groups along one edge

# Sort the signal ports into the groups, by name and then bit within each.
# A port joins the group of the longest prefix that it starts with, so a
# group of its own can follow the group that a shorter prefix gathers.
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
    foreach prefix [lsort -command longer_first $prefixes] {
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

proc longer_first {a b} {
  return [expr {[string length $b] - [string length $a]}]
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
# coordinate towards another in microns, on the layer's tracks. A centre pin,
# if named, lands at the middle of the span; otherwise the groups are centred.
proc place_pin_groups {edge layer from to pitch group_gap prefixes {centre ""}} {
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
  set gaps [expr {[llength $groups] - 1}]
  set needed [expr {($count - 1 - $gaps) * $pitch + $gaps * $group_gap}]
  if {$needed > $span} {
    set pitch [expr {($span - $gaps * $group_gap) / max($count - 1 - $gaps, 1)}]
    set needed $span
    puts [format "pins: pitch cut to %.3f um to fit %d pins" $pitch $count]
  }
  lassign [track_pattern $layer] origin tracks step
  set step_um [microns $step]
  if {$pitch < 2 * $step_um} {
    error "pins: $count pins do not fit in [format %.1f $span] um"
  }

  # Find the centre pin's distance from the first pin
  set lead [expr {$needed / 2.0}]
  if {$centre ne ""} {
    set before 0
    set groups_before 0
    foreach group $groups {
      set index [lsearch -exact $group $centre]
      if {$index >= 0} {
        set lead [expr {($before + $index) * $pitch + $groups_before * ($group_gap - $pitch)}]
        break
      }
      incr before [llength $group]
      incr groups_before
    }
    set lead [expr {min(max($lead, $needed - $span / 2.0), $span / 2.0)}]
  }

  # Start so that the centre falls at the middle of the span
  set sign [expr {$to >= $from ? 1 : -1}]
  set position [expr {($from + $to) / 2.0 - $sign * $lead}]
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
      if {$name eq $centre} {
        puts [format "pins: %s at %.3f um on the %s edge, the span's middle is %.3f um" \
          $name $along $edge [expr {($from + $to) / 2.0}]]
      }
      set position [expr {$position + $sign * $pitch}]
    }
    set position [expr {$position - $sign * $pitch + $sign * $group_gap}]
  }
  puts "pins: $count pins in [llength $groups] groups on the $edge edge"
}
