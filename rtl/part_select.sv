// Candidate selection, levels A and B
module part_select
  import txs_pkg::*;
  import part_pkg::*;
(
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,
  input  logic [15:0]       vt,
  input  logic [63:0]       offerable,
  input  logic [63:0]       eligible,
  input  logic [63:0][15:0] finish,
  input  logic [63:0][15:0] path,
  input  logic [63:0][5:0]  winner,
  input  logic [63:0][15:0] winner_starts,
  input  logic [63:0][15:0] winner_finishes,
  input  logic [7:0][15:0]  branch_start,
  input  logic [7:0][15:0]  branch_finish,
  input  logic              tag_write,
  input  logic [5:0]        tag_node,
  input  logic [15:0]       tag_finish,
  input  logic              winner_write,
  input  logic [5:0]        winner_node,
  input  logic [15:0]       winner_path,
  input  logic              credit_return,
  output logic              offer,
  output logic [5:0]        offer_node,
  output logic              cand_valid,
  output logic [5:0]        cand_node,
  output logic [5:0]        cand_queue,
  output logic [15:0]       cand_start,
  output logic [15:0]       cand_finish,
  output logic [15:0]       cand_time
);

  localparam int CREDITS = 6;
  localparam int PAIRS = NODE_FANOUT * (NODE_FANOUT - 1) / 2;
  localparam int A_PAYLOAD = 16 + 6 + 16 + 16;
  localparam int B_PAYLOAD = 3 + 6 + 16 + 16 + 16;

  logic [7:0]       a_found;
  logic [7:0][2:0]  a_index;
  logic [7:0][15:0] a_time;
  logic [7:0][5:0]  a_queue;
  logic [7:0][15:0] a_start;
  logic [7:0][15:0] a_finish;

  logic       masked_valid;
  logic [2:0] masked_branch;
  logic [2:0] credits;
  logic       credit_next;
  logic       cand_clk;

  // compare a written path time with the other nodes of its branch at once, and a written F a cycle later
  // The delay is safe because a node whose F changes is claimed or not ready in the following cycle.
  logic                         finish_written;
  logic [5:0]                   finish_node;
  logic [15:0]                  finish_value;
  logic [NODE_FANOUT-1:0]       finish_new_first;
  logic [NODE_FANOUT-1:0]       finish_other_first;
  logic [NODE_FANOUT-1:0]       path_new_first;
  logic [NODE_FANOUT-1:0]       path_other_first;
  logic [7:0][PAIRS-1:0]        finish_swap;
  logic [7:0][PAIRS-1:0]        path_swap;
  logic                         finish_clk;

  always_ff @(posedge clk) begin
    if (rst)
      finish_written <= 1'b0;
    else
      finish_written <= tag_write;
  end

  // hold the written F for the compare, which reads it only after a write
  txs_clock_gate u_finish_gate (
    .clk(clk),
    .enable(tag_write),
    .scan_en(scan_en),
    .gated_clk(finish_clk)
  );

  always_ff @(posedge finish_clk) begin
    finish_node <= tag_node;
    finish_value <= tag_finish;
  end

  for (genvar entry = 0; entry < NODE_FANOUT; entry++) begin : g_sibling
    logic [15:0] finish_difference;
    logic [15:0] path_difference;

    assign finish_difference = finish_value - finish[{finish_node[5:3], 3'(entry)}];
    assign path_difference = winner_path - path[{winner_node[5:3], 3'(entry)}];
    assign finish_new_first[entry] = finish_difference[15];
    assign finish_other_first[entry] = finish_difference != '0 && !finish_difference[15];
    assign path_new_first[entry] = path_difference[15];
    assign path_other_first[entry] = path_difference != '0 && !path_difference[15];
  end

  logic unused_order;
  assign unused_order = ^{finish_new_first[NODE_FANOUT-1], finish_other_first[0],
                          path_new_first[NODE_FANOUT-1], path_other_first[0]};

  // keep the pairwise order of each branch, where a swap bit puts the upper node first
  for (genvar branch = 0; branch < BRANCHES_PER_PART; branch++) begin : g_order
    logic finish_order_clk;
    logic path_order_clk;

    // gate each order on a write to a node of the branch
    txs_clock_gate u_finish_order_gate (
      .clk(clk),
      .enable(finish_written && finish_node[5:3] == 3'(branch)),
      .scan_en(scan_en),
      .gated_clk(finish_order_clk)
    );

    txs_clock_gate u_path_order_gate (
      .clk(clk),
      .enable(winner_write && winner_node[5:3] == 3'(branch)),
      .scan_en(scan_en),
      .gated_clk(path_order_clk)
    );

    for (genvar lower = 0; lower < NODE_FANOUT; lower++) begin : g_lower
      for (genvar upper = lower + 1; upper < NODE_FANOUT; upper++) begin : g_upper
        localparam int PAIR = lower * NODE_FANOUT - lower * (lower + 1) / 2 + upper - lower - 1;

        always_ff @(posedge finish_order_clk) begin
          if (finish_written && finish_node == {3'(branch), 3'(lower)})
            finish_swap[branch][PAIR] <= finish_other_first[upper];
          else if (finish_written && finish_node == {3'(branch), 3'(upper)})
            finish_swap[branch][PAIR] <= finish_new_first[lower];
        end

        always_ff @(posedge path_order_clk) begin
          if (winner_write && winner_node == {3'(branch), 3'(lower)})
            path_swap[branch][PAIR] <= path_other_first[upper];
          else if (winner_write && winner_node == {3'(branch), 3'(upper)})
            path_swap[branch][PAIR] <= path_new_first[lower];
        end
      end
    end
  end

  // level B can offer in the next cycle only with a credit in hand or returning now
  assign credit_next = credits != '0 || credit_return;

  // pick the best ready node of each branch (level A)
  for (genvar branch = 0; branch < BRANCHES_PER_PART; branch++) begin : g_level_a
    logic [NODE_FANOUT-1:0][A_PAYLOAD-1:0] payload;
    logic                found;
    logic                found_eligible;
    logic [2:0]          index;
    logic [A_PAYLOAD-1:0] chosen;
    logic [15:0]         chosen_path;
    logic                branch_ahead;
    logic                choice_clk;
    logic                unused_wake_found;
    logic [15:0]         unused_wake;

    for (genvar entry = 0; entry < NODE_FANOUT; entry++) begin : g_entry
      localparam int NODE = NODE_FANOUT * branch + entry;
      assign payload[entry] = {path[NODE], winner[NODE], winner_starts[NODE], winner_finishes[NODE]};
    end

    part_search #(
      .ENTRIES(NODE_FANOUT),
      .PAYLOAD(A_PAYLOAD),
      .PRESORTED(1'b1)
    ) u_search (
      .valid(offerable[NODE_FANOUT*branch +: NODE_FANOUT]),
      .eligible(eligible[NODE_FANOUT*branch +: NODE_FANOUT]),
      .finish(finish[NODE_FANOUT*branch +: NODE_FANOUT]),
      .start(path[NODE_FANOUT*branch +: NODE_FANOUT]),
      .finish_swap(finish_swap[branch]),
      .start_swap(path_swap[branch]),
      .payload(payload),
      .found(found),
      .found_eligible(found_eligible),
      .index(index),
      .winner(chosen),
      .wake_found(unused_wake_found),
      .wake(unused_wake)
    );

    assign chosen_path = chosen[A_PAYLOAD-1 -: 16];

    // register the choice with the branch's own start folded into its path time
    always_ff @(posedge clk) begin
      if (rst)
        a_found[branch] <= 1'b0;
      else
        a_found[branch] <= found;
    end

    assign branch_ahead = !tag_le(branch_start[branch], vt);

    // load the choice only when level B can offer it, since it is read only under a_found and a credit
    txs_clock_gate u_choice_gate (
      .clk(clk),
      .enable(found && credit_next),
      .scan_en(scan_en),
      .gated_clk(choice_clk)
    );

    always_ff @(posedge choice_clk) begin
      a_index[branch] <= index;
      a_time[branch] <= path_extend(branch_ahead ? branch_start[branch] : vt, chosen_path, !found_eligible);
      a_queue[branch] <= chosen[37:32];
      a_start[branch] <= chosen[31:16];
      a_finish[branch] <= chosen[15:0];
    end
  end

  logic [7:0]                  b_valid;
  logic [7:0]                  b_path_eligible;
  logic [7:0][B_PAYLOAD-1:0]   b_payload;
  logic                        b_found;
  logic                        b_eligible;
  logic [2:0]                  b_index;
  logic [B_PAYLOAD-1:0]        b_chosen;
  logic                        unused_wake_found;
  logic [15:0]                 unused_wake;

  // drop choices whose node has left ready, and the branch offered last cycle (level B)
  // Eligibility is taken from the path time against the V of this cycle, so that a node whose wake
  // time is its path time is offered in the cycle V reaches it, before it turns stale.
  for (genvar branch = 0; branch < BRANCHES_PER_PART; branch++) begin : g_level_b
    assign b_path_eligible[branch] = tag_le(a_time[branch], vt);
    assign b_valid[branch] = a_found[branch]
                          && offerable[{3'(branch), a_index[branch]}]
                          && !(masked_valid && masked_branch == 3'(branch));
    assign b_payload[branch] = {a_index[branch], a_queue[branch], a_start[branch], a_finish[branch], a_time[branch]};
  end

  part_search #(
    .ENTRIES(BRANCHES_PER_PART),
    .PAYLOAD(B_PAYLOAD)
  ) u_level_b (
    .valid(b_valid),
    .eligible(b_path_eligible),
    .finish(branch_finish),
    .start(a_time),
    .finish_swap('0),
    .start_swap('0),
    .payload(b_payload),
    .found(b_found),
    .found_eligible(b_eligible),
    .index(b_index),
    .winner(b_chosen),
    .wake_found(unused_wake_found),
    .wake(unused_wake)
  );

  // offer while holding a credit, and a waiting candidate only with every credit home
  assign offer = b_found && credits != '0 && (b_eligible || credits == 3'(CREDITS));
  assign offer_node = {b_index, b_chosen[B_PAYLOAD-1 -: 3]};

  always_ff @(posedge clk) begin
    if (rst) begin
      credits <= 3'(CREDITS);
      masked_valid <= 1'b0;
      cand_valid <= 1'b0;
    end else begin
      credits <= credits - (offer ? 3'd1 : 3'd0) + (credit_return ? 3'd1 : 3'd0);
      masked_valid <= offer;
      cand_valid <= offer;
    end
  end

  // load the output register on an offer, since the top takes the candidate only under cand_valid
  // The candidate is reset so that the outputs are known from reset to the first offer.
  txs_clock_gate u_cand_gate (
    .clk(clk),
    .enable(rst || offer),
    .scan_en(scan_en),
    .gated_clk(cand_clk)
  );

  always_ff @(posedge cand_clk) begin
    if (rst) begin
      masked_branch <= '0;
      cand_node <= '0;
      cand_queue <= '0;
      cand_start <= '0;
      cand_finish <= '0;
      cand_time <= '0;
    end else begin
      masked_branch <= b_index;
      cand_node <= offer_node;
      cand_queue <= b_chosen[53:48];
      cand_start <= b_chosen[47:32];
      cand_finish <= b_chosen[31:16];
      cand_time <= b_chosen[15:0];
    end
  end

  // the top never returns more credits than it was given
  assert property (@(posedge clk) disable iff (rst !== 1'b0) credits <= 3'(CREDITS));

endmodule
