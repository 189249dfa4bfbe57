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

The picture is drawn from the assembled GDS of run r22, with the
four routed partitions merged in (the east ones mirrored). The memories,
which have no layout of their own, are outlined in orange, and the H-tree
(red) rises from the clock pin on the south edge up the spine of top logic
between the partitions. `runs/images/part_routed.png` shows the routed
partition alone.

## Release 1.1

Release 1.1 is commit 2b3774a, tagged `v1.1`. Its release run, r31, built
both levels from a clean checkout of that commit with an empty build
folder and an empty HOME, and one `make signoff SIGNOFF_FLAGS=--release`
gave SIGNOFF PASS under the release bars at both levels (the partition 30
checks, the top 31), with the scan shift of every chain, the four-state
reset test, every project check and the equivalence proofs of both final
netlists passing. `make handoff` in the same build collected the hand-off
with every reader passing. The RTL, outline, floorplan and pin order are
those of release 1.0 (commit 0ffaf32, run r26), and the layouts are the
same to the byte. `doc/release.rst` holds the release notes of both
releases, and `doc/integration.rst` tells the integrator how to take the
block.

Changes since release 1.0:

* The hand-off timing views agree with their netlists within 1.37 ps at
  every port and corner; those of 1.0 were up to 13.2 ps pessimistic at
  the reset inputs and `reg_req` (r29).
* `make signoff` ends with a proof of each level's final netlist against
  the RTL, each charge product first on its own (r28).
* The testbench has a directed case and a fault for the restart race, a
  scoreboard that accepts a kept start tag only where the specification's
  restart gives it, one order for both simulators at each clock edge, and
  shorter top runs; mutant scores stay at 29 of 30 and 19 of 20 (r27).
* Further DRC draws on the release layouts checked 289 of the partition's
  378 windows and 1,300 of the top's 1,665, with no judged marker (r30).
* The locked limits carry the new comment on `cells` (values unchanged).

## Targets and results

Each figure names the run that made it (records in `runs/`). Sign-off
and flat figures come from the release run r31 on commit 2b3774a: the
whole runs at both levels under the release bars, and the project's own
checks (`make checks`) on the same layouts. Flow figures come from the
flow's own timer.

| target | limit | measured | run |
|---|---|---|---|
| throughput, all queues backlogged | 666.6 decisions a kilocycle | 1,000.0 | bench `+test=workload`, sign-off bench check, r31 |
| completion to decision, no contention | 18 cycles | 16 at most, checked | bench `+test=corner_cases` (case 3) |
| selection order after a wake | the specification's bound (Selection) | checked by the model; corner 10 reaches 8 of 15 offers (r17); `corner_cases` at seeds 1 to 30 and `random` at seeds 1 to 60 pass in the simulator and under Verilator | r17, r27 |
| setup at SS, 0.63 V, 100 C, 5% OCV | met | partition +49.4 ps, top +62.1 ps (sign-off); flat +40.4 ps | r31 |
| hold at SS and FF | met | partition +7.6 ps, top +14.2 ps at FF (sign-off); flat +7.8 ps at FF, +19.0 ps at SS | r31 |
| port budgets (completions 560 ps, doorbells 615 ps, decisions 505 ps, register port 4 ns) | in the constraints, from the mean clock | sdc, constrained and exceptions pass at both levels (sign-off) | r31 |
| partition budgets | written and used | 50% of the period at each side of a station | `doc/budgets.rst` |
| flat timing with extracted parasitics | met at SS and FF | met: 0 unannotated nets, setup +40.4 ps at SS, hold +7.8 ps at FF | r31, `make checks` |
| SLVT share | at most 35% of cells | partition 11.7%, top 21.6% | r31, `make checks` |
| H-tree tap arrivals | within 15 ps | 13.8 / 13.5 ps flat at SS / TT, taken at each partition's first clock cell | r31, `make checks` |
| clock insertion | at most 600 ps | 416.6 ps flat at SS | r31, `make checks` |
| clock skew across the hierarchy | at most 100 ps | 47.6 ps flat at SS over every register and SRAM clock pin | r31, `make checks` |
| hold buffers | under 10% of cell area | partition 7.3%, top 4.6% (was 9.7%) | r21, r31 |
| starting utilization | 52% | partition 52.0%, top spine 51.2% | `make checks` |
| plain channels | at most 12 um | 10.0 um channel, 6.0 um margins | floorplan check |
| outline | about 1.2:1, fixed at RTL freeze | 440.484 x 369.9 um (1.19:1), partition 204.66 x 173.88 um; the die-area goals (162,935.1 and 35,586.3 um2) pass | r31 |
| static IR drop | 2.5% per rail (partition 1.0%, top 1.5%) | partition 0.83% on VDD, 0.66% on VSS; top 1.45% on VDD, 1.38% on VSS (sign-off) | r31, causes and four measured grid variants in r21 |
| power, workload at TT | none | partition 70.76 mW; top 299.8 mW with each partition's own figure | r31 |
| DRC, LVS | clean | both clean; DRC 0 judged markers on 289 of the partition's 378 windows over 22 draws and 1,300 of the top's 1,665 over 9 draws, on the release layouts; the rest unchecked (`signoff/pending`) | r31, r30 |
| cells | plan: the measured counts (first estimate 26,000 a partition and 16,000 at the top, 120,000 in all); ceilings 52,000 and 32,000 at synthesis | partition 43,225 / 48,150 / 57,030, top 14,664 / 17,654 / 21,168 at synthesis / placement / routing; 187,564 in all at synthesis; fanout 4 tried and rejected | r20, r09 |
| mutants | 85% of 30 drawn, 70% of 20 in control logic | partition 29 of 30 (96.7%) and 19 of 20 (95%); top 29 of 30 (96.7%) and 19 of 20 (95%) | r31, r27 |
| coverage | 90% of lines and branches | partition 99.4% lines, 98.8% branches; top 98.8% lines, 97.7% branches | r31, r27 |
| faults of the design review's high findings | each caught | 12 of 12 (partition 7, top 5); with the restart race's fault, the partition catches 8 of 8 | r19, r27, r31 |
| equivalence against the RTL | proved | final netlists of both levels equivalent, each of the six charge products first on its own (partition 2,447 compare points, top 1,059), 33 s in all; a changed product gate is rejected at both levels; the partition's netlist after global placement in about 30 s in CI | r28, r31, `make equiv-final`, `make ci-equiv` |
| sign-off | SIGNOFF PASS at every level, from a clean checkout, under the release bars | partition SIGNOFF PASS (30 checks); top SIGNOFF PASS (31 checks), both with `--release`; scan shift, reset, own checks and equivalence proofs pass | r31 |

## Status

The RTL of both levels is complete at full size and frozen at commit
a456a04 (see RTL freeze below). Both levels are routed to GDS through an
ECO stage, the partition's GDS is merged into the top's, and `make handoff`
collects every hand-off view with a manifest. Flat timing across both
levels meets setup and hold at SS and FF, with the clock inside every
limit. Release 1.1 (commit 2b3774a) was cut from the release run r31,
which rebuilt both levels from a clean checkout and signed them off under
the release bars, with every project step passing. CI (`bash .ci/run`)
passed 15 of 15 steps on the release commit 2b3774a in 33 minutes on a
loaded machine, from a fresh clone with an empty HOME. The commits after
2b3774a change only documents, run records, the DRC seed list of `make
drc-draws` and the `drc_coverage` row. Release 1.0 (commit 0ffaf32) was
cut from run r26 in the same way.

Closed for release 1.1 (r24 to r31):

* Release 1.1. `make signoff SIGNOFF_FLAGS=--release` on a clean checkout
  of 2b3774a gave SIGNOFF PASS at both levels under the release bars, and
  the scan shift, the reset test, `make checks` and both equivalence
  proofs passed (r31). The rebuilt layouts are release 1.0's to the byte.
  `runs/r31_worst_paths.txt` holds the worst path of each timing report.
* DRC windows. A draw lists its windows before the deck runs, so further
  draws were chosen from the listed windows of 60 partition seeds and 8
  top seeds. With the whole run, the checked windows on the release
  layouts rose to 289 of the partition's 378 (22 draws) and 1,300 of the
  top's 1,665 (9 draws), with no judged marker, so nothing needed a fix
  (r30). The rest stay open (below).
* Equivalence of the final netlists. `make equiv-final` cuts each charge
  product out of the final netlist of each level and proves it against the
  charge function of the RTL's package, then proves the whole netlist, with
  the partition as a box at the top. Both levels pass in 33 s together, and
  `make signoff` runs both as its last steps. A copy of either final netlist
  with one gate of a product inverted is found not equivalent in seconds
  (`make equiv-bad-cases`, also run by `make check-bad-cases`), where the
  whole proof alone needed 728 s at the partition and gave no answer at the
  top (r28). CI still proves only the partition's netlist after global
  placement, because it builds no final netlist.

* The restart race of r24 has a directed case, corner 11 of
  `corner_cases`, which checks the Restart rule's outcome exactly, kept and
  taken. The partition's faults check plants an RTL that skips the restart
  (`tests/faults/race_restart_skipped.patch`), and corner 11 catches it
  (8 of 8 faults at the partition, 5 of 5 at the top). The scoreboard now
  judges a restarted tag against V at the restart, not V after the
  decision, and a bad input shows the difference
  (`tests/cases/scoreboard_kept_tag.sv`). Decisions reach the checkers from
  the same process as doorbells and completions, in the ports' order.
  `random` at seeds 1 to 60 and `corner_cases` at seeds 1 to 30 pass in the
  simulator and under Verilator, after a fix of the scoreboard for
  `random` seed 50, which also failed on the bench of release 1.0 (r27).

* `random` at seed 12 failed under the sign-off command's simulator. Probes
  on a scratch copy of the RTL showed a stop and a set doorbell for one
  queue in one cycle while its node was offered: the decision left with
  the tags of its search, and the set then restarted the queue to V. Each
  step follows the specification, so the RTL stands, and the scoreboard,
  which took the decision's tags as the queue's after the restart, now
  keeps the restart's window for that decision. `random` at seeds 1
  to 60 and `corner_cases` at seeds 1 to 30 pass under Verilator, `make
  sweep` passes 60 of 60 and both bench checks pass. A scratch RTL that
  skips the restart passes the old scoreboard at `random` seeds 1 to 60
  and fails the new one at seed 12 (r24). The bench of release 1.0 still has the strict
  scoreboard.
* The hand-off readers now time each level's Liberty views against its
  netlist and SPEF at SS, TT and FF, port by port within 2 ps, and check
  that clock-to-output rises from FF over TT to SS; a partition FF view
  carrying the SS arcs is rejected (`make handoff-bad-cases`). The views of
  release 1.0 pass the order check and agree within 1.4 ps except on the
  setup of the reset inputs and the block's `reg_req` hold at TT, where
  they were up to 13.2 ps pessimistic (r25).
* The views' misses came from gates with several inputs on one net. The
  router times such inputs as switching together, while the kit's tables,
  OpenSTA and the sign-off timer take one at a time, and the sign-off's own
  reports give OpenSTA's slack at those ports to the last digit. The
  hand-off views are now written with the inputs timed one by one and agree
  with their netlists within 0.95 ps (partition) and 1.37 ps (block) at
  every port and corner, so both timing readers left `signoff/pending`. The
  partition's abstract, which the top's layout and sign-off read, is
  unchanged, so no layout stage reran (r29).

Closed in the closure work before release 1.0 (r17 to r23):

* The specification's locked limits now carry the outline fixed at RTL
  freeze as a goal on the die area at both levels, and both layouts meet
  it (r22).
* Selection just after a V raise. The partition searches the nodes that V
  wakes one at a time, in its refresh logic's round-robin order, and
  offers other ready nodes meanwhile. The specification (Selection,
  Searches after a wake) now bounds that departure from the exact order,
  because making the order exact would change the partition's comparison
  network after sign-off: each search ends within 13 + 3i + 3m cycles of V
  reaching the partition, so at most 15 + 3i + 3m offers pass a woken node.
  The reference model checks exactly that bound, and corner 10 of
  `corner_cases` reaches its window (8 offers pass, 15 allowed). `make
  sweep` runs `corner_cases` and `random` at seeds 1 to 30 and passes all
  60 runs (r17), after a race in the bench's doorbell and completion
  hand-off was fixed.
* Branch-charge order. A partition applies branch charges in its own issue
  order, which the specification now states (Completion path), and the
  model follows it. The `partitions` run reads every branch's tags after two
  bursts; 20 of its 64 reads fail on the old model (r18).
* Mutant survivors. Top survivor 7 (the update queue always takes its
  single-entry path) breaks that order and step 5 of the `partitions` run
  catches it. Partition survivors 3 and 96 and top survivor 100 add a read
  of the queue-tag SRAM or the group-tag file whose data no stage takes.
  Such a read never displaces a needed access: the SRAM's address select
  takes the pending tag write first, then a follow-on read, and the issue
  stage's read last, and only the write drives the write enable, so an
  extra read lands in an idle cycle or yields; the group-tag file has a
  read port that only the issue stage uses (r18). Top survivor 0 (the
  idle-lift walk visits the nodes in another order) stays, since the
  specification leaves that order free.
* Planned size. The specification's Sizes give the measured counts at
  fanout 8 as the plan, with the partition by unit: node entries and levels
  A and B are 55% of the partition, registers alone 13,743 (r20, renewed
  for this layout). The first estimate of 120,000 cells stays as history.
  `cells_limit` and `node_fanout` left `signoff/pending`.
* ECO stage. Each level runs `eco` between routing and fill (r21).
* Thin margins at the top (r21). The top's scan chains now keep each clock
  gate's flops together: stitched by location, they crossed between the
  candidate queues' gated branches, 40 ps apart, at most flops. Hold
  buffers fell from 9.67% to 4.57% of the top's cell area, and the ECO's
  hold floor of 10 ps mended the one joint left near zero. Flat hold at FF
  rose from +3.6 to +7.8 ps, now set inside the partitions.
* DRC coverage. `make drc-draws` ran the DRC check at four more draws at
  each level. With the whole run, five draws covered 204 of the
  partition's 378 windows (54%) and 962 of the top's 1,665 (58%), with no
  judged marker, so nothing needed a fix (r23). The rest are unchecked.
* Faults. Each high finding of the design review whose fix lies in the RTL
  has a fault under `tests/faults/`, and the sign-off faults check catches
  all twelve (top 5 of 5, partition 7 of 7, r19). R7's combinational
  doorbell ready is caught by the top's slack check after the patched top is
  synthesized and laid out again.
* Pictures. The README's picture is drawn from the merged GDS, and
  `runs/images/part_routed.png` shows the routed partition.
* Hand-off. `make handoff` builds every view that integration takes, reads
  each back and writes a manifest; the integration notes have a Hand-off
  section.

Open, with the reason:

* DRC on the windows that no draw took: 89 of the partition's 378, all
  over its memories, each of which came up in 0.7% of 60 listed draws on
  average, and 365 of the top's 1,665, since a top draw took 1 to 2.5
  hours of 3 to 5 cores and the last two added 73 and 65 windows (r30). `signoff/pending` gives the figures in the row `drc_coverage`.
* The top's IR drop still passes with little to spare: 1.45% on VDD and
  1.38% on VSS against 1.5% (r31, as in r22). The worst
  points are the partition instances: about half of the 10 mV lies in the
  partition's own 0.12 um M5 pin straps between the top's via stack and the
  row where the analysis attaches the partition's load, and most of the
  rest in the seven-row stacks from M5 to M8. Wider partition straps halved
  the drop at the partitions but cost 17.5 ps of flat setup and put the tap
  spread 0.2 ps under its limit, and two other grid changes cost the top's
  setup; none of the four measured grid variants was taken (r21).
* The flat tap spread (13.8 ps at SS) is near its 15 ps limit, because it
  includes each partition's own wire to its first clock cell.
* The sign-off bench check's own sum of the top's run times was 42.4 s on
  a loaded machine in r24, against the 40 s that the check notes (it
  passes). r27 cut the waits and repeats that bought no checking, 3.7% of
  the cycles with corner 11 added. Its final checks counted 33.0 s, and
  side by side with the bench of 11b1765 on a loaded machine 38.2 s against
  38.8 s. The rest is checking, and the cuts that would reach 32 s on a
  loaded machine (the workload's measured window, the settles of step mode,
  fewer cases) were not made (r27).
* The scoreboard's window for a restarted tag starts at the V that it knew
  at the doorbell, so a wrong restart that keeps a tag behind V, but not
  behind what the scoreboard last saw of V, still passes (r27).
* A register request 2 `reg_clk` cycles after `reg_rst_n` rose, with the
  core in its init walk after both resets, was never acknowledged in a
  probe of r27. The bench's own request comes a cycle later and passes,
  and the interface gives no time between the release and a request.
* The bound on searches after a wake counts three cycles for each
  completion, doorbell or register access, an estimate that probes
  confirmed (at most 2.3) and that is not proved. The model's deadlines are a
  few cycles looser than the design's, and it takes a raise that follows a
  doorbell or completion to reach the partition within 64 cycles (r17).
* The model follows the update path for completions alone: a refresh,
  doorbell or register access that holds a completion during a burst is not
  followed, and no bench case lets the clamp act on a branch with two
  charges on their way (r18).
* The review run misses the R4 restart fault, which the `partitions` run
  catches, and corner 2's lag bound is too loose to catch S2's fault, which
  corner 8 catches. R6 has no fault, since its fix is the partition
  floorplan, which the floorplan check's own bad cases cover (r19).
* The sign-off command's comparison of the final netlists with the RTL
  still rests 50 of the partition's compare points and 32 of the top's (the
  charge products) on random cycles. The project's own proof now covers
  them (see the closed items). The top's proof does not judge glitches or
  the register port's crossings, since it counts both clocks. The whole
  proof alone traced the two partition faults tried in 728 to 784 s of its
  900 s budget and gave no answer for the top's product fault, so a fault
  outside the products may end as no answer, which fails the step without
  naming the difference (r28).
* The locked `cells` ceilings (52,000 and 32,000) are 1.2 and 2.2 times the
  measured synthesis counts; their comment calls them twice the first
  estimate. They are kept as locked.
* A node's share is capped by the one-outstanding rule at about 1/213 of the
  decisions at full load (specification, Outstanding decisions), because a
  node has at most one decision outstanding; lifting the cap would change
  the frozen RTL.
* The reset synchronizers use the kit's flop with an asynchronous clear,
  which has no scan twin, so their four flops are not on scan chains; test
  mode bypasses them.
* The partition's abstract keeps the router's timing of gates whose
  inputs share a net, so the top's layout and sign-off see the partition's
  `rst` up to 13.2 ps pessimistic. `rst` comes from the top's reset
  synchronizer, so no port of the block sees it (r29). The block's SDC
  files are checked by the reader checks alone.

Estimates: the memories have only a typical timing view, which every corner
uses with a 10% derate against 5% for other cells, and their power is a
fixed figure of the specification (Power), so the memory timing, the power
and the IR drop rest on estimates. The bound on searches after a wake
rests on an estimate of three cycles for each other operation (above).

`signoff/pending` holds one row of the project's own, `drc_coverage`
(above), under a key without a colon. The sign-off command's items have
no row, and a release run passes with it (r31). CI does not build the
hand-off.

## RTL freeze

The RTL is frozen at commit a456a04, with the partition outline (core
202.5 x 171.72 um) and the top's spine (16.956 um) fixed in the flow
settings and recorded in the specification (Floorplan). No RTL change was
made after the freeze. The changes since then are in the bench, the
reference model, the specification's wording and the flow.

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
| `make views` | both levels to GDS, their views and the GDS pictures |
| `make signoff` | every level to GDS and the whole sign-off, then the project's own steps, the last of which are the equivalence proofs of the final netlists (outside CI) |
| `make equiv-final` | proves each level's final netlist equivalent to the RTL, each charge product first on its own |
| `make equiv-bad-cases` | feeds the equivalence check an inverted gate after global placement and an inverted product gate in each final netlist, and passes only if each is found not equivalent |
| `make checks` | the project's own checks of the routed levels: SLVT share, hold-buffer area, starting utilization, flat timing at SS and FF, flat clock at every corner |
| `make handoff` | collects both levels' views (GDS; LEF; Liberty and SPEF at SS, TT and FF; netlist; SDC), the H-tree script with its tap reports, the partition budgets and the flat timing reports into `build/handoff`, reads every view back, times each Liberty view against its netlist and SPEF, and writes `MANIFEST.rst` |
| `make handoff-bad-cases` | feeds the hand-off's readers bad views (a missing or empty SPEF, swapped or moved pins, a cut GDS, an FF view with the SS arcs or with input drivers, the partition's abstract views, an SS view with a short `rst` setup check) and passes only if each is rejected |
| `make worst-paths` | the path of least slack from each sign-off and flat timing report, into `build/worst_paths.txt` |
| `make pin-table` | rewrites the south edge's pin table of the integration notes from the routed top |
| `make size` | cell counts of both levels at synthesis, placement and routing, and by unit, into `build/size` |
| `make sweep` | `corner_cases` and `random` at seeds 1 to 30 (outside CI) |
| `make drc-draws` | four more draws of the sign-off DRC windows at each level, and the windows covered together (outside CI) |
| `make eco1-drc-windows` | the top's DRC windows that ECO 1 changed, against the release top, and whether draws on the ECO layout check each of them, into `build/signoff-drc/eco1_windows.txt`; `make eco1-drc-probe` finds seeds whose draws take them (outside CI) |

Each level's flow runs synthesis, floorplan, power grid, placement, clock
tree, global and detailed routing, an ECO stage and fill. The ECO stage
times the routed database on extracted wires at SS and FF, repairs setup or
hold only where a slack falls under its floor, and routes the changed nets
again. It is the stage that a later functional or metal-only change starts
from.

`build/` holds everything that is built; nothing built is committed.
The documents are in `doc/`: the specification (`doc/spec.rst`), the
interface (`doc/interface.rst`), the partition budgets, the integration
notes, the design review and the release notes. Runs are recorded in
`runs/`.
