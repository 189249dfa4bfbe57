# Menkent-TXS top level, as built
include = "signoff/txs_top.limits.toml"
design = "design.json"

# The partition's timing views; an early run can point this at views of a
# placed partition with -D part_views=FOLDER
[vars]
part_views = "build/txs_part/abstract"

[files]
synth = "build/txs_top/synth.v"
def = "build/txs_top/final.def"
gds = "build/txs_top/final.gds"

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
model = ["rtl/txs_pkg.sv", "rtl/part_pkg.sv", "rtl/part_*[!g].sv", "rtl/txs_clock_gate.sv", "rtl/txs_sram_*.sv", "rtl/txs_rf_64x64.sv", "rtl/txs_part.sv"]

# Register port crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.pending"]
reason = "the register request, set when the port takes reg_req and held until the port sees done or is reset; the core starts an access on it only while idle, out of init and without an abort, so it may arrive before, after or with alive"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.alive"]
reason = "the register port's reset, which the core takes as an abort that abandons or drains the access in flight and holds off new starts while it lasts; the engine takes the next request as soon as the abort ends, so the order of alive and pending at the core does not matter"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_engine.done"]
reason = "the core's completion of an access, held high until the synchronized request falls or a reset clears it; the port takes it only while u_core_live_sync shows the core out of reset and no done from before a core reset is left, so an access that a core reset interrupts, before or after the core finished it, stays pending and the core serves it again after init"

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
# The core's port flops clear at once when rst_n falls. The raw reset reaches
# them through u_core_reset_sync's clear, by design, so they form no chain.
# The testbench's reset_edges and reset_write runs test the behaviour, and the
# slack check times their recovery and removal.
[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_dec_out.dec_valid", "u_db_intake.db0_ready", "u_db_intake.db1_ready"]
modes = ["func"]
reason = "asynchronous assertion of the core reset at the port: u_core_reset_sync's output clears dec_valid, db0_ready and db1_ready, so that no transfer is taken at a clk edge while rst_n is low; the clear is released synchronously, two clock edges after rst_n"

# reg_ack alone takes the core reset through logic, from u_core_live_sync's
# output, and decides at one reg_clk edge whether the access ended before the
# reset; pending follows it a cycle later, the read data is captured while the
# access waits, and cut takes the reset through live. The
# synchroniser scheme needs two stages, and a second stage would let reg_ack
# rise after rst_n, so the entry rests on its reason. The race test
# (tests/reg_race) gives each port flop its own delay from its logic and
# checks the port's answers with rst_n falling around the acknowledging edge.
[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_reg_port.reg_ack"]
modes = ["func"]
reason = "asynchronous assertion of the core reset at the register port: reg_ack rises only while u_core_live_sync shows the core out of reset, so an access whose acknowledge had not risen when rst_n fell is served again after init; where rst_n falls within an edge's setup time only reg_ack may resolve either way, with a full reg_clk period to settle before the host or any flop samples it; pending takes the outcome from reg_ack, the read data is captured whatever core_live shows, and cut takes the reset through live, so the port cannot disagree with itself"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_live_sync.*", "u_reg_port.live"]
modes = ["func"]
reason = "outside pin, asynchronous to reg_clk, released into reg_clk through u_core_live_sync, which tells the register port that the core is in reset, and its next stage live, through which the port's cut follows it"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "outside pin, asynchronous to clk, released through u_core_reset_sync, whose output feeds the reset register in u_control and clears the core's port flops"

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

# Review findings put back in the top's RTL, one patch each
[[fault]]
name = "r3_no_raise"
patch = "tests/faults/r3_no_raise.patch"
fails = "bench:run/test=review"

[[fault]]
name = "r5_shared_write_port"
patch = "tests/faults/r5_shared_write_port.patch"
fails = "bench:run/test=workload"

# A timing fault, which no bench run sees. The patched top is synthesized and
# laid out again, and its ready then misses the doorbell budget at the slow
# corner (615 ps outside on the data and 615 ps on the ready). The routed top
# misses setup by about 360 ps there, which the ECO cannot mend, and its
# attempt left router markers that stop the build, so the ECO's setup floor
# is put out of reach and the routed layout goes on unchanged.
[[fault]]
name = "r7_combinational_ready"
patch = "tests/faults/r7_combinational_ready.patch"
build = "make final-top TOP_ECO_SETUP_FLOOR=-1000"
fails = "slack:output_setup/func/SS"

[[fault]]
name = "s1_partition_outside_path"
patch = "tests/faults/s1_partition_outside_path.patch"
fails = "bench:run/test=corner_cases"

[[fault]]
name = "s5_one_bit_epoch"
patch = "tests/faults/s5_one_bit_epoch.patch"
fails = "bench:run/test=corner_cases"

# Finding E1 put back, an abort that disarms the register engine
[[fault]]
name = "reg_reset_disarm"
patch = "tests/faults/reg_reset_disarm.patch"
fails = "bench:run/test=reg_reset"

# Port defects of release 2.0 put back in the top's RTL, one patch each. The
# ports run takes the five cases in turn.
[[fault]]
name = "d2_lane_one_starved"
patch = "tests/faults/d2_lane_one_starved.patch"
fails = "bench:run/test=ports"

[[fault]]
name = "d3_port_flops_clear_late"
patch = "tests/faults/d3_port_flops_clear_late.patch"
fails = "bench:run/test=ports"

[[fault]]
name = "d4_done_taken_in_reset"
patch = "tests/faults/d4_done_taken_in_reset.patch"
fails = "bench:run/test=ports"

[[fault]]
name = "d5_outstanding_at_issue"
patch = "tests/faults/d5_outstanding_at_issue.patch"
fails = "bench:run/test=ports"

# Port defect of release 2.1 put back in the top's RTL. A simulation without
# delays cannot show it, so the race test, which gives each port flop its own
# delay from its logic, is the check that must catch it.
[[fault]]
name = "d7_port_flops_disagree"
patch = "tests/faults/d7_port_flops_disagree.patch"
command = "bash tests/reg_race/run.sh"
says = "reg_race: failed"
