r17: selection order after a wake, and a seed sweep
===================================================

Cause
-----

``corner_cases`` failed at seeds 4, 8, 13, 14, 25 and 30 of seeds 1 to 30,
all in corner 4, on the unchanged RTL. Probes on seed 8 (a scratch copy of
the RTL that prints node states, refreshes and offers of ``u_part1``) show
the cause. The raise of V to 0100 reaches the partition in cycle 14431 and
wakes seven ready nodes at once. The refresh pointer stands at 1a, so the
partition searches them in the order 20, 29, 2e, 3b, 08, 0d and 19 (node
numbers within the partition), and each offer picks the best node that is
ready by then:

.. code-block:: text

   u_part1.u_refresh c=14433 refresh issues node 20 pointer 1a stale=0800420102002100
   u_part1.u_nodes.g_node[32] c=14444 node 20 search ends state 2 winner_write=1 F=0041 vt=0100
   u_part1.u_nodes.g_node[41] c=14447 node 29 search ends state 2 winner_write=1 F=00ec vt=0100
   u_part1.u_nodes.g_node[41] c=14449 node 29 offered F=00ec path=0100 vt=0100
   u_part1.u_nodes.g_node[8] c=14456 node 08 search ends state 2 winner_write=1 F=0042 vt=0100
   u_part1.u_nodes.g_node[8] c=14458 node 08 offered F=0042 path=0100 vt=0100

Node 69 (finish 00ec) therefore went to the top before node 48 (finish
0042). The reference model searched every woken node at once and expected
48 first. The RTL stays as it is, and the specification (Selection, Searches
after a wake) now states how far the order may depart from the exact one
and why.

The bound
---------

The specification's bound is ``13 + 3i + 3m`` cycles from V reaching the
partition to the end of a woken node's search, with i searches ahead of it
and m completions, doorbells and register accesses that the partition
takes from 16 cycles before. The no-traffic part comes from the node's state
register and the refresh logic's pick register, the 11-cycle search, and
one search every three cycles. The three cycles an operation are an estimate. The probe copy was
run with the bench of commit 8e14a4f on ``corner_cases`` seeds 4, 8 and
13, ``quiescent`` seeds 1 and 2, and ``random``, ``workload`` and
``partitions`` at seed 1, and its log was read by a script. In the table, w
is the cycle that V reaches the partition, and operations are counted where
the partition's issue logic takes them.

.. list-table::
   :header-rows: 1

   * - probe
     - seen
   * - corner 9, seed 8: 57 nodes woken in cycle 35138
     - searches end in cycles 35151 to 35319, exactly ``w + 13 + 3i``
   * - corner 4, seed 8: 7 nodes woken in cycle 14431
     - searches end at ``w + 13 + 3i``, one completion in the window
   * - woken nodes with no operation in the window (222)
     - at most ``13 + 3i``
   * - woken nodes with operations in the window
     - at most 2.3 cycles beyond ``13 + 3i`` for each operation (7 operations,
       16 cycles)
   * - charge of V, completion port to the partition
     - 5 cycles
   * - raise, transfer at the decision port to the partition
     - 4 cycles

Model and bench
---------------

The model keeps a woken node stale until its turn in its partition's
round-robin order, with the refresh pointer taken from the searches that go
through the refresh logic (woken nodes, doorbells that change a flag or
restart, weight writes under a ready node). Before each offer it lets any
number of pending searches end, in that order, and the bench replays the
event for every choice that changes the offer, keeping each hypothesis that
the decisions do not rule out (at most 64 after merging equal ones, or the
run fails). A search must have ended once its deadline has passed at the
cycle of the bench event, or once ``15 + 3i + 3m`` offers have passed it.
The bench gives the model its own cycle count at each event, and nothing
of the design. Two other changes came with it:

* After a raise, the credit that the issue frees is used in the cycle that
  V reaches the partition, with level A's choices of the cycle before, as
  the probes show (credit and V both in cycle 14431). The model had used
  it a cycle earlier and offered twice.
* A read of ``NODE_STATE`` does not compare the state and winner of a node
  whose search is pending, since the search can end while the read is under
  way.

Corner 10 of ``corner_cases`` reaches the window on purpose. One node of
partition 2 waits with its queue 8 tags ahead of V, 40 eligible nodes of
the same partition hold the candidate slots, and a pacer's completion moves
V past the waiting queue while the DMA takes a decision every second cycle.
At every seed of the sweep, 8 offers passed the woken node, where the bound
allows 15. The corner fails if none passes.

Seen to fail
------------

Three bad inputs were run with ``tools/sim.sh`` on scratch copies outside
the repository:

* The RTL with every woken node hidden from the refresh logic for 24 cycles
  after its wake (a counter in ``part_nodes``). ``corner_cases`` failed in
  corner 10 alone at seeds 1 and 3 (10 failures each), and at seed 2 also
  in corner 4's own check. The model forced the woken node, the design gave
  more fillers:

  .. code-block:: text

     BENCH FAIL [corner_cases] cycle 39264: decision 8340000000262898 (queue 2628
     S=0000 F=0000), expected [2 decisions issued ahead: queue 20bf S=0008 F=0010
     path 000f], V=000f

* The RTL with ``part_refresh`` taking the lowest stale node instead of the
  round-robin order. ``corner_cases`` failed at seeds 2, 3, 8, 9 and 10 of
  seeds 1 to 14 and 25 and 30, in corners 4 and 9.
* The model searching woken nodes at once, as before. ``corner_cases``
  failed in corner 10 at seeds 1 and 8 (the woken node expected ahead of
  the fillers, and no offer passing it), and at seed 8 also in corner 4.

The sweep script failed on a test name that the bench does not know, and on
a row of ``signoff/pending`` whose run passes.

Seed sweep
----------

``make sweep`` runs ``corner_cases`` and ``random`` at seeds 1 to 30 in the
simulator, one run at a time, and fails on a failing run that
``signoff/pending`` does not list. It ran on commit f2c7bb6 and ended with
``sweep: 60 runs, 59 passed, 1 listed in signoff/pending, 0 failed``. The
"before" column is the same script on commit 8e14a4f. The script also ran
``quiescent``, which checks every decision against the model in the same
way, at seeds 1 to 30 on commit 49ad815, and all 30 passed.

====  ======================  ======================  ===============  ===============
seed  corner_cases, 8e14a4f   corner_cases, f2c7bb6   random, 8e14a4f  random, f2c7bb6
====  ======================  ======================  ===============  ===============
1     pass                    pass                    pass             pass
2     pass                    pass                    pass             pass
3     pass                    pass                    pass             pass
4     fail                    pass                    pass             pass
5     pass                    pass                    pass             pass
6     pass                    pass                    pass             pass
7     pass                    pass                    pass             pass
8     fail                    pass                    pass             pass
9     pass                    pass                    pass             pass
10    pass                    pass                    pass             pass
11    pass                    pass                    pass             pass
12    pass                    pass                    pass             pass
13    fail                    pass                    pass             pass
14    fail                    pass                    pass             pass
15    pass                    pass                    pass             pass
16    pass                    pass                    pass             pass
17    pass                    pass                    pass             pass
18    pass                    pass                    pass             pass
19    pass                    pass                    pass             pass
20    pass                    pass                    pass             pass
21    pass                    pass                    pass             pass
22    pass                    pass                    pass             pass
23    pass                    pass                    pass             pass
24    pass                    pass                    pass             pass
25    fail                    pass                    pass             pass
26    pass                    pass                    pass             pass
27    pass                    pass                    pass             pass
28    pass                    pass                    pass             pass
29    pass                    pass                    fail             listed
30    fail                    pass                    pass             pass
====  ======================  ======================  ===============  ===============

``random`` at seed 29 fails in the simulator on both commits and passes
under Verilator. The bench hands the empty completion of queue 1615, which
reaches the port in cycle 11008, to the scoreboard in the clock edge of
cycle 11007, and the simulator runs that before the doorbell for 1615 that
the port took in the same edge. The scoreboard then expects the doorbell to
restart the queue, where the design set the rung bit and kept the flag and
tags, as the interface states (Meeting requests). It is listed in
``signoff/pending`` as ``sweep_random_seed_29``.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - before (8e14a4f)
     - r17
   * - ``corner_cases``, seeds 1 to 30
     - 24 pass, 6 fail
     - 30 pass
   * - ``random``, seeds 1 to 30
     - 29 pass, seed 29 fails
     - 29 pass, seed 29 listed
   * - ``corner_cases`` at the bench's seed
     - 38,292 cycles
     - 39,477 cycles, 5.4 s
   * - throughput on the workload, sign-off bench check
     - 1,000.0 decisions a kilocycle
     - 1,000.0 decisions a kilocycle
   * - completion to decision, corner 3
     - 16 cycles (limit 18)
     - 16 cycles
   * - ten bench runs, sum of wall times
     - 33.7 s (r16)
     - 28.1 s
   * - partition mutants, all / control
     - 29 of 30 / 19 of 20
     - 29 of 30 / 19 of 20
   * - top mutants, all / control
     - 28 of 30 / 19 of 20
     - 28 of 30 / 19 of 20

The bench figures come from ``signoff run ... --only bench`` at both levels
(Verilator, both pass), and the run times from repeating its runs one at a
time. The mutant checks ran with ``-j 2``, before on a clone of commit
8e14a4f and after on the worktree at commits f2c7bb6 (top) and 49ad815
(partition), which hold the same bench and model. The survivors are the
same: partition 3 and 96, top 0, 7 and 100. Top mutant 94 hung before and
fails now, which counts as caught either way.

Open
----

* The three cycles an operation in the bound are an estimate from the issue
  slots, confirmed by the probes and not proved.
* The model takes a raise that follows a doorbell or a completion, rather
  than the DMA's take, to reach the partition within 64 cycles, because the
  bench cannot time it. No such raise woke a node in ``corner_cases`` or
  ``quiescent`` at seeds 1 to 30, nor in the other runs of that kind at
  seed 1 (a print added to a scratch copy of the model), so this allowance
  was never used.
* The model takes offers at the cycle of the bench event that allows them
  (4 cycles after a take, 12 after a completion), and operations from the
  ports with a lookback of 32 cycles, so its deadlines are a few cycles
  looser than the design's.
* Nodes made stale by a doorbell or a weight write are searched at once in
  the model. The bench spaces its doorbells, so a node passed during such a
  search, or a pointer moved by one while woken nodes wait, was not seen.
* The race behind ``random`` seed 29 is in the bench and is not fixed here.

After the merge with the branch-charge order
--------------------------------------------

This branch was merged into main after run r18 (commit 2be7444). Both
models follow the bench's cycle, so the merged model keeps one notion of
it, the event cycle that the bench gives each hypothesis (``now``). Every
event first runs the update path up to that cycle and then ends the
searches that are overdue. A completion takes its port cycle from it, and a
raise of V is noted in the cycle of the take that made it, where r18's
model took the path's own cycle. Hypotheses are merged only when their
branch tags agree as well. On the merge commit the ten bench runs passed
in the simulator, and the sign-off bench check passed at both levels.

The race behind ``random`` seed 29 came from two processes on the same
clock edge. One took the doorbells that the port accepted in that cycle,
and the other drove the completion for the next cycle and handed it to the
checkers at once. A print in a scratch copy of the bench showed the
simulator running the completion's process first and Verilator the
doorbells' first. The bench now takes the doorbells, drives the completion
and refills the doorbell lanes in one process, in that order (commit
772b29e). A doorbell that the port took in one cycle therefore reaches the
scoreboard ahead of a completion that reaches the port in the next, and the
lane guard sees that completion before it releases a word for the same
queue. The scoreboard checks the same things as before, and
``sweep_random_seed_29`` left ``signoff/pending``.

Seed 29 now passes in the simulator (``tools/sim.sh``, 16,775 cycles) and
in the bench binary that the sign-off check built (Verilator, 16,606
cycles). With the two steps swapped in a scratch copy, the simulator fails
it again with the line of r17:

.. code-block:: text

   BENCH FAIL [random] cycle 11097: decision for queue 1615 at cycle 11028 has S=1544 F=1544,
   expected S=1544 F=1544 (kept); S=V+0 from V>=8258, F=S+0, V<=8258

Under Verilator the processes, and with them the random draws, run in
another order, so its seed 29 is another run that does not meet this race,
and it passes with the swap too. Over ``random`` seeds 1 to 60 under
Verilator, the swapped bench fails seeds 12, 45, 46, 52, 53 and 54. Four of
them report a decision for a queue that the scoreboard took as emptied, and
seed 52 fails as seed 29 does. The fixed bench fails seed 12 alone (see
Open).

``make sweep`` on commit 986f785 ended with
``sweep: 60 runs, 60 passed, 0 listed in signoff/pending, 0 failed``. On the
same commit, the top's ``--only design,bench,coverage`` run and the
partition's ``--only design,bench`` run passed, and both mutant checks ran
with ``-j 4``.

.. list-table::
   :header-rows: 1

   * - figure
     - r17 (f2c7bb6)
     - merged (986f785)
   * - ``make sweep``, 60 runs
     - 59 pass, seed 29 of ``random`` listed
     - 60 pass
   * - partition mutants, all / control
     - 29 of 30 / 19 of 20
     - 29 of 30 / 19 of 20
   * - top mutants, all / control
     - 28 of 30 / 19 of 20
     - 29 of 30 / 19 of 20
   * - survivors, partition / top
     - 3, 96 / 0, 7, 100
     - 3, 96 / 0, 100
   * - bench simulation, top / partition check
     - not taken
     - 33.6 s / 32.0 s
   * - coverage of lines / branches
     - not taken
     - 98.8% / 97.7%
   * - corner 10, offers that passed the woken node
     - 8
     - 8

The bench times are the check's own sums of CPU time, taken while the two
mutant checks loaded the machine. The ten runs were then repeated three
times, one at a time, and the lowest time of each run summed to 35.9 s for
the top's build and 36.6 s for the partition's, against 31.9 s for the
build of r18's commit 479cb16 and 33.7 s for that of commit f2c7bb6 in the
same session. All of these stay under the 40 s that the sign-off check
allows. Top mutant 7 is caught by step 5 of the ``partitions`` run, as in
r18, and top mutant 108 was again proved equivalent and replaced.

Open
~~~~

* Under Verilator, ``random`` seed 12 fails on the fixed bench and passes
  in the simulator, so the sweep does not see it. The fused process draws
  random numbers in another order than the two processes did, so
  Verilator's seeds are new runs, and the failure does not depend on the
  order of the doorbell and the completion, since the swapped bench fails
  in the same way:

  .. code-block:: text

     BENCH FAIL [random] cycle 11507: decision for queue 124d at cycle 11267 has S=135f F=135f,
     expected S=0752 F=0752 ; S=V+0 from V>=8880, F=S+0, V<=9392

  The log shows a stop and a doorbell for queue 124d taken in one cycle
  (8103) while its node was offered, and the stale decision at 8111 with
  the old tags. The scoreboard takes that decision's tags as the queue's.
  The later decision's S=135f lies far behind V at the doorbell of cycle
  10645 and close to the tags that decisions carried near cycle 8103, which
  fits a restart at 8103. This cause is read from the log and was not
  probed. No row stands in ``signoff/pending``, because the
  sweep runs in the simulator.
* Decisions are still handed to the checkers from their own process. Both
  simulators ran it ahead of the completion's process in the print above,
  which is the port's order, but the bench does not enforce it. A decision
  and a doorbell in one cycle reach the checkers in opposite orders in the
  two simulators.
* Verilator ran ``random`` at seeds 1 to 60 (all but seed 12 pass) and
  ``corner_cases`` at seeds 1 to 30 (all pass) only by hand, from the
  sign-off build. ``make sweep`` runs the simulator alone.
* The open points of r18 on the update path still hold for the merged
  model.
