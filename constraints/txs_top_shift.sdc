# Menkent-TXS top, scan shift

set sdc_folder [file dirname [info script]]

# Define the tester's shift clock
set clk_period 10000
create_clock -name clk -period $clk_period [get_ports clk]

# Define the register port clock, asynchronous to clk
set reg_clk_period 10000
create_clock -name reg_clk -period $reg_clk_period [get_ports reg_clk]

# Set the uncertainty of both clocks
set_clock_uncertainty -setup 35 [get_clocks {clk reg_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk reg_clk}]

# Hold the chains in shift, with the synchronizers bypassed
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# Budget the ports
source [file join $sdc_folder txs_top_drive.sdc]
source [file join $sdc_folder txs_top_ports.sdc]
source [file join $sdc_folder txs_top_scan.sdc]

# Bound the crossings and derate
source [file join $sdc_folder txs_top_crossings.sdc]
source [file join $sdc_folder txs_top_derate.sdc]
