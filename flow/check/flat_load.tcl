# Flat design of both levels

source flow/check/load.tcl

# Read one corner's views, both netlists and every SPEF, and link the top so
# that each partition instance is the partition's routed netlist
proc load_flat {} {
  set corner [check_env CHECK_CORNER]
  set top [check_env CHECK_TOP]
  set part [check_env CHECK_PART]
  set instances [check_env CHECK_PART_INSTS]
  set ::flat_start [clock seconds]
  check_line "flat: $top with [llength $instances] instances of $part at $corner"
  if {[info exists ::env(THREADS)]} {
    set_thread_count $::env(THREADS)
  }

  # Read the layout views first; the partition's abstract stays out, so
  # that its instances link to the netlist
  foreach lef [check_env CHECK_LEF] {
    if {[string match *$part*.lef [file tail $lef]]} {
      error "$lef is the partition's abstract, which a flat run must not read"
    }
    read_lef [check_file $lef]
  }
  foreach lib [check_env CHECK_LIBS] {
    if {[string match *$part* [file tail $lib]]} {
      error "$lib is the partition's timing view, which a flat run must not read"
    }
    read_liberty [check_file $lib]
  }
  read_verilog [check_file [check_env CHECK_PART_NETLIST]]
  read_verilog [check_file [check_env CHECK_TOP_NETLIST]]
  link_design -hier $top
  check_line "flat: linked in [expr {[clock seconds] - $::flat_start}] s"

  # See that each instance holds the partition's cells, not a black box
  foreach instance $instances {
    set cells [get_cells -quiet $instance/*]
    if {[llength $cells] < 100} {
      error "$instance holds [llength $cells] cells; it did not link to the netlist of $part"
    }
    check_line "flat: $instance holds [llength $cells] cells at its first level"
  }

  # Read the top's parasitics, then each instance's under its path
  set top_spef [expr {[info exists ::env(CHECK_TOP_SPEF)] ? [string trim $::env(CHECK_TOP_SPEF)] : ""}]
  if {$top_spef eq ""} {
    check_miss "no SPEF of $top given; its own nets stay unannotated"
  } else {
    read_spef [check_file $top_spef]
    check_line "flat: read $top_spef"
  }
  set part_spef [check_file [check_env CHECK_PART_SPEF]]
  foreach instance $instances {
    read_spef -path $instance $part_spef
    check_line "flat: read $part_spef under $instance"
  }
  check_line "flat: parasitics read in [expr {[clock seconds] - $::flat_start}] s"

  # Constrain as the top's functional mode, on the built trees
  set ::clock_tree_built 1
  read_sdc [check_file [check_env CHECK_SDC]]
  set_propagated_clock [all_clocks]
  check_line "flat: constrained by [check_env CHECK_SDC] in [expr {[clock seconds] - $::flat_start}] s"
  return $corner
}

# Count the nets whose drivers have no parasitics, or parasitics that reach
# only some of their loads. A driver with no net or no load (a full adder's
# unused carry, a dangling buffer) is counted apart, since there is no wire
# to annotate.
proc unannotated_nets {file} {
  with_output_to_variable text {report_parasitic_annotation -report_unannotated}
  set section ""
  set found [dict create unannotated {} partial {} floating {}]
  set listed [dict create]
  foreach line [split $text \n] {
    set name [string trim $line]
    if {$name eq ""} {
      continue
    }
    if {[regexp {^Found ([0-9]+) (partially )?unannotated drivers} $name -> count partial]} {
      set section [expr {$partial eq "" ? "unannotated" : "partial"}]
      dict set listed $section $count
      continue
    }
    if {$section eq ""} {
      error "can't read the annotation report at: $line"
    }
    set object [get_pins -quiet $name]
    if {$object eq ""} {
      set object [get_ports -quiet $name]
    }
    if {$object eq ""} {
      error "can't find the driver $name of the annotation report"
    }
    set net [get_nets -quiet -of_objects $object]
    if {$net eq "" || [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] < 2} {
      dict lappend found floating $name
    } else {
      dict lappend found $section $name
    }
  }
  if {![dict exists $listed unannotated]} {
    error "the annotation report has no count of unannotated drivers"
  }
  set read [expr {[llength [dict get $found unannotated]] + [llength [dict get $found partial]] + [llength [dict get $found floating]]}]
  set total [tcl::mathop::+ {*}[dict values $listed]]
  if {$read != $total} {
    error "the annotation report counts $total drivers, and $read were read"
  }
  set out [open $file w]
  dict for {kind names} $found {
    puts $out "[llength $names] $kind"
    foreach name $names {
      puts $out "  $name"
    }
  }
  close $out
  return $found
}
