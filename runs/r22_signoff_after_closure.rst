r22: whole sign-off after the closure work
==========================================

This run signs off both levels on the closure work: the outline goals, the
ECO stage, the top's chains grouped by clock net, the bench with the
selection bound, the branch-charge order and the review faults.

How it ran
----------

``make signoff`` ran on a fresh clone of commit 3356a81 with an empty build
folder and an empty HOME. It built both levels in 12 minutes and then
stopped at the sign-off command, because ``SIGNOFF_FLAGS="--release
--record"`` asks for two things that the command does not take together
(``SIGNOFF ERROR: CI and releases compare figures with the record; write it
in a run of your own``). ``make signoff SIGNOFF_FLAGS=--record`` then ran
in the same build (every layout stage was up to date):

.. code-block:: text

   SIGNOFF PASS txs_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF FAIL txs_top (not signed off): 29 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, record
           fail slew/func/SS: 1 pins over; worst rebuffer1136/A 0.3211 ns (at most 0.32)
   scan: chain 19 shifts through 66 flops with an even number of inversions
   reset_x: passed
   check: PASS, 0 failed

The top's new layout had one pin 1.1 ps over its slew limit at SS, which the
flow's own extraction put just under. The top's ECO now keeps 5% of each
slew limit in hand when it repairs (commit d43ff4a): it added three buffers
to the hold repair's 138 and the route stayed clean (0 markers). The
partition is unchanged (DEF 1828461f, the same as r12 to r16), so its run
above stands. The top was rebuilt on d43ff4a and its whole run repeated
with ``--record``, reading that partition run:

.. code-block:: text

   SIGNOFF PASS txs_top: 30 passed; not applicable: frozen, antenna, rebuilt, record
   PASS  electrical   13 of 13 items passed, 82 s
   PASS  faults       5 of 5 items passed, 305 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s

The project's own checks ran on the rebuilt top: scan shift of the top's
chains 16 to 19 and of the partition's in r22's first pass, the four-state
reset test, and ``make checks`` (SLVT share, hold-buffer area, starting
utilization, flat timing and flat clock), all passing.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - partition (3356a81)
     - top (d43ff4a)
   * - setup slack, worst of modes and corners
     - +49.4 ps
     - +62.1 ps
   * - hold slack
     - +7.6 ps
     - +14.2 ps (was +4.9 ps in r16)
   * - IR drop, VDD / VSS
     - 0.83% / 0.66%
     - 1.45% / 1.39%
   * - power, workload at TT
     - 70.76 mW
     - 299.8 mW
   * - die area (goal)
     - 35,586.28 um2 (35,586.3)
     - 162,935.03 um2 (162,935.1)
   * - mutants, all / control
     - 29 of 30 / 19 of 20
     - 29 of 30 / 19 of 20
   * - coverage, lines / branches
     - 99.4% / 98.8%
     - 98.8% / 97.7%
   * - faults
     - 7 of 7
     - 5 of 5
   * - DRC, judged markers
     - 0 on 76 of 378 windows
     - 0 on 333 of 1,665 windows

The flat checks on the same layouts: setup +40.4 ps at SS, hold +7.8 ps at
FF and +19.0 ps at SS, tap spread 13.8 ps, insertion 416.6 ps and skew 47.6
ps at SS, hold buffers 7.3% (partition) and 4.6% (top) of the cell area,
SLVT 11.7% and 21.6% of the cells. The top's whole run took 38 minutes,
the partition's 27.

What was not run
----------------

The whole runs were made without ``--release``, because the command does
not record and release in one run and there was no time left for a second
pair of whole runs under the release bars. Release 1.0 therefore waits for
that run. DRC covered the windows of this run's draw and of the further
draws of r23. The top's GDS of r23's draws is that of commit 0b3635c, which
differs from this one by the three slew buffers and the nets that the ECO
routed again.
