# Menkent-TXS

Menkent-TXS is the transmit scheduler of a DPU's 400 Gb/s host egress. It
serves 16,384 send queues with weighted fair queuing in virtual time, in an
8-ary tree, and gives the transmit DMA up to one decision per cycle at
893 MHz in ASAP7. The block is a top level, `txs_top`, holding the root,
the virtual clock, the completion path with its in-flight table and the
register port, and four instances of one hardened partition, `txs_part`,
each holding a 4,096-queue subtree in eleven SRAM macros and two levels of
flop-held nodes.

![Routed top](runs/images/top_routed.png)

The picture is the routed top of run r08: the four partitions as abstracts
in a 2 x 2 array (the east ones mirrored), the spine of top logic between
them, and the pins on the south edge.

## Targets and results

Each figure names the run that made it (records in `runs/`). Sign-off
figures come from the sign-off command on commit f3c2340 and later (the
whole runs of r07 and r08, and the top's timing checks after its grid
change); flat figures come from the project's own checks (`make checks`),
and flow figures from the flow's own timer. No level has reached SIGNOFF
PASS yet, so nothing is signed off.

| target | limit | measured | run |
|---|---|---|---|
| throughput, all queues backlogged | 666.6 decisions a kilocycle | 1,000.0 | bench `+test=workload`, sign-off bench check |
| completion to decision, no contention | 18 cycles | 16 at most, checked | bench `+test=corner_cases` (case 3) |
| setup at SS, 0.63 V, 100 C, 5% OCV | met | partition +49.4 ps, top +38.6 ps (sign-off); flat +29.8 ps | r07, r08 |
| hold at SS and FF | met | partition +7.6 ps, top +2.0 ps at FF (sign-off); flat +2.2 ps at FF, +17.8 ps at SS | r07, r08 |
| port budgets (completions 560 ps, doorbells 615 ps, decisions 505 ps, register port 4 ns) | in the constraints, from the mean clock | sdc, constrained and exceptions pass at both levels (sign-off) | r07, r08 |
| partition budgets | written and used | 50% of the period at each side of a station | `doc/budgets.rst` |
| flat timing with extracted parasitics | met at SS and FF | met: 0 unannotated nets, setup +29.8 ps at SS, hold +2.2 ps at FF | r08, `make checks` |
| SLVT share | at most 35% of cells | partition 11.7%, top 18.9% | `make checks` |
| H-tree tap arrivals | within 15 ps | 14.4 / 14.2 / 14.3 ps flat at SS / TT / FF, taken at each partition's first clock cell (0.4 ps at the pins) | r08 |
| clock insertion | at most 600 ps | 424.7 ps flat at SS | r08 |
| clock skew across the hierarchy | at most 100 ps | 56.1 ps flat at SS over every register and SRAM clock pin | r08 |
| hold buffers | under 10% of cell area | partition 7.3%, top 9.6% | `make checks` |
| starting utilization | 52% | partition 52.0%, top spine 51.2% | `make checks` |
| plain channels | at most 12 um | 10.0 um channel, 6.0 um margins | floorplan check |
| outline | about 1.2:1, fixed at RTL freeze | 440.484 x 369.9 um (1.19:1), partition 204.66 x 173.88 um | `doc/spec.rst` |
| static IR drop | 2.5% per rail (partition 1.0%, top 1.5%) | partition 0.83%, top 1.09% on VDD and 0.45% on VSS (sign-off; 2.13% on VSS before the M8 straps were doubled) | r07, r08 |
| cells | partition 26,000, top 16,000 (planned) | partition 43,225, top 14,930 at synthesis; fanout 4 tried and rejected | r03, r09 |
| mutants | 85% of 30 drawn, 70% of 20 in control logic | top draw 26 of 30 (86.7%) and 17 of 20 (85%); partition draw 29 of 30 (96.7%) and 18 of 20 (90%) | sign-off mutants check |
| coverage | 90% of lines and branches | top 98.7% lines, 96.9% branches; partition passes | sign-off coverage check |
| sign-off | SIGNOFF PASS at every level | partition SIGNOFF OPEN, 26 checks pass and only the mutant bars are open; top's whole run failed DRC, LVS and IR; LVS and IR pass after the fixes, DRC still fails on M6.W.2 at the power grid's via stacks | r10 |

## Status

The RTL of both levels is complete at full size and frozen at commit
a456a04, its last change (see RTL freeze below). Both levels are routed to GDS, the
partition's GDS is merged into the top's, and make builds the hand-off views.
Flat timing across both levels meets setup and hold at SS and FF, with the
clock inside every limit.

CI proves the partition's netlist after global placement, with its scan
chains stitched and held off, equivalent to the RTL in about 30 s. The proof
lets any value pass where the RTL leaves one open (the read past the end of
the six-entry follow queue, and default arms of choices), so it says nothing
of those places. A netlist with one inverted gate is still found not
equivalent (`tests/cases/equiv_bad.sh`). `tools/README.rst` gives the
settings. The sign-off command's own equiv and rtl checks pass at both
levels.

Open, with the reason:

* The partition's mutant survivors are 3 and 96, which only add reads of
  the queue-tag SRAM or the group-tag file whose data no stage uses, and 94
  (node 35 never woken by its wake time), which has no test yet. Both of the
  partition's mutant bars pass (29 of 30 and 18 of 20), and the top's draw
  stays at 26 of 30 and 17 of 20.
* The top's whole run found the east partitions out of place in the GDS,
  which also gave the DRC errors in the spine. The GDS merge now places every
  mirrored block from the DEF, and LVS passes on the new GDS. The top's DRC
  still finds 2,305 markers of M6.W.2 on the M6 landings of the stacked vias
  from the spine's M5 straps to the M8 straps (r10), not yet fixed.
* The `levels` check of the top needs a partition run that passes or is
  open. The partition's last whole run (r10) predates the bench that passes
  its mutant bars and has not been repeated.
* Hold at FF is thin at the top (+2.0 ps by sign-off), and the flat tap spread
  (14.4 ps) is near its limit, because it includes each partition's own wire
  to its first clock cell.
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
| `make top` | top from synthesis to placement against the partition abstract |
| `make signoff` | every level to GDS and the whole sign-off (outside CI) |
| `make checks` | the project's own checks of the routed levels: SLVT share, hold-buffer area, starting utilization, flat timing at SS and FF, flat clock at every corner |

`build/` holds everything that is built; nothing built is committed.
The documents are in `doc/`: the specification (`doc/spec.rst`), the
interface (`doc/interface.rst`), the partition budgets, the integration
notes and the design review. Runs are recorded in `runs/`.
