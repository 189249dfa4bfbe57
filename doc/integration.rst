Menkent-TXS integration
=======================

You place Menkent-TXS as one hard block, ``txs_top``, with its south edge
facing the transmit DMA. It holds four instances of the hardened partition
``txs_part`` and 46 memory macros, and runs at 893 MHz in ASAP7. The
outline is 440.484 x 369.9 um, fixed at RTL freeze from the measured cell
areas (Menkent-TXS specification, Floorplan). Every pin is on
the south edge, and the supply pins are on M9.

Views
-----

The project's Makefile builds each view from a clean checkout with
``make views``. Netlists, layouts and parasitics are built, not kept in the
repository. The top's views land in ``build/txs_top/views``, and the
partition's in ``build/txs_part/abstract`` (LEF and Liberty),
``build/txs_part/views`` (netlist, SPEF and SDC) and
``build/txs_part/final.gds``.

.. list-table::
   :header-rows: 1

   * - view
     - ``txs_top``
     - ``txs_part``
     - use
   * - GDS
     - the assembled block, partitions included
     - the partition alone
     - chip assembly
   * - LEF
     - outline, pins and obstructions
     - the partition abstract
     - placement and routing
   * - Liberty
     - one file each for the slow, typical and fast corners
     - one file each corner, part of the abstract
     - timing
   * - netlist
     - final Verilog
     - final Verilog
     - flat timing and gate simulation
   * - SPEF
     - one file each corner
     - one file each corner
     - flat timing
   * - SDC
     - the block's budgets in functional mode, without uncertainty or
       input drivers; the flow's files of each mode (func, shift) are in
       ``constraints/``
     - the partition's budgets
     - timing

The hand-off also carries the H-tree script and the flat timing reports of
both corners. Each Liberty view is written in a session with its own corner
loaded, from an SDC without driving cells on the clock ports, so that no arc
counts a driver twice.

The memories are the ASAP7 platform's abstract macros. They have no layout,
so the GDS holds an empty cell for each, and they have only a typical timing
view. Every figure that depends on them (their timing, the macro power and
the IR drop) is an estimate.

Ports and budgets
-----------------

The ports, words and registers are specified in the Menkent-TXS interface,
section Ports. Each budget is the part of the 1,119.8 ps period (or of the
10 ns ``reg_clk`` period) that the logic outside the block may use. Budgets
count from the mean clock arrival at the block's port registers, so you
clock the neighbouring registers at that arrival, which the flat timing
reports give.

.. list-table::
   :header-rows: 1

   * - interface
     - ports
     - outside budget
   * - decisions
     - ``dec_valid``, ``dec_ready``, ``dec_data``
     - 505 ps, inputs and outputs
   * - completions
     - ``cpl_valid``, ``cpl_data``
     - 560 ps, inputs
   * - doorbells
     - ``db0_*``, ``db1_*``
     - 615 ps, inputs and outputs
   * - register port
     - ``reg_*``
     - 4 ns on ``reg_clk``, inputs and outputs
   * - test
     - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - 4 ns in shift mode

The block is timed with every input driven by ``BUFx4_ASAP7_75t_L`` and every
output loaded with 5 fF. ``db0_ready`` and ``db1_ready`` come straight from
flops, so you can use them in the same cycle without a path through the
block.

Clock
-----

``clk`` has one pin, at the spine's foot on the south edge. From there an
H-tree on M6 and M7 reaches the four partitions and the top logic, and the
block's own trees reach every register and macro (Menkent-TXS specification,
Clocking). ``reg_clk`` runs at 100 MHz with no phase relation to ``clk``, and
has its own small tree. In shift mode both clocks run at 10 ns.

.. list-table::
   :header-rows: 1

   * - quantity
     - limit
     - measured
   * - insertion delay, ``clk`` pin to any register or macro clock pin
     - 600 ps
     - not measured yet
   * - skew, flat across both levels
     - 100 ps
     - not measured yet
   * - spread of the H-tree's tap arrivals
     - 15 ps at every corner
     - not measured yet

Resets
------

Both resets are asserted asynchronously and released through two-flop
synchronizers. Both clocks must run while a reset is held.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - domain
   * - ``rst_n``
     - 16 ``clk`` cycles
     - the core
   * - ``reg_rst_n``
     - 4 ``reg_clk`` cycles (40 ns)
     - the register port

At power-up you assert both resets for at least 40 ns and release them. The
epoch then starts at 0. After the release of ``rst_n`` the core runs its
256-cycle init walk, during which ``dec_valid``, ``db0_ready`` and
``db1_ready`` stay 0 and completions are dropped. ``STATUS[0]`` reads 1 once
init is done, and a register access made earlier completes after it.

A core reset alone advances the epoch. Decisions that the DMA holds at that
moment become stale, and their completions are dropped and counted in
``DROPS``. A register port reset alone makes ``reg_ack`` fall. The access in
flight is abandoned, and its write may or may not have taken effect, so you
start again with ``reg_req`` low and repeat the access.

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``. Its supply pins are the
M9 straps, with M8 straps below them, across the whole block. You connect the
chip grid to the M9 straps. The static drop inside the block is at most 2.5%
per rail from its M9 pins, 1.0% in the partitions and 1.5% in the top grid,
so the drop of the chip grid up to those pins comes on top and is yours to
budget. The power comes from the sustained workload on the final netlist,
and the macros are counted at 91 mW in all as an estimate.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - macro power (estimate)
     - 91 mW
   * - cell power, sustained workload
     - not measured yet
   * - static drop per rail
     - not measured yet (limit 2.5%)

The DMA
-------

The DMA takes decisions and returns completions. It must keep to these
rules:

* Return exactly one completion for every decision that it has taken, in any
  order and at most one per cycle. There is no back-pressure, so every cycle
  with ``cpl_valid`` at 1 delivers a completion.
* Copy three fields from the decision word into the completion word: the tag
  (decision bits 7:0 to completion bits 7:0), the queue bits ``q[5:0]``
  (decision bits 13:8 to completion bits 30:25) and the epoch (decision
  bits 62:54 to completion bits 39:31).
* Report the bytes sent (0 when the queue was found empty), and set the empty
  bit when the queue has no more work.

A completion whose tag has no outstanding decision, or whose queue bits or
epoch differ from the decision's, is dropped and counted, so a completion
from before a core reset does no harm. The DMA can hold ``dec_ready`` low for
any time, and decisions then wait. Bit 63 of the decision word gives it even
parity, which the DMA can check.

The decision rate of two every three cycles (666.6 per 1,000 cycles, with
every queue backlogged) assumes that the DMA returns each completion within
300 cycles of taking the decision. Each of the 256 nodes has at most one
decision outstanding, so the rate is at most 256 decisions per round trip,
and the round trip is the DMA's latency plus the 18-cycle path from
completion to decision. Two decisions every three cycles therefore need a
round trip of at most 384 cycles, that is a DMA latency of at most 366
cycles. The same rule limits the queues of one node to one decision per
round trip, and the 4,096 queues of one partition to 64.

The host
--------

The host interface rings queues and sets weights. It must keep to these
rules:

* Send each doorbell as a 16-bit word: the queue number in bits 13:0, bit 14
  to restart the queue's tags and bit 15 to stop it. A doorbell is taken in
  a cycle with valid and ready both 1, on each lane on its own, and lane 0
  applies first when both lanes name the same queue. Ringing a queue that is
  already backlogged does no harm.
* Use the register port with a four-phase handshake. Set ``reg_write``,
  ``reg_addr`` and ``reg_wdata``, then raise ``reg_req``, and hold all of
  them until ``reg_ack`` rises. For a read, take ``reg_rdata`` while
  ``reg_ack`` is 1. Then lower ``reg_req``, and start the next access only
  once ``reg_ack`` is low. A round trip takes about 10 ``reg_clk`` cycles.
* Write ``VTIME`` only while no queue is backlogged, because a write moves
  V outside the rules that keep the tags comparable (Menkent-TXS
  specification, Tag window).

The registers and the outcome of requests that meet are specified in the
Menkent-TXS interface, sections Register port and Meeting requests.
