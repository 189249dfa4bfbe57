# Top functional mode with a setup uncertainty that no path can meet
source [file join [file dirname [info script]] .. .. constraints txs_top_func.sdc]
set_clock_uncertainty -setup 300 [get_clocks clk]
