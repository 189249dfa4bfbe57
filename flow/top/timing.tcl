# Top corners, clock taps and stage reports

# Start a stage from a saved database, timed at several corners. Once the
# tree is built the constraints count the port budgets from the registers'
# mean arrival.
proc load_corners {stage corners} {
  set_thread_count $::env(THREADS)
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [concat $::env(KIT_LIB_$corner) $::env(FLOW_MACRO_LIB_$corner)] {
      read_liberty -corner $corner $lib
    }
  }
  read_db [flow_out $stage.odb]
  read_sdc $::env(FLOW_SDC)
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
  }
  flow_wires
  set_dont_use $::env(KIT_DONT_USE)
}

# List the H-tree's routed nets, from the trunk to level 2
proc htree_nets {} {
  set prefix [flow_setting TOP_HTREE_PREFIX]
  set found {}
  foreach net [[ord::get_db_block] getNets] {
    if {[regexp "^${prefix}_(trunk_\\d+|level1|level2_\\w+)\$" [$net getName]]} {
      lappend found $net
    }
  }
  return $found
}

# Run a routing step with the H-tree's rule taken off its nets, and put it
# back after. With the rule the global router drops these nets to M3 to M5
# and winds them whatever their layers are set to, which left the taps 20 ps
# apart. Without it they keep to the clock layers, and the detailed router
# still applies the rule inside their guides.
proc without_htree_rule {script} {
  set rules {}
  foreach net [htree_nets] {
    lappend rules $net [$net getNonDefaultRule]
    $net setNonDefaultRule NULL
  }
  uplevel 1 $script
  foreach {net rule} $rules {
    $net setNonDefaultRule $rule
  }
}

proc pin_centre {iterm} {
  set box [$iterm getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Read a clock's rising arrival at a pin, early and late
proc clock_arrival {pin corner {clock clk}} {
  with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    error "no rising arrival of $clock at $pin in $corner"
  }
  return [list $early $late]
}

# List the five taps, the partitions' clock pins and the top's tap buffer
proc htree_taps {} {
  set prefix [flow_setting TOP_HTREE_PREFIX]
  set taps {}
  foreach inst [insts_of_master [flow_setting TOP_PART_MASTER]] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [string match ${prefix}_* [[$iterm getNet] getName]]} {
        lappend taps "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  lappend taps ${prefix}_tap/A
  return $taps
}

# List the top's register and register file clock pins
proc top_sinks {clock} {
  set part_master [flow_setting TOP_PART_MASTER]
  set sinks {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set inst [[ord::get_db_block] findInst [get_full_name [get_property $pin instance]]]
    set master [$inst getMaster]
    if {[$master getName] eq $part_master || [$master findMTerm GCLK] ne "NULL"} {
      continue
    }
    lappend sinks [get_full_name $pin]
  }
  return $sinks
}

# Measure the late arrivals at the taps and the top's sinks
proc clock_figures {corner taps sinks {clock clk}} {
  set tap_times [lmap pin $taps {lindex [clock_arrival $pin $corner $clock] 1}]
  set sink_times [lmap pin $sinks {lindex [clock_arrival $pin $corner $clock] 1}]
  set tap_min [tcl::mathfunc::min {*}$tap_times]
  set tap_max [tcl::mathfunc::max {*}$tap_times]
  return [dict create spread [expr {$tap_max - $tap_min}] tap_min $tap_min tap_max $tap_max \
    tap_times $tap_times sink_min [tcl::mathfunc::min {*}$sink_times] \
    sink_max [tcl::mathfunc::max {*}$sink_times] \
    sink_mean [expr {[tcl::mathop::+ {*}$sink_times] / [llength $sink_times]}]]
}

# Write a stage's timing and clock figures
proc write_stage_report {stage corners {lines {}}} {
  set taps [htree_taps]
  set sinks [top_sinks [flow_setting TOP_CLOCK]]
  set report [open [report_file $stage.rpt] w]
  puts $report [format "setup WNS SS    %.1f ps" [worst_slack -max -scene SS]]
  puts $report [format "setup TNS SS    %.1f ps" [total_negative_slack -max -scene SS]]
  foreach corner {SS FF} {
    puts $report [format "hold WNS %s     %.1f ps" $corner [worst_slack -min -scene $corner]]
    puts $report [format "hold TNS %s     %.1f ps" $corner [total_negative_slack -min -scene $corner]]
  }
  foreach corner $corners {
    set figures [clock_figures $corner $taps $sinks]
    puts $report [format "clock %s        tap spread %.1f ps, taps at %.1f to %.1f ps, top sinks at %.1f to %.1f ps" \
      $corner [dict get $figures spread] [dict get $figures tap_min] [dict get $figures tap_max] \
      [dict get $figures sink_min] [dict get $figures sink_max]]
  }
  foreach line $lines {
    puts $report $line
  }
  close $report
  puts [exec cat [report_file $stage.rpt]]
}
