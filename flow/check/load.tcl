# Check inputs

set check_misses 0

proc check_line {text} {
  puts $text
  flush stdout
}

proc check_miss {text} {
  incr ::check_misses
  check_line "miss: $text"
}

# Print the last line and leave with the verdict
proc check_verdict {name} {
  if {$::check_misses == 0} {
    check_line "$name: PASS"
    exit 0
  }
  check_line "$name: $::check_misses misses"
  check_line "$name: FAIL"
  exit 1
}

# Run a check's body, so that an error of any kind ends in FAIL
proc check_run {name body} {
  if {[catch {uplevel #0 $body} message]} {
    check_line "error: $message"
    check_line "$name: FAIL"
    exit 1
  }
  check_verdict $name
}

proc check_env {name} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    error "$name is not set"
  }
  return $::env($name)
}

proc check_file {path} {
  if {![file readable $path]} {
    error "can't read $path"
  }
  return $path
}

# Load a level's database, or a DEF with its LEF
proc load_layout {layout} {
  check_file $layout
  if {[file extension $layout] eq ".odb"} {
    read_db $layout
  } else {
    foreach lef [check_env CHECK_LEF] {
      read_lef [check_file $lef]
    }
    read_def $layout
  }
  set block [ord::get_db_block]
  if {$block eq "NULL"} {
    error "$layout holds no design"
  }
  check_line "load: [$block getName] from $layout, [llength [$block getInsts]] instances"
  return $block
}

# Tell the logic cells from macros, partitions and physical cells
proc cell_kind {master} {
  if {[$master isBlock]} {
    return macro
  }
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST ENDCAP_TOPLEFT ENDCAP_TOPRIGHT ENDCAP_BOTTOMLEFT ENDCAP_BOTTOMRIGHT}} {
    return physical
  }
  return logic
}

proc master_area {master} {
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
}
