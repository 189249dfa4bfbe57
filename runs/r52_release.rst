r52: release run of release 2.3
================================

This is the release run of release 2.3, which mends the pair hang of release
2.2 (D9) at the same clock, corners, outline, pins and targets. It builds
both levels from a clean checkout with an empty build folder and an empty
HOME, runs the sign-off command for ``txs_part`` and ``txs_top`` under the
release bars, then the project's own steps, ``make handoff`` and ``make
worst-paths``. Release 2.3 is commit 7610576 (tagged ``v2.3``).

How it ran
----------

.. code-block:: text

   git clone main; git checkout 108a127; build -> empty folder
   make signoff SIGNOFF_FLAGS=--release     (THREADS=8, HOME empty)
   git checkout 7610576                     (the top's grid, its record, ECO 1's files)
   make part ... top gds-top views-top picture-top, then the top's sign-off
     and every project step of make signoff, make handoff, make worst-paths

The first make built both levels in 15 minutes and gave SIGNOFF PASS for
``txs_part`` under the release bars (30 checks, faults 11 of 11). The top's
sign-off then failed its static drop, 1.95% on ``VDD`` against 1.5%, at a
cluster of clock buffers at the spine's foot (r51), and the make was
stopped. The spine's M5 straps were made twice as dense, the top's figures
recorded again, and the same build folder was taken to 7610576. The
partition's inputs did not change between the two commits, so make found
every partition stage up to date, and its GDS is the one that the
partition's sign-off passed (``21949345``, by SHA-256). The top was laid
out again (GDS ``5d9c6369``), and its sign-off and the project's steps ran
on it. A second copy of the project's steps, started while the top's faults
check ran to save time, overlapped with the make's own steps in the same
build folder, so both were stopped and the steps were run once more alone,
followed by ``make handoff`` and ``make worst-paths``. The lines below are
from that run.

.. code-block:: text

   SIGNOFF PASS txs_part: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS txs_top: 31 passed; not applicable: frozen, antenna, rebuilt
   SCAN PASS                      (partition and top, every chain)
   scan: chains shift through 59319 flops; the netlists hold 59325, of which 6 are synchronizer stages
   reset_x: passed
   reg_reset: flag orders at the engine over 6 seeds: pending first 33, alive first 25, together 50
   reg_race: over the delayed runs, 308 accesses acknowledged at the edge and 156 performed again after init
   slvt: PASS, hold_area: PASS, flat_timing: PASS (SS, FF), flat_clock: PASS (SS, TT, FF)
   equiv: verdict EQUIVALENT, 2762 of 2762 compare points compared, 0 differences   (txs_part)
   equiv: verdict EQUIVALENT, 1066 of 1066 compare points compared, 0 differences   (txs_top)
   abstract: PASS txs_part.lef equals the txs_part abstract of release 1.2: 204 pins, 427 shapes
   abstract: PASS final.def equals the txs_top abstract of release 1.2: 274 pins, 667 shapes
   power of build/signoff/txs_part: 65.27 mW, of build/signoff/txs_top: 278.39 mW over 52448 ns
   signoff: every step ended without failure
   handoff: MANIFEST.rst names 76 files, checkout 7610576 clean   (every reader passed)

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.2 (r50)
     - release 2.3 (r52)
   * - setup at SS, partition and top
     - +46.4, +48.5 ps
     - +41.6, +64.3 ps
   * - hold at FF, partition and top
     - +6.5, +10.1 ps
     - +6.8, +13.1 ps
   * - power, partition and block, workload at TT
     - 65.17, 277.82 mW
     - 65.27, 278.39 mW
   * - static drop on VDD, partition and top grid
     - 0.83%, 1.34%
     - 0.83%, 1.34%
   * - mutants, partition and top
     - 29 of 30 and 16 of 20, 28 of 30 and 17 of 20
     - 29 of 30 and 16 of 20, 28 of 30 and 17 of 20
   * - coverage of lines and branches, partition and top
     - 99.3/97.9%, 99.0/97.5%
     - 99.3/97.9%, 99.0/97.5%
   * - faults caught, partition and top
     - 10 of 10, 11 of 11
     - 11 of 11, 11 of 11
   * - flops on the scan chains, block
     - 59,319 of 59,325
     - 59,319 of 59,325

The partition's mutant survivors are 2, 90, 97, 99 and 103, as in r50, and
the top's 0, 25, 92, 94 and 102, as in r50. The worst paths of the sign-off and of the flat timing
are in ``runs/r52_worst_paths.txt``.

What failed or was not checked
------------------------------

* The top's sign-off on the first grid, for its static drop, as above.
* The DRC deck ran on the windows that the whole runs draw, 76 of the
  partition's 378 and 333 of the top's 1,665. Five further draws of
  the partition on the same layout bring it to 212 windows, with no judged
  marker (``signoff/pending``, row ``drc_coverage``).
* The memories are timed and powered from their typical views only, as
  before.
