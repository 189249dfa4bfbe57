# Partition ECO on the routed database
source flow/common/views.tcl
source flow/common/eco.tcl

set ::clock_tree_built 1
load_stage route {SS FF} extraction
flow_hook eco_start

# Time the routed database on its extracted wires
set slacks [eco_slacks]
set lines [eco_slack_lines before $slacks]
set floors [dict create setup [flow_setting PART_ECO_SETUP_FLOOR] hold [flow_setting PART_ECO_HOLD_FLOOR]]
set margins [dict create setup [flow_setting PART_ECO_SETUP_MARGIN] hold [flow_setting PART_ECO_HOLD_MARGIN]]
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

# Repair, route the changed nets in detail, and time the result again
set changes [eco_repair $slacks $floors $margins]
set_routing_layers -signal [flow_setting PART_MIN_SIGNAL_LAYER]-[flow_setting PART_MAX_LAYER]
detailed_route -output_drc [report_file eco_drc.rpt] -droute_end_iter [flow_setting PART_ROUTE_ITERATIONS] \
  -bottom_routing_layer [flow_setting PART_MIN_SIGNAL_LAYER] -top_routing_layer [flow_setting PART_MAX_LAYER] \
  -verbose 1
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
