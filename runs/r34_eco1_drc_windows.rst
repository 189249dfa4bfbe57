r34: DRC windows changed by ECO 1
==================================

Functional ECO 1 replaces one gate of the register engine in the routed
top and reroutes seven nets (r35). The partition is not touched.
The sign-off DRC of the top checks a drawn fifth of the die's 1,665 windows
(45 by 37 windows of 9.789 by 9.997 um), so the ECO layout
(``build/txs_top_eco1/final.gds``) is checked under this rule: every window
that holds a changed shape must be in a draw on the ECO layout, and a
window keeps the result of a draw on the release layout only where its clip
is identical in both layouts. ``flow/check/drc_changed.py`` finds the
changed windows, checks that draws on the ECO layout take them, and finds
seeds whose draws do. The tool was first tested on the release top (GDS
e650a9ed), and the ECO's results follow at the end.

Comparing the layouts
---------------------

``drc_changed.py compare`` reads both GDS files of the top and compares
every layer, the partition's four placements included. Each layer's merged
geometry of the release layout is XORed with that of the ECO layout in
klayout's hierarchical mode, four layers at a time in four processes. Every
shape of either layout that overlaps the difference is a changed shape.
A clip keeps whole shapes, so the window list takes the changed shape's
full extent, and a long wire that changed at one end changes every window
it passes. Text origins are compared in the same way, and labels renamed in
place are found cell by cell. A window is changed when a changed shape
comes within the clip margin of it. The output is a JSON list of changed
and identical windows with the changed layers of each, and a map.

The margin was measured on the clips of seed 13, which are still on disk,
by selecting the release top's shapes within a trial margin of the clip's
window and comparing them with the clip's shapes.

.. list-table::
   :header-rows: 1

   * - clip
     - window
     - margin (um)
     - clip shapes not selected
     - selected drawing shapes not in the clip
   * - ``window0.gds``
     - (22,24)
     - 0.55 / 0.60 / 0.65
     - 2,410 / 31 / 31
     - 0 / 0 / 3,315
   * - ``window100.gds``
     - (23,36)
     - 0.55 / 0.60 / 0.65
     - 944 / 2 / 2
     - 0 / 0 / 992

The margin is therefore 0.6 um (``CLIP_MARGIN_UM``). The 31 and 2 shapes
that no margin selects are not in the top's GDS at those places (a
0.108 um wide cell 3.5 um west of window (22,24), and one shape each on
50/0 and 90/0 at the north edge). Note that the clips leave out the pin and
label layers (datatypes 251 and 2). The compare still covers them, so a
window where only a pin shape or label changed is listed as changed. Note
also that geometry is compared merged, so a shape added on top of an equal
shape of the same layer is not a change.

Coverage and seeds
------------------

``drc_changed.py cover`` reads each draw folder with the checks of
``drc_draws.py`` (report, window count, marker figure, every clip placed
on the grid, drc passed) and also requires the draw to name the ECO GDS's
SHA-256 among its inputs, to use the same grid and to have no judged
marker. It fails if any changed window is in no draw on the ECO layout.
Draws given after ``--earlier`` must name the release GDS, and the identical
windows that only they checked are listed as keeping a release result.

``drc_changed.py probe`` starts ``signoff run ... --only drc --seed S`` at
``nice -n 19``, two seeds at a time, and stops each draw once the deck has
started on its first clip. The deck starts only after the last clip is
written (at seed 13 the last clip and the first deck command were 24 ms
apart). The deck's runs start sessions of their own, so the probe stops
the draw's process group and every process under it by pid. It then places
the clips, writes ``windows.json``, deletes the clips (about 5 GB per top
draw) and picks seeds greedily until every changed window is drawn. A seed
that already has ``windows.json`` is not started again.

You run the steps on the ECO as follows.

.. list-table::
   :header-rows: 1

   * - command
     - does
   * - ``make eco1-drc-windows``
     - compares ``build/txs_top/final.gds`` with ``build/txs_top_eco1/final.gds``, then checks the
       ECO draws (``build/signoff/txs_top_eco1`` when its report has drc, and
       ``DRC_SEEDS_txs_top_eco1``) against the release draws, into
       ``build/signoff-drc/eco1_windows.txt``
   * - ``make eco1-drc-probe DRC_PROBE_SEEDS=1-8``
     - probes the seeds on ``signoff/txs_top_eco1.toml`` into ``build/signoff-drc-probe``
   * - ``make drc-draws DRC_LEVELS=txs_top_eco1 DRC_SEEDS_txs_top_eco1="..."``
     - runs the chosen draws to the end
   * - ``make eco1-drc-windows-case``
     - runs the bad layouts below

Bad layouts
-----------

``tests/cases/drc_changed_bad.py`` copies the release top, moves one M2
(20/0) shape by 0.1 um east, adds a 0.1 um box on M3 (30/0) at its centre,
and writes two draws on the copy, one without the changed windows and one
with them. Both edits stay 1.5 um inside their window. The first case
changes the top's own routing in window (22,24). The second changes a shape
of ``txs_part``, which must then show up in all four placements.
``flow/check/drc_changed_case.sh`` runs the compare and both coverage
checks on each.

.. code-block:: text

   case: moved the 20/0 shape of txs_part at (155.7,87.39;155.934,87.408) by 0.1 um east, in windows (16,9) (16,27) (28,9) (28,27)
   txs_top: 4 changed and 1661 identical windows of 1665, clip margin 0.6 um, 164 s
   case: partition compare listed exactly (16,9) (16,27) (28,9) (28,27)
   miss: changed window (16,9) is in no draw on the ECO layout
   miss: changed window (16,27) is in no draw on the ECO layout
   miss: changed window (28,9) is in no draw on the ECO layout
   miss: changed window (28,27) is in no draw on the ECO layout
   drc_changed: FAIL
   case: partition coverage rejected, as it should be
   6 passed, 0 failed

.. list-table::
   :header-rows: 1

   * - case
     - windows expected
     - compare lists
     - draw without them
     - draw with them
   * - top
     - (22,24)
     - (22,24), layers 20/0 and 30/0
     - FAIL, 1 miss
     - PASS
   * - partition
     - (16,9) (16,27) (28,9) (28,27)
     - the same four, layers 20/0 and 30/0
     - FAIL, 4 misses
     - PASS
   * - release against itself
     - none
     - none, 1,665 identical
     - not run
     - not run

A label renamed in the partition (50/2 ``VDD``) was found in the four
placements of its origin as well, in a run of the text step alone.

Results
-------

.. list-table::
   :header-rows: 1

   * - step
     - time
     - memory
   * - compare, release top against a copy
     - 142 to 170 s on 4 processes
     - 1 GB each
   * - probe of one release top draw, two at once with ``-j 2``
     - 11 to 13 min (seeds 1 to 4), of which 1.5 to 3 min place the clips
     - about 5 GB while cutting
   * - coverage
     - under a second with draws that have ``windows.json``
     - small

The probe was run on the release top with the window lists of both bad
layouts. Every seed drew window (22,24) of the first case, which lies on
the spine that nearly every draw takes (r30). The partition case is
harder, and seeds 1 to 4 leave two of its windows undrawn, so the probe
fails.

.. code-block:: text

    seed  windows  changed  changed windows drawn
       1      333        0
       2      333        1  (16,27)
       3      333        2  (16,27) (28,27)
       4      333        0
   seeds that draw every changed window: 3
   miss: 2 changed windows in none of the probed seeds: (16,9) (28,9)
   drc_changed: FAIL

Each stopped draw had started the deck on two to four clips, and no
process of it was left running.

Results on the ECO layout
-------------------------

The compare of the release top (GDS e650a9ed) with the ECO top (GDS
1f67dbe6) took 166 to 206 s and found 16 changed windows, all along the
rerouted nets: eight in the spine's column 23 from row 2 to row 9, and
eight east of it in columns 24 and 25, where one rerouted net runs on M6
and M7 over a partition. The changed layers are M2 to M7 and the vias V1
to V6 (GDS 20, 30, 40, 50, 60, 70 and 21, 25, 35, 45, 55, 65). No layer
below M2 changed, which agrees with r35's finding that the base layers are
unchanged.

The whole run's draw on the ECO layout (the release run r36) takes 12 of
the 16. The probe listed the windows of seeds 1 to 16 (two more were
stopped before their clips were written). Of those, only seed 11 took
(25,6) and only seed 13 took (25,5). Seed 4 adds (24,9) and (25,9). Seeds
4, 11 and 13 were run to the end with ``make drc-draws
DRC_LEVELS=txs_top_eco1``, 1 to 2.5 hours each at 2 to 3 cores beside the
release run.

.. code-block:: text

   seed 4:  txs_top_eco1: 333 distinct windows of 1665 (20.0%), 0 judged markers
   seed 11: txs_top_eco1: 333 distinct windows of 1665 (20.0%), 0 judged markers
   seed 13: txs_top_eco1: 333 distinct windows of 1665 (20.0%), 0 judged markers
   eco      /var/cache/release12-build/signoff/txs_top_eco1   333 windows,   12 changed
   eco      build/signoff-drc/txs_top_eco1-4               333 windows,    9 changed
   eco      build/signoff-drc/txs_top_eco1-11              333 windows,   11 changed
   eco      build/signoff-drc/txs_top_eco1-13              333 windows,   11 changed
   changed windows: 16, 16 drawn on the ECO layout, 0 not
   identical windows: 1649, 819 drawn on the ECO layout, 511 keep a release draw, 319 in no draw
   drc_changed: PASS

Every changed window is checked on the ECO layout, with no judged marker.
Of the 1,649 identical windows, 819 were checked on the ECO layout. Another
511 keep the result of a draw on the release layout (r26, r30), since their
clips are identical in both layouts, and ``runs/r34_eco1_windows.txt`` lists
them. The other 319 are in no draw on either layout. In all, 1,346 of the
ECO top's 1,665 windows are checked, against 1,300 on the release top.

What is open
------------

The 319 windows in no draw stay unchecked, as on the release top
(``signoff/pending``, row ``drc_coverage``). The compare counts pin and
label layers, which the clips leave out, so a window where only a label
changed would be listed as changed. None was here. The release draws that
``ECO1_DRC_EARLIER`` names are in the main build, so the coverage step
must be pointed at a build that holds them.
