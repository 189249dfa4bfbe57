r28: equivalence of the final netlists
======================================

Each level's final netlist (``final.v``) is written by the final stage from
the database after the ECO stage and fill, without the tap and spacer cells.
It is the netlist that the hand-off takes, and the sign-off command reads the
same database as DEF. The sign-off command compares that design with the
RTL, but its comparison leaves the charge products to random cycles: 50 compare points of the partition (the queue and group
charges, bits 8:0, and the node and branch charges, bits 15:0) and 32 of the
top (``u_cpl_lookup.vcharge`` and ``pcharge``). The project's own proof
covered only the partition's netlist after global placement (``make
ci-equiv``). This run proves both final netlists equivalent to the RTL with
the equivalence checker, and gives ``make signoff`` the two proofs as its
last steps.

How it ran
----------

The final netlists are those of the main build, which equal release 1.0's
(MD5 ``e30b4606`` for the partition, ``c7fa87c1`` for the top), with the
synthesis stages and the partition's abstract beside them. All targets ran
in a build folder of their own from the commits of this run, with ``-o`` on
both final databases so that no layout stage could restart::

   make -o build/txs_part/final.odb -o build/txs_top/final.odb equiv-final
   make -s equiv-bad-cases

Every checker run used 4 threads and a budget of 900 s (1800 s in the bad
cases). The checker's own verdict lines are kept in the tools folder (see
the tools notes, Files).

First, the existing job was run on the partition's final netlist as it
stands, and a job for the top was written. Both whole proofs finish with the
products inside them: the partition in 17 s and the top in 7 s. A cut at the
products was therefore not needed for a pass. It is needed for a fault. One
AND2 of the branch charge's own logic turned into a NAND2 took the whole
proof 728 s to trace, at frame 772 behind the partition's initialization,
and the checker named ``init_done`` as the suspect, not the product. The same
change in the top's partition charge gave no answer within the 900 s budget,
also with the checker's setting that counts the two clocks in rounds.

Each product is now cut out of the netlist and proved on its own against the
charge function of the RTL's package, and the whole netlist is proved after
all products pass. ``flow/check/product_cut.py`` takes the cells between a
product register's D pins and the flops before it, and refuses any net that
enters the cone from a flop that ``flow/check/products.tsv`` does not list.
Each entering net is driven from the unit's input through an inverter, since
the kit's flops give QN. The units (``flow/check/charge_units.sv``) call
``charge_whole`` and ``charge_frac`` of the RTL's package. The top's partition
charge also picks its weight by bits 7:6 of the completion's tag, which its
unit restates from the completion lookup. Bits 15:9 of the queue and group
charges are tied low in the netlist by the cap, and their proofs hold all 16
bits.

At the top the partition is the cell of its SS abstract on both sides, so the
four instances are boxes compared at their pins, and the top's proof says
nothing of the partition's netlist, which has its own proof.

Results
-------

.. list-table::
   :header-rows: 1

   * - proof
     - netlist
     - result
     - time in the checker
   * - 4 partition products
     - partition final
     - equivalent, 16 of 16 points each
     - 0.7 to 0.9 s each
   * - whole partition
     - partition final
     - equivalent, 2,447 of 2,447 points, 11 memory boxes
     - 14.0 s
   * - 2 top products
     - top final
     - equivalent, 16 of 16 points each
     - 0.6 and 0.7 s
   * - whole top
     - top final
     - equivalent, 1,059 of 1,059 points, 4 partition and 2 register-file boxes
     - 6.1 s
   * - ``make equiv-final``
     - both
     - pass
     - 33 s wall for all eight proofs
   * - whole partition, run alone
     - branch charge AND2 ``_56329_`` inverted
     - not equivalent at ``cand_time[0]``, frame 772
     - 728 s
   * - whole top, run alone
     - partition charge AND2 ``_18187_`` inverted
     - no answer at the budget, twice
     - 892 s
   * - ``equiv_bad_product.sh part``
     - branch charge AND2 ``_56329_`` inverted
     - branch charge not equivalent, whole proof not run
     - 10 to 14 s wall
   * - ``equiv_bad_product.sh top``
     - partition charge AND2 ``_18187_`` inverted
     - partition charge not equivalent, whole proof not run
     - 4 to 6 s wall
   * - ``equiv_bad.sh``
     - 500th AND2 after global placement inverted
     - products equivalent, whole proof not equivalent at frame 514 and 516
     - 735 and 784 s

``make -s equiv-bad-cases`` passed 3 of 3 in 13 min 42 s. The lines of the
project's script for the final netlists read:

.. code-block:: text

   equiv: product u_pipe.s3_branch_charge of build/txs_part/final.v
   equiv: verdict EQUIVALENT, 16 of 16 compare points compared, 0 differences, 0.8 s in the checker
   equiv: verdict EQUIVALENT, 2447 of 2447 compare points compared, 0 differences, 14.0 s in the checker
   equiv: txs_part equivalent
   equiv: product u_cpl_lookup.pcharge of build/txs_top/final.v
   equiv: verdict EQUIVALENT, 16 of 16 compare points compared, 0 differences, 0.6 s in the checker
   equiv: verdict EQUIVALENT, 1059 of 1059 compare points compared, 0 differences, 6.1 s in the checker
   equiv: txs_top equivalent

and for the top's bad copy:

.. code-block:: text

   equiv_bad_product: AND2x2_ASAP7_75t_SL _18187_ at line 30688 turned into NAND2x2_ASAP7_75t_SL
   equiv: product u_cpl_lookup.vcharge of build/txs_top/equiv_bad_product/final_bad.v
   equiv: txs_charge_frac equivalent
   equiv: product u_cpl_lookup.pcharge of build/txs_top/equiv_bad_product/final_bad.v
   equiv: txs_charge_pick NOT equivalent
   equiv: a product of build/txs_top/equiv_bad_product/final_bad.v failed its proof, so the whole proof is not run
   equiv_bad_product: the changed product gate is rejected as it must be

The script passes a level only when the checker exits 0 and its report shows
every compare point compared, with none open, one-sided, broken or skipped.
A budget of 3 s on the top gave "no answer" and exit 2, a missing netlist
exit 4, and a report with open points made up by hand was refused. With the
new script ``make ci-equiv`` proved the netlist after global placement in
20 s and ``make part-equiv`` the placed netlist in 18 s, each with ``-o`` on
its database.

Open and unchecked
------------------

* ``make signoff`` itself was not run with the new steps, and the targets
  were not run in the main build. The sign-off command's own comparison still
  leaves the same points to random cycles, since it does not read the
  project's proofs.
* The top's proof counts both clocks, under which the checker does not
  judge glitches or the register port's crossings. The partition's proof
  takes an x of the RTL as any value, as before. Both leave registers free
  rather than paired one to one.
* A product proof holds for the register bits that the table binds to the
  charge function's inputs, and the top's partition charge for the weight
  select that its unit restates. A wrong binding or restatement makes a
  product proof fail, and the whole proof, which is run on every pass,
  covers those registers and the select without the table.
* A fault outside the products is still found only by the whole proof, which
  needed 728 to 784 s for the two faults tried, within the 900 s budget. At
  the top such a fault may end as no answer at the budget, which fails the
  step but names no difference.
* CI is left as it is. It builds the partition only through global
  placement, so it has no final netlist, and ``make ci-equiv`` still proves
  the netlist after global placement in about 30 s without the product
  proofs.
