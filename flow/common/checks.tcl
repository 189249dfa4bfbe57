# Layout checks for continuous integration

set check_results {}

proc check_result {name faults {detail ""}} {
  set state [expr {[llength $faults] == 0 ? "pass" : "FAIL"}]
  lappend ::check_results [list $name $state $faults $detail]
  puts "check: $name $state $detail"
  foreach fault [lrange $faults 0 19] {
    puts "check:   $fault"
  }
}

# Read constraints, noting each object query that matches nothing. The
# queries are wrapped only while the file is read.
proc read_sdc_strictly {file} {
  set ::unmatched_queries {}
  set commands {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
  foreach command $commands {
    rename ::$command ::plain_$command
    proc ::$command {args} [string map [list COMMAND $command] {
      set result [::plain_COMMAND {*}$args]
      if {[llength $result] == 0 && "-quiet" ni $args} {
        lappend ::unmatched_queries "COMMAND $args"
      }
      return $result
    }]
  }
  set failed [catch {read_sdc $file} message]
  foreach command $commands {
    rename ::$command {}
    rename ::plain_$command ::$command
  }
  if {$failed} {
    lappend ::unmatched_queries "read_sdc: $message"
  }
  check_result sdc_matches $::unmatched_queries "in $file"
}

# Check that every endpoint has a constraint, and every register a clock
proc check_constrained {file} {
  check_setup -verbose -unconstrained_endpoints -no_clock > $file
  set faults {}
  set in [open $file r]
  while {[gets $in line] >= 0} {
    if {[regexp {There (is|are) ([0-9]+) (.*)\.$} $line -> verb count what] && $count > 0} {
      lappend faults "$count $what"
    }
  }
  close $in
  check_result constrained $faults "(names in $file)"
}

# Check that every macro is fixed inside the core, on the manufacturing grid,
# in a plain orientation, and clear of the other macros and of the rows
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set faults {}
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend faults "$name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name lies outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid != 0 || $y % $grid != 0} {
      lappend faults "$name is off the manufacturing grid"
    }
    if {[$inst getOrient] ni {R0 MX MY R180}} {
      lappend faults "$name is turned [$inst getOrient]"
    }
    foreach other $boxes {
      lassign $other other_name x0 y0 x1 y1
      if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
        lappend faults "$name overlaps $other_name"
      }
    }
    lappend boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    foreach other $boxes {
      lassign $other name x0 y0 x1 y1
      if {[$row_box xMin] < $x1 && $x0 < [$row_box xMax] && [$row_box yMin] < $y1 && $y0 < [$row_box yMax]} {
        lappend faults "row [$row getName] runs under $name"
      }
    }
  }
  check_result macros $faults "[llength $boxes] macros"
}

# Check that every supply pin is on its net, and each net one connected grid
proc check_supplies {nets} {
  set block [ord::get_db_block]
  set faults {}
  set pins 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} {
        continue
      }
      incr pins
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getName] ni $nets || ![$net isSpecial]} {
        lappend faults "[$inst getName]/[[$iterm getMTerm] getName] is not on a supply net"
      }
    }
  }
  foreach name $nets {
    if {[$block findNet $name] eq "NULL"} {
      lappend faults "no net $name"
      continue
    }
    if {[catch {check_power_grid -net $name -floorplanning} message]} {
      lappend faults "$name grid: $message"
    }
  }
  check_result supplies $faults "$pins supply pins"
}

# List the nets that carry a net's value through buffers and pairs of
# inverters, which repair may put into a chain
proc buffered_nets {net} {
  set found {}
  set seen [dict create]
  set nets [list $net 0]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net inverted]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    if {!$inverted} {
      lappend found $net
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[string match BUF* $master]} {
        lappend nets [[$inst getFirstOutput] getNet] $inverted
      } elseif {[string match INV* $master]} {
        lappend nets [[$inst getFirstOutput] getNet] [expr {!$inverted}]
      }
    }
  }
  return $found
}

# Check that each chain runs from its scan input through SI (or a scan
# multiplexer's A2) and QN, and the buffers between, to its scan output, that the chains take every scan flop
# once, and that none ends on a name to avoid
proc check_chains {chains avoid_last} {
  set block [ord::get_db_block]
  set faults {}
  set seen [dict create]
  set lengths {}
  foreach chain $chains {
    lassign $chain scan_in scan_out
    set net [[$block findBTerm $scan_in] getNet]
    set out_net [[$block findBTerm $scan_out] getNet]
    set last ""
    set length 0
    set reached 0
    while {$net ne "NULL"} {
      set next ""
      foreach reached_net [buffered_nets $net] {
        if {$reached_net eq $out_net} {
          set reached 1
        }
        foreach iterm [$reached_net getITerms] {
          set inst [$iterm getInst]
          set pin [[$iterm getMTerm] getName]
          if {$pin eq "SI"} {
            set next $inst
          } elseif {$pin eq "A2" && [string match *_scan_mux [$inst getName]]} {
            set next [$block findInst [string range [$inst getName] 0 end-9]]
          }
        }
      }
      if {$next eq "" || $reached} {
        break
      }
      if {[dict exists $seen [$next getName]]} {
        lappend faults "[$next getName] is on a chain twice"
        break
      }
      dict set seen [$next getName] 1
      set last $next
      incr length
      set net [[$next findITerm QN] getNet]
    }
    if {!$reached} {
      lappend faults "$scan_in does not reach $scan_out"
    }
    if {$last ne "" && [name_matches [$last getName] $avoid_last]} {
      lappend faults "$scan_out ends on [$last getName]"
    }
    lappend lengths $length
  }
  foreach inst [$block getInsts] {
    if {([is_scan_flop $inst] || [scan_mux_of $inst] ne "NULL") && ![dict exists $seen [$inst getName]]} {
      lappend faults "[$inst getName] is on no chain"
    }
  }
  check_result scan_chains $faults "lengths $lengths"
}

# Check that every clock gate takes its test enable from the scan enable,
# through buffers or pairs of inverters at most
proc check_clock_gates {scan_enable} {
  set block [ord::get_db_block]
  set polarity [dict create]
  set nets [list [[$block findBTerm $scan_enable] getNet] 0]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net inverted]
    dict set polarity [$net getName] $inverted
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[string match BUF* $master]} {
        lappend nets [[$inst getFirstOutput] getNet] $inverted
      } elseif {[string match INV* $master]} {
        lappend nets [[$inst getFirstOutput] getNet] [expr {!$inverted}]
      }
    }
  }
  set faults {}
  set gates 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm GCLK] eq "NULL"} {
      continue
    }
    incr gates
    set net [[$inst findITerm SE] getNet]
    if {$net eq "NULL" || ![dict exists $polarity [$net getName]] || [dict get $polarity [$net getName]]} {
      lappend faults "[$inst getName]/SE is not on $scan_enable"
    }
  }
  check_result clock_gates $faults "$gates gates"
}

# Write the results and end the session with the verdict
proc finish_checks {file} {
  set out [open $file w]
  set failed 0
  foreach result $::check_results {
    lassign $result name state faults detail
    puts $out [format "%-14s %-5s %s" $name $state $detail]
    foreach fault $faults {
      puts $out "    $fault"
    }
    if {$state ne "pass"} {
      incr failed
    }
  }
  close $out
  puts "checks: $failed of [llength $::check_results] failed"
  if {$failed > 0} {
    exit 1
  }
}
