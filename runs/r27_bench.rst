r27: bench time, the restart race and the kept-tag test
=======================================================

This run works on the testbench only. The RTL is that of the freeze
(a456a04), and every simulation below ran it unchanged.

Run time
--------

The sign-off bench check counted 42.4 s for the top's ten runs in r24,
against the 40 s that it allows. Measured run by run, the time goes to
simulated cycles at an almost fixed cost, about 0.13 ms a cycle in
Verilator, and a profile of ``quiescent`` put 2% of it in the model and the
scoreboard. The cycles go mostly to register accesses, about 100 core
cycles each on the 100 MHz port, to the 64 quiet cycles that the quiescent
rule asks before each take, and to the workload's 25,000 cycles of
doorbells and 30,000 measured cycles.

The cuts that buy no checking:

* A take counts its quiet cycles from the last doorbell, completion,
  register access or transfer at the ports, as the rule does, so a settle
  just before it is no longer waited twice.
* R4 of the review run lets V lap the idle queue once (0x8100 or more)
  instead of twice, since the second lap (0xF000) used the same queues
  and checked the same restart.
* Corner 7 no longer writes back the group weights that the next corner's
  core reset restores.

Two more cuts of commit 06b1c11 were undone. The nine single R2 offsets
ring with the pipeline idle, which the bursts do not repeat, so they came
back (61db4a8). R10 had kept its bursts into partition 3, which gives the
figure, and partition 0 only, and top mutant 10 (a constant inverted in
``access_take`` of ``u_part2.u_issue``) then survived, which the burst into
partition 2 had caught in r26, so all four bursts came back (aab76c7).
Corner 4 may now ring its held-back queues for up to eight rounds instead
of four, because with the shorter waits seed 8 saw its first winner change
at a wake time in round 6 (below).

The cycle counts are exact and repeat. The check's own sums of CPU time
vary by 20% or more with the machine's load, even run by run (``random``
seed 2 took 2.7 s and 3.7 s for the same cycles), so both commits were
checked side by side, with ``signoff run signoff/txs_top.toml --only bench
-j 4`` started at the same time on a copy of 11b1765 and on aab76c7, while
the mutant and faults checks of this run loaded the machine.

.. list-table::
   :header-rows: 1

   * - run
     - cycles, 11b1765
     - cycles, aab76c7
     - CPU s, 11b1765
     - CPU s, aab76c7
   * - ``random +seed=1``
     - 11,641
     - 11,641
     - 1.73
     - 1.64
   * - ``random +seed=2``
     - 15,097
     - 15,097
     - 2.69
     - 3.68
   * - ``workload``
     - 56,052
     - 56,052
     - 9.54
     - 9.75
   * - ``fairness``
     - 14,235
     - 14,235
     - 2.66
     - 2.71
   * - ``resets``
     - 21,820
     - 21,775
     - 3.35
     - 3.42
   * - ``review``
     - 20,106
     - 15,034
     - 2.68
     - 2.38
   * - ``corner_cases``
     - 39,629
     - 37,349 (corner 11 adds 2,073)
     - 6.54
     - 6.32
   * - ``registers``
     - 14,811
     - 14,570
     - 3.08
     - 2.12
   * - ``quiescent``
     - 20,007
     - 18,909
     - 3.11
     - 2.73
   * - ``partitions``
     - 20,141
     - 20,141
     - 3.39
     - 3.48
   * - sum
     - 233,539
     - 224,803
     - 38.8
     - 38.2

The ten runs are 3.7% shorter in cycles, or 4.6% leaving corner 11 out,
and the CPU sums moved by less than their noise. The final checks of this
run counted 33.0 s at the top and 32.7 s at the partition (same runs), and
11b1765 counted 31.2 s alone at another time of the day. This is under the
40 s that the check allows, but not the margin aimed at: on a machine as
loaded as r24's the sum would still be near 40 s. The rest of the time is
checking. Every register access and quiet period that remains is followed
by a compare, and the workload's length sets the recorded bench figures and
the power figure of both levels, since the power check takes its activity
from the whole workload run. Cuts that would reach the aim, and what each
costs:

* The workload's measured window from 30,000 to 15,000 cycles: about
  15,000 cycles, but half the decisions checked, a move of the recorded
  ``bench_cycles`` and latency figures, and a new power figure at both
  levels.
* Settles of 20 and 40 cycles after step-mode doorbells and completions
  that are followed by reads: about 9,000 cycles, with the risk that the
  model follows fewer cases exactly.
* Fewer ``quiescent`` steps (48 now) or review offsets: cases dropped.

None of them was made. A probe also set the register port's fields half a
``reg_clk`` cycle before its request, as the handshake allows, which would
have saved one ``reg_clk`` cycle an access. ``resets`` then failed: the
status read that follows both resets at minimum length raised its request
2 ``reg_clk`` cycles after ``reg_rst_n`` rose, with the core still in its
init walk, and it was never acknowledged, nor was any access after it:

.. code-block:: text

   BENCH FAIL [resets] cycle 19981: no reg_ack for read of f001 after 400 reg_clk cycles
   BENCH FAIL [resets] cycle 23561: no reg_ack for read of f001 after 400 reg_clk cycles

The bench's own request comes one cycle later and passes, so the probe was
dropped. The interface gives no time between the release of ``reg_rst_n``
and the first request, and this was not probed further (Open).

Restart race
------------

Corner 11 of ``corner_cases`` rings a stop on lane 0 and a set on lane 1
for one queue of partition 0, taken in one cycle while the queue's node is
offered, as in ``random`` seed 12 of r24. Two blockers of other partitions
wait ahead of it, so that no raise reaches the queue before the doorbells.
In the first round the searched start tag is 8 ahead of V, and the
Restart rule keeps it with F equal to S. In the second a pacer has moved V
past it, and the restart takes V. Each round checks, against values that
the case works out itself from the rule and the V that it reads, the
queue's tags after the race, ``NODE_STATE`` (offered, rung bit set), the
offered decision with the tags of its search, and, through the rung bit,
the next decision after an empty completion. The model checks the same
decisions and reads. At seed 1, on 130ee22:

.. code-block:: text

   [corner_cases] cycle 40427: corner 11: round 0, V=0000, searched S=0008 F=0010, restart to 0008
   [corner_cases] cycle 41150: corner 11: round 1, V=001f, searched S=0010 F=0018, restart to 001f

``tests/faults/race_restart_skipped.patch`` holds the set's tag store low
when its queue is the winner of an offered or outstanding node, which is
the scratch RTL of r24 put in the form of the other faults. It stands in
``signoff/txs_part.toml`` with ``fails = "bench:run/test=corner_cases"``.
Applied to a scratch copy of the project, the top's bench check failed
``corner_cases`` alone (13 of 14 items):

.. code-block:: text

   BENCH FAIL [corner_cases] cycle 40561: register 4c64 reads 00100008, the model has 00080008 (mask ffffffff)
   BENCH FAIL [corner_cases] cycle 40561: corner 11: QUEUE_TAGS[0c64] reads 00100008 after the race, expected S=F=0008
   BENCH FAIL [corner_cases] cycle 41284: corner 11: QUEUE_TAGS[0c64] reads 00180010 after the race, expected S=F=001f
   BENCH FAIL [corner_cases] cycle 41548: corner 11: the decision after the empty completion for queue 0c64 has S=0018 F=0020, expected S=0027 F=002f

On the real RTL ``corner_cases`` passes at seed 1 in both simulators, and
at seeds 1 to 30 (below).

Kept start tags
---------------

The scoreboard knows a restarted queue as a few values, among them the old
start tag if a restart may keep it, and a window of V. It accepted a kept
tag that lay 0 to 256 ahead of any V from the doorbell to the ``VTIME``
read after the decision, which can lie long after the restart. A restart
meets V when its doorbell lands, within the 300 cycles that the
scoreboard already allows, so the window now ends at the first ``VTIME``
read requested after that landing time, where one exists. A kept tag must
lie 1 to 256 ahead of some V in it, which is the Restart rule's bound (a
tag equal to V is the same as taking V), and a tag taken as V must lie in
it. Failure messages give the bound as ``at the restart V<=``.

``tests/cases/scoreboard_kept_tag.sv`` feeds the scoreboard a queue idle at
S=F=0500 while V reads 0100, so that the tag reads 0400 ahead of V, as
after V went round it, then a set doorbell, a ``VTIME`` read after its
landing and the queue's decision. It was run in the simulator against the
scoreboard of 11b1765 and of 461a754 (``tools/sim.sh scoreboard_kept_tag 1
tb/txs_model.sv tb/txs_scoreboard.sv tests/cases/scoreboard_kept_tag.sv``):

.. code-block:: text

   11b1765:
   kept 0500 with V at most 0180 at the restart (wrong): 0 complaints
   took 0300 with V at most 0180 at the restart (wrong): 0 complaints
   kept 0500 with V up to 0480 at the restart: 0 complaints
   took 0150 with V at most 0180 at the restart: 0 complaints
   SCOREBOARD CASES FAIL: 2 wrong restarts passed, 0 right ones failed

   461a754:
   kept 0500 with V at most 0180 at the restart (wrong): 1 complaints
     decision for queue 0123 at cycle 2000 has S=0500 F=0500, expected S=0500 F=0500 (kept); S=V+0 from V>=256, F=S+0, restart at cycle 1000, V<=1312, at the restart V<=384
   took 0300 with V at most 0180 at the restart (wrong): 1 complaints
     decision for queue 0123 at cycle 2000 has S=0300 F=0300, expected S=0500 F=0500 (kept); S=V+0 from V>=256, F=S+0, restart at cycle 1000, V<=800, at the restart V<=384
   kept 0500 with V up to 0480 at the restart: 0 complaints
   took 0150 with V at most 0180 at the restart: 0 complaints
   SCOREBOARD CASES PASS

A queue's tag runs at most one charge ahead of V, so a wrong keep in
traffic can only show after V laps the queue, and no traffic run does
that. The window's low end is still the V that the scoreboard knew at the
doorbell, so a wrong restart that keeps a tag behind V, but not behind what
the scoreboard last saw of V, still passes.

One process for the ports
-------------------------

Decisions now reach the checkers from the same process as the doorbells
and completions, first in each clock edge, so the order no longer rests on
the simulator. With ``+verbose``, which prints both events, the bench of
11b1765 had already given the decision first in every cycle that held
both, in both simulators (``random`` seed 12: 83 cycles under Verilator and
85 in the simulator; ``resets``: 66 and 81; ``review`` and
``corner_cases``: 14 and 5 in each). The order is now fixed by the bench
rather than seen. The runs still draw random numbers from the main process
and the port process in an order that each simulator picks, so a seed
gives another run in each simulator, as r17 found.

Seed sweeps
-----------

The simulator ran ``make sweep`` with ``SWEEP_TESTS=random`` at seeds 1 to
60 and ``SWEEP_TESTS=corner_cases`` at seeds 1 to 30. Verilator ran the
bench binary that the sign-off bench check built, ``build/so-bench-top``,
as r24 did, four runs at a time with ``+test=... +seed=N
+period_ns=1.1198``. The first pass was on 06b1c11. The second ran on
9cb204d in the simulator and on 61db4a8 under Verilator, which differ from
each other and from aab76c7 only in the review run, and ``review`` was run
again on aab76c7 at seeds 1 to 10 in both simulators (20 pass).

.. list-table::
   :header-rows: 1

   * - runs
     - simulator, 06b1c11
     - Verilator, 06b1c11
     - simulator, 9cb204d
     - Verilator, 61db4a8
   * - ``random`` seeds 1 to 60
     - 59 pass, seed 50 fails
     - 60 pass
     - 60 pass
     - 60 pass
   * - ``corner_cases`` seeds 1 to 30
     - 29 pass, seed 8 fails
     - 29 pass, seed 8 fails
     - 30 pass
     - 30 pass
   * - ``quiescent``, ``review``, ``registers``, ``partitions``, ``resets``,
       ``fairness``, seeds 1 to 10
     - not run
     - not run
     - 60 pass
     - 60 pass

``random`` seed 50 fails in the simulator on 11b1765 as well, which no
sweep had run beyond seed 30:

.. code-block:: text

   BENCH FAIL [random] cycle 7561: decision for queue 2dc6 at cycle 7485 has S=0493 F=0593, expected S=0493 F=0493 (kept); S=V+0 from V>=3705, F=S+0, V<=3961

The port took an empty completion of queue 2dc6 and a doorbell for queue
2dcf of the same node in cycle 6578. A print of ``u_part2``'s write stage
in a scratch copy of the RTL shows the doorbell first, with the node
outstanding, so that it set the rung bit, and the completion keeping the
flag of 2dc6:

.. code-block:: text

   cycle~6586 kind=3 node=55 queue=17 stop=0 flag_old=1 flag_new=1 state=3 rung=0
   cycle~6590 kind=1 node=55 queue=06 empty=1 flag_old=1 flag_new=1 state=3 rung=1

The interface allows this (Doorbell word, rung bit). The scoreboard had
cleared the flag and took the later doorbell of 2dc6 as a restart. It now
leaves the completed queue's flag open when a doorbell rings the node
within the landing time after such a completion (85ce611). Corner 4 at
seed 8 failed with ``the run did not move a ready node's winner both
ways`` after the quiet cycles were shortened, at the same cycle in both
simulators, and passed with eight rounds.

Mutants, coverage, gate simulation and faults
---------------------------------------------

The checks ran on aab76c7 with ``-j 4``: ``signoff run signoff/txs_part.toml
--only mutants --out build/so-mut-part`` and the top's, then ``--only
bench,coverage,gatesim,faults`` at both levels (``build/so-final-part``,
``build/so-final-top``). Each ended ``SIGNOFF PARTIAL`` with every check
that it ran passing.

.. list-table::
   :header-rows: 1

   * - check
     - partition, r26
     - partition, r27
     - top, r26
     - top, r27
   * - bench
     - 13 of 13
     - 13 of 13
     - 14 of 14
     - 14 of 14
   * - coverage, lines / branches
     - 99.4% / 98.8%
     - 99.4% / 98.8% (715 of 719, 316 of 320)
     - 98.8% / 97.7%
     - 98.8% / 97.7% (1,194 of 1,208, 512 of 524)
   * - mutants, all / control
     - 29 of 30 / 19 of 20
     - 29 of 30 / 19 of 20
     - 29 of 30 / 19 of 20
     - 29 of 30 / 19 of 20
   * - survivors
     - 3, 96
     - 3, 96
     - 0, 100
     - 0, 100
   * - gate simulation
     - 20 of 20
     - 20 of 20
     - 20 of 20
     - 20 of 20
   * - faults
     - 7 of 7
     - 8 of 8
     - 5 of 5
     - 5 of 5

.. code-block:: text

   pass race_restart_skipped: caught by bench:run/test=corner_cases: BENCH FAIL [corner_cases] cycle 36284: register 4b65 reads 00100008, the model has 00080008 (mask ffffffff)
   pass r2_rung_ignored: caught by bench:run/test=review: BENCH FAIL [review] cycle 1242: R2 offset -20: queue 355a not served within 200 cycles
   pass r7_combinational_ready: caught by slack:output_setup/func/SS: -0.30556 ns (at least 0), db1_data[13] to db1_ready

On 61db4a8, without R10's bursts into partitions 1 and 2, the top's
mutants gave 28 of 30, with survivor 10 added, and the partition's gave
29 of 30 and 19 of 20, with five mutants hung in ``review`` that r26 had
caught in ``random`` seed 1. On aab76c7 partition mutant 29 (hung in r26
too) and top mutants 14 and 94 (caught in r26) are reported as hung in
``random`` seed 1, which the check counts as caught. Partition mutant 7 of
61db4a8, rerun by hand in ``review``, printed nothing within 150 s, where
the run takes about 3 s, and failed ``random`` seed 1 with scoreboard
complaints. The record check was not run.
``bench_burst64_next_decisions_cycles`` moved from 109 to 110, within its
2%, and the other bench figures are unchanged.

Open
----

* The bench check's sum was not brought near 32 s on a loaded machine
  (38.2 s beside 38.8 s for 11b1765). The cuts that would reach it are
  listed above, with their cost.
* A register request 2 ``reg_clk`` cycles after ``reg_rst_n`` rose, with
  the core in init after both resets, was never acknowledged in one probe.
  Whether the design or the interface description is short here was not
  found.
* The window of a restart still starts at the V that the scoreboard knew
  at the doorbell.
* A seed gives different runs in the two simulators.
