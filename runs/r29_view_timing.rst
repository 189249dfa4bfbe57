r29: timing views at the reset inputs and reg_req
=================================================

Run r25 found the hand-off's Liberty views pessimistic beyond the timing
reader's 2 ps at four ports: the partition's ``rst`` setup at SS and TT, and
the block's ``rst_n`` setup at every corner and ``reg_req`` hold at TT. At
those ports the views equal the router's own timer, so the difference lay
between the router's timer and OpenSTA, which the reader uses. This run
found the cause, checked which of the two timers the sign-off agrees with,
and rewrote the hand-off views.

Cause
-----

Each missed path passes a gate whose inputs include two or three pins on one
net:

.. list-table::
   :header-rows: 1

   * - port
     - gate
     - pins on one net
   * - ``rst``, partition
     - ``_67459_`` (AO332x1), then ``_67479_`` (AO332x1)
     - A1 and B1 (``net5176``), then A1, B1 and C1 (``_38170_``)
   * - ``rst_n``, block
     - ``_24272_`` (AO222x2)
     - A2 and C1 (``_13832_``, the inverted ``rst_n``)
   * - ``reg_req``, block
     - ``_25887_`` (OA331x1)
     - B2 and B3 (``net2172``)

The router's timer times the inputs of such a gate as switching together,
unless it is told otherwise. On these gates that gives a slower late edge and
a faster early edge than the kit's tables, which characterize one input
switching at a time. OpenSTA, and with it the sign-off timer and an
integrator's timer, reads the tables alone. Stage by stage, the two timers
agree on every other cell and wire of these paths within 0.1 ps, on the
slews, on the clock paths, on a clock reconvergence credit of 0 and on the
setup and hold times. The report lines of the partition's ``rst`` at SS,
netlist with its SPEF and the boundary constraints of the hand-off SDC:

.. code-block:: text

   OpenSTA            89.85    7.80  772.41 ^ _67459_/A1 (AO332x1_ASAP7_75t_L)
                      42.57   63.37  835.78 ^ _67459_/Y (AO332x1_ASAP7_75t_L)
                      19.38   35.39  871.58 ^ _67479_/Y (AO332x1_ASAP7_75t_SL)
                                     436.32   slack (MET)
   router's timer     89.74    7.80  772.47 ^ _67459_/A1 (AO332x1_ASAP7_75t_L)
                      43.47   70.65  843.12 ^ _67459_/Y (AO332x1_ASAP7_75t_L)
                      20.20   41.36  884.88 ^ _67479_/Y (AO332x1_ASAP7_75t_SL)
                                     423.10   slack (MET)

At the block's ``_24272_`` the late edge at TT takes 54.39 ps in OpenSTA
and 57.69 ps in the router's timer. At ``_25887_`` the rising early edge
through B2 takes 32.37 ps and 24.80 ps. That makes the rising path the
router's worst hold path at TT (14.90 ps), where OpenSTA's is the falling
one through B3 (18.72 ps). With the inputs timed one by one, the router's
timer gives OpenSTA's figures within 0.15 ps at every missed port (436.47 ps
at ``rst`` at SS, 1209.99 ps at ``rst_n`` at TT, 18.72 ps at ``reg_req`` at
TT).

The sign-off timer
------------------

The sign-off's timing reports of the release run r26
(``timing/func/CORNER/sta.tsv`` at each level) list each endpoint's worst
slack in the functional mode, with drivers, derates, uncertainty and the
sign-off's own extraction. OpenSTA and the router's timer were run on the
same inputs (the sign-off's netlist, SPEF and Liberty files and
``constraints/txs_*_func.sdc``). OpenSTA gives the sign-off's figures to the
last digit, and the router's timer does not:

.. list-table::
   :header-rows: 1

   * - path, corner
     - sign-off (ps)
     - OpenSTA (ps)
     - router's timer (ps)
   * - ``rst`` to ``g_node[30].mask_q[1]``, setup, SS
     - 138.762
     - 138.762
     - 139.050
   * - ``rst`` to ``g_node[42].state_q[0]``, setup, TT
     - 233.406
     - 233.406
     - 223.290
   * - ``rst_n`` to ``u_control.rst``, setup, SS
     - 842.749
     - 842.749
     - 839.545
   * - ``rst_n`` to ``u_control.rst``, setup, TT
     - 925.264
     - 925.264
     - 921.649
   * - ``rst_n`` to ``u_control.rst``, setup, FF
     - 970.622
     - 970.622
     - 967.853
   * - ``reg_req`` to ``u_reg_port.reg_ack``, hold, SS
     - 63.914
     - 63.914
     - 63.757
   * - ``reg_req`` to ``u_reg_port.reg_ack``, hold, TT
     - 44.346
     - 44.346
     - 41.079
   * - ``reg_req`` to ``u_reg_port.reg_ack``, hold, FF
     - 29.062
     - 29.062
     - 28.650

The sign-off therefore agrees with OpenSTA, and the views were pessimistic
against it. The partition's ``rst`` path to ``g_node[42].state_q[0]`` at SS
is not in the sign-off's list, because a register path to that flop has less
slack. OpenSTA gives it 131.359 ps on the sign-off's inputs and the router's
timer 117.592 ps.

Fix
---

A tool hook of the hand-off views has the router time the inputs of a gate
that one net drives one by one. The partition's abstract script, still one
session a corner, first writes the abstract's Liberty view as before and
then, after the hook, the hand-off's view into ``build/txs_part/views``. The
abstract stays the router's view, because the top's layout stamps follow its
content: a changed abstract would lay the top out again. The top's view
script sources the same hook, and times the partitions through their
hand-off views. The hand-off takes the partition's Liberty views from
``build/txs_part/views``.

The effect can be carried by a Liberty view, and the view writer can leave
it out, so the timing reader keeps its 2 ps on every port and has no rule of
its own for these ports.

How it ran
----------

The release layouts and their stamps, views, flat reports and extraction were
copied from the main build into this worktree's build folder with ``cp
-a``. Before each make call, every layout stage's stamp at both levels was
computed afresh from the worktree and compared with the copied one, and all
19 matched. ``make part-views`` (49 s) and ``make views-top`` (1 min 13 s)
then rewrote the views with ``THREADS=4``. The abstract's three Liberty views
and LEF, the partition's SDC, the SPEF files of both levels and the top's LEF
and SDC came out identical to the copied ones. ``views-top`` also streamed
both GDS files again, because the checkout left ``flow/common/gds.py`` newer
than them, and both equal the copied files to the byte. ``make handoff``
(24 min) reran the flat checks for the same reason, with the figures of r26
(setup +40.4 ps at SS, hold +7.8 ps at FF), and every reader passed:

.. code-block:: text

   readers: txs_part at SS: setup: 199 ports, worst difference -0.95 ps (view minus netlist, cand_node[0]): PASS
   readers: txs_part at TT: setup: 199 ports, worst difference -0.57 ps (view minus netlist, cand_node[0]): PASS
   readers: txs_part timing views: PASS
   readers: txs_top at SS: setup: 228 ports, worst difference -1.37 ps (view minus netlist, db1_ready): PASS
   readers: txs_top at TT: hold: 226 ports, worst difference -0.60 ps (view minus netlist, scan_out[12]): PASS
   readers: txs_top timing views: PASS

After the commits of this run, ``make handoff`` on commit 55b3a9a rebuilt
nothing, passed every reader again and wrote its manifest from a clean
checkout in 8 min 10 s. The figures before come from ``make handoff-readers`` on a copy of the
hand-off with the views of r25 put back, which repeated r25's six misses
exactly.

Results
-------

Slack in ps, view against netlist. A negative difference means that the view
is pessimistic.

.. list-table::
   :header-rows: 1

   * - port, check
     - corner
     - netlist
     - view before
     - difference before
     - view after
     - difference after
   * - ``rst``, setup, partition
     - SS
     - 436.32
     - 423.10
     - -13.22
     - 436.47
     - +0.15
   * - ``rst``, setup, partition
     - TT
     - 474.55
     - 465.22
     - -9.33
     - 474.62
     - +0.07
   * - ``rst``, setup, partition
     - FF
     - 483.46
     - 482.64
     - -0.82
     - 483.47
     - +0.01
   * - ``rst_n``, setup, block
     - SS
     - 1217.94
     - 1214.92
     - -3.02
     - 1218.08
     - +0.14
   * - ``rst_n``, setup, block
     - TT
     - 1209.99
     - 1206.60
     - -3.39
     - 1209.99
     - 0.00
   * - ``rst_n``, setup, block
     - FF
     - 1205.55
     - 1202.83
     - -2.72
     - 1205.48
     - -0.07
   * - ``reg_req``, hold, block
     - SS
     - 27.56
     - 26.32
     - -1.24
     - 27.56
     - 0.00
   * - ``reg_req``, hold, block
     - TT
     - 18.72
     - 14.90
     - -3.82
     - 18.72
     - 0.00
   * - ``reg_req``, hold, block
     - FF
     - 9.95
     - 9.17
     - -0.78
     - 9.95
     - 0.00

Over every port, kind and corner, the largest pessimism of the views is
now 0.95 ps in the partition (``cand_node[0]`` setup at SS) and 1.37 ps in
the block (``db1_ready`` setup at SS), and the largest optimism 0.36 ps
(``cfg_ack`` hold at SS) and 0.14 ps (``rst_n`` setup at SS). Clock-to-output
still rises from FF over TT to SS at every output of both sides. Both timing
readers left ``signoff/pending``.

Bad cases
---------

``make handoff-bad-cases`` has two more cases, each run through the
partition's timing reader alone:

* ``view_joint``: the abstract's views as the hand-off's, written with the
  inputs switching together.
* ``view_rst_short``: the hand-off's SS view with both setup tables of
  ``rst`` lowered by 3 ps, which makes it optimistic there.

.. code-block:: text

   readers: FAIL txs_part at SS: rst setup 423.10 ps in the view, 436.32 ps in the netlist (-13.22)
   readers: FAIL txs_part at SS: rst setup 439.47 ps in the view, 436.32 ps in the netlist (+3.15)

Both were rejected, and the nine cases of r25 still are: 11 of 11 in
24 min 32 s, with other runs on the machine. A first run, made while the
timing readers still stood in ``signoff/pending``, counted all four
timing-reader cases (``view_ff_slow``, ``view_driver`` and the two new ones)
as misses: the readers rejected each view, but a listed reader's failure
lets make end with 0. So on main since the rows were added, those cases
could not pass. The run that counted followed the removal of the rows.

Not checked
-----------

* Whether the gates are faster or slower with their inputs switching together
  was not simulated. The kit's tables and the sign-off timer take one input at
  a time, and the views now do the same.
* The top's layout and the top's sign-off still read the partition's
  abstract, which is the router's view and keeps its pessimism at ``rst``
  (13.22 ps at SS). ``rst`` is driven by the top's reset synchronizer, so
  that pessimism reaches no port of the block.
* The reader's other limits of r25 stand: paths from port to port are not
  compared, and the views' slew axes are read at their first index only.
