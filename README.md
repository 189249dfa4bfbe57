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

The picture is the routed top of run r11: the four partitions as abstracts
in a 2 x 2 array (the east ones mirrored), the spine of top logic between
them, and the pins on the south edge.

## Targets and results

Each figure names the run that made it (records in `runs/`). Sign-off
figures come from the sign-off command's whole runs of r12 (partition) and
r13 (top), on the files of commits cfad274 and 0bf3f2a, which differ only
in the run records. Runs r14 and r16, `make signoff` as one command from
clean checkouts of commits 0645ebd and 7da331b, rebuilt both layouts to
the same DEF and repeated every layout figure: SIGNOFF PASS at both
levels, and the project's own scripts passed. The mutant figures come from
r16, whose bench has the newer cases. Flat figures come from the project's
own checks (`make checks`) on the same layouts, and flow figures from the
flow's own timer. The top's `levels` check reads the partition's passing
run.

| target | limit | measured | run |
|---|---|---|---|
| throughput, all queues backlogged | 666.6 decisions a kilocycle | 1,000.0 | bench `+test=workload`, sign-off bench check |
| completion to decision, no contention | 18 cycles | 16 at most, checked | bench `+test=corner_cases` (case 3) |
| setup at SS, 0.63 V, 100 C, 5% OCV | met | partition +49.4 ps, top +53.4 ps (sign-off); flat +40.4 ps | r12, r13, r11 |
| hold at SS and FF | met | partition +7.6 ps, top +4.9 ps at FF (sign-off); flat +3.6 ps at FF, +19.0 ps at SS | r12, r13, r11 |
| port budgets (completions 560 ps, doorbells 615 ps, decisions 505 ps, register port 4 ns) | in the constraints, from the mean clock | sdc, constrained and exceptions pass at both levels (sign-off) | r12, r13 |
| partition budgets | written and used | 50% of the period at each side of a station | `doc/budgets.rst` |
| flat timing with extracted parasitics | met at SS and FF | met: 0 unannotated nets, setup +40.4 ps at SS, hold +3.6 ps at FF | r11, `make checks` |
| SLVT share | at most 35% of cells | partition 11.7%, top 18.5% | r11, `make checks` |
| H-tree tap arrivals | within 15 ps | 13.8 / 13.6 / 13.5 ps flat at SS / TT / FF, taken at each partition's first clock cell (0.8 ps at the pins) | r11 |
| clock insertion | at most 600 ps | 403.8 ps flat at SS | r11 |
| clock skew across the hierarchy | at most 100 ps | 49.9 ps flat at SS over every register and SRAM clock pin | r11 |
| hold buffers | under 10% of cell area | partition 7.3%, top 9.7% | r11, `make checks` |
| starting utilization | 52% | partition 52.0%, top spine 51.2% | `make checks` |
| plain channels | at most 12 um | 10.0 um channel, 6.0 um margins | floorplan check |
| outline | about 1.2:1, fixed at RTL freeze | 440.484 x 369.9 um (1.19:1), partition 204.66 x 173.88 um | `doc/spec.rst` |
| static IR drop | 2.5% per rail (partition 1.0%, top 1.5%) | partition 0.83% on VDD, 0.66% on VSS; top 1.45% on VDD, 1.39% on VSS (sign-off) | r12, r13 |
| power, workload at TT | none | partition 70.76 mW; top 299.8 mW with each partition's own figure | r12, r13 |
| DRC, LVS | clean | partition clean (0 judged markers on 76 of 378 windows); top clean (0 judged markers on 333 of 1,665 windows) | r12, r13 |
| cells | partition 26,000, top 16,000 (planned) | partition 43,225, top 14,930 at synthesis; fanout 4 tried and rejected | r03, r09 |
| mutants | 85% of 30 drawn, 70% of 20 in control logic | partition 29 of 30 (96.7%) and 19 of 20 (95%); top 28 of 30 (93.3%) and 19 of 20 (95%) | r16 |
| coverage | 90% of lines and branches | partition 99.4% lines, 98.8% branches; top passes | sign-off coverage check |
| equivalence, placed partition netlist against the RTL | proved | equivalent in about 30 s (CI) | `make ci-equiv` |
| sign-off | SIGNOFF PASS at every level, from a clean checkout | partition SIGNOFF PASS (27 checks); top SIGNOFF PASS (29 checks); scan shift, reset and own checks pass | r12, r13; r14 and r16 (`make signoff`, 57 and 51 minutes) |

## Status

The RTL of both levels is complete at full size and frozen at commit
a456a04, its last change (see RTL freeze below). Both levels are routed to
GDS, the partition's GDS is merged into the top's, and `make views` builds
the hand-off views of both levels (GDS, LEF, a Liberty view and a SPEF for
each corner, netlist and SDC). Flat timing across both levels meets setup
and hold at SS and FF, with the clock inside every limit. From a clean
checkout, `make signoff` rebuilt both levels to the same DEF as the runs
above (the same checksums) and signed both off: in 57 minutes on 15 cores
on commit 0645ebd (r14), and in 51 minutes on commit 7da331b (r16).

CI proves the partition's netlist after global placement, with its scan
chains stitched and held off, equivalent to the RTL in about 30 s. The proof
lets any value pass where the RTL leaves one open (the read past the end of
the six-entry follow queue, and default arms of choices), so it says nothing
of those places. A netlist with one inverted gate is still found not
equivalent (`tests/cases/equiv_bad.sh`). `tools/README.rst` gives the
settings. CI took 10 minutes on commit 12e199c, with its three lanes
side by side.

Open, with the reason:

* The top's IR drop passes with little to spare: 1.45% on VDD and 1.39%
  on VSS against 1.5%, up from 1.09% once the via stacks to M8 were held to
  seven rows of cuts for the M6 width rule (r11, r13). The worst points are
  the partition instances, whose load the analysis feeds into the top's
  grid in three bands across each partition rather than over its area
  (r14).
* The partition's mutant survivors are 3 and 96, which only add reads of
  the queue-tag SRAM or the group-tag file whose data no stage uses. The
  sign-off command's search for equivalent mutants did not settle them.
  Survivor 94 of r12 (node 35 never woken by its wake time) is caught by
  corner 9 of the bench's `corner_cases` run since commit a52dcde (r15).
* `corner_cases` at seeds other than the bench's own was run for seeds 1
  to 30. Seed 12 failed because the reference model let a doorbell that
  starts a new backlog under an offered node leave the rung bit clear, where
  the interface (Doorbells) has it set; the model now sets it, and the
  interface says so outright. Six seeds (4, 8, 13, 14, 25 and 30) still fail,
  all in corner 4 just after V is raised to 0100 with several nodes of
  partition 1 tied on path time. Probes on seed 8 show the cause: the raise
  wakes four ready nodes at once, the partition searches them again one at
  a time and offers each as soon as its search ends, so node 69 (finish
  00ec) went to the top before node 48 (finish 0042). The design follows
  the specification (Selection) there: levels A and B choose among ready
  nodes, and a woken node is stale until its search ends, which the
  specification does not time. The model makes woken nodes ready at once,
  so it is stricter than the specification, and these seeds stay a listed
  miss of the bench until the model accepts every order in which the
  searches can end.
* The top's mutant check kept seven survivors in r14, all in the
  partitions' logic as the top's draw reaches it in the four instances.
  The bench's `partitions` run, which treats the four partitions alike,
  catches 5, 8, 105 and 107 (top 28 of 30 and 19 of 20, r16). Three
  stay: 0 (the idle-lift walk visits the nodes in another order, which
  the specification leaves free), 100 (an extra queue-tag read whose
  data no stage takes) and 7 (the update queue always takes its
  single-entry path). Survivor 7 changes only the order and rate at
  which queued updates of different nodes apply; a probe of the review
  run's burst of 64 into `u_part1` took 90 cycles against 71 unchanged
  and 96 allowed, and no burst pattern was searched that might pass 96.
* The reference model applies branch charges in the order completions
  arrive, and the partition applies them in its own order, so a branch's
  finish tag can differ from the model's after a burst (5 to 8 of 32
  branches in one probe) while every decision still matches. The
  specification does not yet say which order holds inside a partition.
* DRC ran, as every run does, on a fifth of each die's windows (76 of 378
  at the partition, 333 of 1,665 at the top); the rest are unchecked.
* The sign-off command's comparison of the final netlists with the RTL
  rests 50 of the partition's 42,779 compare points (the branch charge
  products) and 32 of the top's 13,188 (the partition charge products) on
  20,000 random cycles rather than on a proof. The equivalence proof in CI
  covers the partition's multipliers, on its netlist after global
  placement.
* Hold at FF is thin at the top (+3.6 ps flat), the top's hold buffers are
  9.7% of its cell area against a limit of 10%, and the flat tap spread
  (13.8 ps) is near its 15 ps limit, because it includes each partition's
  own wire to its first clock cell.
* The cell count misses the plan by 57%. Fanout 4 came nearer the plan (r09)
  but breaks the throughput, the latency bound and the macro count, so
  fanout 8 is kept.
* The locked `cells` limits are twice the planned counts, and the size
  check allows 1.5 times a limit, so they bound the design at three times
  the plan rather than at the plan. They are kept as locked.
* A node's share is capped by the one-outstanding rule at about 1/213 of the
  decisions at full load (specification, Outstanding decisions).
* The reset synchronizers use the kit's flop with an asynchronous clear,
  which has no scan twin, so their four flops are not on scan chains; test
  mode bypasses them.
* Items of the project's own checks that fail are listed in
  `signoff/pending` under keys without a colon; CI runs them and reports
  them as listed misses.

## RTL freeze

The RTL is frozen at commit a456a04, with the partition outline (core
202.5 x 171.72 um) and the top's spine (16.956 um) fixed in the flow
settings and recorded in the specification (Floorplan). A later change of
the RTL needs a reason from a report, a review or a failing test.

## Using the repository

You need the tools listed in `tools/README.rst` (synthesis, place and
route, simulation and equivalence), OpenROAD, KLayout, Verilator, Python 3,
the ASAP7 platform under `$FLOW_HOME`, and the sign-off command `signoff`,
which is the project's sign-off.

| command | what it does |
|---|---|
| `bash .ci/run` | the test command: bench, design and mutant checks, the partition flow through global placement with equivalence, scan shift, early sign-off at both levels, the top through placement and the floorplan checks |
| `make part` | partition from synthesis to placement, reports and abstract |
| `make top` | top from synthesis to routing, against the partition's abstract once the partition is built and a provisional abstract of its outline until then |
| `make views` | both levels to GDS and their hand-off views |
| `make signoff` | every level to GDS and the whole sign-off (outside CI) |
| `make checks` | the project's own checks of the routed levels: SLVT share, hold-buffer area, starting utilization, flat timing at SS and FF, flat clock at every corner |

`build/` holds everything that is built; nothing built is committed.
The documents are in `doc/`: the specification (`doc/spec.rst`), the
interface (`doc/interface.rst`), the partition budgets, the integration
notes and the design review. Runs are recorded in `runs/`.
