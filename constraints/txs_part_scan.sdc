# Partition scan budgets

# Give the scan pins the top's 40% of the period and 310 ps more. The top
# wires them straight to its scan ports on the south edge, over up to 400 um
# of repeated wire, and the clock skew between the levels adds to that.
set scan_budget [expr {0.40 * $clk_period + 310}]

# Time the test controls and chain inputs
set_input_delay {*}$clk_mean -max $scan_budget [get_ports {scan_en test_mode scan_in[*]}]
set_input_delay {*}$clk_mean -min 0 [get_ports {scan_en test_mode scan_in[*]}]

# Time the chain outputs
set_output_delay {*}$clk_mean -max $scan_budget [get_ports {scan_out[*]}]
set_output_delay {*}$clk_mean -min 0 [get_ports {scan_out[*]}]
