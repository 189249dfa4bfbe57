r31: release run of release 1.1
================================

This is the release run of release 1.1. It builds both levels from a clean
checkout of commit 2b3774a with an empty build folder and an empty HOME,
runs the sign-off command at each level under the release bars, then the
project's own steps, the last of which are the equivalence proofs of both
final netlists (r28). ``make handoff`` and ``make worst-paths`` then ran
in the same build.

How it ran
----------

.. code-block:: text

   git clone main; git checkout 2b3774a; build -> empty folder
   make signoff SIGNOFF_FLAGS=--release     (THREADS=4, HOME empty)

Both levels went from synthesis to GDS, views and pictures in 9 minutes
(22:40 to 22:49 UTC). The partition's whole run then took 65 minutes and
the top's 50, on a machine that the bench and DRC work of r27 and r30
shared, and the scan shift, the reset test, ``make checks`` and the two
equivalence proofs took 2 more. The make ended with ``signoff: every step
ended without failure``. ``signoff/pending`` held the project's own row
``drc_coverage`` (r30), which the command does not judge, and no row of
its own checks. The record check compared the run's figures with
``runs/signoff.csv`` and passed at both levels.

.. code-block:: text

   SIGNOFF PASS txs_part: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS txs_top: 31 passed; not applicable: frozen, antenna, rebuilt
   SCAN PASS                      (partition and top, every chain)
   reset_x: passed
   check: PASS, 0 failed          (floorplan checks of both levels)
   slvt: PASS, hold_area: PASS, flat_timing: PASS (SS, FF), flat_clock: PASS (SS, TT, FF)
   equiv: verdict EQUIVALENT, 2447 of 2447 compare points compared, 0 differences   (txs_part)
   equiv: verdict EQUIVALENT, 1059 of 1059 compare points compared, 0 differences   (txs_top)
   signoff: every step ended without failure

Each of the six charge products was proved on its own first (16 of 16
compare points each). A first release run, on commit def7291, was stopped
after 35 minutes, because the bench commit that followed it (aab76c7)
restored the top's mutant score to 29 of 30; this run is on the commit
that holds it.

Sign-off figures
----------------

The figures equal those of r26, except the bench's re-decided burst of 64,
which is 110 cycles against 109, within the record's 2%. The rebuilt
layouts are r26's to the byte: partition DEF MD5 1828461f, top DEF SHA-256
6aa34996, GDS SHA-256 3bfff85a (partition) and e650a9ed (top).

.. list-table::
   :header-rows: 1

   * - figure
     - partition
     - top
   * - checks passed, under the release bars
     - 30
     - 31
   * - setup slack, worst of modes and corners (func, SS)
     - +49.4 ps
     - +62.1 ps
   * - hold slack (func, FF)
     - +7.6 ps
     - +14.2 ps
   * - clock latency / skew
     - 244.4 ps / 30.6 ps
     - 381.6 ps / 47.1 ps
   * - IR drop, worst rail
     - 0.83% (5.8 mV)
     - 1.45% (10.2 mV)
   * - power, workload at TT
     - 70.76 mW
     - 299.79 mW
   * - die area (goal)
     - 35,586.28 um2 (35,586.3)
     - 162,935.03 um2 (162,935.1)
   * - cells at synthesis / after routing
     - 43,225 / 57,030
     - 14,664 / 21,171
   * - DRC judged markers, router markers
     - 0, 0
     - 0, 0
   * - mutants, all / control
     - 96.7% / 95%
     - 96.7% / 95%
   * - coverage, lines / branches
     - 99.4% / 98.8%
     - 98.8% / 97.7%
   * - faults
     - 8 of 8
     - 5 of 5
   * - bench: decisions a kilocycle, burst of 64 re-decided
     - 1000.0, 110 cycles
     - 1000.0, 110 cycles

Checks
------

Each check's verdict and items passed, as the command printed them. N/A is
a check with nothing to judge, for the reasons above.

.. list-table::
   :header-rows: 1

   * - check
     - partition
     - top
   * - antenna
     - N/A
     - N/A
   * - bench
     - PASS 13 of 13
     - PASS 14 of 14
   * - clocks
     - PASS 10 of 10
     - PASS 16 of 16
   * - constrained
     - PASS 19 of 19
     - PASS 19 of 19
   * - corners
     - PASS 11 of 11
     - PASS 11 of 11
   * - coverage
     - PASS 3 of 3
     - PASS 3 of 3
   * - crossings
     - PASS 2 of 2
     - PASS 9 of 9
   * - design
     - PASS 14 of 14
     - PASS 14 of 14
   * - drc
     - PASS 3 of 3
     - PASS 3 of 3
   * - electrical
     - PASS 13 of 13
     - PASS 13 of 13
   * - equiv
     - PASS 6 of 6
     - PASS 6 of 6
   * - exceptions
     - PASS 3 of 3
     - PASS 3 of 3
   * - faults
     - PASS 8 of 8
     - PASS 5 of 5
   * - frozen
     - N/A
     - N/A
   * - gatesim
     - PASS 20 of 20
     - PASS 20 of 20
   * - goals
     - PASS 1 of 1
     - PASS 2 of 2
   * - grid
     - PASS 7 of 7
     - PASS 7 of 7
   * - ir
     - PASS 2 of 2
     - PASS 2 of 2
   * - levels
     - N/A
     - PASS 1 of 1
   * - lock
     - PASS 2 of 2
     - PASS 2 of 2
   * - lvs
     - PASS 7 of 7
     - PASS 7 of 7
   * - macros
     - PASS 15 of 15
     - PASS 11 of 11
   * - mutants
     - PASS 2 of 2
     - PASS 2 of 2
   * - parasitics
     - PASS 3 of 3
     - PASS 3 of 3
   * - placement
     - PASS 4 of 4
     - PASS 4 of 4
   * - power
     - PASS 3 of 3
     - PASS 4 of 4
   * - rebuilt
     - N/A
     - N/A
   * - record
     - PASS 21 of 21
     - PASS 22 of 22
   * - routing
     - PASS 5 of 5
     - PASS 6 of 6
   * - rtl
     - PASS 7 of 7
     - PASS 7 of 7
   * - sdc
     - PASS 20 of 20
     - PASS 23 of 23
   * - size
     - PASS 2 of 2
     - PASS 2 of 2
   * - slack
     - PASS 36 of 36
     - PASS 42 of 42
   * - structure
     - PASS 7 of 7
     - PASS 7 of 7

Flat figures
------------

``make checks`` read both netlists flat with the SPEF of each copy:

.. list-table::
   :header-rows: 1

   * - figure
     - measured
     - limit
   * - setup at SS / hold at SS / hold at FF
     - +40.4 / +19.0 / +7.8 ps
     - met
   * - tap spread at SS
     - 13.8 ps over 5 taps
     - 15 ps
   * - clock insertion at SS
     - 416.6 ps
     - 600 ps
   * - skew over all sinks at SS
     - 47.6 ps
     - 100 ps
   * - SLVT share, partition / top
     - 11.73% / 21.55%
     - 35%
   * - hold buffers, partition / top
     - 7.31% / 4.57% of cell area
     - under 10%

Worst paths
-----------

``runs/r31_worst_paths.txt`` holds the path of least slack from each
sign-off and flat timing report of this run, written by ``make
worst-paths``. In short:

.. code-block:: text

   partition setup, func, SS   u_pipe.s4_group_key[39] -> u_pipe.s5_winner_start[15]                  +49.4 ps
   partition hold, func, FF    u_nodes.g_node[61].start_q[17] -> u_nodes.g_node[60].start_q[17]       +7.6 ps
   top setup, func, SS         g_cand[2].u_cand_queue.head[1] -> u_dec_out.dec_data[21]               +62.1 ps
   top hold, func, FF          u_return0.cand_time[11] -> u_return0.cand_time[3]                      +14.2 ps
   flat setup, SS              u_part3/u_pipe.s4_group_key[39] -> u_part3/u_pipe.s5_winner_start[15]   +40.4 ps
   flat hold, SS               u_part2/u_nodes.g_node[49].winner_start_q[14] -> u_part2/u_select.a_finish[74]   +19.0 ps
   flat hold, FF               u_part2/u_nodes.g_node[59].winner_start_q[12] -> u_part2/u_nodes.g_node[62].winner_start_q[12]   +7.8 ps

The paths are those of r26, since the layouts are the same to the byte.

Hand-off
--------

``make handoff`` then ran in the same build:

.. code-block:: text

   readers: txs_part timing views: PASS
   readers: txs_top timing views: PASS
   handoff: MANIFEST.rst names 76 files, checkout 2b3774a clean
   handoff: build/handoff holds 76 files and MANIFEST.rst

Every reader check passed, the timing readers of both levels included,
which now time each Liberty view against its netlist and SPEF (r29). It
took 7 minutes.

What was not run
----------------

* DRC covered the windows that this run's draw took, together with the
  further draws of r30 on the same layouts (289 of the partition's 378
  windows and 1,300 of the top's 1,665); the rest are unchecked.
* ``make sweep`` and the Verilator seeds were run in r27 on the bench of
  this release (``review`` at seeds 1 to 10 on its final commit), not in
  this run.

CI
--

``bash .ci/run`` on a fresh clone of 2b3774a with an empty HOME ended with
``15 passed, 0 failed`` in 33 minutes (22:40 to 23:13 UTC), beside this
run.
