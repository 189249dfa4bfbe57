# Flat timing
source flow/check/flat_load.tcl

check_run flat_timing {
  set corner [load_flat]
  set out [check_env CHECK_OUT]
  file mkdir $out
  set paths [check_env CHECK_PATHS]

  # Count what the parasitics leave out
  set file [file join $out flat_unannotated_[string tolower $corner].rpt]
  set found [unannotated_nets $file]
  foreach {kind text} {unannotated "nets without parasitics" partial "nets with parasitics that miss some loads" \
      floating "drivers with no load, not counted"} {
    set names [dict get $found $kind]
    check_line "annotation: [llength $names] $text at $corner"
    foreach name [lrange $names 0 2] {
      check_line "  $name"
    }
    if {$kind ne "floating" && [llength $names] > 0} {
      check_miss "[llength $names] $text"
    }
  }
  check_line "annotation: names in $file"

  # Report setup and hold
  set figures {}
  foreach {check kind} {max setup min hold} {
    set wns [sta::time_sta_ui [sta::worst_slack_cmd $check]]
    set tns [sta::time_sta_ui [sta::total_negative_slack_cmd $check]]
    check_line [format "%s: WNS %.1f ps, TNS %.1f ps at %s" $kind $wns $tns $corner]
    lappend figures [format "%-6s %-5s %10.1f %12.1f" $corner $kind $wns $tns]
    if {$wns < 0} {
      check_miss [format "%s at %s misses by %.1f ps" $kind $corner [expr {-$wns}]]
    }
    set file [file join $out flat_${kind}_paths_[string tolower $corner].rpt]
    with_output_to_variable text {report_checks -path_delay $check -group_path_count $paths \
      -fields {slew cap fanout} -digits 1}
    set handle [open $file w]
    puts $handle $text
    close $handle
    with_output_to_variable ends {report_checks -path_delay $check -group_path_count $paths -format end}
    check_line "$kind: worst $paths endpoints at $corner (paths in $file)"
    foreach line [split [string trim $ends] \n] {
      check_line "  $line"
    }
  }

  set summary [open [file join $out flat_timing_[string tolower $corner].rpt] w]
  puts $summary [format "%-6s %-5s %10s %12s" corner check "WNS (ps)" "TNS (ps)"]
  puts $summary [join $figures \n]
  foreach kind {unannotated partial floating} {
    puts $summary "annotation $kind [llength [dict get $found $kind]]"
  }
  puts $summary "run time $corner [expr {[clock seconds] - $::flat_start}] s"
  close $summary
  check_line "flat: run time at $corner [expr {[clock seconds] - $::flat_start}] s"
}
