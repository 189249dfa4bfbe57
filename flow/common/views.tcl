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

# Read the Liberty of several corners, each under its own name. The macros
# have one view, which serves every corner.
proc read_corner_views {corners} {
  if {[llength $corners] == 1} {
    read_timing_views $corners
    return
  }
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [concat $::env(KIT_LIB_$corner) $::env(FLOW_MACRO_LIB)] {
      read_liberty -corner $corner $lib
    }
  }
}

# Start a stage from the saved database of the one before, at one corner or
# several. With a kind of parasitics (placement, global_routing or extraction)
# the wires are estimated before the constraints are read, so that the port
# budgets count from the mean clock arrival that those wires give.
proc load_stage {stage {corners SS} {parasitics ""}} {
  set_thread_count $::env(THREADS)
  read_corner_views $corners
  read_db [flow_out $stage.odb]
  if {$parasitics eq ""} {
    flow_constraints $::env(FLOW_SDC)
    return
  }
  flow_wires
  stage_parasitics $parasitics $stage
  flow_constraints $::env(FLOW_SDC)
}

# Set the wire resistance and capacitance, clock wires on their own layer
# where the flow names one
proc flow_wires {} {
  source $::env(KIT_RC)
  if {[info exists ::env(FLOW_CLOCK_LAYER)] && $::env(FLOW_CLOCK_LAYER) ne ""} {
    set_wire_rc -clock -layer $::env(FLOW_CLOCK_LAYER)
  }
}

# Estimate or extract the parasitics of every net; an extraction is kept
# as the stage's SPEF
proc stage_parasitics {kind stage} {
  switch $kind {
    placement {
      estimate_parasitics -placement
    }
    global_routing {
      estimate_parasitics -global_routing
    }
    extraction {
      set spef [flow_out $stage.spef]
      extract_parasitics -ext_model_file $::env(KIT_RCX)
      write_spef $spef
      read_spef $spef
    }
    default {
      error "no parasitics of kind $kind"
    }
  }
}

# Read constraints, parasitic settings and the cells that no step may use
proc flow_constraints {sdc} {
  read_sdc $sdc
  flow_wires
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
