# Top hand-off views
source flow/common/views.tcl

# Load one corner in this session, so that every arc of its view is of that
# corner, the partitions' arcs too, and extract the routed wires
set corner $::env(FLOW_CORNER)
set name [string tolower $corner]
set views $::env(FLOW_VIEWS)
set_thread_count $::env(THREADS)
foreach lib [concat $::env(KIT_LIB_$corner) $::env(FLOW_MACRO_LIB_$corner)] {
  read_liberty $lib
}
read_db [flow_out final.odb]
flow_wires
file mkdir $views
extract_parasitics -ext_model_file $::env(KIT_RCX)
write_spef [file join $views txs_top_$name.spef]
read_spef [file join $views txs_top_$name.spef]

# Read the budgets against the built tree
set ::clock_tree_built 1
read_sdc $::env(FLOW_VIEWS_SDC)

# Write the timing view, and the LEF and the constraints once
write_timing_model -library_name txs_top_$name -cell_name txs_top [file join $views txs_top_$name.lib]
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers [file join $views txs_top.lef]
  write_sdc [file join $views txs_top.sdc]
}
puts "views: txs_top at $corner written"
