Top, first placement
====================

The top was placed twice on the same netlist: once around the partition
abstract of the first partition run (135.5 x 253.8 um) and once around the
planned 184 x 156 um outline.

.. list-table::
   :header-rows: 1

   * - partition outline
     - die
     - spine
     - setup WNS at SS
     - TNS
   * - 135.5 x 253.8 um
     - 296.9 x 530.3 um (0.56:1)
     - 11.7 um
     - -120.0 ps
     - -6,236 ps
   * - 184.0 x 156.1 um (planned)
     - 400.8 x 334.3 um (1.20:1)
     - 18.6 um
     - +97.7 ps
     - 0

On the tall die the worst path runs from ``u_tags.vtime[15]`` through the
root to ``u_dec_out.dec_data[18]``, arriving at 1,167 ps against 1,047 ps,
with about 450 ps of wire. The spine is so narrow that the register files
leave 1.2 um beside them, and the root is placed above them, far from the
output registers at the foot.

Fix: the partition outline follows the top's aspect (the partition record).
The planned outline shows the top closes with about 100 ps to spare once the
spine has its planned width. Utilization over the spine was 51.9% at the
floorplan and 60.0% after placement and repair.
