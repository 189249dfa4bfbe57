// Operation issue and slot reservation
module part_issue
  import txs_pkg::*;
  import part_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        init_done,
  input  logic [63:0] busy,
  input  logic [63:0] offerable,
  input  logic [63:0] stale,

  // interlock releases from the write and finish stages
  input  logic        update_release,
  input  logic [5:0]  update_node,
  input  logic        finish_release,
  input  logic [5:0]  finish_node,

  // the first of two doorbells taken in one cycle for one node has written
  input  logic        update_handover,

  // follow-on read of a winning group
  input  logic        follow_valid,
  input  logic        follow_bank,
  input  logic        follow_room,
  input  logic        follow_late_free,
  output logic        follow_take,
  output logic        follow_late,

  // first two completion updates
  input  logic        complete_valid,
  input  logic [28:0] complete_word,
  output logic        complete_take,
  input  logic        second_valid,
  input  logic [28:0] second_word,
  output logic        second_take,

  // refresh of a stale node
  input  logic        refresh_valid,
  input  logic [5:0]  refresh_node,
  output logic        refresh_take,

  // doorbell
  input  logic        doorbell_valid,
  input  logic [11:0] doorbell_queue,
  input  logic        doorbell_restart,
  input  logic        doorbell_stop,
  input  logic        doorbell_pair,
  output logic        doorbell_take,

  // register access
  input  logic        access_valid,
  input  logic        access_write,
  input  logic [15:0] access_address,
  input  logic [11:0] access_data,
  input  logic        access_urgent,
  output logic        access_take,

  // issued operation
  output logic        issue,
  output op_t         issue_op,
  output logic        issue_handed
);

  typedef logic [HORIZON-1:0][RESOURCES-1:0] plan_t;

  plan_t reserved;

  op_t   complete_op;
  op_t   second_op;
  op_t   refresh_op;
  op_t   doorbell_op;
  op_t   access_op;
  plan_t complete_plan;
  plan_t second_plan;
  plan_t refresh_plan;
  plan_t doorbell_plan;
  plan_t access_plan;
  plan_t issue_plan;

  logic complete_ready;
  logic second_ready;
  logic refresh_ready;
  logic doorbell_ready;
  logic access_ready;

  plan_t follow_plan;
  plan_t late_plan;
  logic  follow_ready;
  logic  late_ready;
  logic  refresh_starved;
  logic  doorbell_starved;
  logic [4:0] refresh_wait;
  logic [4:0] doorbell_wait;

  logic [1:0]      update_released;
  logic [1:0][5:0] update_released_node;
  logic [1:0]      finish_released;
  logic [1:0][5:0] finish_released_node;
  logic [63:0]     waiting;
  logic            doorbell_released;
  logic            access_released;
  logic            doorbell_held;
  logic            access_held;
  logic            handed;
  logic [5:0]      handed_node;
  logic            access_on_handed;

  // a completion or refresh holds the finish stage for a search of its own
  function automatic plan_t search_plan();
    plan_t plan;
    plan = '0;
    plan[AT_OWN_SEARCH][RES_SEARCH] = 1'b1;
    return plan;
  endfunction

  // read the winning group's rows, then search its queues
  // The late plan reads three cycles after the issue and searches in the slot that a completion
  // issued in the same cycle would have taken. It serves when earlier completions hold the prompt
  // slot, which they do in every cycle of a steady stream.
  function automatic plan_t follow_read_plan(input int read_row, input int search_row, input logic bank);
    plan_t plan;
    plan = '0;
    plan[read_row][RES_TAG + 2 * 32'(bank)] = 1'b1;
    plan[read_row][RES_TAG + 2 * 32'(bank) + 1] = 1'b1;
    plan[read_row][RES_FLAG + 32'(bank)] = 1'b1;
    plan[search_row][RES_SEARCH] = 1'b1;
    return plan;
  endfunction

  assign follow_plan = follow_read_plan(AT_FOLLOW_READ, AT_FOLLOW_SEARCH, follow_bank);
  assign late_plan = follow_read_plan(AT_LATE_READ, AT_LATE_SEARCH, follow_bank);

  // build a completion from its update word {node, queue bits, bytes, empty}
  function automatic op_t completion_op(input logic [28:0] word);
    op_t op;
    op = '0;
    op.kind = OP_COMPLETE;
    op.locks = 1'b1;
    op.node = word[28:23];
    op.group = word[22:20];
    op.queue_index = word[19:17];
    op.bytes = word[16:1];
    op.empty = word[0];
    return op;
  endfunction

  // Only an empty completion can clear a flag, so only it takes the flag write.
  function automatic plan_t completion_plan(input logic bank, input logic half, input logic empty);
    plan_t plan;
    plan = search_plan();
    plan[AT_FLAG_READ][RES_FLAG + 32'(bank)] = 1'b1;
    plan[AT_FLAG_READ][RES_GROUP_WEIGHT] = 1'b1;
    plan[AT_TAG_READ][RES_TAG + 2 * 32'(bank)] = 1'b1;
    plan[AT_TAG_READ][RES_TAG + 2 * 32'(bank) + 1] = 1'b1;
    plan[AT_TAG_WRITE][RES_TAG + 32'({bank, half})] = 1'b1;
    plan[AT_WRITE][RES_FLAG + 32'(bank)] = empty;
    return plan;
  endfunction

  // build both completions
  assign complete_op = completion_op(complete_word);
  assign complete_plan = completion_plan(complete_op.group[0], complete_op.queue_index[2], complete_op.empty);
  assign second_op = completion_op(second_word);
  assign second_plan = completion_plan(second_op.group[0], second_op.queue_index[2], second_op.empty);

  // build the refresh
  always_comb begin
    refresh_op = '0;
    refresh_op.kind = OP_REFRESH;
    refresh_op.locks = 1'b1;
    refresh_op.node = refresh_node;
    refresh_plan = search_plan();
  end

  // build the doorbell
  always_comb begin
    doorbell_op = '0;
    doorbell_op.kind = OP_DOORBELL;
    doorbell_op.locks = 1'b1;
    doorbell_op.node = doorbell_queue[11:6];
    doorbell_op.group = doorbell_queue[5:3];
    doorbell_op.queue_index = doorbell_queue[2:0];
    doorbell_op.restart = doorbell_restart;
    doorbell_op.stop = doorbell_stop;
    doorbell_op.keep = doorbell_pair;

    doorbell_plan = '0;
    doorbell_plan[AT_FLAG_READ][RES_FLAG + 32'(doorbell_op.group[0])] = 1'b1;
    doorbell_plan[AT_TAG_READ][RES_TAG + 32'({doorbell_op.group[0], doorbell_op.queue_index[2]})] = 1'b1;
    doorbell_plan[AT_TAG_WRITE][RES_TAG + 32'({doorbell_op.group[0], doorbell_op.queue_index[2]})] = 1'b1;
    doorbell_plan[AT_WRITE][RES_FLAG + 32'(doorbell_op.group[0])] = 1'b1;
  end

  // decode the register access
  always_comb begin
    logic [11:0] index;

    index = access_address[11:0];
    access_op = '0;
    access_op.kind = access_write ? OP_WRITE : OP_READ;
    access_op.space = access_address[15:12];
    access_op.data = access_data;

    case (access_op.space)
      SPACE_QUEUE_WEIGHT, SPACE_QUEUE_TAGS: begin
        access_op.mapped = 1'b1;
        access_op.node = index[11:6];
        access_op.group = index[5:3];
        access_op.queue_index = index[2:0];
      end
      SPACE_GROUP_WEIGHT, SPACE_GROUP_TAGS: begin
        access_op.mapped = index[11:9] == '0;
        access_op.node = index[8:3];
        access_op.group = index[2:0];
      end
      SPACE_NODE_WEIGHT, SPACE_NODE_TAGS, SPACE_NODE_STATE: begin
        access_op.mapped = index[11:6] == '0;
        access_op.node = index[5:0];
      end
      SPACE_BRANCH_WEIGHT, SPACE_BRANCH_TAGS: begin
        access_op.mapped = index[11:3] == '0;
        access_op.node = {index[2:0], 3'd0};
      end
      default: access_op.mapped = 1'b0;
    endcase

    // weight writes below a node hold that node like any other update
    access_op.locks = access_write && access_op.mapped
                   && (access_op.space == SPACE_QUEUE_WEIGHT
                    || access_op.space == SPACE_GROUP_WEIGHT
                    || access_op.space == SPACE_NODE_WEIGHT);

    access_plan = '0;
    if (access_op.mapped) begin
      case (access_op.space)
        SPACE_QUEUE_WEIGHT: begin
          access_plan[AT_FLAG_READ][RES_FLAG + 32'(access_op.group[0])] = 1'b1;
          access_plan[AT_WRITE][RES_FLAG + 32'(access_op.group[0])] = access_write;
        end
        SPACE_QUEUE_TAGS: begin
          access_plan[AT_TAG_READ][RES_TAG + 32'({access_op.group[0], access_op.queue_index[2]})] = 1'b1;
        end
        SPACE_GROUP_WEIGHT: begin
          access_plan[AT_FLAG_READ][RES_GROUP_WEIGHT] = 1'b1;
          access_plan[AT_WRITE][RES_GROUP_WEIGHT] = access_write;
        end
        default: ;
      endcase
    end
  end

  // Keep the nodes whose interlock was released in the last two cycles. A
  // node that comes out of its interlock ready or stale is seen by level A
  // in the next cycle and offered by level B in the one after, and a stale
  // one is picked by the refresh in the next cycle and issued in the one
  // after. A doorbell or a weight write below such a node waits for those
  // two cycles, so that a stream of them cannot claim the node in every
  // cycle it is free and keep it from being offered or searched.
  always_ff @(posedge clk) begin
    if (rst) begin
      update_released <= '0;
      finish_released <= '0;
    end else begin
      update_released <= {update_released[0], update_release};
      finish_released <= {finish_released[0], finish_release};
    end
  end

  always_ff @(posedge clk) begin
    update_released_node <= {update_released_node[0], update_node};
    finish_released_node <= {finish_released_node[0], finish_node};
  end

  // tell whether the doorbell's node and the access's node were released lately
  always_comb begin
    doorbell_released = 1'b0;
    access_released = 1'b0;
    for (int age = 0; age < 2; age++) begin
      if (update_released[age] && update_released_node[age] == doorbell_op.node)
        doorbell_released = 1'b1;
      if (finish_released[age] && finish_released_node[age] == doorbell_op.node)
        doorbell_released = 1'b1;
      if (update_released[age] && update_released_node[age] == access_op.node)
        access_released = 1'b1;
      if (finish_released[age] && finish_released_node[age] == access_op.node)
        access_released = 1'b1;
    end
  end

  // Two doorbells taken in one cycle for one node reach the head of the
  // queue one after the other, the first marked. The first keeps the node
  // claimed when it has written and hands the claim to the second, which
  // issues next on that claim alone, so that no refresh, offer or other
  // update reaches the node between them, and the pair acts as the two
  // doorbells applied at once. The second releases the node as usual.
  always_ff @(posedge clk) begin
    if (rst)
      handed <= 1'b0;
    else if (update_handover)
      handed <= 1'b1;
    else if (doorbell_take)
      handed <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (update_handover)
      handed_node <= update_node;
  end

  assign issue_handed = doorbell_take && handed;

  // the second doorbell of a pair is the next one to reach the head
  assert property (@(posedge clk) disable iff (rst !== 1'b0)
                   (handed && doorbell_valid) |-> doorbell_op.node == handed_node);
  assert property (@(posedge clk) disable iff (rst !== 1'b0) update_handover |-> !handed);

  assign waiting = offerable | stale;
  assign doorbell_held = doorbell_released && waiting[doorbell_op.node];
  assign access_held = access_op.locks && access_released && waiting[access_op.node];

  // check each candidate against the table and the node interlock
  // Follow-on reads wait while a late one is pending, so that nodes finish their searches in order.
  assign follow_ready = follow_valid && follow_late_free && (follow_plan & reserved) == '0;
  assign late_ready = follow_valid && follow_late_free && (late_plan & reserved) == '0;
  assign complete_ready = complete_valid && follow_room && (complete_plan & reserved) == '0
                       && !busy[complete_op.node];
  assign second_ready = second_valid && follow_room && (second_plan & reserved) == '0 && !busy[second_op.node];
  assign refresh_ready = refresh_valid && follow_room && (refresh_plan & reserved) == '0 && !busy[refresh_op.node];
  assign doorbell_ready = doorbell_valid && (doorbell_plan & reserved) == '0
                       && (handed ? doorbell_op.node == handed_node
                                  : !doorbell_held && !busy[doorbell_op.node]);
  assign access_ready = access_valid && !access_held && (access_plan & reserved) == '0
                     && !(access_op.locks && busy[access_op.node]);

  // count how long a refresh or doorbell has waited
  always_ff @(posedge clk) begin
    if (rst) begin
      refresh_wait <= '0;
      doorbell_wait <= '0;
    end else begin
      if (!refresh_valid || refresh_take)
        refresh_wait <= '0;
      else if (!refresh_starved)
        refresh_wait <= refresh_wait + 1'b1;

      if (!doorbell_valid || doorbell_take)
        doorbell_wait <= '0;
      else if (!doorbell_wait[4])
        doorbell_wait <= doorbell_wait + 1'b1;
    end
  end

  // A held doorbell or access gives up its priority while it is held, so
  // that the pick falls through to the refresh and the completions.
  assign refresh_starved = refresh_wait[4];
  assign doorbell_starved = doorbell_wait[4] && !doorbell_held;

  // A node whose claim has been handed over is released only by the pick of
  // the handed doorbell. An access that waits for that node must not take the
  // pipeline alone, or it would keep that pick off for ever. The refresh picks
  // only nodes that nothing holds, so it never waits for a handed claim.
  assign access_on_handed = handed && access_op.locks && access_op.node == handed_node;

  assert property (@(posedge clk) disable iff (rst !== 1'b0)
                   handed |-> !(refresh_valid && refresh_node == handed_node));

  // pick by priority
  // Follow-on reads go first because their search is already under way. The handed doorbell of a pair
  // then issues as soon as it is ready, since only it releases its node. A register access that has
  // waited four cycles, or a refresh or doorbell that has waited sixteen, then takes the pipeline
  // alone, so that a steady stream of completions cannot hold it off, unless the access waits for a
  // node whose claim is handed over. The second completion passes a first one that its macros or its node
  // hold back, which keeps both bank pairs busy when completions of one pair come in a row.
  always_comb begin
    follow_take = 1'b0;
    follow_late = 1'b0;
    complete_take = 1'b0;
    second_take = 1'b0;
    refresh_take = 1'b0;
    doorbell_take = 1'b0;
    access_take = 1'b0;

    if (init_done) begin
      if (follow_ready)
        follow_take = 1'b1;
      else if (late_ready) begin
        follow_take = 1'b1;
        follow_late = 1'b1;
      end else if (handed && doorbell_ready)
        doorbell_take = 1'b1;
      else if (access_urgent && !access_held && !access_on_handed)
        access_take = access_ready;
      else if (refresh_starved)
        refresh_take = refresh_ready;
      else if (doorbell_starved)
        doorbell_take = doorbell_ready;
      else if (complete_ready)
        complete_take = 1'b1;
      else if (second_ready)
        second_take = 1'b1;
      else if (refresh_ready)
        refresh_take = 1'b1;
      else if (doorbell_ready)
        doorbell_take = 1'b1;
      else
        access_take = access_ready;
    end
  end

  assign issue = complete_take || second_take || refresh_take || doorbell_take || access_take;

  always_comb begin
    if (follow_take) begin
      issue_op = '0;
      issue_plan = follow_late ? late_plan : follow_plan;
    end else if (complete_take) begin
      issue_op = complete_op;
      issue_plan = complete_plan;
    end else if (second_take) begin
      issue_op = second_op;
      issue_plan = second_plan;
    end else if (refresh_take) begin
      issue_op = refresh_op;
      issue_plan = refresh_plan;
    end else if (doorbell_take) begin
      issue_op = doorbell_op;
      issue_plan = doorbell_plan;
    end else begin
      issue_op = access_op;
      issue_plan = access_take ? access_plan : '0;
    end
  end

  // shift the table by one cycle and add the issued plan
  always_ff @(posedge clk) begin
    if (rst) begin
      reserved <= '0;
    end else begin
      for (int row = 0; row < HORIZON - 1; row++)
        reserved[row] <= reserved[row + 1] | issue_plan[row + 1];
      reserved[HORIZON - 1] <= '0;
    end
  end

endmodule
