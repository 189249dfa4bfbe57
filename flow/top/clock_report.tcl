# Top clock report
source flow/common/views.tcl
source flow/common/macros.tcl
source flow/top/timing.tcl

set stage $::env(FLOW_STAGE)
set ::clock_tree_built 1
load_corners $stage {SS TT FF}

# Estimate the wires before routing and extract them after
switch $stage {
  htree {
    estimate_parasitics -placement
  }
  groute {
    estimate_parasitics -global_routing
  }
  default {
    extract_parasitics -ext_model_file $::env(KIT_RCX) -for_timing
  }
}

# Measure the taps and the top's sinks at every corner
set spread_limit [flow_setting TOP_TAP_SPREAD_LIMIT]
set insertion_limit [flow_setting TOP_INSERTION_LIMIT]
set skew_limit [flow_setting TOP_SKEW_LIMIT]
set tap_budget [flow_setting TOP_TAP_BUDGET]
set taps [htree_taps]
set sinks [top_sinks [flow_setting TOP_CLOCK]]
set misses {}
set lines [list "clock report after $stage: [llength $taps] taps, [llength $sinks] top sinks, late arrivals in ps" ""]
lappend lines [format "%-6s %s" corner [join [lmap tap $taps {format %12s [lindex [split $tap /] 0]}] ""]]
foreach corner {SS TT FF} {
  set figures [clock_figures $corner $taps $sinks]
  lappend lines [format "%-6s %s" $corner [join [lmap time [dict get $figures tap_times] {format %12.1f $time}] ""]]
  dict set results $corner $figures
}
lappend lines ""
lappend lines [format "%-6s %10s %14s %14s %14s %10s" corner spread "to the taps" "top sinks" "mean" skew]
foreach corner {SS TT FF} {
  set figures [dict get $results $corner]
  set skew [expr {[dict get $figures sink_max] - [dict get $figures sink_min]}]
  lappend lines [format "%-6s %10.1f %14s %14s %14.1f %10.1f" $corner [dict get $figures spread] \
    [format "%.1f-%.1f" [dict get $figures tap_min] [dict get $figures tap_max]] \
    [format "%.1f-%.1f" [dict get $figures sink_min] [dict get $figures sink_max]] \
    [dict get $figures sink_mean] $skew]
  if {[dict get $figures spread] > $spread_limit} {
    lappend misses [format "%s: tap spread %.1f ps over %s ps" $corner [dict get $figures spread] $spread_limit]
  }
  if {[dict get $figures sink_max] > $insertion_limit} {
    lappend misses [format "%s: insertion %.1f ps over %s ps" $corner [dict get $figures sink_max] $insertion_limit]
  }
  if {$skew > $skew_limit} {
    lappend misses [format "%s: skew of the top's sinks %.1f ps over %s ps" $corner $skew $skew_limit]
  }
  if {[dict get $figures tap_max] > $tap_budget} {
    lappend lines [format "note: %s reaches the taps %.1f ps after the pin, over the budget of %s ps" \
      $corner [dict get $figures tap_max] $tap_budget]
  }
}
lappend lines ""
if {[llength $misses] == 0} {
  lappend lines "clock: pass"
} else {
  lappend lines {*}[lmap miss $misses {string cat "clock: FAIL " $miss}]
}

set report [open [report_file clock_$stage.rpt] w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]
if {[llength $misses] > 0} {
  exit 1
}
