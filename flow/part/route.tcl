# Partition detailed route
source flow/common/views.tcl

set ::clock_tree_built 1
load_stage groute {SS FF} global_routing
flow_hook route_start

# Route in detail on the partition's signal layers
set_routing_layers -signal [flow_setting PART_MIN_SIGNAL_LAYER]-[flow_setting PART_MAX_LAYER]
detailed_route -output_drc [report_file route_drc.rpt] -droute_end_iter [flow_setting PART_ROUTE_ITERATIONS] \
  -bottom_routing_layer [flow_setting PART_MIN_SIGNAL_LAYER] -top_routing_layer [flow_setting PART_MAX_LAYER] \
  -verbose 1

# Check antennas. ASAP7's technology LEF has no antenna rules and the kit no
# diode, so this only confirms that there is nothing to repair.
set antennas [check_antennas -report_file [report_file route_antennas.rpt]]
puts "route: $antennas antenna violations"

flow_hook route_end
save_stage route
