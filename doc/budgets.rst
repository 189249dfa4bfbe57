Menkent-TXS partition budgets
=============================

The partition ``txs_part`` is closed on its own, before the top, against
budgets at its pins. Every partition pin is registered at the partition edge,
and every path that crosses the edge runs between a partition register and a
register of one of the top's stations (Menkent-TXS specification, Partition
ports). A budget is the part of the clock period that such a path may spend
outside the partition, counted from the mean clock arrival at the
partition's registers. The partition gets the rest of the period, less the
35 ps setup uncertainty.

Station paths
-------------

Each partition input is driven by a flop of the top's outbound station, and
each output lands in a flop of the return station. A station sits in the
spine about halfway to its partition's pins (Menkent-TXS specification,
Floorplan), so the top's side of a path is at most about 200 um of wire. The
figures below are for that path at the slow corner (SS, 0.63 V, 100 C) with
the 5% derate. They were timed with OpenSTA on a model path: a
``SDFHx1_ASAP7_75t_L`` station flop, two ``BUFx6f_ASAP7_75t_L`` repeaters
that each drive 100 um of wire, and a ``SDFHx1_ASAP7_75t_L`` at the end, with
the platform's resistance and capacitance per layer (M6 11.9 ohm and
0.176 fF per um, M4 20.3 ohm and 0.189 fF per um).

.. list-table::
   :header-rows: 1

   * - part of the top's side
     - input path
     - output path
   * - clock skew between the levels (the specification's limit)
     - 100 ps
     - 100 ps
   * - station flop, clock to output
     - 58 ps
     -
   * - 200 um of repeated wire on M6
     - 121 ps
     - 121 ps
   * - setup time of the return station flop
     -
     - 27 ps
   * - total on M6
     - 279 ps
     - 248 ps
   * - total with the wire on M4
     - 297 ps
     - 266 ps

The skew counts in full because a budget is measured against the
partition's own mean arrival, and a station flop can be clocked up to the
skew limit away from it.

The partition's side is short, since the pin's register is placed near the
pin: a few tens of microns of wire and the setup time, or the clock to
output of the output register. The top's side carries the long wire, so it
gets the larger share.

Budgets
-------

Every functional pin gets half the period outside the partition, in both
directions. That covers the M4 case above with 263 ps to spare for detours
and extra repeaters, and leaves the partition 525 ps from the pin to its
register. The scan pins follow their own rule (see Scan pins).

.. list-table::
   :header-rows: 1

   * - interface
     - inputs
     - outputs
     - outside, max
     - func (1,119.8 ps)
     - shift (10 ns)
   * - reset and virtual time
     - ``rst``, ``vt``
     -
     - 50% of the period
     - 559.9 ps
     - 5,000 ps
   * - completion updates
     - ``upd_valid``, ``upd_node``, ``upd_queue``, ``upd_bytes``,
       ``upd_empty``
     - ``upd_credit``
     - 50% of the period
     - 559.9 ps
     - 5,000 ps
   * - candidates
     - ``cand_credit``
     - ``cand_valid``, ``cand_node``, ``cand_queue``, ``cand_start``,
       ``cand_finish``, ``cand_time``, ``cand_busy``
     - 50% of the period
     - 559.9 ps
     - 5,000 ps
   * - doorbells
     - ``db_valid``, ``db_queue``, ``db_restart``, ``db_stop``, ``db_pair``
     - ``db_credit``
     - 50% of the period
     - 559.9 ps
     - 5,000 ps
   * - register accesses
     - ``cfg_valid``, ``cfg_write``, ``cfg_addr``, ``cfg_wdata``
     - ``cfg_ack``, ``cfg_rdata``
     - 50% of the period
     - 559.9 ps
     - 5,000 ps
   * - scan
     - ``scan_en``, ``test_mode``, ``scan_in``
     - ``scan_out``
     - 40% of the period and 310 ps
     - 757.9 ps (inputs held)
     - 4,310 ps

The minimum delay is 0 at every pin (see Hold). Every input is driven by
``BUFx4_ASAP7_75t_L``, which stands for the top's last repeater, and every
output is loaded with 10 fF: up to 50 um of wire (9 fF) to the top's first
repeater and that repeater's input.

Scan pins
---------

The top wires the partition's scan pins straight to its own ``scan_in`` and
``scan_out`` ports on the south edge (Menkent-TXS interface, Ports). Their
budget is the top's port budget, 4 ns of the 10 ns shift period (40%), plus
the top's wire to the partition and the skew between the levels. The pins of
the north partitions are at most about 400 um from the south edge, and
400 um of repeated M6 takes 206 ps at SS, so 310 ps covers the wire and the
100 ps skew.

In functional mode ``scan_en``, ``test_mode`` and ``scan_in`` are held at 0 by
case analysis, and ``scan_out`` keeps the same rule at the functional period,
so that the last stage of every chain stays timed.

The layout flow gives ``scan_en`` and ``test_mode`` the whole functional
period at the top, because they are static in functional mode and shift
runs at 10 ns. A budget of half the period built a tree of 2,449 buffers for
``scan_en``; with the whole period the tree took 404 after the clock tree
(run r05). The top's path reaches every flop and clock gate of a partition
through the partition's timing view, so the partition's flow gives them an
input delay of 310 ps, the top's wire and the skew between the levels as in
the shift budget above. With an input delay of 0 the partition's tree left
the top 12.6 ps short on ``scan_en`` after routing (run r51). The other scan
pins keep the rule above.

Hold
----

Across the edge, hold depends on the real skew and on how close each station
stands to its partition, which only the top sees. At the fast corner a
station flop gives 26 ps from clock to output and 200 um of wire 66 ps,
while the skew limit allows 100 ps, so a station next to the pins can need
up to about 75 ps of added delay. The top adds it on its side of the pin,
where its hold repair sees the partition's timing view. The partition
therefore takes the edge as ideal for hold, with a minimum delay of 0 at
every pin, and closes hold on its own paths only.

Constraint files
----------------

Sign-off reads one file for each mode, and the layout flow reads a file
that leaves ``scan_en`` and ``test_mode`` free with the input delay above, so
that the scan paths are timed at the core clock and get hold repair. All of
them take the budgets above from the same shared files.

.. list-table::
   :header-rows: 1

   * - use
     - file
   * - sign-off, functional mode
     - ``constraints/txs_part_func.sdc``
   * - sign-off, scan shift
     - ``constraints/txs_part_shift.sdc``
   * - layout flow
     - ``constraints/txs_part_flow.sdc``
   * - timing views for the top
     - ``constraints/txs_part_views.sdc``

The top's view
--------------

The top times each partition through its timing views, so the top's view of
the partition carries the same budgets. The views are written from
``constraints/txs_part_views.sdc``, which has the budgets of the functional
mode but no input drivers, no clock uncertainty and no derates. A driver on
``clk`` would be counted into every arc of the view, and the top applies its
own uncertainty and derates at the view's pins.

At the top a station path is timed whole, from the station flop through the
view's arc to the partition's register. A partition that meets its budgets
uses at most 525 ps of the period inside, so the top closes the path as long
as its own side stays within half the period, which the totals above leave
with margin. If the top's side grows past that (a station moved farther from
its partition, or a run that cannot be repeated), you raise the budget here
and close the partition again, rather than close the top against a partition
that was built for less.
