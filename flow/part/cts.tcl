# Partition clock tree and timing repair
source flow/common/views.tcl
source flow/common/clock.tcl

load_stage place {SS FF} placement
flow_hook cts_start

# Build the tree from clk, macros included. Their clock pins sit at the far
# end of the pin channels, and the tree builder balances them with the
# registers from buffers in the channel rows; clock pins hung on the register
# tree afterwards came out up to 70 ps late and spread the registers too.
set tree_buffers [flow_setting PART_CTS_BUFFERS]
set ::cts_limits [dict create skew [flow_setting PART_CTS_MAX_SKEW] slew [flow_setting PART_CTS_MAX_SLEW]]
set ::cts_options {}
flow_hook cts_options
clock_tree_synthesis -root_buf [lindex $tree_buffers 0] -buf_list [lrange $tree_buffers 1 end] {*}$::cts_options

# Give gated clocks that drive registers straight from their gate a buffer
buffer_bare_gates [lindex $tree_buffers end]
detailed_placement

# Time with the built tree. The port budgets now count from the registers'
# mean arrival, so the constraints are read again.
estimate_parasitics -placement
set ::clock_tree_built 1
flow_constraints $::env(FLOW_SDC)
estimate_parasitics -placement
report_clock_skew -clock clk

# Repair setup and give back the slack beyond the margin as leakage, then
# repair hold at both corners with some margin and legalize
repair_timing -setup -setup_margin [flow_setting PART_CTS_SETUP_MARGIN]
repair_timing -recover_power 100 -setup_margin [flow_setting PART_CTS_SETUP_MARGIN]
repair_timing -hold -hold_margin [flow_setting PART_HOLD_MARGIN]
detailed_placement
check_placement -verbose

flow_hook cts_end
save_stage cts
