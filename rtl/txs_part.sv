// Menkent-TXS partition
module txs_part
  import txs_pkg::*;
  import part_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out,
  input  logic [15:0] vt,
  input  logic        upd_valid,
  input  logic [5:0]  upd_node,
  input  logic [5:0]  upd_queue,
  input  logic [15:0] upd_bytes,
  input  logic        upd_empty,
  output logic        upd_credit,
  output logic        cand_valid,
  output logic [5:0]  cand_node,
  output logic [5:0]  cand_queue,
  output logic [15:0] cand_start,
  output logic [15:0] cand_finish,
  output logic [15:0] cand_time,
  output logic        cand_busy,
  input  logic        cand_credit,
  input  logic        db_valid,
  input  logic [11:0] db_queue,
  input  logic        db_restart,
  input  logic        db_stop,
  input  logic        db_pair,
  output logic        db_credit,
  input  logic        cfg_valid,
  input  logic        cfg_write,
  input  logic [15:0] cfg_addr,
  input  logic [11:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata
);

  // scan chains are stitched in the layout flow
  assign scan_out = '0;

  logic unused_inputs;
  assign unused_inputs = ^{test_mode, scan_in};

  // register inputs
  logic [15:0] vt_q;
  logic        upd_valid_q;
  logic [5:0]  upd_node_q;
  logic [5:0]  upd_queue_q;
  logic [15:0] upd_bytes_q;
  logic        upd_empty_q;
  logic        db_valid_q;
  logic [11:0] db_queue_q;
  logic        db_restart_q;
  logic        db_stop_q;
  logic        db_pair_q;
  logic        cfg_valid_q;
  logic        cfg_seen_q;
  logic        cfg_write_q;
  logic [15:0] cfg_addr_q;
  logic [11:0] cfg_wdata_q;
  logic        cand_credit_q;
  logic        vt_clk;
  logic        upd_clk;
  logic        db_clk;
  logic        cfg_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      upd_valid_q <= 1'b0;
      db_valid_q <= 1'b0;
      cfg_valid_q <= 1'b0;
      cfg_seen_q <= 1'b0;
      cand_credit_q <= 1'b0;
    end else begin
      upd_valid_q <= upd_valid;
      db_valid_q <= db_valid;
      cfg_valid_q <= cfg_valid;
      cfg_seen_q <= cfg_valid_q;
      cand_credit_q <= cand_credit;
    end
  end

  // load V only when it moves
  txs_clock_gate u_vt_gate (
    .clk(clk),
    .enable(vt != vt_q),
    .scan_en(scan_en),
    .gated_clk(vt_clk)
  );

  always_ff @(posedge vt_clk) begin
    vt_q <= vt;
  end

  // load each input word with its valid, since the queues and the access register read it only then
  txs_clock_gate u_upd_gate (
    .clk(clk),
    .enable(upd_valid),
    .scan_en(scan_en),
    .gated_clk(upd_clk)
  );

  txs_clock_gate u_db_gate (
    .clk(clk),
    .enable(db_valid),
    .scan_en(scan_en),
    .gated_clk(db_clk)
  );

  txs_clock_gate u_cfg_gate (
    .clk(clk),
    .enable(cfg_valid),
    .scan_en(scan_en),
    .gated_clk(cfg_clk)
  );

  always_ff @(posedge upd_clk) begin
    upd_node_q <= upd_node;
    upd_queue_q <= upd_queue;
    upd_bytes_q <= upd_bytes;
    upd_empty_q <= upd_empty;
  end

  always_ff @(posedge db_clk) begin
    db_queue_q <= db_queue;
    db_restart_q <= db_restart;
    db_stop_q <= db_stop;
    db_pair_q <= db_pair;
  end

  always_ff @(posedge cfg_clk) begin
    cfg_write_q <= cfg_write;
    cfg_addr_q <= cfg_addr;
    cfg_wdata_q <= cfg_wdata;
  end

  // queue updates and doorbells
  logic        complete_valid;
  logic [28:0] complete_word;
  logic        complete_take;
  logic        second_valid;
  logic [28:0] second_word;
  logic        second_take;
  logic        doorbell_valid;
  logic [14:0] doorbell_word;
  logic        doorbell_take;

  part_lookahead_queue #(
    .WIDTH(29),
    .DEPTH(UPDATE_DEPTH)
  ) u_update_queue (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .push(upd_valid_q),
    .push_data({upd_node_q, upd_queue_q, upd_bytes_q, upd_empty_q}),
    .take_first(complete_take),
    .take_second(second_take),
    .first_valid(complete_valid),
    .first_data(complete_word),
    .second_valid(second_valid),
    .second_data(second_word)
  );

  part_queue #(
    .WIDTH(15),
    .DEPTH(DOORBELL_DEPTH)
  ) u_doorbell_queue (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .push(db_valid_q),
    .push_data({db_pair_q, db_queue_q, db_restart_q, db_stop_q}),
    .take(doorbell_take),
    .head_valid(doorbell_valid),
    .head_data(doorbell_word)
  );

  // hold one register access from the rising edge of its valid until it issues
  logic        access_start;
  logic        access_pending;
  logic        access_write;
  logic [15:0] access_address;
  logic [11:0] access_data;
  logic [2:0]  access_wait;
  logic        access_take;
  logic        access_load;
  logic        access_clk;

  assign access_start = cfg_valid_q && !cfg_seen_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      access_pending <= 1'b0;
      access_wait <= '0;
    end else begin
      if (access_take)
        access_pending <= 1'b0;
      else if (access_start)
        access_pending <= 1'b1;

      if (access_pending && !access_take && !access_wait[2])
        access_wait <= access_wait + 1'b1;
      else if (!access_pending || access_take)
        access_wait <= '0;
    end
  end

  assign access_load = access_start && !access_pending;

  txs_clock_gate u_access_gate (
    .clk(clk),
    .enable(access_load),
    .scan_en(scan_en),
    .gated_clk(access_clk)
  );

  always_ff @(posedge access_clk) begin
    access_write <= cfg_write_q;
    access_address <= cfg_addr_q;
    access_data <= cfg_wdata_q;
  end

  // node and branch entries
  logic        init_done;
  logic        issue;
  op_t         issue_op;
  logic        refresh_valid;
  logic [5:0]  refresh_node;
  logic        refresh_take;
  logic        offer;
  logic [5:0]  offer_node;
  logic        follow_valid;
  logic        follow_bank;
  logic        follow_room;
  logic        follow_late_free;
  logic        follow_take;
  logic        follow_late;

  logic [5:0]  weight_read_node;
  logic [11:0] node_weight;
  logic [11:0] branch_weight;
  logic [5:0]  read_node;
  logic [23:0] node_start;
  logic [15:0] node_finish;
  logic [7:0]  node_mask;
  logic        node_rung;
  logic [5:0]  node_winner;
  logic [23:0] branch_start;
  logic [15:0] branch_finish;
  logic [5:0]  state_node;
  logic [1:0]  node_state;
  logic        branch_backlogged;

  logic        tag_write;
  logic [5:0]  tag_node;
  logic [23:0] tag_start;
  logic [15:0] tag_finish;
  logic        weight_write;
  logic [5:0]  weight_node;
  logic [11:0] weight_value;
  logic        winner_write;
  logic [5:0]  winner_node;
  logic [5:0]  winner_queue;
  logic [15:0] winner_start;
  logic [15:0] winner_finish;
  logic [15:0] winner_path;
  logic        winner_eligible;
  logic        winner_wake_valid;
  logic [15:0] winner_wake;
  logic        branch_tag_write;
  logic [2:0]  branch_tag_index;
  logic [23:0] branch_tag_start;
  logic [15:0] branch_tag_finish;
  logic        branch_weight_write;
  logic [2:0]  branch_weight_index;
  logic [11:0] branch_weight_value;
  logic [5:0]  update_node;
  logic        update_state_write;
  logic [1:0]  update_state;
  logic        update_mask_write;
  logic [7:0]  update_mask;
  logic        update_rung_write;
  logic        update_rung;
  logic        update_release;
  logic        update_handover;
  logic        issue_handed;
  logic [5:0]  finish_node;
  logic        finish_state_write;
  logic [1:0]  finish_state;
  logic        finish_mask_write;
  logic [7:0]  finish_mask;
  logic        finish_release;

  logic [63:0]       busy;
  logic [63:0]       stale;
  logic [63:0]       offerable;
  logic [63:0]       eligible;
  logic [63:0][15:0] finish;
  logic [63:0][15:0] path;
  logic [63:0][5:0]  winner;
  logic [63:0][15:0] winner_starts;
  logic [63:0][15:0] winner_finishes;
  logic [7:0][15:0]  branch_starts;
  logic [7:0][15:0]  branch_finishes;
  logic              backlogged;

  part_nodes u_nodes (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .vt(vt_q),
    .tag_write(tag_write),
    .tag_node(tag_node),
    .tag_start(tag_start),
    .tag_finish(tag_finish),
    .weight_write(weight_write),
    .weight_node(weight_node),
    .weight_value(weight_value),
    .winner_write(winner_write),
    .winner_node(winner_node),
    .winner_queue(winner_queue),
    .winner_start(winner_start),
    .winner_finish(winner_finish),
    .winner_path(winner_path),
    .winner_eligible(winner_eligible),
    .winner_wake_valid(winner_wake_valid),
    .winner_wake(winner_wake),
    .branch_tag_write(branch_tag_write),
    .branch_tag_index(branch_tag_index),
    .branch_tag_start(branch_tag_start),
    .branch_tag_finish(branch_tag_finish),
    .branch_weight_write(branch_weight_write),
    .branch_weight_index(branch_weight_index),
    .branch_weight_value(branch_weight_value),
    .update_node(update_node),
    .update_state_write(update_state_write),
    .update_state(update_state),
    .update_mask_write(update_mask_write),
    .update_mask(update_mask),
    .update_rung_write(update_rung_write),
    .update_rung(update_rung),
    .update_release(update_release),
    .finish_node(finish_node),
    .finish_state_write(finish_state_write),
    .finish_state(finish_state),
    .finish_mask_write(finish_mask_write),
    .finish_mask(finish_mask),
    .finish_release(finish_release),
    .lock(issue && issue_op.locks),
    .lock_handed(issue_handed),
    .lock_node(issue_op.node),
    .offer(offer),
    .offer_node(offer_node),
    .weight_read_node(weight_read_node),
    .weight_read(node_weight),
    .branch_weight_read(branch_weight),
    .read_node(read_node),
    .read_start(node_start),
    .read_finish(node_finish),
    .read_mask(node_mask),
    .read_rung(node_rung),
    .read_winner(node_winner),
    .state_node(state_node),
    .state_read(node_state),
    .branch_start_read(branch_start),
    .branch_finish_read(branch_finish),
    .branch_backlogged_read(branch_backlogged),
    .busy(busy),
    .stale(stale),
    .offerable(offerable),
    .eligible(eligible),
    .finish(finish),
    .path(path),
    .winner(winner),
    .winner_starts(winner_starts),
    .winner_finishes(winner_finishes),
    .branch_start(branch_starts),
    .branch_finish(branch_finishes),
    .backlogged(backlogged)
  );

  // pick stale nodes for refresh
  part_refresh u_refresh (
    .clk(clk),
    .rst(rst),
    .stale(stale),
    .take(refresh_take),
    .refresh_valid(refresh_valid),
    .refresh_node(refresh_node)
  );

  // issue operations
  part_issue u_issue (
    .clk(clk),
    .rst(rst),
    .init_done(init_done),
    .busy(busy),
    .offerable(offerable),
    .stale(stale),
    .update_release(update_release),
    .update_node(update_node),
    .finish_release(finish_release),
    .finish_node(finish_node),
    .update_handover(update_handover),
    .follow_valid(follow_valid),
    .follow_bank(follow_bank),
    .follow_room(follow_room),
    .follow_late_free(follow_late_free),
    .follow_take(follow_take),
    .follow_late(follow_late),
    .complete_valid(complete_valid),
    .complete_word(complete_word),
    .complete_take(complete_take),
    .second_valid(second_valid),
    .second_word(second_word),
    .second_take(second_take),
    .refresh_valid(refresh_valid),
    .refresh_node(refresh_node),
    .refresh_take(refresh_take),
    .doorbell_valid(doorbell_valid),
    .doorbell_queue(doorbell_word[13:2]),
    .doorbell_restart(doorbell_word[1]),
    .doorbell_stop(doorbell_word[0]),
    .doorbell_pair(doorbell_word[14]),
    .doorbell_take(doorbell_take),
    .access_valid(access_pending),
    .access_write(access_write),
    .access_address(access_address),
    .access_data(access_data),
    .access_urgent(access_wait[2]),
    .access_take(access_take),
    .issue(issue),
    .issue_op(issue_op),
    .issue_handed(issue_handed)
  );

  // run operations through the memories
  part_pipe u_pipe (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .vt(vt_q),
    .issue(issue),
    .issue_op(issue_op),
    .init_done(init_done),
    .follow_valid(follow_valid),
    .follow_bank(follow_bank),
    .follow_take(follow_take),
    .follow_late(follow_late),
    .follow_room(follow_room),
    .follow_late_free(follow_late_free),
    .weight_read_node(weight_read_node),
    .node_weight(node_weight),
    .branch_weight(branch_weight),
    .read_node(read_node),
    .node_start(node_start),
    .node_finish(node_finish),
    .node_mask(node_mask),
    .node_rung(node_rung),
    .node_winner(node_winner),
    .branch_start(branch_start),
    .branch_finish(branch_finish),
    .state_node(state_node),
    .node_state(node_state),
    .branch_backlogged(branch_backlogged),
    .tag_write(tag_write),
    .tag_node(tag_node),
    .tag_start(tag_start),
    .tag_finish(tag_finish),
    .weight_write(weight_write),
    .weight_node(weight_node),
    .weight_value(weight_value),
    .winner_write(winner_write),
    .winner_node(winner_node),
    .winner_queue(winner_queue),
    .winner_start(winner_start),
    .winner_finish(winner_finish),
    .winner_path(winner_path),
    .winner_eligible(winner_eligible),
    .winner_wake_valid(winner_wake_valid),
    .winner_wake(winner_wake),
    .branch_tag_write(branch_tag_write),
    .branch_tag_index(branch_tag_index),
    .branch_tag_start(branch_tag_start),
    .branch_tag_finish(branch_tag_finish),
    .branch_weight_write(branch_weight_write),
    .branch_weight_index(branch_weight_index),
    .branch_weight_value(branch_weight_value),
    .update_node(update_node),
    .update_state_write(update_state_write),
    .update_state(update_state),
    .update_mask_write(update_mask_write),
    .update_mask(update_mask),
    .update_rung_write(update_rung_write),
    .update_rung(update_rung),
    .update_release(update_release),
    .update_handover(update_handover),
    .finish_node(finish_node),
    .finish_state_write(finish_state_write),
    .finish_state(finish_state),
    .finish_mask_write(finish_mask_write),
    .finish_mask(finish_mask),
    .finish_release(finish_release),
    .cfg_ack(cfg_ack),
    .cfg_rdata(cfg_rdata)
  );

  // select candidates
  part_select u_select (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .vt(vt_q),
    .offerable(offerable),
    .eligible(eligible),
    .finish(finish),
    .path(path),
    .winner(winner),
    .winner_starts(winner_starts),
    .winner_finishes(winner_finishes),
    .branch_start(branch_starts),
    .branch_finish(branch_finishes),
    .tag_write(tag_write),
    .tag_node(tag_node),
    .tag_finish(tag_finish),
    .winner_write(winner_write),
    .winner_node(winner_node),
    .winner_path(winner_path),
    .credit_return(cand_credit_q),
    .offer(offer),
    .offer_node(offer_node),
    .cand_valid(cand_valid),
    .cand_node(cand_node),
    .cand_queue(cand_queue),
    .cand_start(cand_start),
    .cand_finish(cand_finish),
    .cand_time(cand_time)
  );

  // return credits and report backlog
  always_ff @(posedge clk) begin
    if (rst) begin
      upd_credit <= 1'b0;
      db_credit <= 1'b0;
      cand_busy <= 1'b0;
    end else begin
      upd_credit <= complete_take || second_take;
      db_credit <= doorbell_take;
      cand_busy <= backlogged;
    end
  end

endmodule
