r12: partition mutants and fourth whole sign-off
================================================

Cause
-----

The partition's whole run of r10 was open only on its mutant bar: 20 of 30
drawn mutants caught against a bar of 26. The survivors sat in orders that
the bench never forced: level A's pairwise finish and path orders, the tie
order of the queue search, one node's eligibility compare, a flop bit of
the search key, the lag clamp's constant and an address bit of the
group-weight memory.

Fix
---

The bench gained cases in partition 0, the instance that the partition's
mutant runs change, each checked against the reference model:

.. list-table::
   :header-rows: 1

   * - case
     - what it forces
     - survivors caught
   * - registers run, group weights
     - ten group weights one index bit apart, written and read back
     - 14
   * - corner case 8
     - one completion held while V runs 18k to 28k tags ahead; the queue,
       group, node, branch and partition tags must then read exactly V - L
     - 4
   * - quiescent run, orders 1
     - seven candidates fill the decision register and every credit, and
       the nodes under test then wait together; their offer order is checked
     - 1, 6, 8, 27 and control 109
   * - quiescent run, orders 2
     - node 55 charged so that S55 < F51 < F55
     - 17 and control 98, 104
   * - quiescent run, orders 3
     - waiting queues of one group ordered by start tag
     - 21, 23

Each new case was seen to fail on its survivor, injected by hand into a
scratch copy of the RTL, and to pass on the frozen RTL. The bench keeps its
nine runs. The partition's bench check took 34.4 s.

Results
-------

.. list-table::
   :header-rows: 1

   * - mutant draw
     - r10
     - r12
   * - partition, all (bar 85%)
     - 20 of 30
     - 29 of 30
   * - partition, control logic (bar 70%)
     - 15 of 20
     - 18 of 20
   * - top, all and control
     - 26 of 30, 17 of 20
     - 26 of 30, 17 of 20

Survivor 3 (all draw) and 96 (control) only add a read of the queue-tag
memory or the group-tag file whose data no stage uses, so no output changes.
The check's own search for equivalent mutants did not finish on this
design, so both still count as survivors. Survivor 94 (control: node 35
never woken at its wake time) changes behaviour and has no test yet; the
control bar passes without it.

Whole run
---------

The partition's fourth whole run (``signoff run signoff/txs_part.toml
--record``) ran on the files of commit cfad274, both modes and every corner,
in 37 minutes. The layout is the one of r07; a clean checkout rebuilds it to
the same DEF.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 697 s
   PASS  mutants      2 of 2 items passed, 1734 s
           all: 96.667 % (at least 85), 29 of 30 caught
           control: 90 % (at least 70), 18 of 20 caught
   PASS  power        3 of 3 items passed, 2015 s     (70.76 mW, workload, TT)
   PASS  ir           2 of 2 items passed, 2242 s     (VDD 0.828 %, VSS 0.658 %, at most 1)
   PASS  drc          3 of 3 items passed, 1718 s
   SIGNOFF PASS txs_part: 27 passed; not applicable: frozen, antenna, rebuilt,
         levels, goals, faults, record

Setup slack is +49.4 ps (``u_pipe.s4_group_key[39]`` to
``u_pipe.s5_winner_start[15]``) and hold slack +7.6 ps. The run renewed the
partition's rows of ``runs/signoff.csv``; only the burst figure moved (105 to
110 cycles to the next decisions after a burst of 64), with the bench's
cases of the last session.
