r18: branch-charge order
========================

Cause
-----

Up to eight nodes of a branch are outstanding, so several charges of one
branch can be on their way to a partition at once. The reference model
charged the branch when each completion reached the top, in arrival order.
The partition charges it in the write stage, in the order it issues the
completions into its pipeline. A branch's start tag is the sum of its
charges in any order, but its finish tag is the start tag plus the charge
applied last, so after a burst the finish tags of some branches differed
from the model's while every decision still matched.

Two places in the RTL change the order:

* ``top_cpl_route`` sends a completion straight on only while the partition
  has update credit and nothing of that partition waits in the completion
  file. Otherwise it goes into the file, which gives a partition with credit
  its lowest waiting node first, one draw a cycle, the partitions in turn.
* The partition's update queue offers its first two entries, and
  ``part_issue`` takes the second when the first is held. Between
  completions alone the first is held only three cycles after a completion
  of the same bank pair, whose queue-tag write falls in the cycle of its
  read.

The charge uses V as the top had it in the issue cycle, so the clamp can
make the start tag depend on the order too. A restart or an idle lift can
meet a branch charge on its way only after a stop doorbell has emptied the
completed queue, because that queue keeps its flag until the charge lands.

Fix
---

The specification (Completion path) now states the order as a rule of the
design and which tags it touches. The model follows each partition's update
path cycle by cycle (credits, the file's lowest-node draw, the second entry
passing a first held by its bank pair), takes V at the issue cycle for the
clamp, and replays a branch's charges in that order once the last of them
lands. Until then the branch keeps its charges in arrival order, so that
selection sees the charges as before.

The ``partitions`` run now reads all 32 ``BRANCH_TAGS`` through the
register port after its first burst (nodes 0 to 255, one a cycle, where the
second entry passes a held first), and after a new step 5: from a fresh
core, every node is completed with 1 to 65,535 bytes from node 63 down to
node 0 in each partition, one a cycle, so that the completion file reorders
them.

Seen to fail
------------

With the new reads on the old model (commit e1c0ac3), 20 of the 64 reads
failed, each on the finish tag alone: 5 after step 1 and 15 after step 5.

.. code-block:: text

   BENCH FAIL [partitions] cycle 2088: register 9325 reads 0066005c, the model has 006c005c (mask ffffffff)
   BENCH FAIL [partitions] cycle 17373: register 9320 reads 002c002b, the model has 0034002b (mask ffffffff)
   BENCH FAIL [partitions] cycle 17463: register 9321 reads 003e003d, the model has 004a003d (mask ffffffff)
   BENCH FAIL partitions: 20 failures

With the models of commits 598897a and 479cb16 every bench run passes. A
probe outside the bench, on a scratch build, printed each partition's
issued completions beside the model's. The two orders agreed for every
completion that the model took in the ``partitions``, ``quiescent``,
``registers``, ``corner_cases`` and ``review`` runs, apart from completions
still on their way at a core reset, which the model drops. The
``partitions`` run also passes at seeds 2 to 12, and ``corner_cases`` at
seeds 2 to 14 fails only at the listed seeds 4, 8, 13 and 14.

Mutant survivors
----------------

Top survivor 7 (``u_part1.u_update_queue.single`` stuck at 1) lets the
newest completion pass every waiting one, and only in a cycle in which one
arrives. The rule lets only the second entry pass the first, and step 5 now
catches the mutant:

.. code-block:: text

   BENCH FAIL [partitions] cycle 18266: register 932a reads 0050004a, the model has 0057004a (mask ffffffff)
   BENCH FAIL [partitions] cycle 18356: register 932b reads 00470042, the model has 00440042 (mask ffffffff)
   BENCH FAIL [partitions] cycle 18445: register 932c reads 0032002c, the model has 0030002c (mask ffffffff)

Partition survivors 3 and 96 and top survivor 100 add a read whose data no
stage takes. Such a read never displaces a needed access:

* Each queue-tag SRAM has one port. Its address select takes the pending
  tag write first, then a follow-on read, and the issue stage's read last,
  and only the write drives the write enable. An extra read from the issue
  stage (3 for any mapped register read, 100 for the other bank pair of a
  completion) therefore lands in a cycle in which the macro is otherwise
  idle, or yields to the write or follow-on read of that cycle.
* The data of a queue-tag SRAM is taken only in the cycle after a read, by
  the write stage's row register for the operation that read it or by the
  queue search of a follow-on read of that pair. Neither follows an extra
  read that was not displaced.
* The group-tag file has its own read port beside the write port, and only
  the issue stage reads it, so the extra read of 96 (a write to a
  ``GROUP_TAGS`` address) meets nothing.

A probe on the unchanged RTL counted, over the ten bench runs, 79 extra
reads of mutant 3 in ``u_part0`` (one of them in a cycle of a write or
follow-on read of the same macro), 18,014 of mutant 100 in ``u_part3``
(4,298 in such a cycle) and one of mutant 96 in ``u_part0``. The bench
passes on all three mutants, which agrees with the argument.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - before (8e14a4f)
     - after (479cb16)
   * - branch tag reads in the bench
     - none
     - 64, all pass
   * - partition mutants, all / control
     - 29 of 30 / 19 of 20
     - 29 of 30 / 19 of 20
   * - top mutants, all / control
     - 28 of 30 / 19 of 20
     - 29 of 30 / 19 of 20
   * - top survivors
     - 0, 7, 100
     - 0, 100
   * - ``partitions`` run
     - 12,811 cycles, 1.6 s
     - 20,141 cycles, 2.6 s
   * - bench simulation, top / partition check
     - 35.4 s / 34.5 s
     - 34.6 s / 36.4 s (598897a); 30.5 s / 27.1 s

The mutant figures come from ``signoff run ... --only mutants`` at both
levels on exported trees of the commits. Commit 598897a, whose model
differs from 479cb16 only in how it finds a restart or lift and when it
notes V, gave the same counts and survivors. The bench times are the
check's own sums of CPU time from ``--only bench`` runs. The pairs for
8e14a4f and 598897a were run one after another while other sign-off runs
loaded the machine (load about 20), so they vary by a few seconds between
runs, and those of 479cb16 were run at a load of about 13. The
``partitions`` run's own CPU time rose by 0.8 to 1.0 s at both levels.
Top mutants 14 and 94 and partition mutant 25 end at the bench's watchdog
in ``random`` seed 1, close to the check's time limit, and some of these
runs reported them as hung rather than caught. That run does not use the
model, and a hang counts as caught.

On the files of commit 479cb16 the top's ``--only design,bench,coverage``
run and the partition's ``--only design,bench`` run passed. Coverage is
98.8% of lines and 97.7% of branches, as in r16.

Open
----

* The model follows completions alone. A refresh, doorbell or register
  access in a partition's pipeline during a burst can hold a completion
  longer than the model does, and the bench reads branch tags only after
  bursts in which none of these runs.
* A branch that a restart or lift meets while one of its charges is on its
  way reads as unknown in the model (its register read is masked).
* No bench case lets the clamp act on a branch with two charges on their
  way, so the start tag's order effect is modelled but not checked. The
  model takes V at the issue cycle from the V it had after each completion,
  and a raise at the model's own time, which is not exact to the cycle.
* A branch weight written while a charge of that branch is on its way is
  taken at arrival by the model and at issue by the partition.
* No whole sign-off run was made, and CI was not run on these commits.
