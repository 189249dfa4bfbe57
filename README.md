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

The picture is drawn from the GDS of release 2.3's top (run r52), with
the four routed partitions merged in (the east ones mirrored), the memories
outlined in orange and the H-tree in red, rising from the clock pin on the
south edge up the spine of top logic. `runs/images/part_routed.png` shows
the routed partition alone.

## Release 2.3

Release 2.3 is commit 7610576, tagged `v2.3`. It mends a hang that the
doorbell-pair repair of release 2.2 brought in (design review, D9): a
weight write below a node that waited for its slot while two doorbells for
that node were taken in one cycle stopped the partition until a core reset.
The block keeps 2.2's clock, corners, outline, pins, pin order and targets,
so that it can take 2.2's place with no change on the integrator's side.
Both levels are a new netlist and a new layout, not an ECO.

Its release run, r52, built both levels from a clean checkout with an empty
build folder and an empty HOME. The partition signed off under the release
bars at 108a127. The top's sign-off there failed its static drop (1.95%
against 1.5%), and 7610576 makes the spine's M5 straps twice as dense and
leaves every input of the partition as it was. In the same build the top was
laid out again, and it gave SIGNOFF PASS under the release bars, with every
project step of `make signoff` passing. `make handoff` collected the views
with every reader passing, and CI (`bash .ci/run`) passed 24 of 24 steps on
7610576. `doc/release.rst` holds the release notes, with the defect and how
to avoid it with release 2.2, and how to rebuild earlier releases from their
tags, and `doc/integration.rst` tells the integrator how to take the block.
The commits after 7610576 change only documents, run records and pictures.

The scripts and patches of ECO 1, which release 1.2 carried and no later
layout needs, stay in `eco/`, `flow/top/eco1.tcl` and the files named
`*eco1*` under `signoff/` and `tests/`. Nothing on main includes or calls
them, and they run at commit 2b1fabd (tag `v1.2`), as the release notes
describe under Rebuilding an older release.

## Targets and results

Each figure names the run that made it (records in `runs/`).

| target | limit | measured | run |
|---|---|---|---|
| power, workload at TT | partition at most 67.2 mW, block at most 284.8 mW | partition 65.27 mW, block 278.39 mW | r52 |
| abstract | the top's outline, pins and pin order of release 1.2; the partition's pins of release 1.2 in place | equal, with the partition's `db_pair` named as added, by `make abstract-compare` | r52 |
| full scan | every flop on a chain | every flop but the 6 reset synchronizer stages, which test mode bypasses; the scan shift test counts them | r52 |
| throughput, all queues backlogged | 666.6 decisions a kilocycle | 1,000.0 | bench `+test=workload`, r52 |
| DMA latency for 666.6 decisions a kilocycle | none (integration notes) | up to 362 cycles; 360 asked of the DMA | r51 |
| completion to decision, no contention | 18 cycles | 16 at most | bench `+test=corner_cases` (corner 3), r51 |
| register acknowledge after a reset | 12 `reg_clk` cycles, 15 after `reg_rst_n`, 42 after `rst_n` | worst 5.5, 7.5 and 34.2 cycles with jittered synchronizers | r51, r52, `make reg-reset` |
| every register request acknowledged once with its own data, whichever side of a `reg_clk` edge `rst_n` falls on | none may fail | 464 trials over 8 seeds with a delay of 0 to 60 ps for each port flop | r52, `tests/reg_race/run.sh` |
| two doorbells in one cycle on one node | applied as one (interface, Meeting requests and Doorbell word) | as one, in all 24 cases | bench `+test=doorbell_pairs`, r52 |
| a register write and a same-node doorbell pair taken while it waits | acknowledged within 12 `reg_clk` cycles, both doorbells applied, the node decided | in all 288 cases and 6 streams at seeds 1 to 7, worst `reg_ack` 6.5 cycles | bench `+test=pair_claims`, r51 |
| a node under a doorbell stream | decided within 64 cycles | 23 cycles at most | bench `+test=doorbell_stream`, r52 |
| doorbell from transfer to effect | 1,100 cycles (interface) | 226 at most | r51 |
| no transfer while `rst_n` is low | none at any `clk` edge | none in 12 resets, and in pulses down to 0.05 ns | r45, r47 |
| setup at SS, 0.63 V, 100 C, 5% OCV | met | partition +41.6 ps, top +64.3 ps (sign-off); flat +32.2 ps | r52 |
| hold at SS and FF | met | partition +6.8 ps, top +13.1 ps at FF (sign-off); flat +8.0 ps at FF | r52 |
| port budgets (completions 560 ps, doorbells 615 ps, decisions 505 ps, register port 4 ns) | in the constraints | sdc, constrained and exceptions pass at both levels | r52 |
| flat timing with extracted parasitics | met at SS and FF | met, 0 unannotated nets | r52, `make checks` |
| SLVT share | at most 35% of cells | partition 16.0%, top 19.8% | r52 |
| H-tree tap arrivals | within 15 ps | 11.8 ps flat at SS | r52 |
| clock insertion / skew | 600 ps / 100 ps | 415.6 ps / 52.6 ps flat at SS | r52 |
| hold buffers | under 10% of cell area | partition 2.7%, top 5.2% | r52 |
| starting utilization, channels | 52%, at most 12 um | partition 52.6%, spine 51.8%; 10.0 um channel | `make checks`, r52 |
| outline | about 1.2:1, fixed at RTL freeze | 440.484 x 369.9 um; the die-area goals pass | r52 |
| static IR drop | partition 1.0%, top 1.5% | partition 0.83%, top 1.34% (VDD) | r52 |
| DRC, LVS | clean | clean; DRC windows as in `signoff/pending` (`drc_coverage`) | r52 |
| cells at synthesis | ceilings 52,000 and 32,000 | partition 44,601, top 14,962 | r52 |
| mutants | 85% of 30, 70% of 20 in control logic | partition 29 of 30 and 16 of 20, top 28 of 30 and 17 of 20 | r52 |
| coverage | 90% of lines and branches | partition 99.3% / 97.9%, top 99.0% / 97.5% | r52 |
| faults | each caught | partition 11 of 11, top 11 of 11 | r52 |
| equivalence | proved | both final netlists against the RTL | r52 |
| sign-off | SIGNOFF PASS under the release bars | `txs_part`, `txs_top` | r52 |

## Closed and open

Closed for release 2.3 (r51 and r52):

* A weight write that waits for its slot while two doorbells for its node
  are taken in one cycle no longer hangs the partition. The pair's second
  doorbell goes ahead of every operation but a follow-on read, and a
  register access that has waited long enough to go ahead of the others no
  longer takes the pipeline alone while its node's claim is handed over.
  `+test=pair_claims`, also the last case of `+test=doorbell_pairs`, fails
  on release 2.2's RTL and passes on 2.3's, and the fault `d9` puts the
  defect back (r51).
* The partition's flow keeps the top's share of the `scan_en` path out of
  its own, so the top no longer misses the period that its flow gives that
  path, and the spine's denser M5 straps keep the clock buffers at its foot
  within the top's share of the static drop (r51, r52).

Open, with the reason (details in `doc/release.rst`):

* DRC. On the layouts of release 2.3, 212 of the partition's 378 DRC windows (6 draws) and 333 of the top's 1,665 (the release run's draw) have been checked, with no judged marker, and the rest are in no draw (r52, `signoff/pending`, row `drc_coverage`).
* The sign-off lists `reg_ack` under scheme other, as not verified, because
  the one flop that decides whether an access ended before a core reset
  cannot be a two-stage synchronizer without letting `reg_ack` rise after
  `rst_n`. The race test covers it. `dec_valid`, `db0_ready` and
  `db1_ready` stay under scheme other, because the raw reset reaches their
  clear through the core reset synchronizer by design.
* The race test gives delays to the register port's flops only, with the
  core idle, and does not race `reg_rst_n`.
* The doorbell bound of 1,100 cycles is a sum of slots, as is the bound on
  searches after a wake; the longest seen is 226 (r51). A register access
  can wait about 24 cycles for its slot, not 16 (r47).
* The streams of `+test=pair_claims` run without the scoreboard, which
  cannot follow stops and sets that land long after they are taken, so
  they judge only acknowledges, read-back weights and decision latency. No
  run can put a starved refresh against a handed claim, since the refresh
  never names a held node; an assertion checks that (r51).
* Mutant survivors (r52): in the partition, 2 and 97 are extra memory reads that no stage uses, 99 shows only at weight-write rates that the top's register port cannot give, so the partition hold probe in CI catches it, and 90 and 103 differ only in cycle timing, with no case built for them. In the top, 0 is the idle lift's visiting order, which the specification leaves free, 25 is a synchronizer stage that simulation cannot tell apart, 92 only lengthens a hold, 94 shows only at write rates that the register port cannot give, and 102 is an extra memory read.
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
