# Partition abstract for the top
source flow/common/views.tcl

# Time one corner in this session; the views SDC has no input drivers
set corner $::env(FLOW_CORNER)
set name [string tolower $corner]
set_thread_count $::env(THREADS)
read_timing_views $corner
read_db [flow_out place.odb]
read_sdc $::env(FLOW_VIEWS_SDC)
source $::env(KIT_RC)
estimate_parasitics -placement

# Write the timing view, and the LEF once
file mkdir [flow_out abstract]
write_timing_model -library_name txs_part_$name -cell_name $::env(FLOW_DESIGN) [flow_out abstract/txs_part_$name.lib]
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers [flow_out abstract/txs_part.lef]
}
puts "abstract: $corner written"
