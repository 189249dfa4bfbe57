r47: review of the port mends
=============================

This run examines commit 25ffc35, which mends the five port defects of
release 2.0 in the partition issue logic, the doorbell lanes, the port flops,
the register port and the completion lookup. The RTL was not changed after
that commit, so every result below applies to the current ``rtl/``. Release
2.0 before the mends (tag ``v2.0``) served as the bad input for each
new probe, and one further copy of ``rtl/`` had the register port's ``cut``
term removed.

No case broke a rule of the Menkent-TXS specification or interface that the
mends set out to keep. No deadlock, starvation, doorbell loss or duplicate
acknowledge was seen, and no port flop was high at a ``clk`` edge with
``rst_n`` low. Two figures in the documents do not match the RTL, and one
crossing is open by design. All three are described under Findings.

Bench runs
----------

The bench was run on the mended RTL with seeds other than 1. Every run
ended in ``BENCH PASS`` with no failure lines.

.. list-table::
   :header-rows: 1

   * - test
     - seeds
     - result
   * - ``random``
     - 3 to 8
     - pass
   * - ``ports``
     - 4 to 8
     - pass, doorbell stream wait 20, lane wait 48 to 56 cycles
   * - ``resets``, ``reg_reset``
     - 2 to 4
     - pass
   * - ``workload``, ``fairness``, ``review``, ``corner_cases``,
       ``registers``, ``quiescent``, ``partitions``
     - 2
     - pass
   * - ``doorbell_stream``, ``lane_turns``, ``stray_copy``
     - 3
     - pass
   * - ``reset_edges``, ``reset_write``
     - 3 and 5
     - pass

Probes
------

Four probes were added under ``tests/cases``. Each takes an RTL folder and an
output folder, and ``+quick`` shortens it.

.. list-table::
   :header-rows: 1

   * - probe
     - cases
     - mended RTL
     - bad input
   * - ``port_review_hold.sh``
     - partition bench, node 21 under doorbell streams with and without
       stop bits, weight writes to the node, other doorbells and decisions
     - node 21 ready or stale for at most 79 cycles, offered 72 to 125
       times in 6000 cycles (seeds 1 to 6)
     - release 2.0: node 21 ready for 5977 to 6024 cycles, offered 0 to 16
       times
   * - ``port_review_reg_reset.sh``
     - writes to a queue weight and ``VWEIGHT``, ``STATUS`` reads and
       ``DROPS`` writes, held high through a core reset of 0.3 ns to 200 ns
       at 40 phases, then with ``reg_rst_n`` released 45 ns before to 68 ns
       after ``rst_n``
     - 1280 of 1280 pass, also with the jittered synchronizer at seeds 1
       and 2
     - release 2.0: 182 of 384 fail. Without ``cut``: 11 fail, every one a
       0.3 ns pulse
   * - ``port_review_async.sh``
     - ``rst_n`` pulses of 0.05 ns to 40 cycles at 24 phases of ``clk``,
       both lanes ringing, ``dec_ready`` high during the reset, then a
       stray completion at each edge after a release
     - no flop high at an edge with ``rst_n`` low, no rise before init
       ends, no x, 22933 doorbells taken
     - release 2.0: 54 edges with a flop high and a transfer, 33 rises
       before init ended
   * - ``port_review_lanes.sh``
     - partition 0 rung from lane 0 alone, lane 1 alone and both lanes
     - 1674, 1675 and 828 + 828 doorbells in 3000 cycles
     - release 2.0: 1675 + 0 with both lanes

Cases by mend
-------------

**Doorbell and weight-write hold.** A stream of doorbells to one node no
longer keeps it from being offered. With set doorbells in every cycle and the
node alone, it waited at most 12 cycles ready or stale. With stop doorbells,
weight writes and traffic on other nodes, it waited at most 79 cycles. The
hold lasts two cycles after each release, so it cannot deadlock on its own.
Each longer wait in the traces was a chain of other operations that claimed
the node in turn. A held urgent access lets the refresh and the completions
through and takes the node once the hold ends, ahead of a starved doorbell.
Every doorbell was taken, and the credits were home after each phase. The
change of the doorbell wait counter, which now stops at 16
whether or not the doorbell is held, keeps the counter from wrapping while it
is held.

**Lane turns.** With both lanes offering in every cycle, they were served
828 and 828 times against 1675 and 0 in release 2.0. One lane alone gets the
same rate as in release 2.0 (1674 in 3000 cycles), so the turn costs nothing
when the other lane is idle. The queue assertion (``count_next`` never above
8) held through 22933 doorbells on both lanes, with resets in between. The
room rule counts every ready that is open now against every partition. It
stays conservative with one ready open, so a doorbell taken on either lane
always fits.

**Port flops.** ``dec_valid``, ``db0_ready`` and ``db1_ready`` fell with
``rst_n`` for every pulse length, down to 0.05 ns, and at every phase. They
stayed 0 until init ended, because the registered reset takes over from the
clear before the synchronizer releases it. A pulse shorter than one ``clk``
cycle still gives at least two cycles of ``rst`` and a full init walk.

**Register port.** With a core reset alone, an access whose ``reg_ack`` rose
before ``rst_n`` fell was undone by init as documented, and every other one
was acknowledged once, after init, with its effect in place. That covers
reads, ``DROPS`` writes and pulses shorter than a ``clk`` cycle. The ``cut``
term is needed. Without it, a 0.3 ns pulse 24.5 ns after ``reg_req`` rose
gave a ``reg_ack`` 20 ns after the release, 270 ns before init ended, and
the queue weight read back 0x200 in place of 0x107. This is the smallest
failing input. When a ``DROPS`` write was pending at the reset, it was
performed again after init. That cleared the one completion counted during
init, which agrees with the interface's rule for a pending access. With
both resets, and ``reg_req`` held through them, every access that was still
pending was acknowledged once after init.

**Completions.** ``stray_copy`` and ``ports`` at seeds 3 to 8 took
completions 0, 1 and 2 cycles after their transfers and dropped every copy
that came while the next decision waited. A completion taken in the cycle of
its decision's transfer finds the tag through the ``sent_valid`` forward.
When the skid is in use, each transfer registers the tag that was on
``dec_data`` at its edge, so the skid word is marked outstanding one cycle
after the word ahead of it. The new assertion (no transfer of a tag that is
outstanding) held in every bench run.

Findings
--------

**The doorbell wait estimate of 47 cycles is exceeded.** The Menkent-TXS
specification (Completion path) lets a doorbell at the head of the
partition's queue wait for one operation in flight on its node, two hold
cycles, one refresh and one register access, 47 cycles in all. A weight
write leaves the node stale, so its own refresh takes the node during the
doorbell's next hold. That refresh and the hold after it are missing from the
sum. The refresh can also stay busy for 20 cycles when completions hold back
its follow-on read, not 11. The smallest case seen is node 21 of the
partition bench, with set and stop doorbells in every cycle and a
queue-weight write every 55 cycles, which is about the register port's
round trip (seed 5)::

  cycle 48722: node released, doorbell held 2 cycles, five completions issue
  cycle 48728: refresh of node 21 issues, node busy to cycle 48748
  cycle 48751: urgent weight write issues, node busy to cycle 48754
  cycle 48756: refresh after the write issues in the hold, busy to 48764
  cycle 48767: doorbell issues, 48 cycles after it reached the head

With a write every 7 cycles, which only the partition bench can produce, the
wait reached 53 to 77 cycles. Release 2.0 reached 29 to 36 cycles in the same
phases, so at the 55-cycle spacing the hold adds 10 to 17 cycles to this
chain. Twelve waits of 48
cycles still give 583 cycles, which is within the 600 cycles that the
interface then gave. A
chain with both refreshes at their long figure would give about 64 cycles
and 775 in all. No run at the top has been made with both lanes ringing one
node and weight writes to that node back to back, so the 600-cycle bound was
not established for that traffic. Either the sum in the specification should
carry the refresh after a register write, or the bound should be measured
under that traffic.

**The completion window after a reset is shorter than stated.** The
Menkent-TXS interface (Completion word) says that completions arriving within
three ``clk`` cycles of the release of ``rst_n`` are not counted. Only those
taken at the first two edges after the release are dropped uncounted. The
one taken at the third edge is counted, and that edge falls 2.0 to 3.0
cycles after the release, depending on its phase::

  released 1.07 ns after a clk edge, completion at edge 3 (2.04 cycles after it): DROPS 1
  released 0.05 ns after a clk edge, completion at edge 3 (2.96 cycles after it): DROPS 0

The second line shows that the phase decides the third edge. The rule
should say "at the first two ``clk`` edges after its release". The RTL is
the same as in release 2.0 here.

**The port's finish reads the raw reset.** ``core_live`` is the output of a
synchronizer that ``rst_n`` clears asynchronously, and it feeds ``finish``,
so ``rst_n`` reaches the D inputs of ``pending`` and ``reg_ack`` and the
enable of the read-data gate without a synchronizer. If ``rst_n`` falls
inside the setup window of a ``reg_clk`` edge, the two flops can resolve
differently. One outcome is ``reg_ack`` at 1 with the access undone by init,
which is defect 4 again within that window. The other outcome is
``pending`` at 1 with ``reg_ack`` at 0, which only repeats the access. The
commit lists these endpoints under scheme other and crossings reports them
as not verified. Zero-delay simulation cannot show this, and no gate-level
or metastability run was made.

**A register access can wait more than 16 cycles.** The specification
(Completion path) gives a register access a slot at least every 16 cycles.
Weight writes to a node that doorbells and refreshes kept busy waited up to
21 cycles from pending to issue in the mended RTL, and up to 23 in release
2.0. The node interlock causes this, not the hold, but the sentence reads as
a bound on the wait.

Not checked
-----------

* Gate-level timing of the new clear paths (synchronizer output to
  ``dec_valid``, ``db0_ready`` and ``db1_ready``), and the scan coverage
  lost by taking those flops off the chains.
* The crossing described above, in any form other than reasoning.
* Head-of-line waits of doorbells for other nodes behind a held one, apart
  from the head wait that the partition probe measures for any doorbell.
* The search bound ``13 + 3i + 3m`` of the specification (Searches after a
  wake) with the hold in place. The probe measured a single node only.
* The doorbell bound at the top under doorbell streams combined with weight
  writes to the same node.
* The epoch rules for overlapping resets, beyond ``resets`` and
  ``reg_reset`` at seeds 2 to 4.
* The fault patches ``d1`` to ``d5`` and the gating probes on the mended
  RTL. After the review, each fault alone failed the ports run (r45), and
  ``tests/cases/pipe_gating_probe.sh`` passed all 16 of its runs on the
  mended RTL.
* ``test_mode``, in which the reset synchronizers are bypassed.

The probes were run as follows. ``SEED`` sets the partition probe's seed,
and ``JITTER=1`` substitutes the synchronizer with a random extra cycle::

  tests/cases/port_review_hold.sh rtl build/port_review/hold_new
  SEED=5 tests/cases/port_review_hold.sh rtl build/port_review/hold_new_s5 +trace
  tests/cases/port_review_reg_reset.sh rtl build/port_review/regp_full
  JITTER=1 tests/cases/port_review_reg_reset.sh rtl build/port_review/regp_j1 +jitter_seed=1
  tests/cases/port_review_async.sh rtl build/port_review/async_new
  tests/cases/port_review_lanes.sh rtl build/port_review/lanes_new

The partition probe's doorbell check was first set to the 47-cycle estimate,
and the phase with a write every 7 cycles exceeded it at every seed.

What changed after the review
-----------------------------

The documents were corrected, and the RTL was left as it was:

* The specification (Completion path) now adds the refresh that follows a
  register write and takes 20 cycles for a search whose follow-on read is
  held back, 90 cycles for each doorbell at the head of the queue, so the
  interface's doorbell bound is 1,100 cycles (``12 * 90 + 7``). The
  partition probe's head-wait check is set to 90, and it passes at seeds 1
  to 6 with 41 to 77 cycles. The doorbell latency probe of r46 judges
  against 1,100.
* The interface (Completion word) drops completions uncounted at the first
  two rising ``clk`` edges after the release of ``rst_n``, and the epoch
  rule for back-to-back resets is put in the same terms: a release that a
  new assertion follows before the third rising edge is not seen.
* The specification and the interface give a register access about 24
  cycles to its slot, 4 to gain priority and up to 20 for its node.
* The raw reset's path into the register port stays as it is, under the
  crossing that the sign-off lists as not verified. It is open in the
  release notes.
