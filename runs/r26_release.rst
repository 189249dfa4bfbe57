r26: release run of release 1.0
================================

This is the release run of release 1.0. It builds both levels from a clean
checkout of commit 0ffaf32 with an empty build folder and an empty HOME,
and runs the sign-off command at each level under the release bars, then
the project's own checks. ``make handoff`` then collected the views.

How it ran
----------

.. code-block:: text

   git clone main; git checkout 0ffaf32; build -> empty folder
   make signoff SIGNOFF_FLAGS=--release     (THREADS=4, HOME empty)

Both levels went from synthesis to GDS, views and pictures in 8 minutes
(09:35 to 09:43 UTC). The partition's whole run then took 23 minutes and
the top's 38, and the scan shift, the reset test and ``make checks`` took 2
more. The make ended with ``signoff: every step ended without failure``.
Under ``--release`` the command fails any open item, and
``signoff/pending`` is empty. The record check compared the run's figures
with ``runs/signoff.csv`` (recorded in r22) and passed at both levels.

.. code-block:: text

   SIGNOFF PASS txs_part: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS txs_top: 31 passed; not applicable: frozen, antenna, rebuilt
   SCAN PASS                      (partition: 4 chains; top: 20 chains, 6,000 cycles)
   reset_x: passed
   check: PASS, 0 failed          (floorplan checks of both levels)
   slvt: PASS, hold_area: PASS, flat_timing: PASS (SS, FF), flat_clock: PASS (SS, TT, FF)
   signoff: every step ended without failure

Checks not applicable at either level: ``frozen`` (nothing is frozen),
``antenna`` (the kit has no antenna rules) and ``rebuilt`` (no rebuilt view
is listed). ``levels`` applies to the top only. The command's own notes say
that LVS traced the GDS's metal and vias to the cells' pins without device
extraction (the kit has no LVS deck), that the netlist comparison holds
``scan_en`` at 0 and leaves the scan outputs out, and that 50 of the
partition's 42,779 compare points (the branch charge products) rest on
20,000 random cycles rather than a proof.

Sign-off figures
----------------

The figures equal those of r22 to the last digit. The rebuilt layouts are
those of r22: the partition's DEF has MD5 1828461f, as in r12 to r22, and
the top's DEF has SHA-256 6aa34996, the input of r22's second top run.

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
     - 7 of 7
     - 5 of 5
   * - bench: decisions a kilocycle, burst of 64 re-decided
     - 1000.0, 109 cycles
     - 1000.0, 109 cycles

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
     - PASS 7 of 7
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

``runs/r26_worst_paths.txt`` holds the path of least slack from each
sign-off and flat timing report of this run, written by ``make
worst-paths`` (``flow/handoff/worst_paths.py``). In short:

.. code-block:: text

   partition setup, func, SS   u_pipe.s4_group_key[39] -> u_pipe.s5_winner_start[15]                  +49.4 ps
   partition hold, func, FF    u_nodes.g_node[61].start_q[17] -> u_nodes.g_node[60].start_q[17]       +7.6 ps
   top setup, func, SS         g_cand[2].u_cand_queue.head[1] -> u_dec_out.dec_data[21]               +62.1 ps
   top hold, func, FF          u_return0.cand_time[11] -> u_return0.cand_time[3]                      +14.2 ps
   flat setup, SS              u_part3/u_pipe.s4_group_key[39] -> u_part3/u_pipe.s5_winner_start[15]   +40.4 ps
   flat hold, SS               u_part2/u_nodes.g_node[49].winner_start_q[14] -> u_part2/u_select.a_finish[74]   +19.0 ps
   flat hold, FF               u_part2/u_nodes.g_node[59].winner_start_q[12] -> u_part2/u_nodes.g_node[62].winner_start_q[12]   +7.8 ps

The flat setup path is the partition's own worst path, 9 ps worse than in
the partition's sign-off alone. The cause of that difference was not
traced in this run.

Hand-off
--------

``make handoff`` then ran in the same build and collected 74 files with
their manifest, each reader check passing:

.. code-block:: text

   readers: txs_top at FF: PASS
   readers: build/handoff/txs_part/txs_part.gds: PASS
   readers: build/handoff/txs_top/txs_top.gds: PASS
   handoff: MANIFEST.rst names 74 files, checkout 0ffaf32 clean
   handoff: build/handoff holds 74 files and MANIFEST.rst

What was not run
----------------

* DRC covered the windows that this run's draw took, together with the
  further draws of r23; the rest of each level's windows are unchecked.
* ``make sweep`` and the Verilator seeds of r17 were not repeated; the bench
  sources are the same.

CI
--

``bash .ci/run`` on a fresh clone of 0ffaf32 with an empty HOME ended with
``15 passed, 0 failed`` in 11 minutes (12:45 to 12:56 UTC).
