# Menkent-TXS partition, functional mode

set sdc_folder [file dirname [info script]]

# Define the core clock
set clk_period 1119.8
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Hold scan and test inputs at their functional values
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports {scan_in[*]}]

# Budget the ports
source [file join $sdc_folder txs_part_drive.sdc]
source [file join $sdc_folder txs_part_ports.sdc]
source [file join $sdc_folder txs_part_scan.sdc]

# Derate
source [file join $sdc_folder txs_part_derate.sdc]
