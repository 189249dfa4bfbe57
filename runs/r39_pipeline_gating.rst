r39: pipeline stage gating and scan order in the partition
==========================================================

The first fix of the plan in r38 puts the data registers of each pipeline
stage behind a clock gate enabled by the stage's valid operation (design
review, P1). Synthesis of the changed RTL leaves 2,123 flops without a clock
gate, against 4,810 in release 1.2, and adds ten gates. The partition was
laid out with the release flow and its power measured by the sign-off's
power check alone (``signoff run signoff/txs_part.toml --only power``) on
the routed layout. The partition's bench passed on the RTL (13 of 13 runs).

.. code-block:: text

   PASS  power        3 of 3 items passed, 794 s
   figures: power_mw=67.219

.. list-table::
   :header-rows: 1

   * - class (mW)
     - release 1.2 (r36)
     - stage gating
   * - flops without a gate
     - 5.606 (4,810)
     - 2.398 (2,123)
   * - flops behind a gate
     - 0.326 (8,933)
     - 1.219 (11,620)
   * - clock buffers
     - 2.969
     - 2.277
   * - logic and repair buffers
     - 2.130
     - 1.587
   * - partition total
     - 70.755
     - 67.219

The pipeline's own power fell from 6.2 to 2.6 mW. A gated stage register
draws 0.33 uW, about a quarter of a free one, as the stages' duty of 17
to 29% predicts.

Hold buffers and scan order
---------------------------

The same layout had 10,714 hold buffers (8.78% of the cell area) against
8,686 in release 1.2. Of the hold buffers, 8,135 drove a scan input whose
chain came from a flop behind another clock gate. The partition's chains
were stitched by location alone, so 8,116 of its shifts crossed from one
gated branch to another, and hold repair gave each such joint about one
buffer. The 2,965 shifts within one gated branch had 35 buffers between
them. The partition's chains now keep each clock gate's flops together, as
the top's have since r21 (``PART_SCAN_BY_CLOCK_NET``).

.. list-table::
   :header-rows: 1

   * - figure
     - stage gating
     - and scan by clock net
   * - hold buffers
     - 10,714 (8.78%)
     - 2,389 (2.15%)
   * - power estimate after the clock tree
     - 67.90 mW
     - 67.71 mW
   * - setup at SS, flow
     - +40.1 ps
     - +35.0 ps
   * - hold at FF, flow
     - +6.9 ps
     - +6.9 ps

The power estimate after the clock tree (``make part-power-estimate``) read
the workload's activity of the stage-gated layout, and for that layout it
was 1.0% above the sign-off's figure. The scan shift passed through all
four chains of the new order. The whole sign-off was not run on these
layouts; the release run covers the final RTL and flow.
