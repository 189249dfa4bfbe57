r41: clock gates outside the operation pipeline
===============================================

Release 1.2 clocked 4,810 of the partition's 13,743 flops in every cycle,
and these took 5.6 mW of its 70.76 mW on the workload. The register groups
outside the operation pipeline now sit behind ``txs_clock_gate`` cells. Each
gate is enabled exactly when one of its registers must load: on the
register's own write condition, on the valid under which its value is read,
or when its next value differs from the one it holds. Registers that share a
gate keep their own load conditions inside it, and a register with a
synchronous reset has the reset in its gate's enable.

.. list-table::
   :header-rows: 1

   * - registers
     - flops
     - gates
     - enable
   * - node state, mask, rung, busy and eligible flag
     - 832
     - 64, one per node
     - reset, any write to these fields of the node, a wake, or a change of
       the path time's eligibility
   * - pairwise order of each branch, by F and by path time
     - 448
     - 16, two per branch
     - a finish or winner write to a node of the branch
   * - F held for the order compare
     - 22
     - 1
     - a tag write
   * - level-A choice of each branch
     - 456
     - 8, one per branch
     - a find, with a credit held or returning
   * - candidate output register
     - 63
     - 1
     - reset or an offer
   * - update, doorbell and register access input words
     - 72
     - 3
     - their valids
   * - held register access
     - 29
     - 1
     - its existing load condition
   * - V
     - 16
     - 1
     - V differs from the held copy

Every output of the partition keeps its value in every cycle, except the
candidate fields while ``cand_valid`` is low. These now hold the last
candidate, and are zero from reset to the first offer. The top registers the
candidate only under ``cand_valid``.

Results
-------

The figures below come from one run of synthesis and layout on commit
29ff99c, and from the sign-off's power, slack and clock checks on that
layout.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2
     - with the gates
   * - clock gates
     - 299
     - 394
   * - flops behind a gate
     - 8,933
     - 10,871
   * - flops without a gate
     - 4,810
     - 2,872
   * - power, workload at TT (mW)
     - 70.76
     - 68.17
   * - sequential power (mW)
     - 5.93
     - 3.93
   * - clock power (mW)
     - 3.21
     - 2.62
   * - setup slack, sign-off (ps)
     - +49.4
     - +43.0
   * - hold slack, sign-off (ps)
     - +7.6
     - +5.2
   * - cell area after the scan swap (um2)
     - 8,349.2
     - 8,441.5

Of the 2,872 flops still without a gate, 2,754 are in the operation
pipeline. The goal of 67.2 mW is not met by this change alone.

.. code-block:: text

   PASS  power        3 of 3 items passed, 892 s
   figures: power_mw=68.17
   clock_gates    pass  394 gates
   equiv: verdict EQUIVALENT, 2732 of 2732 compare points compared, 0 differences, 14.7 s in the checker

Checks
------

The partition's lock, design, bench, coverage and mutants checks pass, as
do the top's lock, design and bench checks. Bench figures are the same as
in release 1.2. Mutants catch 29 of 30 over all modules and 17 of 20 in
control logic. The two survivors in control logic that release 1.2 did not
draw are mutants of the operation pipeline. They reach only registers whose
values are unchanged in every cycle, so they would survive in release 1.2
as well.

The routed netlist is equivalent to the RTL, scan shifts through all four
chains, and the four-state reset check passes. A side simulation, not kept
in the project, ran the partition of release 1.2 beside each gated one
through all ten bench runs in four states. It found no difference at any
output in any cycle after reset, the candidate fields while ``cand_valid``
is low aside, and it did find the differences caused by a level-A gate
enable without its returning credit.

The gated clocks slow the bench simulation by about 30%, so the ten runs
take about 40 s together, and in some runs the sign-off notes that they
are past its 40 s guide. Gate-level simulation, the other sign-off checks
of the partition and every check of the top's layout were not run.
