// Node and branch entries
module part_nodes
  import txs_pkg::*;
  import part_pkg::*;
(
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,
  input  logic [15:0]       vt,

  // node tags
  input  logic              tag_write,
  input  logic [5:0]        tag_node,
  input  logic [23:0]       tag_start,
  input  logic [15:0]       tag_finish,

  // node weight
  input  logic              weight_write,
  input  logic [5:0]        weight_node,
  input  logic [11:0]       weight_value,

  // winner of a search
  input  logic              winner_write,
  input  logic [5:0]        winner_node,
  input  logic [5:0]        winner_queue,
  input  logic [15:0]       winner_start,
  input  logic [15:0]       winner_finish,
  input  logic [15:0]       winner_path,
  input  logic              winner_eligible,
  input  logic              winner_wake_valid,
  input  logic [15:0]       winner_wake,

  // branch tags and weight
  input  logic              branch_tag_write,
  input  logic [2:0]        branch_tag_index,
  input  logic [23:0]       branch_tag_start,
  input  logic [15:0]       branch_tag_finish,
  input  logic              branch_weight_write,
  input  logic [2:0]        branch_weight_index,
  input  logic [11:0]       branch_weight_value,

  // control from the write stage
  input  logic [5:0]        update_node,
  input  logic              update_state_write,
  input  logic [1:0]        update_state,
  input  logic              update_mask_write,
  input  logic [7:0]        update_mask,
  input  logic              update_rung_write,
  input  logic              update_rung,
  input  logic              update_release,

  // control from the finish stage
  input  logic [5:0]        finish_node,
  input  logic              finish_state_write,
  input  logic [1:0]        finish_state,
  input  logic              finish_mask_write,
  input  logic [7:0]        finish_mask,
  input  logic              finish_release,

  // interlock and selection
  input  logic              lock,
  input  logic              lock_handed,
  input  logic [5:0]        lock_node,
  input  logic              offer,
  input  logic [5:0]        offer_node,

  // weights for the multiply stage
  input  logic [5:0]        weight_read_node,
  output logic [11:0]       weight_read,
  output logic [11:0]       branch_weight_read,

  // entry for the write stage
  input  logic [5:0]        read_node,
  output logic [23:0]       read_start,
  output logic [15:0]       read_finish,
  output logic [7:0]        read_mask,
  output logic              read_rung,
  output logic [5:0]        read_winner,

  // live state for the write stage
  input  logic [5:0]        state_node,
  output logic [1:0]        state_read,
  output logic [23:0]       branch_start_read,
  output logic [15:0]       branch_finish_read,
  output logic              branch_backlogged_read,

  // per-entry views
  output logic [63:0]       busy,
  output logic [63:0]       stale,
  output logic [63:0]       offerable,
  output logic [63:0]       eligible,
  output logic [63:0][15:0] finish,
  output logic [63:0][15:0] path,
  output logic [63:0][5:0]  winner,
  output logic [63:0][15:0] winner_starts,
  output logic [63:0][15:0] winner_finishes,
  output logic [7:0][15:0]  branch_start,
  output logic [7:0][15:0]  branch_finish,
  output logic              backlogged
);

  logic [63:0][23:0] node_start;
  logic [63:0][11:0] node_weight;
  logic [63:0][1:0]  node_state;
  logic [63:0][7:0]  node_mask;
  logic [63:0]       node_rung;
  logic [63:0]       node_backlogged;
  logic [7:0][23:0]  branch_start_full;
  logic [7:0][11:0]  branch_weight;
  logic [7:0]        branch_backlogged;

  // pull idle nodes and branches up to V - L, one node and one branch a cycle
  // A lift writes only the start tag and yields to the pipeline's own write. A busy node is skipped,
  // because an operation on it may have read the start tag and not written it back yet.
  logic [5:0]  lift_pointer;
  logic [2:0]  lift_branch_index;
  logic [15:0] lift_floor;
  logic [15:0] node_lag;
  logic [15:0] branch_lag;
  logic        lift_node;
  logic        lift_branch;
  logic [23:0] node_start_data;
  logic [23:0] branch_start_data;

  function automatic logic lags_beyond_bound(input logic [15:0] lag);
    return lag[15:14] == 2'b01 && lag[13:0] != '0;
  endfunction

  always_ff @(posedge clk) begin
    if (rst)
      lift_pointer <= '0;
    else
      lift_pointer <= lift_pointer + 1'b1;
  end

  assign lift_branch_index = lift_pointer[2:0];
  assign lift_floor = vt - 16'(LAG_BOUND);
  assign node_lag = vt - node_start[lift_pointer][23:8];
  assign branch_lag = vt - branch_start_full[lift_branch_index][23:8];
  assign lift_node = !tag_write && !node_backlogged[lift_pointer] && !busy[lift_pointer] && lags_beyond_bound(node_lag);
  assign lift_branch = !branch_tag_write && !branch_backlogged[lift_branch_index] && lags_beyond_bound(branch_lag);
  assign node_start_data = tag_write ? tag_start : {lift_floor, 8'd0};
  assign branch_start_data = branch_tag_write ? branch_tag_start : {lift_floor, 8'd0};

  for (genvar node = 0; node < NODES_PER_PART; node++) begin : g_node
    logic        start_clk;
    logic        finish_clk;
    logic        weight_clk;
    logic        winner_clk;
    logic        control_clk;
    logic [23:0] start_q;
    logic [15:0] finish_q;
    logic [11:0] weight_q;
    logic [5:0]  winner_q;
    logic [15:0] winner_start_q;
    logic [15:0] winner_finish_q;
    logic [15:0] path_q;
    logic [15:0] wake_q;
    logic        wake_valid_q;
    logic [1:0]  state_q;
    logic [7:0]  mask_q;
    logic        rung_q;
    logic        busy_q;
    logic        eligible_q;
    logic        woken;
    logic        path_eligible;
    logic        control_load;

    // gate each field group on its own write port
    txs_clock_gate u_start_gate (
      .clk(clk),
      .enable((tag_write && tag_node == 6'(node)) || (lift_node && lift_pointer == 6'(node))),
      .scan_en(scan_en),
      .gated_clk(start_clk)
    );

    txs_clock_gate u_finish_gate (
      .clk(clk),
      .enable(tag_write && tag_node == 6'(node)),
      .scan_en(scan_en),
      .gated_clk(finish_clk)
    );

    txs_clock_gate u_weight_gate (
      .clk(clk),
      .enable(weight_write && weight_node == 6'(node)),
      .scan_en(scan_en),
      .gated_clk(weight_clk)
    );

    txs_clock_gate u_winner_gate (
      .clk(clk),
      .enable(winner_write && winner_node == 6'(node)),
      .scan_en(scan_en),
      .gated_clk(winner_clk)
    );

    always_ff @(posedge start_clk) begin
      start_q <= node_start_data;
    end

    always_ff @(posedge finish_clk) begin
      finish_q <= tag_finish;
    end

    always_ff @(posedge weight_clk) begin
      weight_q <= weight_value;
    end

    always_ff @(posedge winner_clk) begin
      winner_q <= winner_queue;
      winner_start_q <= winner_start;
      winner_finish_q <= winner_finish;
      path_q <= winner_path;
      wake_q <= winner_wake;
      wake_valid_q <= winner_wake_valid;
    end

    // search again once V reaches the wake time
    assign woken = state_q == STATE_READY && wake_valid_q && tag_le(wake_q, vt);
    assign path_eligible = tag_le(path_q, vt);

    // clock the control fields on a write to any of them, on reset, and when eligibility changes
    assign control_load = rst
                       || (finish_node == 6'(node) && (finish_state_write || finish_mask_write || finish_release))
                       || (update_node == 6'(node)
                           && (update_state_write || update_mask_write || update_rung_write || update_release))
                       || (lock && lock_node == 6'(node))
                       || (offer && offer_node == 6'(node))
                       || woken
                       || (winner_write && winner_node == 6'(node))
                       || eligible_q != path_eligible;

    txs_clock_gate u_control_gate (
      .clk(clk),
      .enable(control_load),
      .scan_en(scan_en),
      .gated_clk(control_clk)
    );

    // update state, backlog mask, rung and interlock
    always_ff @(posedge control_clk) begin
      if (rst) begin
        state_q <= STATE_IDLE;
        mask_q <= '0;
        rung_q <= 1'b0;
        busy_q <= 1'b0;
      end else begin
        if (finish_state_write && finish_node == 6'(node))
          state_q <= finish_state;
        else if (update_state_write && update_node == 6'(node))
          state_q <= update_state;
        else if (offer && offer_node == 6'(node))
          state_q <= STATE_OFFERED;
        else if (woken)
          state_q <= STATE_STALE;

        if (finish_mask_write && finish_node == 6'(node))
          mask_q <= finish_mask;
        else if (update_mask_write && update_node == 6'(node))
          mask_q <= update_mask;

        if (update_rung_write && update_node == 6'(node))
          rung_q <= update_rung;

        if (lock && lock_node == 6'(node))
          busy_q <= 1'b1;
        else if ((update_release && update_node == 6'(node)) || (finish_release && finish_node == 6'(node)))
          busy_q <= 1'b0;
      end
    end

    // track eligibility of the path time against V
    always_ff @(posedge control_clk) begin
      if (winner_write && winner_node == 6'(node))
        eligible_q <= winner_eligible;
      else
        eligible_q <= path_eligible;
    end

    assign node_start[node] = start_q;
    assign node_weight[node] = weight_q;
    assign node_state[node] = state_q;
    assign node_mask[node] = mask_q;
    assign node_rung[node] = rung_q;
    assign node_backlogged[node] = mask_q != '0;

    assign busy[node] = busy_q;
    assign stale[node] = state_q == STATE_STALE && !busy_q;
    assign offerable[node] = state_q == STATE_READY && !busy_q;
    assign eligible[node] = eligible_q;
    assign finish[node] = finish_q;
    assign path[node] = path_q;
    assign winner[node] = winner_q;
    assign winner_starts[node] = winner_start_q;
    assign winner_finishes[node] = winner_finish_q;
  end

  for (genvar index = 0; index < BRANCHES_PER_PART; index++) begin : g_branch
    logic        start_clk;
    logic        finish_clk;
    logic        weight_clk;
    logic [23:0] start_q;
    logic [15:0] finish_q;
    logic [11:0] weight_q;

    txs_clock_gate u_start_gate (
      .clk(clk),
      .enable((branch_tag_write && branch_tag_index == 3'(index)) || (lift_branch && lift_branch_index == 3'(index))),
      .scan_en(scan_en),
      .gated_clk(start_clk)
    );

    txs_clock_gate u_finish_gate (
      .clk(clk),
      .enable(branch_tag_write && branch_tag_index == 3'(index)),
      .scan_en(scan_en),
      .gated_clk(finish_clk)
    );

    txs_clock_gate u_weight_gate (
      .clk(clk),
      .enable(branch_weight_write && branch_weight_index == 3'(index)),
      .scan_en(scan_en),
      .gated_clk(weight_clk)
    );

    always_ff @(posedge start_clk) begin
      start_q <= branch_start_data;
    end

    always_ff @(posedge finish_clk) begin
      finish_q <= branch_tag_finish;
    end

    always_ff @(posedge weight_clk) begin
      weight_q <= branch_weight_value;
    end

    assign branch_start_full[index] = start_q;
    assign branch_weight[index] = weight_q;
    assign branch_backlogged[index] = node_backlogged[8*index +: 8] != '0;
    assign branch_start[index] = start_q[23:8];
    assign branch_finish[index] = finish_q;
  end

  // read weights for the multiply stage
  assign weight_read = node_weight[weight_read_node];
  assign branch_weight_read = branch_weight[weight_read_node[5:3]];

  // read the entry a stage ahead of its write
  assign read_start = node_start[read_node];
  assign read_finish = finish[read_node];
  assign read_mask = node_mask[read_node];
  assign read_rung = node_rung[read_node];
  assign read_winner = winner[read_node];

  // read live state and the shared branch in the write stage
  assign state_read = node_state[state_node];
  assign branch_start_read = branch_start_full[state_node[5:3]];
  assign branch_finish_read = branch_finish[state_node[5:3]];
  assign branch_backlogged_read = branch_backlogged[state_node[5:3]];

  assign backlogged = node_backlogged != '0;

  // a node is never claimed while claimed, nor written from two stages at once, except that the
  // second of two doorbells taken in one cycle takes the first one's claim over
  assert property (@(posedge clk) disable iff (rst !== 1'b0) (lock && !lock_handed) |-> !busy[lock_node]);
  assert property (@(posedge clk) disable iff (rst !== 1'b0) lock_handed |-> (lock && busy[lock_node]));
  assert property (@(posedge clk) disable iff (rst !== 1'b0)
                   (finish_state_write && update_state_write) |-> finish_node != update_node);

endmodule
