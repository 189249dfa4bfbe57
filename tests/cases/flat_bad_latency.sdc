# Top functional mode with the clock reaching its pin 300 ps late
source [file join [file dirname [info script]] .. .. constraints txs_top_func.sdc]
set_clock_latency -source 300 [get_clocks clk]
