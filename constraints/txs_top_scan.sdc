# Top scan budgets

# List the chains on clk. Chains 15 to 0 run through the partitions and
# 18 to 16 through the top, and chain 19 is the top's chain on reg_clk.
set clk_scan_in {}
set clk_scan_out {}
for {set chain 0} {$chain < 19} {incr chain} {
  lappend clk_scan_in "scan_in\[$chain\]"
  lappend clk_scan_out "scan_out\[$chain\]"
}

# Time the test controls and the chains on clk
set clk_scan_budget [expr {0.40 * $clk_period}]
set_input_delay {*}$clk_mean -max $clk_scan_budget [get_ports [concat scan_en test_mode $clk_scan_in]]
set_input_delay {*}$clk_mean -min 0 [get_ports [concat scan_en test_mode $clk_scan_in]]
set_output_delay {*}$clk_mean -max $clk_scan_budget [get_ports $clk_scan_out]
set_output_delay {*}$clk_mean -min 0 [get_ports $clk_scan_out]

# Time the chain on reg_clk
set reg_clk_scan_budget [expr {0.40 * $reg_clk_period}]
set_input_delay {*}$reg_clk_mean -max $reg_clk_scan_budget [get_ports {scan_in[19]}]
set_input_delay {*}$reg_clk_mean -min 0 [get_ports {scan_in[19]}]
set_output_delay {*}$reg_clk_mean -max $reg_clk_scan_budget [get_ports {scan_out[19]}]
set_output_delay {*}$reg_clk_mean -min 0 [get_ports {scan_out[19]}]
