r40: review of the pipeline's stage gating
==========================================

Commit e0218ca puts the data registers of each stage of ``part_pipe`` behind
a ``txs_clock_gate`` whose enable is the stage's valid operation, and forms
the register read data only for a valid read. A register that is not loaded
now holds its old value, or x after power-up, where it used to take the
previous stage's value in every cycle. The change is safe if no reader uses
a stage's data in a cycle where the stage's valid, or the write enable that
guards the reader, is low. This run works the cases through the RTL of
e0218ca by reading, and checks them with a four-state probe, the sign-off
benches, the reset simulation and the scan shift of a layout of this RTL.

Readers of the gated registers
------------------------------

Every reader of every gated group was traced in ``part_pipe``,
``txs_part``, ``part_nodes``, ``part_issue``, ``part_select`` and
``part_queue``. Each one is qualified by the valid of the stage that it
reads, either directly or through a write enable that contains it.

.. list-table::
   :header-rows: 1

   * - group
     - gate enable
     - readers
     - qualified by
   * - ``s1_op``
     - ``issue``
     - ``weight_read_node``, tag and group reads and their addresses,
       ``parents_in_flight``, the multiply stage
     - ``s1_valid`` (the tag and group read decode, the s2 gate)
   * - multiply stage (``s2_*``)
     - ``s1_valid``
     - ``read_node``, the row selection of ``pair_row`` and ``group_row``,
       the write stage
     - ``s2_valid`` (the s3 gate)
   * - write stage (``s3_*``)
     - ``s2_valid``
     - ``tag_*``, ``weight_*``, ``branch_*`` and ``update_*`` to the node
       entries, ``state_node``, the flag, group weight and group file writes,
       the pending tag write, the group search, ``access_data``
     - ``s3_valid`` through ``is_complete``, ``is_doorbell``, ``is_write``,
       ``is_access``, ``s4_load`` and the new term of ``access_data``
   * - group search (``s4_*``)
     - ``s4_load``
     - the group search into s5, ``search_source`` while ``f1_valid`` is low
     - ``s4_valid`` (the s5 and search gates)
   * - follow-on decision (``s5_*``)
     - ``s4_valid``
     - ``own_search``, ``follow``, the push word (and through the queue's
       bypass ``follow_bank`` and ``read_word``), the finish stage
     - ``s5_valid``, and ``follow_valid`` in ``part_issue``
   * - ``f1_*``, ``f2_*``
     - ``read_follow``, ``f1_valid``
     - the search source, the finish stage
     - ``f1_valid``, ``f2_valid``
   * - queue search (``search_*``)
     - ``f1_valid || s4_valid``
     - the queue search into the finish stage
     - ``done_load`` a cycle later, which is ``f2_valid`` or ``s5_valid``
   * - finish stage (``done_*``)
     - ``done_load``
     - ``finish_*`` and ``winner_*`` to the node entries, ``part_select``
     - ``done_valid`` through ``finish_state_write``, ``finish_mask_write``,
       ``finish_release`` and ``finish_winner``
   * - pending tag write
     - ``tag_store``
     - the tag macros' address and write word
     - ``tag_pending`` through ``tag_update``

Some readers see the held value with their enable low, and none of them
acts on it. ``part_select`` loads ``tag_node`` and ``tag_finish`` in every
cycle but uses them only with ``finish_written``. The group file's read
address is ``s1_op.node`` in every cycle but reads only with
``group_read``. The tag macros' address falls back to ``s1_row``, behind
``tag_enable``. In ``part_nodes`` every write and clock gate enable is an
AND of the write strobe with the node compare, so an x node number with
the strobe low gives 0.

Probe
-----

``tests/cases/pipe_gating_probe.sv`` is bound into every ``part_pipe`` and
``txs_part``. After each clock edge it forces to x, and releases, every
register of a gated group whose gate was closed at that edge, so the
register stays x until its next load. A reader that uses a held value then
carries an x to the checks, which look at every macro enable, address and
write word, every write strobe to the node entries with its node and data,
the follow-on queue's status and push word, ``cfg_ack`` and ``cfg_rdata``,
and the partition's strobes and valid candidates. The benches' scoreboards
judge the decisions as usual. ``late_word`` is not poisoned, because it is
held by design until its late read.

An ``if`` or a ``case`` on an x condition takes its else branch, so the x
can vanish there. The one place where this matters is ``access_data``, and
the register read tests therefore also run with ``+no_poison``, where the
held values stay in place and ``cfg_rdata`` must be 0 outside ``cfg_ack``.

.. code-block:: text

   $ bash tests/cases/pipe_gating_probe.sh
   pipe_probe: workload
     pipe_probe: txs_tb.dut.u_part0.u_pipe.u_gating_probe cases back_to_back 6135 from_idle 3254 late_take 7850
       no_follow_room 562 own_search 2326 queued_take 4501 tag_back_to_back 2688
     pipe_probe: txs_tb.dut.u_part0.u_pipe.u_gating_probe loads/holds s1 16158/39894 s2 16158/39894 ...
     pipe_probe: txs_tb.dut.u_part0.u_output_probe 0 errors, 40047 cycles without candidate credit
   pipe_probe: workload passed (BENCH PASS, no x reached a checked port)
   ...
   16 passed, 0 failed

The sixteen runs are the ten runs of the sign-off bench, ``+test=reg_reset``,
the partition's own bench (``tb/unit/part_tb.sv``, which drives ``rst`` and
the register port of the partition directly), and four of them again with
``+no_poison``. Under poison they held 1,006,165 partition cycles, in which
the stage registers loaded in 4.3% (f1, f2) to 10.2% (search) of the
cycles and were x for the rest.

The probe fails on a bad enable. In a scratch copy of ``rtl/``,
``tests/cases/pipe_gating_bad_search.patch`` gates the search with
``f1_valid`` alone, so a completion whose own group wins searches a stale
row. ``tests/cases/pipe_gating_bad_rdata.patch`` drops ``s3_valid`` from
``access_data``.

.. code-block:: text

   $ PIPE_PROBE_PATCH=tests/cases/pipe_gating_bad_search.patch bash tests/cases/pipe_gating_probe.sh "random +seed=1" unit
   pipe_probe: random +seed=1 failed (simulator exit 1, BENCH FAIL [random] cycle 871: control output unknown: ..., 160 probe errors, 8 of 8 probes reported)
     PIPE_PROBE ERROR txs_tb.dut.u_part1.u_pipe.u_gating_probe.flag at 421000: a node or branch write strobe is x
   pipe_probe: unit failed (simulator exit 1, BENCH FAIL, 40 probe errors, 2 of 2 probes reported)
   $ PIPE_PROBE_PATCH=tests/cases/pipe_gating_bad_rdata.patch bash tests/cases/pipe_gating_probe.sh registers "registers +no_poison" "unit +no_poison"
   pipe_probe: registers passed (BENCH PASS, no x reached a checked port)
   pipe_probe: registers +no_poison failed (simulator exit 0, BENCH PASS, 80 probe errors, 8 of 8 probes reported)
     PIPE_PROBE ERROR txs_tb.dut.u_part0.u_pipe.u_gating_probe.flag at 1450000: cfg_rdata is not 0 outside cfg_ack
   pipe_probe: unit +no_poison failed (simulator exit 0, BENCH PASS, 20 probe errors, 2 of 2 probes reported)

The top bench also catches the bad search without poison (a decision for a
queue that never had a doorbell at cycle 383). The bad read data passes
both benches, and under poison it passes the probe as well, for the reason
given above.

Cases
-----

.. list-table::
   :header-rows: 1

   * - case
     - how
     - result
   * - first operation after idle
     - reading, probe (27,081 issues with the pipeline empty)
     - every stage loads on the edge where its valid rises, from a stage
       loaded on the edge before, so no held value is read
   * - back-to-back operations, different nodes
     - reading, probe (28,860)
     - the enables stay high and every stage loads in every cycle
   * - back-to-back operations, same node
     - reading, probe (3, register reads)
     - the interlock keeps a second locking operation off a node until its
       release, so only reads follow each other on one node, which load
       like any other pair
   * - last operation before idle
     - reading, probe
     - the stages keep the last operation with their valids low, and every
       reader of it is gated (table above)
   * - follow-on read prompt, queued and late
     - reading, probe (18,841 queued takes, 32,517 late takes)
     - ``late_word`` was already gated, ``f1`` loads from it when
       ``late_valid``, and a queued entry comes from its own gated slot
   * - follow-on read and group search in the same cycle
     - reading, probe (never seen)
     - cannot happen. ``RES_SEARCH`` is reserved at ``AT_FOLLOW_SEARCH`` and
       ``AT_OWN_SEARCH`` for every follow-on read, completion and refresh,
       which keeps ``f2`` and ``s5`` apart and so ``f1`` and ``s4`` a cycle
       earlier. The search source's priority to ``f1`` is never used
   * - finish stage busy
     - reading, RTL assertion, probe
     - the same reservation gives the finish stage one search a cycle,
       and the search registers hold the one that it takes
   * - follow-on queue full
     - probe (1,570 cycles with ``follow_room`` low)
     - completions and refreshes wait in ``part_issue``, and the stages
       simply go idle
   * - candidate credit at zero
     - probe (185,927 cycles)
     - no effect on the pipeline, ``part_select`` only stops offering
   * - core reset in mid-traffic
     - reading, probe (``resets``, ``reg_reset``, unit bench)
     - the valids clear on the first reset edge and the data registers may
       load on it (4 issues and 3 write stages were seen in a reset's first
       cycle), and nothing reads them afterwards. The init walk owns every
       macro port for 256 cycles, and the first operation after it loads
       its stages as from idle
   * - register-port reset in mid-traffic, and across a register transfer
     - reading, probe (``resets``, ``reg_reset``)
     - the port reset never reaches a partition. The engine drains a
       partition access and takes ``cfg_rdata`` only with ``remote_ack`` in
       ``REMOTE``, so the change is not seen there
   * - power-up, four states
     - ``tests/reset_x/run.sh``, probe from power-up
     - ``RESET_X PASS``. The stage registers stay x until their first load
       and no x reached a checked port
   * - scan shift
     - RTL (every new gate has ``.scan_en(scan_en)``), scan shift of the
       final netlist
     - ``SCAN PASS``, all 13,743 flops on the four chains
   * - ``cfg_rdata`` outside ``cfg_ack``
     - reading, probe with ``+no_poison``, the bad read data patch
     - 0 in every checked cycle. ``top_return`` loads ``cfg_rdata`` only
       with the partition's ``cfg_ack``, and ``top_reg_engine`` only with
       ``remote_ack``, so the top sees no difference. Both benches pass with
       the old behaviour patched back in

Layout
------

``make part-final`` built a layout of e0218ca in the review's own build
folder, and its final report matches the stage-gating layout of r39. A
timing query on the final database, with extracted wires, reported the
setup and hold checks at each pipeline gate's enable pin.

.. code-block:: text

   setup WNS      40.1 ps at SS
   hold WNS       6.9 ps at FF, TNS 0.0 ps
   flops          13743
   clock gates    309
   hold buffers   10714 (867.0 um2, 8.8 % of the cell area, limit 10 %)

.. list-table::
   :header-rows: 1

   * - gate enable
     - setup slack at SS (ps)
     - hold slack at FF (ps)
   * - ``s1`` (``issue``)
     - +128.0
     - +125.6
   * - ``late`` (``follow_take && follow_late``, gated before)
     - +384.3
     - +138.4
   * - ``f1`` (``read_follow``)
     - +434.2
     - +125.0
   * - ``tag_pending`` (``tag_store``)
     - +476.4
     - +141.0
   * - the other seven
     - +570.3 to +776.6
     - +112.0 to +189.8

The ``issue`` path from ``part_issue`` is the only tight one, and it keeps
128 ps.

.. code-block:: text

   scan: chain 0 shifts through 3435 flops with an odd number of inversions
   scan: chain 1 shifts through 3436 flops with an even number of inversions
   scan: chain 2 shifts through 3436 flops with an even number of inversions
   scan: chain 3 shifts through 3436 flops with an even number of inversions
   SCAN PASS

Findings
--------

No reader of a gated register uses it while its valid is low, and no stale
or x value reached a write enable, a memory write or a partition output.
The smaller points are these:

* ``cfg_rdata`` is not 0 in every cycle outside ``cfg_ack``. It has no
  reset, so a read in the write stage as the partition's reset arrives
  loads its data on the first reset edge while ``cfg_ack`` is cleared. The
  data stays for one cycle inside the reset, and the top is in reset too
  and ignores it (by reading). The commit's statement holds once the reset
  has been asserted for two edges.
* r39 measured 67.219 mW for this RTL, and the Menkent-TXS design review
  (Power changes of release 2.0, P1) gives 70.76 to 67.22 mW. The partition's power goal is 67.2 mW, so the
  change alone misses it by 0.02 mW. The power was not measured here.
* The search registers also load for every refresh in the group search
  stage. A refresh never searches its own group, so that load is never
  read, and ``f1_valid || (s4_valid && s4_kind == OP_COMPLETE)`` would do.
  This is power, not a defect.
* The four-state reset simulation drives no traffic and checks only the
  top's control outputs, and the sign-off benches run in two states, so
  neither can see a held or x stage register being read. Only the probe
  covers that, and it is not in CI.
* The finish stage's heal (``finish_mask_write``, a group found without a
  queue) was never exercised. The coverage lists ``part_pipe.sv`` lines 948
  and 949 and ``part_nodes.sv`` line 235, and the probe counted none in
  sixteen runs. ``done_mask`` and ``done_group`` are loaded with the
  finish stage, so the path is checked by reading only.
* The mutants check's two survivors (3 and 96) each add a macro read for a
  register read (``tag_read_one`` and ``group_read``) whose data no stage
  takes, the same kind as survivor 100 of r32. They are not caused by the
  gating.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - result
   * - ``signoff run signoff/txs_part.toml --only lock,design,bench,coverage,mutants``
     - PARTIAL, the five checks passed: bench 13 of 13, lines 99.306%,
       branches 97.812%, mutants 96.667% (29 of 30) and control 95%
       (19 of 20)
   * - ``signoff run signoff/txs_top.toml --only lock,design,bench``
     - PARTIAL, the three checks passed: bench 14 of 14
   * - ``tests/reset_x/run.sh``, and with ``+no_reset``
     - ``RESET_X PASS``, and fails as it must without the resets
   * - ``tests/cases/pipe_gating_probe.sh``
     - 16 passed, 0 failed
   * - the probe with each bad patch
     - fails as shown above
   * - ``make part-final``, the final report and ``tests/scan_shift/run.sh part build/txs_part/final.v``
     - ``SCAN PASS``, and ``tests/scan_shift/bad_case.sh`` rejects a cut chain

Not run: the power check, the equivalence check of the final netlist,
gate-level simulation, the top's coverage and mutants, a top layout and the
whole sign-off. The probe runs each test at one seed and judges x only
where an ``if`` or a ``case`` does not hide it. No row was added to the run
index, because main's index has gained r39 since e0218ca and the row is
best added there.
