r14: make signoff from a clean checkout
=======================================

``make signoff SIGNOFF_FLAGS=--record`` ran as one command on a fresh clone
of commit 0645ebd, on a new machine, with an empty build folder and an
empty HOME. It synthesized, placed, routed and streamed out both levels,
wrote their views, ran the sign-off command on the partition and then on
the top, the scan shift of every chain, the four-state reset test and the
project's own checks. It took 57 minutes on 15 cores (flows on 4 threads),
with a peak of 11.5 GB.

.. code-block:: text

   SIGNOFF PASS txs_part: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   PASS  drc          3 of 3 items passed, 1866 s
           note: the deck ran on 333 of the die's 1665 windows; --seed draws others
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF PASS txs_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   scan: chain 19 shifts through 66 flops with an even number of inversions
   reset_x: passed
   taps: spread 13.8 ps over 5 taps at SS, limit 15 ps
   signoff: every step ended without failure

Both routed layouts came out with the same DEF checksums as those of r12
and r13 (partition 1828461f, top 56c58d52), so every sign-off figure
repeated, and the run left ``runs/signoff.csv`` as it was. The project's
own checks repeated too: flat setup +40.4 ps at SS and hold +3.6 ps at FF,
insertion 403.8 ps and skew 49.9 ps at SS.

.. list-table::
   :header-rows: 1

   * - figure
     - partition
     - top
   * - setup slack, worst of modes and corners
     - +49.4 ps
     - +53.4 ps
   * - hold slack
     - +7.6 ps
     - +4.9 ps
   * - IR drop, VDD / VSS
     - 0.83% / 0.66%
     - 1.45% / 1.39%
   * - power, workload at TT
     - 70.76 mW
     - 299.8 mW
   * - mutants, all / control
     - 29 of 30 / 18 of 20
     - 26 of 30 / 17 of 20

Where the top's drop comes from
-------------------------------

The top's worst points are the partition instances themselves
(``u_part2`` at 10.2 mV on VDD). The analysis's current report shows
that each partition's load enters the top's grid in three bands, not over
its whole area. Through the M5-to-M6 cuts over ``u_part3``, 49.8 mA enter
between y = 270 and 290 um, near the instance's centre, 29.3 mA between
y = 350 and 370 um, and 2.6 mA between 190 and 200 um, against about 5 mA over all
the rest. The M8 straps over those bands carry up to 1.7 mA a segment.
The spread of a partition's current over its own grid is judged in the
partition's run instead (0.83%), so the two drops add to 2.28% against
the 2.5% per rail. A grid change at the top would move the figure only
where the analysis puts the load, so the grid stays as it is.

What stays open
---------------

The top's mutant check kept the same seven survivors, all in partition
logic that the top's draw reaches in partitions other than the bench's
directed cases. Survivors 0 (the idle-lift pointer's top bit inverted),
5 (node 11 of ``u_part3`` compares against an inverted bit of V), 7
(``u_part1``'s update queue always takes its single-entry path), 8 and
105 (level-B path swaps of ``u_part2`` and ``u_part0``), 100 (an extra
queue-tag read in ``u_part3``) and 107 (node 33 of ``u_part1`` never
lifted when idle) have no test that sees them yet. The DRC deck ran on a
fifth of the die's windows, as in every run.
