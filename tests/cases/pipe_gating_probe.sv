// Pipeline gating probe
`timescale 1ns/1ps

// Every gated stage register of part_pipe that was not loaded at a clock edge is set to x just
// after the edge. It stays x until its gate opens again, so any reader that uses a held value
// carries the x into a checked port. late_word is left alone because it is held by design.
module pipe_gating_probe;

  bit          poison;
  bit          load_s1;
  bit          load_s2;
  bit          load_s3;
  bit          load_s4;
  bit          load_s5;
  bit          load_f1;
  bit          load_f2;
  bit          load_search;
  bit          load_done;
  bit          load_tag;
  int unsigned holds[10];
  int unsigned loads[10];
  int unsigned errors;
  bit          in_reset;
  int unsigned cases[string];

  initial poison = !$test$plusargs("no_poison");

  // print the first 20 errors and count the rest
  function automatic void flag(string what);
    errors++;
    if (errors <= 20)
      $display("PIPE_PROBE ERROR %m at %0t: %s", $time, what);
  endfunction

  assign in_reset = part_pipe.rst !== 1'b0;

  // sample the gate enables in mid-cycle, where they hold their value for the next edge
  always @(negedge part_pipe.clk) begin
    load_s1 = part_pipe.issue;
    load_s2 = part_pipe.s1_valid;
    load_s3 = part_pipe.s2_valid;
    load_s4 = part_pipe.s4_load;
    load_s5 = part_pipe.s4_valid;
    load_f1 = part_pipe.read_follow;
    load_f2 = part_pipe.f1_valid;
    load_search = part_pipe.f1_valid || (part_pipe.s4_valid && part_pipe.s4_kind == part_pkg::OP_COMPLETE);
    load_done = part_pipe.done_load;
    load_tag = part_pipe.tag_store;
  end

  // poison the registers that the edge left alone
  always @(posedge part_pipe.clk) begin
    #0.1;
    if (poison) begin
      if (!load_s1) begin
        force part_pipe.s1_op = 'x;
        release part_pipe.s1_op;
      end

      if (!load_s2) begin
        force part_pipe.s2_op = 'x;
        force part_pipe.s2_flag_row = 'x;
        force part_pipe.s2_group_weights = 'x;
        force part_pipe.s2_queue_weight = 'x;
        force part_pipe.s2_group_weight = 'x;
        force part_pipe.s2_node_weight = 'x;
        force part_pipe.s2_branch_weight = 'x;
        release part_pipe.s2_op;
        release part_pipe.s2_flag_row;
        release part_pipe.s2_group_weights;
        release part_pipe.s2_queue_weight;
        release part_pipe.s2_group_weight;
        release part_pipe.s2_node_weight;
        release part_pipe.s2_branch_weight;
      end

      if (!load_s3) begin
        force part_pipe.s3_op = 'x;
        force part_pipe.s3_vt = 'x;
        force part_pipe.s3_flag_row = 'x;
        force part_pipe.s3_group_weights = 'x;
        force part_pipe.s3_tag_row = 'x;
        force part_pipe.s3_group_row = 'x;
        force part_pipe.s3_queue_tags = 'x;
        force part_pipe.s3_group_tags = 'x;
        force part_pipe.s3_queue_lag = 'x;
        force part_pipe.s3_group_lag = 'x;
        force part_pipe.s3_node_lag = 'x;
        force part_pipe.s3_queue_keeps = 'x;
        force part_pipe.s3_group_keeps = 'x;
        force part_pipe.s3_node_keeps = 'x;
        force part_pipe.s3_queue_charge = 'x;
        force part_pipe.s3_group_charge = 'x;
        force part_pipe.s3_node_charge = 'x;
        force part_pipe.s3_branch_charge = 'x;
        force part_pipe.s3_node_weight = 'x;
        force part_pipe.s3_branch_weight = 'x;
        force part_pipe.s3_node_start = 'x;
        force part_pipe.s3_node_finish = 'x;
        force part_pipe.s3_node_mask = 'x;
        force part_pipe.s3_node_rung = 'x;
        force part_pipe.s3_node_winner = 'x;
        release part_pipe.s3_op;
        release part_pipe.s3_vt;
        release part_pipe.s3_flag_row;
        release part_pipe.s3_group_weights;
        release part_pipe.s3_tag_row;
        release part_pipe.s3_group_row;
        release part_pipe.s3_queue_tags;
        release part_pipe.s3_group_tags;
        release part_pipe.s3_queue_lag;
        release part_pipe.s3_group_lag;
        release part_pipe.s3_node_lag;
        release part_pipe.s3_queue_keeps;
        release part_pipe.s3_group_keeps;
        release part_pipe.s3_node_keeps;
        release part_pipe.s3_queue_charge;
        release part_pipe.s3_group_charge;
        release part_pipe.s3_node_charge;
        release part_pipe.s3_branch_charge;
        release part_pipe.s3_node_weight;
        release part_pipe.s3_branch_weight;
        release part_pipe.s3_node_start;
        release part_pipe.s3_node_finish;
        release part_pipe.s3_node_mask;
        release part_pipe.s3_node_rung;
        release part_pipe.s3_node_winner;
      end

      if (!load_s4) begin
        force part_pipe.s4_kind = 'x;
        force part_pipe.s4_node = 'x;
        force part_pipe.s4_group = 'x;
        force part_pipe.s4_tag_row = 'x;
        force part_pipe.s4_flags = 'x;
        force part_pipe.s4_group_eligible = 'x;
        force part_pipe.s4_group_key = 'x;
        force part_pipe.s4_group_start = 'x;
        force part_pipe.s4_mask = 'x;
        force part_pipe.s4_node_start = 'x;
        release part_pipe.s4_kind;
        release part_pipe.s4_node;
        release part_pipe.s4_group;
        release part_pipe.s4_tag_row;
        release part_pipe.s4_flags;
        release part_pipe.s4_group_eligible;
        release part_pipe.s4_group_key;
        release part_pipe.s4_group_start;
        release part_pipe.s4_mask;
        release part_pipe.s4_node_start;
      end

      if (!load_s5) begin
        force part_pipe.s5_kind = 'x;
        force part_pipe.s5_node = 'x;
        force part_pipe.s5_group = 'x;
        force part_pipe.s5_mask = 'x;
        force part_pipe.s5_node_start = 'x;
        force part_pipe.s5_node_eligible = 'x;
        force part_pipe.s5_found = 'x;
        force part_pipe.s5_winner = 'x;
        force part_pipe.s5_winner_eligible = 'x;
        force part_pipe.s5_winner_start = 'x;
        force part_pipe.s5_wake_valid = 'x;
        force part_pipe.s5_wake = 'x;
        release part_pipe.s5_kind;
        release part_pipe.s5_node;
        release part_pipe.s5_group;
        release part_pipe.s5_mask;
        release part_pipe.s5_node_start;
        release part_pipe.s5_node_eligible;
        release part_pipe.s5_found;
        release part_pipe.s5_winner;
        release part_pipe.s5_winner_eligible;
        release part_pipe.s5_winner_start;
        release part_pipe.s5_wake_valid;
        release part_pipe.s5_wake;
      end

      if (!load_f1) begin
        force part_pipe.f1_node = 'x;
        force part_pipe.f1_group = 'x;
        force part_pipe.f1_mask = 'x;
        force part_pipe.f1_path_base = 'x;
        force part_pipe.f1_eligible_base = 'x;
        force part_pipe.f1_wake_valid = 'x;
        force part_pipe.f1_wake = 'x;
        release part_pipe.f1_node;
        release part_pipe.f1_group;
        release part_pipe.f1_mask;
        release part_pipe.f1_path_base;
        release part_pipe.f1_eligible_base;
        release part_pipe.f1_wake_valid;
        release part_pipe.f1_wake;
      end

      if (!load_f2) begin
        force part_pipe.f2_node = 'x;
        force part_pipe.f2_group = 'x;
        force part_pipe.f2_mask = 'x;
        force part_pipe.f2_path_base = 'x;
        force part_pipe.f2_eligible_base = 'x;
        force part_pipe.f2_wake_valid = 'x;
        force part_pipe.f2_wake = 'x;
        release part_pipe.f2_node;
        release part_pipe.f2_group;
        release part_pipe.f2_mask;
        release part_pipe.f2_path_base;
        release part_pipe.f2_eligible_base;
        release part_pipe.f2_wake_valid;
        release part_pipe.f2_wake;
      end

      if (!load_search) begin
        force part_pipe.search_row = 'x;
        force part_pipe.search_flags = 'x;
        force part_pipe.search_eligible = 'x;
        force part_pipe.search_key = 'x;
        release part_pipe.search_row;
        release part_pipe.search_flags;
        release part_pipe.search_eligible;
        release part_pipe.search_key;
      end

      if (!load_done) begin
        force part_pipe.done_node = 'x;
        force part_pipe.done_group = 'x;
        force part_pipe.done_group_found = 'x;
        force part_pipe.done_mask = 'x;
        force part_pipe.done_path_base = 'x;
        force part_pipe.done_eligible_base = 'x;
        force part_pipe.done_wake_valid = 'x;
        force part_pipe.done_wake = 'x;
        force part_pipe.done_queue_found = 'x;
        force part_pipe.done_queue_eligible = 'x;
        force part_pipe.done_queue = 'x;
        force part_pipe.done_queue_tags = 'x;
        force part_pipe.done_queue_wake_valid = 'x;
        force part_pipe.done_queue_wake = 'x;
        release part_pipe.done_node;
        release part_pipe.done_group;
        release part_pipe.done_group_found;
        release part_pipe.done_mask;
        release part_pipe.done_path_base;
        release part_pipe.done_eligible_base;
        release part_pipe.done_wake_valid;
        release part_pipe.done_wake;
        release part_pipe.done_queue_found;
        release part_pipe.done_queue_eligible;
        release part_pipe.done_queue;
        release part_pipe.done_queue_tags;
        release part_pipe.done_queue_wake_valid;
        release part_pipe.done_queue_wake;
      end

      if (!load_tag) begin
        force part_pipe.tag_pending_index = 'x;
        force part_pipe.tag_pending_row = 'x;
        force part_pipe.tag_pending_data = 'x;
        release part_pipe.tag_pending_index;
        release part_pipe.tag_pending_row;
        release part_pipe.tag_pending_data;
      end
    end

    // count loads and holds of each group
    foreach (holds[group]) begin
      bit loaded;
      case (group)
        0: loaded = load_s1;
        1: loaded = load_s2;
        2: loaded = load_s3;
        3: loaded = load_s4;
        4: loaded = load_s5;
        5: loaded = load_f1;
        6: loaded = load_f2;
        7: loaded = load_search;
        8: loaded = load_done;
        default: loaded = load_tag;
      endcase
      if (loaded)
        loads[group]++;
      else
        holds[group]++;
    end
  end

  // check every strobe, address and write word that leaves the pipeline
  always @(negedge part_pipe.clk) begin
    if (!in_reset) begin
      // gate enables and valids
      if ($isunknown({part_pipe.issue, part_pipe.s1_valid, part_pipe.s2_valid, part_pipe.s3_valid,
                      part_pipe.s4_load, part_pipe.s4_valid, part_pipe.s5_valid, part_pipe.read_follow,
                      part_pipe.f1_valid, part_pipe.f2_valid, part_pipe.done_load, part_pipe.done_valid,
                      part_pipe.tag_store, part_pipe.tag_pending, part_pipe.follow}))
        flag("a gate enable or stage valid is x");

      // macro strobes
      if ($isunknown({part_pipe.tag_enable, part_pipe.tag_store_enable, part_pipe.flag_enable,
                      part_pipe.flag_store_enable, part_pipe.weight_enable, part_pipe.weight_store_enable,
                      part_pipe.group_read, part_pipe.group_store_enable}))
        flag("a macro enable is x");

      // macro addresses and write words
      for (int index = 0; index < 4; index++) begin
        if (part_pipe.tag_enable[index] === 1'b1 && $isunknown(part_pipe.tag_address[index]))
          flag($sformatf("tag macro %0d address is x", index));
        if (part_pipe.tag_store_enable[index] === 1'b1 && $isunknown(part_pipe.tag_wdata[index]))
          flag($sformatf("tag macro %0d write word is x", index));
        if (part_pipe.group_store_enable[index] === 1'b1
            && $isunknown({part_pipe.group_write_address, part_pipe.group_mask, part_pipe.group_wdata}))
          flag($sformatf("group file %0d write is x", index));
      end
      for (int index = 0; index < 2; index++) begin
        if (part_pipe.flag_enable[index] === 1'b1 && $isunknown(part_pipe.flag_address[index]))
          flag($sformatf("flag macro %0d address is x", index));
        if (part_pipe.flag_store_enable[index] === 1'b1 && $isunknown(part_pipe.flag_wdata[index]))
          flag($sformatf("flag macro %0d write word is x", index));
      end
      if (part_pipe.weight_enable === 1'b1 && $isunknown(part_pipe.weight_address))
        flag("group weight macro address is x");
      if (part_pipe.weight_store_enable === 1'b1 && $isunknown(part_pipe.weight_wdata))
        flag("group weight macro write word is x");
      if (part_pipe.group_read === 1'b1 && $isunknown(part_pipe.s1_op.node))
        flag("group file read address is x");

      // node and branch writes
      if ($isunknown({part_pipe.tag_write, part_pipe.weight_write, part_pipe.winner_write,
                      part_pipe.branch_tag_write, part_pipe.branch_weight_write,
                      part_pipe.update_state_write, part_pipe.update_mask_write, part_pipe.update_rung_write,
                      part_pipe.update_release, part_pipe.finish_state_write, part_pipe.finish_mask_write,
                      part_pipe.finish_release}))
        flag("a node or branch write strobe is x");
      if (part_pipe.tag_write === 1'b1
          && $isunknown({part_pipe.tag_node, part_pipe.tag_start, part_pipe.tag_finish}))
        flag("node tag write is x");
      if (part_pipe.weight_write === 1'b1 && $isunknown({part_pipe.weight_node, part_pipe.weight_value}))
        flag("node weight write is x");
      if (part_pipe.winner_write === 1'b1
          && $isunknown({part_pipe.winner_node, part_pipe.winner_queue, part_pipe.winner_start,
                         part_pipe.winner_finish, part_pipe.winner_path, part_pipe.winner_eligible,
                         part_pipe.winner_wake_valid}))
        flag("winner write is x");
      if (part_pipe.winner_write === 1'b1 && part_pipe.winner_wake_valid === 1'b1
          && $isunknown(part_pipe.winner_wake))
        flag("winner wake time is x");
      if (part_pipe.branch_tag_write === 1'b1
          && $isunknown({part_pipe.branch_tag_index, part_pipe.branch_tag_start, part_pipe.branch_tag_finish}))
        flag("branch tag write is x");
      if (part_pipe.branch_weight_write === 1'b1
          && $isunknown({part_pipe.branch_weight_index, part_pipe.branch_weight_value}))
        flag("branch weight write is x");
      if (part_pipe.update_state_write === 1'b1 && $isunknown({part_pipe.update_node, part_pipe.update_state}))
        flag("write-stage state write is x");
      if (part_pipe.update_mask_write === 1'b1 && $isunknown({part_pipe.update_node, part_pipe.update_mask}))
        flag("write-stage mask write is x");
      if (part_pipe.update_rung_write === 1'b1 && $isunknown({part_pipe.update_node, part_pipe.update_rung}))
        flag("write-stage rung write is x");
      if (part_pipe.update_release === 1'b1 && $isunknown(part_pipe.update_node))
        flag("write-stage release node is x");
      if (part_pipe.finish_state_write === 1'b1 && $isunknown({part_pipe.finish_node, part_pipe.finish_state}))
        flag("finish-stage state write is x");
      if (part_pipe.finish_mask_write === 1'b1 && $isunknown({part_pipe.finish_node, part_pipe.finish_mask}))
        flag("finish-stage mask write is x");
      if (part_pipe.finish_release === 1'b1 && $isunknown(part_pipe.finish_node))
        flag("finish-stage release node is x");

      // reads of node entries by the stages
      if (part_pipe.s1_valid === 1'b1
          && $isunknown({part_pipe.weight_read_node, part_pipe.node_weight, part_pipe.branch_weight}))
        flag("weight read of the multiply stage is x");
      if (part_pipe.s2_valid === 1'b1 && $isunknown(part_pipe.read_node))
        flag("node read a stage ahead of the write is x");
      if (part_pipe.s3_valid === 1'b1 && $isunknown(part_pipe.state_node))
        flag("live state read of the write stage is x");

      // follow-on queue and its reads
      if ($isunknown({part_pipe.follow_valid, part_pipe.follow_room, part_pipe.follow_late_free,
                      part_pipe.parents_in_flight}))
        flag("follow-on queue status is x");
      if (part_pipe.follow === 1'b1
          && $isunknown({part_pipe.s5_node, part_pipe.s5_winner, part_pipe.s5_mask, part_pipe.path_base,
                         part_pipe.eligible_base, part_pipe.s5_wake_valid}))
        flag("follow-on push word is x");
      if (part_pipe.follow_valid === 1'b1 && $isunknown(part_pipe.follow_bank))
        flag("follow-on bank is x");
      // the word is {node, group, mask, path base, eligible, wake valid, wake}, 51 bits
      if (part_pipe.read_follow === 1'b1 && $isunknown(part_pipe.read_word[50:16]))
        flag("follow-on read word is x");

      // register access result
      if ($isunknown(part_pipe.cfg_ack))
        flag("cfg_ack is x");
      if (part_pipe.cfg_ack === 1'b1 && $isunknown(part_pipe.cfg_rdata))
        flag("cfg_rdata is x with cfg_ack");
      if (part_pipe.cfg_ack === 1'b0 && part_pipe.cfg_rdata !== '0)
        flag("cfg_rdata is not 0 outside cfg_ack");
    end
  end

  // count the cases that the run went through
  always @(negedge part_pipe.clk) begin
    if (part_pipe.issue === 1'b1 && part_pipe.s1_valid === 1'b1)
      cases["back_to_back"]++;
    if (part_pipe.issue === 1'b1 && part_pipe.s1_valid === 1'b1 && part_pipe.issue_op.node === part_pipe.s1_op.node)
      cases["same_node"]++;
    if (part_pipe.issue === 1'b1 && part_pipe.s1_valid !== 1'b1 && part_pipe.s2_valid !== 1'b1
        && part_pipe.s3_valid !== 1'b1 && part_pipe.done_valid !== 1'b1)
      cases["from_idle"]++;
    if (part_pipe.f1_valid === 1'b1 && part_pipe.s4_valid === 1'b1)
      cases["follow_and_group_search"]++;
    if (part_pipe.follow_take === 1'b1 && part_pipe.follow_late === 1'b1)
      cases["late_take"]++;
    if (part_pipe.follow_take === 1'b1 && part_pipe.u_follow_queue.empty === 1'b0)
      cases["queued_take"]++;
    if (part_pipe.follow_room === 1'b0)
      cases["no_follow_room"]++;
    if (part_pipe.own_search === 1'b1)
      cases["own_search"]++;
    if (part_pipe.finish_mask_write === 1'b1)
      cases["finish_heal"]++;
    if (part_pipe.tag_store === 1'b1 && part_pipe.tag_pending === 1'b1)
      cases["tag_back_to_back"]++;
    if (part_pipe.rst === 1'b1 && part_pipe.issue === 1'b1)
      cases["issue_at_reset"]++;
    if (part_pipe.rst === 1'b1 && part_pipe.s3_valid === 1'b1)
      cases["write_stage_at_reset"]++;
    if (part_pipe.cfg_ack === 1'b1)
      cases["cfg_ack"]++;
  end

  final begin
    string line;
    line = "";
    foreach (cases[name])
      line = {line, $sformatf(" %s %0d", name, cases[name])};
    $display("pipe_probe: %m cases%s", line);
    $display("pipe_probe: %m loads/holds s1 %0d/%0d s2 %0d/%0d s3 %0d/%0d s4 %0d/%0d s5 %0d/%0d",
             loads[0], holds[0], loads[1], holds[1], loads[2], holds[2], loads[3], holds[3], loads[4], holds[4]);
    $display("pipe_probe: %m loads/holds f1 %0d/%0d f2 %0d/%0d search %0d/%0d done %0d/%0d tag %0d/%0d",
             loads[5], holds[5], loads[6], holds[6], loads[7], holds[7], loads[8], holds[8], loads[9], holds[9]);
    $display("pipe_probe: %m %0d errors, poison %s", errors, poison ? "on" : "off");
  end

endmodule

// Partition outputs seen by the top
module part_output_probe;

  int unsigned errors;

  function automatic void flag(string what);
    errors++;
    if (errors <= 20)
      $display("PIPE_PROBE ERROR %m at %0t: %s", $time, what);
  endfunction

  int unsigned no_credit;

  always @(negedge txs_part.clk) begin
    if (txs_part.u_select.credits === '0)
      no_credit++;
    if (txs_part.rst === 1'b0) begin
      if ($isunknown({txs_part.cand_valid, txs_part.cand_busy, txs_part.upd_credit, txs_part.db_credit,
                      txs_part.cfg_ack}))
        flag("a partition strobe is x");
      if (txs_part.cand_valid === 1'b1
          && $isunknown({txs_part.cand_node, txs_part.cand_queue, txs_part.cand_start, txs_part.cand_finish,
                         txs_part.cand_time}))
        flag("candidate is x");
    end
  end

  final
    $display("pipe_probe: %m %0d errors, %0d cycles without candidate credit", errors, no_credit);

endmodule

bind part_pipe pipe_gating_probe u_gating_probe ();
bind txs_part part_output_probe u_output_probe ();
