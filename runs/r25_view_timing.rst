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
so both sides count them from the clock edge at the port. The SDC has no
derate, uncertainty, input transition or driving cell, and neither run adds
one.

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
The reset inputs fan out to most of the registers, and their setup in the
views comes from a reduced model of that tree, which is a likely cause that
was not confirmed. The block's ``reg_req`` hold misses only at TT (-1.24 ps at
SS, -0.78 ps at FF), which is not explained. The flow was not changed, so
``make handoff`` fails on these views until the misses are settled, either by
views that agree or by a tolerance for the reset inputs with a written
reason.

Bad case
--------

``make handoff-bad-cases`` adds ``view_ff_slow`` to the hand-off's bad cases:
the partition's SS view under the FF view's library name and nominal
conditions, as with several corners loaded when the view is written. It was
rejected on commit 3d94b51, and the other seven cases still are (8 of 8 in
3 min 43 s):

.. code-block:: text

   readers: FAIL txs_part at FF: scan_en setup -220.19 ps in the view, 38.72 ps in the netlist (-258.91)
   readers: FAIL txs_part view: cand_finish[0] late clock-to-output FF 460.50, TT 334.21, SS 460.50
   case: view_ff_slow rejected, as it should be

Not checked
-----------

* A view written with a driving cell on the clock port was not made as a bad
  case; only the mixed-corner view was.
* Paths from port to port are not compared (the check stops if the worst path
  to an output starts at a port), and the two reset paths of the block that
  end at a gate held by case analysis (``rst_n`` and ``reg_rst_n``) are left
  out on the netlist side, as the log lists.
* Input transitions and driving cells are absent on both sides, so the views'
  slew axes are read only at their first index.
* The per-corner results are in the reader logs and ``ports.tsv`` only, not
  in the manifest.
