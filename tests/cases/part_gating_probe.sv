// Partition gating probe
`timescale 1ns/1ps

// Registers that are read only under their own valid are set to x after every edge that leaves them
// unloaded, as in pipe_gating_probe. Registers that hold state (node control fields, the eligible
// flag, the pairwise order bits and V) are compared in every cycle with a copy that is clocked in
// every cycle, as the RTL was before its gates.

// Level-A choice, candidate register and held F of part_select
module select_gating_probe;

  bit          poison;
  bit          in_reset;
  bit [7:0]    load_choice;
  bit          load_cand;
  bit          load_finish;
  int unsigned loads[3];
  int unsigned holds[3];
  int unsigned errors;
  int unsigned cases[string];
  logic [7:0][2:0]  mixed_index;
  logic [7:0][15:0] mixed_time;
  logic [7:0][5:0]  mixed_queue;
  logic [7:0][15:0] mixed_start;
  logic [7:0][15:0] mixed_finish;
  logic [7:0]       choice_enable;
  logic [7:0]       found;
  bit               offered;

  for (genvar branch = 0; branch < 8; branch++) begin : g_branch
    assign found[branch] = part_select.g_level_a[branch].found;
    assign choice_enable[branch] = part_select.g_level_a[branch].found && part_select.credit_next;
  end

  initial poison = !$test$plusargs("no_poison");

  function automatic void flag(string what);
    errors++;
    if (errors <= 20)
      $display("PIPE_PROBE ERROR %m at %0t: %s", $time, what);
  endfunction

  assign in_reset = part_select.rst !== 1'b0;

  // sample the gate enables in mid-cycle
  always @(negedge part_select.clk) begin
    for (int branch = 0; branch < 8; branch++)
      load_choice[branch] = choice_enable[branch] === 1'b1;
    load_cand = part_select.rst === 1'b1 || part_select.offer === 1'b1;
    load_finish = part_select.tag_write === 1'b1;
  end

  // poison what the edge left alone; a branch's choice is set x alone by forcing the whole array
  always @(posedge part_select.clk) begin
    #0.1;
    if (poison) begin
      if (load_choice != '1) begin
        for (int branch = 0; branch < 8; branch++) begin
          mixed_index[branch] = load_choice[branch] ? part_select.a_index[branch] : 'x;
          mixed_time[branch] = load_choice[branch] ? part_select.a_time[branch] : 'x;
          mixed_queue[branch] = load_choice[branch] ? part_select.a_queue[branch] : 'x;
          mixed_start[branch] = load_choice[branch] ? part_select.a_start[branch] : 'x;
          mixed_finish[branch] = load_choice[branch] ? part_select.a_finish[branch] : 'x;
        end
        force part_select.a_index = mixed_index;
        force part_select.a_time = mixed_time;
        force part_select.a_queue = mixed_queue;
        force part_select.a_start = mixed_start;
        force part_select.a_finish = mixed_finish;
        release part_select.a_index;
        release part_select.a_time;
        release part_select.a_queue;
        release part_select.a_start;
        release part_select.a_finish;
      end

      if (!load_cand) begin
        force part_select.masked_branch = 'x;
        force part_select.cand_node = 'x;
        force part_select.cand_queue = 'x;
        force part_select.cand_start = 'x;
        force part_select.cand_finish = 'x;
        force part_select.cand_time = 'x;
        release part_select.masked_branch;
        release part_select.cand_node;
        release part_select.cand_queue;
        release part_select.cand_start;
        release part_select.cand_finish;
        release part_select.cand_time;
      end

      if (!load_finish) begin
        force part_select.finish_node = 'x;
        force part_select.finish_value = 'x;
        release part_select.finish_node;
        release part_select.finish_value;
      end
    end

    for (int branch = 0; branch < 8; branch++)
      if (load_choice[branch])
        loads[0]++;
      else
        holds[0]++;
    if (load_cand)
      loads[1]++;
    else
      holds[1]++;
    if (load_finish)
      loads[2]++;
    else
      holds[2]++;
  end

  // check the offer, its node and the order bits' enables
  always @(negedge part_select.clk) begin
    if (!in_reset) begin
      if ($isunknown({part_select.offer, part_select.cand_valid, part_select.masked_valid,
                      part_select.credits, part_select.credit_next, part_select.finish_written}))
        flag("offer, credits or a select strobe is x");
      if (part_select.offer === 1'b1
          && $isunknown({part_select.offer_node, part_select.b_index, part_select.b_chosen}))
        flag("offered candidate is x");
      if (part_select.cand_valid === 1'b1
          && $isunknown({part_select.cand_node, part_select.cand_queue, part_select.cand_start,
                         part_select.cand_finish, part_select.cand_time}))
        flag("candidate is x with cand_valid");
      if (part_select.finish_written === 1'b1 && $isunknown({part_select.finish_node, part_select.finish_value}))
        flag("held F of a tag write is x");
    end
  end

  // count the cases that the run went through
  always @(negedge part_select.clk) begin
    if (part_select.credits === 3'd0)
      cases["no_credit"]++;
    if (part_select.credits === 3'd0 && part_select.credit_return === 1'b1)
      cases["credit_returns_at_zero"]++;
    if (part_select.credits === 3'd0 && part_select.credit_return === 1'b1 && found != '0)
      cases["credit_returns_at_zero_with_find"]++;
    if (part_select.offer === 1'b1 && part_select.cand_valid === 1'b1)
      cases["back_to_back_offers"]++;
    if (part_select.offer === 1'b1 && part_select.cand_valid !== 1'b1)
      cases["offer_after_gap"]++;
    if (part_select.offer === 1'b1 && !offered && !in_reset)
      cases["first_offer_after_reset"]++;
    if (in_reset)
      offered = 1'b0;
    else if (part_select.offer === 1'b1)
      offered = 1'b1;
    if (part_select.a_found !== '0 && part_select.credits === 3'd0)
      cases["found_without_credit"]++;
    if (part_select.rst === 1'b1 && part_select.offer === 1'b1)
      cases["offer_at_reset"]++;
  end

  final begin
    string line;
    line = "";
    foreach (cases[name])
      line = {line, $sformatf(" %s %0d", name, cases[name])};
    $display("pipe_probe: %m cases%s", line);
    $display("pipe_probe: %m loads/holds choice %0d/%0d cand %0d/%0d finish %0d/%0d",
             loads[0], holds[0], loads[1], holds[1], loads[2], holds[2]);
    $display("pipe_probe: %m %0d errors, poison %s", errors, poison ? "on" : "off");
  end

endmodule

// Pairwise order bits of part_select against copies clocked in every cycle
module order_shadow_probe;

  localparam int FANOUT = 8;
  localparam int PAIRS = FANOUT * (FANOUT - 1) / 2;

  logic [7:0][PAIRS-1:0] finish_swap;
  logic [7:0][PAIRS-1:0] path_swap;
  int unsigned           errors;
  int unsigned           cycles;

  function automatic void flag(string what);
    errors++;
    if (errors <= 20)
      $display("PIPE_PROBE ERROR %m at %0t: %s", $time, what);
  endfunction

  // copy the ungated order update
  always @(posedge part_select.clk) begin
    for (int branch = 0; branch < 8; branch++) begin
      for (int lower = 0; lower < FANOUT; lower++) begin
        for (int upper = lower + 1; upper < FANOUT; upper++) begin
          int pair;
          pair = lower * FANOUT - lower * (lower + 1) / 2 + upper - lower - 1;
          if (part_select.finish_written && part_select.finish_node == 6'(branch * 8 + lower))
            finish_swap[branch][pair] <= part_select.finish_other_first[upper];
          else if (part_select.finish_written && part_select.finish_node == 6'(branch * 8 + upper))
            finish_swap[branch][pair] <= part_select.finish_new_first[lower];
          if (part_select.winner_write && part_select.winner_node == 6'(branch * 8 + lower))
            path_swap[branch][pair] <= part_select.path_other_first[upper];
          else if (part_select.winner_write && part_select.winner_node == 6'(branch * 8 + upper))
            path_swap[branch][pair] <= part_select.path_new_first[lower];
        end
      end
    end
  end

  // compare wherever the copy is known
  always @(negedge part_select.clk) begin
    cycles++;
    for (int branch = 0; branch < 8; branch++)
      for (int pair = 0; pair < PAIRS; pair++) begin
        if (finish_swap[branch][pair] !== 1'bx && part_select.finish_swap[branch][pair] !== finish_swap[branch][pair])
          flag($sformatf("finish order bit %0d of branch %0d differs from the ungated copy", pair, branch));
        if (path_swap[branch][pair] !== 1'bx && part_select.path_swap[branch][pair] !== path_swap[branch][pair])
          flag($sformatf("path order bit %0d of branch %0d differs from the ungated copy", pair, branch));
      end
  end

  final
    $display("pipe_probe: %m %0d errors in %0d cycles", errors, cycles);

endmodule

// Node control fields and eligible flags of part_nodes against copies clocked in every cycle
module nodes_shadow_probe;

  import txs_pkg::*;
  import part_pkg::*;

  logic [63:0][1:0] state;
  logic [63:0][7:0] mask;
  logic [63:0]      rung;
  logic [63:0]      busy;
  logic [63:0]      eligible;
  bit               reset_seen;
  int unsigned      errors;
  int unsigned      eligibility_changes;
  int unsigned      cycles;

  function automatic void flag(string what);
    errors++;
    if (errors <= 20)
      $display("PIPE_PROBE ERROR %m at %0t: %s", $time, what);
  endfunction

  for (genvar node = 0; node < 64; node++) begin : g_node
    logic woken;
    logic path_eligible;

    assign woken = part_nodes.g_node[node].woken;
    assign path_eligible = tag_le(part_nodes.g_node[node].path_q, part_nodes.vt);

    // copy the ungated control update
    always @(posedge part_nodes.clk) begin
      if (part_nodes.rst) begin
        state[node] <= STATE_IDLE;
        mask[node] <= '0;
        rung[node] <= 1'b0;
        busy[node] <= 1'b0;
      end else begin
        if (part_nodes.finish_state_write && part_nodes.finish_node == 6'(node))
          state[node] <= part_nodes.finish_state;
        else if (part_nodes.update_state_write && part_nodes.update_node == 6'(node))
          state[node] <= part_nodes.update_state;
        else if (part_nodes.offer && part_nodes.offer_node == 6'(node))
          state[node] <= STATE_OFFERED;
        else if (woken)
          state[node] <= STATE_STALE;

        if (part_nodes.finish_mask_write && part_nodes.finish_node == 6'(node))
          mask[node] <= part_nodes.finish_mask;
        else if (part_nodes.update_mask_write && part_nodes.update_node == 6'(node))
          mask[node] <= part_nodes.update_mask;

        if (part_nodes.update_rung_write && part_nodes.update_node == 6'(node))
          rung[node] <= part_nodes.update_rung;

        if (part_nodes.lock && part_nodes.lock_node == 6'(node))
          busy[node] <= 1'b1;
        else if ((part_nodes.update_release && part_nodes.update_node == 6'(node))
                 || (part_nodes.finish_release && part_nodes.finish_node == 6'(node)))
          busy[node] <= 1'b0;
      end

      if (part_nodes.winner_write && part_nodes.winner_node == 6'(node))
        eligible[node] <= part_nodes.winner_eligible;
      else
        eligible[node] <= path_eligible;
    end

    // compare after the first reset edge
    always @(negedge part_nodes.clk) begin
      if (reset_seen) begin
        if ({part_nodes.g_node[node].state_q, part_nodes.g_node[node].mask_q, part_nodes.g_node[node].rung_q,
             part_nodes.g_node[node].busy_q} !== {state[node], mask[node], rung[node], busy[node]})
          flag($sformatf("control fields of node %0d differ from the ungated copy", node));
        if (part_nodes.g_node[node].eligible_q !== eligible[node])
          flag($sformatf("eligible flag of node %0d is %b, the ungated copy %b", node,
                         part_nodes.g_node[node].eligible_q, eligible[node]));
        if (part_nodes.g_node[node].eligible_q !== path_eligible)
          eligibility_changes++;
      end
    end
  end

  always @(posedge part_nodes.clk) begin
    if (part_nodes.rst === 1'b1)
      reset_seen <= 1'b1;
    cycles++;
  end

  final
    $display("pipe_probe: %m %0d errors in %0d cycles, %0d node-cycles with an eligibility change pending",
             errors, cycles, eligibility_changes);

endmodule

// Input words, held register access and V of txs_part
module part_inputs_probe;

  bit          poison;
  bit          in_reset;
  bit          load_update;
  bit          load_doorbell;
  bit          load_config;
  bit          load_access;
  logic [15:0] vt_copy;
  logic [15:0] vt_before_edge;
  int unsigned errors;
  int unsigned vt_moves;
  int unsigned cases[string];

  initial poison = !$test$plusargs("no_poison");

  function automatic void flag(string what);
    errors++;
    if (errors <= 20)
      $display("PIPE_PROBE ERROR %m at %0t: %s", $time, what);
  endfunction

  assign in_reset = txs_part.rst !== 1'b0;

  always @(negedge txs_part.clk) begin
    load_update = txs_part.upd_valid === 1'b1;
    load_doorbell = txs_part.db_valid === 1'b1;
    load_config = txs_part.cfg_valid === 1'b1;
    load_access = txs_part.access_load === 1'b1;
  end

  // Sample V 60 ps before each rising edge. The unit bench sets vt with a blocking assignment in the
  // time step of a rising edge, where a copy clocked on that edge would race the bench.
  always @(negedge txs_part.clk) begin
    #0.5;
    vt_before_edge = txs_part.vt;
  end

  // poison the input words that the edge left alone
  always @(posedge txs_part.clk) begin
    vt_copy <= vt_before_edge;
    #0.1;
    if (poison) begin
      if (!load_update) begin
        force txs_part.upd_node_q = 'x;
        force txs_part.upd_queue_q = 'x;
        force txs_part.upd_bytes_q = 'x;
        force txs_part.upd_empty_q = 'x;
        release txs_part.upd_node_q;
        release txs_part.upd_queue_q;
        release txs_part.upd_bytes_q;
        release txs_part.upd_empty_q;
      end

      if (!load_doorbell) begin
        force txs_part.db_queue_q = 'x;
        force txs_part.db_restart_q = 'x;
        force txs_part.db_stop_q = 'x;
        force txs_part.db_pair_q = 'x;
        release txs_part.db_queue_q;
        release txs_part.db_restart_q;
        release txs_part.db_stop_q;
        release txs_part.db_pair_q;
      end

      if (!load_config) begin
        force txs_part.cfg_write_q = 'x;
        force txs_part.cfg_addr_q = 'x;
        force txs_part.cfg_wdata_q = 'x;
        release txs_part.cfg_write_q;
        release txs_part.cfg_addr_q;
        release txs_part.cfg_wdata_q;
      end

      if (!load_access && txs_part.access_pending === 1'b0) begin
        force txs_part.access_write = 'x;
        force txs_part.access_address = 'x;
        force txs_part.access_data = 'x;
        release txs_part.access_write;
        release txs_part.access_address;
        release txs_part.access_data;
      end
    end
  end

  // V must equal the ungated copy, and the queue and issue strobes must stay known
  always @(negedge txs_part.clk) begin
    if (vt_copy !== txs_part.vt_q && !$isunknown(vt_copy))
      flag($sformatf("vt_q is %h, the ungated copy %h", txs_part.vt_q, vt_copy));
    if (txs_part.vt !== txs_part.vt_q)
      vt_moves++;
    if (!in_reset) begin
      if ($isunknown({txs_part.complete_valid, txs_part.second_valid, txs_part.doorbell_valid,
                      txs_part.complete_take, txs_part.second_take, txs_part.doorbell_take,
                      txs_part.access_take, txs_part.access_pending, txs_part.issue}))
        flag("a queue or issue strobe is x");
      if (txs_part.complete_valid === 1'b1 && $isunknown(txs_part.complete_word))
        flag("update queue head is x");
      if (txs_part.second_valid === 1'b1 && $isunknown(txs_part.second_word))
        flag("second update is x");
      if (txs_part.doorbell_valid === 1'b1 && $isunknown(txs_part.doorbell_word))
        flag("doorbell queue head is x");
      if (txs_part.access_pending === 1'b1
          && $isunknown({txs_part.access_write, txs_part.access_address, txs_part.access_data}))
        flag("held register access is x");
      if (txs_part.issue === 1'b1 && $isunknown(txs_part.issue_op))
        flag("issued operation is x");
    end
  end

  always @(negedge txs_part.clk) begin
    if (txs_part.access_start === 1'b1 && txs_part.access_pending === 1'b1)
      cases["access_start_while_pending"]++;
    if (txs_part.access_take === 1'b1)
      cases["access_take"]++;
    if (txs_part.upd_valid_q === 1'b1 && txs_part.u_update_queue.empty === 1'b1)
      cases["update_bypass"]++;
    if (txs_part.u_update_queue.count === 4'd8)
      cases["update_queue_full"]++;
    if (txs_part.db_valid_q === 1'b1 && txs_part.u_doorbell_queue.empty === 1'b1)
      cases["doorbell_bypass"]++;
    if (txs_part.u_doorbell_queue.count === 3'd4)
      cases["doorbell_queue_full"]++;
    if (txs_part.rst === 1'b1 && txs_part.upd_valid === 1'b1)
      cases["update_at_reset"]++;
  end

  final begin
    string line;
    line = "";
    foreach (cases[name])
      line = {line, $sformatf(" %s %0d", name, cases[name])};
    $display("pipe_probe: %m cases%s", line);
    $display("pipe_probe: %m %0d errors, V moved in %0d cycles, poison %s", errors, vt_moves, poison ? "on" : "off");
  end

endmodule

bind part_select select_gating_probe u_select_probe ();
bind part_select order_shadow_probe u_order_probe ();
bind part_nodes nodes_shadow_probe u_nodes_probe ();
bind txs_part part_inputs_probe u_inputs_probe ();
