Partition, clock tree
=====================

The partition was floorplanned at 202.5 x 171.7 um of core, derived from
the top's 1.2:1 aspect, and carried through its own clock tree. The SRAM
clock pins were taken off before the tree was built and hung on the
register tree afterwards, and the tree wires were estimated on M5.

.. list-table::
   :header-rows: 1

   * - figure
     - after placement (r01 outline)
     - after the clock tree
   * - setup WNS / TNS at SS
     - +29.4 / 0 ps
     - +34.5 / 0 ps
   * - hold WNS at FF / SS
     - not run
     - +10.0 / +15.3 ps
   * - cells
     - 44,582
     - 55,264
   * - hold buffers
     - none
     - 7,010 (549.5 um2, 5.8% of cell area)
   * - SLVT share
     - 12.5%
     - 5.5%
   * - scan enable buffers
     - 2,449
     - 404
   * - clock insertion at SS
     - not built
     - 273.0 to 312.1 ps (SRAMs 283.0 to 307.2 ps)
   * - clock insertion at FF
     - not built
     - 162.0 to 195.4 ps

The scan enable now has the shift budget in the flow constraints, which
took its tree from 2,449 buffers to 404. The hold buffers sit mostly on the
scan hops between neighbouring flops and at the SRAM inputs, and stay under
the 10% limit.

Not run: detailed routing of the partition and its GDS, and sign-off.
