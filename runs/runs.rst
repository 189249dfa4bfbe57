Runs
====

Each row is a run that decided something. Setup figures are at SS
(0.63 V, 100 C) with 5% OCV and 35 ps uncertainty, hold at FF unless the
row says otherwise, both from the flow's own timer, not from sign-off.
Area is standard-cell area without taps.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC markers
     - cell area (um2)
     - record
   * - r01
     - partition
     - placement
     - +29.4
     - 0
     - not run
     - 0
     - not routed
     - 8,196
     - ``r01_partition_first_placement.rst``
   * - r02a
     - top, 135 x 254 um partitions
     - placement
     - -120.0
     - -6,236
     - not run
     - not run
     - not routed
     - not recorded
     - ``r02_top_first_placement.rst``
   * - r02b
     - top, 184 x 156 um partitions
     - placement
     - +97.7
     - 0
     - not run
     - not run
     - not routed
     - not recorded
     - ``r02_top_first_placement.rst``
   * - r03
     - both
     - synthesis
     - not timed
     - not timed
     - not timed
     - not run
     - not routed
     - not recorded
     - ``r03_cell_count.rst``
   * - r04
     - top, early partition abstract
     - detailed route
     - +45.8
     - 0
     - +5.0
     - 0
     - 0
     - not recorded
     - ``r04_top_htree_route.rst``
   * - r05
     - partition, 202.5 x 171.7 um
     - clock tree
     - +34.5
     - 0
     - +10.0
     - 0 (estimate)
     - not routed
     - 9,470
     - ``r05_partition_clock_tree.rst``
   * - r06
     - partition, routed
     - detailed route, sign-off timing checks
     - +46.0 (sign-off)
     - 0
     - +5.05 (sign-off)
     - 0
     - 0
     - 9,705
     - ``r06_partition_routed.rst``
   * - r07
     - partition, taps fixed, whole sign-off
     - GDS, whole sign-off
     - +40.4 (flow); +49.4 (sign-off)
     - 0
     - +7.8 (flow); +7.6 (sign-off)
     - 0
     - 0
     - 9,636
     - ``r07_partition_first_signoff.rst``
   * - r08
     - top on the routed partition, flat
     - GDS, whole sign-off, flat timing
     - +60.6 (flow); +40.4 (flat)
     - 0
     - +7.0 (flow); +7.0 (flat)
     - 0
     - 0
     - not recorded
     - ``r08_top_on_routed_partition.rst``
   * - r09
     - both, fanout 4 trial
     - synthesis
     - not timed
     - not timed
     - not timed
     - not run
     - not routed
     - not recorded
     - ``r09_fanout_trial.rst``
   * - r10
     - both, sign-off excerpts
     - whole sign-off and re-runs
     - +49.4 / +38.6 (sign-off)
     - 0
     - +7.6 / +2.0 (sign-off)
     - 0
     - 0
     - 9,636 / 3,382
     - ``r10_signoff_excerpts.rst``
   * - r11
     - top, via stacks of seven rows
     - GDS, sign-off DRC, grid, power, IR and LVS
     - +50.5 (flow); +40.4 (flat)
     - 0
     - +3.6 (flow); +3.6 (flat)
     - 0
     - 0 (sign-off, 333 windows)
     - 3,394
     - ``r11_top_grid_vias.rst``
   * - r12
     - partition, mutant cases, whole sign-off
     - whole sign-off, SIGNOFF PASS
     - +49.4 (sign-off)
     - 0
     - +7.6 (sign-off)
     - 0
     - 0
     - 9,636
     - ``r12_partition_mutants_signoff.rst``
   * - r13
     - top, whole sign-off
     - whole sign-off, SIGNOFF PASS
     - +53.4 (sign-off)
     - 0
     - +4.9 (sign-off)
     - 0
     - 0 (333 windows)
     - 3,394
     - ``r13_top_whole_signoff.rst``
   * - r14
     - both, ``make signoff`` from a clean checkout
     - whole sign-off, SIGNOFF PASS at both levels
     - +49.4 / +53.4 (sign-off)
     - 0
     - +7.6 / +4.9 (sign-off)
     - 0
     - 0 / 0 (333 windows)
     - 9,636 / 3,394
     - ``r14_make_signoff_clean.rst``
   * - r15
     - partition, bench case for mutant 94
     - bench and mutant checks at both levels
     - not run
     - not run
     - not run
     - not run
     - not run
     - not recorded
     - ``r15_mutant_94.rst``
   * - r16
     - both, ``make signoff`` with the new bench cases
     - whole sign-off, SIGNOFF PASS at both levels
     - +49.4 / +53.4 (sign-off)
     - 0
     - +7.6 / +4.9 (sign-off)
     - 0
     - 0 / 0 (333 windows)
     - 9,636 / 3,394
     - ``r16_make_signoff_bench.rst``
   * - r17
     - both, bench: selection order after a wake, seed sweep
     - bench, sweep and mutant checks at both levels
     - not run
     - not run
     - not run
     - not run
     - not run
     - not recorded
     - ``r17_seed_sweep.rst``
   * - r18
     - both, branch-charge order and mutant survivors
     - bench and mutant checks at both levels, top coverage
     - not run
     - not run
     - not run
     - not run
     - not run
     - not recorded
     - ``r18_charge_order.rst``
   * - r19
     - both, faults of the design review's findings
     - sign-off faults check (bench runs only)
     - not run
     - not run
     - not run
     - not run
     - not run
     - not recorded
     - ``r19_review_faults.rst``
   * - r20
     - both, cell counts
     - synthesis with the hierarchy kept; counts of the placed, routed and final databases
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - not recorded
     - ``r20_size.rst``
   * - r21
     - top, ECO stage, scan chains by clock net, IR variants
     - route and ECO; flat checks; IR analysis of four variants
     - +64.0 (top, flow); +40.4 flat
     - 0
     - +14.8 (top, flow); +7.8 flat
     - 0
     - 0
     - 3,232 (top)
     - ``r21_eco_and_margins.rst``
   * - r22
     - both, whole sign-off after the closure work
     - whole sign-off at both levels with ``--record``, scan shift, reset test, own checks
     - +49.4 / +62.1 (sign-off)
     - 0
     - +7.6 / +14.2 (sign-off)
     - 0
     - 0 / 0
     - 9,636 / 3,232
     - ``r22_signoff_after_closure.rst``
   * - r23
     - both, further DRC draws
     - DRC at seeds 1 to 4 at each level
     - not run
     - not run
     - not run
     - not run
     - 0 / 0 (204 of 378, 962 of 1,665 windows)
     - not recorded
     - ``r23_drc_draws.rst``
   * - r24
     - both, bench: random seed 12 under the sign-off simulator
     - bench checks at both levels; random and corner_cases seed runs in both simulators
     - not run
     - not run
     - not run
     - not run
     - not run
     - not recorded
     - ``r24_seed_12.rst``
   * - r25
     - both, timing views against their netlists
     - hand-off readers on the views of 0ffaf32
     - not run
     - not run
     - not run
     - not run
     - not run
     - not recorded
     - ``r25_view_timing.rst``
   * - r26
     - both, release run of release 1.0
     - ``make signoff SIGNOFF_FLAGS=--release`` from a clean checkout of 0ffaf32: both levels to GDS, whole sign-off under the release bars, scan shift, reset test, own checks
     - +49.4 / +62.1 (sign-off)
     - 0
     - +7.6 / +14.2 (sign-off)
     - 0
     - 0 / 0
     - 9,636 / 3,232
     - ``r26_release.rst``
   * - r27
     - both, bench: run time, the restart race, the kept-tag test, one process for the ports
     - bench, coverage, gate simulation, faults and mutant checks at both levels; random and corner_cases seed sweeps in both simulators
     - not run
     - not run
     - not run
     - not run
     - not run
     - not recorded
     - ``r27_bench.rst``
   * - r28
     - both, equivalence of the final netlists
     - final netlists of release 1.0 proved equivalent to the RTL, each charge product on its own; bad product copies rejected
     - not run
     - not run
     - not run
     - not run
     - not run
     - not recorded
     - ``r28_final_equiv.rst``
   * - r29
     - both, timing views at the reset inputs and reg_req
     - views and hand-off readers on the release layouts, views written with the gate inputs timed one by one
     - not run
     - not run
     - not run
     - not run
     - not run
     - not recorded
     - ``r29_view_timing.rst``
   * - r30
     - both, DRC windows on the release layouts
     - DRC draws chosen from their listed windows, at 21 seeds (partition) and 8 (top)
     - not run
     - not run
     - not run
     - not run
     - 0 / 0 (289 of 378, 1,300 of 1,665 windows)
     - not recorded
     - ``r30_drc_windows.rst``
   * - r31
     - both, release run of release 1.1
     - ``make signoff SIGNOFF_FLAGS=--release`` on a clean checkout of 2b3774a, then ``make handoff``
     - +49.4 / +62.1 (sign-off)
     - 0
     - +7.6 / +14.2 (sign-off)
     - 0
     - 0 / 0
     - 9,636 / 3,232
     - ``r31_release.rst``
   * - r32
     - top after ECO 1, bench: register requests after a reset
     - the reg_reset test on the frozen RTL and on the ECO copy, also with jittered synchronizers; lock, design, bench, coverage, mutant and faults checks of the ECO copy
     - not run
     - not run
     - not run
     - not run
     - not run
     - not recorded
     - ``r32_reg_reset_test.rst``
   * - r33
     - top, review of ECO 1's RTL
     - register port probe in the simulator on the frozen RTL and on ECO 1
     - not run
     - not run
     - not run
     - not run
     - not run
     - not recorded
     - ``r33_eco1_review.rst``
   * - r34
     - top after ECO 1, DRC windows
     - compare of the release and ECO GDS on the DRC window grid, coverage of the changed windows by draws on the ECO layout
     - not run
     - not run
     - not run
     - not run
     - 0 judged markers
     - not recorded
     - ``r34_eco1_drc_windows.rst``
   * - r35
     - top, ECO 1 layout
     - ``make eco1`` on the release database, then a whole sign-off of the ECO configuration and the project's steps
     - +62.1 (sign-off)
     - 0
     - +14.2 (sign-off)
     - 0
     - 0 / 0
     - 3,232
     - ``r35_eco1_layout.rst``
   * - r36
     - both and ECO 1, release run of release 1.2
     - ``make signoff SIGNOFF_FLAGS=--release`` on a clean checkout of 2b1fabd, then ``make handoff``
     - +49.4 / +62.1 (sign-off)
     - 0
     - +7.6 / +14.2 (sign-off)
     - 0
     - 0 / 0
     - 9,636 / 3,232
     - ``r36_release.rst``
   * - r37
     - both and ECO 1, release 1.2 rebuilt from its tag
     - a clean clone of ``v1.2`` built through GDS in a build folder of its own; GDS equal to r36's
     - not run
     - not run
     - not run
     - not run
     - not run
     - not recorded
     - ``r37_release12_rebuild.rst``
   * - r38
     - both, power breakdown of release 1.2
     - ``make power-breakdown`` on r36's sign-off output, with a plan of fixes
     - not run
     - not run
     - not run
     - not run
     - not run
     - not recorded
     - ``r38_power_breakdown.rst``
   * - r39
     - partition, pipeline stage gating and scan order
     - routed with the release flow; sign-off power check alone (67.22 mW), then chains kept by clock gate
     - +35.0
     - 0
     - +6.9
     - 0
     - 0 / 0
     - 9,211
     - ``r39_pipeline_gating.rst``
   * - r40
     - partition, review of the pipeline's stage gating
     - cases worked through the RTL, a four-state probe of every gated register, both benches, the reset simulation and scan shift
     - +40.1
     - 0
     - +6.9
     - 0
     - 0 / 0
     - not recorded
     - ``r40_pipe_gating_review.rst``
   * - r41
     - partition, gating of the node, selection and port registers
     - routed on commit 29ff99c without the pipeline's gating; sign-off power, slack and clocks (68.17 mW)
     - +43.0 (sign-off)
     - 0
     - +5.2 (sign-off)
     - 0
     - not recorded
     - not recorded
     - ``r41_select_nodes_gating.rst``
   * - r42
     - both, all gating changes and the top's ECO
     - the partition routed with P1 to P5 and its sign-off power alone (64.69 mW); the top rebuilt, its ECO aimed at its floor
     - +31.5 / +50.6
     - 0
     - +8.5 / +14.0
     - 0
     - 0 / 0
     - 9,349 / 3,177
     - ``r42_merged_gating.rst``
   * - r43
     - partition, review of the select, node and input-register gating
     - cases worked through the RTL, the probe extended to every new gate, both benches and the reset simulation; no layout
     - not run
     - not run
     - not run
     - not run
     - not run
     - not recorded
     - ``r43_gating_review.rst``
   * - r44
     - both, release run of release 2.0
     - ``make signoff SIGNOFF_FLAGS=--release`` on a clean checkout of 2ddb533, then ``make handoff``
     - +38.8 / +58.4 (sign-off)
     - 0
     - +8.5 / +13.9 (sign-off)
     - 0
     - 0 / 0
     - 9,349 / 3,177
     - ``r44_release.rst``
   * - r45
     - both, mends of the five port defects
     - both levels laid out again; the top's global route keeps signals out of the H-tree's gcells; two record runs of the sign-off command
     - +28.6 / +42.9 (flow, route)
     - 0
     - +9.2 / +10.3
     - 0
     - 0 / 0
     - 9,404 / 3,282
     - ``r45_port_defects.rst``
   * - r46
     - top, the DMA's latency budget and the doorbell bound
     - bench workload at fixed DMA latencies, and the doorbell latency probe; no layout
     - not run
     - not run
     - not run
     - not run
     - not run
     - not recorded
     - ``r46_dma_doorbell_budgets.rst``
   * - r47
     - both, review of the port mends
     - cases worked through the RTL with four probes and the bench at further seeds; no layout
     - not run
     - not run
     - not run
     - not run
     - not run
     - not recorded
     - ``r47_port_review.rst``
   * - r48
     - both, release run of release 2.1
     - ``make signoff SIGNOFF_FLAGS=--release`` on a clean checkout of 472ecc8, then ``make handoff``
     - +38.1 / +50.9 (sign-off)
     - 0
     - +9.0 / +9.8 (sign-off)
     - 0
     - 0 / 0
     - 9,404 / 3,282
     - ``r48_release.rst``
   * - r49
     - both, the port defects of release 2.1, their mends and the new layout
     - GDS at both levels, then record runs of the sign-off command
     - +46.4 / +48.5 (sign-off)
     - 0
     - +6.5 / +10.1 (sign-off)
     - 0
     - 0 / 0
     - 9,449 / 3,308
     - ``r49_port_defects_21.rst``
   * - r50
     - both, release run of release 2.2
     - ``make signoff SIGNOFF_FLAGS=--release`` on a clean checkout of 2c210f1, then ``make handoff``
     - +46.4 / +48.5 (sign-off)
     - 0
     - +6.5 / +10.1 (sign-off)
     - 0
     - 0 / 0
     - 9,449 / 3,308
     - ``r50_release.rst``
   * - r51
     - both, the pair hang of release 2.2, its mend, the scan enable budget and the new layout
     - GDS at both levels, then record runs of the sign-off command
     - +41.6 / +64.3 (sign-off)
     - 0
     - +6.8 / +13.1 (sign-off)
     - 0
     - 0 / 0
     - 9,463 / 3,387
     - ``r51_pair_hang_22.rst``
   * - r52
     - both, release run of release 2.3
     - ``make signoff SIGNOFF_FLAGS=--release`` on a clean checkout, the top again after its grid change, then ``make handoff``
     - +41.6 / +64.3 (sign-off)
     - 0
     - +6.8 / +13.1 (sign-off)
     - 0
     - 0 / 0
     - 9,463 / 3,387
     - ``r52_release.rst``
