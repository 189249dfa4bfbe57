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

# Give scan_en and test_mode the period less the top's 310 ps. Functional mode
# holds them at 0 and shift mode gives them 10 ns, but this SDC can time them
# only against the core clock, where the scan budget would leave a few hundred
# ps to reach every flop and clock gate and repair would build a deep buffer
# tree for nothing. The top times the same path over the whole period, from
# its own port through this partition's timing view, so the partition keeps
# the top's wire and the skew between the levels out of its share.
set_input_delay {*}$clk_mean -max 310 [get_ports {scan_en test_mode}]

# Derate
source [file join $sdc_folder txs_part_derate.sdc]
