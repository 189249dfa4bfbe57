r20: cell counts of both levels, and the partition by unit
==========================================================

The specification's Sizes table read "not measured yet", and its planned
120,000 cells (26,000 a partition, 16,000 for the top's own logic) was the
first estimate. This run counted both levels of a complete ``make signoff``
build at synthesis, placement and routing, and broke the partition down by
unit, so that the measured counts could become the plan.

What was measured
-----------------

``make size`` (``flow/check/size.mk``) was run at commit ad2d3ff with
``PART`` and ``TOP`` pointing at a complete build of both levels, whose
stamps match the 67 sources of this checkout that they list (the RTL is that
of commit 8e14a4f). It reads each level's synthesis netlist and its placed,
routed and final databases, and writes ``runs/sizes.rst``. A count takes
every standard cell (logic, registers, clock gates, tie cells, buffers and
inverters, the clock tree and the hold buffers) and leaves out macros,
partition instances, tap cells and fillers. The routed count is read from
the final database with its fillers left out, and the routed database, which
has no fill, gives the same count at both levels.

For the breakdown, synthesis was run twice more on the partition and once on
the top with every module kept and the flow's settings otherwise
(``tools/synth_hier.tcl``): once optimised across the module borders, with
each cell then put back into a module, and once built module by module. The
charge products sit inside the pipeline module, so they are counted as the
logic that feeds only the 64 charge registers.

.. code-block:: text

   size: txs_part synthesis: 43225 cells, 13743 registers, 11 macros
   size: txs_part place: 48150 cells, 2829 taps and 0 fillers left out
   size: txs_part final: 57030 cells, 2829 taps and 395349 fillers left out
   size: txs_top synthesis: 14664 cells, 4132 registers, 2 macros
   size: txs_top final: 23165 cells, 2732 taps and 75630 fillers left out
   size: part_borders: 50944 cells, 13743 registers
   size: part_across: 43225 cells, 13743 registers

Results
-------

.. list-table::
   :header-rows: 1

   * - level
     - first estimate
     - synthesis
     - placement
     - routing
   * - ``txs_part`` (each)
     - 26,000
     - 43,225
     - 48,150
     - 57,030
   * - ``txs_top`` (own logic)
     - 16,000
     - 14,664
     - 17,293
     - 23,165
   * - total (4 partitions and the top)
     - 120,000
     - 187,564
     - 209,893
     - 251,285

The sign-off command's report of the same build gives the same synthesis
counts (43,225 and 14,664) and routed counts (57,030 and 23,165). From
synthesis to routing the partition gains 8,686 hold buffers, 817 clock tree
cells and 5,452 port and repair buffers, resized copies and tie cells, and
1,150 synthesized cells are removed or renamed. The top gains 3,938, 408 and
4,636, and loses 481.

.. list-table::
   :header-rows: 1

   * - partition unit
     - across the borders
     - registers
     - module by module
   * - node entries
     - 15,891
     - 9,126
     - 23,783
   * - levels A and B
     - 8,029
     - 1,003
     - 10,266
   * - charge multipliers (4)
     - 1,363
     - 0
     - 1,437
   * - queues
     - 1,038
     - 621
     - 1,664
   * - pipeline control
     - 682
     - 69
     - 1,121
   * - rest of the pipeline
     - 12,376
     - 2,795
     - 12,307
   * - port registers and shared logic
     - 3,846
     - 129
     - 366
   * - total
     - 43,225
     - 13,743
     - 50,944

The run across the borders gives the flat count, but it folds the searches
into the modules around them and leaves the logic that it shared between
modules at the partition's own level, 3,846 cells where the run module by
module has 366 there (the port registers and the register access hold).
The run module by module places every cell in the module of its source but
comes to 17.9% more, mostly inverters: 12,599 against 6,189 in the flat
netlist, because every register bit that leaves its module needs one (the
flops that synthesis may use give only the inverted output). In the node
entries alone that adds 4,853 inverters on the entry views that level A
reads. ``runs/sizes.rst`` splits the node entries and levels A and B further.

Cause
-----

The top's own logic is 8% under its first estimate, so the difference lies
in the partitions, each 66% over. The first estimate had no split by unit,
so the breakdown cannot show which unit it under-counted, only where the
cells go. The node entries and levels A and B make up 55% of the partition,
and both follow from the specification:

* The node entries hold 64 nodes of 136 flop bits and 8 branches of 52,
  9,126 registers with the lift pointer. Every node compares its wake time
  and path time with V each cycle and has four clock gates with their write
  decode, and the pipeline reads any node through 64-way multiplexers
  (2,537 cells module by module). The one-outstanding rule and the required
  666.6 decisions a kilocycle need at least 214 nodes, which the 256 of
  fanout 8 give and the 64 of fanout 4 do not.
* Levels A and B keep 448 pairwise order bits (finish tag and path time for
  every pair of the 8 nodes of each branch), written from 16 sibling compares
  of 16 bits (3,375 cells module by module), so that the eight level-A
  searches need no compares of their own.
* The four charge products (16-bit bytes times a 12-bit inverse weight) take
  1,363 cells, 3% of the partition.

The registers alone are 13,743, more than half of the first estimate.
Fanout 4 (r09) would shrink the node entries but breaks the throughput, the
latency bound and the macro count, so fanout 8 stays and the measured counts
become the plan (specification, Sizes). The two rows of ``signoff/pending``
that carried the miss, ``cells_limit`` and ``node_fanout``, are removed.

Checks, and what was not checked
--------------------------------

* ``make size-cases`` runs the count on three bad inputs, a listing cut
  before its closing counts, a cell type without a Liberty view and a build
  whose stamp lists another ``part_nodes.sv``, and each is rejected with its
  reason (3 passed, 0 failed).
* The synthesis runs with the hierarchy kept, repeated from an empty output
  folder, gave the same counts.
* OpenROAD 26Q2 cannot read the build's databases (schema 0.139 against its
  0.129), so the listings ran in the place-and-route tool with OpenROAD's
  commands.
* No stamp lists the top's final database, because the top's flow has no
  stage after it. Its count equals that of the top's routed database, which
  a stamp confirms.
* A layout cell counts as from synthesis by its name, so a synthesized cell
  that the repair renamed counts as added. The split by unit rests on the
  two hierarchical runs, neither of which is the flat netlist cell for cell,
  and no figure is scaled to the flat count.
* The RTL, the flow and the bench were not changed, and nothing was
  simulated or signed off in this run.
