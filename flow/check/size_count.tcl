# Instance list of a layout
source flow/check/load.tcl

check_run size_count {
  set layout [check_env CHECK_LAYOUT]
  set dump [check_env CHECK_DUMP]
  set block [load_layout $layout]

  # Write one row per instance, with fillers only counted
  set out [open $dump w]
  puts $out "# layout\t$layout"
  set fillers 0
  set rows 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    if {$type eq "CORE_SPACER"} {
      incr fillers
      continue
    }

    # Mark the cells that drive a clock net
    set clock 0
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {[$term isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
        set clock 1
      }
    }
    puts $out [join [list [$inst getName] [$master getName] $type [cell_kind $master] $clock] "\t"]
    incr rows
  }
  puts $out "# fillers\t$fillers"
  puts $out "# rows\t$rows"
  close $out
  check_line "size: $rows instances listed and $fillers fillers counted in $dump"
}
