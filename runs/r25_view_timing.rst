r25: timing views against their netlists
========================================

The hand-off's Liberty views of both levels are written by the model writer,
one corner a session, and until this run only their pins were checked. The
new reader ``flow/handoff/view_timing.py`` (with ``read_timing.tcl``) times
each level's boundary twice in OpenROAD at SS, TT and FF: once with the view
as the only instance of a wrapper module, and once with the netlist, the SPEF
of the corner and the Liberty of the kit and of the views below it. Both runs
read the same constraints, taken from the level's hand-off SDC: its clocks,
port delays, loads, case analysis and path exceptions. The port delays lose
their ``-reference_pin`` (a pin inside the block that the view does not have),
so both sides count them from the clock edge at the port. The block's three
path delays (the reset inputs and the crossings between ``clk`` and
``reg_clk``) lose ``-ignore_clock_latency``, since a view folds the clock
latency into every arc and no arc can follow that option. Kept, it put
``rst_n`` 350 ps (SS) to 221 ps (FF) optimistic in the view in a first
version of the check. The SDC has no derate, uncertainty, input transition or
driving cell, and neither run adds one.

The check compares, port by port, the setup and hold slack of every data port
and the late and early clock-to-output of every output, and fails beyond
2 ps. It also fails when a clock-to-output of the netlist or of the views does
not rise from FF over TT to SS. The tolerance is a seventh of the block's hold
margin at FF (+14.2 ps in r22) and under a tenth of the 23 ps that a driving
cell on the clock port adds to every arc.

How it ran
----------

``make handoff-readers THREADS=4`` ran on the hand-off built in this worktree
from commit 0ffaf32 (``make views`` and ``make handoff``), with the reader of
commit a3ca20e. All readers took 5 min 31 s, the two timing readers about
4 min of it. Every other reader passed. The timing readers failed:

.. code-block:: text

   readers: FAIL txs_part at SS: rst setup 423.10 ps in the view, 436.32 ps in the netlist (-13.22)
   readers: FAIL txs_part at TT: rst setup 465.22 ps in the view, 474.55 ps in the netlist (-9.33)
   readers: FAIL txs_top at SS: rst_n setup 1214.92 ps in the view, 1217.94 ps in the netlist (-3.02)
   readers: FAIL txs_top at TT: rst_n setup 1206.60 ps in the view, 1209.99 ps in the netlist (-3.39)
   readers: FAIL txs_top at TT: reg_req hold 14.90 ps in the view, 18.72 ps in the netlist (-3.82)
   readers: FAIL txs_top at FF: rst_n setup 1202.83 ps in the view, 1205.55 ps in the netlist (-2.72)
   readers: txs_part netlist: 202 clock-to-output figures ordered FF < TT < SS: 0 out of order: PASS
   readers: txs_part view: 202 clock-to-output figures ordered FF < TT < SS: 0 out of order: PASS
   readers: txs_top netlist: 240 clock-to-output figures ordered FF < TT < SS: 0 out of order: PASS
   readers: txs_top view: 240 clock-to-output figures ordered FF < TT < SS: 0 out of order: PASS

Results
-------

The table gives the worst difference, view minus netlist, of each kind, and
in brackets the worst of the ports within the tolerance where that differs.
A negative slack difference means that the view is pessimistic.

.. list-table::
   :header-rows: 1

   * - level
     - corner
     - setup (ps)
     - hold (ps)
     - late clock-to-output (ps)
     - early clock-to-output (ps)
   * - partition
     - SS
     - -13.22 ``rst`` (-0.95)
     - -0.51
     - +0.95
     - -0.43
   * - partition
     - TT
     - -9.33 ``rst`` (-0.57)
     - -0.27
     - +0.57
     - -0.27
   * - partition
     - FF
     - -0.82
     - -0.28
     - +0.55
     - -0.28
   * - block
     - SS
     - -3.02 ``rst_n`` (-1.37)
     - -1.24
     - +1.37
     - -0.49
   * - block
     - TT
     - -3.39 ``rst_n`` (-1.00)
     - -3.82 ``reg_req`` (-0.59)
     - +1.00
     - -0.59
   * - block
     - FF
     - -2.72 ``rst_n`` (-0.65)
     - -0.78
     - +0.65
     - -0.61

The partition times 199 data ports and 101 outputs, the block 228 ports for
setup, 226 for hold and 120 outputs. Apart from the figures named in the
table every view agrees with its netlist within 1.4 ps, and neither level
shows either known trap: the FF views are the fastest at every output, and
no arc carries a clock driver's delay. Every miss is pessimistic in the view.
The views hold what the timer that wrote them computes. The router's timer,
run by hand on the same netlist, SPEF, Liberty and boundary constraints, gives
exactly the view's figures at the missed ports, and OpenSTA's own
``write_timing_model`` on those inputs gives OpenSTA's netlist figures:

.. code-block:: text

   port, corner          view      router's timer   OpenSTA netlist   OpenSTA's model
   rst setup, SS         423.10    423.10           436.32            setup arc 123.58 (netlist 123.6)
   rst_n setup, TT       1206.60   1206.60          1209.99           -
   reg_req hold, TT      14.90     14.90            18.72             hold arc -18.72 (netlist 18.72)

The misses therefore lie between the two timers' delay calculation on the
same inputs, not in the views. On the partition's reset tree the router's
timer takes a rising path through ``_67459_`` (AO332x1) at 884.93 ps where
OpenSTA's worst is the falling one at 871.6 ps. Which of the two the sign-off
timer agrees with was not checked. The flow was not changed. Both timing
readers stand in ``signoff/pending`` (``handoff_txs_part_timing`` and
``handoff_txs_top_timing``) as listed misses, so ``make handoff`` still runs
and prints them and writes its manifest, until the misses are settled by
views that agree or by a tolerance for these ports with a written reason.

Bad cases
---------

``make handoff-bad-cases`` adds two cases to the hand-off's bad cases, each
run through the partition's timing reader alone:

* ``view_ff_slow``: the partition's SS view under the FF view's library name
  and nominal conditions, as with several corners loaded when the view is
  written.
* ``view_driver``: an FF view written by OpenSTA's ``write_timing_model``
  (``tests/cases/view_bad_driver.tcl``) from the hand-off netlist, SPEF and
  SDC with the partition's input drivers (``BUFx4_ASAP7_75t_L`` on every
  input, ``clk`` too).

Both were rejected, and the other seven cases still are (9 of 9 in 8 min
38 s on the loaded machine):

.. code-block:: text

   readers: FAIL txs_part at FF: scan_en setup -220.19 ps in the view, 38.72 ps in the netlist (-258.91)
   readers: FAIL txs_part view: cand_finish[0] late clock-to-output FF 460.50, TT 334.21, SS 460.50
   case: view_ff_slow rejected, as it should be
   readers: FAIL txs_part at FF: cfg_rdata[13] late clock-to-output 251.54 ps in the view, 243.11 ps in the netlist (+8.42)
   readers: FAIL txs_part at FF: cand_node[2] hold 273.75 ps in the view, 252.68 ps in the netlist (+21.07)
   case: view_driver rejected, as it should be

The router's model writer left its views unchanged by the same drivers (a
view written with them differed from the good one only in rounding and
supply groups), so the driver case uses OpenSTA's writer, which counts the
clock driver in as the kit's notes describe: 8.4 ps on every late
clock-to-output at FF. The same writer without drivers gives late figures
within 0.51 ps but no early arcs, so its early clock-to-output, and with it
the hold at every output, reads up to 12.3 ps optimistic (``cand_node[2]``).
The check fails that view too, on hold and early clock-to-output. The first
run of ``view_driver`` was counted as a miss because the case script looked
for the expected line in make's output, which shows only a reader's last
lines; the script now appends the reader logs to each case's log.

Not checked
-----------

* Paths from port to port are not compared (the check stops if the worst path
  to an output starts at a port), and the two reset paths of the block that
  end at a gate held by case analysis (``rst_n`` and ``reg_rst_n``) are left
  out on the netlist side, as the log lists.
* Input transitions and driving cells are absent on both sides, so the views'
  slew axes are read only at their first index.
* The manifest takes each level's worst differences per corner and kind from
  the timing logs, but it is written only when every reader passes, so this
  build has none.
* The sign-off timer was not compared with either side.
