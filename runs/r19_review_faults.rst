r19: faults for the design review's findings
============================================

Each high finding of the design review whose fix lies in the RTL now has a
fault: a patch under ``tests/faults/`` that undoes the fix in a copy of the
RTL, so that the review's failing case comes back, and a ``[[fault]]``
entry that names the bench run expected to fail. The sign-off command's
faults check plants each patch and runs that bench run. Faults in the top's
RTL stand in ``signoff/txs_top.toml``, and faults in the partition's RTL in
``signoff/txs_part.toml``.

R2, R4 and S1 each list two failing cases, and each case got its own patch,
so the ten findings have twelve faults. R6 has none, because its fix is the
partition floorplan and no RTL patch reaches it. The floorplan check's own
bad case (a register file turned by 180 degrees) stays its nearest test.

Faults
------

.. list-table::
   :header-rows: 1

   * - fault
     - finding
     - change
     - level
     - expected to fail
   * - ``r1_offered_late``
     - R1
     - the picked node turns offered a cycle late, from the output register,
       and level B no longer masks its branch
     - partition
     - ``test=review``
   * - ``r2_rung_ignored``
     - R2
     - an empty completion clears the flag whatever the rung bit says
     - partition
     - ``test=review``
   * - ``r2_doorbell_unheld``
     - R2
     - a doorbell issues while an operation on its node lies between its
       read and its write
     - partition
     - ``test=review``
   * - ``r3_no_raise``
     - R3
     - the root issues only eligible heads, so V is never raised
     - top
     - ``test=review``
   * - ``r4_charge_unsaturated``
     - R4
     - queue and group charges do not saturate at C
     - partition
     - ``test=review``
   * - ``r4_restart_unbounded``
     - R4
     - a queue that becomes backlogged keeps any start tag ahead of V
     - partition
     - ``test=partitions``
   * - ``r5_shared_write_port``
     - R5
     - a decision yields to every accepted completion
     - top
     - ``test=workload``
   * - ``r7_combinational_ready``
     - R7
     - each doorbell ready is combinational, from its lane's data and the
       occupancy of the targeted partition queue
     - top
     - ``test=review``
   * - ``s1_branch_outside_path``
     - S1
     - a branch's path time leaves out the branch's start tag
     - partition
     - ``test=corner_cases``
   * - ``s1_partition_outside_path``
     - S1
     - the root raises V to the head's candidate time without the partition
       node's start tag
     - top
     - ``test=corner_cases``
   * - ``s2_no_clamp``
     - S2
     - node and branch charges do not clamp the start tag to V - L
     - partition
     - ``test=corner_cases``
   * - ``s5_one_bit_epoch``
     - S5
     - a completion's epoch is compared on its low bit
     - top
     - ``test=corner_cases``

Three patches re-create their case only in part. The R1 fault gives two
decisions with one tag, not three, because the node turns offered one cycle
late. The two in-flight files of R5 cannot be merged back without rewriting
the table, so the patch only makes decisions yield to completions, which
caps the rate at 1 - c rather than the review's 1 - c/2. The hang of S1
cannot come back while the root issues the head that defines a raise in the
same cycle (the fix of S3), so both S1 faults show as V raised short of the
path time.

Hand runs
---------

Each patch was applied with ``patch -p1`` to a scratch copy of ``rtl/``
outside the repository, and all ten bench runs were made on that copy in the
simulator (``tools/sim.sh``, seed 1, ``+period_ns=1.1198``). The unchanged
RTL passes all ten. The first failure in the run that the review table names
was:

.. code-block:: text

   r1   [review] cycle 323: decision for queue 3217 while node c8 is outstanding (queue 3217 since cycle 322)
        ERROR: rtl/top_cpl_lookup.sv:132: [ProcAssertFail] concurrent assertion failed
   r2a  [review] cycle 1242: R2 offset -20: queue 355a not served within 200 cycles
   r2b  ERROR: rtl/part_nodes.sv:344: [ProcAssertFail] concurrent assertion failed
        [review] cycle 2112: R2 offset 0: queue 3512 not served within 200 cycles
   r3   [review] cycle 400000: watchdog: the run did not end within 400000 cycles
   r4a  [review] cycle 350: decision for queue 3217 has S=0188 F=0310, expected S=0100 F=0200
   r5   [workload] cycle 55963: 499.6 decisions per 1000 cycles with every queue backlogged, below 666.6
   s1p  [corner_cases] cycle 18713: register f002 reads 00000100, the model has 000003ff (mask ffffffff)
   s2   [corner_cases] cycle 27257: register 913f reads 00000e00, expected 0e000e00 (mask ffffffff)
   s5   [corner_cases] cycle 16722: register f004 reads 00000000, the model has 00000001 (mask ffffffff)

The R3 fault stalls the review run already in its R1 case, which has the
same single backlogged queue, so R3's own case is never reached. The S2
fault fails at corner 8, which checks the clamp at every level, while
corner 2 passes with it: the heavy node's lag reached 28,930 tags (V 716f,
node 006d) against the case's bound of 32,512. The S5 fault fails at
corner 5, where the completion from before two core resets is taken.

.. list-table:: Bench runs that fail, by fault
   :header-rows: 1

   * - fault
     - runs that fail
     - runs that pass
   * - ``r1_offered_late``
     - all ten
     - none
   * - ``r2_rung_ignored``
     - random (both seeds), resets, review, corner_cases, quiescent
     - workload, fairness, registers, partitions
   * - ``r2_doorbell_unheld``
     - random (both seeds), fairness, resets, review, corner_cases,
       partitions
     - workload, registers, quiescent
   * - ``r3_no_raise``
     - every run but registers
     - registers
   * - ``r4_charge_unsaturated``
     - every run but fairness
     - fairness
   * - ``r4_restart_unbounded``
     - partitions
     - the other nine
   * - ``r5_shared_write_port``
     - workload, review (the R10 bursts took 248 cycles)
     - the other eight
   * - ``r7_combinational_ready``
     - none
     - all ten
   * - ``s1_branch_outside_path``
     - none
     - all ten
   * - ``s1_partition_outside_path``
     - corner_cases, fairness
     - the other eight
   * - ``s2_no_clamp``
     - review, corner_cases, partitions
     - the other seven
   * - ``s5_one_bit_epoch``
     - corner_cases
     - the other nine

Sign-off faults check
---------------------

``signoff run signoff/txs_top.toml --only faults -j 3 --out
build/so-faults-top`` and the same for ``signoff/txs_part.toml`` ran on
commit 3aa22ee. The check runs the clean copy, then each fault's named run
on its own patched copy.

.. code-block:: text

   OPEN  faults       4 of 5 items passed, 500 s
           fail r7_combinational_ready: no item of bench:run/test=review went from pass to fail
   SIGNOFF PARTIAL txs_top (not signed off): 0 passed; open: faults
   OPEN  faults       6 of 7 items passed, 560 s
           fail s1_branch_outside_path: no item of bench:run/test=corner_cases went from pass to fail
   SIGNOFF PARTIAL txs_part (not signed off): 0 passed; open: faults

.. list-table::
   :header-rows: 1

   * - level
     - before
     - r19
   * - top
     - no faults listed
     - 4 of 5 caught (R7 listed in ``signoff/pending``)
   * - partition
     - no faults listed
     - 6 of 7 caught (S1 at the branch listed in ``signoff/pending``)

The first runs, on commit ee820ce before the two rows were added to
``signoff/pending``, gave the same items with the verdict FAIL (434 s at
the top, 666 s at the partition).

Open
----

* The R7 fault is one of timing, a path from the doorbell data to the
  ready, and no bench run can see it. Only the timing of a placed netlist
  would, and the faults check builds no layout. It stays a listed miss.
* The S1 fault at the branch is not caught. With it, corner 1 of
  ``corner_cases`` leaves V at 004b after its twelve decisions, where the
  reference model has 08ff, but the corner reads only the branch's tags,
  which come out the same. A read of ``VTIME`` after corner 1 would catch
  it, and was not added here, since the bench is outside this change.
* The review run misses the R4 restart fault at its seed. The lapped queue
  keeps S = 0100 while V is 8e00, and the root raises V to it and serves the
  queue at once, so the queue's service time passes. V then moved from 8e00
  through 0100 and 4e00 to 9000 within 21 cycles, a whole lap, and no check
  of the run reads V or bounds a raise. The partitions run catches it, and
  ``+test=review +only=r4`` at seed 1 catches it through the scoreboard.
* Corner 2 of ``corner_cases`` does not see the missing clamp within its
  1,800 cycles, as the lag stays under the case's bound of 2L - C.
* With these entries a whole sign-off of either level ends SIGNOFF OPEN,
  not PASS, while the two misses stay listed.
* CI runs no faults check, and no whole sign-off or CI run was made here.

Catching R7 and S1 at the branch
--------------------------------

The two misses above are now caught, and their rows have left
``signoff/pending``.

The bench reads ``VTIME`` against the reference model at three more points
in step mode: at the end of corner 1, after corner 3's last decision and
after the second decision of the review run's R3 case. The S1 fault at the
branch then fails ``corner_cases`` at the end of corner 1 (commit a3733d6).
Reads after every fourth decision of corner 1 were tried first. They move
the later corners by some cycles, and at seed 1 corner 4 then failed in
partition 1 just after a raise, in the order of woken nodes that the
model does not yet accept, which is a listed miss of the bench. With one
read at the end of the corner, seed 1 passes.

The R7 fault now has ``build = "make final-top"`` and is expected to fail
``slack:output_setup/func/SS`` (commit c72ae89). Before the entry was
changed, the fault was planted by hand in a scratch copy of the project
outside the repository, with the partition's views and the routed top
copied into its build. ``make final-top`` rebuilt the patched top from
synthesis to the final database in 2 minutes 17 seconds, and the ECO
already reported -356.5 ps at ``db1_ready``. The sign-off slack check passed
42 of 42 items on the clean top and failed three on the patched one, while
the constrained check passed 19 of 19 on it.

.. code-block:: text

   fail output_setup/func/SS: -0.30556 ns (at least 0), db1_data[13] to db1_ready; 2 of 120 endpoints miss, by 0.6021 ns in all
   fail output_setup/func/TT: -0.26211 ns (at least 0), db1_data[13] to db1_ready; 2 of 120 endpoints miss, by 0.517 ns in all
   fail output_setup/func/FF: -0.23843 ns (at least 0), db1_data[13] to db1_ready; 2 of 120 endpoints miss, by 0.4703 ns in all

The hand runs of ``corner_cases`` used the simulator that the sign-off bench
check uses, with the check's build options, at seeds 1 to 30 on the RTL and
model of commit 425d80d.

.. list-table::
   :header-rows: 1

   * - RTL and bench
     - seeds that fail
   * - unchanged RTL, bench before the reads
     - 13, 14, 21, 25, 26, 29, 30, all in corner 4
   * - unchanged RTL, bench with the reads
     - the same seven, with the same first failure
   * - S1 fault at the branch, bench with the reads
     - all 30, at the end of corner 1 (``register f002 reads 0000005a, the
       model has 000009ff``)

The review run passed at seeds 1 to 3 with the R3 read.

The sign-off runs were made on commit c72ae89 with the two pending rows
removed. A first partition run with the row still listed caught all seven
faults and failed only on the stale row.

.. code-block:: text

   PASS  faults       7 of 7 items passed, 796 s
   SIGNOFF PARTIAL txs_part (not signed off): 1 passed; ...
   PASS  faults       5 of 5 items passed, 942 s
   SIGNOFF PARTIAL txs_top (not signed off): 1 passed; ...
   PASS  bench        14 of 14 items passed, 96 s
   SIGNOFF PARTIAL txs_top (not signed off): 1 passed; ...

The top's report gives the R7 item as follows.

.. code-block:: text

   r7_combinational_ready pass caught by slack:output_setup/func/SS: -0.30556 ns (at least 0), db1_data[13] to db1_ready; 2 of 120 endpoints miss, by 0.6021 ns in all

.. list-table::
   :header-rows: 1

   * - item
     - before
     - after
   * - top faults
     - 4 of 5 caught, R7 listed
     - 5 of 5 caught, 942 s
   * - partition faults
     - 6 of 7 caught, S1 at the branch listed
     - 7 of 7 caught, 796 s
   * - ``corner_cases`` at the bench's seed
     - 38,292 cycles
     - 38,443 cycles
   * - ``review`` at the bench's seed
     - 20,034 cycles
     - 20,106 cycles
   * - all ten bench runs
     - 224,986 cycles
     - 225,209 cycles
   * - ``bench_burst64_next_decisions_cycles``
     - 110
     - 109
   * - top bench, simulation time
     - 35.4 s and 38.1 s
     - 29.8 s and 40.0 s

The burst figure moved because the reads shift the review run's later
cases, and it stays within 2% of the recorded figure. The reads add 0.1%
to the bench's cycles. The simulation time was measured on a machine shared
with other runs, and it moved by more than that between runs of the same
bench. The partition's bench check passed too (28.1 s).

Open
~~~~

* The coverage, mutant and gate-level checks were not run with the new
  bench, and neither was a whole sign-off or CI.
* The top bench took up to 40.0 s of simulation under load, at its limit
  of 40 s, against 38.1 s for the bench before the reads in the same
  conditions.
* The R7 catch depends on the faults check rebuilding the top, so the
  partition's abstract must be in the build. The rebuild took 2 minutes
  17 seconds by hand, and the top's faults run grew from 500 s to 942 s.
* The reads could not go inside corner 1's loop while corner 4 fails at
  some timings. The seven seeds above stay a listed miss of the bench.
* The review run still does not read V after R4's lapped restart, so it
  misses the R4 restart fault as before. The partitions run catches it.
