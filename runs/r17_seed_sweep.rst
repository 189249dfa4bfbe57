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
