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
                     # scan shift, the four-state reset test and the own checks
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

Rebuilding a view
-----------------

Every stage of the flow saves its database and restarts only when the
content of its inputs changes, so after an edit ``make views`` rebuilds
only what the edit reaches. ``make part`` and ``make top`` stop each level
after placement and routing, ``make checks`` reruns the flat timing and the
clock figures, and ``make size`` counts the cells of both levels. The ECO
stage (``eco``) sits between routing and fill at each level, and a later
functional or metal-only change starts from its database.
