r35: ECO 1 on the routed top
============================

ECO 1 fixes the register port's lock-up after a port reset (design review,
E1) in the routed top of release 1.1. The RTL patch (``eco/eco1_rtl.patch``)
deletes one line: an abort no longer clears the register engine's
``armed`` flag. The frozen design is rebuilt as it was, byte for byte, and
the ECO is a scripted stage on its routed database, ``flow/top/eco1.tcl``,
which ``make eco1`` runs after the frozen flow. The partition is not
touched.

The patch
---------

Synthesis of the patched RTL with the frozen top's script and settings
restructures the netlist far beyond the change: 2,311 endpoints have cones
of another structure. ``flow/eco/patch.py`` therefore compares logic, not
structure. It simulates the routed netlist (``build/txs_top/final.v``) and
the patched netlist on the same 8,192 random words at every register,
macro output and input port, and lists the endpoints whose value differs.
Only one does:

.. code-block:: text

   patch: 21177 cells routed, 14646 synthesized from the patched RTL
   patch: changed endpoint \u_reg_engine.armed$_SDFFE_PP1P_/D
   patch: new cell eco1_0 AO331x1_ASAP7_75t_L (synthesized as _25064_)
   patch: 1 changed endpoints, 1 new cells, written to build/txs_top_eco1/patch.txt

The script copies the changed endpoint's cone from the patched netlist down
to nets whose function the routed netlist already has, which here is one
AO331 gate on five existing nets. A random match is only a candidate: the
final netlist's proof against the patched RTL decides (below).

The layout stage
----------------

``flow/top/eco1.tcl`` reads the release database (``build/txs_top/final.odb``),
takes the fill out and then:

* joins the new gate at the first buffer of the old path, so the hold
  buffer in front of ``armed`` (``hold8396``) keeps its delay;
* sweeps the logic that nothing reads any more, here the one gate that the
  patch replaces (``_25107_``, also an AO331);
* takes each input from the nets with the same function, preferring the
  ones the old gate read, else the copy whose driver is nearest;
* places the new gate in the removed gate's site, with every other cell
  locked, and fills the rows again;
* routes the touched nets with every other net held as fixed special
  wiring, then gives those nets their own wires back.

The whole stage takes about 15 s. The design has no spare cells, so this
is not a metal-only change: a gate is removed and another is added. The
new gate is the same cell as the removed one, in the same site and
orientation, so the base layers happen to be unchanged. A side run of the
sign-off's ``frozen`` check with ``keep = ["base_layers"]`` found
0 changes. The GDS comparison of r34 finds changes on M2 to M7 and V1 to V6
(GDS layers 20, 30, 40, 50, 60, 70 and 21, 25, 35, 45, 55, 65), in 16 of
the top's 1,665 DRC windows. M1 and every layer below it are unchanged.

Two trials failed before this run:

* With the router left free, it ripped up and rerouted 111 neighbouring
  nets, a clock net below the H-tree among them (``clknet_0__04650_``), so
  ``nets_rerouted`` was 119 against its goal of 12. Holding every
  untouched net as special wiring during the route fixed this.
* The first source choice took the first net of each function, which for
  the gate's reset input was a weak inverter's output far from the gate.
  The rerouted net detoured, and the flow's setup slack fell to -73.9 ps
  (``u_control.rst`` to ``u_control.epoch[7]``, 243.8 ps in that
  inverter). The source rule above restored +50.4 ps.

.. code-block:: text

   eco1: hold8396/A moves from _14668_ to eco1_0_Y
   eco1: removing _25107_ (AO331x1_ASAP7_75t_L)
   eco1: eco1_0 placed at 226.746 28.620
   eco1: 22047 routed nets held while the touched nets are routed
   router markers 0
   antennas       0
   endpoint u_reg_engine.armed$_SDFFE_PP1P_/D max SS slack 809.9 ps
   endpoint u_reg_engine.armed$_SDFFE_PP1P_/D min FF slack 49.7 ps
   added     1
   removed   1
   moved     0
   rerouted  6

Sign-off configuration
----------------------

``signoff/txs_top_eco1.toml`` includes the locked limits
``signoff/txs_top_eco1.limits.toml`` (the top's). Its ``[frozen]`` table
starts from the release DEF and keeps ports, pins, pin order, outline,
clock tree and placement. Only ``_25107_`` is excepted, with its reason.
The goals were set from the patch's size before the layout run: one gate
on five input nets, in the place of one gate on five.

.. code-block:: text

   PASS  frozen       7 of 7 items passed
           pass ports: 0 changes
           pass pins: 0 changes
           pass pin_order: 0 changes
           pass outline: 0 changes
           pass clock_tree: 0 changes
           pass placement: 0 changes
   PASS  goals        6 of 6 items passed
           pass cells_added: 1 (at most 3)
           pass cells_removed: 1 (at most 3)
           pass cells_moved: 0 (at most 0)
           pass nets_rerouted: 7 (at most 12)

The sign-off counts 7 rerouted nets where the stage reports 6, since it
also counts the removed gate's output net.

A whole run of the ECO configuration, before the bench patch was merged
(``build/so-eco1-full``), passed 30 checks. The faults check failed
because the bench had no ``reg_reset`` run yet, and record failed because
``runs/signoff.csv`` had no row for this configuration yet. Against the
release top (r31):

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (r31)
     - ECO 1
   * - setup slack, func SS
     - +62.118 ps
     - +62.119 ps
   * - hold slack, func FF
     - +14.15 ps
     - +14.15 ps
   * - clock latency / skew, SS
     - 381.63 / 47.10 ps
     - 381.65 / 47.06 ps
   * - IR drop, worst rail
     - 1.450%
     - 1.450%
   * - power, workload at TT
     - 299.793 mW
     - 299.793 mW
   * - cells placed (with fill excluded)
     - 21,171
     - 21,171
   * - wire length
     - 362,590 um
     - 362,551 um
   * - DRC judged markers in the default draw
     - 0
     - 0 (stock markers 137,425 against 137,421)

The project's own steps on the ECO top all passed:

* ``make eco1-equiv-final``: the final netlist is equivalent to the patched
  RTL (1,059 of 1,059 compare points, each charge product first).
* ``tests/cases/equiv_bad_eco1.sh``: the same netlist against the frozen
  RTL is found not equivalent in 39 s. The first difference is a register
  access that only the ECO serves, seen at ``u_part1.cfg_valid`` in frame
  556.
* ``make eco1-scan``: every chain of the ECO netlist shifts, 20 chains.
  No flop was added.
* ``make eco1-reset``: the four-state reset simulation of the patched RTL
  passes.
* ``make eco1-checks``: SLVT share, hold-buffer area, utilization, and flat
  timing at SS and FF with the clock at SS, TT and FF all pass on the ECO
  top with the four partitions.

What was not checked here
-------------------------

The DRC of the 16 changed windows is taken up in r34. Twelve of them lie in
the default draw and four need further seeds. The partition was not touched. Its GDS, abstract
LEF and Liberty views in this build were compared with those of the release
run r31 and are equal byte for byte.
