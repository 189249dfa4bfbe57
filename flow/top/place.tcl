# Top placement
source flow/common/views.tcl
source flow/common/scan.tcl

load_stage pdn
flow_hook place_start
set_routing_layers -signal [flow_setting TOP_MIN_SIGNAL_LAYER]-[flow_setting TOP_MAX_LAYER]

# Place globally for timing
global_placement -timing_driven -density [flow_setting TOP_DENSITY] -random_seed [flow_setting TOP_SEED]

# Stitch the top's own chains by location, each clock gate's flops together
set chains [scan_stitch [flow_setting TOP_SCAN_CHAINS] [flow_setting TOP_SCAN_AVOID_LAST] 4.0 \
  [flow_setting TOP_SCAN_BY_CLOCK_NET]]

# Buffer the ports, so that no port meets logic or a partition pin directly,
# then repair slew, load and fanout and legalize
buffer_ports
estimate_parasitics -placement
repair_design
detailed_placement

# Repair setup at the slow corner and legalize again
estimate_parasitics -placement
repair_timing -setup -setup_margin [flow_setting TOP_SETUP_MARGIN]
detailed_placement
check_placement

# Report slack, the worst paths and the area
estimate_parasitics -placement
set report [open [report_file place.rpt] w]
puts $report [format "wns            %.1f ps" [worst_slack -max]]
puts $report [format "tns            %.1f ps" [total_negative_slack -max]]
foreach chain $chains {
  puts $report [format "scan chain     %s -> %s on %s, %d flops" {*}$chain]
}
close $report
report_checks -path_delay max -group_path_count [flow_setting TOP_WORST_PATHS] -sort_by_slack \
  -format end > [report_file place_ends.rpt]
report_checks -path_delay max -group_path_count 3 -sort_by_slack -format full_clock_expanded \
  -fields {slew cap input_pins fanout} > [report_file place_paths.rpt]
report_design_area > [report_file place_area.rpt]
puts [exec cat [report_file place.rpt]]

flow_hook place_end
save_stage place
