# Extracted parasitics of a level
source flow/check/load.tcl

check_run extract {
  set layout [check_env CHECK_LAYOUT]
  set spef [check_env CHECK_SPEF]
  if {[info exists ::env(THREADS)]} {
    set_thread_count $::env(THREADS)
  }
  load_layout $layout

  # Write to a temporary name, so that a failed run leaves no SPEF behind
  extract_parasitics -ext_model_file [check_file [check_env CHECK_RCX]]
  file mkdir [file dirname $spef]
  write_spef $spef.new
  file rename -force $spef.new $spef
  check_line "extract: wrote $spef, [file size $spef] bytes"
}
