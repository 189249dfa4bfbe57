# Synthesis with the hierarchy kept
set top $env(SYNTH_TOP)
set out $env(SYNTH_OUTPUT)
set hierarchy $env(SYNTH_HIERARCHY)
file mkdir $out
puts "synth: $top into $out, hierarchy kept ($hierarchy)"

# Read cell and macro views
foreach lib $env(SYNTH_LIBERTY) {
  read_liberty $lib
}
foreach lef $env(SYNTH_LEF) {
  read_lef $lef
}
set_dont_use $env(SYNTH_DONT_USE)
set_thread_count $env(SYNTH_THREADS)

# Keep every register of the source by name, and no complements
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
if {$env(SYNTH_RESET) ne ""} {
  set_reset_inputs $env(SYNTH_RESET)
}

# Keep every module. Under "across" the logic is still optimised over the
# module borders and each cell is then put back into a module, so the netlist
# is the flat one grouped. Under "borders" each module is built on its own.
switch -- $hierarchy {
  across {
    set_keep_hierarchy -all -across
  }
  borders {
    set_keep_hierarchy -all
  }
  default {
    error "SYNTH_HIERARCHY is $hierarchy, not across or borders"
  }
}

# Read the design
read_rtl -top $top $env(SYNTH_SOURCES)
link_design $top
read_sdc -read_dir /opt/signoff $env(SYNTH_SDC)

# Map and write
synthesize
write_netlist $out/synth.v
report_cell_usage > $out/cells.rpt
puts "synth: done"
