# Views, stages and hooks

proc flow_setting {name} {
  return $::env($name)
}

proc flow_out {file} {
  return [file join $::env(FLOW_OUT) $file]
}

# Read the technology, cell and macro LEF
proc read_layout_views {} {
  # Tap and filler cells come from the RVT LEF, which has no Liberty here
  suppress_message ORD 2011
  read_lef $::env(KIT_TECH_LEF)
  foreach lef [concat $::env(KIT_CELL_LEF) $::env(FLOW_MACRO_LEF)] {
    read_lef $lef
  }
}

# Read the Liberty of one corner, cells first
proc read_timing_views {corner} {
  foreach lib [concat $::env(KIT_LIB_$corner) $::env(FLOW_MACRO_LIB)] {
    read_liberty $lib
  }
}

# Start a stage from the saved database of the one before
proc load_stage {stage {corner SS}} {
  set_thread_count $::env(THREADS)
  read_timing_views $corner
  read_db [flow_out $stage.odb]
  flow_constraints $::env(FLOW_SDC)
}

# Read constraints, parasitic settings and the cells that no step may use
proc flow_constraints {sdc} {
  read_sdc $sdc
  source $::env(KIT_RC)
  set_dont_use $::env(KIT_DONT_USE)
}

# Save a stage as database and DEF
proc save_stage {stage} {
  write_db [flow_out $stage.odb]
  write_def [flow_out $stage.def]
  puts "$stage: saved [flow_out $stage.odb]"
}

# Source a tool hook of this step, if there is one
proc flow_hook {name} {
  set hook [file join $::env(FLOW_HOOKS) $name.tcl]
  if {[file exists $hook]} {
    puts "hook: $hook"
    uplevel #0 [list source $hook]
  }
}

proc report_file {name} {
  file mkdir [flow_out reports]
  return [flow_out reports/$name]
}

proc microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}
