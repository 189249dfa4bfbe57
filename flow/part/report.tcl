# Partition stage report
source flow/common/views.tcl
source flow/common/macros.tcl
source flow/common/summary.tcl

# Time the stage at the slow and fast corners, on the wires it has
set stage $::env(FLOW_STAGE)
set parasitics [dict get {place placement cts placement groute global_routing route extraction final extraction} $stage]
set ::clock_tree_built [expr {$stage ni {place}}]
load_stage $stage {SS FF} $parasitics
flow_hook report_start

# Report the worst setup paths at the slow corner, one for each endpoint,
# those between registers apart, the worst hold paths and the limits
set paths [flow_setting PART_WORST_PATHS]
report_checks -path_delay max -corner SS -group_path_count $paths -endpoint_path_count 1 \
  -fields {slew cap fanout input_pins} -digits 1 > [report_file ${stage}_setup_paths.rpt]
report_checks -path_delay max -corner SS -group_path_count $paths -endpoint_path_count 1 \
  -format end > [report_file ${stage}_setup_ends.rpt]
report_checks -path_delay max -corner SS -from [all_registers -clock_pins] -group_path_count $paths \
  -endpoint_path_count 1 -fields {slew cap fanout input_pins} -digits 1 > [report_file ${stage}_register_paths.rpt]
foreach corner {FF SS} {
  report_checks -path_delay min -corner $corner -group_path_count $paths -endpoint_path_count 1 \
    -fields {slew cap fanout input_pins} -digits 1 > [report_file ${stage}_hold_paths_[string tolower $corner].rpt]
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > [report_file ${stage}_limits.rpt]

# Summarize timing, size, hold buffers and the clock tree
set summary [report_file $stage.new]
write_summary $summary $stage [flow_setting PART_SLVT_LIMIT] {SS FF}
set out [open $summary a]
if {$::clock_tree_built} {
  foreach line [clock_summary clk {SS FF}] {
    puts $out $line
  }
}

# Add the routing figure of the stage: overflow up to global routing, the
# router's markers after it
switch $stage {
  place -
  cts {
    set_routing_layers -signal [flow_setting PART_MIN_SIGNAL_LAYER]-[flow_setting PART_MAX_LAYER]
    file delete [report_file ${stage}_congestion.rpt]
    global_route -allow_congestion -congestion_report_file [report_file ${stage}_congestion.rpt]
    lassign [congestion_summary [report_file ${stage}_congestion.rpt]] edges missing
    puts $out [format "overflow       %d gcell edges short of %d tracks (estimate)" $edges $missing]
  }
  groute {
    lassign [congestion_summary [report_file groute_congestion.rpt]] edges missing
    puts $out [format "overflow       %d gcell edges short of %d tracks" $edges $missing]
  }
  default {
    puts $out [format "router DRC     %d markers" [marker_count [report_file route_drc.rpt]]]
  }
}

# Add the scan enable's tree, then move the summary into place
lassign [buffer_tree [flow_setting PART_SCAN_ENABLE]] buffers most
puts $out [format "scan enable    %d buffers, at most %d loads a net" $buffers $most]
close $out
file rename -force $summary [report_file $stage.rpt]
flow_hook report_end
