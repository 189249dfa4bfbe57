# Partition abstract and hand-off views
source flow/common/views.tcl

# Load one corner in this session, so that every arc of its view is of
# that corner, and extract the routed wires; an early abstract from an
# unrouted stage estimates them from the placement
set corner $::env(FLOW_CORNER)
set name [string tolower $corner]
set stage $::env(FLOW_VIEWS_STAGE)
set routed [expr {$stage in {route final}}]
set_thread_count $::env(THREADS)
read_timing_views $corner
read_db [flow_out $stage.odb]
flow_wires
file mkdir $::env(FLOW_VIEWS)
if {$routed} {
  extract_parasitics -ext_model_file $::env(KIT_RCX)
  write_spef [file join $::env(FLOW_VIEWS) txs_part_$name.spef]
  read_spef [file join $::env(FLOW_VIEWS) txs_part_$name.spef]
} else {
  estimate_parasitics -placement
}

# Read the budgets against the built tree, if there is one. The views SDC
# has no input drivers, which write_timing_model would count into every arc.
set ::clock_tree_built [expr {$stage ni {floorplan pdn global place}}]
read_sdc $::env(FLOW_VIEWS_SDC)

# Write the abstract's timing view, which the top's layout and sign-off read
file mkdir [flow_out abstract]
write_timing_model -library_name txs_part_$name -cell_name $::env(FLOW_DESIGN) [flow_out abstract/txs_part_$name.lib]

# Write the hand-off's timing view of the routed partition. The hook has the
# router time the inputs of a gate that one net drives one by one, as the
# sign-off timer does. The abstract above keeps the router's default, because
# the top's layout stamps follow its content.
if {$routed} {
  flow_hook abstract_handoff
  write_timing_model -library_name txs_part_$name -cell_name $::env(FLOW_DESIGN) \
    [file join $::env(FLOW_VIEWS) txs_part_$name.lib]
}

# Write the LEF and the routed partition's constraints once
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers [flow_out abstract/txs_part.lef]
  if {$routed} {
    write_sdc [file join $::env(FLOW_VIEWS) txs_part.sdc]
  }
}
puts "abstract: $corner written"
