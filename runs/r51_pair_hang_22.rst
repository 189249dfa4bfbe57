r51: the pair hang of release 2.2, its mend and the new layout
===============================================================

A hang was reported against release 2.2 (commit db675db), seen at the ports
of ``txs_top``: a weight write below a node that waits for its slot while
two doorbells for that node are taken in one cycle stops the partition for
good. This run records the cause, the mend, the test that shows both, the
budgets measured again, the new layout of both levels and the sign-off runs
on it.

Defect and mend
---------------

.. list-table::
   :header-rows: 1

   * - defect
     - cause
     - mend
   * - D9, a weight write and a same-node doorbell pair hang the partition
     - the pair's first doorbell claims the node, the write's access turns
       urgent after four cycles and takes the pipeline alone, waiting for
       the node, and the first doorbell then hands its claim to the second,
       which only a later pick could issue
     - the handed doorbell goes ahead of every operation but a follow-on
       read as soon as its memories are free, and an urgent access whose
       node's claim is handed over does not take the pipeline alone
       (``part_issue``)

The other operations that can take the pipeline alone were checked for the
same cause. A doorbell that has waited 16 cycles is, while a claim is
handed over, the handed doorbell itself, since the second of a pair is the
next entry of the partition's doorbell queue. The refresh picks only stale
nodes, and a node is stale only while no operation holds it, so a starved
refresh never waits for a handed claim. An assertion in ``part_issue``
checks the second rule, and no bench run fires it.

Tests on both RTLs
------------------

``+test=pair_claims`` was written from the report and the interface by a
helper that did not write the mend. It sweeps the pair's offset from 2 to
49 clk cycles after ``reg_req`` at four clk phase quarters, for weight
writes of nodes 93, 231 and a random one with same-queue and two-queue
pairs (288 cases), and then runs six streams of 2,500 cycles with both
lanes ringing one node, back-to-back weight writes and ``dec_ready`` high.
It is also the last case of ``+test=doorbell_pairs``, which the
partition's sign-off runs.

.. list-table::
   :header-rows: 1

   * - test
     - release 2.2's RTL
     - mended RTL
   * - ``+test=pair_claims``, seeds 1 to 5
     - fail: 5, 7, 4, 5 and 5 of the 288 cases hang, at offsets 6 and 7,
       and 4, 6, 6, 6 and 6 of the 6 streams
     - pass, seeds 1 to 7; worst ``reg_ack`` 6.5 ``reg_clk`` cycles
   * - ``+test=doorbell_pairs``, seeds 1 to 3
     - fail, in the appended cases only
     - pass
   * - every other run of the bench, seed 1
     - not run
     - pass

From release 2.2's RTL:

.. code-block:: text

   BENCH FAIL [pair_claims] cycle 9217: variant 0, QUEUE_WEIGHT[174b] = 8fc with a
     same-queue pair 174a and 174a of node 5d 6 cycles after reg_req, phase bin 2:
     no reg_ack for the weight write within 40 reg_clk cycles of reg_req (bound 12);
     dec_valid=0 db0_ready=1 db1_ready=1

The bench raises ``reg_req`` at a falling ``reg_clk`` edge, so its hang
window lies at 6 or 7 clk cycles, where the report found 11. The fault
``d9_pair_claim_blocked`` puts the defect back and fails
``+test=doorbell_pairs``.

Two things the test does not reach. The scoreboard is off in the streams,
where it cannot follow stops and sets that land long after they are taken,
so the streams judge only acknowledges, read-back weights and decision
latency. A starved refresh never names a held node, so no run puts one
against a handed claim.

Budgets
-------

The budgets were measured again on the mended RTL at seed 1:

.. code-block:: text

   L=360 decisions_per_kcycle 670.8  completion_to_decision_mean 21.5  BENCH PASS
   L=362 decisions_per_kcycle 667.3  completion_to_decision_mean 21.5  BENCH PASS
   L=363 decisions_per_kcycle 665.1  completion_to_decision_mean 21.5  BENCH FAIL (below 666.6)
   doorbell_probe: ports passed, worst 226 cycles (bound 1100)
   [corner_cases] corner 3: longest completion to decision 16 cycles
   [doorbell_stream] longest wait of the free node 23 cycles
   reg_reset: worst reg_ack 5.5, 7.5 and 34.2 reg_clk cycles (bounds 12, 15, 42)

Each equals r49's, so the 360 cycles asked of the DMA, the 1,100-cycle
doorbell bound and the register acknowledge bounds stand.

Layout
------

The first layout of the mended partition routed at +33.9 ps, and the top
built on it routed 12.6 ps short at SS, on ``scan_en`` into the pins of
``u_part2`` and ``u_part3``. The top's ECO stage then resized 1,050 cells,
rerouted 3,428 nets and stopped on 8 router markers.

.. code-block:: text

   u_part2/scan_en (txs_part)            666.89  679.48  -12.59 (VIOLATED)
   u_part3/scan_en (txs_part)            666.81  677.83  -11.02 (VIOLATED)

Sign-off holds ``scan_en`` by case analysis in both modes, but the layout
flow times it over the period so that its tree stays small. The top gives
it the whole period from its own port, through the partition's timing view,
and the partition gave it the whole period as well from its pin, so the
top's wire and the skew between the levels were counted twice. The
partition's tree reached its clock gates 660 ps after the pin, and its view
asked for ``scan_en`` 570 ps ahead of the clock.

The partition's flow now gives ``scan_en`` and ``test_mode`` an input delay
of 310 ps, the top's share in the shift budget. The partition's tree then
takes 386 ps, with 650 buffers.

.. list-table::
   :header-rows: 1

   * - figure
     - scan_en at 0 ps
     - scan_en at 310 ps
   * - partition, setup at SS after routing (flow)
     - +33.9 ps
     - +32.2 ps
   * - top, setup at SS and hold at FF after routing (flow)
     - -12.6, +2.9 ps
     - +31.3, +10.6 ps
   * - top ECO stage
     - 1,050 cells resized, 8 markers, stopped
     - passes the routed database unchanged

The first release run of these layouts (r52) failed the top's static drop,
1.95% on ``VDD`` against the top's 1.5%:

.. code-block:: text

   FAIL  ir           1 of 2 items passed
           fail drop/VDD: 1.9516 % (at most 1.5), 13.7 mV at clkbuf_4_6__f_htree_tap_out (221.616, 39.15)

A BUFx24, a BUFx16f, a BUFx12f and five BUFx5 to BUFx10 of the top's tree
sat within 3 um at the west end of the spine's east rows, at y = 39 um. The
halo of the two register files cuts the VDD strap at x = 220.128 um from
y = 11 to 83 um, so their current ran 4 um along the rails to the next
strap at x = 225.528 um. The spine's M5 straps now stand a pair every
2.7 um instead of 5.4 um. The top was laid out again on the same partition.

.. list-table::
   :header-rows: 1

   * - figure
     - straps every 5.4 um
     - straps every 2.7 um
   * - static drop on VDD, top grid (sign-off)
     - 1.95%
     - 1.34%
   * - top, setup at SS and hold at FF (sign-off)
     - +36.5, +9.8 ps
     - +64.3, +13.1 ps
   * - flat setup at SS, hold at FF (``make checks``)
     - +22.9, +0.7 ps
     - +32.2, +8.0 ps
   * - tap spread, insertion and skew, flat at SS
     - 11.7, 459.6, 91.6 ps
     - 11.8, 415.6, 52.6 ps
   * - top wire length
     - 389,397 um
     - 415,684 um

The hold of +0.7 ps in flat timing was at the completion port's input
flops, whose budget counts from the mean clock arrival of every register
of the block. With the sparse grid the top's sinks came 50 ps later than
the partitions' on average, and the mean lay well before them.

Record runs
-----------

The figures were recorded by runs with ``--record`` and ``--only`` the
checks that give them, not by whole runs. A whole run of the partition at
15 cores was killed by the kernel in its faults check: it builds one bench
for each of its 11 faults at once, about 4 GB of compiler each, and the
machine has 47 GB. The faults check alone at 8 cores passed 11 of 11 in 18
minutes, and ``make signoff`` now holds each sign-off run to 8 cores.
``--release`` and ``--record`` cannot be given together, so the release run
compares its figures with these records. The top's first record was taken
with no whole run of the partition in the build, which left its power at
the top's own 17.12 mW; that row kept its earlier record until the top was
recorded again after the grid change, with the release run's partition
report in the build.

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.2 (r50)
     - this layout
   * - setup, partition and top
     - +46.4, +48.5 ps
     - +41.6, +64.3 ps
   * - hold at FF, partition and top
     - +6.5, +10.1 ps
     - +6.8, +13.1 ps
   * - power, partition and block
     - 65.17, 277.82 mW
     - 65.27, 278.39 mW
   * - wire length, partition and top
     - 614,401, 371,868 um
     - 619,123, 415,684 um
   * - cells at synthesis, partition and top
     - 44,469, 14,913
     - 44,601, 14,962

``make checks`` on the final layouts: SLVT share 16.0% and 19.8%, hold
buffers 2.7% and 5.2% of the cell area, starting utilization 52.6% and
51.8%. CI passed 24 of 24 steps on d972a5d in 22 minutes, from a fresh
clone with an empty HOME, with its bench runs taking 44 s together against
the sign-off's aim of 40 s.
