r15: partition mutant 94, a wake time that V passes
===================================================

Cause
-----

The partition's mutant check (``signoff run signoff/txs_part.toml --only
mutants``) left one survivor that changes behaviour, number 94 of the
control draw:

.. code-block:: text

   survivor 94 (control): rtl/part_nodes.sv:216: 'diff < 16'h8000' stuck at 0
   in 'state_q == STATE_READY && wake_valid_q && tag_le(wake_q, vt)',
   in the logic of u_nodes.g_node[35].woken

With the compare held at 0, node 35 is never searched again when V reaches
its wake time (specification, Selection), and it keeps the winner of its
last search. No case let V pass the wake time of a ready node in partition
0, the only instance that the check changes. Corner 4 works in partition 1,
and corner 7 checks one node of partition 0 (node 14 with seed 1) with V
landed just below its wake time.

Fix
---

Corner 9 of the ``corner_cases`` run sets up the wake rule in every node of
partition 0 and checks each decision against the reference model:

1. Two queues of one group are rung in each tested node, the second after a
   pacer's completion has moved V by about 16 tags.
2. The first queue is charged 4 tags past V and the second 8 tags, so that
   the second has the larger start tag and the smaller finish tag. The
   node's last search picks the first queue, and its wake time is that
   queue's start tag.
3. A second pacer's completion moves V past both start tags while the nodes
   are ready. The rules now select the second queue of every node.

VWEIGHT is held at 0 while the nodes are charged, so that only the pacers'
completions (65,535 bytes at VWEIGHT 4095) move V. A decision of partition 3
is held at the port and seven blockers fill partition 0's six candidate
slots while V moves, because a node that the partition offers in the cycle
after V moves keeps its old winner. The run tests 57 nodes with seven
blockers, and then the seven blockers. The case also fails when the model
counts fewer winner changes at the wake time than there are tested nodes.

Seen to fail
------------

Mutant 94 was applied by hand to a scratch copy of the RTL, in
``u_part0`` alone as the check does, and the bench was run on that copy in
the simulator (``tools/sim.sh txs_tb 1 FILES +test=corner_cases
+period_ns=1.1198``). Only ``corner_cases`` failed, at node 35:

.. code-block:: text

   [corner_cases] cycle 34109: corner 9: 57 nodes ready, V moved from 000f to 001f
   BENCH FAIL [corner_cases] cycle 35310: decision 82c0098004c8e423 (queue 08e4
   S=0013 F=0026), expected [1 decisions issued ahead: queue 08e1 S=0017 F=001f
   path 001f], V=001f

The same change was then made at each of the 64 nodes in turn, with seeds
1, 2 and 3. Corner 9 failed in all 192 runs. The unchanged RTL passes
``corner_cases`` with seeds 1 to 11.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - r15
   * - partition mutants, all (bar 85%)
     - 29 of 30
     - 29 of 30
   * - partition mutants, control (bar 70%)
     - 18 of 20
     - 19 of 20
   * - top mutants, all and control
     - 26 of 30, 17 of 20 (r13)
     - 26 of 30, 17 of 20
   * - ``corner_cases`` run
     - 27,427 cycles, 4.6 s
     - 38,292 cycles, 6.0 s
   * - nine bench runs, partition check
     - 31.3 s
     - 27.7 s

The figures come from ``--only bench`` and ``--only mutants`` runs at both
levels on the files of commit a52dcde. The bench times are the sums of
the runs' wall times in the check's logs, taken while another sign-off ran
on the same machine, so they vary by some seconds between runs. The
"before" column of the partition is the same check run on commit 0645ebd
under the same load. The top's bench check summed 27.8 s.

Open
----

* Survivors 3 (all) and 96 (control) remain. They only add reads of the
  queue-tag memory or the group-tag file whose data no stage uses, and the
  check's search for equivalent mutants did not settle them.
* The hand copy sets the mutant with a simulation-only test of the
  instance name, since the partition's RTL is shared by four instances.
* ``corner_cases`` with seed 12, which the bench does not run, fails in
  corner 4 at cycle 13,022 (a decision of queue 1920 where the model gives
  1922) on the unchanged RTL. It is not investigated here.
* No whole sign-off run was made, so ``runs/signoff.csv`` still holds the
  figures of r12 and r13.
* CI (``bash .ci/run``) was not run on these commits.

Later seeds
-----------

A sweep of ``corner_cases`` over seeds 1 to 30 (``+seed=N``, outside the
bench) then failed at seeds 4, 8, 12, 13, 14, 25 and 30, all in corner 4.
Seed 12 was traced with probes on a scratch copy of the RTL: a doorbell for
queue 1922 set its flag while node 64 was offered with queue 1920, the
partition set the node's rung bit, and the empty completion of 1920 then kept
its flag, as the interface's table of meeting requests states. The reference
model had set the rung bit only for a doorbell to a queue already flagged, so
it expected 1922. The model now sets the rung bit for both, and seed 12
passes. The other six fail after V is raised to 0100 with several nodes
tied on path time, where the partition offers another node than the model;
their cause is not found.

Probes on seed 8 (node states of ``u_part1`` printed from a scratch copy)
show the cause of the other six. The raise of V to 0100 wakes the ready
nodes 48, 4d, 69 and 6e in one cycle. The partition searches them again
one at a time and offers each as soon as its search ends: node 69
(finish 00ec) at about cycle 14450, node 6e at 14453, node 48 (finish 0042)
at 14459 and node 4d at 14462. The model offers them in finish order, 48
first, and so expects queue 123a where the design issues 1a5a. The
specification (Selection) lets levels A and B choose only among ready nodes,
and a woken node is stale until its search ends, which it does not time, so
the design's order is one that the specification allows. The model makes
the woken nodes ready at once and is stricter than the specification here;
it has not been changed yet.

.. code-block:: text

   node 29 state 1->2 S=007672 F=00ec winner=26 path=0100 vt=0100   (cycle 14448)
   node 29 state 2->3 ...                                            (14450, offered)
   node 08 state 2->3 S=00214f F=0042 winner=58 path=0100 vt=0100   (14459, offered)
