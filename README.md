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

The picture is drawn from the GDS of release 2.0's top (run r44), with
the four routed partitions merged in (the east ones mirrored), the memories
outlined in orange and the H-tree in red, rising from the clock pin on the
south edge up the spine of top logic. `runs/images/part_routed.png` shows
the routed partition alone.

## Release 2.0

Release 2.0 is commit 2ddb533, tagged `v2.0`. It takes power out of the
logic at the same clock, corners, outline, pins and targets as release 1.2,
so that it can take 1.2's place with no change on the integrator's side,
and it merges ECO 1 into the RTL. It is a new netlist and a new layout at
both levels. Registers that the workload leaves idle, the pipeline's stage
registers first, now sit behind clock gates, and the partition's scan
chains keep each gate's flops together. The partition's power on the
workload falls from 70.76 to 64.69 mW and the block's from 299.79 to
275.48 mW. Its release run, r44, built everything from a clean checkout
with an empty build folder and an empty HOME, and one
`make signoff SIGNOFF_FLAGS=--release` gave SIGNOFF PASS for `txs_part`
and `txs_top`, with every project step passing. `make handoff` in the same
build collected the views with every reader passing, and CI
(`bash .ci/run`) passed 18 of 18 steps on 2ddb533. `doc/release.rst` holds
the release notes and the history of earlier releases, and how to rebuild
them from their tags, and `doc/integration.rst` tells the integrator how to
take the block.

## Targets and results

Each figure names the run that made it (records in `runs/`).

| target | limit | measured | run |
|---|---|---|---|
| power, workload at TT | partition at most 67.2 mW, block at most 284.8 mW (5% under release 1.2) | partition 64.69 mW, block 275.48 mW (70.76 and 299.79 in release 1.2) | r44 |
| abstract | outline, pins and pin order of release 1.2 at both levels | equal, by `make abstract-compare` | r44 |
| throughput, all queues backlogged | 666.6 decisions a kilocycle | 1,000.0 | bench `+test=workload`, r44 |
| completion to decision, no contention | 18 cycles | 16 at most | bench `+test=corner_cases` (case 3) |
| register acknowledge after a reset | 12 `reg_clk` cycles, 15 after `reg_rst_n`, 42 after `rst_n` | worst 5.5, 7.5 and 34.2 cycles with jittered synchronizers | r32, `+test=reg_reset` |
| setup at SS, 0.63 V, 100 C, 5% OCV | met | partition +38.8 ps, top +58.4 ps (sign-off); flat +31.5 ps | r44 |
| hold at SS and FF | met | partition +8.5 ps, top +13.9 ps at FF (sign-off); flat +8.5 ps at FF | r44 |
| port budgets (completions 560 ps, doorbells 615 ps, decisions 505 ps, register port 4 ns) | in the constraints | sdc, constrained and exceptions pass at both levels | r44 |
| flat timing with extracted parasitics | met at SS and FF | met, 0 unannotated nets | r44, `make checks` |
| SLVT share | at most 35% of cells | partition 13.4%, top 16.7% | r44 |
| H-tree tap arrivals | within 15 ps | 11.0 ps flat at SS | r44 |
| clock insertion / skew | 600 ps / 100 ps | 428.8 ps / 55.2 ps flat at SS | r44 |
| hold buffers | under 10% of cell area | partition 2.1%, top 4.0% | r44 |
| starting utilization, channels | 52%, at most 12 um | partition 52.3%, spine 51.2%; 10.0 um channel | `make checks`, r44 |
| outline | about 1.2:1, fixed at RTL freeze | 440.484 x 369.9 um; the die-area goals pass | r44 |
| static IR drop | partition 1.0%, top 1.5% | partition 0.83%, top 1.33% (VDD) | r44 |
| DRC, LVS | clean | clean; DRC windows as in `signoff/pending` (`drc_coverage`) | r44 |
| cells at synthesis | ceilings 52,000 and 32,000 | partition 43,998, top 14,649 | r44 |
| mutants | 85% of 30, 70% of 20 in control logic | partition 29 of 30 and 17 of 20, top 28 of 30 and 19 of 20 | r44 |
| coverage | 90% of lines and branches | partition 99.3% / 97.8%, top 98.9% / 97.3% | r44 |
| faults | each caught | partition 8 of 8, top 6 of 6 | r44 |
| equivalence | proved | both final netlists against the RTL | r44 |
| sign-off | SIGNOFF PASS under the release bars | `txs_part`, `txs_top` | r44 |

## Closed and open

Closed for release 2.0 (r37 to r44):

* Power. The breakdown of release 1.2 (r38, `make power-breakdown`) showed
  that the logic carried 11.2 of a partition's 70.76 mW, half of it in
  4,810 flops clocked in every cycle. Gating the pipeline's stage
  registers with their stage's valid (r39), then the node, selection and
  port registers (r41), brought the partition to 64.69 mW and the block to
  275.48 mW, 8.6% and 8.1% under release 1.2 against goals of 5%. Two
  reviews worked cases through every change (r40, r43).
* Hold repair at its cause. The partition's chains crossed between gated
  branches 8,116 times, and each crossing took a hold buffer. Keeping each
  gate's flops together took the partition from 8,686 hold buffers to
  2,362 (r39).
* ECO 1 is in the RTL, the inert `armed` flag is gone, and the ECO's flow
  and configuration left main. Its defect is a fault of the top's sign-off
  (`reg_reset_disarm`). Release 1.2 still builds from its tag to the same
  GDS (r37).
* The abstract equals release 1.2's, by `make abstract-compare`, which
  fails on a pin moved by one track.

Open, with the reason (details in `doc/release.rst`):

* DRC. On the layouts of release 2.0, 217 of the partition's 378 DRC
  windows and 333 of the top's 1,665 have been checked, with no judged
  marker, and the rest are in no draw (r44, `signoff/pending`, row
  `drc_coverage`). The draws of earlier releases were on other layouts.
* Power. The memories draw 59.5 of a partition's 64.69 mW, 37.5 mW of it
  as Liberty energy on every clock edge whether accessed or not. Memory
  power was not a lever in this release. The largest logic consumer left
  is the clock tree above the gates (1.31 mW a partition, r42), and the
  top's own free flops (1.16 mW) were not gated, since the goals were met.
  The stage estimate reads logic and repair buffers 22 to 67% high, so it
  ranks ideas rather than predicting the sign-off (r38).
* The four-state probes of the gated registers run outside CI and
  `make signoff`, one seed a test (r40, r43). The finish stage's heal path
  is in no bench run, as in release 1.2.
* Control mutants of the partition fell to 17 of 20 (bar 14). Survivor 90
  is corrected a cycle later by the eligibility compare, as before the
  gating, and 97 adds an unused memory read; 102 was not traced (r43).
* The partition's clock-gate enables for `upd_valid`, `db_valid`,
  `cfg_valid` and V come straight from its pins. They meet the 50% input
  budget in the sign-off's timing.
* The top's ECO adds 199 hold buffers, because a scan joint between gated
  branches kept 9.9 ps of hold after routing, under its floor of 10 ps
  (r42).
* Carried from earlier releases: a repeated `DROPS` write after a core
  reset that cuts `done` short (reasoned, r33), the hold registers loading
  during a port reset (safe by the clock ratio), the bench's run time over
  its aim, the scoreboard's restart window, the share cap of about 1/213,
  the estimate behind the selection bound, the memories' typical-only
  timing and fixed power, the sampled charge products in the sign-off's
  own netlist comparison, and the reset synchronizers off the scan chains.

## Using the repository

You need the tools listed in `tools/README.rst` (synthesis, place and
route, simulation and equivalence), OpenROAD, KLayout, Verilator, Python 3,
the ASAP7 platform under `$FLOW_HOME`, and the sign-off command `signoff`,
which is the project's sign-off. `build/` holds everything that is built,
and nothing built is committed.

| command | what it does |
|---|---|
| `bash .ci/run` | the test command: bench, design and mutant checks of both levels, the jittered register test and its fault, the power breakdown's bad cases, the partition flow through global placement with equivalence and scan shift, early sign-off at both levels, the top through placement and the floorplan checks |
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
