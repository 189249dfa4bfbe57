# Partition fast view with input drivers

# Read the kit, the macros and the partition at FF
read_lef $::env(KIT_TECH_LEF)
foreach lef [concat $::env(KIT_CELL_LEF) $::env(PART_MACRO_LEF)] {
  read_lef $lef
}
foreach lib [concat $::env(KIT_LIB_FF) $::env(PART_MACRO_LIB)] {
  read_liberty $lib
}
read_verilog $::env(VIEW_NETLIST)
link_design txs_part
read_spef $::env(VIEW_SPEF)

# Drive every input, clk too, as the flow's own constraints do. The flow
# writes its views without these, since the view would count the clock
# driver into every arc.
read_sdc $::env(VIEW_SDC)
source constraints/txs_part_drive.sdc

write_timing_model -library_name txs_part_ff -cell_name txs_part $::env(VIEW_OUT)
puts "view_bad_driver: wrote $::env(VIEW_OUT)"
