# Menkent-TXS

Menkent-TXS is the transmit scheduler of a DPU's 400 Gb/s host egress. It
serves 16,384 send queues with weighted fair queuing in virtual time, in an
8-ary tree, and gives the transmit DMA up to one decision per cycle at
893 MHz in ASAP7. The block is a top level, `txs_top`, holding the root,
the virtual clock, the completion path with its in-flight table and the
register port, and four instances of one hardened partition, `txs_part`,
each holding a 4,096-queue subtree in eleven SRAM macros and two levels of
flop-held nodes.

![Routed top from its merged GDS](runs/images/top_merged.png)

The picture is drawn from the GDS of release 2.1's top (run r48), with
the four routed partitions merged in (the east ones mirrored), the memories
outlined in orange and the H-tree in red, rising from the clock pin on the
south edge up the spine of top logic. `runs/images/part_routed.png` shows
the routed partition alone.

## Release 2.1

Release 2.1 is commit 472ecc8, tagged `v2.1`. It mends five defects that
release 2.0 showed at its ports (design review, D1 to D5), at the same
clock, corners, outline, pins and targets, so that it can take 2.0's place
with no change on the integrator's side. Its abstract equals releases 1.2
and 2.0's. It is a new netlist and a new layout at both levels, not an ECO,
so no ECO script or patch comes with it. Its release run, r48, built
everything from a clean checkout with an empty build folder and an empty
HOME, and one `make signoff SIGNOFF_FLAGS=--release` gave SIGNOFF PASS for
`txs_part` and `txs_top`, with every project step passing. `make handoff`
in the same build collected the views with every reader passing, and CI
(`bash .ci/run`) passed 22 of 22 steps on 472ecc8. `doc/release.rst` holds the
release notes, with each defect and how to avoid it with release 2.0, and
how to rebuild earlier releases from their tags, and `doc/integration.rst`
tells the integrator how to take the block. The commits after 472ecc8
change only documents, run records, pictures and the `drc_coverage` row.

## Targets and results

Each figure names the run that made it (records in `runs/`).

| target | limit | measured | run |
|---|---|---|---|
| power, workload at TT | partition at most 67.2 mW, block at most 284.8 mW | partition 65.37 mW, block 278.68 mW | r48 |
| abstract | outline, pins and pin order of release 1.2 at both levels | equal, by `make abstract-compare` | r48 |
| throughput, all queues backlogged | 666.6 decisions a kilocycle | 1,000.0 | bench `+test=workload`, r48 |
| DMA latency for 666.6 decisions a kilocycle | none (integration notes) | up to 362 cycles; 360 asked of the DMA | r46 |
| completion to decision, no contention | 18 cycles | 16 at most | bench `+test=corner_cases` (corner 3) |
| register acknowledge after a reset | 12 `reg_clk` cycles, 15 after `reg_rst_n`, 42 after `rst_n` | worst 5.5, 7.5 and 34.2 cycles with jittered synchronizers | r48, `make reg-reset` |
| a node under a doorbell stream | decided within 64 cycles | 20 cycles at most | bench `+test=ports`, r45 |
| doorbell from transfer to effect | 1,100 cycles (interface) | 223 at most | r46 |
| no transfer while `rst_n` is low | none at any `clk` edge | none in 12 resets, and in pulses down to 0.05 ns | r45, r47 |
| setup at SS, 0.63 V, 100 C, 5% OCV | met | partition +38.1 ps, top +50.9 ps (sign-off); flat +28.6 ps | r48 |
| hold at SS and FF | met | partition +9.0 ps, top +9.8 ps at FF (sign-off); flat +9.2 ps at FF | r48 |
| port budgets (completions 560 ps, doorbells 615 ps, decisions 505 ps, register port 4 ns) | in the constraints | sdc, constrained and exceptions pass at both levels | r48 |
| flat timing with extracted parasitics | met at SS and FF | met, 0 unannotated nets | r48, `make checks` |
| SLVT share | at most 35% of cells | partition 13.4%, top 24.8% | r48 |
| H-tree tap arrivals | within 15 ps | 13.5 ps flat at SS | r48 |
| clock insertion / skew | 600 ps / 100 ps | 452.8 ps / 84.0 ps flat at SS | r48 |
| hold buffers | under 10% of cell area | partition 1.8%, top 5.3% | r48 |
| starting utilization, channels | 52%, at most 12 um | partition 52.5%, spine 51.5%; 10.0 um channel | `make checks`, r48 |
| outline | about 1.2:1, fixed at RTL freeze | 440.484 x 369.9 um; the die-area goals pass | r48 |
| static IR drop | partition 1.0%, top 1.5% | partition 0.83%, top 1.38% (VDD) | r48 |
| DRC, LVS | clean | clean; DRC windows as in `signoff/pending` (`drc_coverage`) | r48 |
| cells at synthesis | ceilings 52,000 and 32,000 | partition 44,491, top 14,866 | r48 |
| mutants | 85% of 30, 70% of 20 in control logic | partition 29 of 30 and 16 of 20, top 28 of 30 and 17 of 20 | r48 |
| coverage | 90% of lines and branches | partition 99.3% / 97.6%, top 99.0% / 97.2% | r48 |
| faults | each caught | partition 9 of 9, top 10 of 10 | r48 |
| equivalence | proved | both final netlists against the RTL | r48 |
| sign-off | SIGNOFF PASS under the release bars | `txs_part`, `txs_top` | r48 |

## Closed and open

Closed for release 2.1 (r45 to r48):

* The five port defects of release 2.0, each mended at its cause: a stream
  of doorbells to one node no longer keeps it from being decided, both
  doorbell lanes are served while both offer, no decision or doorbell
  transfers while `rst_n` is low, a register access interrupted by a core
  reset is completed after init, and a copy of a completion is dropped
  while the node's next decision waits. `+test=ports` fails on release
  2.0's RTL and passes on 2.1's, and the faults `d1` to `d5` put each
  defect back for the sign-off to catch (r45). A review that did not write
  the mends worked cases through them with four probes and found no fault
  in the RTL (r47).
* The documents: the DMA's budget from a measurement (360 cycles, r46), the
  epoch after back-to-back core resets, the doorbell bound, and the other
  points of the interface and specification that were open.
* The top's H-tree stays straight on the new netlist, because the global
  route keeps signals out of its gcells (r45).

Open, with the reason (details in `doc/release.rst`):

* DRC. On the layouts of release 2.1, 248 of the partition's 378 DRC
  windows (10 draws) and 333 of the top's 1,665 (the release run's draw)
  have been checked, with no judged marker, and the rest are in no draw
  (r48, `signoff/pending`, row `drc_coverage`). A further top draw was
  stopped to give the release run the cores.
* The register port reads the output of the synchronizer that `rst_n`
  clears at once. If `rst_n` falls inside the setup window of a `reg_clk`
  edge, the acknowledge can come with an access that init then undoes. The
  sign-off lists that crossing under scheme other, as not verified (r47).
* The doorbell bound of 1,100 cycles is a sum of slots, as is the bound on
  searches after a wake; the longest seen is 223 (r46). A register access
  can wait about 24 cycles for its slot, not 16 (r47).
* Mutant survivors (r45): in the new logic, 92 only lengthens a hold, 25 is
  a synchronizer stage that simulation cannot tell apart, and 94 (top) and
  99 (partition) show only at write rates that the top's register port
  cannot give, so the partition hold probe in CI catches them. Partition
  103 and 90 differ only in cycle timing, and no case was built for them.
  The others are extra memory reads that no stage uses, or the idle lift's
  visiting order, which the specification leaves free. Top survivor 10 of
  the record runs is killed by a new corner of `corner_cases`.
* Power rose from 64.69 to 65.37 mW a partition, because the workload's
  opening phase, which rings every queue with `dec_ready` low, now takes
  doorbells on both lanes and ends sooner, so the busy phase is a larger
  share of a shorter run (52,408 ns against 62,778). The energy of the run
  fell. Both goals still hold. Memory power was not a lever, as in 2.0.
* The scoreboard expects a doorbell taken just before a node's decision to
  land before that decision's empty completion, which the interface leaves
  free (r45).
* `dec_valid`, `db0_ready` and `db1_ready` are off the scan chains, like
  the reset synchronizers.
* The four-state and review probes other than the doorbell and hold probes
  run outside CI and `make signoff`. The finish stage's heal path is in no
  bench run.
* Carried from earlier releases: the hold registers loading during a port
  reset (safe by the clock ratio), the bench's run time over its aim, the
  scoreboard's restart window, the share cap of about 1/213, the memories'
  typical-only timing and fixed power, and the sampled charge products in
  the sign-off's own netlist comparison.

## Using the repository

You need the tools listed in `tools/README.rst` (synthesis, place and
route, simulation and equivalence), OpenROAD, KLayout, Verilator, Python 3,
the ASAP7 platform under `$FLOW_HOME`, and the sign-off command `signoff`,
which is the project's sign-off. `build/` holds everything that is built,
and nothing built is committed.

| command | what it does |
|---|---|
| `bash .ci/run` | the test command: bench, design and mutant checks of both levels, the jittered register test and its fault, the power breakdown's bad cases, the doorbell latency and partition hold probes with their bad cases, the partition flow through global placement with equivalence and scan shift, early sign-off at both levels, the top through placement and the floorplan checks |
| `make signoff` | both levels to GDS, the sign-off command for `txs_part` and `txs_top`, then scan shift, reset simulation, the register test, `make checks`, the equivalence proofs, the abstract comparison and the power breakdown (outside CI) |
| `make handoff` | collects the partition's and the top's views, the H-tree script and its reports, the budgets and the flat timing reports into `build/handoff`, reads every view back and writes `MANIFEST.rst` |
| `make power-breakdown` | each level's sign-off power by class of cell and by unit, checked against the sign-off's figure |
| `make part-power-estimate POWER_STAGE=cts` | the partition's power after a stage, from a sign-off run's workload activity (`POWER_ACTIVITY`), by class of cell |
| `make abstract-compare` | compares the partition's LEF and the top's DEF with release 1.2's outlines, pins, pin order and partition placement; `make abstract-cases` shows it failing on bad copies |
| `make checks` | SLVT share, hold-buffer area, utilization, flat timing and flat clock of the top with the four partitions |
| `make equiv-final` | proves each final netlist against the RTL |
| `make size` | the cell counts by level, stage and unit (`runs/sizes.rst`) |

`doc/` holds the specification, the interface, the partition budgets, the
integration notes, the design review and the release notes, and `runs/`
the run records.
