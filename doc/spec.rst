Menkent-TXS specification
=========================

Menkent-TXS picks the next send queue for the transmit DMA of a 400 Gb/s
host egress port. It serves 16,384 send queues with weighted fair queuing in
virtual time, in an 8-ary tree, and issues up to one decision per cycle at
893 MHz. It is built in ASAP7 as a top level, ``txs_top``, and one hardened
partition, ``txs_part``, placed four times (``u_part0`` to ``u_part3``).

The ports, words, registers and resets are in the Menkent-TXS interface
description. This page gives the function, the arithmetic, the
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
a finish tag F of 16 bits. Nodes and branches also keep 8 fraction bits in
their flops, and partition nodes and V keep 12. Fraction bits take part in
the arithmetic but not in any comparison. Tags are compared with wraparound:
``a`` is not ahead of ``b`` (written ``a <= b``) when the 16-bit difference
``b - a``, read as a signed number, is zero or positive. ``min`` of two tags
follows the same rule. The path time (Selection) is the largest of several
tags taken with V as the reference: only tags ahead of V take part, and a
path with none is eligible.

An entity is *backlogged* when its backlog flag is set (queue) or when any
child is backlogged (every other level). A queue, or a node on its path, is
*eligible* when its start tag is not ahead of V.

Charges
-------

A completion of ``b`` bytes charges the finished queue and each of its
ancestors with that entity's inverse weight ``w`` (12 bits, 0 to 4095):

* queue and group: ``c = min(C, (b * w) >> 12)`` in whole tag units;
* node and branch: ``c = (b * w) >> 12`` in units of 1/256 of a tag;
* partition node and V: ``c = (b * w) >> 12`` in units of 1/4096 of a tag.

``C`` is 256. The fractional charges never reach the cap (at most 256 and 16
tags). The reset weights give equal shares with no charge rounded to zero for
a 64-byte frame: a queue is charged 8 tags, a group 1, a node 1/8, a branch
1/64, a partition node 1/512 and V 1/2048. The charged entity's tags become ``S' = S + c`` and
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
otherwise; F then equals S. A start tag whose integer part equals V's is kept
at nodes and branches and takes V at a partition node. A doorbell with the
restart bit set takes V at the queue in every case. At nodes and branches a
tag that takes V or ``V - L``, by a restart, the clamp or the idle lift, gets
V's integer part and a zero fraction.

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

While a node, branch or partition node is idle, its start tag is pulled up to
``V - L`` whenever it lags further (one node of a partition is visited each
cycle, which is enough because V moves at most 16 tags a cycle by charges).
A tag at these levels is therefore never lapped, and its bound only confirms
what the outstanding limit already gives. A queue or group tag that V has
lapped while idle can appear ahead of V by at most C, and the queue then
waits at most that much virtual time, which is the restart's fairness error.

Tag window
----------

A 16-bit comparison gives the true order of two tags only while they differ
by less than 2^15. The rules above keep every pair of tags that selection
compares inside that window. The proof rests on five assumptions:

1. Every charge is at most C = 256 whole tags (the saturation under
   Charges).
2. Below an entity with restart bound R at most R / C decisions are
   outstanding: one below a queue, group or node, 8 below a branch and 64
   below a partition node.
3. Every charge leaves the start tag at most L = 2^14 behind V (the clamp).
4. V only moves forward. Its step at a completion is its own charge, at most
   16 tags, and a raise takes it to the smallest path time of a waiting head.
5. Between two charges of the same backlogged entity, V advances by less
   than D = 2^14 - C = 16,128. The weight rule below gives this.

*Lead.* A start tag is never more than its restart bound R ahead of V, and
so never more than 2^14. A decision issues only when no start tag on its
path is ahead of V, after a raise if there is one (Selection). From then on
an entity is charged only by completions of decisions outstanding below it,
at most R / C of them, each by at most C. A restart keeps a tag only when it
is at most R ahead, and otherwise takes V. The branch needs one more step,
because level B reads its start tag when it picks a node, and other nodes of
the branch can complete between that pick and the issue. Candidates leave a
partition in the order they were picked, so each node of the branch counts
at most once among those completions and the decisions outstanding after the
issue, and the branch stays within 8 C. A finish tag lies at most C above its
start tag.

*Lag.* A backlogged start tag is less than L + D behind V. A charge leaves
it at most L behind (assumption 3), a restart never leaves it behind V, and
until the next charge V advances by less than D (assumption 5).

*Window.* Every backlogged tag lies less than L + D = 2^15 - C behind V and
at most 2^14 + C ahead, so within 2^15 of V. The comparisons that the rules
make hold:

* a start tag or path time against V, by the two bounds above;
* finish tags of eligible entities, because each lies between V - L - D and
  V + C, so two differ by less than L + D + C = 2^15;
* start tags and path times that are all ahead of V, as when no sibling is
  eligible or for the wake time, because each lies at most 2^14 ahead;
* the clamp's own test, because S + c lags V by less than L + D.

A path time takes the largest of tags at different levels, and there a tag
L + D behind V can meet a partition node 2^14 ahead, more than 2^15 apart.
The largest is therefore taken with V as the reference: a tag that is not
ahead of V is never larger than one that is, and tags that are both ahead
are compared as above. An eligible path needs no largest, only that every
tag on it is not ahead of V.

*Weight rule.* V moves no faster than any backlogged entity's share. For an
entity that receives a fraction f of the port's bytes at full load, this is
``VWEIGHT <= 4096 * f * w`` for a queue or group, ``VWEIGHT <= 16 * f * w``
for a node or branch and ``VWEIGHT <= f * w`` for a partition node, because V
is charged in 1/4096 of a tag. The reset weights meet it with equality for
every entity at its equal share (for a queue, 4096 x 512 / 16,384 = 128). An entity that is served at its share
is charged at least as fast as V moves, and V advances by about one of its
own charges between two of them. A node held at the cap under Outstanding
decisions gets less than its share and is charged once a round trip of about
320 completions, so V advances by up to 320 of its own steps between two of
the node's charges. V's largest step, ``(65,535 * VWEIGHT) >> 12`` in 1/4096
of a tag, stays below 16 tags for every ``VWEIGHT``, so 320 steps stay below
D. Raises count towards the advance. The reference model checks
assumption 5 at every charge, with 32-bit tags kept beside the 16-bit ones.

The proof takes V as moving only by charges and raises, which is why
``VTIME`` can be read but not written.

Two effects make the service differ from the weights.

*Saturation.* A queue or group charge saturates at C for frames above
2^20 / w bytes, and such a frame is charged as if it were that size. At the
reset queue weight 512 that is every frame above 2,048 bytes, so a queue that
sends 9,000-byte frames is charged for 2,048 and can take up to 4.4 times the
bytes of an equal sibling. The group and the levels above are charged in
full (a group at its reset weight 64 saturates only above 16,384 bytes, and
the upper levels never do with 16-bit byte counts), so the error stays among
the queues of one group. To avoid it, give a queue an inverse weight of at
most 2^20 divided by its largest frame. Each charge is also rounded down, by
less than one unit of its level (a tag for queues and groups, 1/256 of a tag
above), so a weight chosen this way should still charge the smallest frame
several units.

*Restart.* A restart of a queue or group reads a tag that V has lapped as
ahead when it falls within C, and keeps it. The queue then waits until V
reaches the tag, at most one 2,048-byte frame of its own service at the reset
weight. It can happen only after the queue has stayed idle while V advanced
by about 2^16 - C or more. A doorbell with the restart bit set avoids it.
Nodes, branches and partition nodes are never lapped (Restart).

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
or clears a backlog flag or restarts a queue below it, or when a register
write changes a weight below it.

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
  in the same cycle. A raise clears V's fraction.

Ties go to the lower index at levels A and B, and a raise takes the lower
partition.

A partition offers a candidate that is not eligible only while all its
candidate credits are home, so such a candidate never waits behind another.

Quiescent rule. With no completion, doorbell or register access for 64
cycles and ``dec_ready`` low, the first decision that the root issues after
``dec_ready`` rises is exactly the one that the rules above give for the
tags, flags and V at that moment, except that candidates offered while a
woken node waited for its search keep their order (below). The reference
model predicts it.

Searches after a wake
~~~~~~~~~~~~~~~~~~~~~

When V reaches the wake time of ready nodes, they turn stale together, but
their partition searches them again one at a time. Its refresh logic takes
stale nodes in round-robin order of node number, starting from the node
after the last one it refreshed, and a node made stale by a doorbell or a
register write takes its turn in the same order. After a core reset it starts
at node 0. A woken node is offered
only after its search ends. Until then, levels A and B go on choosing by the
rules above among the nodes that the partition holds ready: nodes that were
not woken, woken nodes whose searches have ended, and nodes that a
completion has made ready meanwhile. Each node offered in that time goes to
the top ahead of the woken node. A wake therefore lets the decisions depart
from the exact order in this way and in no other:

* Only a woken node whose search has not ended is passed over, and only by
  nodes of its own partition.
* The woken nodes are searched in the round-robin order of the refresh
  logic.
* The search of a woken node ends at most ``13 + 3i + 3m`` cycles after V
  reaches the partition. Here i is the number of nodes that the refresh
  logic searches before it from that cycle on, and m is the number of
  completions, doorbells and register accesses that the partition takes
  from 16 cycles before that cycle until the search ends. The node can be
  offered two cycles after its search ends, and the partition offers at
  most one node a cycle, so at most ``15 + 3i + 3m`` offers pass it.
* In the cycle that V reaches the partition, level B still works from level
  A's choices of the cycle before, so a woken node can be offered in that
  cycle with the winner of its last search. The issued candidate's credit is
  back when the raised V reaches the partition, which can offer in that cycle
  from level A's choices of the cycle before.

A charge of V reaches the partitions five cycles after the completion port
takes its completion, and a raise reaches them four cycles after the
transfer that lets the root issue the raised decision.

The bound follows from the partition's pipeline. The refresh logic
registers its pick, so the first search issues two cycles after V reaches
the partition, and a search ends 11 cycles after its issue, with its
follow-on read. Each search takes the issue slot twice, once for the refresh
and once for its follow-on read, and the refresh pointer moves a cycle after
each issue, so the searches end three cycles apart. Completions go ahead of
refreshes, and so do doorbells and register accesses once they have waited.
Each of them takes the issue slot once, a completion takes it again for its
follow-on read, and its memory reservations can hold a search's follow-on
read back. The three cycles an operation allow for these, and are an
estimate from the slots rather than a proof. A refresh that has waited 16
cycles goes ahead of completions and doorbells, so a stream of them cannot
hold the searches off. Probes in run r17 saw exactly ``13 + 3i`` cycles for
the 57 nodes that corner 9 of the bench wakes at once, never more for a
search with no other operation in the partition, and at most 2.3 cycles an
operation under traffic.

The design keeps this order for cost. Holding levels A and B until the woken
nodes are searched would change the comparison network on the partition's
critical path, and with it the layout and the sign-off of both levels.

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
from the current one. A decision is outstanding from the cycle it is
transferred at the port, so a completion taken in that cycle or later finds
it, and a copy of the node's last completion is dropped while the node's
next decision waits at the port.

In the partition one pipeline serves completions, refreshes, doorbells and
register accesses, in that priority. A register access goes ahead of the
others once it has waited 4 cycles, and then waits only for its memories
and, for a weight write, for its node, so it issues within about 24 cycles
(21 seen in run r47). An operation is held while an earlier one on the same
node, or on the same SRAM row, lies between its read and its write, and is
issued only when every macro it needs is free in each of its cycles. A node
that an operation leaves ready or stale is seen by level A and the refresh
logic in the next cycle, and can be offered or refreshed in the one after.
A doorbell or a weight write below such a node waits for those two cycles,
so that a stream of them cannot hold the node from one operation to the
next and keep it from being offered or searched.

Two doorbells taken in one cycle for one node reach the partition one after
the other, and the top marks the first (``db_pair``). When the first has
written, it hands its claim on the node to the second instead of releasing
the node, and the second issues next on that claim and releases the node as
usual. No refresh, offer or other operation reaches the node between the
two, so they give the outcome of both applied at once, and the two-cycle
hold follows the second. The second goes ahead of every operation but a
follow-on read as soon as its memories are free, because only it can
release the node. For the same reason, a register access that has waited
long enough to go ahead of the others does not take the pipeline alone
while it waits for a node whose claim is handed over, and goes ahead again
once the second doorbell has issued. The refresh picks only nodes that no
operation holds, so it never waits for a handed claim.

A doorbell takes effect in its partition's write stage, 7 cycles after its
transfer without contention. Under load it waits in the top's queue of its
partition (8 entries) and in the partition's own queue (4 entries), which
the top fills on credit, so at most 11 doorbells are ahead of it. A doorbell
at the head of the partition's queue goes ahead of completions and
refreshes once it has waited 16 cycles. Three operations on its node can
still go first, each followed by the two cycles of hold:

* one already in flight, at most a search, which holds the node up to 20
  cycles when completions hold its follow-on read back;
* the refresh that the hold lets in when that operation leaves the node
  stale, up to 20 cycles;
* one register access that has waited 4 cycles, whose weight write takes
  the node for up to 6 cycles and leaves it stale, so that its refresh
  follows.

That is at most ``16 + 22 + 22 + 8 + 22 = 90`` cycles for each doorbell, so a
doorbell takes effect at most ``12 * 90 + 7 = 1,087`` cycles after its
transfer, which the interface rounds up to 1,100. Like the search bound,
this is an estimate from the slots rather than a proof. The longest seen in
the top's bench was 223 cycles, with both lanes ringing one busy partition
in every cycle (run r46), and the longest wait at the head of a partition's
queue was 77 cycles, with a weight write to the node every 7 cycles, which
only the partition's own bench can give (run r47).

The partition applies a completion's charges in its write stage, against V
as the top had it in the cycle the completion was issued into the pipeline.
Up to eight nodes of a branch are outstanding, so several charges of one
branch can be on their way at once, and the branch takes them in the order
the partition issues them, which can differ from the order of arrival:

* The top sends a partition its completions in arrival order while the
  partition has update credit and none of its completions wait in the
  completion file. Once one waits there, the later ones wait too. The file
  gives a partition that has credit its waiting completion of the lowest
  node, one completion a cycle, with the partitions taking turns.
* The partition issues the first completion in its update queue when every
  macro it needs is free and its node is not held. Otherwise the second one
  can issue in its place, and no other completion passes the first. A
  completion cannot issue three cycles after one of the same bank pair,
  because that one's queue-tag write falls in the cycle of this one's read.

A queue, group or node has at most one charge on its way, and V and the
partition nodes are charged at the top in arrival order, so the order
matters only to branches. A branch's start tag is the sum of its charges in
any order until the clamp acts, but its finish tag is the start tag plus the
charge applied last, so it follows the partition's order. The clamp also
makes the start tag depend on the order, because a charge applied after the
clamp is added to ``V - L``. A branch with a charge on its way stays
backlogged, because the completed queue keeps its flag until the charge
lands, so a restart or lift can meet such a charge only after a doorbell has
stopped that queue. Tags wrap in 24 bits, which does not change the sum.

Completion-to-decision latency is at most 18 cycles without contention. The
two bank pairs let a partition apply about two completions every three
cycles, so a burst of 64 completions into one partition, alternating bank
pairs, is applied within 96 cycles. With ``dec_ready`` high and some node
backlogged, not offered and not outstanding, a decision leaves within 64
cycles even when no completion is in flight (the raise of V guarantees it).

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
2048, branch 256, partition node 512, V 128.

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
whose test enable is ``scan_en``. The data registers of each pipeline stage
count as such an array: they load only with the stage's valid operation and
hold their value otherwise, so no reader may use them without that valid.

Every flop is on a scan chain except the stages of the three reset
synchronizers, which ``test_mode`` bypasses, as it bypasses the other
synchronizers. The kit's only flop with an asynchronous clear has no scan
twin, so the port flops that ``rst_n`` clears at once (``dec_valid``,
``db0_ready``, ``db1_ready``) take a scan multiplexer in front of D, and
``test_mode`` holds their clear off. Each partition has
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
     - one update has left the partition's update queue (depth 8)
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
   * - ``db_pair``
     - in
     - 1
     - the next doorbell was taken in the same cycle for the same node
   * - ``db_credit``
     - out
     - 1
     - one doorbell has left the partition's doorbell queue (depth 4)
   * - ``cfg_valid``, ``cfg_write``, ``cfg_addr``, ``cfg_wdata``
     - in
     - 1, 1, 16, 12
     - a register access, one at a time; every writable register of a
       partition is a 12-bit weight
   * - ``cfg_ack``, ``cfg_rdata``
     - out
     - 1, 32
     - the access is done (one cycle), with read data

A data port is defined only in the cycles of its valid or acknowledge.
Outside them ``cand_node``, ``cand_queue``, ``cand_start``, ``cand_finish``
and ``cand_time`` hold the last candidate (zero after reset), and
``cfg_rdata`` is zero from the second cycle of a reset on.

``cfg_addr`` is ``{space[3:0], index[11:0]}``. The spaces are 0 queue
weight, 1 queue tags, 2 group weight, 3 group tags, 4 node weight, 5 node
tags, 6 node state, 7 branch weight and 8 branch tags, with the contents of
the matching registers in the interface description. Other spaces read 0.

Floorplan
---------

The block is a rectangle of about 1.2:1. The four partition instances form a
2 x 2 array around a vertical spine of top logic that runs from the south
edge to the north edge. The west instances are placed R0 and the east
instances MY, so the interface edge of every partition faces the spine. The
channel between the north and south rows and the die margins are plain
channels of at most 12 um, and they carry hard placement blockages.

Utilization is the area of the standard cells and of the level's own macros
over its placement area, measured on the placed netlist at the floorplan. It
starts at 52% in the partition and in the top. The placement area of the
partition is its core, and that of the top is the spine.

Partition
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - macro
     - size (um)
     - count
     - area (um2)
   * - 256x128 SRAM
     - 16.72 x 84
     - 6
     - 8,426.9
   * - 64x64 register file
     - 8.36 x 28
     - 4
     - 936.3
   * - 256x32 SRAM
     - 8.36 x 42
     - 1
     - 351.1
   * - total
     -
     - 11
     - 9,714.3

The partition's core area is ``(A_cells + 9,714 um2) / 0.52``, where
``A_cells`` is the standard-cell area measured at the first synthesis. The
first estimate of 26,000 cells (Sizes) of about 0.2 um2 each gave 5,200 um2
and a core of about 28,700 um2, for example 184 x 156 um (52.0%). The
outline is fixed at RTL freeze from the measured figure and rounded to the
row height (0.27 um) and the site width (0.054 um).

At RTL freeze the scan netlist measured 8,348.0 um2 of cells, which with the
macros gives a core of 34,735 um2. The core width that makes the top 1.2:1 is
202.485 um, so the partition outline is fixed as follows.

.. list-table::
   :header-rows: 1

   * - partition outline
     - size (um)
   * - core
     - 202.500 x 171.720
   * - die, with 1.08 um margins
     - 204.660 x 173.880
   * - starting utilization
     - 51.9%

In the partition's own frame the interface edge is the east edge.

* The six 256x128 SRAMs stand in one row along the north edge, from the west
  corner, as three facing pairs. Their pins lie on one long edge on M4, so
  the west SRAM of a pair is placed MY and the east one R0, and the two share
  an 11 um pin channel. The row is 3 x (2 x 16.72 + 11) = 133.3 um wide and
  84 um high. No SRAM is turned, because its M4 supply pins would then run
  parallel to the M5 straps, which could no longer reach them.
* The four register files and the 256x32 SRAM stand in a second row south
  of the SRAM row, between it and the logic, placed MY so that their pins
  face east.
* The node and branch arrays, their search logic, the port registers and the
  update, candidate and doorbell queues sit along the east edge. The queue
  search sits at the south end of the pin channels, because the SRAM read
  and its eight comparators share one cycle.
* The pin channels and the space around both macro rows hold the hold
  buffers that the macro inputs need.
* The 221 partition pins are on the east edge on M4, grouped by prefix, with
  ``clk`` at the middle of the edge.

Top
~~~

The spine holds the top's own logic and its two 128x64 register files
(8.36 x 33.6 um, 561.8 um2 together). The port registers, the root, V, the
in-flight table and the register engine sit at the spine's foot beside the
pins. Each partition's outbound and return stations sit in the spine about
halfway between the foot and that partition's pins, so that each station
splits its wire into two runs of about equal length. Top wires that do not
fit in the spine cross the partitions on M6 and M7.

.. list-table::
   :header-rows: 1

   * - size
     - rule
     - from the first estimate
   * - spine width ``w_s``
     - ``(A_top + 561.8 um2) / (0.52 * H)``
     - 22 um for 16,000 cells (about 3,200 um2)
   * - margin ``m``
     - at most 12 um
     - 6 um
   * - channel ``c``
     - at most 12 um
     - 10 um
   * - die width ``W``
     - ``2 * 184 + w_s + 2 * m``
     - 402 um
   * - die height ``H``
     - ``2 * 156 + c + 2 * m``
     - 334 um

The die is then 1.20:1 and 134,268 um2. Like the partition outline, these
figures are fixed at RTL freeze from the measured cell areas.

At RTL freeze the top's own cells measured 2,681.9 um2, which over the spine's
368.82 um of rows at 52% gives a spine 16.956 um wide. The top outline is
fixed as follows.

.. list-table::
   :header-rows: 1

   * - top outline
     - size (um)
   * - die
     - 440.484 x 369.900 (1.19:1)
   * - spine
     - 16.956 x 368.820
   * - channel between the partition rows
     - 10.008
   * - margins
     - 6.000

Every pin of the block is on the south edge, from west to east in the DMA's
order: decisions, completions, doorbells, register port, then clocks, resets
and test, with bit 0 of each bus at its west end.

.. list-table::
   :header-rows: 1

   * - group
     - pins
   * - decisions
     - 66
   * - completions
     - 41
   * - doorbells
     - 36
   * - register port
     - 83
   * - clocks and resets
     - 4
   * - test
     - 42
   * - total
     - 272

The pins are on M5 at two tracks (0.096 um), so they take about 26 um, and
they are placed so that ``clk`` lies on the spine's centre line, where the
H-tree starts. The 112 pins that fall west of the spine's foot (the
decisions, the completions and the first doorbell pins) run along the south
margin, which has 218 tracks of M4 and M6 in its 6 um.

.. list-table::
   :header-rows: 1

   * - level
     - signal routing
     - supply
   * - partition
     - M1 to M5
     - M1 and M2 rails, M5 straps and pins
   * - top
     - M1 to M7, with the H-tree on M6 and M7
     - M1 and M2 rails and M5 straps in the spine, M8 and M9 straps
       across the die

Clocking
--------

``clk`` enters at its pin at the spine's foot. A scripted H-tree on M6 and M7
carries it to the die centre and on to five taps: the ``clk`` pin of each
partition instance, at the middle of its spine-side edge, and the tap of the
top logic. Below each tap the tree builder makes an ordinary tree.

.. list-table::
   :header-rows: 1

   * - level
     - from
     - to
     - layer
     - planned length
   * - trunk
     - ``clk`` pin
     - die centre
     - M7
     - 167 um
   * - 1
     - die centre
     - middle of each row, on the spine's centre line
     - M7
     - 83 um each
   * - 2
     - middle of each row
     - the ``clk`` pins of the two partitions of that row, and the top's tap
     - M6, M7
     - 11 um each

Every branch point of a level has a buffer of the same cell, and every wire
of a level has the same length, layer and width (M6 and M7 have the same
pitch and width). Each level-2 buffer drives three stubs. On the south row
the third stub runs 11 um south along the centre line to the top's tap, and
on the north row it runs 11 um north into a load equal to the tap's, so that
both level-2 buffers carry the same load. Repeaters on the trunk, if it needs
them, are shared by every tap and add no spread.

.. list-table::
   :header-rows: 1

   * - quantity
     - limit
     - planned
   * - spread of the five tap arrivals
     - 15 ps at every corner
     -
   * - insertion delay, ``clk`` pin to any register or macro clock pin
     - 600 ps
     - 250 ps to the taps, 300 ps below them
   * - skew
     - 100 ps
     -

The insertion delay and skew are measured flat across both levels with
extracted parasitics. The tree of the top logic, below its tap, is balanced
to the insertion of the partitions' own trees, which the partition's timing
views give. Setup uncertainty is 35 ps and hold uncertainty 8 ps in every
mode.

The partition's tree puts the clock pins of its SRAMs and register files on
the same tree as its registers, at the same insertion. A macro clocked apart
from the registers around it turns the difference into hold time on its
inputs, which the 5% OCV then widens.

``reg_clk`` has its own small tree from its pin on the south edge to the
register port logic at the spine's foot. It has no phase relation to
``clk``. Every crossing between the two clocks, and every asynchronous reset
input, is bounded by a maximum delay of one ``clk`` period (1.1198 ns).

The register port sees the core reset through a synchronizer of its own on
``reg_clk``, whose output falls at once with ``rst_n``. Only ``reg_ack``
takes that output through logic: it rises only while the core is out of
reset. ``pending`` follows ``reg_ack`` a cycle later, the read data is
captured while the access waits for its acknowledge, and the flag that holds
off a ``done`` left from before the reset takes the core reset through a
plain next stage of the synchronizer. Where ``rst_n``
falls within the setup time of a ``reg_clk`` edge, ``reg_ack`` may resolve
either way there, and the port then either acknowledges the access with its
data or keeps it pending for the core to serve after init, never a mix.

In shift mode both clocks run at 10 ns through the same trees. ``scan_en``
opens every clock gate and ``test_mode`` bypasses the synchronizers. No scan
chain crosses from one clock to the other.

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``. In the partition, M1 and
M2 rails follow the rows and vertical M5 straps cross the core, over the
macros as well, where they meet the macros' M4 supply pins. The M5 straps are
the partition's supply pins. The top has the same rails in the spine, with
M5 straps twice as dense (a pair every 2.7 um), because its clock buffers
gather at the spine's foot beside the register files, whose halo cuts a
strap. Horizontal M8 and vertical M9 straps cross the whole die. Stacked
vias through M6 and M7 join the M8 straps to the partitions' M5 pins and to
the spine's M5 straps, off the tracks of the H-tree. The M9 straps are the
block's supply pins.

The drop of a partition adds to the drop of the top grid that feeds its pins,
so the 2.5% limit per rail is shared between the levels. The figures are
static drops at the typical corner (0.7 V).

.. list-table::
   :header-rows: 1

   * - level
     - share per rail
     - at 0.7 V
     - measured from
   * - partition
     - 1.0%
     - 7.0 mV
     - its M5 supply pins
   * - top
     - 1.5%
     - 10.5 mV
     - its M9 supply pins to its cells and the partition pins
   * - block
     - 2.5%
     - 17.5 mV
     - the M9 supply pins

The cells' power comes from the activity of the sustained workload
(``+test=workload``) on the final netlist, at the typical corner. The
macros' power is fixed for the analysis as below, and it is added to what
their Liberty views give, which is an energy on each clock edge whether
the macro is accessed or not. These figures rest on abstract models and are
estimates. The power goals are 67.2 mW for a partition and 284.8 mW for the
block, 5% below release 1.2. Most of the logic's power is in the clock
pins of flops that load in every cycle, so every register group that the
workload leaves idle sits behind a clock gate (Clocks and modes).

.. list-table::
   :header-rows: 1

   * - macro
     - power each
     - count
     - total
   * - 256x128 SRAM
     - 2.5 mW
     - 24
     - 60 mW
   * - 256x32 SRAM
     - 1.0 mW
     - 4
     - 4 mW
   * - 64x64 register file
     - 1.5 mW
     - 16
     - 24 mW
   * - 128x64 register file
     - 1.5 mW
     - 2
     - 3 mW
   * - total
     -
     - 46
     - 91 mW (22 mW a partition, 3 mW in the top)

Sizes
-----

The planned sizes are the measured cell counts of the design at
``NODE_FANOUT`` = 8, with 46 macros (11 in each partition and 2 in the
top), counted on the build of release 2.3 (run record Cell counts). A count takes every standard cell,
including the clock tree, the hold buffers and the tie cells, and leaves out
macros, partition instances, tap cells and fillers. The routed count is
taken after fill, with the fillers left out.

.. list-table::
   :header-rows: 1

   * - level
     - synthesis
     - placement
     - routing
   * - ``txs_part`` (each)
     - 44,601
     - 49,503
     - 53,497
   * - ``txs_top`` (own logic)
     - 14,962
     - 17,938
     - 22,855
   * - total (4 partitions and the top)
     - 193,366
     - 215,950
     - 236,843

The first estimate, made before the RTL was written, was 26,000 cells for
the partition and 16,000 for the top's own logic, 120,000 in all.

From synthesis to routing the layout adds hold buffers (3,093 in the
partition, 2,124 in the top), the clock tree (978 and 448 cells) and repair
and port buffers, and it removes or renames 1,598 and 912 of the
synthesized cells.

The sign-off ceilings stay at 52,000 cells for the partition and 32,000 for
the top. They are counted on the synthesis netlist without buffers and tie
cells, and the size check allows 1.5 times a ceiling.

The node fanout moves the size most. ``NODE_FANOUT`` is 8. A trial synthesis
at fanout 4 came to 109,983 cells in all (run r09), but it breaks three
requirements. Its 64 nodes allow only 64 decisions in flight, about 200
decisions a kilocycle against the required 666.6. Its three memory levels,
read in turn after a completion, put completion to decision at about 22
cycles against the bound of 18. The block would need 70 macros instead of 46.
Fanout 8 is therefore the plan, and the sizes above are measured at it. The
queue count stays at 16,384 at any fanout, so a lower fanout deepens the tree
and changes the macro shapes.

Partition by unit
~~~~~~~~~~~~~~~~~

The flat netlist has no hierarchy, so the partition is synthesized again
with every module kept (run record Cell counts). Optimised across the module borders, with each
cell then put back into a module, that run gives the flat count, and its
figures are the breakdown below. It folds the searches into the modules
around them and leaves logic that it shared between modules at the
partition's own level. Built module by module, the partition comes to 51,845
cells instead, 16.2% more, mostly because every register bit that leaves
its module then needs an inverter (the flops that synthesis may use give
only the inverted output). Those figures are given beside, and neither
column is scaled.

.. list-table::
   :header-rows: 1

   * - unit
     - contents
     - cells
     - registers
     - cells, module by module
   * - node entries
     - 64 node and 8 branch entries, their compares and write decode, the
       pipeline's read ports
     - 16,477
     - 9,126
     - 24,456
   * - levels A and B
     - pairwise orders, 8 level-A searches, the level-B search, choice and
       output registers
     - 8,175
     - 1,003
     - 10,125
   * - charge multipliers
     - 4 products of 16 x 12 bits
     - 1,449
     - 0
     - 1,456
   * - queues
     - update, doorbell and follow-on read queues
     - 1,042
     - 625
     - 1,691
   * - pipeline control
     - issue, with the release registers of the hold, and refresh
     - 621
     - 104
     - 1,427
   * - rest of the pipeline
     - group and queue searches, pipeline registers, tag arithmetic, memory
       access, init walk, register reads
     - 12,410
     - 2,798
     - 12,286
   * - port registers and shared logic
     - port registers, and the logic left at the partition's own level
     - 4,427
     - 130
     - 404
   * - total
     -
     - 44,601
     - 13,786
     - 51,845

The partition has no stations, which sit in the top (1,592 cells module by
module, 764 of them registers), and the completion file is a register-file
macro of the top.

The top's own logic is 6% under its first estimate, so the whole difference
lies in the partitions, each 72% over its 26,000. The first estimate had no
split by unit, so it cannot show which unit it under-counted. The breakdown
shows where the cells go, and each large unit follows from a rule of this
specification:

* The node entries hold 64 nodes of 136 flop bits each (start tag with its
  fraction bits, finish tag, weight, winner queue with its tags, path and
  wake times, mask, state, rung and the busy and eligible flags), 8,704
  registers, and 416 more in the 8 branches. At one decision outstanding per
  node and a round trip of about 320 cycles, the required 666.6 decisions a
  kilocycle need at least 214 nodes, which the 256 nodes of fanout 8 give
  and the 64 of fanout 4 do not. Every node compares its wake time and its
  path time with V in every cycle and has four clock gates with their write
  decode, and the pipeline reads any node through 64-way multiplexers
  (2,497 cells module by module).
* Levels A and B keep, for each branch, the order of every pair of its 8
  nodes by finish tag and by path time, 448 bits written from 16 sibling
  compares of 16 bits (3,111 cells module by module). The eight level-A
  searches then need no compares of their own and finish in one cycle,
  ahead of the 8-entry level-B search.
* The four charge products (the 16-bit byte count times the 12-bit inverse
  weight of the queue, group, node and branch) take 1,449 cells, 3% of the
  partition.

The registers alone come to 13,786, more than half of the first estimate,
and the node entries with levels A and B make up 55% of the partition. Their
size is set by the rules above rather than by the way they are built, and the
node fanout, the setting that moves it most, stays at 8.
