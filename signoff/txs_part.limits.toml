# Menkent-TXS partition (four identical instances), from the specification
kind = "block"
kit = "asap7"
cells = 52000                  # ceiling: twice the first estimate of 26,000

[limits]
ir_drop_pct = 1.0              # the partition's share of the 2.5% per rail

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

[routing]
top_layer = "M5"

[power]
mode = "func"
workload = "test=workload"      # all queues backlogged
macro_mw = { fakeram_256x128 = 2.5, fakeram7_256x32 = 1.0, fakeregfile_64x64 = 1.5 }

[[goal]]
figure = "die_area_um2"
max = 35586.3                  # outline fixed at RTL freeze from 52% utilization: 204.66 x 173.88 um

[[goal]]
figure = "power_mw"
max = 67.2                     # release 2.0: 5% below release 1.2 (70.76 mW at TT on the workload)
