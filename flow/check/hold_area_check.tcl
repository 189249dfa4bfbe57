# Hold buffer area
source flow/check/load.tcl

check_run hold_area {
  set layout [check_env CHECK_LAYOUT]
  set limit [check_env CHECK_HOLD_LIMIT]
  set pattern [check_env CHECK_HOLD_NAMES]
  set block [load_layout $layout]

  # Sum the logic area and the share of the hold repair's buffers
  set cell_area 0.0
  set hold_area 0.0
  set hold_count 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[cell_kind $master] ne "logic"} {
      continue
    }
    set area [master_area $master]
    set cell_area [expr {$cell_area + $area}]
    if {[regexp $pattern [$inst getName]]} {
      incr hold_count
      set hold_area [expr {$hold_area + $area}]
    }
  }
  check_line [format "counted: %.1f um2 of logic cells, without taps, fillers, decaps and macros" $cell_area]
  check_line [format "hold buffers: %d named like %s, %.1f um2" $hold_count $pattern $hold_area]

  # Compare with what the repair logged, so that a change of names can't
  # pass as an empty count
  set logged 0
  set logs [expr {[info exists ::env(CHECK_HOLD_LOGS)] ? $::env(CHECK_HOLD_LOGS) : ""}]
  foreach log $logs {
    set in [open [check_file $log] r]
    while {[gets $in line] >= 0} {
      if {[regexp {Inserted ([0-9]+) hold buffers} $line -> count]} {
        incr logged $count
      }
    }
    close $in
  }
  if {[llength $logs] == 0} {
    check_miss "no stage logs given to compare the count with"
  } else {
    check_line "logged: $logged hold buffers inserted in [llength $logs] stage logs"
    if {$hold_count > $logged} {
      check_miss "$hold_count buffers carry the name, more than the $logged inserted"
    }
    if {$logged > 0 && $hold_count == 0} {
      check_miss "$logged buffers were inserted and none carries the name $pattern"
    }
  }

  if {$cell_area <= 0.0} {
    check_miss "no logic cell area"
  } else {
    set share [expr {100.0 * $hold_area / $cell_area}]
    check_line [format "hold buffer share: %.2f %% of the cell area, limit under %s %%" $share $limit]
    if {$share >= $limit} {
      check_miss [format "hold buffers %.2f %% of the cell area, not under %s %%" $share $limit]
    }
  }
}
