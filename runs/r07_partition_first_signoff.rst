Partition, first whole sign-off
===============================

The partition was rebuilt from the floorplan after the tap fix of commit
e1444c1 and routed again, and the sign-off command then ran whole on it for
the first time (both modes, every corner, 34 minutes).

Taps
----

The early sign-off had found 65 placed cells more than 30 um from a tap, all
in the top seven rows of the core (y 170.9 to 172.8 um). Those rows ran the
full core width over the SRAM row, and the floorplan removed the taps over
the SRAMs after tapcell had placed them, so the cells left in the corridor
between the channels had no tap within reach. The rows of the corridor are
now cut before tapcell, from the east end of the SRAM row, and the corridor
holds wires only.

.. code-block:: text

   before  fail taps: 65 cells lie over 30 um from a tap: _44873_ at (69.934, 171.18), ...
   after   placement  2 of 3 items passed (the third: the pending row had nothing left to cover)

Routed result
-------------

.. list-table::
   :header-rows: 1

   * - figure
     - r06
     - this run
   * - setup WNS / TNS at SS (flow timer)
     - +32.8 / 0 ps
     - +40.8 / 0 ps
   * - hold WNS at FF / SS (flow timer)
     - +4.3 / +18.5 ps
     - +7.2 / +19.5 ps
   * - cells (um2)
     - 57,668 (9,705)
     - 56,800 (9,634)
   * - hold buffers
     - 7.7%
     - 7.0%
   * - router markers
     - 0
     - 0

Whole sign-off
--------------

.. code-block:: text

   FAIL  structure    fail unread_input: 21 unread inputs not listed under [[allow]]: cfg_wdata[12], ...
   FAIL  gatesim      0 of 18 items passed
           %Error: top_db_queue.sv:50: Assertion failed in txs_tb.dut.u_db_intake.g_queue[0].u_queue
   FAIL  mutants      all: 63.333 % (at least 85), 19 of 30 caught
                      control: 60 % (at least 70), 12 of 20 caught
   ERROR record       runs/signoff.csv has no row for txs_part
   PASS  slack, clocks, electrical, corners, parasitics, lvs, drc, rtl, equiv, power, ir and 12 more
   figures: setup_slack_ns=0.053025 hold_slack_ns=0.007299 power_mw=70.73 ir_drop_pct 0.83
   SIGNOFF FAIL txs_part: 24 passed; failed: mutants, gatesim, structure, record

Causes and fixes:

* Bits 31:12 of the partition's register write data were unread, because
  every writable partition register is a 12-bit weight. The port was
  narrowed to 12 bits, which also frees 80 flops in the top's outbound
  stations. The 21st unread input is ``test_mode``, part of the planned pin
  set with nothing to bypass inside a partition; it is listed under
  ``[[allow]]``.
* The netlist simulation fails from every random start at the first clock
  edge, in an RTL assertion of the top. The top's reset register starts
  random, so a doorbell queue's credit count was checked before any reset
  reached it. The bench now holds the design's assertions off for the first
  four clock edges, while the reset is asserted. From all ones it passed.
* The mutants of the partition's draw need better tests (see
  ``signoff/pending``).
* The record needs a run with ``--record``.
