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

The picture is drawn from the GDS of release 2.2's top (run r50), with
the four routed partitions merged in (the east ones mirrored), the memories
outlined in orange and the H-tree in red, rising from the clock pin on the
south edge up the spine of top logic. `runs/images/part_routed.png` shows
the routed partition alone.

## Release 2.2

Release 2.2 is commit db675db, tagged `v2.2`. It mends two defects that
the port repairs of release 2.1 brought in, and puts the three port flops
that 2.1 had taken off the scan chains back on them (design review, D6 to
D8). The block keeps 2.1's clock, corners, outline, pins, pin order and
targets, so that it can take 2.1's place with no change on the
integrator's side. Inside, the partition has one more input, `db_pair`,
placed after every pin of release 1.2, which keep their places. Both
levels are a new netlist and a new layout, not an ECO, so no ECO script or
patch comes with it. Its release run, r50, built everything from a clean
checkout of 2c210f1 with an empty build folder and an empty HOME, and
`make signoff SIGNOFF_FLAGS=--release` gave SIGNOFF PASS for `txs_part` and
`txs_top`, with every project step passing but the partition's final
equivalence proof, whose table of charge products named bits of the
operation word that had moved. db675db corrects only that table, and in
the same build the proof then passed. `make handoff` in that build
collected the views with every reader passing, and CI (`bash .ci/run`)
passed 24 of 24 steps on 2c210f1. `doc/release.rst` holds the release
notes, with each defect and how to avoid it with release 2.1, and how to
rebuild earlier releases from their tags, and `doc/integration.rst` tells
the integrator how to take the block. The commits after db675db change only
documents, run records, pictures and the `drc_coverage` row.

## Targets and results

Each figure names the run that made it (records in `runs/`).

| target | limit | measured | run |
|---|---|---|---|
| power, workload at TT | partition at most 67.2 mW, block at most 284.8 mW | partition 65.17 mW, block 277.82 mW | r50 |
| abstract | the top's outline, pins and pin order of release 1.2; the partition's pins of release 1.2 in place | equal, with the partition's new `db_pair` named as added, by `make abstract-compare` | r50 |
| full scan | every flop on a chain | every flop but the 6 reset synchronizer stages, which test mode bypasses; the scan shift test counts them | r50 |
| throughput, all queues backlogged | 666.6 decisions a kilocycle | 1,000.0 | bench `+test=workload`, r50 |
| DMA latency for 666.6 decisions a kilocycle | none (integration notes) | up to 362 cycles; 360 asked of the DMA | r49 |
| completion to decision, no contention | 18 cycles | 16 at most | bench `+test=corner_cases` (corner 3) |
| register acknowledge after a reset | 12 `reg_clk` cycles, 15 after `reg_rst_n`, 42 after `rst_n` | worst 5.5, 7.5 and 34.2 cycles with jittered synchronizers | r50, `make reg-reset` |
| every register request acknowledged once with its own data, whichever side of a `reg_clk` edge `rst_n` falls on | none may fail | 464 trials over 8 seeds with a delay of 0 to 60 ps for each port flop | r50, `tests/reg_race/run.sh` |
| two doorbells in one cycle on one node | applied as one (interface, Meeting requests and Doorbell word) | as one, in all 24 cases | bench `+test=doorbell_pairs`, r49, r50 |
| a node under a doorbell stream | decided within 64 cycles | 23 cycles at most | bench `+test=doorbell_stream`, r50 |
| doorbell from transfer to effect | 1,100 cycles (interface) | 226 at most | r49 |
| no transfer while `rst_n` is low | none at any `clk` edge | none in 12 resets, and in pulses down to 0.05 ns | r45, r47 |
| setup at SS, 0.63 V, 100 C, 5% OCV | met | partition +46.4 ps, top +48.5 ps (sign-off); flat +36.4 ps | r50 |
| hold at SS and FF | met | partition +6.5 ps, top +10.1 ps at FF (sign-off); flat +7.4 ps at FF | r50 |
| port budgets (completions 560 ps, doorbells 615 ps, decisions 505 ps, register port 4 ns) | in the constraints | sdc, constrained and exceptions pass at both levels | r50 |
| flat timing with extracted parasitics | met at SS and FF | met, 0 unannotated nets | r50, `make checks` |
| SLVT share | at most 35% of cells | partition 15.2%, top 19.8% | r50 |
| H-tree tap arrivals | within 15 ps | 8.5 ps flat at SS | r50 |
| clock insertion / skew | 600 ps / 100 ps | 432.3 ps / 67.2 ps flat at SS | r50 |
| hold buffers | under 10% of cell area | partition 2.6%, top 4.6% | r50 |
| starting utilization, channels | 52%, at most 12 um | partition 52.5%, spine 51.7%; 10.0 um channel | `make checks`, r50 |
| outline | about 1.2:1, fixed at RTL freeze | 440.484 x 369.9 um; the die-area goals pass | r50 |
| static IR drop | partition 1.0%, top 1.5% | partition 0.83%, top 1.34% (VDD) | r50 |
| DRC, LVS | clean | clean; DRC windows as in `signoff/pending` (`drc_coverage`) | r50 |
| cells at synthesis | ceilings 52,000 and 32,000 | partition 44,469, top 14,913 | r50 |
| mutants | 85% of 30, 70% of 20 in control logic | partition 29 of 30 and 16 of 20, top 28 of 30 and 17 of 20 | r50 |
| coverage | 90% of lines and branches | partition 99.3% / 97.9%, top 99.0% / 97.5% | r50 |
| faults | each caught | partition 10 of 10, top 11 of 11 | r50 |
| equivalence | proved | both final netlists against the RTL (the partition's on db675db) | r50 |
| sign-off | SIGNOFF PASS under the release bars | `txs_part`, `txs_top` | r50 |

## Closed and open

Closed for release 2.2 (r49 and r50):

* Two doorbells taken in one cycle for one node act as one, as the
  interface's Meeting requests table says. The partition applies them with
  no search of the node between them, and a stream of doorbells still
  cannot keep its node from being decided. `+test=doorbell_pairs` fails on
  release 2.1's RTL and passes on 2.2's, and the fault `d6` puts the defect
  back (r49).
* A core reset close to a `reg_clk` edge no longer lets the register port
  acknowledge an access with another's data. Only `reg_ack` takes the core
  reset through logic, and the port's other flops follow it.
  `tests/reg_race/run.sh`, which gives each port flop its own delay, fails
  on release 2.1's RTL and passes on 2.2's, and the fault `d7` puts the
  defect back (r49).
* `dec_valid`, `db0_ready` and `db1_ready` are back on the scan chains,
  behind a scan multiplexer. The scan shift test now counts the flops on
  the chains against the netlists, and only the reset synchronizers'
  stages, which test mode bypasses, are off them.

Open, with the reason (details in `doc/release.rst`):

* DRC. On the layouts of release 2.2, 219 of the partition's 378 DRC windows (7 draws) and 333 of the top's 1,665 (the release run's draw) have been checked, with no judged marker, and the rest are in no draw (r50, `signoff/pending`, row `drc_coverage`).
* The sign-off lists `reg_ack` under scheme other, as not verified, because
  the one flop that decides whether an access ended before a core reset
  cannot be a two-stage synchronizer without letting `reg_ack` rise after
  `rst_n`. The race test covers it. `dec_valid`, `db0_ready` and
  `db1_ready` stay under scheme other, because the raw reset reaches their
  clear through the core reset synchronizer by design.
* The race test gives delays to the register port's flops only, with the
  core idle, and does not race `reg_rst_n`.
* The doorbell bound of 1,100 cycles is a sum of slots, as is the bound on
  searches after a wake; the longest seen is 226 (r49). A register access
  can wait about 24 cycles for its slot, not 16 (r47).
* Mutant survivors (r50): in the partition, 2 and 97 are extra memory reads that no stage uses, 99 shows only at weight-write rates that the top's register port cannot give, so the partition hold probe in CI catches it, and 90 and 103 differ only in cycle timing, with no case built for them. In the top, 0 is the idle lift's visiting order, which the specification leaves free, 25 is a synchronizer stage that simulation cannot tell apart, 92 only lengthens a hold, 94 shows only at write rates that the register port cannot give, and 102 is an extra memory read.
* The scoreboard expects a doorbell taken just before a node's decision to
  land before that decision's empty completion, which the interface leaves
  free (r45).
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
| `bash .ci/run` | the test command: bench, design and mutant checks of both levels, the jittered register test and its fault, the register port's race test and its fault, the power breakdown's bad cases, the doorbell latency and partition hold probes with their bad cases, the partition flow through global placement with equivalence and scan shift, early sign-off at both levels, the top through placement and the floorplan checks |
| `make signoff` | both levels to GDS, the sign-off command for `txs_part` and `txs_top`, then scan shift, reset simulation, the register test, the race test, `make checks`, the equivalence proofs, the abstract comparison and the power breakdown (outside CI) |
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
