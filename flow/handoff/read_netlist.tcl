# Hand-off netlist reader check

set design $::env(HANDOFF_DESIGN)
set corner $::env(HANDOFF_CORNER)
set failures 0

proc fail {message} {
  puts "readers: FAIL $message"
  incr ::failures
}

# Find the instance or port pin that a report names, and count the loads on its net
proc net_loads {name} {
  set block [ord::get_db_block]
  if {[regexp {^(.*)/([^/]+)$} $name -> inst_name term_name]} {
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      error "no instance $inst_name"
    }
    set net [[$inst findITerm $term_name] getNet]
  } else {
    set net [[$block findBTerm $name] getNet]
  }
  if {$net eq "NULL"} {
    return 0
  }
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      incr loads
    }
  }
  return $loads
}

# Read the kit, the macros and this corner's Liberty
read_lef $::env(KIT_TECH_LEF)
foreach lef [concat $::env(KIT_CELL_LEF) $::env(HANDOFF_MACRO_LEF)] {
  read_lef $lef
}
foreach lib [concat $::env(KIT_LIB_$corner) $::env(HANDOFF_MACRO_LIB)] {
  read_liberty $lib
}

# Link the netlist and match its ports to the LEF's signal pins
read_verilog $::env(HANDOFF_NETLIST)
link_design $design
set lef_pins {}
set handle [open $::env(HANDOFF_LEF)]
foreach line [split [read $handle] \n] {
  if {[regexp {^\s*PIN (\S+)} $line -> name]} {
    lappend lef_pins $name
  } elseif {[regexp {^\s*USE (POWER|GROUND)} $line]} {
    set lef_pins [lrange $lef_pins 0 end-1]
  }
}
close $handle
set ports [lsort [lmap bterm [[ord::get_db_block] getBTerms] {
  expr {[$bterm getSigType] in {POWER GROUND} ? [continue] : [$bterm getName]}
}]]
set lef_pins [lsort $lef_pins]
puts "readers: $design netlist: [llength [[ord::get_db_block] getInsts]] instances, [llength $ports] ports"
if {$ports ne $lef_pins} {
  set missing [lmap pin $lef_pins {expr {$pin in $ports ? [continue] : $pin}}]
  set extra [lmap pin $ports {expr {$pin in $lef_pins ? [continue] : $pin}}]
  fail "$design netlist ports differ from the LEF: missing [lrange $missing 0 4], extra [lrange $extra 0 4]"
}

# Read the parasitics. A driver without parasitics passes only when its net has no load.
read_spef $::env(HANDOFF_SPEF)
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set report [sta::redirect_string_end]
set unannotated 0
set floating 0
set partial -1
foreach line [split $report \n] {
  set name [string trim $line]
  if {[regexp {^Found (\d+) partially unannotated} $name -> count]} {
    set partial $count
    break
  }
  if {$name eq "" || [string match Found* $name]} {
    continue
  }
  if {[net_loads $name] > 0} {
    incr unannotated
  } else {
    incr floating
  }
}
puts "readers: [file tail $::env(HANDOFF_SPEF)]: $unannotated loaded nets without parasitics, $partial partly annotated, $floating drivers without load"
if {$partial < 0} {
  fail "no annotation count in the report of $::env(HANDOFF_SPEF)"
}
if {$unannotated > 0 || $partial > 0} {
  fail "$::env(HANDOFF_SPEF) leaves $unannotated loaded nets without parasitics and $partial partly annotated"
}

# Read the constraints
if {[catch {read_sdc $::env(HANDOFF_SDC)} message]} {
  fail "$::env(HANDOFF_SDC) does not read: $message"
} else {
  set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
  puts "readers: [file tail $::env(HANDOFF_SDC)]: clocks [join $clocks {, }]"
  if {"clk" ni $clocks} {
    fail "$::env(HANDOFF_SDC) defines no clk"
  }
}

if {$failures > 0} {
  puts "readers: $design at $corner: FAIL ($failures)"
  exit 1
}
puts "readers: $design at $corner: PASS"
