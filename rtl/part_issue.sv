// Operation issue and slot reservation
module part_issue
  import txs_pkg::*;
  import part_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        init_done,
  input  logic [63:0] busy,

  // follow-on read of a winning group
  input  logic        follow_valid,
  input  logic        follow_bank,
  input  logic        follow_room,
  output logic        follow_take,

  // completion update
  input  logic        complete_valid,
  input  logic [5:0]  complete_node,
  input  logic [5:0]  complete_queue,
  input  logic [15:0] complete_bytes,
  input  logic        complete_empty,
  output logic        complete_take,

  // refresh of a stale node
  input  logic        refresh_valid,
  input  logic [5:0]  refresh_node,
  output logic        refresh_take,

  // doorbell
  input  logic        doorbell_valid,
  input  logic [11:0] doorbell_queue,
  input  logic        doorbell_restart,
  input  logic        doorbell_stop,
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
  output op_t         issue_op
);

  typedef logic [HORIZON-1:0][RESOURCES-1:0] plan_t;

  plan_t reserved;

  op_t   complete_op;
  op_t   refresh_op;
  op_t   doorbell_op;
  op_t   access_op;
  plan_t complete_plan;
  plan_t refresh_plan;
  plan_t doorbell_plan;
  plan_t access_plan;
  plan_t issue_plan;

  logic complete_ready;
  logic refresh_ready;
  logic doorbell_ready;
  logic access_ready;

  plan_t follow_plan;
  logic  follow_ready;
  logic  refresh_starved;
  logic  doorbell_starved;
  logic [4:0] refresh_wait;
  logic [4:0] doorbell_wait;

  // a completion or refresh holds the finish stage for a search of its own
  function automatic plan_t search_plan();
    plan_t plan;
    plan = '0;
    plan[AT_OWN_SEARCH][RES_SEARCH] = 1'b1;
    return plan;
  endfunction

  // read the winning group's rows, then search its queues
  always_comb begin
    follow_plan = '0;
    follow_plan[AT_FOLLOW_READ][RES_TAG + 2 * 32'(follow_bank)] = 1'b1;
    follow_plan[AT_FOLLOW_READ][RES_TAG + 2 * 32'(follow_bank) + 1] = 1'b1;
    follow_plan[AT_FOLLOW_READ][RES_FLAG + 32'(follow_bank)] = 1'b1;
    follow_plan[AT_FOLLOW_SEARCH][RES_SEARCH] = 1'b1;
  end

  // build the completion
  always_comb begin
    complete_op = '0;
    complete_op.kind = OP_COMPLETE;
    complete_op.locks = 1'b1;
    complete_op.node = complete_node;
    complete_op.group = complete_queue[5:3];
    complete_op.queue_index = complete_queue[2:0];
    complete_op.bytes = complete_bytes;
    complete_op.empty = complete_empty;

    complete_plan = search_plan();
    complete_plan[AT_FLAG_READ][RES_FLAG + 32'(complete_op.group[0])] = 1'b1;
    complete_plan[AT_FLAG_READ][RES_GROUP_WEIGHT] = 1'b1;
    complete_plan[AT_TAG_READ][RES_TAG + 2 * 32'(complete_op.group[0])] = 1'b1;
    complete_plan[AT_TAG_READ][RES_TAG + 2 * 32'(complete_op.group[0]) + 1] = 1'b1;
    complete_plan[AT_TAG_WRITE][RES_TAG + 32'({complete_op.group[0], complete_op.queue_index[2]})] = 1'b1;
    complete_plan[AT_WRITE][RES_FLAG + 32'(complete_op.group[0])] = 1'b1;
  end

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

  // check each candidate against the table and the node interlock
  assign follow_ready = follow_valid && (follow_plan & reserved) == '0;
  assign complete_ready = complete_valid && follow_room && (complete_plan & reserved) == '0
                       && !busy[complete_op.node];
  assign refresh_ready = refresh_valid && follow_room && (refresh_plan & reserved) == '0 && !busy[refresh_op.node];
  assign doorbell_ready = doorbell_valid && (doorbell_plan & reserved) == '0 && !busy[doorbell_op.node];
  assign access_ready = access_valid && (access_plan & reserved) == '0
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
      else if (!doorbell_starved)
        doorbell_wait <= doorbell_wait + 1'b1;
    end
  end

  assign refresh_starved = refresh_wait[4];
  assign doorbell_starved = doorbell_wait[4];

  // pick by priority
  // Follow-on reads go first because their search is already under way. A register access that has
  // waited four cycles, or a refresh or doorbell that has waited sixteen, then takes the pipeline
  // alone, so that a steady stream of completions cannot hold it off.
  always_comb begin
    follow_take = 1'b0;
    complete_take = 1'b0;
    refresh_take = 1'b0;
    doorbell_take = 1'b0;
    access_take = 1'b0;

    if (init_done) begin
      if (follow_ready)
        follow_take = 1'b1;
      else if (access_urgent)
        access_take = access_ready;
      else if (refresh_starved)
        refresh_take = refresh_ready;
      else if (doorbell_starved)
        doorbell_take = doorbell_ready;
      else if (complete_ready)
        complete_take = 1'b1;
      else if (refresh_ready)
        refresh_take = 1'b1;
      else if (doorbell_ready)
        doorbell_take = 1'b1;
      else
        access_take = access_ready;
    end
  end

  assign issue = complete_take || refresh_take || doorbell_take || access_take;

  always_comb begin
    if (follow_take) begin
      issue_op = '0;
      issue_plan = follow_plan;
    end else if (complete_take) begin
      issue_op = complete_op;
      issue_plan = complete_plan;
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
