# Flat clock
source flow/check/flat_load.tcl

# Read the rising arrival of clk at a pin, early and late, in ps
proc rising_arrival {pin clock} {
  with_output_to_variable text {report_arrival -digits 3 $pin}
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    error "no rising arrival of $clock at [get_full_name $pin]"
  }
  return [list $early $late]
}

proc spread {values} {
  return [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
}

check_run flat_clock {
  set corner [load_flat]
  set clock [check_env CHECK_CLOCK]
  set tap_limit [check_env CHECK_TAP_SPREAD_LIMIT]
  set insertion_limit [check_env CHECK_INSERTION_LIMIT]
  set skew_limit [check_env CHECK_SKEW_LIMIT]
  set macros [check_env CHECK_MACROS]
  set out [check_env CHECK_OUT]
  file mkdir $out

  # Find the five taps. A partition's tap is the first cell pin inside the
  # instance on its clock net, since a pin of the hierarchy has no arrival.
  # That pin is later than the partition's clock pin by the partition's own
  # wire to its root buffer, which the spread therefore includes.
  set taps {}
  foreach instance [check_env CHECK_PART_INSTS] {
    set net [get_nets -quiet $instance/$clock]
    if {$net eq ""} {
      error "$instance has no net $clock inside"
    }
    set loads {}
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
      if {![get_property $load is_hierarchical]} {
        lappend loads $load
      }
    }
    if {[llength $loads] == 0} {
      error "the net $instance/$clock reaches no cell pin"
    }
    set first ""
    foreach load $loads {
      lassign [rising_arrival $load $clock] early late
      if {$first eq "" || $late < [lindex $first 1]} {
        set first [list [get_full_name $load] $late]
      }
    }
    lappend taps $first
  }
  set top_tap [check_env CHECK_TOP_TAP]
  set pin [get_pins -quiet $top_tap]
  if {$pin eq ""} {
    error "no top tap pin $top_tap"
  }
  lappend taps [list $top_tap [lindex [rising_arrival $pin $clock] 1]]
  foreach tap $taps {
    check_line [format "tap: %-40s %8.1f ps" {*}$tap]
  }
  set tap_spread [spread [lmap tap $taps {lindex $tap 1}]]
  check_line [format "taps: spread %.1f ps over %d taps at %s, limit %s ps" $tap_spread [llength $taps] $corner $tap_limit]
  if {$tap_spread > $tap_limit} {
    check_miss [format "tap spread %.1f ps over %s ps at %s" $tap_spread $tap_limit $corner]
  }

  # Measure every register and macro clock pin of both levels; the clock
  # gates are part of the tree, not its sinks
  set groups [dict create]
  set skipped 0
  set worst ""
  set first ""
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    if {[string match ICG* $master]} {
      incr skipped
      continue
    }
    set name [get_full_name $pin]
    set level top
    foreach instance [check_env CHECK_PART_INSTS] {
      if {[string match $instance/* $name]} {
        set level $instance
      }
    }
    set kind registers
    foreach pattern $macros {
      if {[string match $pattern $master]} {
        set kind macros
      }
    }
    lassign [rising_arrival $pin $clock] early late
    dict lappend groups "$level $kind" $late
    dict lappend groups all $late
    if {$worst eq "" || $late > [lindex $worst 1]} {
      set worst [list $name $late]
    }
    if {$first eq "" || $late < [lindex $first 1]} {
      set first [list $name $late]
    }
  }
  if {![dict exists $groups all]} {
    error "no register clock pin on $clock"
  }
  check_line "sinks: [llength [dict get $groups all]] register and macro clock pins, $skipped clock gates left out"
  check_line [format "%-20s %8s %10s %10s %10s" group sinks "min (ps)" "max (ps)" "spread"]
  foreach group [lsort [dict keys $groups]] {
    set times [dict get $groups $group]
    check_line [format "%-20s %8d %10.1f %10.1f %10.1f" $group [llength $times] \
      [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] [spread $times]]
  }

  # Judge insertion on the latest sink, and skew as the spread of the late
  # arrivals over every sink of both levels
  set insertion [lindex $worst 1]
  check_line [format "insertion: %.1f ps at %s, limit %s ps" $insertion [lindex $worst 0] $insertion_limit]
  if {$insertion > $insertion_limit} {
    check_miss [format "insertion %.1f ps over %s ps at %s" $insertion $insertion_limit $corner]
  }
  set skew [spread [dict get $groups all]]
  check_line [format "skew over all sinks: %.1f ps at %s, from %s at %.1f ps, limit %s ps" \
    $skew $corner {*}$first $skew_limit]
  if {$skew > $skew_limit} {
    check_miss [format "skew over all sinks %.1f ps over %s ps at %s" $skew $skew_limit $corner]
  }

  # Report the worst skew between a launching and a capturing clock pin
  # that share a path, for comparison. It holds the uncertainty, the
  # reconvergence credit and the clock gates' checks.
  foreach check {setup hold} {
    set file [file join $out flat_clock_skew_${check}_[string tolower $corner].rpt]
    with_output_to_variable text {report_clock_skew -clock $clock -$check -digits 1}
    set handle [open $file w]
    puts $handle $text
    close $handle
    check_line "pair skew, $check, not judged (report in $file):"
    foreach line [split [string trim $text] \n] {
      check_line "  $line"
    }
  }

  set summary [open [file join $out flat_clock_[string tolower $corner].rpt] w]
  puts $summary [format "corner %s tap_spread %.1f insertion %.1f skew %.1f sinks %d" $corner $tap_spread $insertion $skew \
    [llength [dict get $groups all]]]
  close $summary
  check_line "flat: run time at $corner [expr {[clock seconds] - $::flat_start}] s"
}
