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

# Find the pin that each changed endpoint is fed at. Where the old logic
# reaches the endpoint through buffers of its own (hold and repair buffers),
# the new logic takes the first buffer's input instead, so that the buffers
# keep their delay.
set moves {}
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
  lappend moves [list $iterm $old [lrange $line 3 end]]
}

# Find the gates that only the moved pins read, and their inputs
set moved_pins [lmap move $moves {lindex $move 0}]
set old_cells [dict create]
set old_inputs [dict create]
set queue [lmap move $moves {lindex $move 1}]
while {[llength $queue] > 0} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  set live [llength [$net getBTerms]]
  foreach load [loads_of $net] {
    if {[lsearch -exact $moved_pins $load] < 0 && ![dict exists $old_cells [[$load getInst] getName]]} {
      set live 1
    }
  }
  set driver [driver_of $net]
  if {$live || $driver eq "NULL" || [[[$driver getInst] getMaster] isSequential] || [[$driver getInst] isBlock]} {
    continue
  }
  dict set old_cells [[$driver getInst] getName] 1
  foreach input [[$driver getInst] getITerms] {
    if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
      dict set old_inputs [[$input getNet] getName] 1
      lappend queue [$input getNet]
    }
  }
}
puts "eco1: the old logic is [dict size $old_cells] cells with inputs [dict keys $old_inputs]"

# Take a source net from the patch's candidates, which carry the same
# logic: one that the old logic read, else the one whose driver stands
# nearest the moved pin, to keep the new wires short
set reference [[lindex $moved_pins 0] getInst]
proc source_net {words} {
  if {[lindex $words 0] eq "cell"} {
    return [[[find_inst [lindex $words 1]] findITerm [lindex $words 2]] getNet]
  }
  if {[lindex $words 0] ne "net"} {
    error "eco1: cannot take a source from $words"
  }
  set candidates {}
  foreach name [lrange $words 1 end] {
    set net [[ord::get_db_block] findNet [string trimleft $name "\\"]]
    if {$net ne "NULL"} {
      lappend candidates $net
    }
  }
  if {[llength $candidates] == 0} {
    error "eco1: none of the nets [lrange $words 1 end] is in the routed database"
  }
  foreach net $candidates {
    if {[dict exists $::old_inputs [$net getName]]} {
      return $net
    }
  }
  set box [$::reference getBBox]
  set best {}
  foreach net $candidates {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      continue
    }
    set other [[$driver getInst] getBBox]
    set distance [expr {abs([$other xMin] - [$box xMin]) + abs([$other yMin] - [$box yMin])}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $net]
    }
  }
  return [expr {$best eq "" ? [lindex $candidates 0] : [lindex $best 1]}]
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

# Move each changed endpoint to its new logic
set dead_nets {}
foreach move $moves {
  lassign $move iterm old words
  set net [source_net $words]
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

# Hold every other routed net as fixed special wiring while the router joins
# the touched nets, and give each its own wire back after. Left free, the
# router took up 111 neighbouring nets, a clock net among them, in its
# windows around the 8 touched ones.
set held {}
set shape_iterator [odb::new_dbWireShapeItr]
set shape [odb::dbShape]
foreach net [$block getNets] {
  if {[dict exists $touched [$net getName]] || [$net isSpecial] || [$net getWire] eq "NULL"} {
    continue
  }
  set wire [$net getWire]
  set swire [odb::dbSWire_create $net ROUTED]
  odb::dbWireShapeItr_begin $shape_iterator $wire
  while {[odb::dbWireShapeItr_next $shape_iterator $shape]} {
    if {[$shape isVia]} {
      lassign [$shape getViaXY] x y
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      odb::dbSBox_create $swire $via $x $y NONE
    } else {
      odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
  }
  $wire detach
  $net setSpecial
  lappend held [list $net $wire $swire]
}
puts "eco1: [llength $held] routed nets held while the touched nets are routed"
set_routing_layers -signal [flow_setting TOP_MIN_SIGNAL_LAYER]-[flow_setting TOP_MAX_LAYER] \
  -clock [flow_setting TOP_CLOCK_LAYERS]
detailed_route -output_drc [report_file eco1_drc.rpt] -droute_end_iter [flow_setting TOP_ROUTE_ITERATIONS] \
  -droute_time_limit [flow_setting TOP_ROUTE_TIME_LIMIT] -bottom_routing_layer [flow_setting TOP_MIN_SIGNAL_LAYER] \
  -top_routing_layer [flow_setting TOP_MAX_LAYER] -verbose 1
set markers [detailed_route_num_drvs]
foreach entry $held {
  lassign $entry net wire swire
  odb::dbSWire_destroy $swire
  $net clearSpecial
  $wire attach $net
}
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
