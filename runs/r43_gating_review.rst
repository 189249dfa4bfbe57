r43: review of the select, node and input-register gating
=========================================================

Commits 45b5730, c170ae8, 2b29085 and 29ff99c put the partition's register
groups outside the operation pipeline behind ``txs_clock_gate`` cells, and
b6524b7 narrows the pipeline's queue search gate. This review works the
cases through the RTL of main at 6d96b15, where these commits meet the
pipeline gating of e0218ca, and checks them with the sign-off benches, the
reset simulation and an extended four-state probe. No layout was built.

Readers of the gated registers
------------------------------

Two kinds of gate were added. A gate of the first kind holds a register
that is read only under its own valid, and the review asks whether any
reader uses it without that valid. A gate of the second kind holds state
that is read in every cycle, and the review asks whether its enable is the
exact union of the register's own load conditions.

.. list-table::
   :header-rows: 1

   * - group
     - gate enable
     - readers, and what qualifies them
     - result
   * - node ``state_q``, ``mask_q``, ``rung_q``, ``busy_q``
     - reset, their finish and update writes, lock, release, offer, wake
       and winner write of the node
     - read in every cycle
     - exact. Every branch of the unchanged ``always_ff`` body is a term of
       the enable, and the reset is one of them
   * - node ``eligible_q``
     - the above, or ``eligible_q != tag_le(path_q, vt)``
     - read in every cycle by level A
     - exact. A winner write is in the enable, and otherwise the register
       takes ``tag_le(path_q, vt)``, which it already holds when the gate
       stays closed
   * - ``finish_swap``, ``path_swap`` of a branch
     - ``finish_written`` or ``winner_write`` to a node of the branch
     - level A in every cycle
     - exact. The enable is the union of the per-pair conditions over the
       eight nodes of the branch
   * - ``finish_node``, ``finish_value``
     - ``tag_write``
     - the order compare, taken only under ``finish_written``, which is
       ``tag_write`` a cycle late and cleared by reset
     - qualified
   * - ``a_index``, ``a_time``, ``a_queue``, ``a_start``, ``a_finish``
     - ``found && (credits != 0 || credit_return)``
     - level B under ``a_found``, whose result reaches only ``offer``,
       ``offer_node`` under ``offer`` and the candidate register
     - qualified. If the gate stays closed with ``found`` high, credits are
       0 and none returns, so credits are still 0 in the next cycle and
       ``offer`` is 0 whatever level B picks
   * - ``cand_*``, ``masked_branch``
     - reset or ``offer``
     - ``masked_branch`` under ``masked_valid``. The candidate is read by
       ``top_return`` only under ``cand_valid_in`` and by the partition's
       own bench only under ``cand_valid``
     - qualified, and the outputs now hold the last candidate while
       ``cand_valid`` is low, zero from reset to the first offer
   * - ``upd_*_q``, ``db_*_q``
     - ``upd_valid``, ``db_valid``
     - the queues store the push word only with ``push``, and the bypass
       head is used only under ``first_valid``, ``second_valid`` or
       ``head_valid``, which contain ``push`` when the queue is empty
     - qualified
   * - ``cfg_write_q``, ``cfg_addr_q``, ``cfg_wdata_q``
     - ``cfg_valid``
     - the access register, on ``access_start``, which is
       ``cfg_valid_q`` and so ``cfg_valid`` of the cycle before
     - qualified
   * - ``access_write``, ``access_address``, ``access_data``
     - ``access_start && !access_pending``
     - ``part_issue`` through ``access_valid`` (``access_pending``), and
       ``issue_op`` falls back to ``access_op`` but ``s1_op`` loads only on
       ``issue``
     - unchanged enable, qualified
   * - ``vt_q``
     - ``vt != vt_q``
     - part_nodes, part_select, part_pipe in every cycle
     - exact
   * - ``search_*`` (b6524b7)
     - ``f1_valid || (s4_valid && s4_kind == OP_COMPLETE)``
     - the finish stage. A refresh reaches it from s5 only without a group
       found, where ``finish_winner`` and ``finish_mask_write`` are 0, and
       with a group through the follow-on read, which searches again
     - qualified

Both change-detect enables are exact in two states. From power-up the
compared registers are x, and the simulation model of the gate then gives
an x clock edge that loads them like an open gate. The reset is a term of
every reset register's enable, so reset does not depend on that. On the
chip an unknown value either loads or equals its next value, so the
outcome is the same.

Probe
-----

``tests/cases/part_gating_probe.sv`` adds four probes to the pipeline
probe of r40, and ``tests/cases/pipe_gating_probe.sh`` now binds all six
into every partition. Registers of the first kind are forced to x after
each edge that leaves them unloaded. The level-A choice is poisoned per
branch by forcing the whole array with the loaded branches kept. Registers
of the second kind are compared in every cycle with a copy clocked by
``clk``, as the RTL was before its gate. The pipeline probe's search
enable was updated to that of b6524b7, and the r40 bad search patch was
rebased, because b6524b7 changed its context and it no longer applied.

.. list-table::
   :header-rows: 1

   * - group
     - r40 probe
     - this probe
   * - pipeline stages
     - x while held
     - x while held, search enable of b6524b7
   * - level-A choice, candidate, held F
     - not checked
     - x while held, ``offer`` and ``offer_node`` must stay known
   * - order bits, node control fields, eligible flags
     - not checked
     - equal to an ungated copy in every cycle
   * - input words, held register access
     - not checked
     - x while held, queue heads and ``issue_op`` must stay known
   * - ``vt_q``
     - not checked
     - equal to an ungated copy in every cycle

.. code-block:: text

   $ bash tests/cases/pipe_gating_probe.sh
   pipe_probe: workload
     pipe_probe: txs_tb.dut.u_part0.u_nodes.u_nodes_probe 0 errors in 56052 cycles, 1067 node-cycles with an eligibility change pending
     pipe_probe: txs_tb.dut.u_part0.u_select.u_select_probe cases back_to_back_offers 3932 credit_returns_at_zero 1304
       credit_returns_at_zero_with_find 1299 first_offer_after_reset 1 found_without_credit 39981 no_credit 40047 offer_after_gap 3701
     pipe_probe: txs_tb.dut.u_part0.u_select.u_select_probe loads/holds choice 67174/381242 cand 7669/48383 finish 7754/48298
     pipe_probe: txs_tb.dut.u_part0.u_inputs_probe 0 errors, V moved in 1097 cycles, poison on
   pipe_probe: workload passed (BENCH PASS, no x reached a checked port)
   ...
   16 passed, 0 failed

Two bad enables in a scratch copy of ``rtl/`` fail it.
``part_gating_bad_choice.patch`` drops the returning credit from the
level-A gate, and ``part_gating_bad_eligible.patch`` drops the change term
from the node control gate.

.. code-block:: text

   $ PIPE_PROBE_PATCH=tests/cases/part_gating_bad_choice.patch bash tests/cases/pipe_gating_probe.sh "random +seed=1" unit
   pipe_probe: random +seed=1 passed (BENCH PASS, no x reached a checked port)
   pipe_probe: unit failed (simulator exit 1, BENCH FAIL, 40 probe errors, 6 of 6 probes reported)
     PIPE_PROBE ERROR part_tb.dut.u_select.u_select_probe.flag at 1141000: offer, credits or a select strobe is x
   $ PIPE_PROBE_PATCH=tests/cases/part_gating_bad_eligible.patch bash tests/cases/pipe_gating_probe.sh "random +seed=1" unit
   pipe_probe: random +seed=1 failed (simulator exit 0, BENCH PASS, 80 probe errors, 24 of 24 probes reported)
     PIPE_PROBE ERROR txs_tb.dut.u_part0.u_nodes.u_nodes_probe.flag at 46000: eligible flag of node 0 is 0, the ungated copy 1
   pipe_probe: unit failed (simulator exit 0, BENCH PASS, 20 probe errors, 6 of 6 probes reported)
   $ PIPE_PROBE_PATCH=tests/cases/pipe_gating_bad_search.patch bash tests/cases/pipe_gating_probe.sh "random +seed=1" unit
   pipe_probe: random +seed=1 failed (simulator exit 1, BENCH FAIL [random] cycle 382: control output unknown: ..., 170 probe errors, 24 of 24 probes reported)

The bad choice passes ``random +seed=1``, which never runs out of
candidate credits. The bad eligible enable passes both benches and is seen
only by the probe.

Cases
-----

.. list-table::
   :header-rows: 1

   * - case
     - how
     - result
   * - first offer after reset and after idle
     - reading, probe (``first_offer_after_reset`` 1 to 8 a run,
       ``offer_after_gap`` 3,701 in the workload)
     - credits are 6 and ``a_found`` 0 in the first cycle after reset, and
       the choice loads in that cycle if its branch finds a node
   * - back-to-back offers
     - probe (3,932 in the workload)
     - the candidate gate is open in every offer cycle
   * - last offer before idle
     - reading, probe
     - the candidate holds it with ``cand_valid`` low, and nothing reads it
   * - credits at zero, a find without credit
     - reading, probe (39,981 cycles in the workload)
     - the choice holds or goes x and no offer is made
   * - credit returning in the cycle of a find
     - reading, probe (1,299 in the workload), bad choice patch
     - the returning credit opens the gate, and without it the offer in
       the next cycle carries x
   * - update and doorbell queues empty (bypass) and full
     - probe (5,685 update bypasses and 1,937 cycles with the doorbell
       queue full in the workload, an update queue full once in
       ``review``)
     - the push word is used only with ``push``
   * - register access held
     - reading, probe (``registers``, ``reg_reset``, unit bench, and with
       ``+no_poison``)
     - the access register loads on the old condition, and the
       ``cfg_*_q`` it reads were loaded by ``cfg_valid`` of the cycle
       before. A new access while one is pending was never seen in any
       partition
   * - partition reset in mid-traffic, and the cycle after it
     - reading, probe (``resets``, ``reg_reset``, unit bench)
     - the node control fields and the candidate have the reset in their
       enables and reset on the first edge, ``a_found`` and
       ``finish_written`` clear, and the ungated copies agree from there.
       An update arriving with the reset was never seen in any partition
   * - top's register-port reset
     - reading, probe (``reg_reset``)
     - it does not reach a partition. A ``cfg_valid`` held across a
       partition reset starts its access from ``cfg_valid_q`` after the
       reset, with ``cfg_*_q`` loaded in the cycle before
   * - four-state power-up
     - ``tests/reset_x/run.sh``, probe from power-up
     - ``RESET_X PASS``. The change-detect enables are x until their
       registers are known, which loads them
   * - scan shift
     - RTL
     - every new gate (11 in the source, 95 after elaboration) has
       ``.scan_en(scan_en)``, and
       ``part_select`` takes ``scan_en`` from ``txs_part``. The shift of a
       layout was not run
   * - candidate fields while ``cand_valid`` is low
     - reading of ``top_return``, ``txs_top``, ``tb/unit/part_tb.sv`` and
       the documents, probe (poisoned)
     - no reader. The specification's partition port table and the
       interface description give no value for them outside
       ``cand_valid``, so no documented behaviour changes

Findings
--------

No gated register is read while its value differs from that of the
ungated RTL, apart from the candidate fields outside ``cand_valid``, which
nobody reads. The smaller points are these:

* The partition's bench sets ``vt`` with a blocking assignment in the time
  step of a rising edge (``collect`` after ``step``). A process clocked on
  that edge races it, while the gated ``vt_q`` sees the new V one edge
  later because its enable was latched before the edge. An ungated copy of
  ``vt_q`` clocked on the edge differed from ``vt_q`` in 28 cycles of the
  unit bench. The hardware is not affected, and the bench passes, but its
  V timing now depends on the gate. The copy in the probe samples V 60 ps
  before the edge. The bench is locked and was not changed.
* ``vt``, ``upd_valid``, ``db_valid`` and ``cfg_valid`` now reach clock
  gate enables from the partition's input pins, ``vt`` through a 16-bit
  compare. The port budget of 50% of the period was set for flop inputs.
  No layout of this RTL was timed here.
* r41 measured its power, slack, equivalence and scan results on 29ff99c,
  which has neither the pipeline gating of e0218ca nor b6524b7. The RTL of
  main, which has both, has not been through a layout, the power check or
  the equivalence check.
* The r40 bad search patch did not apply after b6524b7, and the r40 probe
  still used the old search enable, so it did not poison the search for a
  refresh. Both are fixed in this commit.
* The mutants check gives 17 of 20 in control logic, against 19 of 20 in
  r40. Survivor 90 sets ``winner_eligible`` to 0. ``eligible_q`` then
  corrects itself one cycle after the winner write, through the change
  term, as the ungated flop did, so the gate is not what hides it.
  Survivor 102 is in the write stage's state write and was not traced.
* The finish stage's heal path (``part_nodes.sv`` lines 257 and 258) is
  still not covered, as in r40.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - result
   * - ``signoff run signoff/txs_part.toml --only lock,design,bench,coverage,mutants``
     - PARTIAL, the five checks passed: bench 13 of 13, lines 99.316%,
       branches 97.812%, mutants 96.667% (29 of 30), control 85% (17 of 20)
   * - ``signoff run signoff/txs_top.toml --only lock,design,bench``
     - PARTIAL, the three checks passed: bench 15 of 15 (43 s of runs, over
       the 40 s guide)
   * - ``tests/reset_x/run.sh``
     - ``RESET_X PASS``
   * - ``tests/cases/pipe_gating_probe.sh``
     - 16 passed, 0 failed
   * - the probe with each bad patch
     - fails as shown above

Not run: ``make part-final`` and the scan shift of its netlist, the power,
equivalence and timing checks, gate-level simulation, the top's coverage
and mutants, and a top layout. They were left out to keep the review
within its time. The probe runs each test at one seed, and an ``if`` or a
``case`` on an x condition can still hide an x, as r40 notes.
