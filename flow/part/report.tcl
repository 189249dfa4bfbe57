# Partition placement report
source flow/common/views.tcl
source flow/common/summary.tcl

load_stage place
flow_hook report_start
estimate_parasitics -placement

# Report the worst setup paths, one for each endpoint, those between
# registers apart, and the limits
set paths [flow_setting PART_WORST_PATHS]
report_checks -path_delay max -group_path_count $paths -endpoint_path_count 1 \
  -fields {slew cap fanout input_pins} -digits 1 > [report_file worst_paths.rpt]
report_checks -path_delay max -group_path_count $paths -endpoint_path_count 1 \
  -format end > [report_file worst_ends.rpt]
report_checks -path_delay max -from [all_registers -clock_pins] -group_path_count $paths \
  -endpoint_path_count 1 -fields {slew cap fanout input_pins} -digits 1 > [report_file worst_register_paths.rpt]
report_check_types -max_slew -max_capacitance -max_fanout -violators > [report_file limits.rpt]

# Summarize timing on placement estimates, size and utilization
set summary [report_file summary.new]
write_summary $summary place [flow_setting PART_SLVT_LIMIT]

# Estimate routing overflow on the partition's layers
set_routing_layers -signal [flow_setting PART_MIN_SIGNAL_LAYER]-[flow_setting PART_MAX_LAYER]
file delete [report_file congestion.rpt]
global_route -allow_congestion -congestion_report_file [report_file congestion.rpt]
lassign [congestion_summary [report_file congestion.rpt]] edges missing

# Add the overflow and the scan enable's tree, then move the summary into
# place; make waits for it
lassign [buffer_tree [flow_setting PART_SCAN_ENABLE]] buffers most
set out [open $summary a]
puts $out [format "overflow       %d gcell edges short of %d tracks" $edges $missing]
puts $out [format "scan enable    %d buffers, at most %d loads a net" $buffers $most]
close $out
file rename -force $summary [report_file summary.rpt]
flow_hook report_end
