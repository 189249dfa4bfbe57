Menkent-TXS design review
=========================

The plan of Menkent-TXS was reviewed before design work by reviewers who had
no part in it. They worked concrete cases through the plan and reported each
fault they could show with its failing case. Findings R1 to R11 come from
that review of the plan, and S1 to S6 from a second review of the revised
selection, charge and restart rules. E1 was found after release 1.1 by a
probe of the testbench (run r27). Release 1.2 fixed it with a functional
ECO of the routed top, and the RTL now holds the fix. The design has been
changed for every finding, and the table gives the fix as it now stands in
the specification and the run that covers it.

Runs of the top-level testbench are named by their plusarg (for example
``+test=review``). The floorplan check runs in CI on the placed partition
and top. The placement runs are those of the layout flow at the slow corner.

Every high finding whose fix lies in the RTL also has a fault, a patch under
``tests/faults/`` that puts the failing case back into the RTL. The sign-off
command's faults check plants each patch in a copy of the project and
expects the named bench run to fail, and "covered by" gives the run that
failed when the patch was simulated by hand (run r19). R7's fault is one of
timing, so the check builds the patched top again and expects its slack
check to fail. A fault that no run catches is a weakness of the bench, and
it stands in the sign-off pending list until a run catches it.

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 30 20 8

   * - finding
     - failing case
     - severity
     - fix in the design
     - covered by
     - result
   * - R1
     - One ready node under a branch. Level A chooses the node in one cycle,
       and because the branch's tags do not change, level B picks the branch
       in each of the next three cycles, so three decisions leave with the
       same tag.
     - high
     - The node that level B picks becomes offered in the same cycle, and
       level A's choice for its branch is masked in the next cycle
       (specification, Selection).
     - ``+test=review``: an assertion that no tag issues while offered or
       outstanding, and a run with one backlogged queue that expects exactly
       one decision per completion.

       Fault ``tests/faults/r1_offered_late.patch`` (the node turns offered a
       cycle late, from the output register, and its branch is not masked)
       fails ``+test=review`` in its first case. A node gets two decisions
       with one tag, and the top's assertion of one outstanding decision per
       node fails.
     - passes (commit c7163c5); fault caught (run r19)
   * - R2
     - A doorbell is lost against a completion. A doorbell finds the flag of
       queue q set and an empty completion for q then clears it, in either
       order or while the completion waits in the completion file. A
       completion's write of a flags row, based on an older read, clears the
       flag that a doorbell has just set for a sibling. A doorbell to an idle
       group arrives while the node is searched from an older read, and the
       node goes idle with work below it.
     - high
     - The rung bit of each node keeps the flag when an empty completion
       meets a doorbell. The partition pipeline holds an operation while an
       earlier one on the same node or SRAM row lies between its read and its
       write (specification, Completion path, and interface, Meeting
       requests).
     - ``+test=review``: a doorbell against an empty completion at offsets
       of -20 to +20 cycles, on the same queue and on a sibling, with the
       pipeline idle and with a burst waiting in the completion file. Every
       rung queue must be served.

       Fault ``tests/faults/r2_rung_ignored.patch`` (an empty completion
       clears the flag whatever the rung bit says) fails ``+test=review`` at
       offset -20, where the rung queue is not served within 200 cycles.
       Fault ``tests/faults/r2_doorbell_unheld.patch`` (a doorbell is not
       held behind an operation on its node) fails it at offset 0 in the same
       way, and the partition's interlock assertion fails too.
     - passes (commit c7163c5); both faults caught (run r19)
   * - R3
     - V stalls. After init one queue is backlogged. Its first completion
       puts its finish tag well ahead of V, the restart makes that the start
       tag, nothing is eligible, and without a decision there is no
       completion to move V.
     - high
     - The root raises V when no head is eligible and some head is waiting
       (specification, Selection), in the form that S1 and S3 give it.
     - ``+test=review``: this case expects the second decision, and an
       assertion checks that a backlogged scheduler with ``dec_ready`` high
       issues a decision.

       Fault ``tests/faults/r3_no_raise.patch`` (the root issues only
       eligible heads) fails ``+test=review``. The run stalls already in its
       R1 case, which has the same single backlogged queue, and the watchdog
       ends it at cycle 400,000.
     - passes (commit c7163c5); fault caught (run r19)
   * - R4
     - Tags leave the wraparound window. A 9,000-byte completion at inverse
       weight 4 moves F by 36,000, which compares as behind the siblings. An
       idle queue whose tag V has lapped by 0x8800 keeps its old tag on
       restart and reads as 0x7800 ahead, so it waits that long.
     - high
     - Charges saturate at C, restarts keep a tag only within the level's
       bound, and the clamp holds the lag. The specification proves the
       window (specification, Charges, Restart and Tag window).
     - ``+test=review``: completions at the largest byte count and weight,
       and an idle in which V advances 0x8100 or more, after which the
       queue must be served within its share. The reference model keeps
       32-bit tags beside the 16-bit ones.

       Fault ``tests/faults/r4_charge_unsaturated.patch`` (queue and group
       charges do not saturate at C) fails ``+test=review`` in its first
       case, where the scoreboard finds a queue's tags off. Fault
       ``tests/faults/r4_restart_unbounded.patch`` (a queue keeps any lead on
       restart) passes ``+test=review``. The root raises V by 0x7300 to the
       lapped tag and serves the queue at once, and nothing in the run checks
       V there. It fails ``+test=partitions``, where queues keep S = 0100 at
       V = ff9b.
     - passes (commit c7163c5); both faults caught, the second only by
       ``+test=partitions`` (run r19)
   * - R5
     - The in-flight table's write port caps the rate. Decisions and
       completions both wrote one register file and decisions yielded, so at
       a completion rate c the root issued at most 1 - c/2, which is exactly
       2/3 at c = 2/3 with no margin.
     - high
     - The decision file holds decision records and the completion file the
       completions that must wait, 32 bits an entry under the bit mask, so
       the two never share a write port (specification, Memories).
     - ``+test=workload``: ``decisions_per_kcycle`` at least 666.6, and a
       count of cycles in which the root had an eligible head but issued
       none.

       The two files cannot be merged back without rewriting the in-flight
       table, so fault ``tests/faults/r5_shared_write_port.patch`` only
       makes a decision yield to every accepted completion. That caps the
       rate at 1 - c, below the review's 1 - c/2. It fails ``+test=workload``
       at 499.6 decisions a kilocycle.
     - 1,000.0 decisions a kilocycle, 0 missed cycles (commit c7163c5); fault
       caught (run r19)
   * - R6
     - The six 256x128 SRAMs (16.72 x 84 um, pins on one long edge, M1 to
       M4 blocked) do not fit a 3 x 2 block in a 160 um partition, and turned
       they cannot be strapped.
     - high
     - One row of three facing pairs (MY and R0) that share an 11 um pin
       channel, about 134 x 84 um, along the partition's north edge
       (specification, Floorplan).
     - CI floorplan check (macros inside the core with their halos,
       orientations R0 and MY only), no global-route overflow in the pin
       channels, and the slack of the winner read and search at the slow
       corner in the placement runs.
     - floorplan check passes; the top routed with 0 overflow (run r04); partition routing not run;
       no fault, because the fix is in the floorplan and no RTL patch reaches
       it
   * - R7
     - A combinational doorbell ready misses its budget. 615 ps outside on
       the data and 615 ps outside on the ready make 1,230 ps, more than the
       1,119.8 ps period.
     - high
     - Each lane's ready is a flop output, set from registered occupancy
       that leaves room for the doorbells already taken (interface, Doorbell
       word).
     - ``+test=review``: lane 0 aimed at a full queue while lane 1 targets
       another, and both lanes at a queue with one free entry. The placement
       runs show no timing path from a doorbell input to a ready.

       Fault ``tests/faults/r7_combinational_ready.patch`` (each ready
       combinational from its lane's data) passes every bench run, because
       the fault is one of timing. The faults check synthesizes and lays out
       the patched top again, and the sign-off slack check then fails at
       every corner of the functional mode. At the slow corner the path from
       ``db1_data[13]`` to ``db1_ready`` misses its budget by 305.6 ps.
     - passes (commit c7163c5); fault caught by the slack check (run r19)
   * - R8
     - The group search cannot tell idle groups. Under a node only g5 is
       backlogged and the idle groups keep tags behind V. The search picks
       idle g0, the winner read finds no flag, and the node goes stale on
       every refresh.
     - medium
     - Each node keeps an 8-bit mask of its backlogged groups, set by
       doorbells and cleared when a group's last flag clears, and the search
       looks only at those groups (specification, Selection).
     - ``+test=review``: this case expects the queues of g5 to be served.
     - passes (commit c7163c5)
   * - R9
     - A reset of one domain leaves the other live. A ``reg_rst_n`` during a
       read that waits in a busy partition lets the late acknowledge answer
       the host's next write, which is lost. A ``rst_n`` while decisions are
       at the DMA lets their completions charge cleared entries after init.
     - medium
     - ``reg_rst_n`` reaches the core as an abort, and the register engine
       takes no new request until the abort ends and it is idle. Until
       release 1.2 it also waited to see the request low, which E1 removed.
       Register accesses get a bounded slot. The outstanding vector and the
       epoch drop stray completions (interface, Resets).
     - ``+test=review`` and ``+test=resets``: each reset alone in every
       cycle of a register transfer and in mid-traffic, then a read-back of
       the written register, and an assertion of at most one decision per
       tag.
     - passes (commit c7163c5)
   * - R10
     - Two single-port bank pairs cannot take one completion per cycle. A
       completion reads its pair, writes it back and may read the winner's
       pair, so alternating completions need three accesses of two pairs in
       one cycle.
     - medium
     - A partition applies about two completions every three cycles. An
       operation issues only when every macro it needs is free in each of its
       cycles, and the completion file absorbs bursts (specification,
       Completion path).
     - ``+test=review``: an assertion of at most one access per macro per
       cycle, and a burst of 64 completions into one partition, alternating
       bank pairs, all applied within 96 cycles.
     - passes: decided again within 105 cycles (commit c7163c5)
   * - R11
     - The top cannot start at 52%. Four 180 x 160 um partitions leave
       13,500 um2 of a 390 x 330 um die, and the top's 3,744 um2 of content
       starts at 28%.
     - medium
     - The top's utilization is counted over the spine, the plain channels
       and margins carry hard placement blockages, and the spine is sized
       from it at about 22 um (specification, Floorplan).
     - CI floorplan check: each level's starting utilization at 52 +/- 1%.
     - partition 52.0%, top 51.9% at the floorplan (runs r05, r02)
   * - S1
     - Raising V to the smallest waiting start tag can hang. Ready nodes at
       140 sit under a branch at 180. V is raised to 140, the branch is still
       ahead, nothing becomes eligible and V stays there. A partition node
       ahead of its candidates does the same.
     - high
     - The path rule. A node's path time is the largest start tag along its
       path, V is raised to the smallest path time, and the candidate that
       defines it issues at once (specification, Selection).
     - ``+test=corner_cases``, and ``+test=quiescent`` for the selection
       rule against the reference model.

       The hang itself cannot come back while the root issues the head that
       defines a raise in the same cycle (S3), so the faults show as V raised
       short of the path time. Fault
       ``tests/faults/s1_branch_outside_path.patch`` (a branch's path time
       leaves out the branch's start tag) fails ``+test=corner_cases`` at
       the end of corner 1, where ``VTIME`` reads 005a against the model's
       09ff. Fault
       ``tests/faults/s1_partition_outside_path.patch`` (the root's raise
       leaves out the partition node's start tag) fails
       ``+test=corner_cases`` at corner 6, where ``VTIME`` reads 0100 against
       the model's 03ff.
     - passes (commit c7163c5); both faults caught (run r19)
   * - S2
     - One outstanding decision per node caps a heavier node's share, to
       about 60% of what a node of weight 2 asks at full load. Its start tag
       falls ever further behind V and wraps after about 500,000 cycles.
     - high
     - The clamp keeps every start tag within 2^14 behind V, so the tag no
       longer wraps (specification, Charges). The cap itself stays and is
       stated as a property of the design (specification, Outstanding
       decisions). Open in part.
     - ``+test=corner_cases``

       Fault ``tests/faults/s2_no_clamp.patch`` (node and branch charges are
       not clamped) fails ``+test=corner_cases`` at corner 8, where the node
       and branch tags are not at V - L. Corner 2 passes with it, since the
       heavy node's lag reaches 28,930 tags in the run against a bound of
       32,512.
     - the wrap is prevented and the run passes (commit c7163c5); the share cap stays open;
       fault caught (run r19)
   * - S3
     - The 18-cycle latency is missed when V must be raised. The partition
       offered only eligible candidates, and the raise took 21 cycles from
       the completion to the decision.
     - medium
     - The partition also offers a candidate that is not eligible yet, with
       its path time, while all its candidate credits are home. The root
       raises V and issues that candidate in the same cycle (specification,
       Selection).
     - ``+test=corner_cases``
     - passes (commit c7163c5)
   * - S4
     - A ready node keeps a winner chosen with an older V. When V reaches a
       queue with a smaller finish tag, that queue is passed over, because a
       doorbell made only idle nodes stale.
     - medium
     - Each node keeps a wake time, the smallest start tag ahead of V among
       its backlogged groups and the winning group's queues. It becomes stale
       when V reaches that time or when a doorbell adds a backlogged queue
       below it (specification, Selection).
     - ``+test=corner_cases``, and ``+test=quiescent`` for the selection
       rule against the reference model.
     - passes (commit c7163c5)
   * - S5
     - A one-bit epoch returns to its old value after two core resets. A
       completion of a decision made before both resets then passes the
       check and, with its empty flag, clears a queue that has work.
     - high
     - The completion carries only the queue bits ``q[5:0]`` beside the tag,
       which frees room for a 9-bit epoch, the core reset count, in both
       words (interface, Decision word and Completion word).
     - ``+test=corner_cases``

       Fault ``tests/faults/s5_one_bit_epoch.patch`` (the epoch is compared
       on its low bit) fails ``+test=corner_cases`` at corner 5, where the
       old completion is not dropped and ``DROPS`` reads 0.
     - passes (commit c7163c5); fault caught (run r19)
   * - S6
     - The restart rule erases debt. A partition node 12 C ahead of V after
       several completions goes idle and restarts, and the bound of C sets it
       to V, so the service of those decisions is forgotten.
     - medium
     - Restart bounds by level: C for queues, groups and nodes, 8 C for
       branches and 64 C for partition nodes, with C = 256 so that 64 C
       stays below 2^15 (specification, Restart).
     - ``+test=corner_cases``
     - passes (commit c7163c5)
   * - E1
     - A register request reaches the port by the ``reg_clk`` edge that ends
       the port's reset, because it is raised 0 to 2 ``reg_clk`` cycles after
       the release of ``reg_rst_n`` or held high through it. The port raises
       ``alive`` and ``pending`` on that edge, and the core sees the end of
       the abort and the request in the same cycle unless the abort's
       synchronizer resolves a cycle earlier. The abort has disarmed the
       register engine, which arms again only in an idle cycle with the
       request low, so it never starts the access. Neither this request nor
       any later one is acknowledged until a later reset clears the port.
     - high
     - An abort abandons or drains the access in flight and holds off a new
       start for as long as it lasts, and the engine takes the next request
       as soon as the abort ends. The engine's armed flag, which only the
       abort cleared, is removed with its term in the start condition. The
       port clears its request with its own reset, so no request from
       before the abort can be served (interface, Resets). This replaces
       the arming in the fix of R9.
     - The testbench's directed test ``+test=reg_reset``: a request in each
       ``reg_clk`` cycle after the release of each reset and one held
       through ``reg_rst_n``, each acknowledged within the bounds of the
       interface (Resets) with its own data. ``tests/reg_reset/run.sh``
       runs it on six seeds with jittered synchronizers, so that both
       orders of ``pending`` and ``alive`` reach the engine.

       Fault ``tests/faults/reg_reset_disarm.patch`` (the abort disarms the
       engine again) must fail ``+test=reg_reset``, and
       ``make reg-reset-fault`` checks that the jittered script rejects it.
       The probe ``tests/cases/reg_port_probe.sh`` locks the port with the
       fault in 212 of 824 cases and never on the RTL, as in run r33.
     - fixed by a functional ECO in release 1.2, merged into the RTL for
       release 2.0

The reviews also recomputed the following and found them sound: the macro
count and area (46 macros, 9,714 um2 a partition), the row mappings for 512
groups, the 256-entry table against about 212 decisions in flight at 2/3 with
a 300-cycle DMA, the 256-cycle init, the latency stages within 18 cycles, the
SRAM access with eight comparators (about 1,030 of 1,085 ps at the slow
corner), the multiply and add (about 800 ps), the one-cycle V update, the
station hops, the completion and decision port budgets, the 272 south-edge
pins, the routing tracks of the spine and an H-tree insertion of about 500 ps
at the slow corner. These are estimates until the runs confirm them.

When you change the architecture, the change gets the same review before work
on it starts, and its findings are added to this table.

Power changes of release 2.0
----------------------------

Release 2.0 takes power out of the logic at the same function, pipeline,
interfaces, throughput and latency. Each change comes from the breakdown of
release 1.2's power (run r38) and was reviewed by working cases through it
(idle to busy and back, stalls and back-pressure, each reset alone in
mid-traffic, the first cycle after each reset, and scan shift). None alters
the pipeline, a table, an interface's timing, the throughput or the
latency, so none needed the design review of the requirements. The
severity gives the power at stake in a partition.

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 30 20 8

   * - change
     - case
     - severity
     - fix in the design
     - covered by
     - result
   * - P1
     - The pipeline's stage registers (2,754 flops of ``u_pipe``) load in
       every cycle, while the stages hold an operation in 17 to 29% of the
       workload's cycles. Each such flop draws 1.17 uW, nearly all in its
       clock pin.
     - 3.3 mW
     - Each stage's data registers sit behind a clock gate enabled by the
       stage's valid operation (Partition, Pipeline). Register read data is
       formed only for a valid read, so ``cfg_rdata`` is 0 outside the
       acknowledge cycle.
     - Every bench run, the four-state reset simulation, the scan shift of
       the partition, and the review of run r40.
     - 70.76 to 67.22 mW
   * - P2
     - Each node's control fields (``state_q``, ``mask_q``, ``rung_q``,
       ``busy_q``, ``eligible_q``, 832 flops) are rewritten in every cycle
       through hold multiplexers, and ``eligible_q`` reloads its compare
       with V, while their values change in under 1% of the workload's
       cycles.
     - 0.9 mW
     - One clock gate per node, enabled by the reset, any write condition
       of the fields, or a change of the eligibility compare.
     - Every bench run, the reset simulation, scan shift, and the review of
       run r43.
     - 1.08 mW less (r41)
   * - P3
     - The selection's pairwise order bits (448 flops), its level-A choice
       (456) and the candidate register load in every cycle, while they
       change with a tag write, a winner write or an offer.
     - 1.1 mW
     - Order bits behind two gates per branch on the branch's tag or winner
       write, level-A choice per branch on a find with a credit held or
       returning, and the candidate register on an offer. The candidate
       ports now hold the last candidate while ``cand_valid`` is low
       (Partition ports).
     - As P2.
     - 1.11 mW less (r41)
   * - P4
     - The partition's input words, V and the held register access load in
       every cycle.
     - 0.3 mW
     - Input words load on their valid, V when it changes, the register
       access on its start.
     - As P2.
     - 0.31 mW less (r41)
   * - P5
     - The queue search loads for every refresh, whose own group is never
       searched (review r40).
     - small
     - The search loads for a follow-on read or a completion's group
       search only.
     - Every bench run and the review of run r43.
     - with P1 to P4, 64.69 mW a partition (r42)

Port defects of release 2.0
---------------------------

Five defects were seen at the ports of release 2.0 by driving them with
inputs of the kind that a host and a DMA can give. Each mend is at the
defect's cause, and each has a fault under ``tests/faults/`` that puts the
defect back, which the named bench run must catch. None alters a table, the
pipeline's stages, the throughput or the completion-to-decision latency.

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 30 20 8

   * - defect
     - failing case
     - severity
     - fix in the design
     - covered by
     - result
   * - D1
     - Doorbells to one node every 1 to 12 cycles, for queues already
       backlogged or toggled by set and stop doorbells. Each doorbell holds
       the node's interlock from its issue to its write stage, and a waiting
       doorbell issues in the cycle of the release, before levels A and B or
       the refresh logic can see the node, so the node is never offered
       again while the stream lasts.
     - high
     - A doorbell, or a weight write below a node, waits two cycles after
       an operation releases the node ready or stale, and gives up its
       priority while it waits (Completion path).
     - ``+test=doorbell_stream`` and ``+test=ports``, fault
       ``d1_doorbell_claims_released_node``.
     - fixed, r45
   * - D2
     - Both lanes offer doorbells for a partition whose pipeline is busy.
       Lane 1's ready needs room for two doorbells, and each place that the
       partition frees goes to lane 0, so lane 1 is never ready.
     - high
     - With room for one doorbell only, the lanes get it in turn (interface,
       Doorbell word).
     - ``+test=ports`` (lane_turns), fault ``d2_lane_one_starved``.
     - fixed, r45
   * - D3
     - ``rst_n`` falls between two clock edges while a decision and two
       doorbells are offered. The port flops clear on the registered reset,
       so transfers happen at the first two edges of the reset.
     - medium
     - ``dec_valid``, ``db0_ready`` and ``db1_ready`` clear asynchronously
       from the core reset synchronizer's output (interface, Resets).
     - ``+test=ports`` (reset_edges), fault ``d3_port_flops_clear_late``.
     - fixed, r45
   * - D4
     - A weight write with a core reset 25 to 43 cycles after the request.
       The core performs the write and raises done, the reset clears it, and
       the port still takes the done and acknowledges an access that the
       init walk then undoes.
     - medium
     - The register port sees the core reset through its own synchronizer,
       which asserts with ``rst_n``, and takes done only with the core out
       of reset and no done from before the reset left, so the core serves
       the access again after init (interface, Resets).
     - ``+test=ports`` (reset_write), fault ``d4_done_taken_in_reset``.
     - fixed, r45
   * - D5
     - A copy of a completion sent while the node's next decision waits at
       the port. The decision is outstanding from its issue, so the copy is
       accepted and charged a second time.
     - medium
     - A decision is outstanding from its transfer at the port (Completion
       path).
     - ``+test=ports`` (stray_copy), fault ``d5_outstanding_at_issue``.
     - fixed, r45

Port defects of release 2.1
---------------------------

Three of the mends of release 2.1 brought in problems of their own, seen at
the ports of ``txs_top``. Each mend below is at the cause, keeps the mend of
release 2.1 that it touches, and has a fault under ``tests/faults/`` that
puts the defect back.

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 30 20 8

   * - defect
     - failing case
     - severity
     - fix in the design
     - covered by
     - result
   * - D6
     - Two doorbells taken in one cycle for one idle queue. Lane 0's
       doorbell leaves the node stale, the D1 hold keeps lane 1's back
       while the refresh searches the node and again while level B offers
       it, and lane 1's then applies to an offered node. A set doorbell
       sets the rung bit, so the empty completion keeps the flag and a
       second decision follows. A stop clears the flag of a queue whose
       decision is on its way.
     - high
     - The top marks lane 0's doorbell when lane 1's is for the same node
       (``db_pair``). The marked doorbell hands its claim on the node to
       the next one instead of releasing it, so nothing reaches the node
       between the two (Completion path, interface, Doorbell word).
     - ``+test=doorbell_pairs``, also the last case of ``+test=ports``, fault
       ``d6_pair_released``.
     - fixed, r49
   * - D7
     - ``rst_n`` falls within the setup time of the ``reg_clk`` edge at
       which a write is acknowledged. ``pending``, ``reg_ack``, ``cut`` and
       the read-data gate each take the core reset through their own logic,
       and with a longer path to ``reg_ack`` it rises while ``pending``
       stays 1. The next request is then acknowledged by the repeated
       write's done, with that write's data.
     - medium
     - Only ``reg_ack`` takes ``core_live`` through logic. ``pending``
       follows ``reg_ack`` a cycle later, the read data is captured while
       the access waits, and ``cut`` takes the reset through ``live``, a
       plain next stage of the synchronizer (Clocks and modes).
     - ``tests/reg_race/run.sh``, which gives each port flop its own delay
       from its logic, fault ``d7_port_flops_disagree``.
     - fixed, r49
   * - D8
     - ``dec_valid``, ``db0_ready`` and ``db1_ready`` are built from the
       kit's flop with an asynchronous clear, which has no scan twin, and
       stay off the scan chains.
     - medium
     - Each takes a scan multiplexer (AO22) in front of D, and ``test_mode``
       holds its clear off (Clocks and modes).
     - The scan shift test, which counts the flops on the chains against
       the netlists' flops and fails on release 2.1's top netlist.
     - fixed, r49

Port defect of release 2.2
--------------------------

The mend of D6 brought in a hang, seen at the ports of ``txs_top``. The
mend below is at the cause, keeps the pair acting as one and the D1 hold,
and has a fault under ``tests/faults/`` that puts the defect back.

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 30 20 8

   * - defect
     - failing case
     - severity
     - fix in the design
     - covered by
     - result
   * - D9
     - A weight write below a node waits for its slot while two doorbells
       taken in one cycle for that node arrive. The first doorbell claims
       the node, the access turns urgent and takes the pipeline alone, and
       the first doorbell hands its claim to the second, which is then never
       picked. The partition takes no operation again, and once the
       doorbell queues fill, the block takes no doorbell or access until a
       core reset. Of the other operations that can take the pipeline
       alone, a starved doorbell is the handed one itself, and a starved
       refresh never names a held node, which an assertion checks.
     - high
     - The handed doorbell goes ahead of every operation but a follow-on
       read as soon as its memories are free, and an urgent access does not
       take the pipeline alone while it waits for a node whose claim is
       handed over (Completion path).
     - ``+test=pair_claims``, also the last case of
       ``+test=doorbell_pairs``, fault ``d9_pair_claim_blocked``.
     - fixed, r51
