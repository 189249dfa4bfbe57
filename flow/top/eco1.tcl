# Functional ECO 1 on the routed top
source flow/common/views.tcl
source flow/common/eco.tcl
source flow/top/timing.tcl

set ::clock_tree_built 1
load_corners start {SS TT FF}
set block [ord::get_db_block]
set db [ord::get_db]
flow_hook eco1_start

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst [string trimleft $name "\\"]]
  if {$inst eq "NULL"} {
    error "eco1: no instance $name in the routed database"
  }
  return $inst
}

proc find_net {name} {
  set net [[ord::get_db_block] findNet [string trimleft $name "\\"]]
  if {$net eq "NULL"} {
    error "eco1: no net $name in the routed database"
  }
  return $net
}

proc is_buffer {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc loads_of {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# Remember every net whose pins change, so that the router joins it again
set touched [dict create]
proc touch {net} {
  if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
    dict set ::touched [$net getName] $net
  }
}

set before [eco_inventory]
remove_fillers
global_route -start_incremental

# Create the patch's cells, each output on a net of its own
set patch [open $::env(ECO_PATCH)]
set lines [split [string trim [read $patch]] "\n"]
close $patch
set new_cells {}
foreach line $lines {
  if {[lindex $line 0] ne "cell"} {
    continue
  }
  lassign $line - name master_name
  set master [$db findMaster $master_name]
  set inst [odb::dbInst_create $block $master $name]
  lappend new_cells $inst
  foreach mterm [$master getMTerms] {
    if {[$mterm getIoType] eq "OUTPUT"} {
      set net [odb::dbNet_create $block "${name}_[$mterm getName]"]
      [$inst findITerm [$mterm getName]] connect $net
      touch $net
    }
  }
}
puts "eco1: [llength $new_cells] cells created"

proc source_net {words} {
  switch [lindex $words 0] {
    net {
      return [find_net [lindex $words 1]]
    }
    cell {
      return [[[find_inst [lindex $words 1]] findITerm [lindex $words 2]] getNet]
    }
    default {
      error "eco1: cannot take a source from $words"
    }
  }
}

# Join the new cells' inputs
foreach line $lines {
  if {[lindex $line 0] ne "input"} {
    continue
  }
  lassign $line - name pin
  set net [source_net [lrange $line 3 end]]
  [[find_inst $name] findITerm $pin] connect $net
  touch $net
}

# Move each changed endpoint to its new logic. Where the old logic reaches
# the endpoint through buffers of its own (hold and repair buffers), the
# new logic takes the first buffer's input instead, so that the buffers
# keep their delay.
set dead_nets {}
foreach line $lines {
  if {[lindex $line 0] ne "endpoint"} {
    continue
  }
  lassign $line - name pin
  set iterm [[find_inst $name] findITerm $pin]
  set old [$iterm getNet]
  while {[llength [loads_of $old]] == 1} {
    set driver [driver_of $old]
    if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} {
      break
    }
    set iterm [[$driver getInst] findITerm A]
    set old [$iterm getNet]
  }
  set net [source_net [lrange $line 3 end]]
  puts "eco1: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] moves from [$old getName] to [$net getName]"
  $iterm disconnect
  $iterm connect $net
  touch $old
  touch $net
  lappend dead_nets $old
}

# Sweep the logic that nothing reads any more
set removed {}
while {[llength $dead_nets] > 0} {
  set name [[lindex $dead_nets 0] getName]
  set dead_nets [lrange $dead_nets 1 end]
  set net [$block findNet $name]
  if {$net eq "NULL" || [llength [loads_of $net]] > 0 || [llength [$net getBTerms]] > 0} {
    continue
  }
  set driver [driver_of $net]
  if {$driver ne "NULL"} {
    set inst [$driver getInst]
    if {[[$inst getMaster] isSequential] || [$inst isBlock]} {
      continue
    }
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        touch [$input getNet]
        lappend dead_nets [$input getNet]
      }
    }
    puts "eco1: removing [$inst getName] ([[$inst getMaster] getName])"
    lappend removed [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    odb::dbInst_destroy $inst
  }
  dict unset touched $name
  odb::dbNet_destroy $net
}

# Place each new cell where a removed cell of the same master stood, or
# else at the middle of the pins that it joins, and legalize the new cells
# alone
foreach inst $new_cells {
  set spot [lsearch -index 1 $removed [[$inst getMaster] getName]]
  if {$spot >= 0} {
    lassign [lindex $removed $spot] - - x y orient
    set removed [lreplace $removed $spot $spot [list {} {} {} {} {}]]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    continue
  }
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach other [$net getITerms] {
      if {[$other getInst] ne $inst && [[$other getInst] getPlacementStatus] ne "NONE"} {
        set box [[$other getInst] getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
      }
    }
  }
  $inst setLocation [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
  $inst setPlacementStatus PLACED
}
set locked {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $new_cells $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
foreach inst $new_cells {
  lassign [$inst getLocation] x y
  puts [format "eco1: %s placed at %.3f %.3f" [$inst getName] [microns $x] [microns $y]]
}

# Route the touched nets again
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
set_routing_layers -signal [flow_setting TOP_MIN_SIGNAL_LAYER]-[flow_setting TOP_MAX_LAYER] \
  -clock [flow_setting TOP_CLOCK_LAYERS]
detailed_route -output_drc [report_file eco1_drc.rpt] -droute_end_iter [flow_setting TOP_ROUTE_ITERATIONS] \
  -droute_time_limit [flow_setting TOP_ROUTE_TIME_LIMIT] -bottom_routing_layer [flow_setting TOP_MIN_SIGNAL_LAYER] \
  -top_routing_layer [flow_setting TOP_MAX_LAYER] -verbose 1
set markers [detailed_route_num_drvs]
set antennas [check_antennas -report_file [report_file eco1_antennas.rpt]]

# Fill the rows again and join the supply pins
filler_placement [flow_setting TOP_FILLERS]
global_connect
check_placement -verbose

flow_hook eco1_end
save_stage final
set physical {}
foreach lib [$db getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical [flow_out final.v]

# Report the changes and the timing on the extracted wires
set changes [eco_changes $before [eco_inventory]]
dict set changes rerouted [dict keys $touched]
extract_parasitics -ext_model_file $::env(KIT_RCX) -for_timing
set report_lines [list [format "router markers %d" $markers] [format "antennas       %d" $antennas]]
set report_lines [concat $report_lines [eco_slack_lines after [eco_slacks]]]
foreach line $lines {
  if {[lindex $line 0] eq "endpoint" && [lindex $line 1] ne "-"} {
    set pin "[string trimleft [lindex $line 1] "\\"]/[lindex $line 2]"
    foreach {check corner} {max SS min FF min SS} {
      set path [lindex [find_timing_paths -to [get_pins $pin] -path_delay $check -scenes $corner] 0]
      lappend report_lines [format "endpoint %s %s %s slack %.1f ps" $pin $check $corner [get_property $path slack]]
    }
  }
}
eco_report [report_file eco1.rpt] $report_lines $changes
puts [exec cat [report_file eco1.rpt]]
