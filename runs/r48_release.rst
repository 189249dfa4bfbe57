r48: release run of release 2.1
================================

This is the release run of release 2.1, which mends the five port defects
of release 2.0 at the same clock, corners, outline, pins and targets. It
builds both levels from a clean checkout of commit 472ecc8 (tagged
``v2.1``) with an empty build folder and an empty HOME, runs the sign-off
command for ``txs_part`` and ``txs_top`` under the release bars, then the
project's own steps. ``make handoff`` and ``make worst-paths`` then ran in
the same build.

How it ran
----------

.. code-block:: text

   git clone main; git checkout 472ecc8; build -> empty folder
   make signoff SIGNOFF_FLAGS=--release     (THREADS=4, HOME empty)

The make took 86 minutes (04:28 to 05:54 UTC), beside CI on the same
commit and a run of the top's faults check: 14 minutes to GDS, views and
pictures, 27 minutes for the partition's sign-off, 43 for the top's, and 2
for the project's steps. The GDS of both levels equals that of the second record run of r45
(partition 2611c3a4, top 1b93ba78, by SHA-256). ``signoff/pending`` held
only the project's own row ``drc_coverage``, which the command does not
judge.

.. code-block:: text

   SIGNOFF PASS txs_part: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS txs_top: 31 passed; not applicable: frozen, antenna, rebuilt
   SCAN PASS                      (partition and top, every chain)
   reset_x: passed
   reg_reset: flag orders at the engine over 6 seeds: pending first 32, alive first 24, together 52
   reg_reset: passed
   slvt: PASS, hold_area: PASS, flat_timing: PASS (SS, FF), flat_clock: PASS (SS, TT, FF)
   equiv: verdict EQUIVALENT, 2762 of 2762 compare points compared, 0 differences   (txs_part)
   equiv: verdict EQUIVALENT, 1062 of 1062 compare points compared, 0 differences   (txs_top)
   abstract: PASS txs_part.lef equals the txs_part abstract of release 1.2: 203 pins, 426 shapes
   abstract: PASS final.def equals the txs_top abstract of release 1.2: 274 pins, 667 shapes
   abstract cases: 7 of 7 as expected
   signoff: every step ended without failure

The power run used the bench's ``+test=workload`` with the locked
``[power]`` keys alone. ``workload_ns`` is 52,408.217 at both levels,
against 62,778.217 in release 2.0, because the workload's opening phase now
takes doorbells on both lanes.

.. code-block:: text

   PASS  goals        2 of 2 items passed     (txs_part: power_mw 65.37, at most 67.2; die area)
   PASS  goals        3 of 3 items passed     (txs_top: power_mw 278.68, at most 284.8; die area)
   PASS  faults       9 of 9 items passed     (txs_part, d1 among them)
   PASS  faults       10 of 10 items passed   (txs_top, d2 to d5 among them)
   PASS  record       22 of 22 items passed   (txs_part; txs_top 24 of 24)

Power by class
--------------

From ``make power-breakdown`` on this run and on r44, in mW:

.. list-table::
   :header-rows: 1

   * - class
     - partition, 2.0
     - partition, 2.1
     - top's own, 2.0
     - top's own, 2.1
   * - flops without a clock gate
     - 0.238 (185)
     - 0.284 (213)
     - 1.161 (1,017)
     - 1.173 (1,022)
   * - flops behind a clock gate
     - 1.331 (13,558)
     - 1.620 (13,558)
     - 0.334
     - 0.411 (3,122)
   * - clock buffers
     - 1.804
     - 1.800 (951)
     - 1.105
     - 1.193 (434)
   * - clock gates
     - 0.172 (404)
     - 0.180 (404)
     - 0.044
     - 0.046 (90)
   * - logic
     - 0.932
     - 1.089
     - 0.479
     - 0.574
   * - repair buffers
     - 0.647
     - 0.809
     - 0.627
     - 0.811
   * - hold and port buffers
     - 0.040
     - 0.047
     - 0.098
     - 0.134
   * - memories (fixed and Liberty)
     - 59.525
     - 59.539
     - 12.876
     - 12.868
   * - level total
     - 64.689
     - 65.368
     - 275.482
     - 278.684

The memories draw the same, since their Liberty energy falls on every clock
edge. The cells draw more on average because the run is 16% shorter and its
busy phase a larger share of it, and the run's energy fell from 4,061 to
3,426 nJ a partition. The partition's new release registers are 28 of its
213 free flops.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - partition, 2.0
     - partition, 2.1
     - top, 2.0
     - top, 2.1
   * - setup slack, func SS (sign-off)
     - +38.8 ps
     - +38.1 ps
     - +58.4 ps
     - +50.9 ps
   * - hold slack, func FF (sign-off)
     - +8.5 ps
     - +9.0 ps
     - +13.9 ps
     - +9.8 ps
   * - flat setup SS / hold FF (``make checks``)
     -
     -
     - +31.5 / +8.5 ps
     - +28.6 / +9.2 ps
   * - tap spread, insertion, skew (flat SS)
     -
     -
     - 11.0, 428.8, 55.2 ps
     - 13.5, 452.8, 84.0 ps
   * - static drop, VDD
     - 0.83%
     - 0.83%
     - 1.33%
     - 1.38%
   * - cells at synthesis / routed
     - 43,998 / 52,143
     - 44,491 / 53,006
     - 14,649 / 20,335
     - 14,866 / 22,215
   * - hold buffers (share of cell area)
     - 2,362 (2.1%)
     - 1,990 (1.8%)
     - 1,565 (4.0%)
     - 2,269 (5.3%)
   * - SLVT share
     - 13.4%
     - 13.4%
     - 16.7%
     - 24.8%
   * - mutants, all / control
     - 29 of 30 / 17 of 20
     - 29 of 30 / 16 of 20
     - 28 of 30 / 19 of 20
     - 28 of 30 / 17 of 20
   * - faults
     - 8 of 8
     - 9 of 9
     - 6 of 6
     - 10 of 10

The top's setup and hold moved with the new route of the spine, whose
gcells under the H-tree now carry no signal (r45). The top took more SLVT
cells and repair buffers there, within their limits. The skew rose because
the partition's release registers sit at the root of its tree and are the
earliest sinks, 368.9 ps after the pin.

Project steps
-------------

The register test with jittered synchronizers gave its worst acknowledge
after a core reset at 34.2 ``reg_clk`` cycles (bound 42), after a port
reset at 7.5 (bound 15), and for the next access at 5.5 (bound 12), over
six seeds. ``make checks`` gave flat setup +28.6 ps at SS and hold +9.2 ps
at FF, a tap spread of 13.5 ps, and SLVT shares and hold-buffer areas as in
the table above. Both final netlists were proved equal to the RTL. The
abstract comparison and its seven bad cases, and the power breakdown,
passed.

What was not run
----------------

* DRC on the windows that no draw took (``signoff/pending``, row
  ``drc_coverage``).
* The probes of r47 other than the partition hold probe run outside CI and
  ``make signoff``.
