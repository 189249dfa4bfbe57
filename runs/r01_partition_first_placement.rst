Partition, first placement
==========================

The first full-size synthesis of the partition gave 44,603 cells (12,640
registers), against the 26,000 of the plan. The placed partition met the
period with room to spare, but the outline that the flow derived from the
SRAM row's width was 135.5 x 253.8 um, twice as tall as wide.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - cells after synthesis
     - 44,603 (SLVT 23.1%)
   * - cells after placement
     - 44,582 and 2,962 taps
   * - starting utilization
     - 52.0%
   * - setup WNS at SS, 5% OCV
     - +29.4 ps (TNS 0)
   * - global-route overflow
     - 0
   * - scan enable buffers
     - 2,449

The worst register paths run through the group search (``s4_group_key`` to
``s5_winner_start``, 33 cells) and the charge multiply, each with about
30 ps to spare.

Two faults were found. The tall outline makes the top die 0.56:1 (the next
record). The flow constraints timed ``scan_en`` at the core clock with half
the period, so repair built a tree of 2,449 buffers for a signal that is
static in functional mode and timed at 10 ns in shift mode.

Fix: the partition's width is now derived from the top's 1.2:1 aspect, and
``scan_en`` gets the shift budget in the flow constraints. Hold, clock tree
and routing were not run.
