r44: release run of release 2.0
================================

This is the release run of release 2.0, which takes power out of the logic
at the same clock, corners, outline, pins and targets as release 1.2, with
ECO 1 merged into the RTL. It builds both levels from a clean checkout of
commit 2ddb533 (tagged ``v2.0``) with an empty build folder and an empty
HOME, runs the sign-off command for ``txs_part`` and ``txs_top`` under the
release bars, then the project's own steps. ``make handoff`` and
``make worst-paths`` then ran in the same build.

How it ran
----------

.. code-block:: text

   git clone main; git checkout 2ddb533; build -> empty folder
   make signoff SIGNOFF_FLAGS=--release     (THREADS=4, HOME empty)

The make took 69 minutes (11:43 to 12:52 UTC), beside CI on the same
commit: 7 minutes to GDS, views and pictures, 24 minutes for the partition's
sign-off, 36 for the top's, and 2 for the project's steps. The GDS of both
levels equals that of the build on which ``runs/signoff.csv`` was recorded
(partition 0f4dc516, top 978d0460, by SHA-256). ``signoff/pending`` held
only the project's own row ``drc_coverage``, which the command does not
judge.

.. code-block:: text

   SIGNOFF PASS txs_part: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS txs_top: 31 passed; not applicable: frozen, antenna, rebuilt
   SCAN PASS                      (partition and top, every chain)
   reset_x: passed
   reg_reset: flag orders at the engine over 6 seeds: pending first 33, alive first 25, together 50
   reg_reset: passed
   slvt: PASS, hold_area: PASS, flat_timing: PASS (SS, FF), flat_clock: PASS (SS, TT, FF)
   equiv: verdict EQUIVALENT, 2762 of 2762 compare points compared, 0 differences   (txs_part)
   equiv: verdict EQUIVALENT, 1059 of 1059 compare points compared, 0 differences   (txs_top)
   abstract: PASS txs_part.lef equals the txs_part abstract of release 1.2: 203 pins, 426 shapes
   abstract: PASS final.def equals the txs_top abstract of release 1.2: 274 pins, 667 shapes
   abstract cases: 7 of 7 as expected
   breakdown: PASS                (both levels)
   signoff: every step ended without failure

The power run used the bench's ``+test=workload`` with the locked
``[power]`` keys alone, and ``workload_ns`` is 62,778.217 at both levels,
equal to release 1.2's. The goals' check:

.. code-block:: text

   PASS  goals        2 of 2 items passed     (txs_part: power_mw 64.69, at most 67.2; die area)
   PASS  goals        3 of 3 items passed     (txs_top: power_mw 275.48, at most 284.8; die area)
   PASS  faults       8 of 8 items passed     (txs_part)
   PASS  faults       6 of 6 items passed     (txs_top, reg_reset_disarm among them)
   PASS  record       22 of 22 items passed   (txs_top; txs_part likewise)

Power by class
--------------

From ``make power-breakdown`` on this run and on r36, in mW. Release 1.2's top
columns are r36's frozen top, whose power equals the ECO top's and whose
cells differ from it by one gate.

.. list-table::
   :header-rows: 1

   * - class
     - partition, 1.2 (r36)
     - partition, 2.0
     - top's own, 1.2 (r36)
     - top's own, 2.0
   * - flops without a clock gate
     - 5.606 (4,810)
     - 0.238 (185)
     - 1.160 (1,018)
     - 1.161 (1,017)
   * - flops behind a clock gate
     - 0.326 (8,933)
     - 1.331 (13,558)
     - 0.337
     - 0.334
   * - clock buffers
     - 2.969
     - 1.804
     - 1.112
     - 1.105
   * - clock gates
     - 0.124 (299)
     - 0.172 (404)
     - 0.042
     - 0.044
   * - logic
     - 1.193
     - 0.932
     - 0.466
     - 0.479
   * - repair buffers
     - 0.937
     - 0.647
     - 0.680
     - 0.627
   * - hold and port buffers
     - 0.078
     - 0.040
     - 0.111
     - 0.098
   * - memories (fixed and Liberty)
     - 59.523
     - 59.525
     - 12.866
     - 12.876
   * - level total
     - 70.755
     - 64.689
     - 299.793
     - 275.482

Cells by class, from the same breakdown (tap and filler cells left out):

.. list-table::
   :header-rows: 1

   * - class
     - partition, 1.2
     - partition, 2.0
     - top's own, 1.2
     - top's own, 2.0
   * - flops behind a clock gate
     - 8,933
     - 13,558
     - 3,114
     - 3,114
   * - flops without one
     - 4,810
     - 185
     - 1,018
     - 1,017
   * - clock gates
     - 299
     - 404
     - 89
     - 89
   * - clock buffers
     - 809
     - 1,101
     - 420
     - 375
   * - hold buffers
     - 8,686
     - 2,362
     - 1,835
     - 1,565
   * - port buffers
     - 199
     - 199
     - 241
     - 241
   * - repair buffers
     - 5,231
     - 6,034
     - 4,578
     - 3,959
   * - logic and ties
     - 28,063
     - 28,300
     - 9,876
     - 9,975

The block's figure counts each partition at its own run's power. The
partition's logic draws 5.16 mW against 11.23 mW in release 1.2, and the
top's own logic 3.85 mW against 3.91 mW.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - partition, 1.2
     - partition, 2.0
     - top, 1.2
     - top, 2.0
   * - setup slack, func SS (sign-off)
     - +49.4 ps
     - +38.8 ps
     - +62.1 ps
     - +58.4 ps
   * - hold slack, func FF (sign-off)
     - +7.6 ps
     - +8.5 ps
     - +14.2 ps
     - +13.9 ps
   * - flat setup SS / hold FF (``make checks``)
     -
     -
     - +40.4 / +7.8 ps
     - +31.5 / +8.5 ps
   * - cells at synthesis / routed
     - 43,225 / 57,030
     - 43,998 / 52,143
     - 14,640 / 21,171
     - 14,649 / 20,335
   * - hold buffers (share of cell area)
     - 8,686 (7.3%)
     - 2,362 (2.1%)
     - 1,835 (4.6%)
     - 1,565 (4.0%)
   * - IR drop, worst rail
     - 0.83%
     - 0.83%
     - 1.45%
     - 1.33%
   * - tap spread, flat SS
     -
     -
     - 13.8 ps
     - 11.0 ps
   * - insertion / skew, flat SS
     -
     -
     - 416.6 / 47.6 ps
     - 428.8 / 55.2 ps
   * - clock latency / skew (sign-off)
     - 244.4 / 30.6 ps
     - 259.4 / 46.3 ps
     -
     -
   * - wire length
     - 586,813 um
     - 621,369 um
     - 362,551 um
     - 350,554 um
   * - cell area
     - 9,635.9 um2
     - 9,348.9 um2
     - 3,231.8 um2
     - 3,177.0 um2
   * - SLVT share
     - 11.7%
     - 13.4%
     - 21.6%
     - 16.7%
   * - mutants, all / control
     - 29 of 30 / 19 of 20
     - 29 of 30 / 17 of 20
     - 29 of 30 / 19 of 20
     - 28 of 30 / 19 of 20
   * - coverage, lines / branches
     - 99.4% / 98.8%
     - 99.3% / 97.8%
     - 99.0% / 97.9%
     - 98.9% / 97.3%

The partition's wire grew by 6%, since the new gates' branches and the
chains kept by clock gate run longer wires, while its cells fell by the
hold buffers that the chains no longer need. ``runs/r44_worst_paths.txt``
holds the worst path of each sign-off and flat timing report of this run.

Hand-off
--------

``make handoff`` in the release build collected 76 files with their
manifest (checkout 2ddb533, clean), and every reader passed at both levels.
The Liberty views agree with their netlists and SPEF within 0.72 ps
(partition) and 1.19 ps (block) at every port and corner.

.. code-block:: text

   readers: txs_part timing views: PASS
   readers: txs_top timing views: PASS
   handoff: MANIFEST.rst names 76 files, checkout 2ddb533 clean

CI (``bash .ci/run``) on a fresh clone of 2ddb533 with an empty HOME
passed 18 of 18 steps in about 30 minutes, beside this run.

DRC windows
-----------

Each whole run draws a fifth of the DRC windows. On the layouts of this
release the release run's draws and further draws of the partition, on the
same layouts in another build, checked the windows below with no judged
marker (``flow/check/drc_draws.py``). The further draws ran in the main build,
whose GDS equals the release run's by SHA-256, with ``--seed`` and
``-j 2``, and took 28 to 37 minutes each. A top draw (seed 6) was started
too and had not ended when this record was written.

.. code-block:: text

   draw                                         verdict   windows   new  markers
   release run, txs_part                        pass           76    76        0
   release run, txs_top                         pass          333   333        0
   txs_part, seed 1                             pass           76    47        0
   txs_part, seed 2                             pass           76    30        0
   txs_part, seed 3                             pass           76    26        0
   txs_part, seed 4                             pass           76    18        0
   txs_part, seed 6                             pass           76    14        0
   txs_part, seed 7                             pass           76     6        0
   txs_part: 217 distinct windows of 378 (57.4%), 0 judged markers
   txs_top: 333 distinct windows of 1665 (20.0%), 0 judged markers

What was not run
----------------

* DRC on the windows that no draw took (``signoff/pending``, row
  ``drc_coverage``). The draws of earlier releases were on other layouts
  and do not count.
* The four-state probes of the gated registers (``tests/cases``, runs r40
  and r43) ran on the RTL before the release, not in this run, and run one
  seed for each test.
* Timing of the memories at any corner but the typical one.
