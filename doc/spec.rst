Menkent-TXS specification
=========================

Menkent-TXS picks the next send queue for the transmit DMA of a 400 Gb/s
host egress port. It serves 16,384 send queues with weighted fair queuing in
virtual time, in an 8-ary tree, and issues up to one decision per cycle at
893 MHz. It is built in ASAP7 as a top level, ``txs_top``, and one hardened
partition, ``txs_part``, placed four times (``u_part0`` to ``u_part3``).

The ports, words, registers and resets are in the interface description
(``doc/interface.rst``). This page gives the function, the arithmetic, the
pipeline, the memories, the floorplan and the clocking.

Tree
----

A queue number ``q[13:0]`` names every level of the tree.

.. list-table::
   :header-rows: 1

   * - level
     - name in this document
     - index
     - count
     - kept in
   * - 0
     - queue
     - ``q[13:0]``
     - 16,384
     - partition SRAM
   * - 1
     - group
     - ``q[13:3]``
     - 2,048 (512 a partition)
     - partition register files
   * - 2
     - node
     - ``q[13:6]``
     - 256 (64 a partition)
     - partition flops
   * - 3
     - branch
     - ``q[13:9]``
     - 32 (8 a partition)
     - partition flops
   * - 4
     - partition node
     - ``q[13:12]``
     - 4
     - top flops
   * - 5
     - root
     - none
     - 1
     - top flops (virtual time V)

The node fanout is the parameter ``NODE_FANOUT`` of the search and upper
levels, 8 as planned. The node number ``q[13:6]`` is also the decision tag.

Tags and comparison
-------------------

Every queue, group, node, branch and partition node carries a start tag S and
a finish tag F of 16 bits. Nodes, branches, partition nodes and V also keep
8 fraction bits in their flops, which take part in the arithmetic but not in
any comparison. Tags are compared with wraparound: ``a`` is not ahead of
``b`` (written ``a <= b``) when the 16-bit difference ``b - a``, read as a
signed number, is zero or positive. ``max`` and ``min`` of two tags follow the
same rule.

An entity is *backlogged* when its backlog flag is set (queue) or when any
child is backlogged (every other level). A queue, or a node on its path, is
*eligible* when its start tag is not ahead of V.

Charges
-------

A completion of ``b`` bytes charges the finished queue and each of its
ancestors with that entity's inverse weight ``w`` (12 bits, 0 to 4095):

* queue and group: ``c = min(C, (b * w) >> 12)`` in whole tag units;
* node, branch, partition node and V: ``c = min(C * 256, (b * w) >> 12)``
  in units of 1/256 of a tag.

``C`` is 256. The charged entity's tags become ``S' = S + c`` and
``F' = S' + c``, so that F estimates the end of the next service from the
size of the last one. A start tag that would lag V by more than the lag bound
``L = 16,384`` is clamped to ``V - L`` (and ``F' = S' + c``).

V moves on every accepted completion by its own charge (weight register
``VWEIGHT``), as one 16-bit add, compare and select in a single cycle, and is
raised by the root as described under Selection.

Restart
-------

An entity that becomes backlogged restarts its tags. It keeps its start tag
when that tag is ahead of V by at most the level's restart bound, and takes V
otherwise; F then equals S. A doorbell with the restart bit set takes V at
the queue in every case.

.. list-table::
   :header-rows: 1

   * - level
     - restart bound
     - reason
   * - queue, group, node
     - C (256)
     - at most one decision of a node is outstanding, so no entity at these
       levels runs more than one charge ahead of V
   * - branch
     - 8 C (2,048)
     - up to eight nodes of a branch are outstanding at once
   * - partition node
     - 64 C (16,384)
     - up to 64 nodes of a partition are outstanding at once

A tag that V has lapped while its entity was idle can appear ahead of V by at
most the bound. The entity then waits at most that much virtual time, which
is the restart's fairness error.

Tag window
----------

Every backlogged tag stays within 2^15 of V. It is never more than 64 C =
2^14 ahead (the largest restart bound, and a charge only follows service of an
eligible entity), and never more than L = 2^14 behind, by the clamp, provided
V moves by less than 2^14 between two charges of the same backlogged entity.
With the weights at their reset values V moves 1/8 of a tag for each 64-byte
completion. The weights must satisfy ``VWEIGHT * N <= w`` for each backlogged
entity that shares the port with N - 1 others of equal share; the reference
model checks the window with 32-bit tags kept beside the 16-bit ones.

Selection
---------

A node is *offered* from the cycle its partition's level B picks it until its
decision leaves the top, and *outstanding* until its completion is accepted.
An offered or outstanding node takes no part in selection.

Within a node (the refresh of that node):

1. Among its backlogged groups, take those that are eligible. If there are
   any, the group with the smallest F wins; otherwise the group with the
   smallest S wins. Ties go to the lower index.
2. Among the winning group's backlogged queues, the same rule picks the
   queue.
3. The node's *winner* is that queue. Its *eligibility time* ``e`` is
   ``max(S_group, S_queue)``. Its *wake time* is the smallest start tag that
   is ahead of V among the node's backlogged groups and the winning group's
   backlogged queues (none if there is no such tag).

A node whose winner is known is *ready*. A ready node becomes *stale* (its
winner is searched again) when V reaches its wake time, when a doorbell sets
a backlog flag below it, or when a register write changes a weight below it.

Above the node, the path rule applies. A ready node's path time is
``max(S_node, e)``; a branch's is ``max(S_branch, path time of its chosen
node)``; a partition's candidate time is the branch's. A child is eligible
when its path time is not ahead of V.

* Level A (per branch): among ready nodes that are not offered or
  outstanding, the eligible one with the smallest node F; if none is
  eligible, the one with the smallest path time.
* Level B (per partition): among branches with a level-A choice, the eligible
  one with the smallest branch F; if none, the smallest path time. The picked
  node becomes offered in the same cycle, and level A's choice for its branch
  is masked in the next cycle.
* Root: a partition is eligible when ``max(S_partition, candidate time)`` is
  not ahead of V. Among partitions whose head candidate is eligible the one
  with the smallest partition F issues; ties go to the lower partition. When
  no head is eligible but some head is waiting, V is raised to the smallest
  ``max(S_partition, candidate time)`` over the heads, and that head issues
  in the same cycle.

A partition offers a candidate that is not eligible only while all its
candidate credits are home, so such a candidate never waits behind another.

Quiescent rule. With no completion, doorbell or register access for 64
cycles and ``dec_ready`` low, the first decision after ``dec_ready`` rises is
exactly the one that the rules above give for the tags, flags and V at that
moment. The reference model predicts it.

Outstanding decisions
---------------------

A node has at most one decision outstanding, so the in-flight table holds
exactly one entry per node (256). This limits the 64 queues of one node to
one decision per DMA round trip (about 320 cycles), which caps a node's
share at about 1/213 of the decisions at full load. A node whose weight asks
for more is served at that cap, and its lag to V is then held by the clamp.

Completion path
---------------

A completion is never stalled. In arrival order, the top

1. registers it at the port;
2. reads the decision record named by the tag, checks it, and computes the
   charges of V and the partition node;
3. updates V and the partition node (one cycle), and sends the update through
   the outbound station to the partition, or writes it to the completion file
   when the partition has no update credit or older updates for it wait there.

A completion is dropped, and counted in ``DROPS``, when its tag is not
outstanding, its queue bits differ from the decision's, or its epoch differs
from the current one.

In the partition one pipeline serves completions, refreshes, doorbells and
register accesses, in that priority, with a register access given a slot at
least every 16 cycles. An operation is held while an earlier one on the same
node, or on the same SRAM row, lies between its read and its write, and is
issued only when every macro it needs is free in each of its cycles.

Completion-to-decision latency is at most 18 cycles without contention.

.. list-table::
   :header-rows: 1

   * - cycle
     - stage
   * - 1
     - completion input register
   * - 2
     - in-flight lookup, charges of V and partition node
   * - 3
     - outbound station
   * - 4
     - partition input register
   * - 5
     - SRAM reads: queue tags, queue weights and flags, group weight, group tags
   * - 6
     - charge multiply
   * - 7
     - tag add, clamp and write-back
   * - 8
     - group search (eight comparators)
   * - 9
     - winner group read
   * - 10
     - queue search (eight comparators), node entry written
   * - 11
     - level A
   * - 12
     - level B
   * - 13
     - partition output register
   * - 14
     - return station into the candidate queue
   * - 15
     - root selection
   * - 16
     - decision output register (``dec_valid`` seen)

Memories
--------

Every macro stands behind a project wrapper with a simulation model written
by the project.

.. list-table::
   :header-rows: 1

   * - level
     - contents
     - wrapper (macro)
     - count
     - word
   * - partition
     - queue tags
     - ``txs_sram_256x128`` (fakeram_256x128)
     - 4
     - a bank pair (two SRAMs) holds a group's 8 queues x {S, F} in one row;
       pair = ``q[3]``, row = ``q[11:4]``, queues 0 to 3 in the first SRAM,
       queue ``k`` at bits ``32k+31:32k`` as {F, S}
   * - partition
     - queue weights and backlog flags
     - ``txs_sram_256x128`` (fakeram_256x128)
     - 2
     - SRAM = ``q[3]``, row = ``q[11:4]``, queue ``k`` at bits
       ``16k+15:16k`` as {flag, 3 zero bits, w[11:0]}
   * - partition
     - group tags
     - ``txs_rf_64x64`` (fakeregfile_64x64)
     - 4
     - row = node ``q[11:6]``; file ``j`` holds groups ``2j`` and ``2j+1``
       of the node, group at bits ``32i+31:32i`` as {F, S}; bit mask
   * - partition
     - group weights
     - ``txs_sram_256x32`` (fakeram7_256x32)
     - 1
     - row = ``q[11:4]``, half = ``q[3]``, {4 zero bits, w[11:0]}
   * - top
     - in-flight table
     - ``txs_rf_128x64`` (fakeregfile_128x64)
     - 2
     - entry = tag, row = ``tag[7:1]``, half = ``tag[0]`` under the bit
       mask; the decision file holds {queue bits ``q[5:0]``, 26 zero bits},
       the completion file holds waiting completions {bytes, empty, queue
       bits, 9 zero bits}

The 256x128 SRAMs and the 256x32 SRAM have no write mask, so a partial write
is a read-modify-write. After every core reset an init walk of 256 cycles
writes every row: tags 0, flags 0, and weights to their reset values (queue
512, group 64). Nothing is accepted before it ends.

Reset values of the weights give equal shares: queue 512, group 64, node
2048, branch 256, partition node 32, V 8.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - mode
     - clk
     - reg_clk
     - held
   * - func
     - 1.1198 ns (893 MHz)
     - 10 ns, asynchronous
     - scan_en = 0, test_mode = 0
   * - shift
     - 10 ns
     - 10 ns
     - scan_en = 1, test_mode = 1

Every flop array with an enable sits behind a clock gate (``txs_clock_gate``)
whose test enable is ``scan_en``. Every flop is a scan flop. Synchronizers and
reset synchronizers are bypassed when ``test_mode`` is 1. Each partition has
four chains on ``scan_in[3:0]`` and ``scan_out[3:0]``; the top has four of
its own (three on ``clk``, one on ``reg_clk``), so the top ports are
``scan_in[19:0]`` and ``scan_out[19:0]``.

Partition ports
---------------

Every partition port is registered at the partition edge. The top reaches
each partition through an outbound station and a return station, one
register stage each way.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``clk``
     - in
     - 1
     - core clock (the partition's tap of the H-tree)
   * - ``rst``
     - in
     - 1
     - synchronous reset, high active, from the top's reset distribution
   * - ``scan_en``, ``test_mode``
     - in
     - 1 each
     - test controls
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4 each
     - the partition's four scan chains
   * - ``vt``
     - in
     - 16
     - V (integer part) as the top had it two cycles before
   * - ``upd_valid``, ``upd_node``, ``upd_queue``, ``upd_bytes``, ``upd_empty``
     - in
     - 1, 6, 6, 16, 1
     - a completion update: node ``q[11:6]``, queue bits ``q[5:0]``, bytes
       and the empty flag
   * - ``upd_credit``
     - out
     - 1
     - one update has left the partition's update queue (depth 4)
   * - ``cand_valid``, ``cand_node``, ``cand_queue``
     - out
     - 1, 6, 6
     - a candidate: node and queue bits of its winner
   * - ``cand_start``, ``cand_finish``
     - out
     - 16 each
     - the winner queue's S and F, for the decision word
   * - ``cand_time``
     - out
     - 16
     - the candidate's path time below the partition node
   * - ``cand_credit``
     - in
     - 1
     - the top has freed one entry of this partition's candidate queue
       (depth 6); the partition starts with 6 credits
   * - ``cand_busy``
     - out
     - 1
     - some node of the partition is backlogged
   * - ``db_valid``, ``db_queue``, ``db_restart``, ``db_stop``
     - in
     - 1, 12, 1, 1
     - a doorbell for queue ``q[11:0]`` of this partition
   * - ``db_credit``
     - out
     - 1
     - one doorbell has left the partition's doorbell queue (depth 4)
   * - ``cfg_valid``, ``cfg_write``, ``cfg_addr``, ``cfg_wdata``
     - in
     - 1, 1, 16, 32
     - a register access, one at a time
   * - ``cfg_ack``, ``cfg_rdata``
     - out
     - 1, 32
     - the access is done (one cycle), with read data

``cfg_addr`` is ``{space[3:0], index[11:0]}``. The spaces are 0 queue
weight, 1 queue tags, 2 group weight, 3 group tags, 4 node weight, 5 node
tags, 6 node state, 7 branch weight and 8 branch tags, with the contents of
the matching registers in the interface description. Other spaces read 0.
