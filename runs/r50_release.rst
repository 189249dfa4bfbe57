r50: release run of release 2.2
================================

This is the release run of release 2.2, which mends the two port defects
of release 2.1 and puts its three port flops back on the scan chains, at
the same clock, corners, outline, pins and targets. It builds both levels
from a clean checkout of commit 2c210f1 with an empty
build folder and an empty HOME, runs the sign-off command for ``txs_part``
and ``txs_top`` under the release bars, then the project's own steps.
``make handoff`` and ``make worst-paths`` then ran in the same build.
Release 2.2 is commit db675db (tagged ``v2.2``), which corrects only the
table of the partition's charge products that the equivalence step reads,
as below.

How it ran
----------

.. code-block:: text

   git clone main; git checkout 2c210f1; build -> empty folder
   make signoff SIGNOFF_FLAGS=--release     (THREADS=4, HOME empty)

The first make built both levels to GDS, views and pictures in 14 minutes
and passed every check of the partition's sign-off but the faults check,
which could not copy the project: the disk had filled with the copies that
an earlier record run of the top had left when it was stopped by memory.
Those copies were removed and the same make was started again in the same
build folder at 11:49 UTC. It found every layout stage up to date and ran
both sign-offs and the project's steps in 63 minutes. The GDS of both levels
equals that of the record runs of r49 (partition df231641, top d4c5f2f5,
by SHA-256). ``signoff/pending`` held only the project's own row
``drc_coverage``, which the command does not judge.

.. code-block:: text

   SIGNOFF PASS txs_part: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS txs_top: 31 passed; not applicable: frozen, antenna, rebuilt
   SCAN PASS                      (partition and top, every chain)
   scan: chains shift through 59319 flops; the netlists hold 59325, of which 6 are synchronizer stages
   reset_x: passed
   reg_reset: flag orders at the engine over 6 seeds: pending first 32, alive first 24, together 52
   reg_race: over the delayed runs, 308 accesses acknowledged at the edge and 156 performed again after init
   slvt: PASS, hold_area: PASS, flat_timing: PASS (SS, FF), flat_clock: PASS (SS, TT, FF)
   equiv: verdict EQUIVALENT, 1066 of 1066 compare points compared, 0 differences   (txs_top)
   product_cut: u_pipe.s3_queue_charge: net _04575_ enters the cone from \u_pipe.s2_op[36]$_DFF_P_ QN,
     which no input of the table gives                                          (txs_part, on 2c210f1)
   equiv: verdict EQUIVALENT, 2762 of 2762 compare points compared, 0 differences   (txs_part, on db675db)
   abstract: PASS txs_part.lef equals the txs_part abstract of release 1.2: 204 pins, 427 shapes
   abstract: PASS final.def equals the txs_top abstract of release 1.2: 274 pins, 667 shapes

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.1 (r48)
     - release 2.2 (r50)
   * - setup at SS, partition and top
     - +38.1, +50.9 ps
     - +46.4, +48.5 ps
   * - hold at FF, partition and top
     - +9.0, +9.8 ps
     - +6.5, +10.1 ps
   * - power, partition and block, workload at TT
     - 65.37, 278.68 mW
     - 65.17, 277.82 mW
   * - static drop on VDD, partition and top grid
     - 0.83%, 1.38%
     - 0.83%, 1.34%
   * - mutants, partition and top
     - 29 of 30 and 16 of 20, 28 of 30 and 17 of 20
     - 29 of 30 and 16 of 20, 28 of 30 and 17 of 20
   * - coverage of lines and branches, partition and top
     - 99.3/97.6%, 99.0/97.2%
     - 99.3/97.9%, 99.0/97.5%
   * - faults caught, partition and top
     - 9 of 9, 10 of 10
     - 10 of 10, 11 of 11
   * - flops on the scan chains, block
     - 59,219 of 59,228
     - 59,319 of 59,325

The mutant survivors are those of r49's record runs: in the partition 2, 90,
97, 99 and 103, in the top 0, 25, 92, 94 and 102, each as the release notes
describe. The worst paths of the sign-off and of the flat timing are in
``runs/r50_worst_paths.txt``.

What failed or was not checked
------------------------------

* The first make's faults check of the partition, for want of disk, as
  above. The second make ran every check.
* The partition's final equivalence proof on 2c210f1, whose table of charge
  products still named the bytes field at s2_op[35:20]; it passed on
  db675db in the same build. CI runs the partition's equivalence after
  global placement only, without the charge products, so it had not shown
  this.
* The DRC deck ran on the windows that the whole run draws, 76 of the
  partition's 378 and 333 of the top's 1,665. Six further draws of the
  partition on the same layout bring it to 219 windows, with no judged
  marker (``signoff/pending``, row ``drc_coverage``).
* The memories are timed and powered from their typical views only, as
  before.
