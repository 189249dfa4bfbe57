r37: release 1.2 rebuilt from its tag
=====================================

Release 2.0 merges ECO 1 into the RTL and takes the ECO's flow out of the
main line, so release 1.2 has to stay buildable from its tag. The tag
``v1.2`` (commit 2b1fabd) was cloned afresh into a checkout of its own,
with an empty build folder of its own and an empty HOME, and built through
GDS at four threads (the thread count of every release run):

.. code-block:: text

   git clone <repository> txs-1.2 && cd txs-1.2 && git checkout v1.2
   make part-gds
   make views && make gds-top && make eco1-gds

A first try with ``make part-gds eco1-gds`` in one call stopped at the
ECO's synthesis, because the ECO's make file reads the top's provisional
partition views, which only the top's own make call writes. The order
above is the one that ``make signoff`` uses.

The GDS files equal those of the release run r36 to the byte:

.. list-table::
   :header-rows: 1

   * - Layout
     - SHA-256 (r36)
     - SHA-256 (rebuilt)
   * - partition
     - 3bfff85a2d0e8b8b
     - 3bfff85a2d0e8b8b
   * - frozen top
     - e650a9ededed3e0b
     - e650a9ededed3e0b
   * - ECO top (release 1.2)
     - 1f67dbe6ebb06dc5
     - 1f67dbe6ebb06dc5

The build took 2 minutes for the partition and 3 minutes for the rest.
Sign-off was not run on the rebuild, since the layouts are r36's.
