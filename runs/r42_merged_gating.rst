r42: all gating changes together, and the top's ECO
===================================================

This run lays out the partition with every gating change of the plan (P1
to P5 in the design review) and the scan order of r39, measures it with the
sign-off's power check alone, and then builds the top on the new partition
views.

Partition
---------

.. code-block:: text

   PASS  power        3 of 3 items passed
   figures: power_mw=64.689

.. list-table::
   :header-rows: 1

   * - class (mW)
     - release 1.2 (r36)
     - pipeline gating (r39)
     - all changes
   * - flops without a gate
     - 5.606 (4,810)
     - 2.398 (2,123)
     - 0.238 (185)
   * - flops behind a gate
     - 0.326 (8,933)
     - 1.219 (11,620)
     - 1.331 (13,558)
   * - clock buffers
     - 2.969
     - 2.277
     - 1.804
   * - clock gates
     - 0.124
     - 0.129
     - 0.172
   * - logic and repair buffers
     - 2.130
     - 1.587
     - 1.579
   * - hold and port buffers
     - 0.078
     - 0.084
     - 0.040
   * - memories
     - 59.523
     - 59.527
     - 59.525
   * - partition
     - 70.755
     - 67.219
     - 64.689

The logic now draws 5.16 mW, against 11.23 mW in release 1.2. The
largest part left is the clock tree above the gates: 104 buffers that
toggle in every cycle and feed 404 gates, 185 free flops and the 11
memories draw 1.31 mW. The gated buffers below draw 0.49 mW.

The flow's timing of the routed partition was +31.5 ps setup at SS and
+8.5 ps hold at FF, and the partition's sign-off gave +38.8 ps and +8.5 ps.

Top
---

The top was rebuilt on the new partition views. Its pins, pin order,
outline and partition placement equal release 1.2's
(``make abstract-compare``). At the routed stage, a scan joint from
``u_tags.g_part[3].start[7]`` into ``g_cand[3].u_cand_queue.head[13]/SI``,
whose clocks arrive 38 ps apart, kept +9.9 ps of hold at FF, under the
ECO's floor of 10 ps. The ECO then repaired hold with its margin of 12 ps
and buffered 300 endpoints. Its route left a short and a spacing marker on
M4 at a memory pin (``u_cpl_lookup.u_decision_file.u_macro/raddr_in[6]``),
and the stage still passed the database on, so that the views' extraction
stopped on the short.

Two changes follow. The ECO stage at both levels now stops when its route
leaves a marker. The top's ECO aims at its floor, so that it mends only the
endpoints under it. A margin of 11 ps still buffered 243 endpoints and left
the same short. At 10 ps it added 199 buffers and no marker. A route-stage
margin of 20 ps, tried first, kept the ECO out but added 1,600 hold buffers
on scan joints within gated branches (7.91% of the top's cell area), and
was not kept.

.. list-table::
   :header-rows: 1

   * - top figure, flow
     - before the ECO
     - after the ECO
   * - setup at SS
     - +49.4 ps
     - +50.6 ps
   * - hold at SS
     - +28.6 ps
     - +37.9 ps
   * - hold at FF
     - +9.9 ps
     - +14.0 ps
   * - router markers
     - 0
     - 0
   * - hold buffers
     - 1,366
     - 1,565 (3.98%)

Flat timing of the top with the four partitions passed at SS (+31.5 ps)
and FF (+8.5 ps hold). The whole sign-off of these layouts is the release
run.
