r11: top grid via stacks and hand-off views
============================================

Cause
-----

The top's DRC in run r10 failed M6.W.2 ('Max. vertical width of M6: 640nm')
with 2,305 markers, all in the spine. Each M5 strap meets a 1.6 um M8 strap
through a stack of V5, V6 and V7 arrays, and the power grid generator sized
every array to the whole crossing: 20 rows of cuts at the 0.08 um pitch.
M6 runs east to west, so the stack's M6 landing, 0.054 um wide and 1.57 um
tall, is drawn across M6's direction and broke the rule's height limit.

.. code-block:: text

   via6_7_120_1600_20_1_340_80 + VIARULE M7_M6 + CUTSIZE 32 32 + ... + ROWCOL 20 1
   M6.W.2 220.161 269.213 220.215 270.787

Fix
---

Every M5-to-M8 connection of the top's grid (spine, partitions and register
files) now takes ``-max_rows 7`` (``TOP_PDN_MAX_ROWS``). Seven rows at the
0.08 um pitch give M6 landings of 0.512 um (0.534 um on the V5 array), under
the limit. The top was run again from the grid stage on commit 1846bcc.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - r10 (20 rows)
     - r11 (7 rows)
   * - sign-off DRC, judged markers (333 of 1,665 windows)
     - 2,305 (M6.W.2)
     - 0
   * - flow setup WNS at SS
     - +29.8 ps
     - +50.5 ps
   * - flow hold WNS at FF
     - +2.2 ps
     - +3.6 ps
   * - router markers, antennas
     - 0, 0
     - 0, 0
   * - flat setup at SS, hold at FF (``make checks``)
     - +29.8 ps, +2.2 ps
     - +40.4 ps, +3.6 ps
   * - flat tap spread at SS / TT / FF
     - 14.4 / 14.2 / 14.3 ps
     - 13.8 / 13.6 / 13.5 ps
   * - flat insertion and skew at SS
     - 424.7 ps, 56.1 ps
     - 403.8 ps, 49.9 ps
   * - hold-buffer share, top
     - 9.6%
     - 9.67%

The sign-off DRC (``--only drc``, 68 minutes on a loaded machine) read:

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 4094 s
           fail pending/*: nothing fails under the pending row txs_top:drc: remove the row
           note: the deck ran on 333 of the die's 1665 windows; --seed draws others
           note: 136648 markers lie in 17 rules that stock blocks break too, and are not judged

The only failing item is the stale pending row, which is now removed. The
deck ran on a fifth of the die's windows, as in every run, so the other
windows are unchecked.

The timing and clock figures moved although only the grid changed, because
the router and the repair steps after it ran on a different set of power
shapes.

The same run built the top's hand-off views for the first time with
``make views-top``: a Liberty view and a SPEF for each corner, each in a
session of its own from constraints without input drivers, the LEF, the
constraints, the netlist and the GDS. The fast view's clock-to-output on
``dec_valid`` starts at 322.8 ps against 539.5 ps in the slow view.

Fewer cuts raise the via resistance of the grid. The sign-off IR check
(``--only grid,ir,lvs,power``, without the partition's whole run beside it,
so with no partition power) read 1.33% on VDD and 0.73% on VSS against 1.5%;
the whole run r13, with each partition's power, read 1.45% and 1.39%.
