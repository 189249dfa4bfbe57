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

# Give scan_en and test_mode the whole period. Functional mode holds them at 0
# and shift mode gives them 10 ns, but this SDC can time them only against the
# core clock, where the scan budget would leave a few hundred ps to reach every
# flop and clock gate and repair would build a deep buffer tree for nothing.
set_input_delay {*}$clk_mean -max 0 [get_ports {scan_en test_mode}]

# Derate
source [file join $sdc_folder txs_part_derate.sdc]
