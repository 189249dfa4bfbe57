# Menkent-TXS top level after its first functional ECO, from the specification (the same limits as the top)
kind = "block"
kit = "asap7"
cells = 32000                  # ceiling: twice the first estimate of 16,000 for the top's own logic

[limits]
ir_drop_pct = 1.5              # the top's share of the 2.5% per rail

[timing]
max_delay_ns = 1.1198          # crossings between reg_clk and clk, and the asynchronous resets

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.1198             # 893 MHz
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0               # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = ["reg_clk"]
modes = ["func", "shift"]
period_ns = 10.0               # register port, asynchronous to clk
uncertainty_ns = [0.008, 0.035]

[[timing.port]]
name = ["cpl_*"]
modes = ["func", "shift"]
input_ns = [0.0, 0.560]

[[timing.port]]
name = ["db0_*", "db1_*"]
modes = ["func", "shift"]
input_ns = [0.0, 0.615]
output_ns = [0.0, 0.615]

[[timing.port]]
name = ["dec_*"]
modes = ["func", "shift"]
input_ns = [0.0, 0.505]
output_ns = [0.0, 0.505]

[[timing.port]]
name = ["reg_req", "reg_write", "reg_addr*", "reg_wdata*", "reg_ack", "reg_rdata*"]
modes = ["func", "shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["scan_in*", "scan_en", "test_mode", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw = { fakeregfile_128x64 = 1.5 }

[[goal]]
figure = "bench_decisions_per_kcycle"
min = 666.6                    # two decisions every three cycles, all queues backlogged

[[goal]]
figure = "die_area_um2"
max = 162935.1                 # outline fixed at RTL freeze from 52% utilization: 440.484 x 369.9 um
