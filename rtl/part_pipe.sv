// Operation pipeline and partition memories
module part_pipe
  import txs_pkg::*;
  import part_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic [15:0] vt,
  input  logic        issue,
  input  op_t         issue_op,
  output logic        init_done,

  // follow-on reads
  output logic        follow_valid,
  output logic        follow_bank,
  input  logic        follow_take,
  input  logic        follow_late,
  output logic        follow_room,
  output logic        follow_late_free,

  // weights for the multiply stage
  output logic [5:0]  weight_read_node,
  input  logic [11:0] node_weight,
  input  logic [11:0] branch_weight,

  // node entry read a stage ahead of the write
  output logic [5:0]  read_node,
  input  logic [23:0] node_start,
  input  logic [15:0] node_finish,
  input  logic [7:0]  node_mask,
  input  logic        node_rung,
  input  logic [5:0]  node_winner,

  // live node state and branch in the write stage
  output logic [5:0]  state_node,
  input  logic [1:0]  node_state,
  input  logic [23:0] branch_start,
  input  logic [15:0] branch_finish,
  input  logic        branch_backlogged,

  // node and branch writes
  output logic        tag_write,
  output logic [5:0]  tag_node,
  output logic [23:0] tag_start,
  output logic [15:0] tag_finish,
  output logic        weight_write,
  output logic [5:0]  weight_node,
  output logic [11:0] weight_value,
  output logic        winner_write,
  output logic [5:0]  winner_node,
  output logic [5:0]  winner_queue,
  output logic [15:0] winner_start,
  output logic [15:0] winner_finish,
  output logic [15:0] winner_path,
  output logic        winner_eligible,
  output logic        winner_wake_valid,
  output logic [15:0] winner_wake,
  output logic        branch_tag_write,
  output logic [2:0]  branch_tag_index,
  output logic [23:0] branch_tag_start,
  output logic [15:0] branch_tag_finish,
  output logic        branch_weight_write,
  output logic [2:0]  branch_weight_index,
  output logic [11:0] branch_weight_value,

  // node control from the write stage
  output logic [5:0]  update_node,
  output logic        update_state_write,
  output logic [1:0]  update_state,
  output logic        update_mask_write,
  output logic [7:0]  update_mask,
  output logic        update_rung_write,
  output logic        update_rung,
  output logic        update_release,
  output logic        update_handover,

  // node control from the finish stage
  output logic [5:0]  finish_node,
  output logic        finish_state_write,
  output logic [1:0]  finish_state,
  output logic        finish_mask_write,
  output logic [7:0]  finish_mask,
  output logic        finish_release,

  // register access result
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata
);

  localparam logic [15:0] QUEUE_WORD_INIT = {4'd0, QUEUE_WEIGHT_INIT};
  localparam logic [15:0] GROUP_WORD_INIT = {4'd0, GROUP_WEIGHT_INIT};

  // init walk
  logic       init_active;
  logic [7:0] init_row;
  logic       init_node;
  logic       init_branch;

  always_ff @(posedge clk) begin
    if (rst) begin
      init_active <= 1'b1;
      init_row <= '0;
    end else if (init_active) begin
      init_row <= init_row + 1'b1;
      if (init_row == 8'd255)
        init_active <= 1'b0;
    end
  end

  assign init_done = !init_active;
  assign init_node = init_active && init_row[7:6] == '0;
  assign init_branch = init_active && init_row[7:3] == '0;

  // macro ports
  logic [3:0]        tag_enable;
  logic [3:0]        tag_store_enable;
  logic [3:0][7:0]   tag_address;
  logic [3:0][127:0] tag_wdata;
  logic [3:0][127:0] tag_rdata;
  logic [1:0]        flag_enable;
  logic [1:0]        flag_store_enable;
  logic [1:0][7:0]   flag_address;
  logic [1:0][127:0] flag_wdata;
  logic [1:0][127:0] flag_rdata;
  logic              weight_enable;
  logic              weight_store_enable;
  logic [7:0]        weight_address;
  logic [31:0]       weight_wdata;
  logic [31:0]       weight_rdata;
  logic              group_read;
  logic [3:0]        group_store_enable;
  logic [5:0]        group_write_address;
  logic [63:0]       group_mask;
  logic [63:0]       group_wdata;
  logic [3:0][63:0]  group_rdata;

  // issue register
  logic s1_valid;
  op_t  s1_op;

  always_ff @(posedge clk) begin
    if (rst)
      s1_valid <= 1'b0;
    else
      s1_valid <= issue;
  end

  logic s1_clk;

  // load stage registers only with an operation
  txs_clock_gate u_s1_gate (
    .clk(clk),
    .enable(issue),
    .scan_en(scan_en),
    .gated_clk(s1_clk)
  );

  always_ff @(posedge s1_clk) begin
    s1_op <= issue_op;
  end

  assign weight_read_node = s1_op.node;

  // multiply stage
  logic         s2_valid;
  op_t          s2_op;
  logic [127:0] s2_flag_row;
  logic [31:0]  s2_group_weights;
  logic [11:0]  s2_queue_weight;
  logic [11:0]  s2_group_weight;
  logic [11:0]  s2_node_weight;
  logic [11:0]  s2_branch_weight;

  always_ff @(posedge clk) begin
    if (rst)
      s2_valid <= 1'b0;
    else
      s2_valid <= s1_valid;
  end

  logic s2_clk;

  txs_clock_gate u_s2_gate (
    .clk(clk),
    .enable(s1_valid),
    .scan_en(scan_en),
    .gated_clk(s2_clk)
  );

  always_ff @(posedge s2_clk) begin
    s2_op <= s1_op;
    s2_flag_row <= flag_rdata[s1_op.group[0]];
    s2_group_weights <= weight_rdata;
    s2_queue_weight <= flag_rdata[s1_op.group[0]][16 * s1_op.queue_index +: 12];
    s2_group_weight <= weight_rdata[16 * s1_op.group[0] +: 12];
    s2_node_weight <= node_weight;
    s2_branch_weight <= branch_weight;
  end

  logic [255:0] pair_row;
  logic [255:0] group_row;
  logic [15:0]  queue_start_old;
  logic [15:0]  group_start_old;

  assign read_node = s2_op.node;

  // select the entries as they leave the memories
  assign pair_row = {tag_rdata[2 * s2_op.group[0] + 1], tag_rdata[2 * s2_op.group[0]]};
  assign group_row = {group_rdata[3], group_rdata[2], group_rdata[1], group_rdata[0]};
  assign queue_start_old = pair_row[32 * s2_op.queue_index +: 16];
  assign group_start_old = group_row[32 * s2_op.group +: 16];

  // write stage
  logic         s3_valid;
  op_t          s3_op;
  logic [15:0]  s3_vt;
  logic [127:0] s3_flag_row;
  logic [31:0]  s3_group_weights;
  logic [255:0] s3_tag_row;
  logic [255:0] s3_group_row;
  logic [31:0]  s3_queue_tags;
  logic [31:0]  s3_group_tags;
  logic [15:0]  s3_queue_lag;
  logic [15:0]  s3_group_lag;
  logic [23:0]  s3_node_lag;
  logic         s3_queue_keeps;
  logic         s3_group_keeps;
  logic         s3_node_keeps;
  logic [15:0]  s3_queue_charge;
  logic [15:0]  s3_group_charge;
  logic [15:0]  s3_node_charge;
  logic [15:0]  s3_branch_charge;
  logic [11:0]  s3_node_weight;
  logic [11:0]  s3_branch_weight;
  logic [23:0]  s3_node_start;
  logic [15:0]  s3_node_finish;
  logic [7:0]   s3_node_mask;
  logic         s3_node_rung;
  logic [5:0]   s3_node_winner;

  always_ff @(posedge clk) begin
    if (rst)
      s3_valid <= 1'b0;
    else
      s3_valid <= s2_valid;
  end

  logic s3_clk;

  txs_clock_gate u_s3_gate (
    .clk(clk),
    .enable(s2_valid),
    .scan_en(scan_en),
    .gated_clk(s3_clk)
  );

  // take differences to V a stage early so that the write stage only adds
  always_ff @(posedge s3_clk) begin
    s3_op <= s2_op;
    s3_vt <= vt;
    s3_flag_row <= s2_flag_row;
    s3_group_weights <= s2_group_weights;
    s3_tag_row <= pair_row;
    s3_group_row <= group_row;
    s3_queue_tags <= pair_row[32 * s2_op.queue_index +: 32];
    s3_group_tags <= group_row[32 * s2_op.group +: 32];
    s3_queue_lag <= vt - queue_start_old;
    s3_group_lag <= vt - group_start_old;
    s3_node_lag <= {vt, 8'd0} - node_start;
    s3_queue_keeps <= restart_keeps(vt - queue_start_old, 16'(RESTART_QUEUE));
    s3_group_keeps <= restart_keeps(vt - group_start_old, 16'(RESTART_GROUP));
    s3_node_keeps <= restart_keeps_fraction({vt, 8'd0} - node_start, 16'(RESTART_NODE));
    s3_queue_charge <= charge_whole(s2_op.bytes, s2_queue_weight);
    s3_group_charge <= charge_whole(s2_op.bytes, s2_group_weight);
    s3_node_charge <= charge_frac(s2_op.bytes, s2_node_weight);
    s3_branch_charge <= charge_frac(s2_op.bytes, s2_branch_weight);
    s3_node_weight <= s2_node_weight;
    s3_branch_weight <= s2_branch_weight;
    s3_node_start <= node_start;
    s3_node_finish <= node_finish;
    s3_node_mask <= node_mask;
    s3_node_rung <= node_rung;
    s3_node_winner <= node_winner;
  end

  assign state_node = s3_op.node;

  logic unused_bytes;
  assign unused_bytes = ^s3_op.bytes;

  // read the flags of the group
  logic [7:0] flags_old;
  logic       flag_old;

  always_comb begin
    for (int entry = 0; entry < 8; entry++)
      flags_old[entry] = s3_flag_row[16 * entry + 15];
    flag_old = flags_old[s3_op.queue_index];
  end

  // charge the queue, group, node and branch
  logic [31:0] queue_tags_charged;
  logic [31:0] group_tags_charged;
  logic [39:0] node_tags_charged;
  logic [39:0] branch_tags_charged;

  assign queue_tags_charged = charged_tags(s3_queue_tags[15:0], s3_queue_charge, s3_queue_lag, s3_vt);
  assign group_tags_charged = charged_tags(s3_group_tags[15:0], s3_group_charge, s3_group_lag, s3_vt);
  assign node_tags_charged = charged_tags_fraction(s3_node_start, s3_node_charge, s3_node_lag, s3_vt);
  // read the branch here, not a stage ahead, because eight nodes share it
  logic [23:0] branch_lag;

  assign branch_lag = {s3_vt, 8'd0} - branch_start;
  assign branch_tags_charged = charged_tags_fraction(branch_start, s3_branch_charge, branch_lag, s3_vt);

  // restart entities that become backlogged
  logic [15:0] queue_start_restarted;
  logic [15:0] group_start_restarted;
  logic [23:0] node_start_restarted;
  logic [23:0] branch_start_restarted;

  assign queue_start_restarted = s3_queue_keeps && !s3_op.restart ? s3_queue_tags[15:0] : s3_vt;
  assign group_start_restarted = s3_group_keeps ? s3_group_tags[15:0] : s3_vt;
  assign node_start_restarted = s3_node_keeps ? s3_node_start : {s3_vt, 8'd0};
  assign branch_start_restarted = restart_keeps_fraction(branch_lag, 16'(RESTART_BRANCH)) ? branch_start
                                                                                          : {s3_vt, 8'd0};

  // apply the operation
  logic         flag_new;
  logic [7:0]   flags_new;
  logic [7:0]   mask_after;
  logic [255:0] tag_row_new;
  logic [127:0] flag_row_new;
  logic [31:0]  group_tags_new;
  logic [31:0]  group_weights_new;
  logic         tag_store;
  logic         flag_store;
  logic         group_store;
  logic         weight_store;
  logic         node_tag_store;
  logic [23:0]  node_start_new;
  logic [15:0]  node_finish_new;
  logic         branch_tag_store;
  logic [23:0]  branch_start_new;
  logic [15:0]  branch_finish_new;
  logic         node_weight_store;
  logic         branch_weight_store;
  logic         is_complete;
  logic         is_doorbell;
  logic         is_write;
  logic         is_access;

  assign is_complete = s3_valid && s3_op.kind == OP_COMPLETE;
  assign is_doorbell = s3_valid && s3_op.kind == OP_DOORBELL;
  assign is_write = s3_valid && s3_op.kind == OP_WRITE && s3_op.mapped;
  assign is_access = s3_valid && (s3_op.kind == OP_READ || s3_op.kind == OP_WRITE);

  always_comb begin
    // an empty completion clears the flag unless a doorbell rang while the node was out
    if (s3_op.kind == OP_COMPLETE)
      flag_new = flag_old && !(s3_op.empty && !s3_node_rung);
    else
      flag_new = !s3_op.stop;

    flags_new = flags_old;
    flags_new[s3_op.queue_index] = flag_new;

    // a group stays in the mask while any of its flags is set
    mask_after = s3_node_mask;
    mask_after[s3_op.group] = flags_new != '0;

    tag_row_new = s3_tag_row;
    flag_row_new = s3_flag_row;
    group_tags_new = group_tags_charged;
    group_weights_new = s3_group_weights;
    tag_store = 1'b0;
    flag_store = 1'b0;
    group_store = 1'b0;
    weight_store = 1'b0;
    node_tag_store = 1'b0;
    node_start_new = node_tags_charged[23:0];
    node_finish_new = node_tags_charged[39:24];
    branch_tag_store = 1'b0;
    branch_start_new = branch_tags_charged[23:0];
    branch_finish_new = branch_tags_charged[39:24];
    node_weight_store = 1'b0;
    branch_weight_store = 1'b0;
    update_state_write = 1'b0;
    update_state = node_state;
    update_mask_write = 1'b0;
    update_mask = mask_after;
    update_rung_write = 1'b0;
    update_rung = 1'b0;
    update_release = 1'b0;
    update_handover = 1'b0;

    if (is_complete) begin
      for (int entry = 0; entry < 8; entry++) begin
        if (s3_op.queue_index == 3'(entry)) begin
          tag_row_new[32 * entry +: 32] = queue_tags_charged;
          flag_row_new[16 * entry + 15] = flag_new;
        end
      end
      tag_store = 1'b1;
      flag_store = flag_new != flag_old;
      group_store = 1'b1;
      node_tag_store = 1'b1;
      branch_tag_store = 1'b1;
      update_state_write = 1'b1;
      update_state = mask_after != '0 ? STATE_STALE : STATE_IDLE;
      update_mask_write = 1'b1;
      update_rung_write = 1'b1;
      update_rung = 1'b0;
    end

    if (is_doorbell) begin
      for (int entry = 0; entry < 8; entry++) begin
        if (s3_op.queue_index == 3'(entry)) begin
          tag_row_new[32 * entry +: 32] = {queue_start_restarted, queue_start_restarted};
          flag_row_new[16 * entry + 15] = flag_new;
        end
      end
      group_tags_new = {group_start_restarted, group_start_restarted};
      tag_store = s3_op.restart || (flag_new && !flag_old);
      flag_store = flag_new != flag_old;
      group_store = flags_new != '0 && flags_old == '0;
      node_tag_store = mask_after != '0 && s3_node_mask == '0;
      node_start_new = node_start_restarted;
      node_finish_new = node_start_restarted[23:8];
      branch_tag_store = node_tag_store && !branch_backlogged;
      branch_start_new = branch_start_restarted;
      branch_finish_new = branch_start_restarted[23:8];
      update_mask_write = 1'b1;
      // the first of two doorbells taken in one cycle for this node hands
      // the interlock to the second instead of releasing it
      update_release = !s3_op.keep;
      update_handover = s3_op.keep;
      if (node_state == STATE_OFFERED) begin
        update_rung_write = !s3_op.stop;
        update_rung = 1'b1;
      end else if (tag_store || flag_store) begin
        update_state_write = 1'b1;
        update_state = mask_after != '0 ? STATE_STALE : STATE_IDLE;
      end
    end

    if (is_write) begin
      case (s3_op.space)
        SPACE_QUEUE_WEIGHT: begin
          for (int entry = 0; entry < 8; entry++) begin
            if (s3_op.queue_index == 3'(entry))
              flag_row_new[16 * entry +: 12] = s3_op.data;
          end
          flag_store = 1'b1;
        end
        SPACE_GROUP_WEIGHT: begin
          if (s3_op.group[0])
            group_weights_new[31:16] = {4'd0, s3_op.data};
          else
            group_weights_new[15:0] = {4'd0, s3_op.data};
          weight_store = 1'b1;
        end
        SPACE_NODE_WEIGHT: node_weight_store = 1'b1;
        SPACE_BRANCH_WEIGHT: branch_weight_store = 1'b1;
        default: ;
      endcase
      // a weight write below a ready node makes it search again
      if (s3_op.locks) begin
        update_release = 1'b1;
        if (node_state == STATE_READY) begin
          update_state_write = 1'b1;
          update_state = STATE_STALE;
        end
      end
    end
  end

  assign update_node = s3_op.node;

  // format read data
  logic [31:0] access_data;

  always_comb begin
    access_data = '0;
    if (s3_valid && s3_op.kind == OP_READ && s3_op.mapped) begin
      case (s3_op.space)
        SPACE_QUEUE_WEIGHT: access_data = {flag_old, 19'd0, s3_flag_row[16 * s3_op.queue_index +: 12]};
        SPACE_QUEUE_TAGS: access_data = s3_queue_tags;
        SPACE_GROUP_WEIGHT: access_data = {20'd0, s3_group_weights[16 * s3_op.group[0] +: 12]};
        SPACE_GROUP_TAGS: access_data = s3_group_tags;
        SPACE_NODE_WEIGHT: access_data = {20'd0, s3_node_weight};
        SPACE_NODE_TAGS: access_data = {s3_node_finish, s3_node_start[23:8]};
        SPACE_NODE_STATE: access_data = {14'd0, s3_node_winner, s3_node_rung, s3_node_mask, 1'b0, node_state};
        SPACE_BRANCH_WEIGHT: access_data = {20'd0, s3_branch_weight};
        SPACE_BRANCH_TAGS: access_data = {branch_finish, branch_start[23:8]};
        default: access_data = '0;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      cfg_ack <= 1'b0;
    else
      cfg_ack <= is_access;
  end

  always_ff @(posedge clk) begin
    cfg_rdata <= access_data;
  end

  // key eligible groups by F and the others by S
  logic [7:0]       group_eligible;
  logic [7:0][15:0] group_key;
  logic [7:0][15:0] group_start;

  for (genvar entry = 0; entry < 8; entry++) begin : g_group_entry
    logic own;

    assign own = s3_op.kind == OP_COMPLETE && s3_op.group == 3'(entry);
    assign group_start[entry] = own ? group_tags_charged[15:0] : s3_group_row[32 * entry +: 16];
    assign group_eligible[entry] = own ? charged_eligible(s3_group_lag, s3_group_charge)
                                       : tag_le(s3_group_row[32 * entry +: 16], s3_vt);
    assign group_key[entry] = !group_eligible[entry] ? group_start[entry]
                            : own ? group_tags_charged[31:16] : s3_group_row[32 * entry + 16 +: 16];
  end

  // group search stage
  logic             s4_valid;
  logic [2:0]       s4_kind;
  logic [5:0]       s4_node;
  logic [2:0]       s4_group;
  logic [255:0]     s4_tag_row;
  logic [7:0]       s4_flags;
  logic [7:0]       s4_group_eligible;
  logic [7:0][15:0] s4_group_key;
  logic [7:0][15:0] s4_group_start;
  logic [7:0]       s4_mask;
  logic [15:0]      s4_node_start;

  logic             s4_load;
  logic             s4_clk;

  assign s4_load = s3_valid && (s3_op.kind == OP_COMPLETE || s3_op.kind == OP_REFRESH);

  always_ff @(posedge clk) begin
    if (rst)
      s4_valid <= 1'b0;
    else
      s4_valid <= s4_load;
  end

  txs_clock_gate u_s4_gate (
    .clk(clk),
    .enable(s4_load),
    .scan_en(scan_en),
    .gated_clk(s4_clk)
  );

  always_ff @(posedge s4_clk) begin
    s4_kind <= s3_op.kind;
    s4_node <= s3_op.node;
    s4_group <= s3_op.group;
    s4_tag_row <= tag_row_new;
    s4_flags <= flags_new;
    s4_group_eligible <= group_eligible;
    s4_group_key <= group_key;
    s4_group_start <= group_start;
    s4_mask <= s3_op.kind == OP_COMPLETE ? mask_after : s3_node_mask;
    s4_node_start <= s3_op.kind == OP_COMPLETE ? node_tags_charged[23:8] : s3_node_start[23:8];
  end

  // search the node's groups
  logic        group_found;
  logic        group_found_eligible;
  logic [2:0]  group_index;
  logic [15:0] group_winner_start;
  logic        group_wake_found;
  logic [15:0] group_wake;

  part_search #(
    .ENTRIES(8),
    .PAYLOAD(16),
    .WAKE(1'b1)
  ) u_group_search (
    .valid(s4_mask),
    .eligible(s4_group_eligible),
    .finish(s4_group_key),
    .start(s4_group_key),
    .finish_swap('0),
    .start_swap('0),
    .payload(s4_group_start),
    .found(group_found),
    .found_eligible(group_found_eligible),
    .index(group_index),
    .winner(group_winner_start),
    .wake_found(group_wake_found),
    .wake(group_wake)
  );

  // follow-on decision
  logic         s5_valid;
  logic [2:0]   s5_kind;
  logic [5:0]   s5_node;
  logic [2:0]   s5_group;
  logic [7:0]   s5_mask;
  logic [15:0]  s5_node_start;
  logic         s5_node_eligible;
  logic         s5_found;
  logic [2:0]   s5_winner;
  logic         s5_winner_eligible;
  logic [15:0]  s5_winner_start;
  logic         s5_wake_valid;
  logic [15:0]  s5_wake;

  always_ff @(posedge clk) begin
    if (rst)
      s5_valid <= 1'b0;
    else
      s5_valid <= s4_valid;
  end

  logic s5_clk;

  txs_clock_gate u_s5_gate (
    .clk(clk),
    .enable(s4_valid),
    .scan_en(scan_en),
    .gated_clk(s5_clk)
  );

  always_ff @(posedge s5_clk) begin
    s5_kind <= s4_kind;
    s5_node <= s4_node;
    s5_group <= s4_group;
    s5_mask <= s4_mask;
    s5_node_start <= s4_node_start;
    s5_node_eligible <= tag_le(s4_node_start, vt);
    s5_found <= group_found;
    s5_winner <= group_index;
    s5_winner_eligible <= group_found_eligible;
    s5_winner_start <= group_winner_start;
    s5_wake_valid <= group_wake_found;
    s5_wake <= group_wake;
  end

  // search at once when the completed group won, else read the winner's rows
  logic        own_search;
  logic        follow;
  logic [15:0] path_base;
  logic        eligible_base;

  assign own_search = s5_valid && s5_found && s5_kind == OP_COMPLETE && s5_winner == s5_group;
  assign follow = s5_valid && s5_found && !own_search;
  // The lead bits were taken against V a stage or two earlier. A tag that V has reached since then is
  // still counted, which leaves the path within a few tags of V and changes no comparison.
  assign path_base = path_extend(s5_node_eligible ? vt : s5_node_start, s5_winner_start, !s5_winner_eligible);
  assign eligible_base = s5_node_eligible && s5_winner_eligible;

  // queue follow-on reads until the issue logic finds their slot
  localparam int FOLLOW_BITS = 6 + 3 + 8 + 16 + 1 + 1 + 16;
  localparam int FOLLOW_DEPTH = 6;

  logic [FOLLOW_BITS-1:0] follow_word;
  logic [2:0]             follow_count;
  logic [2:0]             parents_in_flight;

  part_queue #(
    .WIDTH(FOLLOW_BITS),
    .DEPTH(FOLLOW_DEPTH)
  ) u_follow_queue (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .push(follow),
    .push_data({s5_node, s5_winner, s5_mask, path_base, eligible_base, s5_wake_valid, s5_wake}),
    .take(follow_take),
    .head_valid(follow_valid),
    .head_data(follow_word)
  );

  // take the bank pair from the low bit of the group
  assign follow_bank = follow_word[FOLLOW_BITS-9];

  // count queued follow-on reads and the searches that may still add one
  always_ff @(posedge clk) begin
    if (rst)
      follow_count <= '0;
    else
      follow_count <= follow_count + 3'((follow && !follow_take) ? 1 : 0) - 3'((!follow && follow_take) ? 1 : 0);
  end

  assign parents_in_flight = 3'(s1_valid && (s1_op.kind == OP_COMPLETE || s1_op.kind == OP_REFRESH))
                           + 3'(s2_valid && (s2_op.kind == OP_COMPLETE || s2_op.kind == OP_REFRESH))
                           + 3'(s4_valid) + 3'(s5_valid)
                           + 3'(s3_valid && (s3_op.kind == OP_COMPLETE || s3_op.kind == OP_REFRESH));
  assign follow_room = 4'(follow_count) + 4'(parents_in_flight) < 4'(FOLLOW_DEPTH);

  // hold one late follow-on read for the three cycles to its memory read
  logic                   late_valid;
  logic [2:0]             late_wait;
  logic [FOLLOW_BITS-1:0] late_word;
  logic                   late_clk;
  logic                   read_follow;
  logic [FOLLOW_BITS-1:0] read_word;
  logic [5:0]             read_follow_node;
  logic [2:0]             read_follow_group;

  always_ff @(posedge clk) begin
    if (rst)
      late_wait <= '0;
    else
      late_wait <= {late_wait[1:0], follow_take && follow_late};
  end

  txs_clock_gate u_late_gate (
    .clk(clk),
    .enable(follow_take && follow_late),
    .scan_en(scan_en),
    .gated_clk(late_clk)
  );

  always_ff @(posedge late_clk) begin
    late_word <= follow_word;
  end

  assign late_valid = late_wait[2];
  assign follow_late_free = late_wait[1:0] == '0;

  // The reservation table keeps a prompt read from landing in the cycle of a late one.
  assign read_follow = (follow_take && !follow_late) || late_valid;
  assign read_word = late_valid ? late_word : follow_word;
  assign read_follow_node = read_word[FOLLOW_BITS-1 -: 6];
  assign read_follow_group = read_word[FOLLOW_BITS-7 -: 3];

  // carry the follow-on read to the queue search
  logic        f1_valid;
  logic [5:0]  f1_node;
  logic [2:0]  f1_group;
  logic [7:0]  f1_mask;
  logic [15:0] f1_path_base;
  logic        f1_eligible_base;
  logic        f1_wake_valid;
  logic [15:0] f1_wake;

  logic        f2_valid;
  logic [5:0]  f2_node;
  logic [2:0]  f2_group;
  logic [7:0]  f2_mask;
  logic [15:0] f2_path_base;
  logic        f2_eligible_base;
  logic        f2_wake_valid;
  logic [15:0] f2_wake;

  always_ff @(posedge clk) begin
    if (rst) begin
      f1_valid <= 1'b0;
      f2_valid <= 1'b0;
    end else begin
      f1_valid <= read_follow;
      f2_valid <= f1_valid;
    end
  end

  logic f1_clk;
  logic f2_clk;

  txs_clock_gate u_f1_gate (
    .clk(clk),
    .enable(read_follow),
    .scan_en(scan_en),
    .gated_clk(f1_clk)
  );

  txs_clock_gate u_f2_gate (
    .clk(clk),
    .enable(f1_valid),
    .scan_en(scan_en),
    .gated_clk(f2_clk)
  );

  always_ff @(posedge f1_clk) begin
    {f1_node, f1_group, f1_mask, f1_path_base, f1_eligible_base, f1_wake_valid, f1_wake} <= read_word;
  end

  always_ff @(posedge f2_clk) begin
    f2_node <= f1_node;
    f2_group <= f1_group;
    f2_mask <= f1_mask;
    f2_path_base <= f1_path_base;
    f2_eligible_base <= f1_eligible_base;
    f2_wake_valid <= f1_wake_valid;
    f2_wake <= f1_wake;
  end

  // load the queue search from the follow-on read when one is due, else from the completed group
  logic [255:0]     search_source;
  logic [7:0]       search_source_flags;
  logic [255:0]     search_row;
  logic [7:0]       search_flags;
  logic [7:0]       search_eligible;
  logic [7:0][15:0] search_key;

  always_comb begin
    if (f1_valid) begin
      search_source = {tag_rdata[2 * f1_group[0] + 1], tag_rdata[2 * f1_group[0]]};
      for (int entry = 0; entry < 8; entry++)
        search_source_flags[entry] = flag_rdata[f1_group[0]][16 * entry + 15];
    end else begin
      search_source = s4_tag_row;
      search_source_flags = s4_flags;
    end
  end

  logic             search_clk;

  // The finish stage reads the search a cycle after a follow-on read or a completion's group search. A
  // refresh's own group is never searched, since it finds no winner there or reads the winner's rows.
  txs_clock_gate u_search_gate (
    .clk(clk),
    .enable(f1_valid || (s4_valid && s4_kind == OP_COMPLETE)),
    .scan_en(scan_en),
    .gated_clk(search_clk)
  );

  always_ff @(posedge search_clk) begin
    search_row <= search_source;
    search_flags <= search_source_flags;
    for (int entry = 0; entry < 8; entry++) begin
      search_eligible[entry] <= tag_le(search_source[32 * entry +: 16], vt);
      search_key[entry] <= tag_le(search_source[32 * entry +: 16], vt) ? search_source[32 * entry + 16 +: 16]
                                                                        : search_source[32 * entry +: 16];
    end
  end

  // search the winning group's queues
  logic [7:0][31:0] queue_tags;
  logic             queue_found;
  logic             queue_found_eligible;
  logic [2:0]       queue_index;
  logic [31:0]      queue_winner_tags;
  logic             queue_wake_found;
  logic [15:0]      queue_wake;

  assign queue_tags = search_row;

  part_search #(
    .ENTRIES(8),
    .PAYLOAD(32),
    .WAKE(1'b1)
  ) u_queue_search (
    .valid(search_flags),
    .eligible(search_eligible),
    .finish(search_key),
    .start(search_key),
    .finish_swap('0),
    .start_swap('0),
    .payload(queue_tags),
    .found(queue_found),
    .found_eligible(queue_found_eligible),
    .index(queue_index),
    .winner(queue_winner_tags),
    .wake_found(queue_wake_found),
    .wake(queue_wake)
  );

  // finish stage
  logic        done_valid;
  logic [5:0]  done_node;
  logic [2:0]  done_group;
  logic        done_group_found;
  logic [7:0]  done_mask;
  logic [15:0] done_path_base;
  logic        done_eligible_base;
  logic        done_wake_valid;
  logic [15:0] done_wake;
  logic        done_queue_found;
  logic        done_queue_eligible;
  logic [2:0]  done_queue;
  logic [31:0] done_queue_tags;
  logic        done_queue_wake_valid;
  logic [15:0] done_queue_wake;
  logic        done_load;

  assign done_load = f2_valid || (s5_valid && !follow);

  always_ff @(posedge clk) begin
    if (rst)
      done_valid <= 1'b0;
    else
      done_valid <= done_load;
  end

  logic done_clk;

  txs_clock_gate u_done_gate (
    .clk(clk),
    .enable(done_load),
    .scan_en(scan_en),
    .gated_clk(done_clk)
  );

  always_ff @(posedge done_clk) begin
    if (f2_valid) begin
      done_node <= f2_node;
      done_group <= f2_group;
      done_group_found <= 1'b1;
      done_mask <= f2_mask;
      done_path_base <= f2_path_base;
      done_eligible_base <= f2_eligible_base;
      done_wake_valid <= f2_wake_valid;
      done_wake <= f2_wake;
    end else begin
      done_node <= s5_node;
      done_group <= s5_winner;
      done_group_found <= s5_found;
      done_mask <= s5_mask;
      done_path_base <= path_base;
      done_eligible_base <= eligible_base;
      done_wake_valid <= s5_wake_valid;
      done_wake <= s5_wake;
    end
    done_queue_found <= queue_found;
    done_queue_eligible <= queue_found_eligible;
    done_queue <= queue_index;
    done_queue_tags <= queue_winner_tags;
    done_queue_wake_valid <= queue_wake_found;
    done_queue_wake <= queue_wake;
  end

  // write the winner, or drop a group whose flags are all clear
  logic [7:0]  healed_mask;
  logic        finish_winner;
  logic [15:0] finish_wake;
  logic        finish_wake_valid;

  assign healed_mask = done_mask & ~(8'd1 << done_group);
  assign finish_winner = done_valid && done_group_found && done_queue_found;

  always_comb begin
    if (done_wake_valid && done_queue_wake_valid)
      finish_wake = tag_min(done_wake, done_queue_wake);
    else if (done_queue_wake_valid)
      finish_wake = done_queue_wake;
    else
      finish_wake = done_wake;
    finish_wake_valid = done_wake_valid || done_queue_wake_valid;
  end

  assign finish_node = done_node;
  assign finish_state_write = done_valid;
  assign finish_state = !done_group_found ? STATE_IDLE
                      : done_queue_found ? STATE_READY
                      : healed_mask != '0 ? STATE_STALE : STATE_IDLE;
  assign finish_mask_write = done_valid && done_group_found && !done_queue_found;
  assign finish_mask = healed_mask;
  assign finish_release = done_valid;

  // node and branch write ports
  assign tag_write = init_node || node_tag_store;
  assign tag_node = init_active ? init_row[5:0] : s3_op.node;
  assign tag_start = init_active ? '0 : node_start_new;
  assign tag_finish = init_active ? '0 : node_finish_new;

  assign weight_write = init_node || node_weight_store;
  assign weight_node = init_active ? init_row[5:0] : s3_op.node;
  assign weight_value = init_active ? NODE_WEIGHT_INIT : s3_op.data;

  assign branch_tag_write = init_branch || branch_tag_store;
  assign branch_tag_index = init_active ? init_row[2:0] : s3_op.node[5:3];
  assign branch_tag_start = init_active ? '0 : branch_start_new;
  assign branch_tag_finish = init_active ? '0 : branch_finish_new;

  assign branch_weight_write = init_branch || branch_weight_store;
  assign branch_weight_index = init_active ? init_row[2:0] : s3_op.node[5:3];
  assign branch_weight_value = init_active ? BRANCH_WEIGHT_INIT : s3_op.data;

  assign winner_write = init_node || finish_winner;
  assign winner_node = init_active ? init_row[5:0] : done_node;
  assign winner_queue = init_active ? '0 : {done_group, done_queue};
  assign winner_start = init_active ? '0 : done_queue_tags[15:0];
  assign winner_finish = init_active ? '0 : done_queue_tags[31:16];
  assign winner_path = init_active ? '0 : path_extend(done_path_base, done_queue_tags[15:0], !done_queue_eligible);
  assign winner_eligible = !init_active && done_eligible_base && done_queue_eligible;
  assign winner_wake_valid = !init_active && finish_wake_valid;
  assign winner_wake = init_active ? '0 : finish_wake;

  // memory access
  logic       flag_read;
  logic       weight_read;
  logic       tag_read_pair;
  logic       tag_read_one;
  logic [3:0] tag_issue;
  logic [3:0] tag_update;
  logic       tag_pending;
  logic [1:0] tag_pending_index;
  logic [7:0] tag_pending_row;
  logic [127:0] tag_pending_data;
  logic [3:0] tag_follow;
  logic [1:0] flag_issue;
  logic [1:0] flag_update;
  logic [1:0] flag_follow;
  logic [7:0] issue_row;
  logic [7:0] s1_row;
  logic [7:0] s3_row;
  logic [7:0] follow_row;

  assign issue_row = {issue_op.node, issue_op.group[2:1]};
  assign s1_row = {s1_op.node, s1_op.group[2:1]};
  assign s3_row = {s3_op.node, s3_op.group[2:1]};

  // write queue tags a cycle after the write stage
  // Tag reads come a cycle after flag reads, so the later write gives both memories the same read-to-write
  // distance, and completions that alternate between banks can issue every cycle.
  always_ff @(posedge clk) begin
    if (rst)
      tag_pending <= 1'b0;
    else
      tag_pending <= tag_store;
  end

  logic tag_pending_clk;

  txs_clock_gate u_tag_pending_gate (
    .clk(clk),
    .enable(tag_store),
    .scan_en(scan_en),
    .gated_clk(tag_pending_clk)
  );

  always_ff @(posedge tag_pending_clk) begin
    tag_pending_index <= {s3_op.group[0], s3_op.queue_index[2]};
    tag_pending_row <= s3_row;
    tag_pending_data <= tag_row_new[128 * s3_op.queue_index[2] +: 128];
  end
  assign follow_row = {read_follow_node, read_follow_group[2:1]};

  // decide which operation reaches each macro this cycle
  assign flag_read = issue && (issue_op.kind == OP_COMPLETE || issue_op.kind == OP_DOORBELL
                  || ((issue_op.kind == OP_READ || issue_op.kind == OP_WRITE)
                      && issue_op.mapped && issue_op.space == SPACE_QUEUE_WEIGHT));
  assign weight_read = issue && (issue_op.kind == OP_COMPLETE
                    || ((issue_op.kind == OP_READ || issue_op.kind == OP_WRITE)
                        && issue_op.mapped && issue_op.space == SPACE_GROUP_WEIGHT));
  assign tag_read_pair = s1_valid && s1_op.kind == OP_COMPLETE;
  assign tag_read_one = s1_valid && (s1_op.kind == OP_DOORBELL
                     || (s1_op.kind == OP_READ && s1_op.mapped && s1_op.space == SPACE_QUEUE_TAGS));
  assign group_read = s1_valid && (s1_op.kind == OP_COMPLETE || s1_op.kind == OP_REFRESH
                   || s1_op.kind == OP_DOORBELL
                   || (s1_op.kind == OP_READ && s1_op.mapped && s1_op.space == SPACE_GROUP_TAGS));

  for (genvar index = 0; index < 4; index++) begin : g_tag_access
    assign tag_issue[index] = (tag_read_pair && s1_op.group[0] == 1'(index / 2))
                           || (tag_read_one && {s1_op.group[0], s1_op.queue_index[2]} == 2'(index));
    assign tag_update[index] = tag_pending && tag_pending_index == 2'(index);
    assign tag_follow[index] = read_follow && read_follow_group[0] == 1'(index / 2);

    assign tag_enable[index] = init_active || tag_issue[index] || tag_update[index] || tag_follow[index];
    assign tag_store_enable[index] = init_active || tag_update[index];
    assign tag_address[index] = init_active ? init_row
                              : tag_update[index] ? tag_pending_row
                              : tag_follow[index] ? follow_row : s1_row;
    assign tag_wdata[index] = init_active ? '0 : tag_pending_data;

    assert property (@(posedge clk) disable iff (rst !== 1'b0)
                     $onehot0({init_active, tag_issue[index], tag_update[index], tag_follow[index]}));
  end

  for (genvar index = 0; index < 2; index++) begin : g_flag_access
    assign flag_issue[index] = flag_read && issue_op.group[0] == 1'(index);
    assign flag_update[index] = flag_store && s3_op.group[0] == 1'(index);
    assign flag_follow[index] = read_follow && read_follow_group[0] == 1'(index);

    assign flag_enable[index] = init_active || flag_issue[index] || flag_update[index] || flag_follow[index];
    assign flag_store_enable[index] = init_active || flag_update[index];
    assign flag_address[index] = init_active ? init_row
                               : flag_update[index] ? s3_row
                               : flag_follow[index] ? follow_row : issue_row;
    assign flag_wdata[index] = init_active ? {8{QUEUE_WORD_INIT}} : flag_row_new;

    assert property (@(posedge clk) disable iff (rst !== 1'b0)
                     $onehot0({init_active, flag_issue[index], flag_update[index], flag_follow[index]}));
  end

  assign weight_enable = init_active || weight_read || weight_store;
  assign weight_store_enable = init_active || weight_store;
  assign weight_address = init_active ? init_row : weight_store ? s3_row : issue_row;
  assign weight_wdata = init_active ? {2{GROUP_WORD_INIT}} : group_weights_new;

  assert property (@(posedge clk) disable iff (rst !== 1'b0) $onehot0({init_active, weight_read, weight_store}));

  for (genvar index = 0; index < 4; index++) begin : g_group_access
    assign group_store_enable[index] = init_active || (group_store && s3_op.group[2:1] == 2'(index));
  end

  assign group_write_address = init_active ? init_row[5:0] : s3_op.node;
  assign group_mask = init_active ? '1 : s3_op.group[0] ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}};
  assign group_wdata = init_active ? '0 : {2{group_tags_new}};

  // macros
  for (genvar index = 0; index < 4; index++) begin : g_tag
    txs_sram_256x128 u_tag (
      .clk(clk),
      .enable(tag_enable[index]),
      .write(tag_store_enable[index]),
      .addr(tag_address[index]),
      .wdata(tag_wdata[index]),
      .rdata(tag_rdata[index])
    );
  end

  for (genvar index = 0; index < 2; index++) begin : g_flag
    txs_sram_256x128 u_flag (
      .clk(clk),
      .enable(flag_enable[index]),
      .write(flag_store_enable[index]),
      .addr(flag_address[index]),
      .wdata(flag_wdata[index]),
      .rdata(flag_rdata[index])
    );
  end

  txs_sram_256x32 u_group_weight (
    .clk(clk),
    .enable(weight_enable),
    .write(weight_store_enable),
    .addr(weight_address),
    .wdata(weight_wdata),
    .rdata(weight_rdata)
  );

  for (genvar index = 0; index < 4; index++) begin : g_group
    txs_rf_64x64 u_group (
      .clk(clk),
      .read(group_read),
      .raddr(s1_op.node),
      .rdata(group_rdata[index]),
      .write(group_store_enable[index]),
      .waddr(group_write_address),
      .wmask(group_mask),
      .wdata(group_wdata)
    );
  end

  // the finish stage takes one search at a time, and the memories one follow-on read
  assert property (@(posedge clk) disable iff (rst !== 1'b0) !(f2_valid && s5_valid && !follow));
  assert property (@(posedge clk) disable iff (rst !== 1'b0) !(follow_take && !follow_late && late_valid));

endmodule
