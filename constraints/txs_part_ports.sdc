# Partition station budgets

# Load every output with the wire to the top's first repeater
set_load 10 [all_outputs]

# Count the budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set clk_mean [at_mean_arrival clk]

# Give the top half the period on every station path. Each input comes
# from a flop of the outbound station and each output lands in a flop of
# the return station, so both directions take the same share.
set station_budget [expr {0.50 * $clk_period}]

# Time the reset and virtual time
set_input_delay {*}$clk_mean -max $station_budget [get_ports {rst vt[*]}]
set_input_delay {*}$clk_mean -min 0 [get_ports {rst vt[*]}]

# Time the completion updates
set_input_delay {*}$clk_mean -max $station_budget [get_ports {upd_valid upd_node[*] upd_queue[*] upd_bytes[*] upd_empty}]
set_input_delay {*}$clk_mean -min 0 [get_ports {upd_valid upd_node[*] upd_queue[*] upd_bytes[*] upd_empty}]
set_output_delay {*}$clk_mean -max $station_budget [get_ports upd_credit]
set_output_delay {*}$clk_mean -min 0 [get_ports upd_credit]

# Time the candidates
set_output_delay {*}$clk_mean -max $station_budget [get_ports {cand_valid cand_node[*] cand_queue[*] cand_start[*] cand_finish[*] cand_time[*] cand_busy}]
set_output_delay {*}$clk_mean -min 0 [get_ports {cand_valid cand_node[*] cand_queue[*] cand_start[*] cand_finish[*] cand_time[*] cand_busy}]
set_input_delay {*}$clk_mean -max $station_budget [get_ports cand_credit]
set_input_delay {*}$clk_mean -min 0 [get_ports cand_credit]

# Time the doorbells
set_input_delay {*}$clk_mean -max $station_budget [get_ports {db_valid db_queue[*] db_restart db_stop db_pair}]
set_input_delay {*}$clk_mean -min 0 [get_ports {db_valid db_queue[*] db_restart db_stop db_pair}]
set_output_delay {*}$clk_mean -max $station_budget [get_ports db_credit]
set_output_delay {*}$clk_mean -min 0 [get_ports db_credit]

# Time the register accesses
set_input_delay {*}$clk_mean -max $station_budget [get_ports {cfg_valid cfg_write cfg_addr[*] cfg_wdata[*]}]
set_input_delay {*}$clk_mean -min 0 [get_ports {cfg_valid cfg_write cfg_addr[*] cfg_wdata[*]}]
set_output_delay {*}$clk_mean -max $station_budget [get_ports {cfg_ack cfg_rdata[*]}]
set_output_delay {*}$clk_mean -min 0 [get_ports {cfg_ack cfg_rdata[*]}]
