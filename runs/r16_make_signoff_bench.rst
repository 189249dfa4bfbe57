r16: make signoff with the new bench cases
==========================================

``make signoff SIGNOFF_FLAGS=--record`` ran again as one command on a fresh
clone, this time of commit 7da331b. That commit adds corner 9 of
``corner_cases``, the ``partitions`` run and the model's rung-bit rule for
doorbells under an offered node. The build folder and HOME were empty. It
took 51 minutes, with a peak of 11.3 GB.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 770 s
           note: survivor 3 (all): rtl/part_pipe.sv:945: ...
           note: survivor 96 (control): rtl/part_pipe.sv:948: ...
   SIGNOFF PASS txs_part: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   PASS  mutants      2 of 2 items passed, 1188 s
           note: survivor 0 (all): rtl/part_nodes.sv:128: u_part0.u_nodes.lift_pointer[5] inverted
           note: survivor 7 (all): rtl/part_lookahead_queue.sv:33: u_part1.u_update_queue.single stuck at 1
           note: survivor 100 (control): rtl/part_pipe.sv:951: ... in the logic of u_part3.u_pipe.tag_issue
   PASS  drc          3 of 3 items passed, 1733 s
   SIGNOFF PASS txs_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   signoff: every step ended without failure

The RTL and flow are those of r14, and both layouts came out with the same
DEF checksums, so the layout figures repeated and ``runs/signoff.csv`` did
not change. Only the bench's figures moved.

.. list-table::
   :header-rows: 1

   * - figure
     - r14
     - r16
   * - partition mutants, all / control
     - 29 of 30 / 18 of 20
     - 29 of 30 / 19 of 20
   * - top mutants, all / control
     - 26 of 30 / 17 of 20
     - 28 of 30 / 19 of 20
   * - bench simulation, top / partition check
     - 29.2 s / 24.5 s
     - 33.7 s / 24.6 s
   * - coverage, top lines / branches
     - 98.8% / 97.7%
     - 98.8% / 97.7%

The survivors left are the ones argued in the README: partition 3 and 96
and top 100 add reads whose data no stage takes, top 0 changes only the
order in which idle nodes are lifted, and top 7 changes only the order and
rate at which a partition applies queued updates. The DRC deck ran on a
fifth of each die's windows, as in every run.
