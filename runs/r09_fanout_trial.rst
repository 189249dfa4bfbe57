Node fanout trial
=================

At fanout 8 the design synthesized to 187,886 cells, 57% over the planned
120,000, so the next setting, fanout 4, was tried at synthesis. Both levels
were synthesized by the project's own flow from a trial RTL in which the
search and the upper levels take ``NODE_FANOUT = 4`` and the partition's
tree deepens to match (4,096 = 4^6 queues). The trial RTL was not simulated
and is not part of the design.

At fanout 4 the upper two levels held in flops are 16 nodes and 4 branches,
and three memory levels (64, 256 and 1,024 entries) sit between them and
the queues.

.. list-table::
   :header-rows: 1

   * - figure
     - fanout 8
     - fanout 4
   * - partition cells / registers
     - 43,239 / 13,743
     - 24,295 / 6,632
   * - top cells / registers
     - 14,930 / 4,252
     - 12,803 / 3,866
   * - design cells (four partitions and the top)
     - 187,886 (+56.6%)
     - 109,983 (-8.3%)
   * - macros in the block
     - 46
     - 70 (17 a partition)
   * - memory levels read in turn after a completion's write-back
     - 1
     - 3
   * - completion to decision, no contention
     - 16 cycles (bound 18)
     - about 22 cycles
   * - nodes, so decisions outstanding at once
     - 256
     - 64

Most of the difference is in the node array (23,395 cells at fanout 8,
6,148 at fanout 4, counted with the hierarchy kept) and the level-A
pairwise orders of ``part_select`` (6,158 and 1,989).

By cell count alone fanout 4 is nearer the plan. It is not kept, because
the requirements rule over the count rule and fanout 4 breaks three of
them:

* With one decision outstanding per node and 64 nodes, at most 64
  decisions are in flight. Over a round trip of about 320 cycles that is
  about 200 decisions a kilocycle, against the required 666.6.
* Three memory reads in turn after the write-back put completion to
  decision at about 22 cycles, over the bound of 18.
* The block would hold 70 macros, where the requirements name 46.

Fanout 8 stays, and the cell count stays over the plan's estimate. The
locked ``cells`` limits (twice the plan) and the size check's factor of 1.5
still pass at fanout 8.
