# Partition and top synthesis
set top $env(SYNTH_TOP)
set out $env(SYNTH_OUTPUT)
file mkdir $out
puts "synth: $top into $out"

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

# Read the design
read_rtl -top $top $env(SYNTH_SOURCES)
link_design $top
read_sdc -read_dir /opt/signoff $env(SYNTH_SDC)

# Map and write
synthesize -stages $out/stages
write_netlist $out/synth.v
report_cell_usage > $out/cells.rpt
report_checks -path_count 20 > $out/timing.rpt
report_wns > $out/wns.rpt
report_tns >> $out/wns.rpt
puts "synth: done"
