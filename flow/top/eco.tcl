# Top ECO on the routed database
source flow/common/views.tcl
source flow/common/macros.tcl
source flow/common/eco.tcl
source flow/top/timing.tcl

set ::clock_tree_built 1
load_corners route {SS TT FF}
flow_hook eco_start

# Time the routed database on its extracted wires
extract_parasitics -ext_model_file $::env(KIT_RCX) -for_timing
set slacks [eco_slacks]
set lines [eco_slack_lines before $slacks]
set floors [dict create setup [flow_setting TOP_ECO_SETUP_FLOOR] hold [flow_setting TOP_ECO_HOLD_FLOOR]]
set margins [dict create setup [flow_setting TOP_ECO_SETUP_MARGIN] hold [flow_setting TOP_ECO_HOLD_MARGIN] \
  slew [flow_setting TOP_ECO_SLEW_MARGIN]]
set failing [expr {[dict get $slacks setup_SS] < [dict get $floors setup] ||
  min([dict get $slacks hold_SS], [dict get $slacks hold_FF]) < [dict get $floors hold]}]

# Pass the routed database on unchanged when nothing fails
if {!$failing} {
  lappend lines "eco: every check meets its floor, so the routed database passes unchanged"
  eco_report [report_file eco.rpt] $lines {}
  foreach kind {odb def} {
    file copy -force [flow_out route.$kind] [flow_out eco.$kind]
    file mtime [flow_out eco.$kind] [clock seconds]
  }
  exit
}

# Repair with the H-tree's rule off its nets, route the changed nets in
# detail, and time the result again
without_htree_rule {
  set changes [eco_repair $slacks $floors $margins]
}
set_routing_layers -signal [flow_setting TOP_MIN_SIGNAL_LAYER]-[flow_setting TOP_MAX_LAYER] \
  -clock [flow_setting TOP_CLOCK_LAYERS]
detailed_route -output_drc [report_file eco_drc.rpt] -droute_end_iter [flow_setting TOP_ROUTE_ITERATIONS] \
  -droute_time_limit [flow_setting TOP_ROUTE_TIME_LIMIT] -bottom_routing_layer [flow_setting TOP_MIN_SIGNAL_LAYER] \
  -top_routing_layer [flow_setting TOP_MAX_LAYER] -verbose 1
lappend lines [format "router markers %d" [detailed_route_num_drvs]]

# Stop on markers left by the ECO's route, which would reach the GDS
if {[detailed_route_num_drvs] > 0} {
  eco_report [report_file eco.rpt] $lines $changes
  error "eco: the ECO's route left [detailed_route_num_drvs] markers"
}

flow_hook eco_end
save_stage eco
extract_parasitics -ext_model_file $::env(KIT_RCX) -for_timing
set lines [concat $lines [eco_slack_lines after [eco_slacks]]]
eco_report [report_file eco.rpt] $lines $changes
