# Menkent-TXS top level after functional ECO 1
include = "signoff/txs_top_eco1.limits.toml"
design = "eco/txs_top_eco1.json"

# The partition's timing views; an early run can point this at views of a
# placed partition with -D part_views=FOLDER
[vars]
part_views = "build/txs_part/abstract"
src = "build/txs_top_eco1/src"

# The ECO changes the release layout only where its patch needs it. Its
# patch is one cell of the resynthesized RTL, which takes the place of the
# one gate that it replaces (the register engine's re-arm logic).
[frozen]
start = "build/txs_top/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = ["_25107_"]
reason = "_25107_ computed the register engine's armed flag with the abort's clear, which ECO 1 takes out; the patch's new gate stands in its place"

# Targets of the ECO, set from the patch's synthesized size (one gate with
# five input nets, in the place of one gate with five): the gate and up to
# two delay cells for hold, the gate that it replaces and up to two dead
# cells behind it, no unchanged cell moved, and the nets of both gates.
[[goal]]
figure = "cells_added"
max = 3

[[goal]]
figure = "cells_removed"
max = 3

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 12

[files]
synth = "build/txs_top_eco1/synth.v"
def = "build/txs_top_eco1/final.def"
gds = "build/txs_top_eco1/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/txs_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/txs_top_shift.sdc"]

# Scan outputs carry no functional data. They keep the shift mode's share of
# the period, so that the last stage of every chain stays timed.
[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_pct = [0.0, 40.0]

# Memories, with the project's models
[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["models/fakeram7_256x32.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

# The hardened partition, placed four times
[[macro]]
name = "txs_part"
lef = "$part_views/txs_part.lef"
gds = "build/txs_part/final.gds"
lib = { slow = "$part_views/txs_part_ss.lib", typical = "$part_views/txs_part_tt.lib", fast = "$part_views/txs_part_ff.lib" }
model = ["$src/rtl/txs_pkg.sv", "$src/rtl/part_pkg.sv", "$src/rtl/part_*[!g].sv", "$src/rtl/txs_clock_gate.sv", "$src/rtl/txs_sram_*.sv", "$src/rtl/txs_rf_64x64.sv", "$src/rtl/txs_part.sv"]

# Register port crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.pending"]
reason = "the register request, set when the port takes reg_req and held until the port sees done or is reset; the core starts an access on it only while idle, out of init and without an abort, so it may arrive before, after or with alive"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.alive"]
reason = "the register port's reset, which the core takes as an abort that abandons or drains the access in flight and holds off new starts while it lasts; it no longer disarms the engine, so its order against pending does not matter"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_engine.done"]
reason = "the core's completion of an access, held high until the synchronized request falls or a reset clears it; a core reset can cut it shorter than a reg_clk cycle, and the port then keeps its request, which the core serves again after init"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.hold_write", "u_reg_port.hold_addr", "u_reg_port.hold_wdata"]
reason = "the request's fields, stable from before the request until the acknowledge, sampled when the synchronized request starts an access"

[[crossing]]
scheme = "qualified"
from = ["u_reg_engine.rdata"]
reason = "read data, stable while done is high, captured when the synchronized done finishes the access"

# Resets, asserted asynchronously and released through txs_reset_sync. Test
# mode bypasses the synchronizers, but the shift mode is not searched, since
# it holds every scan enable at 1.
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
stages = 3
reason = "outside pin, asynchronous to clk, released through u_core_reset_sync and the reset register in u_control"

[[crossing]]
scheme = "reset"
from = ["reg_rst_n"]
modes = ["func"]
reason = "outside pin, asynchronous to reg_clk, released through u_port_reset_sync"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops after the floorplan and stitched into chains after global placement"

# The register port carries 32-bit write data, and every writable register
# of the block is a 12-bit weight, so the upper bits have no load.
[[allow]]
what = "unread_input"
names = ["reg_wdata[12]", "reg_wdata[13]", "reg_wdata[14]", "reg_wdata[15]", "reg_wdata[16]",
  "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]",
  "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]",
  "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "the register port's data is 32 bits wide, and every writable register is a 12-bit weight"

# The frozen RTL, which locks the register port up after a port reset
[[fault]]
name = "eco1_frozen_rtl"
patch = "tests/faults/eco1_frozen_rtl.patch"
build = "make eco1-sources"
fails = "bench:run/test=reg_reset"
