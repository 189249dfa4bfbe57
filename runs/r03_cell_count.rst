Cell count and node fanout
==========================

The specification plans 26,000 cells a partition and 16,000 at the top,
about 120,000 in all, and keeps the node fanout at 8 unless the total misses
120,000 by more than 15%.

.. list-table::
   :header-rows: 1

   * - synthesis
     - partition
     - top
     - total (4 partitions and the top)
   * - first full RTL
     - 44,603
     - 14,860
     - 193,272
   * - after the selection fixes
     - 43,239
     - 14,930
     - 187,886

The total misses the plan by 57%, so the rule calls for a trial at the next
fanout. That trial was not run. The registers explain most of the excess:
13,743 of them in a partition, of which about 9,100 hold the 64 node entries
that the specification asks for (tags with fraction bits, weight, winner and
its tags, path and wake times, mask, rung and state). The node entries are
fixed by the one-outstanding rule at 64 queues a node, so they do not shrink
at a lower fanout, while a fanout of 4 adds two SRAM levels to the update
pipeline. Both counts stay below the specification's ceilings (52,000 and
32,000 cells, and 1.5 times those at synthesis).

Open: the trial at fanout 4 and its count.
