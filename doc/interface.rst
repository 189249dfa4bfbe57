Menkent-TXS interface
=====================

Menkent-TXS sits between the host interface and the transmit DMA. It takes
doorbells from the host interface and completions from the DMA, and gives the
DMA one decision per cycle: the next send queue to serve. This page specifies
everything that is seen at the top's ports and registers.

Ports
-----

Every port sits on the south edge of the block, in the order of the table
from west to east, bit 0 of each bus at its west end.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``dec_valid``
     - out
     - 1
     - clk
     - a decision is offered
   * - ``dec_ready``
     - in
     - 1
     - clk
     - the DMA takes the decision
   * - ``dec_data``
     - out
     - 64
     - clk
     - decision word
   * - ``cpl_valid``
     - in
     - 1
     - clk
     - a completion arrives (no back-pressure)
   * - ``cpl_data``
     - in
     - 40
     - clk
     - completion word
   * - ``db0_valid``, ``db1_valid``
     - in
     - 1 each
     - clk
     - a doorbell is offered on lane 0 or 1
   * - ``db0_ready``, ``db1_ready``
     - out
     - 1 each
     - clk
     - the lane takes the doorbell (driven from a flop)
   * - ``db0_data``, ``db1_data``
     - in
     - 16 each
     - clk
     - doorbell word
   * - ``reg_req``
     - in
     - 1
     - reg_clk
     - register request (four-phase)
   * - ``reg_ack``
     - out
     - 1
     - reg_clk
     - register acknowledge (four-phase)
   * - ``reg_write``
     - in
     - 1
     - reg_clk
     - 1 for a write, 0 for a read
   * - ``reg_addr``
     - in
     - 16
     - reg_clk
     - word address
   * - ``reg_wdata``
     - in
     - 32
     - reg_clk
     - write data
   * - ``reg_rdata``
     - out
     - 32
     - reg_clk
     - read data, valid while ``reg_ack`` is 1 after a read
   * - ``clk``
     - in
     - 1
     -
     - core clock, 893 MHz
   * - ``rst_n``
     - in
     - 1
     -
     - core reset, low active, asynchronous assertion
   * - ``reg_clk``
     - in
     - 1
     -
     - register port clock, 100 MHz, asynchronous to ``clk``
   * - ``reg_rst_n``
     - in
     - 1
     -
     - register port reset, low active, asynchronous assertion
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable
   * - ``test_mode``
     - in
     - 1
     -
     - test mode (bypasses synchronizers)
   * - ``scan_in``
     - in
     - 20
     -
     - scan chain inputs (partition ``p`` chains at ``4p+3:4p``, top chains at 19:16)
   * - ``scan_out``
     - out
     - 20
     -
     - scan chain outputs, same order

Decision word
-------------

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 7:0
     - tag, the node number ``q[13:6]``
   * - 21:8
     - queue number ``q[13:0]``
   * - 37:22
     - the queue's start tag S
   * - 53:38
     - the queue's finish tag F
   * - 62:54
     - epoch (core reset count, 9 bits)
   * - 63
     - parity: the XOR of bits 62 to 0, so the word has even parity

A decision is transferred in a cycle with ``dec_valid`` and ``dec_ready``
both 1. ``dec_valid`` stays 1 and ``dec_data`` stays stable until the
transfer. ``dec_ready`` may be held low for any time; decisions then wait.
The tags are those the queue had at its node's last search.

Completion word
---------------

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 7:0
     - tag of the decision being completed
   * - 23:8
     - bytes sent (0 to 65,535; 0 for a queue found empty)
   * - 24
     - empty: the queue has no more work
   * - 30:25
     - queue bits ``q[5:0]`` of the decision
   * - 39:31
     - epoch of the decision

The DMA returns exactly one completion for each decision, in any order, at
most one per cycle. A completion is taken in every cycle with ``cpl_valid``
at 1, and is dropped (counted in ``DROPS``) when its tag has no outstanding
decision, its queue bits or epoch differ from the decision's, or the core is
in reset or init. A decision is outstanding from the cycle of its transfer,
so its completion may be taken in that cycle or any later one. Those that
arrive during init are counted, those that arrive while ``rst_n`` is
asserted or at the first two rising ``clk`` edges after its release are not.

Doorbell word
-------------

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 13:0
     - queue number
   * - 14
     - restart: the queue's start tag takes V, forgetting its history
   * - 15
     - stop: clear the queue's backlog flag in place of setting it

A doorbell is transferred in a cycle with valid and ready both 1, on each lane
independently; two doorbells can enter in one cycle. The top holds a doorbell
queue of 8 entries for each partition. ``db0_ready`` and ``db1_ready`` are
flop outputs. Both are 1 when every partition's queue has room for two more
doorbells after those already taken. When the queues have room for one more
only, one ready is 1, lane 0's and lane 1's in turn, so that both lanes are
served while both offer. A doorbell taken on either lane therefore always
fits. Doorbells apply in the order they are taken, lane 0 first within a
cycle. Two doorbells taken in one cycle for one node, on one queue or on two
of its queues, are applied one after the other with no search of the node
between them, so they act as both applied at once. A doorbell takes effect at most 1,100 cycles after its transfer
(Menkent-TXS specification, Completion path).

A doorbell for a queue whose flag is already set changes nothing, unless its
restart bit is set (the start tag takes V and the node is searched again) or
its node is offered or outstanding, when it sets the node's rung bit. A
doorbell that sets a queue's flag while its node is offered or outstanding
sets the rung bit too. A stop doorbell never sets the rung bit. An empty
completion for the node's outstanding queue then keeps that queue's flag,
and the queue's next decision can complete with 0 bytes.

Register port
-------------

The register port runs on ``reg_clk`` with a four-phase handshake. The host
sets ``reg_write``, ``reg_addr`` and ``reg_wdata`` and then raises
``reg_req``; it holds them until ``reg_ack`` rises. The block performs the
access and raises ``reg_ack``, with ``reg_rdata`` valid for a read. The host
then lowers ``reg_req``, and the block lowers ``reg_ack``. The next request
may start once ``reg_ack`` is low. An access waits at most about 24 core
cycles for its slot in a partition pipeline. A round trip takes about 10 ``reg_clk``
cycles, and ``reg_ack`` rises at most 12 ``reg_clk`` cycles after ``reg_req``
when both clocks run at their rated frequencies. The bounds after a reset are
given under Resets.

Registers are 32 bits; unused bits read 0 and are ignored on write. An
address that maps to nothing reads 0 and ignores writes.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - contents
   * - ``0x0000 + q``
     - ``QUEUE_WEIGHT[q]``
     - RW
     - [11:0] inverse weight, [31] backlog flag (read only)
   * - ``0x4000 + q``
     - ``QUEUE_TAGS[q]``
     - RO
     - [15:0] S, [31:16] F
   * - ``0x8000 + 512p + g``
     - ``GROUP_WEIGHT[p][g]``
     - RW
     - [11:0] inverse weight
   * - ``0x8800 + 512p + g``
     - ``GROUP_TAGS[p][g]``
     - RO
     - [15:0] S, [31:16] F
   * - ``0x9000 + 64p + m``
     - ``NODE_WEIGHT[p][m]``
     - RW
     - [11:0] inverse weight
   * - ``0x9100 + 64p + m``
     - ``NODE_TAGS[p][m]``
     - RO
     - [15:0] S, [31:16] F (integer parts)
   * - ``0x9200 + 64p + m``
     - ``NODE_STATE[p][m]``
     - RO
     - [2:0] state (0 idle, 1 stale, 2 ready, 3 offered or outstanding),
       [10:3] group backlog mask, [11] rung, [17:12] winner ``q[5:0]``
   * - ``0x9300 + 8p + t``
     - ``BRANCH_WEIGHT[p][t]``
     - RW
     - [11:0] inverse weight
   * - ``0x9320 + 8p + t``
     - ``BRANCH_TAGS[p][t]``
     - RO
     - [15:0] S, [31:16] F
   * - ``0xF000``
     - ``ID``
     - RO
     - 0x5458_5301
   * - ``0xF001``
     - ``STATUS``
     - RO
     - [0] init done, [1] core in reset, [24:16] epoch. A read waits for
       init, so it returns [0] = 1 and [1] = 0.
   * - ``0xF002``
     - ``VTIME``
     - RO
     - [15:0] V (integer part)
   * - ``0xF003``
     - ``VWEIGHT``
     - RW
     - [11:0] inverse weight of V (reset 128)
   * - ``0xF004``
     - ``DROPS``
     - RO, write clears
     - [15:0] dropped completions, saturating
   * - ``0xF005``
     - ``DECISIONS``
     - RO
     - [31:0] decisions issued since reset, counted as the root issues them,
       so up to two counted decisions can still wait at the port
   * - ``0xF008 + p``
     - ``PART_WEIGHT[p]``
     - RW
     - [11:0] inverse weight (reset 512)
   * - ``0xF00C + p``
     - ``PART_TAGS[p]``
     - RO
     - [15:0] S, [31:16] F

Queue, group, node and branch registers of partition ``p`` are reached
through that partition's pipeline. A weight write takes effect for the next
charge; its order against completions and doorbells in flight on the same
entity is free. A tag read returns the value at some cycle between request
and acknowledge.

Meeting requests
----------------

.. list-table::
   :header-rows: 1

   * - requests that meet
     - outcome
   * - doorbell and completion with empty on the same queue, in either order
       or while the completion waits in the completion file
     - the queue stays backlogged: a doorbell to a queue whose node is offered
       or outstanding sets the rung bit, and an empty completion with the rung
       bit set keeps the flag; the next decision may find the queue empty and
       complete with 0 bytes
   * - doorbell on queue q2 and completion on queue q in the same group
     - both apply: the partition pipeline holds the later one until the
       earlier one has written the row
   * - doorbell under an idle group while its node is being searched
     - the node is searched again after the doorbell is applied
   * - register write to a weight and a completion on the same entity
     - order free; each charge uses the old or the new weight
   * - register read of tags during traffic
     - returns a value the tags held between request and acknowledge
   * - two doorbells on one queue in one cycle
     - lane 0 applies first; the result is the same as one doorbell unless
       one has stop set, when the lane-1 doorbell decides the flag
   * - completion with a stray tag, queue bits or epoch
     - dropped and counted; nothing else changes

Resets
------

``rst_n`` resets the core (everything on ``clk``); ``reg_rst_n`` resets the
register port logic on ``reg_clk``. Both are asserted asynchronously and
released through two-flop synchronizers.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - effect alone
   * - ``rst_n``
     - 16 ``clk`` cycles
     - clears V, tags, flags, outstanding decisions and queues; advances the
       epoch; runs the 256-cycle init walk. ``dec_valid`` and
       ``db0_ready``/``db1_ready`` fall as soon as ``rst_n`` is asserted, so
       that no transfer happens at a ``clk`` edge while it is low, and stay
       0 until init ends. Completions are dropped. A register access that is
       pending, that is whose ``reg_ack`` has not risen when ``rst_n`` is
       asserted, is performed again and completed after init. Where ``rst_n``
       falls within the setup time of the ``reg_clk`` edge at which
       ``reg_ack`` would rise, either can happen, and the access is still
       acknowledged once, with its own data.
   * - ``reg_rst_n``
     - 4 ``reg_clk`` cycles
     - clears the register port: ``reg_ack`` falls. The core abandons any
       access in flight (its write may or may not take effect).
   * - both
     - both lengths
     - as at power-up: the epoch is cleared to 0

The epoch counter is cleared only while both resets are asserted, and
advances by one at each release of ``rst_n`` alone. Whenever the two resets
overlap, the epoch is 0 once both are released, in either order. A release
of ``rst_n`` that a new assertion follows before the third rising ``clk``
edge after it is not seen by the core, and the two resets count as one.

A request may be raised in any ``reg_clk`` cycle, including the cycle in which
a reset is released, and may be held high through ``reg_rst_n``. A request
that is high while ``reg_rst_n`` is asserted is taken as a new request once
the port is out of reset. Every request is acknowledged with its own data,
within these bounds at the rated clock frequencies:

.. list-table::
   :header-rows: 1

   * - reset before the request
     - ``reg_ack`` rises within
   * - none, or a reset that ended earlier than the bound allows
     - 12 ``reg_clk`` cycles after ``reg_req`` rises
   * - ``reg_rst_n``
     - 15 ``reg_clk`` cycles after the release of ``reg_rst_n`` or after
       ``reg_req`` rises, whichever is later
   * - ``rst_n``, with or without ``reg_rst_n``
     - 42 ``reg_clk`` cycles after the release of ``rst_n`` (the core's reset
       and its 256-cycle init walk take about 30), or the bound of the row
       above if that ends later

Releases 1.0 and 1.1 locked the port up when a request reached the core in
the same cycle as the end of a ``reg_rst_n`` abort (see the release notes).
