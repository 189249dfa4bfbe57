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

The picture is the routed top of run r04: the four partitions as abstracts
in a 2 x 2 array, the spine of top logic between them, and the pins on the
south edge.

## Targets and results

Each figure names the run that made it (records in `runs/`). Bench figures
come from the sign-off command's bench check on commit c7163c5. Layout
figures come from the flow's own timer during development of the flow in
the commits after 27b0897, except those marked sign-off, which come from
the sign-off command's timing checks on the routed partition (r06). Nothing here is
signed off yet: no level has reached SIGNOFF PASS.

| target | limit | measured | run |
|---|---|---|---|
| throughput, all queues backlogged | 666.6 decisions a kilocycle | 1,000.0 | bench `+test=workload` |
| completion to decision, no contention | 18 cycles | within 18, checked | bench `+test=corner_cases` (case 3) |
| setup at SS, 0.63 V, 100 C, 5% OCV | met | partition +46.0 ps routed (sign-off slack check); top +45.8 ps after detailed routing (flow timer) | r06, r04 |
| hold at SS and FF | met | partition +19.9 / +5.05 ps routed (sign-off); top +20.6 / +5.0 ps (flow timer) | r06, r04 |
| port budgets (completions 560 ps, doorbells 615 ps, decisions 505 ps, register port 4 ns) | in the constraints, from the mean clock | constrained; early sign-off passes at both levels | CI |
| partition budgets | written and used | 50% of the period at each side of a station | `doc/budgets.rst` |
| flat timing with extracted parasitics | met at SS and FF | not run | open |
| SLVT share | at most 35% of cells | partition 11.4% routed | r06 |
| H-tree tap arrivals | within 15 ps | 2.2 / 2.0 / 1.9 ps at SS / TT / FF | r04 |
| clock insertion | at most 600 ps | top registers 398 to 459 ps at SS; partition 263.8 ps below its pin (sign-off); not measured flat | r04, r06 |
| clock skew across the hierarchy | at most 100 ps | top registers 61 ps; partition 42.4 ps (sign-off); not measured flat | r04, r06 |
| hold buffers | under 10% of cell area | partition 7.7% routed | r06 |
| starting utilization | 52% | partition 52.0%, top spine 51.9% | r05, r02 |
| plain channels | at most 12 um | 10.03 um | r04, floorplan check |
| outline | about 1.2:1 | 440.5 x 369.9 um (1.19:1) | r04 |
| static IR drop | 2.5% per rail (partition 1.0%, top 1.5%) | not run | open |
| cells | partition 26,000, top 16,000 (planned) | partition 43,239, top 14,930 at synthesis | r03 |
| mutants | 85% of 30 drawn, 70% of 20 in control logic | 66.7% (20 of 30) and the control draw passed | CI, signoff/pending |
| sign-off | SIGNOFF PASS at every level | lock, design and bench pass; no whole run yet | CI |

## Status

The RTL of both levels is complete at full size, and the testbench passes
all nine runs. Both levels have been placed at 893 MHz within the target.
The partition is routed with its GDS and views, and passes the sign-off
command's slack, electrical and clock checks. The top has been routed on an
early partition abstract. The RTL is not frozen and the outline is not fixed yet.

Open, with the reason:

* The top on the routed partition's views, the GDS merge and a whole
  sign-off run of each level (`make signoff`). Not reached in the first
  session.
* Flat timing across both levels at SS and FF, flat insertion and skew, and
  static IR drop. They need the routed partition.
* The cell count misses the plan by 57% and the rule calls for a trial at
  the next node fanout, which was not run (r03).
* A node's share is capped by the one-outstanding rule at about 1/213 of the
  decisions at full load (specification, Outstanding decisions), so a node
  whose weight asks for more is served at the cap (review case S2).
* The locked `cells` limits are twice the planned counts, and the size
  check allows 1.5 times a limit, so they bound the design at three times
  the plan rather than at the plan. They are kept as locked.
* The reset synchronizers use the kit's flop with an asynchronous clear,
  which has no scan twin, so their four flops are not on scan chains; test
  mode bypasses them.
* The testbench catches 20 of 30 drawn mutants, below the bar of 85%.
  The survivors (listed in `signoff/pending`) need better tests.
* Coverage is not yet measured in CI (it starts at RTL freeze).
* Items of the project's own checks that fail are listed in
  `signoff/pending` under keys without a colon; CI runs them and reports
  them as listed misses.

## Using the repository

You need the tools listed in `tools/README.rst` (synthesis, place and
route, simulation and equivalence), OpenROAD, KLayout, Verilator, Python 3,
the ASAP7 platform under `$FLOW_HOME`, and the sign-off command `signoff`,
which is the project's sign-off.

| command | what it does |
|---|---|
| `bash .ci/run` | the test command: bench, design and mutant checks, the partition flow through global placement with equivalence, scan shift, early sign-off at both levels, the top through placement and the floorplan checks (about 36 minutes on 15 cores, with an empty HOME) |
| `make part` | partition from synthesis to placement, reports and abstract |
| `make top` | top from synthesis to placement against the partition abstract |
| `make signoff` | every level to GDS and the whole sign-off (outside CI) |

`build/` holds everything that is built; nothing built is committed.
The documents are in `doc/`: the specification (`doc/spec.rst`), the
interface (`doc/interface.rst`), the partition budgets, the integration
notes and the design review. Runs are recorded in `runs/`.
