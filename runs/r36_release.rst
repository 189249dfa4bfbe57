r36: release run of release 1.2
================================

This is the release run of release 1.2, the top after its first functional
ECO. It builds the frozen partition and top and then ECO 1 on the routed
top, from a clean checkout of commit 2b1fabd with an empty build folder and
an empty HOME. It runs the sign-off command for ``txs_part``, ``txs_top`` and
``txs_top_eco1`` under the release bars, then the project's own steps.
``make handoff`` and ``make worst-paths`` then ran in the same build.

How it ran
----------

.. code-block:: text

   git clone main; git checkout 2b1fabd; build -> empty folder
   make signoff SIGNOFF_FLAGS=--release     (THREADS=4, HOME empty)

The machine was shared with DRC probes and CI. The times were:

* Both frozen levels and the ECO, from synthesis to GDS, views and
  pictures: 7 minutes (03:30 to 03:37 UTC).
* The sign-off runs: the partition 34 minutes, the frozen top 61 and the
  ECO top 47.
* The project's steps: 3 minutes.

The make ended with ``signoff: every step ended without failure``.
``signoff/pending`` held only the project's own row ``drc_coverage``,
which the command does not judge.

.. code-block:: text

   SIGNOFF PASS txs_part: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS txs_top: 31 passed; not applicable: frozen, antenna, rebuilt
   SIGNOFF PASS txs_top_eco1: 32 passed; not applicable: antenna, rebuilt
   SCAN PASS                      (partition, frozen top and ECO top, every chain)
   reset_x: passed                (frozen RTL and the ECO's patched copy)
   reg_reset: flag orders at the engine over 6 seeds: pending first 33, alive first 25, together 50
   reg_reset: passed
   slvt: PASS, hold_area: PASS, flat_timing: PASS (SS, FF), flat_clock: PASS (SS, TT, FF)
                                  (frozen top and ECO top, each with the four partitions)
   equiv: verdict EQUIVALENT, 2447 of 2447 compare points compared, 0 differences   (txs_part)
   equiv: verdict EQUIVALENT, 1059 of 1059 compare points compared, 0 differences   (txs_top)
   equiv: verdict EQUIVALENT, 1059 of 1059 compare points compared, 0 differences   (txs_top_eco1, patched RTL)
   signoff: every step ended without failure

The rebuilt layouts equal those of the main build to the byte. The frozen
levels are release 1.1's: GDS SHA-256 3bfff85a (partition) and e650a9ed
(top). The ECO top's GDS is 1f67dbe6, with DEF MD5 db375b31.

The ECO's own checks
--------------------

.. code-block:: text

   PASS  frozen       7 of 7 items passed
           note: placement: frozen.except allows 1 changes
   PASS  goals        6 of 6 items passed
           cells_added 1 (at most 3), cells_removed 1 (at most 3),
           cells_moved 0 (at most 0), nets_rerouted 7 (at most 12)
   PASS  faults       1 of 1 items passed   (eco1_frozen_rtl, caught by bench:run/test=reg_reset)
   PASS  record       22 of 22 items passed
   PASS  equiv        6 of 6 items passed   (final netlist against the patched RTL's synthesis)
   PASS  rtl          7 of 7 items passed   (final netlist against the patched RTL)

Before and after
----------------

The frozen top is release 1.1's, and its figures equal r31's.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 top (r31)
     - ECO 1 top (r36)
   * - setup slack, func SS (sign-off)
     - +62.118 ps
     - +62.119 ps
   * - hold slack, func FF (sign-off)
     - +14.15 ps
     - +14.15 ps
   * - flat setup SS / hold FF (``make checks``)
     - +40.4 / +7.8 ps
     - +40.4 / +7.8 ps
   * - cells at synthesis / placed
     - 14,664 / 21,171
     - 14,640 / 21,171
   * - IR drop, worst rail
     - 1.450%
     - 1.450%
   * - power, workload at TT
     - 299.793 mW
     - 299.793 mW
   * - tap spread, flat SS
     - 13.8 ps
     - 13.8 ps
   * - insertion / skew, flat SS
     - 416.6 / 47.6 ps
     - 416.6 / 47.6 ps
   * - SLVT share / hold buffers
     - 21.6% / 4.6%
     - 21.6% / 4.6%
   * - mutants, all / control
     - 29 of 30 / 19 of 20
     - 29 of 30 / 19 of 20
   * - coverage, lines / branches
     - 98.8% / 97.7%
     - 99.0% / 97.9%
   * - bench, sum of the run times (sign-off)
     - 10 runs, 30.3 s
     - 11 runs, 34.7 s

The partition's figures equal r31's: setup +49.4 ps, hold +7.6 ps, IR
0.83%, 70.76 mW, mutants 29 of 30 and 19 of 20, faults 8 of 8. The frozen
top catches its 5 faults of 5. ``runs/r36_worst_paths.txt`` holds the worst
path of each sign-off and flat timing report of this run.

Hand-off
--------

``make handoff`` in the release build collected 76 files with their
manifest (checkout 2b1fabd, clean), the top's from the ECO
(``build/txs_top_eco1``), and every reader passed at both levels. The ECO
top's Liberty views agree with its netlist and SPEF within 1.37 ps at SS,
1.01 ps at TT and 0.65 ps at FF, as the frozen top's did (r29).

.. code-block:: text

   readers: txs_top timing views: PASS
   handoff: MANIFEST.rst names 76 files, checkout 2b1fabd clean

CI (``bash .ci/run``) on a fresh clone of 2b1fabd with an empty HOME
passed 18 of 18 steps in 1,526 s, beside the DRC draws of r34.

What was not run
----------------

* DRC is drawn on a fifth of the windows in each whole run. The windows
  that ECO 1 changed and the draws that check them are in r34.
* The bench's ``reg_reset`` run in the sign-off sees the port's flags reach
  the core together. The other orders ran only in ``tests/reg_reset/run.sh``,
  which passed in this run.
