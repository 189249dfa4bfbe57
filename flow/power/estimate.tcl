# Partition power estimate
source flow/common/views.tcl

set stage $::env(POWER_STAGE)
set_thread_count $::env(THREADS)
set out_dir [flow_out power]
file mkdir $out_dir
set summary [open [file join $out_dir ${stage}_summary.tsv] w]
set started [clock milliseconds]

proc note {key value} {
  puts $::summary "$key\t$value"
  puts [format "power: %6.1f s %s %s" [expr {([clock milliseconds] - $::started) / 1e3}] $key $value]
}

proc activity_name {object} {
  return [string map {\\ {} / .} [get_full_name $object]]
}

proc activity_of {pin} {
  return [lrange [get_property $pin activity] 0 1]
}

# Set toggles per second and duty
proc annotate {object density duty {kind pin}} {
  set per_unit [expr {$density * [sta::time_ui_sta 1.0]}]
  if {$kind eq "port"} {
    set_power_activity -input_ports $object -density $per_unit -duty $duty
  } else {
    set_power_activity -pins $object -density $per_unit -duty $duty
  }
}

proc driver_pin {net} {
  if {$net eq "NULL"} {
    return ""
  }
  return [lindex [get_pins -quiet -of_objects $net -filter "direction == output"] 0]
}

proc lib_cell_is {inst property} {
  set cell [$inst liberty_cell]
  return [expr {$cell ne "NULL" && [get_property $cell $property]}]
}

proc only_pin {inst direction} {
  return [lindex [get_pins -of_objects $inst -filter "direction == $direction"] 0]
}

# Trace a driver back through buffers
proc through_buffers {pin} {
  set inverted 0
  while {$pin ne ""} {
    set inst [$pin instance]
    set inverter [lib_cell_is $inst is_inverter]
    if {!$inverter && ![lib_cell_is $inst is_buffer]} {
      break
    }
    set inverted [expr {$inverted ^ $inverter}]
    set pin [driver_pin [[only_pin $inst input] net]]
  }
  return [list $pin $inverted]
}

# Collect the pins below a gated clock
proc gated_pins {output inverted} {
  set found {}
  set net [$output net]
  if {$net eq "NULL"} {
    return $found
  }
  foreach load [get_pins -of_objects $net -filter "direction == input"] {
    lappend found $load $inverted
    set inst [$load instance]
    set inverter [lib_cell_is $inst is_inverter]
    if {$inverter || [lib_cell_is $inst is_buffer]} {
      set next [only_pin $inst output]
      set below [expr {$inverted ^ $inverter}]
      lappend found $next $below {*}[gated_pins $next $below]
    }
  }
  return $found
}

# Read the workload's activity before the design, so that a bad file stops
# the run at once. Each line up to the sign-off's own applier block gives one
# pin or port. That block would annotate every pin, so it is skipped.
set activity_file $::env(POWER_ACTIVITY)
set handle [open $activity_file]
set number 0
set entries 0
set trailer 0
while {[gets $handle line] >= 0} {
  incr number
  if {$trailer > 0} {
    if {[string match {set "::so::activity(*} $line]} {
      error "$activity_file:$number: an activity line after the applier block"
    }
    incr trailer
    continue
  }
  if {[string trim $line] eq ""} {
    continue
  }
  if {[string match "foreach {objects setter} *" $line]} {
    set trailer 1
    continue
  }
  if {![regexp {^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$} $line -> name density duty]
      || ![string is double -strict $density] || ![string is double -strict $duty]
      || $density < 0 || $duty < 0 || $duty > 1} {
    error "$activity_file:$number: unreadable activity line: [string range $line 0 119]"
  }
  set ::activity([subst -nocommands -novariables $name]) [list $density $duty]
  incr entries
}
close $handle
if {$entries == 0} {
  error "$activity_file: no activity lines"
}
note activity $activity_file
note activity_entries $entries
note activity_applier_lines $trailer

# Read the typical views and the stage
foreach lib [concat $::env(POWER_LIBERTY) $::env(FLOW_MACRO_LIB)] {
  read_liberty $lib
}
read_db [flow_out $stage.odb]
note database [flow_out $stage.odb]

# Estimate or read the parasitics
if {$::env(POWER_SPEF) eq ""} {
  flow_wires
  estimate_parasitics -placement
  note parasitics "placement estimate"
} else {
  read_spef $::env(POWER_SPEF)
  note parasitics $::env(POWER_SPEF)
}

# Define the clock, ideal before the tree
set ::clock_tree_built 0
read_sdc $::env(POWER_SDC)
if {$stage in {floorplan global place}} {
  note clock_tree "ideal, not built yet"
} else {
  set_propagated_clock [all_clocks]
  note clock_tree propagated
}
set clock_ports [get_ports -quiet [lmap clock [all_clocks] {get_full_name [lindex [$clock sources] 0]}]]
foreach port $clock_ports {
  note clock "[get_full_name $port] [activity_of $port]"
}

# Sort memories from registers
set memory_cells $::env(PART_MACROS)
set memories {}
foreach macro $memory_cells {
  set memories [concat $memories [get_cells -quiet -filter "ref_name == $macro"]]
}
set memory_names [lmap inst $memories {get_full_name $inst}]
set registers {}
foreach inst [all_registers -cells] {
  if {[get_full_name $inst] ni $memory_names} {
    lappend registers $inst
  }
}
note registers [llength $registers]
note memories [llength $memories]

# Annotate named pins and inputs
set used [dict create]
set known [dict create]
set loads {}
set unannotated [open [file join $out_dir ${stage}_without_activity.txt] w]
set counts [dict create register 0 register_missing 0 memory 0 memory_missing 0 input 0 port_missing 0]
foreach inst $registers {
  foreach pin [get_pins -of_objects $inst] {
    set pin_name [get_property $pin lib_pin_name]
    if {$pin_name ni {D Q QN}} {
      continue
    }
    set name [activity_name $pin]
    dict set known $name 1
    if {[info exists ::activity($name)]} {
      annotate $pin {*}$::activity($name)
      dict set used $name 1
      dict incr counts register
      if {$pin_name eq "D"} {
        lappend loads [$pin net] $name
      }
    } else {
      puts $unannotated "register $name"
      dict incr counts register_missing
    }
  }
}
foreach inst $memories {
  foreach pin [get_pins -of_objects $inst] {
    set name [activity_name $pin]
    dict set known $name 1
    if {[sta::is_clock $pin] || [$pin net] eq "NULL"} {
      continue
    }
    if {[info exists ::activity($name)]} {
      annotate $pin {*}$::activity($name)
      dict set used $name 1
      dict incr counts memory
      if {[get_property $pin direction] eq "input"} {
        lappend loads [$pin net] $name
      }
    } else {
      puts $unannotated "memory $name"
      dict incr counts memory_missing
    }
  }
}
foreach port [get_ports *] {
  set name [activity_name $port]
  dict set known $name 1
  if {$port in $clock_ports || [get_property $port direction] ni {input output}} {
    continue
  }
  if {![info exists ::activity($name)]} {
    puts $unannotated "port $name"
    dict incr counts port_missing
  } elseif {[get_property $port direction] eq "input"} {
    annotate $port {*}$::activity($name) port
    dict set used $name 1
    dict incr counts input
  } else {
    lappend loads [get_nets -of_objects $port] $name
  }
}
close $unannotated
dict for {key value} $counts {
  note annotated_$key $value
}

# Give the driver of each net that ends at an annotated data pin, memory
# input or output port that pin's activity, back through buffers and
# inverters. A net has one activity, and OpenSTA takes its switching power
# from the driver, whose propagated activity grows with the depth of logic.
set drivers 0
foreach {net name} $loads {
  lassign $::activity($name) density duty
  set pin [driver_pin $net]
  while {$pin ne ""} {
    set pin_name [activity_name $pin]
    if {[dict exists $used $pin_name]} {
      break
    }
    annotate $pin $density $duty
    dict set used $pin_name 1
    incr drivers
    set inst [$pin instance]
    set inverter [lib_cell_is $inst is_inverter]
    if {!$inverter && ![lib_cell_is $inst is_buffer]} {
      break
    }
    if {$inverter} {
      set duty [expr {1.0 - $duty}]
    }
    set pin [driver_pin [[only_pin $inst input] net]]
  }
}
note annotated_drivers $drivers

# Hold the outputs of constant cells still. OpenSTA gives a cell without
# inputs the default activity of an input (0.1 a cycle).
set constants 0
foreach lib_cell [get_lib_cells */*] {
  if {[llength [get_lib_pins -quiet -of_objects $lib_cell -filter "direction == input"]]} {
    continue
  }
  foreach lib_pin [get_lib_pins -quiet -of_objects $lib_cell -filter "direction == output"] {
    set value [get_property $lib_pin function]
    if {$value ni {0 1}} {
      continue
    }
    foreach inst [get_cells -quiet -filter "ref_name == [get_name $lib_cell]"] {
      set_power_activity -pins [get_pins -of_objects $inst -filter "lib_pin_name == [get_name $lib_pin]"] \
        -density 0 -duty $value
      incr constants
    }
  }
}
note constant_outputs $constants

# List the workload's names that are gone. An instance of the workload is a
# register where it has a clock pin and an output Q or QN, and a memory
# where all its pins are the memories'.
set memory_pins [dict create]
foreach macro $memory_cells {
  foreach lib_pin [get_lib_pins -quiet */$macro/*] {
    dict set memory_pins [regsub {\[\d+\]$} [get_name $lib_pin] {}] 1
  }
}
set work_pins [dict create]
set work_ports {}
foreach name [array names ::activity] {
  set dot [string last . $name]
  if {$dot < 0} {
    lappend work_ports $name
  } else {
    dict lappend work_pins [string range $name 0 [expr {$dot - 1}]] [string range $name [expr {$dot + 1}] end]
  }
}
set gone [open [file join $out_dir ${stage}_gone.txt] w]
set gone_count 0
foreach name [lsort $work_ports] {
  if {![dict exists $known $name]} {
    puts $gone "port $name"
    incr gone_count
  }
}
foreach inst [lsort [dict keys $work_pins]] {
  set pins [dict get $work_pins $inst]
  set others [lmap pin $pins {
    if {[dict exists $memory_pins [regsub {\[\d+\]$} $pin {}]]} continue
    set pin
  }]
  if {"CLK" in $pins && ("Q" in $pins || "QN" in $pins)} {
    set kind register
    set pins [lmap pin $pins {
      if {$pin ni {D Q QN}} continue
      set pin
    }]
  } elseif {[llength $others] == 0} {
    set kind memory
  } else {
    continue
  }
  foreach pin [lsort $pins] {
    if {![dict exists $known $inst.$pin]} {
      puts $gone "$kind $inst.$pin"
      incr gone_count
    }
  }
}
close $gone
note gone_names $gone_count

# Correct the gated clocks. OpenSTA counts each toggle of a gate's enable as
# a toggle of its output too, though the gate's latch holds the enable while
# the clock is high. A gate's output must toggle at its clock's rate times
# the chance that the enable (or the scan enable) is high. Gates are taken by
# depth, so that a gate behind another sees its corrected clock.
set gates [get_cells -quiet -filter "ref_name =~ ICGx*"]
set gate_names [lmap gate $gates {get_full_name $gate}]
set depth [dict create]
foreach gate $gates {
  set level 0
  set pin [get_pins -of_objects $gate -filter "lib_pin_name == CLK"]
  while {1} {
    set source [lindex [through_buffers [driver_pin [$pin net]]] 0]
    if {$source eq "" || [get_full_name [$source instance]] ni $gate_names} {
      break
    }
    incr level
    set pin [get_pins -of_objects [$source instance] -filter "lib_pin_name == CLK"]
  }
  dict lappend depth $level $gate
}

set gate_table [open [file join $out_dir ${stage}_gates.tsv] w]
puts $gate_table "gate\tdepth\tclock_per_s\tenable_source\tenable_duty\twork_enable_duty\topensta_per_s\tset_per_s\tsinks"
set corrected [dict create gates 0 below 0]
set sources [dict create register 0 propagated 0]
foreach level [lsort -integer [dict keys $depth]] {
  set targets {}
  set wrong {}
  foreach gate [dict get $depth $level] {
    lassign [activity_of [get_pins -of_objects $gate -filter "lib_pin_name == CLK"]] clock_density clock_duty
    set enable [get_pins -of_objects $gate -filter "lib_pin_name == ENA"]
    set scan [get_pins -of_objects $gate -filter "lib_pin_name == SE"]
    set output [get_pins -of_objects $gate -filter "lib_pin_name == GCLK"]

    # Take the enable's duty
    lassign [through_buffers [driver_pin [$enable net]]] source inverted
    set source_name [expr {$source eq "" ? "" : [activity_name $source]}]
    if {$source_name ne "" && [info exists ::activity($source_name)] && [dict exists $known $source_name]} {
      set enable_duty [lindex $::activity($source_name) 1]
      if {$inverted} {
        set enable_duty [expr {1.0 - $enable_duty}]
      }
      set kind register
    } else {
      set enable_duty [lindex [activity_of $enable] 1]
      set kind propagated
    }
    dict incr sources $kind
    set scan_duty [lindex [activity_of $scan] 1]
    set high [expr {1.0 - (1.0 - $enable_duty) * (1.0 - $scan_duty)}]
    set work_name [activity_name $enable]
    set work [expr {[info exists ::activity($work_name)] ? [lindex $::activity($work_name) 1] : "-"}]

    set density [expr {$clock_density * $high}]
    set duty [expr {$clock_duty * $high}]
    lassign [activity_of $output] own_density own_duty
    set pins [gated_pins $output 0]
    lappend targets $output $pins
    puts $gate_table [join [list [get_full_name $gate] $level $clock_density $kind $enable_duty $work \
      $own_density $density [expr {[llength $pins] / 2}]] \t]
    if {abs($own_density - $density) > 1e-3 * $clock_density} {
      lappend wrong $output $density $duty
    }
  }

  # Annotate the outputs once every gate of the level is read, since each
  # annotation makes the next query propagate the whole design again
  foreach {output density duty} $wrong {
    annotate $output $density $duty
    dict incr corrected gates
  }

  # Check the pins below the gates
  set wrong {}
  foreach {output pins} $targets {
    lassign [activity_of $output] density duty
    foreach {pin inverted} $pins {
      lassign [activity_of $pin] pin_density pin_duty
      set want_duty [expr {$inverted ? 1.0 - $duty : $duty}]
      if {abs($pin_density - $density) > 1e-4 * $density || abs($pin_duty - $want_duty) > 1.5e-3} {
        lappend wrong $pin $density $want_duty
      }
    }
  }
  foreach {pin density duty} $wrong {
    annotate $pin $density $duty
    dict incr corrected below
  }
}
close $gate_table
note gates [llength $gates]
note gate_levels [dict size $depth]
dict for {key value} $sources {
  note enable_from_$key $value
}
dict for {key value} $corrected {
  note corrected_$key $value
}

# Write the instances' power and the netlist
set table [open [file join $out_dir ${stage}_instances.tsv] w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
set without_liberty 0
foreach inst [get_cells *] {
  if {[$inst liberty_cell] eq "NULL"} {
    incr without_liberty
    continue
  }
  puts $table [join [list [string map {\\ {}} [get_full_name $inst]] [get_property $inst ref_name] \
    {*}[sta::instance_power $inst [sta::cmd_scene]]] \t]
}
close $table
note cells_without_liberty $without_liberty
note design_power_w [lrange [sta::design_power [sta::cmd_scene]] 0 3]
write_verilog [file join $out_dir $stage.v]
report_power
close $summary
