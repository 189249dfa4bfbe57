# Top detailed route
source flow/common/views.tcl
source flow/common/macros.tcl
source flow/top/timing.tcl

set ::clock_tree_built 1
load_corners groute {SS TT FF}
flow_hook route_start

# Route in detail on M2 to M7, in the guides of the global route
set_routing_layers -signal [flow_setting TOP_MIN_SIGNAL_LAYER]-[flow_setting TOP_MAX_LAYER] \
  -clock [flow_setting TOP_CLOCK_LAYERS]
detailed_route -output_drc [report_file route_drc.rpt] -droute_end_iter [flow_setting TOP_ROUTE_ITERATIONS] \
  -droute_time_limit [flow_setting TOP_ROUTE_TIME_LIMIT] -bottom_routing_layer [flow_setting TOP_MIN_SIGNAL_LAYER] \
  -top_routing_layer [flow_setting TOP_MAX_LAYER] -verbose 1
set markers [detailed_route_num_drvs]
set antennas [check_antennas -report_file [report_file route_antennas.rpt]]

# Drop the M5 blockages at the register files' pins, which only steered the
# router
set block [ord::get_db_block]
foreach obstruction [$block getObstructions] {
  if {[$obstruction getInstance] eq "NULL" && [[[$obstruction getBBox] getTechLayer] getName] eq "M5"} {
    odb::dbObstruction_destroy $obstruction
  }
}

flow_hook route_end
save_stage route

# Time on the extracted wires, after saving, since extraction drops the
# router's patches
extract_parasitics -ext_model_file $::env(KIT_RCX) -for_timing
write_stage_report route {SS TT FF} [list \
  [format "router markers %d" $markers] \
  [format "antennas       %d" $antennas]]
