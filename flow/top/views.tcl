# Top hand-off views
source flow/common/views.tcl

# Load one corner in this session, so that every arc of its view is of that
# corner, the partitions' arcs too
set corner $::env(FLOW_CORNER)
set name [string tolower $corner]
set views $::env(FLOW_VIEWS)
set_thread_count $::env(THREADS)

# Time the partitions through their hand-off views, which the integrator reads
# beside this one, in place of the abstract that the top's layout took
set part_view [file join $::env(PART_VIEWS) txs_part_$name.lib]
set part_views_read 0
foreach lib [concat $::env(KIT_LIB_$corner) $::env(FLOW_MACRO_LIB_$corner)] {
  if {[file tail $lib] eq [file tail $part_view]} {
    set lib $part_view
    incr part_views_read
  }
  read_liberty $lib
}
if {$part_views_read != 1} {
  error "views: $part_view stands for $part_views_read of the macro views, not one"
}

# Read the routed top and extract its wires
read_db [flow_out final.odb]
flow_wires
file mkdir $views
extract_parasitics -ext_model_file $::env(KIT_RCX)
write_spef [file join $views txs_top_$name.spef]
read_spef [file join $views txs_top_$name.spef]

# Read the budgets against the built tree
set ::clock_tree_built 1
read_sdc $::env(FLOW_VIEWS_SDC)

# Write the timing view, with the inputs of a gate that one net drives timed
# one by one as the sign-off timer does, and the LEF and the constraints once
flow_hook abstract_handoff
write_timing_model -library_name txs_top_$name -cell_name txs_top [file join $views txs_top_$name.lib]
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers [file join $views txs_top.lef]
  write_sdc [file join $views txs_top.sdc]
}
puts "views: txs_top at $corner written"
