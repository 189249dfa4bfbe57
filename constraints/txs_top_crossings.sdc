# Top crossings and asynchronous inputs

# Bound the register port's paths into clk to one core period, and drop
# their hold checks, which have no fixed phase. The request crosses through
# u_pending_sync and the abort through u_abort_sync, and the handshake holds
# the address, write flag and data until the acknowledge.
set_max_delay -ignore_clock_latency 1119.8 -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]

# Bound the paths back into reg_clk the same way. The done flag crosses
# through u_done_sync, and the read data is held while it is high.
set_max_delay -ignore_clock_latency 1119.8 -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]

# Bound the resets to one core period, and drop their hold checks. They are
# asserted asynchronously and released through txs_reset_sync, so they have
# no clock at the pin, and in test mode they bypass the synchronizers.
set_max_delay -ignore_clock_latency 1119.8 -from [get_ports {rst_n reg_rst_n}]
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]
