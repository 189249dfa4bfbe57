# Partition checks after global placement
source flow/common/views.tcl
source flow/common/scan.tcl
source flow/common/checks.tcl

set_thread_count $::env(THREADS)
read_timing_views SS
read_db [flow_out global.odb]
read_sdc_strictly $::env(FLOW_SDC)
source $::env(KIT_RC)

check_constrained [report_file unconstrained.rpt]
check_macros
check_supplies {VDD VSS}
check_chains [flow_setting PART_SCAN_CHAINS] [flow_setting PART_SCAN_AVOID_LAST]
check_clock_gates [flow_setting PART_SCAN_ENABLE]
finish_checks [report_file checks.rpt]
