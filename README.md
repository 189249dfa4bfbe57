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

The picture is drawn from the GDS of release 1.2's top (run r36), with
the four routed partitions merged in (the east ones mirrored), the memories
outlined in orange and the H-tree in red, rising from the clock pin on the
south edge up the spine of top logic. `runs/images/part_routed.png` shows
the routed partition alone.

## Release 1.2

Release 1.2 is commit 2b1fabd, tagged `v1.2`. It is the top after its
first functional ECO, which fixes the register port's lock-up after a port
reset, an erratum of releases 1.0 and 1.1. The frozen RTL, bench and flow
rebuild release 1.1's databases byte for byte. The ECO is a patch of a
copy of the RTL and bench (`eco/`) and a scripted stage on the routed top
(`flow/top/eco1.tcl`), and the partition is untouched. Its release run,
r36, built everything from a clean checkout with an empty build folder
and an empty HOME, and one `make signoff SIGNOFF_FLAGS=--release` gave
SIGNOFF PASS for `txs_part`, `txs_top` and `txs_top_eco1`, with every
project step passing. `make handoff` in the same build collected the ECO
top's views with every reader passing, and CI (`bash .ci/run`) passed 18
of 18 steps on 2b1fabd. The commits after 2b1fabd change only documents,
run records, the ECO's DRC seed list, the `worst-paths` target and the
`drc_coverage` row. `doc/release.rst` holds the release
notes and the history of earlier releases, and `doc/integration.rst` tells
the integrator how to take the block.

## Targets and results

Figures of the top are those of the ECO top. Each names the run that made
it (records in `runs/`).

| target | limit | measured | run |
|---|---|---|---|
| throughput, all queues backlogged | 666.6 decisions a kilocycle | 1,000.0 | bench `+test=workload`, r36 |
| completion to decision, no contention | 18 cycles | 16 at most | bench `+test=corner_cases` (case 3) |
| register acknowledge after a reset | interface bounds: 12 `reg_clk` cycles, 15 after `reg_rst_n`, 42 after `rst_n` | worst 5.5, 7.5 and 34.2 cycles with jittered synchronizers; 18 misses on the frozen RTL, none on the ECO | r32, `+test=reg_reset` |
| setup at SS, 0.63 V, 100 C, 5% OCV | met | partition +49.4 ps, ECO top +62.1 ps (sign-off); flat +40.4 ps | r36 |
| hold at SS and FF | met | partition +7.6 ps, ECO top +14.2 ps at FF (sign-off); flat +7.8 ps at FF | r36 |
| port budgets (completions 560 ps, doorbells 615 ps, decisions 505 ps, register port 4 ns) | in the constraints | sdc, constrained and exceptions pass at every level | r36 |
| flat timing with extracted parasitics | met at SS and FF | met, 0 unannotated nets | r36, `make eco1-checks` |
| SLVT share | at most 35% of cells | partition 11.7%, top 21.6% | r36 |
| H-tree tap arrivals | within 15 ps | 13.8 ps flat at SS | r36 |
| clock insertion / skew | 600 ps / 100 ps | 416.6 ps / 47.6 ps flat at SS | r36 |
| hold buffers | under 10% of cell area | partition 7.3%, top 4.6% | r36 |
| starting utilization, channels | 52%, at most 12 um | partition 52.0%, spine 51.2%; 10.0 um channel | `make checks` |
| outline | about 1.2:1, fixed at RTL freeze | 440.484 x 369.9 um; the die-area goals pass | r36 |
| static IR drop | partition 1.0%, top 1.5% | partition 0.83%, top 1.45% (VDD) | r36 |
| power, workload at TT | none | partition 70.76 mW, top 299.79 mW | r36 |
| DRC, LVS | clean | clean; DRC windows as in `signoff/pending` (`drc_coverage`) | r36, r34, r30 |
| ECO: cells added, removed, moved; nets rerouted | at most 3, 3, 0; 12 | 1, 1, 0; 7 | r36 |
| ECO: ports, pins, pin order, outline, clock tree, placement | unchanged | unchanged; the one removed gate is excepted | r36 |
| cells at synthesis | ceilings 52,000 and 32,000 | partition 43,225, ECO top 14,640 | r36 |
| mutants | 85% of 30, 70% of 20 in control logic | 29 of 30 and 19 of 20 at every level | r36 |
| coverage | 90% of lines and branches | partition 99.4% / 98.8%, ECO top 99.0% / 97.9% | r36 |
| faults | each caught | partition 8 of 8, top 5 of 5, ECO 1 of 1 (the frozen RTL) | r36 |
| equivalence | proved | every final netlist, the ECO top's against the patched RTL | r36 |
| sign-off | SIGNOFF PASS under the release bars | `txs_part`, `txs_top`, `txs_top_eco1` | r36 |

## Closed and open

Closed for release 1.2 (r32 to r36):

* The lock-up. An abort no longer disarms the register engine (one line
  of RTL), and a request raised in any `reg_clk` cycle after a reset, or
  held through `reg_rst_n`, is acknowledged within the bounds that the
  interface now gives (Resets). The bench's `+test=reg_reset` fails 18
  times on the frozen RTL and passes on the patched one, and
  `tests/reg_reset/run.sh` shows both orders of the port's flags at the
  core under jittered synchronizers (r32). A review worked 824 cases
  through the fix (r33). The frozen RTL is a fault of the ECO's sign-off
  configuration.
* The ECO. The patch is one gate, the same cell as the gate it replaces,
  placed in the same site. Seven nets are rerouted with every other net
  held, and the base layers are unchanged. `[frozen]` and the ECO's goals
  pass, and its final netlist is proved equivalent to the patched RTL
  (r35). Each of the 16 DRC windows that hold a changed shape is checked on
  the ECO layout (r34).

Open, with the reason (details in `doc/release.rst`):

* DRC. On the release layouts 89 of the partition's 378 windows (all over
  its memories) and 365 of the top's 1,665 are in no draw (r30). On the ECO
  top every window that holds a changed shape is checked, and 319 of its
  other windows are in no draw (r34, `signoff/pending`, row `drc_coverage`).
* `armed` is now set by the core reset and never cleared, so it and its
  term in the engine's start are inert. The flop is kept, since removing it
  would take a scan flop out of the frozen netlist (r33).
* The sign-off bench sees the port's two flags reach the core together.
  The other orders are tested by `tests/reg_reset/run.sh` alone (r32).
* A core reset can cut `done` shorter than a `reg_clk` cycle, and the
  access is then repeated after init. A repeated write to `DROPS` would
  clear the drops counted during init (reasoned, not probed, r33).
* The port's hold registers load while `reg_req` is high during a port
  reset. This is safe because a `reg_clk` period is longer than the three
  `clk` cycles in which the core can still start the old request (r33).
* The bench's run time stays over its 32 s aim (r27, r32).
* The scoreboard's restart window starts at the V that it knew at the
  doorbell, so a wrong restart slightly behind V can still pass (r27).
* Thin margins: top IR drop 1.45% against 1.5% (four grid variants in r21,
  none taken) and the flat tap spread 13.8 ps against 15 ps.
* A node's share is capped at about 1/213 of the decisions by the
  one-outstanding rule (specification, Outstanding decisions).
* The bound on searches after a wake rests on an estimate of three cycles
  for each other operation (r17).
* The memories have a typical timing view only and a fixed power figure,
  so their timing, the power and the IR drop are estimates.
* The sign-off's own netlist comparison samples the charge products, which
  the project's proof covers (r28). The model follows the update path for
  completions alone (r18).
* The four reset synchronizer flops are off the scan chains, and test mode
  bypasses them.

## Using the repository

You need the tools listed in `tools/README.rst` (synthesis, place and
route, simulation and equivalence), OpenROAD, KLayout, Verilator, Python 3,
the ASAP7 platform under `$FLOW_HOME`, and the sign-off command `signoff`,
which is the project's sign-off. `build/` holds everything that is built,
and nothing built is committed.

| command | what it does |
|---|---|
| `bash .ci/run` | the test command: bench, design and mutant checks of both levels, the ECO's patch with its lock, design and bench checks and the jittered register test, the partition flow through global placement with equivalence and scan shift, early sign-off at both levels, the top through placement and the floorplan checks |
| `make signoff` | both levels to GDS, ECO 1 on the routed top, the sign-off command for `txs_part`, `txs_top` and `txs_top_eco1`, then scan shift, reset simulation, `make checks` and the equivalence proofs of every final netlist (outside CI) |
| `make handoff` | collects the partition's and the ECO top's views, the H-tree script and its reports, the budgets and the flat timing reports into `build/handoff`, reads every view back and writes `MANIFEST.rst` |
| `make eco1` | ECO 1 alone: patched copy, synthesis, patch, layout stage, GDS, views and picture |
| `make checks`, `make eco1-checks` | SLVT share, hold-buffer area, utilization, flat timing and flat clock of the frozen or the ECO top with the four partitions |
| `make equiv-final` | proves each final netlist against its RTL, the ECO top's against the patched RTL |
| `make eco1-drc-windows` | compares the release and ECO GDS window by window and checks that draws on the ECO layout take every changed window |
| `make part-power-estimate POWER_STAGE=cts` | estimates the partition's power after a stage from a sign-off run's workload activity (`POWER_ACTIVITY`), by class of cell, into `build/txs_part/reports/power_cts.rpt`; `POWER_SIGNOFF` adds a sign-off run's classes beside it, and `make power-calibration` compares release 1.2's layouts with its sign-off |
| `make abstract-compare` | compares the partition's LEF and the top's DEF with release 1.2's outlines, pins, pin order and partition placement in `tests/cases/abstract_1.2`; `make abstract-cases` shows it failing on a pin moved by one track |

`doc/` holds the specification, the interface, the partition budgets, the
integration notes, the design review and the release notes, and `runs/`
the run records.
