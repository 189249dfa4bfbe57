r38: where release 1.2's power goes
===================================

Release 1.2 draws 70.76 mW in each partition and 299.79 mW in the whole
block at TT on the bench's workload (sign-off power check of r36). This
run breaks both figures down by class of cell and by unit with
``make power-breakdown``, which reads the sign-off's per-instance table,
its flat netlist and its power figures, and fails unless the classes add
up to the sign-off's figure. It was run on r36's sign-off output.

Partition
---------

.. code-block:: text

   power: 70.76 mW over 62778 ns
   sign-off groups (mW): internal 43.40, switching 3.77, leakage 1.58, clock 3.21,
                         sequential 5.93, combinational 2.09, macro 59.52
   fixed memory estimates: 22.00 mW

.. list-table::
   :header-rows: 1

   * - Class
     - Cells
     - Power (mW)
     - Share
   * - memories (22.00 fixed, 37.52 from Liberty)
     - 11
     - 59.52
     - 84.1%
   * - flops without a clock gate
     - 4,810
     - 5.61
     - 7.9%
   * - clock buffers
     - 809
     - 2.97
     - 4.2%
   * - logic
     - 28,040
     - 1.19
     - 1.7%
   * - repair buffers
     - 5,231
     - 0.94
     - 1.3%
   * - flops behind a clock gate
     - 8,933
     - 0.33
     - 0.5%
   * - clock gates
     - 299
     - 0.12
     - 0.2%
   * - hold buffers
     - 8,686
     - 0.06
     - 0.1%
   * - port buffers and ties
     - 222
     - 0.02
     - 0.0%

.. code-block:: text

   unit               flops without a gate   clock buffers   logic and repair
   u_pipe             3.303 mW  2,754       1.458 mW  105    0.986 mW
   u_select           1.113 mW  1,003       0.210 mW   12    0.326 mW
   u_nodes            0.925 mW    838       0.868 mW  655    0.507 mW
   own registers      0.154 mW    129       0.414 mW   22    0.256 mW
   u_issue            0.075 mW     56       0.017 mW    1    0.016 mW

The memories' share is larger than their fixed estimate. The sign-off adds
22 mW of fixed estimates and also counts the memories' Liberty power, which
is an energy of 1.345 pJ on each clock edge of each macro whether it is
accessed or not. That is 37.5 mW, so the logic carries 11.2 mW of the 70.76,
and a 5% cut at the level is a third of the logic's power. Memory power is
not a lever in this release, so nothing gates the memories' clocks.

Causes
------

* **Flops without a clock gate.** Each takes 1.17 uW, nearly all of it
  internal power of its clock pin, against 0.04 uW for a flop behind a
  gate. In ``u_pipe`` they are the stage registers of the operation
  pipeline (``s1_op`` to ``s5_*``, the follow-on stages ``f1``/``f2``, the
  queue search's rows and keys, the finish stage and the pending tag
  write), which load in every cycle. The stages hold a valid operation in
  17 to 29% of the workload's cycles (duty of ``s1_valid`` to ``s3_valid``
  0.29, ``s4_valid`` to ``done_valid`` 0.22, ``f1_valid`` 0.17,
  ``tag_pending`` 0.21). In ``u_select`` (``path_swap``, ``finish_swap``,
  ``a_start``, ``a_finish``, ``a_time``) and ``u_nodes`` (``mask_q``,
  ``state_q``, ``busy_q``, ``rung_q``, ``eligible_q``) the RTL already has
  enables, which synthesis builds as a hold multiplexer, and their outputs
  toggle in under 1% of cycles.
* **Clock buffers.** 72% of their power is switching power of the clock
  nets. The 135 BUFx12f leaf drivers take 2.2 mW. The buffers that feed
  free flops toggle in every cycle, those under a gate only while it is
  enabled.
* **Hold buffers.** The 8,686 hold buffers are 15% of the routed cells but
  sit on data paths that toggle little, so together they draw 0.06 mW.
  They are an area cost, not a power one.
* **Logic and repair buffers.** 2.1 mW together, spread over the units in
  proportion to their data paths.

Top
---

The top's 299.79 mW are the four partitions at their own run's 70.76 mW
(283.02 mW), its two register files (3.00 mW fixed and 9.87 mW from
Liberty) and 3.91 mW of logic, of which 1.16 mW are 1,018 flops without a
clock gate (626 of them in ``u_cpl_lookup`` and ``u_cpl_route``) and 1.11 mW
clock buffers. The top's goal of 284.8 mW therefore needs each partition
at or below 67.0 mW unless the top's own logic also gives some power.

Plan
----

The expected savings assume that a flop behind a gate draws its clock
pin's power only in the cycles its gate is enabled, as the 8,933 gated
flops of release 1.2 show, and that a clock buffer below a gate does the
same.

.. list-table::
   :header-rows: 1

   * - Order
     - Fix
     - Expected saving per partition
   * - 1
     - Gate the stage registers of ``u_pipe`` with their stage's valid (RTL)
     - 2.3 mW flops, up to 1.0 mW clock buffers
   * - 2
     - Gate the registers with enables in ``u_select`` and ``u_nodes`` (RTL)
     - 1.9 mW flops, up to 0.6 mW clock buffers
   * - 3
     - Gate the partition's own holding registers and small groups (RTL)
     - 0.15 mW
   * - 4
     - Size the clock tree's leaf drivers to their new, gated loads (flow)
     - judged on the layout after fixes 1 to 3
   * - 5
     - Gate the completion registers of ``u_cpl_lookup`` and ``u_cpl_route``
       in the top (RTL), if the top needs it
     - about 0.6 mW at the top

Fixes 1 to 3 together are expected to bring a partition from 70.76 to
about 65 mW, and the top to about 277 mW.

Estimate after placement and the clock tree
-------------------------------------------

Ideas are judged before a whole run with ``make part-power-estimate``,
which times a stage's database at TT with the workload's activity of a
sign-off run annotated on the registers, memories and ports by name, lets
the timer carry it through the logic, and corrects the clock gates'
outputs to the clock's rate times their enable's probability. Run on
release 1.2's own layouts against r36's sign-off (``make
power-calibration``), in mW:

.. list-table::
   :header-rows: 1

   * - class
     - placement
     - after the clock tree
     - final
     - sign-off
   * - clock buffers
     - none yet
     - 3.075 (+3.6%)
     - 3.025 (+1.9%)
     - 2.969
   * - flops without a gate
     - 5.627 (+0.4%)
     - 5.610 (+0.1%)
     - 5.618 (+0.2%)
     - 5.606
   * - flops behind a gate
     - 0.328 (+0.4%)
     - 0.328 (+0.4%)
     - 0.327 (+0.3%)
     - 0.326
   * - repair buffers
     - 1.186 (+27%)
     - 1.144 (+22%)
     - 1.263 (+35%)
     - 0.937
   * - logic
     - 1.844 (+55%)
     - 1.913 (+60%)
     - 1.986 (+67%)
     - 1.193
   * - all but the memories
     - 9.12 (-19%)
     - 12.25 (+9.1%)
     - 12.42 (+10.6%)
     - 11.23

The clock and register classes agree within a few percent. The logic and
repair buffers read high because the timer's propagated toggle rates grow
with logic depth (1.5 times at five or six gates, 2.2 times at ten or
more), so the estimate ranks ideas that change the clocking and is not a
forecast of the sign-off's total. For a new clock gate the enable's
probability is propagated too, which was off by up to 17 times on single
gates of release 1.2. On the stage-gated layout of r39 the estimate after
the clock tree was 1.0% over the sign-off's total.
