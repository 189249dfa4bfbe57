# SLVT share
source flow/check/load.tcl

check_run slvt {
  set layout [check_env CHECK_LAYOUT]
  set limit [check_env CHECK_SLVT_LIMIT]
  set block [load_layout $layout]

  # Count the logic cells by threshold voltage
  set counts [dict create logic 0 physical 0 macro 0 SL 0 L 0 R 0 other 0]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set kind [cell_kind $master]
    dict incr counts $kind
    if {$kind ne "logic"} {
      continue
    }
    if {[regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> flavour]} {
      dict incr counts $flavour
    } else {
      dict incr counts other
      check_line "note: [$inst getName] is a [$master getName], of no known flavour"
    }
  }

  set logic [dict get $counts logic]
  check_line [format "counted: %d logic cells (flops, gates, buffers, clock cells, ties), leaving out %d taps, fillers and decaps and %d macros" \
    $logic [dict get $counts physical] [dict get $counts macro]]
  check_line [format "flavours: %d SLVT, %d LVT, %d RVT, %d other" \
    [dict get $counts SL] [dict get $counts L] [dict get $counts R] [dict get $counts other]]
  if {$logic == 0} {
    check_miss "no logic cells to count"
  } else {
    set share [expr {100.0 * [dict get $counts SL] / $logic}]
    check_line [format "SLVT share: %.2f %% of the logic cells, limit %s %%" $share $limit]
    if {$share > $limit} {
      check_miss [format "SLVT share %.2f %% over %s %%" $share $limit]
    }
  }
}
