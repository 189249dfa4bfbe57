# Menkent-TXS partition, layout flow

set sdc_folder [file dirname [info script]]

# Define the core clock
set clk_period 1119.8
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Budget the ports. scan_en and test_mode stay free, so that the scan paths
# are timed at the core clock and get hold repair.
source [file join $sdc_folder txs_part_drive.sdc]
source [file join $sdc_folder txs_part_ports.sdc]
source [file join $sdc_folder txs_part_scan.sdc]

# Derate
source [file join $sdc_folder txs_part_derate.sdc]
