r24: random seed 12 under the sign-off simulator
================================================

Cause
-----

``random`` at seed 12 failed in the bench that the sign-off check builds
(Verilator) on commit 0ffaf32, and passed in the simulator:

.. code-block:: text

   BENCH FAIL [random] cycle 11507: decision for queue 124d at cycle 11267 has S=135f F=135f,
   expected S=0752 F=0752 ; S=V+0 from V>=8880, F=S+0, V<=9392

The design is right and the scoreboard is wrong. A scratch copy of the RTL
printed the write stage of ``u_part1`` for queue 124d (node 09 of the
partition) and the state, winner and offers of that node, and a scratch
copy of the scoreboard printed what it knew of the queue at each event
(lines cut to the fields that matter):

.. code-block:: text

   PROBE bench c=8102 queue 124d kind=1 flag=2 lanes 0 0
   PROBE board c=8103 bell restart=0 stop=1 flag=2 stale_offer=0 out=1 sent=1 out_queue=1256
   PROBE board c=8103 bell restart=0 stop=0 flag=0 stale_offer=1 out=1 sent=1 out_queue=1256
   PROBE u_part1.u_nodes.g_node[9] c=8105 node 9 winner written 0d S=0752 F=0852
   PROBE u_part1.u_nodes.g_node[9] c=8107 node 9 offered winner=0d S=0752 F=0852
   PROBE u_part1.u_pipe c=8110 DOORBELL stop=1 flag_old=1 flag_new=0 state=3 vt=135f
   [random] cycle 8111: decision 80021481d4924d49 queue 124d S=0752 F=0852
   PROBE u_part1.u_pipe c=8114 DOORBELL stop=0 flag_old=0 flag_new=1 state=3 rung=0 vt=135f
         tags_old S=0752 F=0852 restarted=135f tag_store=1
   PROBE board c=8339 completion empty=1 amount=0 ... known after: S=0752 F=0752
   PROBE u_part1.u_pipe c=8346 COMPLETE empty=1 bytes=0 flag_old=1 flag_new=1 state=3 rung=1
         tags_old S=135f F=135f charged S=135f F=135f

The completion of queue 1256 in cycle 8093 made node 09 search again, and
the node was offered with queue 124d in cycle 8107. The bench had rung a
stop on lane 0 and a doorbell on lane 1 for 124d, which the port took
together in cycle 8103, because the scoreboard held the queue's flag as
possibly set after the empty completion of cycle 6861. The stop reached the
write stage in cycle 8110 and the doorbell in cycle 8114, after the decision
had left in cycle 8111 with the tags of the offer. The doorbell found the
flag clear, so the queue restarted at V (135f), since 0752 lay far behind
it, and set the rung bit. The empty completion then kept the flag and
charged 0 to the new start tag. Every step follows the specification
(Restart, Selection) and the interface description (Decision word, Meeting
requests, two doorbells on one queue in one cycle). The stimulus breaks no
interface rule, and no two bench processes race here.

The scoreboard had marked the queue's tags as open at the doorbell, but only
until the next decision, and then took that decision's tags as the queue's.
The restart can land after that decision is offered, so the scoreboard
expected 0752 at the next decision, three thousand cycles later.

Fix
---

The scoreboard (commits a9a866b and 5976f89) now notes a restart that races
a decision of the same queue, with the cycle of the doorbell and V as known
then. A decision of that queue whose node was freed less than the landing
time (300 cycles) after the doorbell no longer fixes the queue's tags. They
become the restart of the decision's own tags, with V taken from the
doorbell on, together with the decision's tags as they stand. The latter are
dropped when the decision's F differs from its S and no completion of the
node came after the doorbell, because a winner searched after the restart
has F equal to S. A completion now charges tags that are known as a few
values and a restart window, where it used to forget them, so the decisions
after such a race are checked too. A restart of tags known in this way keeps
each value only where V allows it. Every check of the scoreboard stays as it
was.

Seen to fail
------------

A scratch copy of the RTL in which a doorbell does not restart the queue
that its offered node has as winner (``tag_store`` in ``part_pipe`` held
low then) was built with the sign-off check's Verilator options. It passed
``random`` at seeds 1 to 60 under the old bench. The fixed bench fails it at
seed 12 and passes the other 59:

.. code-block:: text

   BENCH FAIL [random] cycle 11507: decision for queue 124d at cycle 11267 has S=0752 F=0752,
   expected S=0752 F=0752 (kept); S=V+0 from V>=4959, F=S+0, V<=9392

The reference model finds the same fault in ``corner_cases`` at seed 30 of
seeds 1 to 30, with the old bench and with the fixed one, through a read of
a queue's tags:

.. code-block:: text

   BENCH FAIL [corner_cases] cycle 15597: register 5a94 reads 02380138, the model has 026c016c (mask ffffffff)

None of the ten runs of the sign-off bench reaches that seed.

Results
-------

The Verilator runs used the bench binary of the sign-off check,
``signoff run signoff/txs_top.toml --only design,bench``, on commit 0ffaf32
(before) and 5976f89 (after), four runs at a time.

.. list-table::
   :header-rows: 1

   * - figure
     - before (0ffaf32)
     - after (5976f89)
   * - ``random`` seed 12, Verilator
     - fails (line above)
     - passes, 16,579 cycles
   * - ``random`` seeds 1 to 60, Verilator
     - 59 pass, seed 12 fails
     - 60 pass
   * - ``corner_cases`` seeds 1 to 30, Verilator
     - 30 pass
     - 30 pass
   * - ``make sweep`` (simulator, 60 runs)
     - 60 pass (r17, commit 986f785)
     - 60 pass
   * - bench check, top / partition
     - pass / not taken
     - pass / pass
   * - ten runs, the check's own sum of CPU time, top
     - 41.1 s
     - 42.4 s
   * - ten runs, lowest of three one at a time, summed
     - 34.5 s
     - 36.4 s

The fixed bench ended seed 12 with
``final check: 28 queue tags, 779 decisions, 511 windows opened``. The
partition's bench check took 39.3 s by its own sum.

Open
----

* The top's bench check counts 42.4 s for the ten runs, above the 40 s
  that the sign-off allows, and it counted 41.1 s on commit 0ffaf32 in the
  same session. It reports this as a note and passes. Repeated one at a
  time, the runs vary by about 20% from round to round (``workload`` from
  7.6 s to 10.4 s on either commit), and the lowest of three sum to 34.5 s
  before and 36.4 s after, which lies within that spread. This branch does
  not cut the time.
* The race is rare. Only seed 12 of ``random`` seeds 1 to 60 and seed 30
  of ``corner_cases`` seeds 1 to 30 reach it, and the ten runs of the
  sign-off bench do not. No directed case was added to ``corner_cases``,
  because the runs are already at the time limit.
* A kept start tag is accepted when it lies within 256 tags ahead of any V
  from the lower end of its window to the V read after the decision, so a
  wrong restart that keeps a tag in that span passes.
* Decisions still reach the checkers from a process of their own, as r17
  notes.
