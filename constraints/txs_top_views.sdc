# Menkent-TXS top, timing views for chip integration

set sdc_folder [file dirname [info script]]

# Define both clocks, without the uncertainty that the chip applies
set clk_period 1119.8
create_clock -name clk -period $clk_period [get_ports clk]
set reg_clk_period 10000
create_clock -name reg_clk -period $reg_clk_period [get_ports reg_clk]

# Hold scan and test inputs at their functional values
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports {scan_in[*]}]

# Budget the ports without input drivers. A driver on clk or reg_clk would be
# counted into every arc of the view, and the chip drives them from its tree.
source [file join $sdc_folder txs_top_ports.sdc]
source [file join $sdc_folder txs_top_scan.sdc]
source [file join $sdc_folder txs_top_crossings.sdc]
