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
``make views``, and ``make handoff`` collects them into one folder with the
reports and scripts that go with them (see Hand-off). Netlists, layouts and
parasitics are built, not kept in the repository. The top's views, its GDS
included, land in ``build/txs_top/views``. The partition's views are in
``build/txs_part/abstract`` (LEF), ``build/txs_part/views`` (Liberty,
netlist, SPEF and SDC) and ``build/txs_part/final.gds``.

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
     - one file each corner, written beside the abstract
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

Each Liberty view is written in a session with its own corner loaded, from
an SDC without driving cells on the clock ports, so that no arc counts a
driver twice. Where one net drives several inputs of a gate, the inputs are
timed one by one, as the kit's tables and the sign-off timer time them. The
views carry no clock uncertainty and no derates, so you apply your own at
their pins.

The partition's abstract under ``build/txs_part/abstract`` also holds a
Liberty view of each corner. That is the view that the top's layout and
sign-off read, written with the router's own timing of such gates, and it is
up to 13.2 ps pessimistic at ``rst``. It is not part of the hand-off.

The memories are the ASAP7 platform's abstract macros. They have no layout,
so the GDS holds an empty cell for each, and they have only a typical timing
view (0.7 V, 25 C). Every corner times them through that view, with their
cell delays derated by 10% where every other cell takes the 5% on-chip
variation (the constraints' derate files of both levels). Every figure that
depends on them (their timing, the macro power and the IR drop) is an
estimate.

Hand-off
--------

``make handoff`` collects everything that you take into ``build/handoff``.
It depends on the targets that build each file, so on a clean checkout it
first builds both levels to GDS, their views and the flat checks. With both
levels built it reruns only what is older than its sources, and then spends
five to eight minutes, depending on the load, on the reader checks below.

.. list-table::
   :header-rows: 1

   * - folder
     - contents
   * - ``txs_part``
     - the partition's LEF and GDS, a Liberty view and a SPEF for each corner
       (``txs_part_ss.lib``, ``txs_part_tt.lib``, ``txs_part_ff.lib`` and
       the same for ``.spef``), the netlist and the SDC
   * - ``txs_top``
     - the block's GDS with the four partitions merged, its LEF, a Liberty
       view and a SPEF for each corner, the netlist, the SDC, and the pin
       table below as generated from the routed top
   * - ``htree``
     - the H-tree script ``flow/top/htree.tcl``, the scripts that it sources
       and the top's settings ``flow/top/top.mk``, under their repository
       paths
   * - ``clock``
     - the tap arrivals at every corner, at the partition pins from the
       top's clock report (``clock_final.rpt``) and at each partition's first
       clock cell from the flat clock check (``flat_clock_*.log``), with the
       insertion and skew over every clock pin
   * - ``budgets``
     - the partition budgets and the partition's constraints of every mode
   * - ``timing``
     - the flat timing reports: setup at SS, hold at SS and FF, the worst
       paths of each, and the drivers left without parasitics
   * - ``doc``
     - these notes with the pin table, the interface and the specification
   * - ``readers``
     - the log of each reader check
   * - ``MANIFEST.rst``
     - every file with its size, md5 checksum, source and commit, the
       layouts' DEF checksums, the sign-off report that lists the file, what
       the views rest on, and the timing check's worst differences

The target fails, and writes no manifest, when a file that it lists is
missing or empty, when the pin table below differs from the routed top's
pins, or when a reader check fails. The reader checks open the LEF,
Liberty, netlist, SPEF and SDC files in OpenROAD, which did not write them,
and the GDS in KLayout, and require the following.

* Each LEF is a block with its supply pins, and each Liberty view has exactly
  the LEF's signal pins.
* Each netlist links against the kit and the views below it, and its ports
  are the LEF's pins. At every corner its SPEF annotates every net that has a
  load, and its SDC reads and defines ``clk``.
* Each GDS has one top cell with the LEF's outline, and only the memories are
  empty. The block's GDS holds four partitions of the partition's outline,
  inside the die and apart.

The timing check times each level's boundary twice in OpenROAD at SS, TT
and FF, once with the Liberty view as the only instance of a wrapper and once
with the netlist, its SPEF for the corner and the Liberty of the kit and of
the views below it. Both runs take the clock, port delays and loads of the
level's hand-off SDC, with every port delay counted from the clock edge at the
port and every path delay counting the clock latency, since a view folds the
latency into its arcs. Neither run has a derate, uncertainty, input
transition or driving cell.
It compares the setup and hold slack of every data port and the late and
early clock-to-output of every output, and fails when a view differs from its
netlist by more than 2 ps, or when a clock-to-output of the netlist or of the
views does not rise from FF over TT to SS. The 2 ps is a fifth of the
block's hold margin at FF (+13.1 ps in run r52) and under a tenth of the 23 ps
that a driving cell on the clock port adds to every arc, and it leaves room for
the table interpolation of the views. You find every port's figures in
``build/handoff_timing/<level>/ports.tsv``.

The views' known differences from their netlists are given below, from the
hand-off of run r52. A pessimistic figure is a slack that the view gives
lower, or a late clock-to-output that it gives later, or an early one
sooner, than the netlist with its SPEF.

.. list-table::
   :header-rows: 1

   * - view
     - corner
     - most pessimistic
     - most optimistic
   * - ``txs_part``
     - SS
     - 0.84 ps, ``cand_finish[12]`` setup
     - 0.23 ps, ``cfg_rdata[31]`` hold
   * - ``txs_part``
     - TT
     - 0.57 ps, ``cfg_rdata[9]`` setup
     - 0.16 ps, ``cfg_rdata[24]`` hold
   * - ``txs_part``
     - FF
     - 0.59 ps, ``cfg_rdata[4]`` setup
     - 0.13 ps, ``cfg_rdata[23]`` hold
   * - ``txs_top``
     - SS
     - 1.05 ps, ``scan_out[14]`` setup
     - 0.25 ps, ``scan_out[11]`` hold
   * - ``txs_top``
     - TT
     - 0.84 ps, ``scan_out[9]`` late clock-to-output
     - 0.13 ps, ``dec_data[13]`` setup
   * - ``txs_top``
     - FF
     - 0.85 ps, ``scan_out[11]`` late clock-to-output
     - 0.10 ps, ``rst_n`` setup

The views of release 1.0 were written with the router's own timing of gates
whose inputs share a net, and were up to 13.2 ps pessimistic at the reset
inputs and ``reg_req`` (runs r25 and r29). The sign-off timer gives the
netlist's figures there.

``make handoff-bad-cases`` runs ``tests/cases/handoff_bad.sh``, which runs the
target on eleven bad inputs (a missing SPEF, an empty SPEF, two pins swapped,
a pin moved, the block's SPEF and Liberty view read as the partition's, a GDS
cut short, a partition FF view that carries the SS view's arcs, one written
with the partition's input drivers, the partition's abstract views, and an SS
view whose ``rst`` setup check is 3 ps short) and passes only if each is
rejected. It needs a built hand-off and took 25 minutes in run r29.

What each view has passed
~~~~~~~~~~~~~~~~~~~~~~~~~

Run r52, the release run of release 2.3, holds the sign-off command's whole
runs of the partition and the block under the release bars, on the layouts
that ``make`` built from a clean checkout (partition GDS ``21949345``, top
``5d9c6369``), with the scan shift of every chain, the reset, register and
race tests, ``make checks``, which give the flat figures, the equivalence
proofs of both final netlists and the comparison of the abstract with
release 1.2's. These are new layouts, so the runs of earlier releases (r22
to r50) stand for release 2.2 and before only. DRC draws on the new layouts
have checked 212 of the partition's 378 windows and 333 of the top's
1,665, with no judged marker, and the rest have not been checked (r52).

.. list-table::
   :header-rows: 1

   * - view
     - passed
     - caveats
   * - GDS, both levels
     - DRC and LVS of r52 (partition, and block with the partitions merged)
     - DRC covered 212 of the partition's 378 windows and 333 of
       the block's 1,665 on these layouts (r52), and the rest are
       unchecked. The GDS is streamed without dates, so the same layout
       gives the same checksum.
   * - partition LEF and abstract Liberty
     - the block's layout and its sign-off (r52), which read them
     - the memory arcs rest on typical views
   * - partition hand-off Liberty
     - the reader checks, and the timing reader against the partition's
       netlist and SPEF at each corner (r52)
     - within 0.84 ps of the netlist (table above), and the memory arcs rest
       on typical views
   * - block LEF and Liberty
     - the reader checks, and the timing reader, which times each Liberty
       view against the block's netlist and SPEF at its corner (r52)
     - within 1.05 ps of the netlist (table above)
   * - netlists
     - the sign-off's comparisons of the final database with the
       synthesized netlist and of that with the RTL, the project's proofs
       of both final netlists against the RTL, and the scan shift of every
       chain on the same netlists (r52)
     - the comparison with the RTL holds with ``scan_en`` at 0, and rests
       the charge products (50 compare points in the partition, 32 in the
       top) on random cycles rather than on a proof
   * - partition SPEF
     - the flat timing and clock checks, which read these files (r52,
       ``make checks``)
     - the kit has one set of extraction rules, so the three corners'
       files hold the same parasitics and differ only in node order and
       rounding
   * - block SPEF
     - the reader checks, and the timing reader's netlist side (r52)
     - the flat checks extract the block again from the same database, so
       they did not read these files
   * - SDC, both levels
     - the reader checks only. The sign-off's constraint checks passed on
       the mode files in ``constraints/`` (r52), from which these are
       written.
     - budgets only, without uncertainty, derates or drivers
   * - H-tree script
     - it built the top of r52 and the clock figures below
     - it runs inside the flow, on the placed top and its settings
   * - flat timing and clock reports
     - ``make checks`` on the layouts of r52
     - the block's parasitics come from the checks' own extraction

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

In functional mode you hold ``scan_en`` and ``test_mode`` at 0 (Menkent-TXS
specification, Clocks and modes). The views and the flat reports are timed
with both at 0 and with every ``scan_in`` bit at 0 too, so you tie the
scan inputs low outside test.

Pin order
---------

Every signal pin is on the south edge, in the order of the interface's port
table (Menkent-TXS interface, Ports). The table below is generated from the
routed top's DEF by ``flow/handoff/pin_table.py`` (``make pin-table``),
which also checks that the pins follow the flow's pin order
(``TOP_PIN_ORDER``). ``make handoff`` fails when it no longer matches the
routed top. x is the pin's centre, and every pin spans y = 0 to 0.084 um.

.. include:: south_edge_pins.rst

Clock
-----

``clk`` has one pin, at the spine's foot on the south edge. From there an
H-tree on M6 and M7 reaches the four partitions and the top logic, and the
block's own trees reach every register and macro (Menkent-TXS specification,
Clocking). ``reg_clk`` runs at 100 MHz with no phase relation to ``clk``, and
has its own small tree. In shift mode both clocks run at 10 ns.

You connect your clock tree to the ``clk`` pin at x = 220.284 um, which lies
on the spine's centre line. The pin drives one input, that of the H-tree's
first buffer (``htree_foot``, a ``BUFx12f_ASAP7_75t_SL``), which is placed
in the spine's first row 10.8 um north of the pin. The figures below are
measured flat across both levels with extracted parasitics (run r52 and
``make checks``, reports in ``build/handoff/clock``), from the ``clk`` pin.
The tap arrivals are taken at each partition's first clock cell, so they
include the partition's own wire from its pin. At the partition pins
themselves the top's clock report (``clock_final.rpt``) gives a spread of
1.1 to 1.2 ps, with the taps reached 141.1 to 142.3 ps after the pin at SS,
106.9 to 108.0 ps at TT and 88.4 to 89.5 ps at FF.

.. list-table::
   :header-rows: 1

   * - quantity
     - limit
     - SS
     - TT
     - FF
   * - insertion delay, ``clk`` pin to any register or macro clock pin
     - 600 ps
     - 415.6 ps
     - 322.5 ps
     - 273.8 ps
   * - skew, flat across both levels
     - 100 ps
     - 52.6 ps
     - 47.4 ps
     - 46.9 ps
   * - spread of the H-tree's tap arrivals
     - 15 ps at every corner
     - 11.8 ps
     - 11.6 ps
     - 11.6 ps

The Liberty views give every port arc from its clock pin (``clk`` or
``reg_clk``), so they include the block's insertion delay, and you time the
block's ports against them with the clock as it arrives at the pin.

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

At power-up you assert both resets together for at least 40 ns and release
them, in either order. The epoch then starts at 0, because it is cleared
only while the core sees both resets asserted at once (Menkent-TXS
interface, Resets). After the release of ``rst_n`` the core runs its
256-cycle init walk. ``dec_valid``, ``db0_ready`` and ``db1_ready`` fall as
soon as ``rst_n`` is asserted and stay 0 until init ends, and completions
are dropped. ``STATUS[0]`` reads 1 once init is done. A register access made
earlier completes after it, and one whose ``reg_ack`` had not risen when
``rst_n`` was asserted is performed again after init. Init writes every
weight back to its reset value, so you write the weights again after a core
reset. A write acknowledged before the reset is undone, and that includes a
write acknowledged at the ``reg_clk`` edge at which ``rst_n`` falls, which
can go either way when ``rst_n`` falls within that edge's setup time. A
write still pending then is performed after init and stays.

A core reset alone advances the epoch. Decisions that the DMA holds at that
moment become stale, and their completions are dropped and counted in
``DROPS``. A register port reset alone makes ``reg_ack`` fall. The access in
flight is abandoned, and its write may or may not have taken effect, so you
repeat it. You may raise ``reg_req`` in any ``reg_clk`` cycle after the
release, or hold it high through the reset, and the request is acknowledged
within the bounds of the interface (Menkent-TXS interface, Resets).
Releases 1.0 and 1.1 lock the register port up when a request reaches it by
the edge that ends its reset, that is 0 to 2 ``reg_clk`` cycles after the
release of ``reg_rst_n`` or held through it. With those releases you must
hold ``reg_req`` low through the reset and for 3 ``reg_clk`` cycles after
its release. Release 1.2 carries the fix as a functional ECO of the routed
top, and later releases carry it in the RTL, so they have no such rule.

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``. Its supply pins are the
M9 straps, 1.6 um wide and running the whole height of the block, one of
each net every 21.6 um with ``VDD`` and ``VSS`` 10.8 um apart. M8 straps run
below them, and the LEF also marks the M8 strap ends on the west and east
edges as supply pin shapes. You connect the chip grid to the M9 straps.

The static drop inside the block is at most 2.5% per rail from its M9 pins,
1.0% in the partitions and 1.5% in the top grid (Menkent-TXS specification,
Power). The drop of the chip grid up to those pins comes on top and is yours
to budget. The block itself uses 2.17% of its 2.5% on ``VDD`` and 1.94% on
``VSS`` (table below).

The power comes from the sustained workload on the final netlist at TT. The
power analysis counts each macro at the specification's fixed figure and
adds the internal power that its abstract Liberty view gives for the
workload, so the macro power is an estimate. In the sign-off's power report
of release 2.3 (r52) a partition's macros take 59.5 mW (22 mW fixed and
37.5 mW from Liberty) and its cells 5.7 mW, and the top's two register
files take 12.9 mW and its cells 4.4 mW. The workload takes 52,448 ns.

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - run
   * - power of one partition, sustained workload at TT
     - 65.27 mW (65.17 mW in release 2.2)
     - r52
   * - power of the block, each partition at its own figure
     - 278.4 mW (277.8 mW in release 2.2)
     - r52
   * - static drop, ``VDD``
     - 2.17% (0.83% in the partition, 1.34% in the top grid)
     - r52
   * - static drop, ``VSS``
     - 1.94% (0.66% in the partition, 1.28% in the top grid)
     - r52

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
any time, and decisions then wait with ``dec_valid`` and ``dec_data`` held
(Menkent-TXS interface, Decision word). Bit 63 of the decision word gives it
even parity, which the DMA can check. The fields and the drop rules are
specified in the Menkent-TXS interface, Completion word, and the path that a
completion takes in the Menkent-TXS specification, Completion path.

The decision rate of two every three cycles (666.6 per 1,000 cycles, with
every queue backlogged) depends on how fast the DMA returns completions.
Each of the 256 nodes has at most one decision outstanding (Menkent-TXS
specification, Outstanding decisions), so the rate is at most 256 decisions
per round trip, and the round trip is the DMA's latency plus the path from
completion to decision. That path takes 18 cycles only without contention.
Under full load a completion's path back to a decision averages about 21
cycles, so the DMA must return each completion within 360 cycles of taking
the decision. The table gives the rate that the testbench measured with
every queue backlogged, 64-byte frames and every completion returned at a
fixed latency (run r46). The specification plans for a round trip of about
320 cycles. The same rule limits the queues of one node to one decision per
round trip, and the 4,096 queues of one partition to 64.

.. list-table::
   :header-rows: 1

   * - DMA latency
     - decisions a kilocycle
   * - 340 cycles
     - 707.6
   * - 360 cycles
     - 670.7
   * - 362 cycles
     - 667.1
   * - 363 cycles
     - 665.1
   * - 366 cycles
     - 660.5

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
* Set ``VWEIGHT`` and the weights only to values that keep the weight rule,
  because V must move no faster than any backlogged entity's share for the
  tags to stay comparable (Menkent-TXS specification, Tag window). The reset
  weights keep it. ``VTIME`` can be read but not written.

The doorbell handshake and the lanes' ready rule are specified in the
Menkent-TXS interface, Doorbell word. The registers and the outcome of
requests that meet are specified in its sections Register port and Meeting
requests.
