# Menkent-TXS partition, as built
include = "signoff/txs_part.limits.toml"
design = "designs/txs_part.json"

[files]
synth = "build/txs_part/synth.v"
def = "build/txs_part/final.def"
gds = "build/txs_part/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/txs_part_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/txs_part_shift.sdc"]

# Port budgets (Menkent-TXS partition budgets). The scan pins carry the top's
# scan budget plus 310 ps of wire and skew.
[[timing.port]]
name = ["scan_*", "test_mode"]
modes = ["shift"]
input_ns = [0.0, 4.31]
output_ns = [0.0, 4.31]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.757]

[[timing.port]]
name = ["*"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

# Memories, with the project's models
[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["models/fakeram7_256x32.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

# The top's register file, which the bench compiles around this partition
[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops after the floorplan and stitched into chains after global placement"

# The plan gives every partition the test port set of the top. Nothing in the
# partition is bypassed in test mode (it has no synchronizer), so test_mode
# is a pin without a load.
[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "test port of the plan's partition pin set; the partition has no synchronizer for it to bypass"

# Review findings put back in the partition's RTL, one patch each
[[fault]]
name = "r1_offered_late"
patch = "tests/faults/r1_offered_late.patch"
fails = "bench:run/test=review"

[[fault]]
name = "r2_rung_ignored"
patch = "tests/faults/r2_rung_ignored.patch"
fails = "bench:run/test=review"

[[fault]]
name = "r2_doorbell_unheld"
patch = "tests/faults/r2_doorbell_unheld.patch"
fails = "bench:run/test=review"

[[fault]]
name = "r4_charge_unsaturated"
patch = "tests/faults/r4_charge_unsaturated.patch"
fails = "bench:run/test=review"

# The review run misses this one at its seed, and the partitions run catches it
[[fault]]
name = "r4_restart_unbounded"
patch = "tests/faults/r4_restart_unbounded.patch"
fails = "bench:run/test=partitions"

# Corner 1 reads V after its raises past the branch
[[fault]]
name = "s1_branch_outside_path"
patch = "tests/faults/s1_branch_outside_path.patch"
fails = "bench:run/test=corner_cases"

[[fault]]
name = "s2_no_clamp"
patch = "tests/faults/s2_no_clamp.patch"
fails = "bench:run/test=corner_cases"

# The restart race of run r24, which corner 11 rings on purpose
[[fault]]
name = "race_restart_skipped"
patch = "tests/faults/race_restart_skipped.patch"
fails = "bench:run/test=corner_cases"

# Port defects of release 2.0 put back in the partition's RTL
[[fault]]
name = "d1_doorbell_claims_released_node"
patch = "tests/faults/d1_doorbell_claims_released_node.patch"
fails = "bench:run/test=doorbell_stream"

# Port defect of release 2.1 put back in the partition's RTL
[[fault]]
name = "d6_pair_released"
patch = "tests/faults/d6_pair_released.patch"
fails = "bench:run/test=doorbell_pairs"

# Port defect of release 2.2 put back in the partition's RTL
[[fault]]
name = "d9_pair_claim_blocked"
patch = "tests/faults/d9_pair_claim_blocked.patch"
fails = "bench:run/test=doorbell_pairs"
