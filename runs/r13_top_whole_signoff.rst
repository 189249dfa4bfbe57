r13: top whole sign-off
=======================

The top's second whole run (``signoff run signoff/txs_top.toml --record``)
ran on the files of commit 0bf3f2a, with the layout of r11 and the
partition's run of r12 beside it, both modes and every corner, in 64
minutes. It is the first whole run after the fixes of r10 (GDS merge of the
mirrored partitions, M8 pairs every 5.4 um) and r11 (via stacks of seven
rows). A clean checkout of commit f7dde32 rebuilds the same DEF.

.. code-block:: text

   PASS  slack        42 of 42 items passed, 270 s
   PASS  clocks       16 of 16 items passed, 1187 s
   PASS  power        4 of 4 items passed, 1421 s
           note: each txs_part counts with the 70.76 mW of its own run
   PASS  ir           2 of 2 items passed, 1599 s
   PASS  lvs          7 of 7 items passed, 1916 s
   PASS  mutants      2 of 2 items passed, 2237 s
   PASS  drc          3 of 3 items passed, 3716 s
           note: the deck ran on 333 of the die's 1665 windows; --seed draws others
   PASS  levels       1 of 1 items passed, 0 s
           txs_part: build/signoff/txs_part/report.json says PASS
   SIGNOFF PASS txs_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - r10 (``--only`` runs)
     - r13 (whole run)
   * - setup slack, worst of modes and corners
     - +38.6 ps
     - +53.4 ps (``dec_ready`` to the decision skid's clock gate enable)
   * - hold slack
     - +2.0 ps
     - +4.9 ps
   * - IR drop, VDD / VSS (limit 1.5%)
     - 1.09% / 0.45%
     - 1.45% / 1.39%
   * - power, workload at TT
     - not recorded
     - 299.8 mW, each partition at 70.76 mW
   * - DRC markers judged
     - 2,305 (M6.W.2)
     - 0
   * - mutants, all / control
     - 26 of 30 / 17 of 20
     - 26 of 30 / 17 of 20
   * - coverage, lines / branches
     - 98.7% / 96.9%
     - 98.8% / 97.7%

The IR drop rose from 1.09% to 1.45% on VDD: the via stacks from M8 to
the partitions' and the spine's M5 now hold 7 rows of cuts in place of up
to 20, and the worst points lie on the partitions (``u_part2`` for VDD,
``u_part1`` for VSS). It passes with 0.05 points to spare. An ``--only``
run without the partition's run beside it counted no partition power and
read 1.33% and 0.73%, with the worst point in the spine.

The run renewed the top's rows of ``runs/signoff.csv``. The DRC deck ran,
as in every run, on a fifth of the die's windows; the rest are unchecked.
