# Menkent-TXS partition, timing views for the top

set sdc_folder [file dirname [info script]]

# Define the core clock, without the uncertainty that the top applies
set clk_period 1119.8
create_clock -name clk -period $clk_period [get_ports clk]

# Budget the ports without input drivers. A driver on clk would be counted
# into every arc of the view, and the top drives the pin from its H-tree.
source [file join $sdc_folder txs_part_ports.sdc]
source [file join $sdc_folder txs_part_scan.sdc]
