r23: further draws of the DRC windows
=====================================

Each whole run checks a fifth of the die's windows (76 of 378 at the
partition, 333 of 1,665 at the top), drawn by the sign-off command.
``make drc-draws`` ran its DRC check four more times at each level, at
seeds 1 to 4, each with ``--only drc`` and a folder of its own, and
``flow/check/drc_draws.py`` counted the distinct windows over those draws
and the whole run of r22's first pass (commit 3356a81).

The partition's layout is the released one (DEF 1828461f). The top's draws
ran on its layout of commit 0b3635c (DEF c6adc128), the same as in r22's
first pass, which the released top changes only by the ECO's three slew
buffers and the nets it routed again.

.. code-block:: text

   draw                                     verdict   windows  markers
   build/signoff/txs_part (r22)             pass           76        0
   build/signoff-drc/txs_part-1             pass           76        0
   build/signoff-drc/txs_part-2             pass           76        0
   build/signoff-drc/txs_part-3             pass           76        0
   build/signoff-drc/txs_part-4             pass           76        0
   build/signoff/txs_top (r22, first pass)  pass          333        0
   build/signoff-drc/txs_top-1              pass          333        0
   build/signoff-drc/txs_top-2              pass          333        0
   build/signoff-drc/txs_top-3              pass          333        0
   build/signoff-drc/txs_top-4              pass          333        0
   txs_part: 204 distinct windows of 378 (54.0%), 0 judged markers
   txs_top: 962 distinct windows of 1665 (57.8%), 0 judged markers
   drc_draws: PASS

No draw found a judged marker, so nothing needed a fix. The draws overlap,
so five draws of a fifth each covered 54% and 58% of the windows, and the
rest are unchecked. A window is known by the boxes of all its clipped
layers; the first version of the count took two of the top's windows for
one and failed, which the script now reports as a miss rather than a pass.

Each top draw took about 30 to 50 minutes on the shared machine and each
partition draw about 10 to 20.
