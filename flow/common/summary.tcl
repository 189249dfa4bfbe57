# Layout summaries

# Count the cells by kind, and the share of SLVT cells among the logic
proc cell_summary {} {
  set counts [dict create cells 0 flops 0 buffers 0 clock_gates 0 taps 0 macros 0 slvt 0 cell_area 0.0 macro_area 0.0]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
      dict incr counts macros
      dict set counts macro_area [expr {[dict get $counts macro_area] + $area}]
      continue
    }
    if {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST CORE_SPACER}} {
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
  }
  return $counts
}

proc core_area {} {
  set core [[ord::get_db_block] getCoreArea]
  return [expr {[microns [$core dx]] * [microns [$core dy]]}]
}

# Write the summary lines of a stage: timing, size and utilization
proc write_summary {file stage slvt_limit} {
  set counts [cell_summary]
  set cells [dict get $counts cells]
  set share [expr {$cells > 0 ? 100.0 * [dict get $counts slvt] / $cells : 0.0}]
  set area [core_area]
  set utilization [expr {100.0 * ([dict get $counts cell_area] + [dict get $counts macro_area]) / $area}]
  set out [open $file w]
  puts $out "stage          $stage"
  puts $out [format "setup WNS      %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
  puts $out [format "setup TNS      %.1f ps" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
  puts $out [format "core area      %.1f um2" $area]
  puts $out [format "utilization    %.1f %% (cells and macros over the core)" $utilization]
  puts $out [format "cells          %d (%.1f um2), and %d taps" $cells [dict get $counts cell_area] [dict get $counts taps]]
  puts $out [format "flops          %d" [dict get $counts flops]]
  puts $out [format "clock gates    %d" [dict get $counts clock_gates]]
  puts $out [format "buffers        %d" [dict get $counts buffers]]
  puts $out [format "macros         %d (%.1f um2)" [dict get $counts macros] [dict get $counts macro_area]]
  puts $out [format "SLVT share     %.1f %% of the cells, limit %s %%%s" $share $slvt_limit \
    [expr {$share > $slvt_limit ? ", OVER" : ""}]]
  close $out
  return $counts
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
