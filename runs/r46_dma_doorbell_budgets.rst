r46: the DMA's latency budget and the doorbell bound
=====================================================

This run measures two figures that the documents give to the integrator,
on the RTL of commit 25ffc35 and later, which holds the mends of the port
defects (r45). Both come from the simulator on the top-level testbench at
seed 1. No layout is involved.

DMA latency budget
------------------

The integration notes used to derive the budget from the 18-cycle path
from completion to decision, which holds only without contention. With every
queue backlogged the path averages 21.5 cycles (the bench's
``completion_to_decision_mean``), so the budget was taken from the rate
itself. ``+test=workload`` ran with ``+dma_delay=L +dma_bytes=64``: every
completion comes back L cycles after its decision's transfer, with 64
bytes. The run fails its own bar below 666.6 decisions a kilocycle, which
is the point of the sweep.

.. code-block:: text

   L=340 FIGURE decisions_per_kcycle 707.6   completion_to_decision_mean 21.6   BENCH PASS
   L=358 FIGURE decisions_per_kcycle 673.8   completion_to_decision_mean 21.6   BENCH PASS
   L=360 FIGURE decisions_per_kcycle 670.7   completion_to_decision_mean 21.5   BENCH PASS
   L=361 FIGURE decisions_per_kcycle 669.2   completion_to_decision_mean 21.6   BENCH PASS
   L=362 FIGURE decisions_per_kcycle 667.1   completion_to_decision_mean 21.5   BENCH PASS
   L=363 FIGURE decisions_per_kcycle 665.1   completion_to_decision_mean 21.5   BENCH FAIL (below 666.6)
   L=364 FIGURE decisions_per_kcycle 663.6   completion_to_decision_mean 21.5   BENCH FAIL (below 666.6)
   L=366 FIGURE decisions_per_kcycle 660.5   completion_to_decision_mean 21.5   BENCH FAIL (below 666.6)

The rate holds up to 362 cycles, and the integration notes ask for 360.
The same runs on release 2.0's RTL gave 670.6 at 360 and 663.5 at 364,
within 0.1 of these, so the mends do not move the budget. One seed was run
at each latency.

Doorbell bound
--------------

``tests/cases/doorbell_latency_probe.sh`` binds a probe into ``txs_top``
that queues each doorbell taken at a lane for its partition and takes it off
when that partition's write stage applies a doorbell, since a partition
applies them in the order taken. It fails when any doorbell takes longer
than the interface's 1,100 cycles, or when a write stage applies a doorbell
that no lane took.

.. list-table::
   :header-rows: 1

   * - run
     - doorbells
     - best (cycles)
     - worst (cycles)
   * - ``+test=ports``
     - 8,155
     - 7
     - 223
   * - ``+test=random``, seeds 1 and 2
     - 1,304
     - 7
     - 22
   * - ``+test=workload``
     - 16,384
     - 7
     - 52
   * - ``+test=partitions``
     - 1,285
     - 7
     - 102

The worst case comes from the lane_turns case of the ports run, in which
both lanes ring one partition in every cycle while its pipeline applies a
completion about every 1.5 cycles. Each doorbell there waits about 16
cycles at the head of the partition's queue before it goes ahead of the
completions, and 11 are ahead of the last one taken. The interface first
gave 600 cycles, from a sum that review r47 found short, and now gives
1,100 from the corrected sum in the specification (Completion path).

The probe was seen to fail on two bad inputs. With
``tests/cases/doorbell_bad_held_while_ready.patch``, in which a doorbell
waits for as long as its node is ready or stale rather than for the two
cycles after a release, the ports run reached 1,350 cycles and the workload
59,901. A copy that took the starvation priority away from doorbells
reached 674 cycles in the ports run, which failed the first bound of 600
but not the present one, so that patch was dropped.

.. code-block:: text

   doorbell_probe: ports failed (... 0 probe errors, worst 1350 cycles, bound 1100)
   doorbell_probe: workload failed (... 0 probe errors, worst 59901 cycles, bound 1100)

CI runs the probe and its bad case. No load heavier than the ports run was
searched for at the top, so the 1,100 cycles rest on the derivation.
