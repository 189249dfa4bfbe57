# Layout summaries

# Count the cells by kind, and the share of SLVT cells among the logic
proc cell_summary {} {
  set counts [dict create cells 0 flops 0 buffers 0 clock_gates 0 taps 0 fillers 0 macros 0 slvt 0 \
    cell_area 0.0 macro_area 0.0 hold_buffers 0 hold_area 0.0]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
      dict incr counts macros
      dict set counts macro_area [expr {[dict get $counts macro_area] + $area}]
      continue
    }
    if {[$master getType] eq "CORE_SPACER" || [string match FILLER* $name]} {
      dict incr counts fillers
      continue
    }
    if {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
      dict incr counts taps
      continue
    }
    dict incr counts cells
    dict set counts cell_area [expr {[dict get $counts cell_area] + $area}]
    if {[string match *_SL $name]} {
      dict incr counts slvt
    }
    if {[$master findMTerm GCLK] ne "NULL"} {
      dict incr counts clock_gates
    } elseif {[$master isSequential]} {
      dict incr counts flops
    } elseif {[regexp {^(BUF|INV|HB)} $name]} {
      dict incr counts buffers
    }
    if {[string match hold* [$inst getName]]} {
      dict incr counts hold_buffers
      dict set counts hold_area [expr {[dict get $counts hold_area] + $area}]
    }
  }
  return $counts
}

proc core_area {} {
  set core [[ord::get_db_block] getCoreArea]
  return [expr {[microns [$core dx]] * [microns [$core dy]]}]
}

# Write the summary lines of a stage: timing at each corner, size and utilization
proc write_summary {file stage slvt_limit {corners {}}} {
  set counts [cell_summary]
  set cells [dict get $counts cells]
  set share [expr {$cells > 0 ? 100.0 * [dict get $counts slvt] / $cells : 0.0}]
  set area [core_area]
  set cell_area [dict get $counts cell_area]
  set utilization [expr {100.0 * ($cell_area + [dict get $counts macro_area]) / $area}]
  set hold_share [expr {$cell_area > 0 ? 100.0 * [dict get $counts hold_area] / $cell_area : 0.0}]
  set out [open $file w]
  puts $out "stage          $stage"
  if {[llength $corners] == 0} {
    puts $out [format "setup WNS      %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
    puts $out [format "setup TNS      %.1f ps" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
  } else {
    set slow [lindex $corners 0]
    puts $out [format "setup WNS      %.1f ps at %s" [worst_slack -max -corner $slow] $slow]
    puts $out [format "setup TNS      %.1f ps at %s" [total_negative_slack -max -corner $slow] $slow]
    foreach corner [lreverse $corners] {
      puts $out [format "hold WNS       %.1f ps at %s, TNS %.1f ps" [worst_slack -min -corner $corner] \
        $corner [total_negative_slack -min -corner $corner]]
    }
  }
  puts $out [format "core area      %.1f um2" $area]
  puts $out [format "utilization    %.1f %% (cells and macros over the core)" $utilization]
  puts $out [format "cells          %d (%.1f um2), and %d taps" $cells $cell_area [dict get $counts taps]]
  puts $out [format "flops          %d" [dict get $counts flops]]
  puts $out [format "clock gates    %d" [dict get $counts clock_gates]]
  puts $out [format "buffers        %d" [dict get $counts buffers]]
  puts $out [format "hold buffers   %d (%.1f um2, %.1f %% of the cell area, limit 10 %%%s)" \
    [dict get $counts hold_buffers] [dict get $counts hold_area] $hold_share [expr {$hold_share > 10 ? ", OVER" : ""}]]
  puts $out [format "macros         %d (%.1f um2)" [dict get $counts macros] [dict get $counts macro_area]]
  if {[dict get $counts fillers] > 0} {
    puts $out [format "fillers        %d" [dict get $counts fillers]]
  }
  puts $out [format "SLVT share     %.1f %% of the cells, limit %s %%%s" $share $slvt_limit \
    [expr {$share > $slvt_limit ? ", OVER" : ""}]]
  close $out
  return $counts
}

# Find the arrival of a clock's rising edge at each register and macro clock
# pin at one corner, midway between early and late, in ps
proc clock_arrivals {clock corner} {
  set head "([get_name [get_clocks $clock]] ^) r "
  set found {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    set at [string first $head $text]
    if {$at < 0} {
      continue
    }
    if {[scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] == 2} {
      set master [get_property [get_cells -of_objects $pin] ref_name]
      lappend found [list [get_full_name $pin] [expr {($early + $late) / 2}] $master]
    }
  }
  return $found
}

# Summarize the clock tree at each corner: insertion from the clock pin to
# the registers, their spread, and how far the macros stand from the
# registers' mean
proc clock_summary {clock corners} {
  set macros [lsort -unique [lmap inst [all_macros] {[$inst getMaster] getName}]]
  set lines {}
  foreach corner $corners {
    set registers {}
    set macro_times {}
    foreach entry [clock_arrivals $clock $corner] {
      lassign $entry pin time master
      if {$master in $macros} {
        lappend macro_times $time
      } else {
        lappend registers $time
      }
    }
    if {[llength $registers] == 0} {
      lappend lines "clock tree     no register arrival at $corner"
      continue
    }
    set low [tcl::mathfunc::min {*}$registers]
    set high [tcl::mathfunc::max {*}$registers]
    set mean [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}]
    lappend lines [format "clock at %-5s insertion %.1f to %.1f ps, mean %.1f ps, spread %.1f ps over %d registers" \
      $corner $low $high $mean [expr {$high - $low}] [llength $registers]]
    if {[llength $macro_times] > 0} {
      set early [tcl::mathfunc::min {*}$macro_times]
      set late [tcl::mathfunc::max {*}$macro_times]
      lappend lines [format "               macros %.1f to %.1f ps, %+.1f to %+.1f ps from the mean, %d clock pins" \
        $early $late [expr {$early - $mean}] [expr {$late - $mean}] [llength $macro_times]]
    }
  }
  return $lines
}

# Count the markers of a router DRC report
proc marker_count {file} {
  if {![file exists $file]} {
    return -1
  }
  set count 0
  set in [open $file r]
  while {[gets $in line] >= 0} {
    if {[string match "violation type:*" [string trim $line]]} {
      incr count
    }
  }
  close $in
  return $count
}

# Sum a congestion report of the global router: crowded gcell edges and the
# tracks that they lack
proc congestion_summary {file} {
  set edges 0
  set missing 0
  if {[file exists $file]} {
    set in [open $file r]
    while {[gets $in line] >= 0} {
      if {[regexp {capacity:(-?[0-9]+) usage:([0-9]+)} $line -> capacity usage]} {
        incr edges
        incr missing [expr {$usage - $capacity}]
      }
    }
    close $in
  }
  return [list $edges $missing]
}

# Follow a port's net through its buffers and inverters: the cells of its
# tree, and the most loads that one net of it drives
proc buffer_tree {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  set buffers 0
  set most 0
  set nets [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    set loads 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      incr loads
      set inst [$iterm getInst]
      if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        incr buffers
        lappend nets [[$inst getFirstOutput] getNet]
      }
    }
    set most [expr {max($most, $loads)}]
  }
  return [list $buffers $most]
}
