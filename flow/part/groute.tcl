# Partition global route and timing repair
source flow/common/views.tcl
source flow/common/summary.tcl

set ::clock_tree_built 1
load_stage cts {SS FF} placement
flow_hook groute_start

# Count the overflow of the global routes, and stop on any where asked
proc check_overflow {congestion {strict 1}} {
  lassign [congestion_summary $congestion] edges missing
  puts "groute: $edges gcell edges overflow, short of $missing tracks"
  if {$edges > 0 && $strict} {
    error "groute: the global route overflows"
  }
}

# Route globally on the partition's signal layers
set signal_layers [flow_setting PART_MIN_SIGNAL_LAYER]-[flow_setting PART_MAX_LAYER]
set congestion [report_file groute_congestion.rpt]
set_routing_layers -signal $signal_layers
foreach {layers share} [flow_setting PART_ROUTE_ADJUSTMENT] {
  set_global_routing_layer_adjustment $layers $share
}
file delete $congestion
global_route -allow_congestion -congestion_iterations [flow_setting PART_GROUTE_ITERATIONS] \
  -congestion_report_file $congestion
check_overflow $congestion 0

# Repair on the global routes, with the budgets read again against the clock
# arrival that these wires give, then route what repair changed. The routes
# must be clear of overflow only after that, since the changed nets are
# routed again around what is left.
estimate_parasitics -global_routing
flow_constraints $::env(FLOW_SDC)
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin [flow_setting PART_GROUTE_SETUP_MARGIN]
repair_timing -hold -hold_margin [flow_setting PART_HOLD_MARGIN]
detailed_placement
file delete $congestion
global_route -end_incremental -congestion_report_file $congestion
check_overflow $congestion
check_placement -verbose

flow_hook groute_end
save_stage groute
