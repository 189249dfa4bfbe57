Top on the routed partition's views, and flat timing
====================================================

The top was carried from synthesis to GDS against the abstract and the
per-corner Liberty views of the routed partition (each corner written in a
session of its own), and the partition's GDS was merged into the top's. The
project's flat checks then linked both final netlists, read the top's SPEF
and each partition instance's SPEF with ``-path``, and timed the whole
design at SS and FF.

First pass
----------

The first whole sign-off of the top stopped early:

.. code-block:: text

   ERROR rtl          yosys exited with 1: final.v:85365: ERROR: Cannot add cell `\htree_tap'
                      because a signal with the same name was already created
   FAIL  parasitics   1 of 24303 loaded nets have no or partial parasitics: htree_tap
   FAIL  electrical   fail port_buffers: 16 ports meet logic with no buffer or pad between:
                      dec_ready, reg_req, reg_rst_n, rst_n, scan_in[0] and 11 more

The H-tree script gave the tap buffer and its output net the same name, so
no netlist reader could take the final netlist; the net is now
``htree_tap_out``. The top's placement had no port buffers at all, so
``buffer_ports`` now runs after the scan stitch, before the design repair.

Routed result
-------------

.. list-table::
   :header-rows: 1

   * - figure
     - r04 (early abstract)
     - first pass
     - with port buffers
   * - setup WNS / TNS at SS
     - +45.8 / 0 ps
     - +17.9 / 0 ps
     - +60.6 / 0 ps
   * - hold WNS at SS / FF
     - +20.6 / +5.0 ps
     - +20.0 / +8.1 ps
     - +26.0 / +7.0 ps
   * - tap spread at the pins, SS
     - 2.2 ps
     - 3.7 ps
     - 0.4 ps
   * - top registers' insertion at SS
     - 398 to 459 ps
     - 370.5 to 414.2 ps
     - 384.4 to 420.8 ps
   * - router markers
     - 0
     - 0
     - 0

These are the flow's own figures. The port buffers added little delay on
the port paths, and placement came out differently, which is where the
setup change comes from.

Flat timing and clock
---------------------

From ``make checks`` on the top with port buffers:

.. code-block:: text

   flat: txs_top with 4 instances of txs_part at SS
   annotation: 0 nets without parasitics at SS
   setup: WNS 40.4 ps, TNS 0.0 ps at SS
   hold: WNS 19.0 ps, TNS 0.0 ps at SS
   setup: WNS 208.6 ps, TNS 0.0 ps at FF
   hold: WNS 7.0 ps, TNS 0.0 ps at FF
   taps: spread 13.8 ps over 5 taps at SS, limit 15 ps
   insertion: 417.2 ps at u_outbound0.db_queue[10]$_DFF_P_/CLK, limit 600 ps
   skew over all sinks: 46.6 ps at SS, limit 100 ps
   taps: spread 13.5 ps over 5 taps at FF, limit 15 ps
   skew over all sinks: 33.5 ps at FF, limit 100 ps
   SLVT share: 11.73 % (partition), 20.68 % (top) of the logic cells, limit 35 %
   hold buffer share: 7.31 % (partition), 8.50 % (top) of the cell area, limit under 10 %

The flat tap spread is taken at each partition's first clock cell, since a
hierarchy pin has no arrival in a flat run. It therefore holds about 10 ps
of each partition's own wire from its pin to that cell, which the top's tap
buffer does not have; at the pins the spread is 0.4 ps. The figure is
within the limit with that included.

The flat setup miss-free margin at SS (+40.4 ps) is the partition's own
worst path; the flat hold minimum at FF (+7.0 ps) is the top's.

Second pass: GDS merge and power grid
-------------------------------------

The first whole run of the top with port buffers passed 24 checks, among
them slack, clocks, electrical, gatesim, equiv, rtl and crossings, and
failed these:

.. code-block:: text

   FAIL  lvs   fail gds/cells: u_part1 (txs_part) is not at its place in the GDS, u_part3 ...
               only the GDS has a txs_part at 229.824 189.888 um, ... at 229.824 6.000 um
   FAIL  drc   ACTIVE.AUX.3: 11710, ACTIVE.FIN.EX.1: 32934, FIN.AUX.1: 3890, ... at x 219 to 223 um
   FAIL  ir    drop/VSS: 2.1323 % (at most 1.5), 14.9 mV at u_part3 (333.204, 276.828)
   FAIL  levels  txs_part: build/signoff/txs_part/report.json says FAIL

The GDS stream left each mirrored (FN) partition at its DEF location
instead of shifting it by its width, so the east partitions lay over the
west ones and the spine; every DRC error was in the spine where the
partitions' cells overlapped the top's. The stream now places each block
macro again from the DEF's components and the LEF's size.

Every partition showed the same drop at its supply node (VDD 9 mV, VSS
14.5 to 14.9 mV), so the path from the M9 pins down to the partitions' M5
pins, not any one place, set the figure. With M8 pairs every 5.4 um in
place of 10.8 um there are twice as many stacks into each partition.

.. list-table::
   :header-rows: 1

   * - figure
     - M8 every 10.8 um
     - M8 every 5.4 um
   * - IR drop VDD / VSS (sign-off)
     - 1.29% / 2.13%
     - 1.09% / 0.45%
   * - setup at SS (sign-off)
     - +63.8 ps
     - +38.6 ps
   * - hold at FF (sign-off)
     - +8.0 ps
     - +2.0 ps
   * - LVS
     - cells out of place
     - 7 of 7 items pass

The new grid changed placement and the tree below the top's tap, which is
where the setup and hold changes come from; both still pass at sign-off
and in flat timing.
