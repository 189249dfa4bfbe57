Sign-off report excerpts
========================

Short excerpts of the sign-off command's reports at the end of this pass,
with the commit that each ran on. Full reports stay in the build folder.

Partition, whole run
--------------------

Third whole run, on the files of commit f3c2340 (GDS placed from the DEF, 12-bit
register write data, assertions held off for the first edges), both modes
and every corner, 55 minutes on a loaded machine:

.. code-block:: text

   PASS  lock, size, structure (7 of 7), placement, design, bench (12 of 12), crossings,
         grid, macros, equiv, coverage, electrical, parasitics, corners, slack (36 of 36),
         lvs, rtl, routing, exceptions, constrained, clocks, sdc, gatesim (18 of 18), drc,
         power
   OPEN  mutants      fail all: 63.333 % (at least 85), 19 of 30 caught
                      fail control: 60 % (at least 70), 12 of 20 caught
   PASS  ir           2 of 2 items passed
   SIGNOFF OPEN txs_part (not signed off): 26 passed; open: mutants

The mutant figures are from the bench before the cases of commit 3e1ab60.

Top, whole run
--------------

Whole run on commit 0eaff2c (port buffers, M8 pairs every 10.8 um):

.. code-block:: text

   PASS  24 checks, among them slack (42 of 42), clocks (16 of 16), electrical, gatesim
         (18 of 18), equiv, rtl, crossings (9 of 9), structure, coverage, bench, power
   FAIL  lvs     gds/cells: u_part1 (txs_part) is not at its place in the GDS, ...
   FAIL  ir      drop/VSS: 2.1323 % (at most 1.5), 14.9 mV at u_part3
   FAIL  drc     ACTIVE.AUX.3: 11710, ACTIVE.FIN.EX.1: 32934, ... in the spine (x 219 to 223 um)
   FAIL  levels  txs_part: build/signoff/txs_part/report.json says FAIL
   OPEN  mutants all: 66.667 % (at least 85), 20 of 30 caught

Top, checks run again after the fixes
-------------------------------------

On commit f3c2340 (GDS merge places mirrored blocks from the DEF, M8 pairs
every 5.4 um), with ``--only``:

.. code-block:: text

   PASS  power   4 of 4 items passed
   PASS  ir      2 of 2 items passed    (VDD 1.09 %, VSS 0.45 %)
   PASS  lvs     7 of 7 items passed
   PASS  slack 42 of 42, clocks 16 of 16, electrical 13 of 13, parasitics, placement, routing
   FAIL  drc     3 of 4 items passed
           fail rule/M6.W.2: 2305 of 'Max. vertical width of M6 : 640nm' at (220.19, 270.00),
           (217.49, 272.70), (222.89, 272.70) and 2302 more; stock blocks have none
           note: the deck ran on 333 of the die's 1665 windows
   figures: setup_slack_ns=0.03864 hold_slack_ns=0.002013 cell_area_um2=3381.9

With the bench of commit 3e1ab60, ``--only mutants`` on the top gave 26 of
30 (86.7%, bar 85%) and 17 of 20 in control logic (bar 70%), with one more
proved equivalent.

With the same bench, ``--only mutants`` on the partition gave 20 of 30
(66.7%, bar 85%) and passed the control draw.

The top's DRC no longer finds the partitions out of place or any FIN or
ACTIVE error in the spine. What is left are the M6 landings of the stacked
vias from the spine's M5 straps to the 1.6 um M8 straps, which are as tall
as the M8 strap and break M6's 640 nm limit. They need via arrays no taller
than the rule (or narrower M8 straps in the spine); this was not done in
this pass.
