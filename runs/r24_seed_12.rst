r24: random seed 12 under the sign-off simulator
================================================

Cause
-----

Under the sign-off bench's simulator, ``random`` seed 12 failed at cycle
11507 on queue 124d, and under the project's simulator it passed (run r17).
A scratch copy of the RTL with probes in the node states and the pipeline of
``u_part1`` shows the sequence. Both doorbells for the queue are taken in
cycle 8103, a stop on lane 0 and a set on lane 1, while node 9 of partition
1 (the queue's node) is being searched:

.. code-block:: text

   [random] cycle 8103: doorbell 924d taken
   [random] cycle 8103: doorbell 124d taken
   u_part1 node 9 c=8105 winner written 0d S=0752 F=0852
   u_part1 node 9 c=8107 offered winner=0d S=0752 F=0852
   u_part1.u_pipe c=8110 DOORBELL stop=1 flag_old=1 flag_new=0 vt=135f tag_store=0
   [random] cycle 8111: decision 80021481d4924d49 queue 124d S=0752 F=0852
   u_part1.u_pipe c=8114 DOORBELL stop=0 flag_old=0 flag_new=1 vt=135f restarted=135f tag_store=1
   u_part1.u_pipe c=8346 COMPLETE empty=1 bytes=0 flag_old=1 flag_new=1 S=135f F=135f
   u_part1.u_pipe c=10652 DOORBELL flag_old=1 flag_new=1 vt=22b0 S=135f F=135f tag_store=0
   [random] cycle 11267: decision 8004d7c4d7d24d49 queue 124d S=135f F=135f

The decision of cycle 8111 was offered before either doorbell reached the
pipeline, so it carries the tags of the search before the restart. The set
doorbell then makes the queue backlogged again in cycle 8114 and restarts it
to V (135f), because its start tag 0752 lags V by more than C. The completion
of that decision is empty, keeps the flag (the doorbell set the node's rung
bit) and charges nothing, and the doorbell of cycle 10645 finds the flag set
and changes nothing. The decision of cycle 11267 therefore carries 135f.

Every step is one that the specification gives: lane 0 applies first and
lane 1 decides the flag (Interface, Meeting requests), a queue that becomes
backlogged restarts and takes V when its tag lags (Restart), an offered node
goes to the top with the winner of its search (Selection), and a restart can
meet a charge only after a stop (Completion path). The RTL is unchanged. The
scoreboard was too strict. It took the tags of the decision of cycle 8111 as
the queue's tags after the restart, and expected 0752 or a restart from V
of cycle 10645 or later.

Fix
---

The scoreboard now records a doorbell that restarts a queue while a decision
of that queue is offered or outstanding. For a decision of that queue whose
node was freed before the restart can have landed, it keeps the restart's
window and adds the decision's own tags only when the node was searched
after the doorbell. A completion on tags that are known as a few values and
a restart window is charged on each of them, where the tags were left
unchecked before, and a kept start tag in a charged window is compared before
its charge. The other checks are unchanged.

Results
-------

The Verilator runs use the bench that the sign-off command's bench check
builds, with the check's clock period (1.1198 ns). The old bench is the one
that check built from the branch point. The project's simulator ran through
the sweep script.

.. list-table::
   :header-rows: 1

   * - run
     - old bench
     - new bench
   * - ``random`` seed 12, Verilator
     - fail, cycle 11507, queue 124d
     - pass
   * - ``random`` seeds 1 to 30, Verilator
     - 29 of 30 (seed 12 fails)
     - 30 of 30
   * - ``corner_cases`` seeds 1 to 30, Verilator
     - 30 of 30
     - 30 of 30
   * - bench check of the sign-off command (txs_top)
     - pass, runs 41 s in all (over the 40 s note, machine loaded)
     - pass, 14 of 14 items, 27.6 s of CPU in the run logs
   * - ``random`` seed 12 and ``corner_cases`` seed 1, project's simulator
     - pass (run r17)
     - pass, 2 of 2

Open
----

A scratch Verilator build of the new bench, made from the same sources with
the sign-off's options but from a copy in another directory, fails
``corner_cases`` seed 30 on a register read of a queue's tags:

.. code-block:: text

   BENCH FAIL [corner_cases] cycle 15597: register 5a94 reads 02380138, the model has 026c016c (mask ffffffff)

An earlier scratch build of the same sources, and the sign-off build, pass
that seed, and the log up to that line is the same in both builds. The
result therefore depends on how a build orders the bench's processes around
the register read, which this change does not touch. It was not probed and
stays open. ``random`` seeds 31 to 60, the whole project sweep, the
partition's bench check, the mutant check and the other sign-off checks were
not run for this record.
