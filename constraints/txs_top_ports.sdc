# Top port budgets

# Load every output as the neighbour's input does
set_load 5 [all_outputs]

# Count the budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set clk_mean [at_mean_arrival clk]
set reg_clk_mean [at_mean_arrival reg_clk]

# Time the decision port
set_input_delay {*}$clk_mean -max 505 [get_ports dec_ready]
set_input_delay {*}$clk_mean -min 0 [get_ports dec_ready]
set_output_delay {*}$clk_mean -max 505 [get_ports {dec_valid dec_data[*]}]
set_output_delay {*}$clk_mean -min 0 [get_ports {dec_valid dec_data[*]}]

# Time the completion port
set_input_delay {*}$clk_mean -max 560 [get_ports {cpl_valid cpl_data[*]}]
set_input_delay {*}$clk_mean -min 0 [get_ports {cpl_valid cpl_data[*]}]

# Time the doorbell lanes
set_input_delay {*}$clk_mean -max 615 [get_ports {db0_valid db0_data[*] db1_valid db1_data[*]}]
set_input_delay {*}$clk_mean -min 0 [get_ports {db0_valid db0_data[*] db1_valid db1_data[*]}]
set_output_delay {*}$clk_mean -max 615 [get_ports {db0_ready db1_ready}]
set_output_delay {*}$clk_mean -min 0 [get_ports {db0_ready db1_ready}]

# Time the register port on reg_clk
set_input_delay {*}$reg_clk_mean -max 4000 [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$reg_clk_mean -min 0 [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set_output_delay {*}$reg_clk_mean -max 4000 [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}$reg_clk_mean -min 0 [get_ports {reg_ack reg_rdata[*]}]
