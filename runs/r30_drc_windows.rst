r30: DRC windows on the release layouts
=======================================

A whole sign-off run checks a fifth of each die's 10 um windows, drawn by
the sign-off command, so release 1.0 was handed off with 204 of the
partition's 378 windows and 962 of the top's 1,665 checked, and the top's
further draws of r23 had run on the layout before the ECO added its three
slew buffers. This run draws more windows on the release layouts (partition
GDS 3bfff85a, top GDS e650a9ed), each draw with ``--only drc``, its own
``--seed`` and its own folder, and counts the distinct windows over them and
the whole run of r26.

Choosing the seeds
------------------

A draw cuts all its windows into clips before the deck runs, so its window
list is known a minute (partition) or ten minutes (top) after it starts.
``flow/check/drc_draws.py`` now places each clip on the command's window
grid (the die divided into ceil(W/10) by ceil(H/10) equal windows), taking
the window that leaves no shape, or the fewest, outside its 1 um margin;
a clip that fits two windows equally is a miss. On the r23 draws the new
count gives the same 204 and 962 windows as the old one. Draws were then
started for seeds 5 to 70 at the partition and 5 to 12 at the top, stopped
once their clips were written, and the seeds that added most unchecked
windows were run to the end.

The draw is not uniform. At the partition, the windows over the memories
(the row of large memories in the north half and the small ones at the
west edge) came up in 0.7% of the 60 listed draws on average, against
26% for the other windows, and after five draws each further
draw added 2 to 14 windows. At the top every window over the spine was in
nearly every draw, and the rest came up at random.

Results
-------

.. code-block:: text

   txs_part: 289 distinct windows of 378 (76.5%), 0 judged markers
   txs_top: 1300 distinct windows of 1665 (78.1%), 0 judged markers
   drc_draws: PASS

.. list-table::
   :header-rows: 1

   * - level
     - draws
     - windows checked
     - judged markers
     - time of one draw
   * - partition
     - r26 and seeds 1, 2, 3, 4, 6, 7, 10, 17, 19, 20, 25, 35, 38, 40, 41, 42, 43, 44, 47, 56, 68
     - 289 of 378 (76.5%), was 204
     - 0
     - 25 to 100 minutes at 1 to 2 cores, beside other runs
   * - top
     - r26 and seeds 6, 8, 9, 10, 11, 12, 13, 14
     - 1,300 of 1,665 (78.1%), was 333 on this layout
     - 0
     - 2.5 hours at 3 cores (seeds 6 and 8), 1 to 1.5 hours at 5 cores (9 to 14)

``runs/r30_drc_windows.txt`` holds the script's output with a map of each
level's windows (north up, ``#`` checked). ``make drc-draws`` repeats the
draws with these seeds and writes the windows left to
``build/signoff-drc/left.json``. No draw found a judged marker, so nothing
needed a fix.

What was not checked
--------------------

The partition's 89 unchecked windows all lie over its memories, which are
black boxes taken as their LEF pins, and at 0.7% a draw each would take
hundreds of draws. A top draw took 1 to 2.5 hours of 3 to 5 cores on the
shared machine, and the last two added 73 and 65 of the 503 windows then
left, so the remaining 365 top windows would take well over ten more
draws. Top draws at seeds 5 and 7, and the first starts of 10 and 11
at 2 cores, were stopped before they ended, to leave memory and cores to
the other runs, and count for nothing.
``signoff/pending`` gives both figures in the row ``drc_coverage``.
