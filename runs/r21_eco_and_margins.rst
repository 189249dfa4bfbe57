r21: ECO stage and the top's thin margins
=========================================

The top signed off in r13 and r16 with three margins close to their limits:
static IR drop 1.45% on VDD and 1.39% on VSS against 1.5%, hold buffers
9.67% of the cell area against 10%, and flat hold +3.6 ps at FF. This run
found where each comes from, added the ECO stage that the flow lacked, and
changed what the causes allowed. The partition is unchanged (DEF
1828461f). The top's new layout (DEF c6adc128) comes from commit 87113a4.

ECO stage
---------

``eco`` now runs at each level between ``route`` and ``final``. It times
the routed database at SS and FF on extracted wires and repairs setup or
hold only where the worst slack falls under a floor (the level's
``*_ECO_*_FLOOR`` settings), aiming for a margin. New and resized cells are
legalized with every other cell locked, the wires of the nets they touch
are taken off and routed again in detail, and fill follows in ``final``.
With nothing under its floors it passes the routed database on unchanged,
as the partition's does: its DEF checksum stayed 1828461f.

The repair path was run once on a scratch copy of the partition, with the
floors raised to 45 ps of setup and 15 ps of hold so that it had work:

.. code-block:: text

   before  setup_SS      40.4 ps
   before  hold_FF        7.8 ps
   router markers 0
   after   setup_SS      45.4 ps
   after   hold_FF       14.7 ps
   added     3306
   resized   1030
   rerouted  8671

Hold buffers and flat hold
--------------------------

Of the top's 3,938 hold buffers in r16, 2,122 drove scan inputs, and 1,851 of
those sat in the four candidate queues. The chains were stitched by
location alone, so consecutive flops of a chain often hung on different
clock gates of the candidate queues' entries, whose branches arrive about
40 ps apart at FF. The worst flat hold path at FF was such a joint:
``g_cand[3].u_cand_queue.g_body[2].entry[26]`` (clock at 207.8 ps) into
``g_body[3].entry[26]/SI`` (250.2 ps), +3.6 ps with one buffer.

The top's chains now keep the flops of each clock net together
(``TOP_SCAN_BY_CLOCK_NET``). The hold buffers fell to 1,697. One joint
stayed close to zero after routing: ``u_cpl_lookup.outstanding[18]``
(gated, 213.8 ps) into ``u_return2.cand_valid/SI`` (249.6 ps), +3.5 ps.
The top's ECO hold floor of 10 ps mended it with 138 buffers. The ECO's
route also cleared two Rect Only markers that the main route had left on
the H-tree trunk (more nets than tracks near y = 264 um).

.. list-table::
   :header-rows: 1

   * - figure
     - r16
     - scan by clock net
     - with the ECO (this layout)
   * - top hold buffers
     - 3,938 (9.67%)
     - 1,697 (4.24%)
     - 1,835 (4.57%)
   * - flat hold at FF
     - +3.6 ps
     - +3.45 ps
     - +7.8 ps
   * - top hold at FF, flow
     - +4.9 ps (sign-off)
     - +3.5 ps
     - +14.8 ps
   * - flat setup at SS
     - +40.4 ps
     - +40.4 ps
     - +40.4 ps
   * - tap spread at SS
     - 13.8 ps
     - 13.8 ps
     - 13.8 ps
   * - router markers
     - 0
     - 2
     - 0

The worst flat hold at FF is now inside the partitions (``u_nodes.g_node[62]``
scan inputs, +7.8 ps), as the partition alone gives it.

IR drop
-------

The top's worst VDD point is the partition instance itself (``u_part2``,
10.2 mV). The analysis attaches each partition's load to the partition's
M5 pin straps near its centre row (y = 276.828 um for ``u_part2``), and the
top's nearest stack from M8 lands on the same strap at y = 275.4 um. The
current report splits the 10.2 mV as follows:

* about 5 mV in the partition's own M5 pin strap, 0.12 um wide, between the
  stack and the centre row (1.0 mA over 1.35 um, 11 squares at 0.463 ohm);
* about 3 mV in the stacks from M5 to M8, whose M5 end takes one column of
  cuts under a 0.12 um strap, and which the M6 width rule holds to seven
  rows (r11);
* the rest in M8 and the cells' own rails.

The top's other point near the limit is the spine's foot. The row just
under the lowest register file is cut by the files' halo, so it starts east
of them at x = 221.29 um, and the only VDD strap that reaches it is 3.8 um
from the H-tree's foot buffer, which sits in it. Once the partitions' own
drop was lowered (the second variant below), that point read 1.448%.

The analysis was run (``--only power,ir``) on scratch configurations that
give each partition its own run's 70.755 mW, because the top counts the
partition's power only from a whole partition run. On the present layout
that setting repeats r13 exactly (1.4503% and 1.3854%).

.. list-table::
   :header-rows: 1

   * - variant
     - top VDD
     - top VSS
     - partition VDD
     - flat setup
     - tap spread
   * - as built
     - 1.450% at ``u_part2``
     - 1.385% at ``u_part1``
     - 0.828%
     - +40.4 ps
     - 13.8 ps
   * - partition M5 straps 0.216 um
     - 1.448% at the foot
     - 0.945% at ``u_part1``
     - 0.524%
     - +22.9 ps
     - 14.8 ps
   * - the same, straps held 0.27 um from the register files
     - 1.281% at the foot
     - 0.945%
     - 0.524%
     - not run
     - not run
   * - the same, spine straps every 2.7 um
     - not measured
     - not measured
     - 0.524%
     - top +9.9 ps (flow)
     - not run
   * - straps held 0.27 um from the register files, partition as built
     - not measured
     - not measured
     - 0.828%
     - top -23.7 ps at route (flow)
     - 14.0 ps

Wider partition straps halve the drop at the partitions, but they take
M5 tracks from the partition's routing, which cost 17.5 ps of flat setup
and put the tap spread 0.2 ps under its limit. Straps that reach the foot's
row help there, but on the built partition the changed grid moved the
top's placement and routing so that setup failed by 23.7 ps at route, and
the ECO left it at -0.3 ps with two router markers. Denser spine straps
cost the spine's routing 30 ps of setup. None of the three was taken: each
eases one margin by spending another. The IR margin therefore stays as it
was, with its causes named above, and the next step is a partition grid
whose M5 pins are wider only where the top's stacks land.

What was not run
----------------

The whole sign-off of this layout is the release run. The IR variants were
judged only by the analysis and the flow's timer, and their DRC was not
run.
