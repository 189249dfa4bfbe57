Partition, routed, with sign-off timing
=======================================

The partition was carried from the RTL of commit d3ddf6c through its clock
tree, global and detailed routing, fill, GDS and its views, and the routed
database was given to the sign-off command's timing checks
(``--only slack,electrical,clocks``).

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS / TNS at SS
     - hold WNS at FF / SS
     - cells (um2)
     - hold buffers
     - SLVT
     - overflow / markers
   * - placement
     - +48.7 / 0 ps
     - -8.5 / +9.2 ps
     - 48,006 (8,761)
     - 0
     - 4.3%
     - 0 (estimate)
   * - clock tree
     - +37.5 / 0 ps
     - +10.0 / +17.8 ps
     - 55,405 (9,487)
     - 6,971 (5.8%)
     - 6.2%
     - 0 (estimate)
   * - global route
     - +25.1 / 0 ps
     - +9.9 / +24.7 ps
     - 57,668 (9,705)
     - 9,086 (7.7%)
     - 11.4%
     - 0
   * - detailed route, extracted
     - +32.8 / 0 ps
     - +4.3 / +18.5 ps
     - 57,668 (9,705)
     - 9,086 (7.7%)
     - 11.4%
     - 0 markers

The sign-off command's own figures on the routed partition:

.. code-block:: text

   slack        36 of 36 items passed
   electrical   13 of 13 items passed
   clocks       10 of 10 items passed
   setup_slack_func_SS_ns 0.045965   hold_slack_func_FF_ns 0.00505
   clock_latency_ns 0.2638   clock_skew_ns 0.0424   port_skew_ns 0.0156
   SIGNOFF PARTIAL txs_part

Three fixes decided this run. The SRAM clock pins stay on the tree
builder's own tree: hung on the register tree after it was built they came
up to 69 ps late and spread the registers to 61 ps, while the builder puts
them 8 ps either side of the register mean. The SRAM row sits 3 um below
the core edge to leave a wire corridor for the clock, which otherwise
detoured and reached the macros 500 ps late. The register files and the
256x32 SRAM stand in one row 36 um below the SRAM row, because rows 12 um
or less below it overflowed at the channel mouths.

Global routing reaches zero overflow only with no track reserve on M2 to
M5; a 5% reserve on M2 left up to 13 edges one track short. The detailed
route with no markers is what shows that the routes fit.

Not run: the whole sign-off, IR drop, equivalence after repair, and the
top on these views.
