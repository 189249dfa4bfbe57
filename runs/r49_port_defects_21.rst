r49: the port defects of release 2.1, their mends and the new layout
=====================================================================

Three problems were reported against release 2.1 (commit 472ecc8): two
defects seen at the ports of ``txs_top`` that the port repairs of that
release brought in, and the three port flops that those repairs had taken
off the scan chains. This run records the mends, the tests that show each
defect and its mend, the new layout of both levels and the record runs of
the sign-off command on it.

Defects and mends
-----------------

.. list-table::
   :header-rows: 1

   * - defect
     - cause
     - mend
   * - D6, two doorbells taken in one cycle for one queue do not act as one
     - lane 0's doorbell releases the node stale, and the two-cycle hold of
       D1 keeps lane 1's back while the refresh searches the node and again
       while level B offers it, so it applies to an offered node
     - the top marks lane 0's doorbell when lane 1's is for the same node
       (``db_pair``), and the marked doorbell hands its claim on the node
       to the next one instead of releasing it (``top_db_intake``,
       ``part_issue``, ``part_pipe``)
   * - D7, an access can be acknowledged with another access's data after
       a core reset near a ``reg_clk`` edge
     - ``pending``, ``reg_ack``, ``cut`` and the read-data gate each take
       ``core_live``, which ``rst_n`` clears at once, through their own
       logic, so within an edge's setup time they can resolve apart
     - only ``reg_ack`` takes ``core_live`` through logic; ``pending``
       follows it a cycle later, the read data is captured while the access
       waits, and ``cut`` takes the reset through ``live``, a plain next
       stage of the synchronizer (``top_reg_port``)
   * - D8, ``dec_valid``, ``db0_ready`` and ``db1_ready`` off the chains
     - the kit's flop with an asynchronous clear has no scan twin
     - the scan swap puts an AO22 multiplexer in front of each, and
       ``test_mode`` holds their clear off (``flow/common/scan.tcl``,
       ``txs_top``)

The same cause as D6 also holds back a lane-1 doorbell for another queue
of the same node, which then sets the rung bit and brings a zero-byte
decision. The mend covers it, since the mark is by node. A stream of
doorbells still meets the two-cycle hold after each pair, so it cannot keep
its node from being decided.

Tests on both RTLs
------------------

The cases were written from the reported inputs and the interface by a
helper that did not write the mends, and the race test's netlist is built
from whichever RTL it is given.

.. list-table::
   :header-rows: 1

   * - test
     - release 2.1's RTL
     - mended RTL
   * - ``+test=doorbell_pairs`` (also the last case of ``+test=ports``)
     - fail, 12 of 24 cases: set and set (input A, 4 of 4), set and stop
       (input B, 4 of 4), two queues of one node (4 of 4)
     - pass, seeds 1 to 16
   * - ``tests/reg_race/run.sh``, 8 seeds of 58 trials
     - fail at seeds 1, 2, 5 and 6; the control without delays passes
     - pass; 308 accesses acknowledged at the edge and 156 served again
       after init
   * - scan shift, flops on the chains against the netlists' flops
     - fail, 3 flops on no chain (top netlist of r48)
     - pass

From release 2.1's RTL with the race test:

.. code-block:: text

   BENCH FAIL [reg_race] ... trial 21, ID read, rst_n 16 ps before the edge: the ID read
     acknowledged at the edge returns 00000200, expected 54585301
   BENCH FAIL [reg_race] ... trial 34, QUEUE_WEIGHT[0147] = 1263, rst_n 26 ps before the edge:
     the ID read after init returns 00000000, expected 54585301 (write acknowledged at the edge)

The reference model of the bench applied a pair one doorbell at a time with
a search between, as release 2.1 did, and now applies a same-node pair
without one. The faults ``d6_pair_released`` (partition, against
``+test=ports``) and ``d7_port_flops_disagree`` (top, against the race test)
put the two defects back.

Crossings
---------

The sign-off's crossings check on the new top lists the raw reset's paths
as follows. ``u_reg_port.live`` falls under the reset scheme, which the
check verifies, and ``reg_ack`` alone stays under scheme other, since the
synchroniser scheme needs two stages and a second stage would let
``reg_ack`` rise after ``rst_n``. ``pending``, ``cut`` and the read-data
gate are no longer reached.

.. code-block:: text

   func  rst_n  asynchronous  u_reg_port.live     reg_clk  reset/rst_n
   func  rst_n  asynchronous  u_reg_port.reg_ack  reg_clk  other/rst_n#2
   func  rst_n  asynchronous  u_dec_out.dec_valid clk      other/rst_n

Budgets
-------

The DMA budget and the doorbell bound were measured again on the mended RTL
at seed 1 (``+test=workload +dma_delay=L +dma_bytes=64``, and the doorbell
latency probe):

.. code-block:: text

   L=360 decisions_per_kcycle 670.8  completion_to_decision_mean 21.5  BENCH PASS
   L=362 decisions_per_kcycle 667.3  completion_to_decision_mean 21.5  BENCH PASS
   L=363 decisions_per_kcycle 665.1  completion_to_decision_mean 21.5  BENCH FAIL (below 666.6)
   doorbell_probe: ports passed, worst 226 cycles (bound 1100)

Both are within 0.2 of r46's, so the 360 cycles asked of the DMA and the
1,100-cycle bound stand.

Layout
------

The partition has one more input, ``db_pair``, placed in a group of its own
at the south end of the east edge, so that every pin of release 1.2 keeps
its place, and ``make abstract-compare`` names it as added. It takes the
doorbell inputs' budget. The first layout left it without an input delay,
which the sign-off's constraint checks caught, and both levels were laid
out again with it.

Record runs
-----------

The partition's whole run with ``--record`` passed every check but the
faults check, which found ``d6_pair_released`` caught by no run: the
partition's bench holds its own list of runs, without ``+test=ports``.
``+test=doorbell_pairs`` became the twelfth run of that list, and the
faults check then passed 10 of 10 alone, with the bench's figures
unchanged. The top's whole run with ``--record`` passed every check up to
the faults check, whose copies of the project ran the machine out of
memory together with a partition DRC draw, and the run was stopped before
it recorded. Its levels check had failed on the partition's report of the
faults check. The top's figure checks were then run again with
``--record``.

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.1 (r48)
     - this layout
   * - setup, partition and top
     - +38.1, +50.9 ps
     - +46.4, +48.5 ps
   * - hold at FF, partition and top
     - +9.0, +9.8 ps
     - +6.5, +10.1 ps
   * - power, partition and block
     - 65.37, 278.68 mW
     - 65.17, 277.82 mW
   * - wire length, partition and top
     - 634,433, 386,875 um
     - 614,401, 371,868 um
   * - cells at synthesis, partition and top
     - 44,491, 14,866
     - 44,469, 14,913
   * - mutants caught, partition
     - 29 of 30, 16 of 20
     - 29 of 30, 16 of 20

``make checks`` on the same layouts: flat setup +36.4 ps at SS and hold
+7.4 ps at FF, tap spread 8.5 ps, insertion 432.3 ps, skew 67.2 ps, SLVT
share 15.2% and 19.8%, hold buffers 2.6% and 4.6% of the cell area.
CI passed 24 of 24 steps on 2c210f1 in 22 minutes, from a fresh clone with
an empty HOME.
