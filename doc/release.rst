Menkent-TXS releases
====================

Menkent-TXS is the transmit scheduler of a 400 Gb/s host egress. It serves
16,384 send queues with weighted fair queuing in virtual time, in an 8-ary
tree of 256 nodes, and gives the transmit DMA up to one decision per cycle
at 893 MHz in ASAP7. You take it as one hard block, ``txs_top``, with four
instances of the hardened partition ``txs_part`` and 46 memory macros
inside.

What a release holds
--------------------

Nothing built is kept in the repository. From a clean checkout of a release you rebuild
everything with two commands:

.. code-block:: text

   make signoff      # both levels to GDS, the sign-off command at each level,
                     # scan shift, the four-state reset test, the register
                     # test, the own checks, the equivalence proofs, the
                     # abstract comparison and the power breakdown
   make handoff      # the hand-off views, the H-tree script and its reports,
                     # the budgets and the flat timing reports, with a manifest

``make handoff`` puts every view in ``build/handoff`` and writes
``MANIFEST.rst`` there with each file's checksum and the commit it came
from. The integration notes (Hand-off) tell what each view is for and what
it passed.

.. list-table::
   :header-rows: 1

   * - view
     - partition
     - top
   * - GDS
     - routed, memories as empty cells
     - assembled, the four partitions merged
   * - LEF
     - abstract
     - abstract
   * - Liberty
     - SS, TT and FF, one session each
     - SS, TT and FF
   * - netlist, SDC
     - final
     - final
   * - SPEF
     - SS, TT and FF
     - SS, TT and FF

Rebuilding an older release
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each release stays buildable from its tag, in a clone and a build folder
of its own. Release 1.2's ECO reads views that only the top's own make call
writes, so build it in this order:

.. code-block:: text

   git clone <repository> txs-1.2 && cd txs-1.2 && git checkout v1.2
   make part-gds
   make views && make gds-top && make eco1-gds

The GDS files then equal those of release 1.2's release run r36 to the
byte: 3bfff85a (partition), e650a9ed (frozen top) and 1f67dbe6 (ECO top,
the released top), by SHA-256 (run r37). ``make signoff`` on the same
checkout rebuilds and signs off everything as r36 did. Releases 1.0 and
1.1 build with ``make signoff`` from their tags ``v1.0`` and ``v1.1``.

Release 2.3
-----------

Release 2.3 mends a hang that the doorbell-pair repair of release 2.2
brought in. The block keeps the clock, corners, outline, pins, pin order
and targets of 2.2, so that you can take it in the place of 2.2 with no
change on your side. Both levels are a new netlist and a new layout, not an
ECO, so no ECO script or patch comes with it.

Release 2.3 is commit 7610576, tagged ``v2.3``. Its release run, r52,
built both levels from a clean checkout of 108a127 with an empty build
folder and an empty HOME. ``make signoff SIGNOFF_FLAGS=--release`` gave
SIGNOFF PASS for ``txs_part`` (30 checks). The top's sign-off failed its
static drop, 1.95% on ``VDD`` against 1.5%, at a cluster of clock buffers
at the spine's foot. 7610576 makes the spine's M5 straps twice as dense and
leaves every input of the partition as it was, so in the same build only
the top was laid out again. Its sign-off gave SIGNOFF PASS (31 checks), and
the scan shift, the reset simulation, the register test, the race test,
``make checks``, both equivalence proofs, the abstract comparison and the
power breakdown passed. ``make handoff`` collected the views with every
reader passing. CI passed 24 of 24 steps on 7610576.

Defect of release 2.2
~~~~~~~~~~~~~~~~~~~~~

The defect is row D9 of the design review. With release 2.2 you avoid it as
the last column says.

.. list-table::
   :header-rows: 1

   * - defect
     - what you see with release 2.2
     - how to avoid it with release 2.2
   * - D9
     - a weight write below a node that waits for its slot while two
       doorbells for that node are taken in one cycle hangs the partition:
       ``reg_ack`` never rises, no decision of the node is loaded, and
       once the doorbell queues fill, ``db0_ready`` and ``db1_ready`` stay
       0 until a core reset
     - never offer doorbells for one node on both lanes in one cycle, or
       write no QUEUE_WEIGHT, GROUP_WEIGHT or NODE_WEIGHT register while
       doorbells are offered

Changes since 2.2
~~~~~~~~~~~~~~~~~

* Issue. The second doorbell of a same-node pair goes ahead of every
  operation but a follow-on read as soon as its memories are free, and a
  register access that has waited long enough to go ahead of the others
  does not take the pipeline alone while it waits for a node whose claim is
  handed over (specification, Completion path).
* Layout flow. The partition's flow gives ``scan_en`` and ``test_mode`` an
  input delay of 310 ps, the top's share, so that the top's path from its
  own port through the partition meets the period that the flow gives it
  (partition budgets, Scan pins). Sign-off holds both by case analysis, so
  this shapes only the partition's scan enable tree.
* Bench. ``+test=pair_claims`` (also the last case of
  ``+test=doorbell_pairs``) fails on release 2.2's RTL, and the fault
  ``d9_pair_claim_blocked`` puts the defect back.
* ``make signoff`` holds each sign-off run to 8 cores (``SIGNOFF_JOBS``),
  since the faults check builds one bench for each fault at once.

Figures
~~~~~~~

The figures are the sign-off's of r52 and ``make checks``, against release
2.2's of r50.

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.2 (r50)
     - release 2.3 (r52)
     - limit or goal
   * - partition power, workload at TT
     - 65.17 mW
     - 65.27 mW
     - at most 67.2 mW
   * - block power, workload at TT
     - 277.82 mW
     - 278.39 mW
     - at most 284.8 mW
   * - setup at SS, partition and top
     - +46.4, +48.5 ps
     - +41.6, +64.3 ps
     - met
   * - hold at FF, partition and top
     - +6.5, +10.1 ps
     - +6.8, +13.1 ps
     - met
   * - flat setup at SS, hold at FF
     - +36.4, +7.4 ps
     - +32.2, +8.0 ps
     - met
   * - tap spread, insertion and skew, flat at SS
     - 8.5, 432.3, 67.2 ps
     - 11.8, 415.6, 52.6 ps
     - 15, 600, 100 ps
   * - static drop on VDD, partition and top grid
     - 0.83%, 1.34%
     - 0.83%, 1.34%
     - 1.0%, 1.5%
   * - SLVT share, partition and top
     - 15.2%, 19.8%
     - 16.0%, 19.8%
     - at most 35%
   * - hold buffers, partition and top
     - 2.6%, 4.6% of cell area
     - 2.7%, 5.2%
     - under 10%
   * - cells at synthesis, partition and top
     - 44,469, 14,913
     - 44,601, 14,962
     - 52,000, 32,000
   * - flops on the scan chains, block
     - 59,319 of 59,325
     - 59,319 of 59,325
     - all but the reset synchronizers

What was run
~~~~~~~~~~~~

* The release run r52 (``runs/r52_release.rst``,
  ``runs/r52_worst_paths.txt``).
* The defect on release 2.2's RTL, the mend, the test, the budgets measured
  again, the layouts and the record runs (r51).
* CI (``bash .ci/run``): 24 of 24 steps on 7610576 from a fresh clone with
  an empty HOME, in 27 minutes beside the release run.

What was not run
~~~~~~~~~~~~~~~~

* DRC on the windows that no draw took (``signoff/pending``, row
  ``drc_coverage``).
* The streams of ``+test=pair_claims`` without the scoreboard, and a
  starved refresh against a handed claim, which the design never gives.
* The race test gives delays to the register port's flops only, with the
  core idle. Its synchronizers stay without delays, and ``reg_rst_n`` is
  not raced.
* Timing of the memories at any corner but the typical one, and their
  power, which are estimates as before.

Known limitations
~~~~~~~~~~~~~~~~~

* The limitations of release 2.2 below stand.

Release 2.2
-----------

Release 2.2 mends two defects that the port repairs of release 2.1 brought
in, and puts the three port flops that 2.1 had taken off the scan chains
back on them. The block keeps the clock, corners, outline, pins, pin order
and targets of 2.1, so that you can take it in the place of 2.1 with no
change on your side. Inside, the partition has one more input, ``db_pair``,
placed after every pin of release 1.2, which keep their places
(``make abstract-compare`` names it as added). Both levels are a new
netlist and a new layout.

Release 2.2 is commit db675db, tagged ``v2.2``. Its release run, r50,
built both levels from a clean checkout of 2c210f1 with an empty build
folder and an empty HOME. ``make signoff SIGNOFF_FLAGS=--release`` gave
SIGNOFF PASS for ``txs_part`` (30 checks) and ``txs_top`` (31), and the scan
shift, the reset simulation, the register test, the race test, ``make
checks``, the abstract comparison and the power breakdown passed, as did the
equivalence proof of the top's final netlist. The partition's proof stopped
at its charge products, whose table named bits of the operation word that
the new ``keep`` bit had moved up one place. db675db corrects only that
table (``flow/check/products.tsv``), and ``make part-equiv-final`` on
db675db in the same build proved the partition's final netlist against the
RTL. ``make handoff`` collected the views with every reader passing. CI
passed 24 of 24 steps on 2c210f1.

Defects of release 2.1
~~~~~~~~~~~~~~~~~~~~~~

Each is a row of the design review (D6 to D8). With release 2.1 you avoid
them as the last column says.

.. list-table::
   :header-rows: 1

   * - defect
     - what you see with release 2.1
     - how to avoid it with release 2.1
   * - D6
     - two doorbells taken in one cycle for one node: two set doorbells on
       an idle queue give a second decision after the first's empty
       completion, a set and a stop give a decision for a queue whose flag
       reads clear, and two queues of one node can give a zero-byte
       decision
     - never offer doorbells for one node on both lanes in one cycle
   * - D7
     - with ``rst_n`` falling within the setup time of the ``reg_clk`` edge
       that acknowledges an access, the next access can be acknowledged
       with the repeated access's data, and is itself never performed
     - assert ``rst_n`` only while no register access is in flight, that
       is with ``reg_req`` and ``reg_ack`` both low
   * - D8
     - ``dec_valid``, ``db0_ready`` and ``db1_ready`` are on no scan chain,
       so the scan shift does not cover them
     - none; the three flops are left out of the scan test

Changes since 2.1
~~~~~~~~~~~~~~~~~

* Doorbells. The top marks lane 0's doorbell when lane 1's, taken in the
  same cycle, is for the same node (``db_pair``). The partition applies the
  two without a search of the node between them, so they give the outcome
  of the Meeting requests table (specification, Completion path; interface,
  Doorbell word).
* Register port. Only ``reg_ack`` takes the core reset through logic, and
  the port's other flops follow it, so the port cannot disagree with itself
  when ``rst_n`` falls close to a ``reg_clk`` edge. An access acknowledged at
  that edge was completed before the reset, and init then restores the
  weights as it does after every core reset (interface, Resets; integration
  notes, Resets).
* Scan. ``dec_valid``, ``db0_ready`` and ``db1_ready`` shift on the chains
  behind a scan multiplexer, with their clear held off in test mode. Only
  the reset synchronizers' stages, which test mode bypasses, are off the
  chains (specification, Clocks and modes). The top's chains are 3 flops
  longer.
* Bench. ``+test=doorbell_pairs`` (also the last case of ``+test=ports``)
  and ``tests/reg_race/run.sh``, which gives each flop of the register port
  its own delay, fail on release 2.1's RTL. The faults ``d6`` and ``d7`` put
  the defects back, and the scan shift test now counts the flops on the
  chains against the netlists.

Figures
~~~~~~~

The figures are the sign-off's of r50 and ``make checks``, against release
2.1's of r48.

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.1 (r48)
     - release 2.2 (r50)
     - limit or goal
   * - partition power, workload at TT
     - 65.37 mW
     - 65.17 mW
     - at most 67.2 mW
   * - block power, workload at TT
     - 278.68 mW
     - 277.82 mW
     - at most 284.8 mW
   * - setup at SS, partition and top
     - +38.1, +50.9 ps
     - +46.4, +48.5 ps
     - met
   * - hold at FF, partition and top
     - +9.0, +9.8 ps
     - +6.5, +10.1 ps
     - met
   * - flat setup at SS, hold at FF
     - +28.6, +9.2 ps
     - +36.4, +7.4 ps
     - met
   * - tap spread, insertion and skew, flat at SS
     - 13.5, 452.8, 84.0 ps
     - 8.5, 432.3, 67.2 ps
     - 15, 600, 100 ps
   * - static drop on VDD, partition and top grid
     - 0.83%, 1.38%
     - 0.83%, 1.34%
     - 1.0%, 1.5%
   * - SLVT share, partition and top
     - 13.4%, 24.8%
     - 15.2%, 19.8%
     - at most 35%
   * - hold buffers, partition and top
     - 1.8%, 5.3% of cell area
     - 2.6%, 4.6%
     - under 10%
   * - cells at synthesis, partition and top
     - 44,491, 14,866
     - 44,469, 14,913
     - 52,000, 32,000
   * - flops on the scan chains, block
     - 59,219 of 59,228
     - 59,319 of 59,325
     - all but the reset synchronizers

The partition's hold at FF is 2.5 ps lower than release 2.1's and is set by
a path inside the partition. Flat timing of the block with the four
partitions gives +7.4 ps there.

What was run
~~~~~~~~~~~~

* The release run r50 (``runs/r50_release.rst``,
  ``runs/r50_worst_paths.txt``).
* The defects on release 2.1's RTL, the mends, the tests, the layouts, the
  budgets measured again and the record runs (r49).
* CI (``bash .ci/run``): 24 of 24 steps on 2c210f1 from a fresh clone with an
  empty HOME.

What was not run
~~~~~~~~~~~~~~~~

* DRC on the windows that no draw took (``signoff/pending``, row
  ``drc_coverage``).
* The race test gives delays to the register port's flops only, with the
  core idle. Its synchronizers stay without delays, and ``reg_rst_n`` is
  not raced.
* Timing of the memories at any corner but the typical one, and their
  power, which are estimates as before.

Known limitations
~~~~~~~~~~~~~~~~~

* The sign-off lists ``reg_ack`` under scheme other, as not verified,
  because the one flop that decides whether an access ended before a core
  reset cannot be a two-stage synchronizer. The race test covers it.
  ``dec_valid``, ``db0_ready`` and ``db1_ready`` stay under scheme other as
  in release 2.1, because the raw reset reaches their clear through the
  core reset synchronizer by design.
* The limitations of release 2.1 below stand, but for the two that this
  release mends (the register port's reset crossing and the port flops off
  the chains).

Release 2.1
-----------

Release 2.1 mends five defects that release 2.0 showed at its ports, at
the same clock, corners, outline, pins and targets, so that you can take it
in the place of 2.0 with no change on your side. It keeps the abstract of
releases 1.2 and 2.0 (``make abstract-compare``). Both levels are a new
netlist and a new layout.

Release 2.1 is commit 472ecc8, tagged ``v2.1``. Its release run, r48,
built both levels from a clean checkout with an empty build folder and an
empty HOME. One ``make signoff SIGNOFF_FLAGS=--release`` gave SIGNOFF PASS
for ``txs_part`` (30 checks) and ``txs_top`` (31), and the
scan shift, the reset simulation, the register test, ``make checks``, the
equivalence proofs, the abstract comparison and the power breakdown all
passed. ``make handoff`` collected the views with every reader passing.
CI passed 22 of 22 steps on 472ecc8.

Defects of release 2.0
~~~~~~~~~~~~~~~~~~~~~~

Each is a row of the design review (D1 to D5). With release 2.0 you avoid
them as the last column says.

.. list-table::
   :header-rows: 1

   * - defect
     - what you see with release 2.0
     - how to avoid it with release 2.0
   * - D1
     - doorbells to one node every 12 cycles or faster, for queues already
       backlogged or toggled, keep the node from being decided
     - ring a queue that is already backlogged no more than once every 16
       cycles a node
   * - D2
     - ``db1_ready`` stays low while lane 0 keeps a busy partition's queue
       full
     - once lane 1 has waited, hold lane 0's valid low until lane 1's
       doorbell is taken
   * - D3
     - a decision and two doorbells transfer at the first two ``clk``
       edges after ``rst_n`` falls
     - hold ``dec_ready`` and the doorbell valids low for two ``clk``
       cycles before you assert ``rst_n``
   * - D4
     - a weight write pending when ``rst_n`` falls is acknowledged and
       then undone by the init walk
     - after a core reset, repeat each write whose ``reg_ack`` rose after
       ``rst_n`` fell
   * - D5
     - a copy of a completion sent while the node's next decision waits
       at the port is charged again
     - never send a completion twice

Changes since 2.0
~~~~~~~~~~~~~~~~~

* Partition. A doorbell, or a weight write below a node, waits two cycles
  after an operation leaves its node ready or stale, so that levels A and B
  and the refresh logic see the node first (specification, Completion
  path).
* Doorbell lanes. With room for one more doorbell only, the lanes get it in
  turn (interface, Doorbell word).
* Resets. ``dec_valid``, ``db0_ready`` and ``db1_ready`` clear as soon as
  ``rst_n`` is asserted. They are off the scan chains, like the reset
  synchronizers. A new synchronizer shows the register port the core
  reset, and an access whose ``reg_ack`` had not risen at a core reset is
  performed again after init (interface, Resets).
* Completions. A decision is outstanding from its transfer at the port
  (specification, Completion path).
* Documents. The DMA's budget is 360 cycles from a measurement (r46), and
  the interface gives the doorbell bound (1,100 cycles), the uncounted
  completions and the epoch after back-to-back resets in edges, the
  register access's wait (about 24 cycles) and seventeen other points that
  it left open.
* Layout. The top's global route keeps the signals out of the H-tree's
  gcells, which kept its wide M7 wire straight (r45).
* Bench. ``+test=ports`` runs five directed cases, one per defect, each of
  which fails on release 2.0's RTL. The faults ``d1`` to ``d5`` put the
  defects back, and the sign-off catches each.
* Probes. ``tests/cases/doorbell_latency_probe.sh`` and
  ``tests/cases/port_review_hold.sh`` run in CI with their bad cases, and
  three more probes of review r47 run outside it.

Figures
~~~~~~~

The figures are the sign-off's of r48 and ``make checks``, against release
2.0's of r44.

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.0 (r44)
     - release 2.1 (r48)
     - limit or goal
   * - partition power, workload at TT
     - 64.69 mW
     - 65.37 mW
     - at most 67.2 mW
   * - block power, workload at TT
     - 275.48 mW
     - 278.68 mW
     - at most 284.8 mW
   * - workload length (``workload_ns``)
     - 62,778 ns
     - 52,408 ns
     -
   * - setup at SS, partition and top
     - +38.8, +58.4 ps
     - +38.1, +50.9 ps
     - met
   * - hold at FF, partition and top
     - +8.5, +13.9 ps
     - +9.0, +9.8 ps
     - met
   * - flat setup at SS, hold at FF
     - +31.5, +8.5 ps
     - +28.6, +9.2 ps
     - met
   * - tap spread, insertion and skew, flat at SS
     - 11.0, 428.8, 55.2 ps
     - 13.5, 452.8, 84.0 ps
     - 15, 600, 100 ps
   * - static drop on VDD, partition and top grid
     - 0.83%, 1.33%
     - 0.83%, 1.38%
     - 1.0%, 1.5%
   * - SLVT share, partition and top
     - 13.4%, 16.7%
     - 13.4%, 24.8%
     - at most 35%
   * - hold buffers, partition and top
     - 2.1%, 4.0% of cell area
     - 1.8%, 5.3%
     - under 10%
   * - cells at synthesis, partition and top
     - 43,998, 14,649
     - 44,491, 14,866
     - 52,000, 32,000

The power rose because the workload's opening phase, which rings every
queue with ``dec_ready`` low, now takes doorbells on both lanes (1,026
against 648 a kilocycle) and ends 9,260 cycles sooner. The busy phase is
then a larger share of the run. The run's energy fell from 4,061 to
3,426 nJ in a partition. The memories' 59.5 mW are unchanged, and the
partition's cells draw 5.83 mW against 5.16 mW. The skew is set by the
partition's new release registers at the root of its tree, which are the
earliest sinks (368.9 ps).

What was run
~~~~~~~~~~~~

* The release run r48 (``runs/r48_release.rst``,
  ``runs/r48_worst_paths.txt``).
* The defects on release 2.0's RTL, the mends, the faults and the layout,
  with two record runs (r45); the DMA budget and the doorbell bound (r46);
  a review of the mends with four probes (r47).
* CI (``bash .ci/run``): 22 of 22 steps on 472ecc8 from a fresh clone with an
  empty HOME.

What was not run
~~~~~~~~~~~~~~~~

* DRC on the windows that no draw took (``signoff/pending``, row
  ``drc_coverage``).
* The doorbell bound at the top under a doorbell stream and weight writes
  to one node together. It rests on the derivation.
* Gate-level or metastability runs of the raw reset's path into the
  register port (below).
* Timing of the memories at any corner but the typical one, and their
  power, which are estimates as before.

Known limitations
~~~~~~~~~~~~~~~~~

* The register port reads ``core_live``, the output of a synchronizer that
  ``rst_n`` clears at once, as data. If ``rst_n`` falls inside the setup
  window of a ``reg_clk`` edge, ``pending`` and ``reg_ack`` can resolve
  differently, and the acknowledge may then come with an access that init
  undoes. The sign-off lists this crossing as not verified.
* ``dec_valid``, ``db0_ready`` and ``db1_ready`` are off the scan chains.
* A ``DROPS`` write pending at a core reset is performed again after init
  and clears the completions counted during init, as the interface's rule
  for a pending access gives.
* Doorbells to one node are applied about once every 6.5 cycles, however
  fast they come.
* The scoreboard expects a doorbell taken just before a node's decision to
  land before that decision's empty completion, which the interface leaves
  free; one bench case avoids the order (r45).
* The limitations of release 2.0 below stand.

Release 2.0
-----------

Release 2.0 takes power out of the logic at the same clock, corners,
outline, pins and targets as release 1.2, so that you can take it in the
place of 1.2 with no change on your side. It keeps 1.2's abstract: the
partition's LEF and the top's pins, pin order, outline and partition
placement equal release 1.2's (``make abstract-compare``). It merges ECO 1
into the RTL, so the register port's fix of erratum E1 is now part of the
design, and the engine's inert ``armed`` flag is gone. Both levels are a
new netlist and a new layout.

Release 2.0 is commit 2ddb533, tagged ``v2.0``. Its release run, r44,
built both levels from a clean checkout with an empty build folder and an
empty HOME. One ``make signoff SIGNOFF_FLAGS=--release`` gave SIGNOFF PASS
for ``txs_part`` (30 checks) and ``txs_top`` (31), and the scan
shift, the reset simulation, the register test, ``make checks``, the
equivalence proofs, the abstract comparison and the power breakdown all
passed. ``make handoff`` collected the views with every reader passing.
CI passed 18 of 18 steps on 2ddb533.

Power
~~~~~

The figures are the sign-off's, on the bench's ``+test=workload`` at TT,
with ``workload_ns`` 62,778 as in release 1.2. Memory power is counted as
in release 1.2 and was not changed.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 (r36)
     - release 2.0 (r44)
     - goal
   * - partition
     - 70.76 mW
     - 64.69 mW (-8.6%)
     - at most 67.2 mW
   * - its logic (all but the memories)
     - 11.23 mW
     - 5.16 mW
     -
   * - block, each partition at its own figure
     - 299.79 mW
     - 275.48 mW (-8.1%)
     - at most 284.8 mW

The partition's flops without a clock gate fell from 5.61 to 0.24 mW, its
clock buffers from 2.97 to 1.80 mW, and its logic and repair buffers from
2.13 to 1.58 mW. The run record r44 gives every class at both levels.

Changes since 1.2
~~~~~~~~~~~~~~~~~

* Clock gates. The pipeline's stage registers load only with their stage's
  valid operation, and the node control fields, the selection's order bits,
  level-A choice and candidate register, and the partition's input
  registers load only when they must (design review, P1 to P5). The
  partition has 404 clock gates against 299, and 185 free flops against
  4,810. The candidate ports now hold their last value while
  ``cand_valid`` is low, and ``cfg_rdata`` is zero outside an acknowledge
  (specification, Partition ports), which no reader sees.
* Scan order. The partition's chains keep each clock gate's flops
  together, as the top's already did, which removed 6,300 hold buffers.
* ECO stage. It stops when its route leaves a marker, and the top's ECO
  aims its hold repair at its floor of 10 ps (r42).
* ECO 1 is merged. ``eco/``, the ECO's sign-off configuration and its
  layout stage are gone. ``tests/faults/reg_reset_disarm.patch`` puts the
  defect back, and the top's sign-off expects ``+test=reg_reset`` to catch
  it. The netlist comparison of a functional ECO stays as
  ``make eco-patch``.
* Power tools. ``make power-breakdown`` and ``make part-power-estimate``
  (an estimate after placement or the clock tree), and
  ``make abstract-compare``.

What was run
~~~~~~~~~~~~

* The release run r44, with its before-and-after table against release
  1.2, the power by class at both levels and the worst path of each timing
  report (``runs/r44_release.rst``, ``runs/r44_worst_paths.txt``).
* The power breakdown of release 1.2 and the plan (r38), the stage gating
  of the pipeline and the scan order (r39), the gating of the node,
  selection and port registers (r41), and all of them together with the
  top's ECO (r42).
* Two reviews that worked cases through every gating change, with
  four-state probes that poison each held register (r40, r43).
* Release 1.2 built again from its tag, to the same GDS (r37).
* CI (``bash .ci/run``): 18 of 18 steps on 2ddb533 from a fresh clone with
  an empty HOME.

What was not run
~~~~~~~~~~~~~~~~

* DRC on the windows that no draw took (``signoff/pending``, row
  ``drc_coverage``). The draws of earlier releases were on other layouts.
* The probes of r40 and r43 run outside CI and ``make signoff``, with one
  seed a test.
* Timing of the memories at any corner but the typical one, and their
  power, which are estimates as before.

Known limitations
~~~~~~~~~~~~~~~~~

* The memories draw 59.5 of a partition's 64.69 mW, 37.5 mW of it as
  Liberty energy on every clock edge, which gating their clocks would cut.
  Memory power was not a lever in this release.
* The clock tree above the gates is the largest logic consumer left, at
  1.31 mW a partition, and the top's own free flops draw 1.16 mW.
* The candidate ports hold their last value while ``cand_valid`` is low,
  and a partition reset can leave one cycle of read data on ``cfg_rdata``
  with ``cfg_ack`` low, inside the reset. No reader sees either.
* The finish stage's heal path is in no bench run (r40, r43).
* The limitations of release 1.2 below stand, but for ``armed``, which is
  gone.

Release 1.2
-----------

Release 1.2 is the top after its first functional ECO, which fixes the
register port's lock-up after a port reset (erratum E1 below). The RTL,
bench and flow scripts of release 1.1 are frozen, so ``make`` rebuilds
release 1.1's databases byte for byte. The ECO is a patch of a copy of the
RTL and bench (``eco/``) and a scripted stage on the frozen top's routed
database (``flow/top/eco1.tcl``). The partition is untouched, and its GDS,
abstract and views are those of release 1.1.

Release 1.2 is commit 2b1fabd, tagged ``v1.2``. Its release run, r36,
built the frozen levels and the ECO from a clean checkout with an empty
build folder and an empty HOME. One ``make signoff SIGNOFF_FLAGS=--release``
gave SIGNOFF PASS for ``txs_part`` (30 checks), ``txs_top`` (31) and
``txs_top_eco1`` (32, with its ``[frozen]`` table, its goals and the frozen
RTL as a fault). The scan shift, both reset simulations, the jittered
register test, ``make checks`` on both tops and the equivalence proofs of
every final netlist passed, and ``make handoff`` collected the ECO top's
views with every reader passing. CI (``bash .ci/run``) passed 18 of 18
steps on 2b1fabd in 25 minutes, from a fresh clone with an empty HOME.

Changes since 1.1
~~~~~~~~~~~~~~~~~

* Register port. An abort no longer disarms the register engine, so a
  request raised in any ``reg_clk`` cycle after a reset, or held through
  ``reg_rst_n``, is acknowledged within the interface's bounds (Menkent-TXS
  interface, Resets). The bench's new ``+test=reg_reset`` raises a request
  in each cycle 0 to 6 after each reset's release, and
  ``tests/reg_reset/run.sh`` repeats it with synchronizers that take an
  extra cycle at random, so that the port's flags reach the core in both
  orders (run r32). The review of the fix worked 824 cases through it
  (run r33).
* Layout. The fix is one gate, the same cell as the gate that it replaces,
  in the same site. Seven nets are rerouted with every other net held, the
  base layers are unchanged, and the sign-off figures equal release 1.1's
  (run r35). The 16 DRC windows that hold a changed shape are checked on
  the ECO layout (run r34).
* Hand-off. ``make handoff`` collects the ECO top's views.

Erratum E1 of releases 1.0 and 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The register port locks up when a request reaches it by the ``reg_clk``
edge that ends its reset, that is when ``reg_req`` rises 0 to 2
``reg_clk`` cycles after the release of ``reg_rst_n`` or is held high
through it. The port raises its ``alive`` and ``pending`` flags on that
edge, the core sees the end of the abort and the request in the same cycle,
and the register engine, which the abort had disarmed, never arms again
while the request is pending. Neither that request nor any later one is
acknowledged until a later reset clears the port. A core reset alone does
not cause it. The severity is high (design review, E1). With releases 1.0
and 1.1 you must hold ``reg_req`` low through a port reset and for three
``reg_clk`` cycles after its release.

What was run
~~~~~~~~~~~~

* The release run r36, whose record gives each check's figures and a table
  of the ECO top against release 1.1's (``runs/r36_release.rst``,
  ``runs/r36_worst_paths.txt``).
* The bench's ``reg_reset`` test on the frozen RTL (18 misses) and on the
  patched copy, the jittered-synchronizer script on both, and the ECO
  configuration's coverage, mutants and faults (run r32).
* A review of the fix over 824 probe cases (run r33).
* The ECO's layout stage and a whole sign-off of it before the release
  (run r35).
* The comparison of the release and ECO GDS window by window, and DRC draws
  on the ECO layout for the windows that changed (run r34).

What was not run
~~~~~~~~~~~~~~~~

* DRC on the windows that no draw took. Every window of the ECO top that
  holds a changed shape was checked on its layout, but 319 of its 1,665
  windows are in no draw on either layout, and the partition's 89 over its
  memories are unchanged from release 1.1 (``signoff/pending``, row
  ``drc_coverage``).
* The sign-off bench sees the port's two flags reach the core together.
  The other orders ran only in ``tests/reg_reset/run.sh``.
* Timing of the memories at any corner but the typical one, and their
  power, which are estimates as in release 1.1.

Known limitations
~~~~~~~~~~~~~~~~~

* ``armed`` is now set by the core reset and never cleared, so the flag and
  its term in the engine's start are inert. The flop stays, because
  removing it would take a scan flop out of the frozen netlist and its
  clock tree. A later RTL revision can remove it.
* A core reset can cut ``done`` shorter than a ``reg_clk`` cycle. The port
  then keeps its request and the core serves it again after init, which is
  harmless for reads and weight writes, but a repeated write to ``DROPS``
  would clear the drops counted during init (reasoned, not probed).
* The port's hold registers load while ``reg_req`` is high during a port
  reset. This is safe because a ``reg_clk`` period is longer than the about
  three ``clk`` cycles in which the core can still start the old request.
* The limitations of release 1.1 below stand, since the frozen levels are
  the same.

Release 1.1
-----------

Release 1.1 is commit 2b3774a, tagged ``v1.1``. Its release run, r31,
rebuilt both levels from a clean checkout of that commit and signed them
off under the release bars. The RTL, the outline, the floorplan and the pin
order are those of release 1.0, and the layouts are the same to the byte,
so every layout figure of release 1.0 stands.

Changes since 1.0
~~~~~~~~~~~~~~~~~

* Timing views. The hand-off Liberty views are written with the inputs of
  a gate that one net drives timed one at a time, as the kit's tables and
  the sign-off timer take them. They agree with their netlists and SPEF
  within 0.95 ps (partition) and 1.37 ps (block) at every port and corner,
  where the views of 1.0 were up to 13.2 ps pessimistic at the reset
  inputs and ``reg_req`` (run r29). The integration notes give each view's
  known difference.
* Equivalence. ``make signoff`` now ends with a proof of each level's final
  netlist against the RTL, each charge product first on its own, in under
  a minute; a final netlist with one product gate inverted is rejected
  (run r28).
* Testbench. The top's runs are shorter where they waited or repeated a
  check, corner 11 of ``corner_cases`` puts a stop and a set doorbell for
  one queue in one cycle while its node is offered, and a fault that skips
  the restart there is caught. The scoreboard accepts a kept start tag
  only where the specification's restart gives it, and both simulators see
  the decisions and doorbells of one edge in one order (run r27).
* DRC. Further draws of the sign-off command's DRC windows on the release
  layouts, chosen from their listed windows, raised the checked windows to
  289 of the partition's 378 and 1,300 of the top's 1,665, with no judged
  marker (run r30).

What was run
~~~~~~~~~~~~

* The release run r31: ``make signoff SIGNOFF_FLAGS=--release`` on a clean
  checkout of 2b3774a with an empty build folder and an empty HOME, which
  gave SIGNOFF PASS at the partition (30 checks, 65 minutes) and the top
  (31 checks, 50 minutes), on a shared machine, then
  the scan shift of every chain, the four-state reset test, the project's
  own checks and the two equivalence proofs, all passing.
  ``runs/r31_release.rst`` gives each check's verdict and figures, and
  ``runs/r31_worst_paths.txt`` the worst path of each timing report.
* ``make handoff`` in the same build: 76 files collected with their
  manifest (checkout 2b3774a, clean), and every reader check passed at
  both levels, the timing readers included, in 7 minutes.
* CI (``bash .ci/run``) on a fresh clone of 2b3774a with an empty HOME: 15
  of 15 steps passed in 33 minutes on a loaded machine.

What was not run
~~~~~~~~~~~~~~~~

* DRC on the windows that no draw took: 89 of the partition's, all over
  its memories, which the draw rarely takes, and 365 of the top's, since a
  top draw takes 1 to 2.5 hours (``signoff/pending``, row
  ``drc_coverage``).
* Timing of the memories at any corner but the typical one, which every
  corner uses with a 10% derate; their power is a fixed estimate, so the
  power and the IR drop are estimates.

Known limitations
~~~~~~~~~~~~~~~~~

* A node has at most one decision outstanding, which caps its share at
  about 1/213 of the decisions at full load (specification, Outstanding
  decisions).
* The static IR drop of the top grid is 1.45% on VDD against its 1.5%
  share. Four grid variants were measured (run r21), and each eased the
  drop only by costing setup or tap spread, so none was taken.
* The flat tap spread is 13.8 ps against 15 ps.
* The bound on searches after a wake counts three cycles for each other
  operation, an estimate that probes confirmed.
* The partition's abstract, which the top's layout and sign-off read,
  keeps the router's timing of the gates above, so the top sees the
  partition's ``rst`` up to 13.2 ps pessimistic. ``rst`` comes from the
  top's reset synchronizer, so no port of the block sees it.
* The four reset synchronizer flops are off the scan chains; test mode
  bypasses them.

Release 1.0
-----------

Release 1.0 is commit 0ffaf32, tagged ``v1.0``. Its release run,
r26, rebuilt both levels from a clean checkout of that commit and signed
them off under the release bars.

What was run
~~~~~~~~~~~~

* The release run r26: ``make signoff SIGNOFF_FLAGS=--release`` on a clean
  checkout of 0ffaf32 with an empty build folder and an empty HOME. Both
  levels were synthesized, placed, routed through the ECO stage and
  streamed in 8 minutes. The sign-off command's whole run under the release
  bars then gave SIGNOFF PASS at the partition (30 checks, 23 minutes) and
  at the top (31 checks, 38 minutes), each with its figures within the
  record of ``runs/signoff.csv``. The scan shift of every chain, the
  four-state reset test and the project's own checks (SLVT share,
  hold-buffer area, utilization, floorplan, flat timing at SS and FF, flat
  clock at SS, TT and FF) passed. ``runs/r26_release.rst`` gives each
  check's verdict and figures, and ``runs/r26_worst_paths.txt`` the worst
  path of each timing report.
* Inside those whole runs: the testbench's runs, gate-level simulation,
  coverage, mutants and the design review's twelve faults. ``make sweep``
  (``corner_cases`` and ``random`` at seeds 1 to 30) ran in r17 on the same
  bench.
* ``make handoff`` in the release run's build, right after it: 74 files
  collected with their manifest (checkout 0ffaf32, clean), and every
  reader check of the LEF, Liberty, netlist, SPEF, SDC and GDS passed at
  both levels, in under 2 minutes.
* Four more draws of the DRC windows at each level (run r23, on the
  partition of this release and on the top before its last three slew
  buffers).
* CI (``bash .ci/run``) on a fresh clone of 0ffaf32 with an empty HOME: 15
  of 15 steps passed in 11 minutes.

What was not run
~~~~~~~~~~~~~~~~

* DRC on the windows that no draw took: 46% of the partition's and 42% of
  the top's.
* A proof of the charge products in the final netlists: the sign-off
  command rests them on random cycles, and CI proves them on the
  partition's netlist after global placement.
* Timing of the memories at any corner but the typical one, which every
  corner uses with a 10% derate; their power is a fixed estimate, so the
  power and the IR drop are estimates.

Known limitations
~~~~~~~~~~~~~~~~~

* A node has at most one decision outstanding, which caps its share at
  about 1/213 of the decisions at full load (specification, Outstanding
  decisions).
* After V wakes nodes, the partition may pass them for a bounded number of
  offers (specification, Selection, Searches after a wake); the bound's
  three cycles for each other operation is an estimate that probes
  confirmed.
* The static IR drop of the top grid is 1.45% on VDD against its 1.5% share,
  and the flat tap spread 13.8 ps against 15 ps.
* ``random`` at seed 12 fails under the sign-off command's simulator and
  passes under the project's. It was probed after the release (run r24):
  the RTL follows the specification and the scoreboard was too strict, and
  the scoreboard on main is mended. The release's bench is unchanged.
* The four reset synchronizer flops are off the scan chains; test mode
  bypasses them.
* The timing views were compared with their netlists after the release
  (run r25). They agree within 1.4 ps and order their clock-to-output FF <
  TT < SS, but are pessimistic by more than 2 ps on the setup of the reset
  inputs (``rst`` in the partition up to 13.2 ps, ``rst_n`` in the block up
  to 3.4 ps) and on the block's ``reg_req`` hold at TT (3.8 ps). A
  pessimistic view hides no miss. At those ports the views equal the
  router's own timer, and the difference lies between the two timers.
  The sign-off timer gives the netlist's figures there. The views on main
  are written as it times those gates and agree within 1.37 ps (run r29).

Closure work before release 1.0
-------------------------------

These items were closed in runs r17 to r23, before release 1.0 was cut.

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
  ``corner_cases`` reaches its window (8 offers pass, 15 allowed). ``make
  sweep`` runs ``corner_cases`` and ``random`` at seeds 1 to 30 and passes all
  60 runs (r17), after a race in the bench's doorbell and completion
  hand-off was fixed.
* Branch-charge order. A partition applies branch charges in its own issue
  order, which the specification now states (Completion path), and the
  model follows it. The ``partitions`` run reads every branch's tags after two
  bursts; 20 of its 64 reads fail on the old model (r18).
* Mutant survivors. Top survivor 7 (the update queue always takes its
  single-entry path) breaks that order and step 5 of the ``partitions`` run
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
  ``cells_limit`` and ``node_fanout`` left ``signoff/pending``.
* ECO stage. Each level runs ``eco`` between routing and fill (r21).
* Thin margins at the top (r21). The top's scan chains now keep each clock
  gate's flops together: stitched by location, they crossed between the
  candidate queues' gated branches, 40 ps apart, at most flops. Hold
  buffers fell from 9.67% to 4.57% of the top's cell area, and the ECO's
  hold floor of 10 ps mended the one joint left near zero. Flat hold at FF
  rose from +3.6 to +7.8 ps, now set inside the partitions.
* DRC coverage. ``make drc-draws`` ran the DRC check at four more draws at
  each level. With the whole run, five draws covered 204 of the
  partition's 378 windows (54%) and 962 of the top's 1,665 (58%), with no
  judged marker, so nothing needed a fix (r23). The rest are unchecked.
* Faults. Each high finding of the design review whose fix lies in the RTL
  has a fault under ``tests/faults/``, and the sign-off faults check catches
  all twelve (top 5 of 5, partition 7 of 7, r19). R7's combinational
  doorbell ready is caught by the top's slack check after the patched top is
  synthesized and laid out again.
* Pictures. The README's picture is drawn from the merged GDS, and
  ``runs/images/part_routed.png`` shows the routed partition.
* Hand-off. ``make handoff`` builds every view that integration takes, reads
  each back and writes a manifest; the integration notes have a Hand-off
  section.

RTL freeze
----------

The RTL is frozen at commit a456a04, with the partition outline (core
202.5 x 171.72 um) and the top's spine (16.956 um) fixed in the flow
settings and recorded in the specification (Floorplan). No RTL change was
made after the freeze. The changes since then are in the bench, the
reference model, the specification's wording and the flow. ECO 1 (release
1.2) changes the RTL through a patch of a copy, and the frozen RTL stays as
it was.

Rebuilding a view
-----------------

Every stage of the flow saves its database and restarts only when the
content of its inputs changes, so after an edit ``make views`` rebuilds
only what the edit reaches. ``make part`` and ``make top`` stop each level
after placement and routing, ``make checks`` reruns the flat timing and the
clock figures, and ``make size`` counts the cells of both levels. The ECO
stage (``eco``) sits between routing and fill at each level, and a later
functional or metal-only change starts from its database.
