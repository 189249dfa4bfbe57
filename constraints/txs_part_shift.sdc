# Menkent-TXS partition, scan shift

set sdc_folder [file dirname [info script]]

# Define the tester's shift clock
set clk_period 10000
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Hold the chains in shift, with the synchronizers bypassed
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# Budget the ports
source [file join $sdc_folder txs_part_drive.sdc]
source [file join $sdc_folder txs_part_ports.sdc]
source [file join $sdc_folder txs_part_scan.sdc]

# Derate
source [file join $sdc_folder txs_part_derate.sdc]
