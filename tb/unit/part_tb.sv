// Partition unit testbench
module part_tb;

  localparam real PERIOD_NS = 1.1198;
  localparam int CREDITS = 6;

  logic        clk = 1'b0;
  logic        rst = 1'b1;
  logic [15:0] vt = '0;
  logic        upd_valid = 1'b0;
  logic [5:0]  upd_node = '0;
  logic [5:0]  upd_queue = '0;
  logic [15:0] upd_bytes = '0;
  logic        upd_empty = 1'b0;
  logic        upd_credit;
  logic        cand_valid;
  logic [5:0]  cand_node;
  logic [5:0]  cand_queue;
  logic [15:0] cand_start;
  logic [15:0] cand_finish;
  logic [15:0] cand_time;
  logic        cand_busy;
  logic        cand_credit = 1'b0;
  logic        db_valid = 1'b0;
  logic [11:0] db_queue = '0;
  logic        db_restart = 1'b0;
  logic        db_stop = 1'b0;
  logic        db_credit;
  logic        cfg_valid = 1'b0;
  logic        cfg_write = 1'b0;
  logic [15:0] cfg_addr = '0;
  logic [11:0] cfg_wdata = '0;
  logic        cfg_ack;
  logic [31:0] cfg_rdata;
  logic [3:0]  scan_out;

  txs_part dut (
    .clk(clk),
    .rst(rst),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(4'd0),
    .scan_out(scan_out),
    .vt(vt),
    .upd_valid(upd_valid),
    .upd_node(upd_node),
    .upd_queue(upd_queue),
    .upd_bytes(upd_bytes),
    .upd_empty(upd_empty),
    .upd_credit(upd_credit),
    .cand_valid(cand_valid),
    .cand_node(cand_node),
    .cand_queue(cand_queue),
    .cand_start(cand_start),
    .cand_finish(cand_finish),
    .cand_time(cand_time),
    .cand_busy(cand_busy),
    .cand_credit(cand_credit),
    .db_valid(db_valid),
    .db_queue(db_queue),
    .db_restart(db_restart),
    .db_stop(db_stop),
    .db_pair(1'b0),
    .db_credit(db_credit),
    .cfg_valid(cfg_valid),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_ack(cfg_ack),
    .cfg_rdata(cfg_rdata)
  );

  always #(PERIOD_NS / 2.0) clk = !clk;

  // candidates as the top would queue them
  typedef struct packed {
    logic [5:0]  node;
    logic [5:0]  queue_bits;
    logic [15:0] start;
    logic [15:0] finish;
    logic [15:0] time_;
    int          cycle;
  } candidate_t;

  candidate_t received[$];
  int         cycle = 0;
  int         held = 0;
  int         update_credits = txs_pkg::UPDATE_DEPTH;
  int         doorbell_credits = txs_pkg::DOORBELL_DEPTH;
  int         failures = 0;

  // judge outputs only once reset has acted
  logic reset_seen = 1'b0;

  always @(posedge clk) begin
    if (rst)
      reset_seen <= 1'b1;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (reset_seen && !rst) begin
      if (cand_valid)
        received.push_back('{cand_node, cand_queue, cand_start, cand_finish, cand_time, cycle});
      if (upd_credit)
        update_credits <= update_credits + 1;
      if (db_credit)
        doorbell_credits <= doorbell_credits + 1;
    end
  end

  // count candidates the top holds
  always @(posedge clk) begin
    if (reset_seen && !rst) begin
      if (cand_valid && !cand_credit)
        held <= held + 1;
      else if (!cand_valid && cand_credit)
        held <= held - 1;
    end
  end

  // the partition never offers past its credits
  assert property (@(posedge clk) disable iff (rst) held <= CREDITS);

  // nothing leaves the partition during init
  assert property (@(posedge clk) disable iff (rst || !reset_seen) !dut.init_done |-> !cand_valid && !cfg_ack && !upd_credit);

  task automatic check(input string what, input logic [31:0] seen, input logic [31:0] expected);
    if (seen !== expected) begin
      $error("%s: read 0x%08h, expected 0x%08h", what, seen, expected);
      failures++;
    end else begin
      $display("  ok   %-28s 0x%08h", what, seen);
    end
  endtask

  task automatic step(input int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  task automatic access(input logic write, input logic [15:0] address, input logic [31:0] data,
                        output logic [31:0] result);
    int waited;
    @(negedge clk);
    cfg_valid = 1'b1;
    cfg_write = write;
    cfg_addr = address;
    cfg_wdata = data[11:0];
    @(negedge clk);
    cfg_valid = 1'b0;
    waited = 0;
    while (!cfg_ack) begin
      @(negedge clk);
      waited++;
      if (waited > 64) begin
        $error("register access 0x%04h never acknowledged", address);
        failures++;
        break;
      end
    end
    result = cfg_rdata;
  endtask

  task automatic read_check(input string what, input logic [15:0] address, input logic [31:0] expected);
    logic [31:0] value;
    access(1'b0, address, '0, value);
    check(what, value, expected);
  endtask

  task automatic write(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    access(1'b1, address, data, ignored);
  endtask

  task automatic doorbell(input logic [11:0] queue, input logic restart, input logic stop);
    if (doorbell_credits == 0) begin
      $error("doorbell without credit");
      failures++;
    end
    @(negedge clk);
    db_valid = 1'b1;
    db_queue = queue;
    db_restart = restart;
    db_stop = stop;
    doorbell_credits--;
    @(negedge clk);
    db_valid = 1'b0;
  endtask

  task automatic update(input logic [5:0] node, input logic [5:0] queue, input logic [15:0] bytes,
                        input logic empty, output int sent);
    if (update_credits == 0) begin
      $error("update without credit");
      failures++;
    end
    @(negedge clk);
    upd_valid = 1'b1;
    upd_node = node;
    upd_queue = queue;
    upd_bytes = bytes;
    upd_empty = empty;
    update_credits--;
    sent = cycle;
    @(negedge clk);
    upd_valid = 1'b0;
  endtask

  task automatic give_credit();
    @(negedge clk);
    cand_credit = 1'b1;
    @(negedge clk);
    cand_credit = 1'b0;
  endtask

  // An eligible candidate's time only has to be not ahead of V, because the root reads nothing more
  // from it. The partition gives V or a tag that V has just reached.
  function automatic logic same_time(input logic [15:0] got, input logic [15:0] expected);
    return got === expected || (not_ahead(got, vt) && not_ahead(expected, vt));
  endfunction

  task automatic expect_candidate(input string what, input logic [5:0] node, input logic [5:0] queue,
                                  input logic [15:0] start, input logic [15:0] finish, input logic [15:0] time_,
                                  output int seen_cycle);
    int waited;
    candidate_t got;
    waited = 0;
    while (received.size() == 0 && waited < 200) begin
      @(negedge clk);
      waited++;
    end
    if (received.size() == 0) begin
      $error("%s: no candidate", what);
      failures++;
      seen_cycle = -1;
    end else begin
      got = received.pop_front();
      seen_cycle = got.cycle;
      if (got.node !== node || got.queue_bits !== queue || got.start !== start || got.finish !== finish
          || !same_time(got.time_, time_)) begin
        $error("%s: candidate node %0d queue 0x%02h S %0d F %0d time %0d, expected %0d 0x%02h %0d %0d %0d",
               what, got.node, got.queue_bits, got.start, got.finish, got.time_, node, queue, start, finish, time_);
        failures++;
      end else begin
        $display("  ok   %-28s node %0d queue 0x%02h S %0d F %0d time %0d", what, node, queue, start, finish,
                 time_);
      end
    end
  endtask

  task automatic expect_none(input string what, input int cycles);
    step(cycles);
    if (received.size() != 0) begin
      $error("%s: unexpected candidate node %0d queue 0x%02h", what, received[0].node, received[0].queue_bits);
      failures++;
      received.delete();
    end else begin
      $display("  ok   %-28s no candidate", what);
    end
  endtask

  function automatic logic [15:0] space(input int number, input int index);
    return 16'((number << 12) | index);
  endfunction


  // selection rules, as the specification states them
  function automatic logic earlier(input logic [15:0] a, input logic [15:0] b);
    logic [15:0] diff;
    diff = a - b;
    return diff[15];
  endfunction

  function automatic logic not_ahead(input logic [15:0] a, input logic [15:0] b);
    return !earlier(b, a);
  endfunction

  function automatic logic [15:0] later(input logic [15:0] a, input logic [15:0] b);
    return earlier(a, b) ? b : a;
  endfunction

  // the later of two path tags with V as the reference: only tags ahead of V count, and none gives V
  function automatic logic [15:0] path_later(input logic [15:0] a, input logic [15:0] b, input logic [15:0] reference);
    if (!not_ahead(a, reference) && !not_ahead(b, reference))
      return later(a, b);
    if (!not_ahead(a, reference))
      return a;
    if (!not_ahead(b, reference))
      return b;
    return reference;
  endfunction

  // pick eligible entries by F and the others by S, with ties to the lower index
  function automatic int pick(input logic [7:0] valid, input logic [7:0] eligible,
                              input logic [15:0] finish [8], input logic [15:0] start [8]);
    int best;
    best = -1;
    for (int entry = 0; entry < 8; entry++) begin
      if (valid[entry]) begin
        if (best < 0)
          best = entry;
        else if (eligible[entry] && !eligible[best])
          best = entry;
        else if (eligible[entry] == eligible[best]
                 && earlier(eligible[entry] ? finish[entry] : start[entry],
                           eligible[best] ? finish[best] : start[best]))
          best = entry;
      end
    end
    return best;
  endfunction

  // limit random traffic to five nodes in three branches, with three groups of three queues each
  localparam int ACTIVE_NODES = 5;
  localparam int NODE_SET [ACTIVE_NODES] = '{1, 2, 9, 10, 17};
  localparam int GROUP_SET [3] = '{0, 3, 5};
  localparam int QUEUE_SET [3] = '{0, 2, 7};

  typedef struct {
    logic [5:0] node;
    logic [5:0] queue_bits;
  } outstanding_t;

  outstanding_t outstanding[$];
  int           returned_credits = 0;
  int           winners_checked = 0;
  int           candidates_checked = 0;
  logic [23:0]  vtime = '0;

  function automatic logic [11:0] random_queue();
    int node;
    int group;
    int queue;
    node = NODE_SET[$urandom_range(ACTIVE_NODES - 1)];
    group = GROUP_SET[$urandom_range(2)];
    queue = QUEUE_SET[$urandom_range(2)];
    return 12'((node << 6) | (group << 3) | queue);
  endfunction

  // take candidates as the top would, and raise V to a waiting one
  task automatic collect();
    candidate_t got;
    while (received.size() != 0) begin
      got = received.pop_front();
      foreach (outstanding[index]) begin
        if (outstanding[index].node == got.node) begin
          $error("node %0d offered while outstanding", got.node);
          failures++;
        end
      end
      outstanding.push_back('{got.node, got.queue_bits});
      returned_credits--;
      if (earlier(vtime[23:8], got.time_))
        vtime = {got.time_, 8'd0};
    end
    vt = vtime[23:8];
  endtask

  task automatic random_traffic(input int cycles);
    int sent;
    outstanding_t done;
    for (int count = 0; count < cycles; count++) begin
      collect();
      case ($urandom_range(9))
        0, 1, 2: begin
          if (doorbell_credits > 0)
            doorbell(random_queue(), $urandom_range(9) == 0, $urandom_range(9) == 0);
        end
        3, 4, 5: begin
          if (outstanding.size() != 0 && update_credits > 0) begin
            logic [15:0] bytes;
            done = outstanding[0];
            outstanding.delete(0);
            bytes = 16'($urandom_range(2048));
            update(done.node, done.queue_bits, bytes, $urandom_range(3) == 0, sent);
            vtime = vtime + 24'((32'(bytes) * 8) >> 12);
          end
        end
        6, 7: begin
          if (returned_credits < 0) begin
            give_credit();
            returned_credits++;
          end
        end
        8: begin
          if ($urandom_range(7) == 0) begin
            case ($urandom_range(3))
              0: write(space(0, int'(random_queue())), 32'($urandom_range(256, 1024)));
              1: write(space(2, int'(random_queue()) >> 3), 32'($urandom_range(32, 128)));
              2: write(space(4, NODE_SET[$urandom_range(ACTIVE_NODES - 1)]), 32'($urandom_range(1024, 4095)));
              default: write(space(7, $urandom_range(2)), 32'($urandom_range(128, 512)));
            endcase
          end
        end
        default: step(1);
      endcase
    end
    collect();
  endtask

  // read the state back and check every ready node's winner and the next candidate
  task automatic quiet_check(input int round);
    logic [31:0] value;
    logic [15:0] queue_start [8];
    logic [15:0] queue_finish [8];
    logic [15:0] group_start [8];
    logic [15:0] group_finish [8];
    logic [7:0]  flags;
    logic [7:0]  eligible;
    logic [7:0]  expected_mask;
    logic [15:0] node_start [ACTIVE_NODES];
    logic [15:0] node_finish [ACTIVE_NODES];
    logic [15:0] node_path [ACTIVE_NODES];
    logic [2:0]  node_state [ACTIVE_NODES];
    logic [5:0]  node_winner [ACTIVE_NODES];
    logic [15:0] winner_start [ACTIVE_NODES];
    logic [15:0] winner_finish [ACTIVE_NODES];
    int          best;
    int          best_queue;
    int          chosen;
    logic [15:0] chosen_time;
    logic [15:0] branch_start;
    logic [15:0] branch_finish;
    logic [15:0] best_time;
    logic [15:0] best_finish;
    logic        best_eligible;
    int          waited;
    candidate_t  got;

    // wait until nothing has moved for 80 cycles at a fixed V
    collect();
    step(80);
    while (received.size() != 0) begin
      collect();
      step(80);
    end

    for (int slot = 0; slot < ACTIVE_NODES; slot++) begin
      int node;
      node = NODE_SET[slot];
      access(1'b0, space(6, node), '0, value);
      node_state[slot] = value[2:0];
      node_winner[slot] = value[17:12];
      if (value[2:0] == 3'd1) begin
        $error("round %0d: node %0d still stale after a quiet period", round, node);
        failures++;
      end
      access(1'b0, space(5, node), '0, value);
      node_start[slot] = value[15:0];
      node_finish[slot] = value[31:16];

      // rebuild the backlog mask from the flags and search the groups
      expected_mask = '0;
      eligible = '0;
      for (int group = 0; group < 8; group++) begin
        group_start[group] = '0;
        group_finish[group] = '0;
      end
      foreach (GROUP_SET[index]) begin
        int group;
        group = GROUP_SET[index];
        foreach (QUEUE_SET[entry]) begin
          access(1'b0, space(0, (node << 6) | (group << 3) | QUEUE_SET[entry]), '0, value);
          if (value[31])
            expected_mask[group] = 1'b1;
        end
        access(1'b0, space(3, (node << 3) | group), '0, value);
        group_start[group] = value[15:0];
        group_finish[group] = value[31:16];
        eligible[group] = not_ahead(value[15:0], vt);
      end

      access(1'b0, space(6, node), '0, value);
      if (value[10:3] !== expected_mask) begin
        $error("round %0d: node %0d mask %02h, flags give %02h", round, node, value[10:3], expected_mask);
        failures++;
      end

      best = pick(expected_mask, eligible, group_finish, group_start);
      node_path[slot] = '0;
      winner_start[slot] = '0;
      winner_finish[slot] = '0;
      if (best >= 0) begin
        flags = '0;
        for (int entry = 0; entry < 8; entry++) begin
          queue_start[entry] = '0;
          queue_finish[entry] = '0;
        end
        foreach (QUEUE_SET[entry]) begin
          int queue;
          queue = QUEUE_SET[entry];
          access(1'b0, space(0, (node << 6) | (best << 3) | queue), '0, value);
          flags[queue] = value[31];
          access(1'b0, space(1, (node << 6) | (best << 3) | queue), '0, value);
          queue_start[queue] = value[15:0];
          queue_finish[queue] = value[31:16];
        end
        for (int entry = 0; entry < 8; entry++)
          eligible[entry] = not_ahead(queue_start[entry], vt);
        best_queue = pick(flags, eligible, queue_finish, queue_start);
        if (node_state[slot] == 3'd2)
          winners_checked++;
        if (node_state[slot] == 3'd2 && node_winner[slot] !== 6'((best << 3) | best_queue)) begin
          $error("round %0d: node %0d winner 0x%02h, rules give 0x%02h", round, node, node_winner[slot],
                 (best << 3) | best_queue);
          failures++;
        end
        node_path[slot] = path_later(node_start[slot], path_later(group_start[best], queue_start[best_queue], vt), vt);
        winner_start[slot] = queue_start[best_queue];
        winner_finish[slot] = queue_finish[best_queue];
      end else if (node_state[slot] != 3'd0 && node_state[slot] != 3'd3) begin
        $error("round %0d: node %0d has no backlog but state %0d", round, node, node_state[slot]);
        failures++;
      end
    end

    // levels A and B over the ready nodes
    chosen = -1;
    for (int branch = 0; branch < 3; branch++) begin
      int  local_best;
      logic [7:0] valid;
      logic [15:0] finish_keys [8];
      logic [15:0] path_keys [8];
      logic [7:0] node_eligible;
      valid = '0;
      node_eligible = '0;
      for (int entry = 0; entry < 8; entry++) begin
        finish_keys[entry] = '0;
        path_keys[entry] = '0;
      end
      for (int slot = 0; slot < ACTIVE_NODES; slot++) begin
        if (NODE_SET[slot] / 8 == branch && node_state[slot] == 3'd2) begin
          valid[NODE_SET[slot] % 8] = 1'b1;
          node_eligible[NODE_SET[slot] % 8] = not_ahead(node_path[slot], vt);
          finish_keys[NODE_SET[slot] % 8] = node_finish[slot];
          path_keys[NODE_SET[slot] % 8] = node_path[slot];
        end
      end
      local_best = pick(valid, node_eligible, finish_keys, path_keys);
      if (local_best >= 0) begin
        logic [15:0] time_;
        logic        branch_eligible;
        access(1'b0, space(8, branch), '0, value);
        branch_start = value[15:0];
        branch_finish = value[31:16];
        time_ = path_later(branch_start, path_keys[local_best], vt);
        branch_eligible = not_ahead(time_, vt);
        if (chosen < 0 || (branch_eligible && !best_eligible)
            || (branch_eligible == best_eligible
                && earlier(branch_eligible ? branch_finish : time_, best_eligible ? best_finish : best_time))) begin
          chosen = branch * 8 + local_best;
          best_time = time_;
          best_finish = branch_finish;
          best_eligible = branch_eligible;
        end
      end
    end

    // return credits until the chosen node is offered
    while (returned_credits < 0) begin
      give_credit();
      returned_credits++;
      if (received.size() != 0)
        break;
    end
    waited = 0;
    while (received.size() == 0 && waited < 40) begin
      @(negedge clk);
      waited++;
    end
    if (chosen < 0) begin
      if (received.size() != 0) begin
        $error("round %0d: candidate node %0d with no ready node", round, received[0].node);
        failures++;
      end
    end else if (received.size() == 0) begin
      $error("round %0d: no candidate, rules give node %0d", round, chosen);
      failures++;
    end else begin
      got = received[0];
      chosen_time = best_time;
      candidates_checked++;
      for (int slot = 0; slot < ACTIVE_NODES; slot++) begin
        if (NODE_SET[slot] == chosen && (got.node !== 6'(chosen) || got.queue_bits !== node_winner[slot]
            || got.start !== winner_start[slot] || got.finish !== winner_finish[slot] || !same_time(got.time_, chosen_time))) begin
          $error("round %0d: candidate node %0d queue 0x%02h time %0d, rules give node %0d queue 0x%02h time %0d",
                 round, got.node, got.queue_bits, got.time_, chosen, node_winner[slot], chosen_time);
          failures++;
        end
      end
    end
    collect();
  endtask

  // stop every queue of the set and drain the outstanding decisions
  task automatic drain();
    int sent;
    outstanding_t done;
    foreach (NODE_SET[slot]) begin
      foreach (GROUP_SET[group]) begin
        foreach (QUEUE_SET[queue]) begin
          while (doorbell_credits == 0)
            step(1);
          doorbell(12'((NODE_SET[slot] << 6) | (GROUP_SET[group] << 3) | QUEUE_SET[queue]), 1'b0, 1'b1);
        end
      end
    end
    for (int count = 0; count < 400; count++) begin
      collect();
      if (returned_credits < 0) begin
        give_credit();
        returned_credits++;
      end
      if (outstanding.size() != 0 && update_credits > 0) begin
        done = outstanding[0];
        outstanding.delete(0);
        update(done.node, done.queue_bits, 16'd64, 1'b1, sent);
      end
      step(1);
    end
  endtask

  // watchdog
  initial begin
    #(PERIOD_NS * 400000);
    $error("watchdog expired");
    $display("BENCH FAIL");
    $finish;
  end

  initial begin
    int sent;
    int seen;
    int latency_own;
    int latency_follow;
    int rounds;

    $display("part_tb: reset and init walk");
    step(16);
    @(negedge clk);
    rst = 1'b0;
    step(250);
    if (dut.init_done) begin
      $error("init ended before 256 cycles");
      failures++;
    end
    wait (dut.init_done);
    step(2);

    $display("part_tb: reset values after init");
    read_check("queue weight 0x123", space(0, 'h123), 32'd512);
    read_check("queue tags 0x123", space(1, 'h123), 32'd0);
    read_check("group weight 0x45", space(2, 'h45), 32'd64);
    read_check("group weight 0x44", space(2, 'h44), 32'd64);
    read_check("group tags 0x45", space(3, 'h45), 32'd0);
    read_check("node weight 5", space(4, 5), 32'd2048);
    read_check("node tags 5", space(5, 5), 32'd0);
    read_check("node state 5", space(6, 5), 32'd0);
    read_check("branch weight 3", space(7, 3), 32'd256);
    read_check("branch tags 3", space(8, 3), 32'd0);
    read_check("unmapped space 9", space(9, 0), 32'd0);
    read_check("group index out of range", space(2, 'h200), 32'd0);
    check("cand_busy idle", 32'(cand_busy), 32'd0);

    $display("part_tb: doorbell on an idle node");
    vt = 16'd100;
    step(4);
    doorbell(12'h053, 1'b0, 1'b0);
    expect_candidate("first candidate", 6'd1, 6'h13, 16'd100, 16'd100, 16'd100, seen);
    check("cand_busy backlogged", 32'(cand_busy), 32'd1);
    read_check("queue weight and flag", space(0, 'h053), 32'h8000_0200);
    read_check("queue restarted at V", space(1, 'h053), {16'd100, 16'd100});
    read_check("group restarted at V", space(3, 10), {16'd100, 16'd100});
    read_check("node restarted at V", space(5, 1), {16'd100, 16'd100});
    read_check("branch restarted at V", space(8, 0), {16'd100, 16'd100});
    read_check("node offered", space(6, 1), {14'd0, 6'h13, 1'b0, 8'h04, 3'd3});

    $display("part_tb: completion with the winner in the completed group");
    give_credit();
    step(4);
    update(6'd1, 6'h13, 16'd1024, 1'b0, sent);
    expect_candidate("after completion", 6'd1, 6'h13, 16'd228, 16'd356, 16'd228, seen);
    latency_own = seen - sent;
    $display("  completion to candidate: %0d cycles from the input port", latency_own);
    if (latency_own > 10) begin
      $error("completion latency %0d cycles", latency_own);
      failures++;
    end
    read_check("queue charged", space(1, 'h053), {16'd356, 16'd228});
    read_check("group charged", space(3, 10), {16'd132, 16'd116});
    read_check("node charged", space(5, 1), {16'd104, 16'd102});
    read_check("branch charged", space(8, 0), {16'd100, 16'd100});

    $display("part_tb: rung bit and a follow-on read");
    give_credit();
    step(4);
    doorbell(12'h081, 1'b0, 1'b0);
    expect_candidate("node 2 group 0", 6'd2, 6'h01, 16'd100, 16'd100, 16'd100, seen);
    doorbell(12'h0AC, 1'b0, 1'b0);
    step(12);
    read_check("rung set while offered", space(6, 2), {14'd0, 6'h01, 1'b1, 8'h21, 3'd3});
    give_credit();
    step(4);
    update(6'd2, 6'h01, 16'd1024, 1'b1, sent);
    expect_candidate("group 5 wins", 6'd2, 6'h2C, 16'd100, 16'd100, 16'd102, seen);
    latency_follow = seen - sent;
    $display("  completion to candidate with a follow-on read: %0d cycles", latency_follow);
    if (latency_follow > latency_own + 2) begin
      $error("follow-on latency %0d cycles", latency_follow);
      failures++;
    end
    read_check("flag kept by the rung", space(0, 'h081), 32'h8000_0200);
    read_check("rung cleared", space(6, 2), {14'd0, 6'h2C, 1'b0, 8'h21, 3'd3});

    $display("part_tb: empty completions clear flags and the backlog mask");
    give_credit();
    step(4);
    update(6'd2, 6'h2C, 16'd64, 1'b1, sent);
    expect_candidate("group 0 again", 6'd2, 6'h01, 16'd228, 16'd356, 16'd228, seen);
    read_check("flag cleared", space(0, 'h0AC), 32'h0000_0200);
    give_credit();
    step(4);
    update(6'd2, 6'h01, 16'd64, 1'b1, sent);
    expect_none("node 2 idle", 30);
    read_check("node 2 idle", space(6, 2), {14'd0, 6'h01, 1'b0, 8'h00, 3'd0});

    $display("part_tb: wake time and eligibility");
    update(6'd1, 6'h13, 16'd0, 1'b1, sent);
    expect_none("node 1 idle", 30);
    check("cand_busy cleared", 32'(cand_busy), 32'd0);
    doorbell(12'h0C0, 1'b0, 1'b0);
    expect_candidate("node 3", 6'd3, 6'h00, 16'd100, 16'd100, 16'd100, seen);
    update(6'd3, 6'h00, 16'd1024, 1'b0, sent);
    expect_none("waiting node held with a credit out", 30);
    read_check("node 3 ready", space(6, 3), {14'd0, 6'h00, 1'b0, 8'h01, 3'd2});
    vt = 16'd120;
    expect_none("group eligible, queue not", 30);
    vt = 16'd230;
    // no tag on the path is ahead of V, so the path time is V or a tag not ahead of it
    expect_candidate("node 3 eligible", 6'd3, 6'h00, 16'd228, 16'd356, 16'd230, seen);

    $display("part_tb: weight writes");
    write(space(0, 'h0C0), 32'd1024);
    read_check("queue weight written", space(0, 'h0C0), 32'h8000_0400);
    read_check("neighbour untouched", space(0, 'h0C1), 32'h0000_0200);
    write(space(2, 24), 32'd128);
    read_check("group weight written", space(2, 24), 32'd128);
    read_check("other half untouched", space(2, 25), 32'd64);
    write(space(4, 3), 32'd4095);
    read_check("node weight written", space(4, 3), 32'd4095);
    write(space(7, 0), 32'd300);
    read_check("branch weight written", space(7, 0), 32'd300);
    write(space(1, 'h0C0), 32'd7);
    read_check("queue tags are read only", space(1, 'h0C0), {16'd356, 16'd228});
    give_credit();
    give_credit();
    update(6'd3, 6'h00, 16'd64, 1'b0, sent);
    expect_candidate("charged with new weights", 6'd3, 6'h00, 16'd244, 16'd260, 16'd244, seen);
    read_check("group charged by 2", space(3, 24), {16'd120, 16'd118});

    $display("part_tb: stop and restart doorbells");
    doorbell(12'h0C0, 1'b1, 1'b0);
    step(12);
    read_check("restart takes V", space(1, 'h0C0), {16'd230, 16'd230});
    doorbell(12'h0C0, 1'b0, 1'b1);
    step(12);
    read_check("stop clears the flag", space(0, 'h0C0), 32'h0000_0400);
    give_credit();
    update(6'd3, 6'h00, 16'd64, 1'b0, sent);
    expect_none("stopped node goes idle", 30);
    read_check("node 3 idle", space(6, 3), {14'd0, 6'h00, 1'b0, 8'h00, 3'd0});
    check("cand_busy at the end", 32'(cand_busy), 32'd0);

    $display("part_tb: a burst of completions, one a cycle");
    begin
      int first;
      int count;
      int next;
      candidate_t got;
      for (int node = 32; node < 64; node++) begin
        while (doorbell_credits == 0)
          step(1);
        doorbell(12'((node << 6) | ((node % 2) << 3) | 1), 1'b0, 1'b0);
      end
      count = 0;
      while (count < 32) begin
        @(negedge clk);
        if (received.size() != 0) begin
          void'(received.pop_front());
          count++;
          give_credit();
        end
      end
      // move V past the charged tags so that every new candidate is eligible
      vt = vt + 16'd2000;
      step(20);
      first = cycle;
      next = 32;
      count = 0;
      fork
        begin
          while (next < 64) begin
            @(negedge clk);
            if (update_credits > 0) begin
              upd_valid = 1'b1;
              upd_node = 6'(next);
              upd_queue = 6'(((next % 2) << 3) | 1);
              upd_bytes = 16'd1000;
              upd_empty = 1'b0;
              update_credits--;
              next++;
            end else begin
              upd_valid = 1'b0;
            end
          end
          @(negedge clk);
          upd_valid = 1'b0;
        end
        begin
          while (count < 32) begin
            @(negedge clk);
            if (received.size() != 0) begin
              got = received.pop_front();
              count++;
              cand_credit = 1'b1;
            end else begin
              cand_credit = 1'b0;
            end
          end
          @(negedge clk);
          cand_credit = 1'b0;
        end
      join
      $display("  32 completions to 32 candidates in %0d cycles", got.cycle - first);
      if (got.cycle - first > 32 + 24) begin
        $error("burst of completions took %0d cycles", got.cycle - first);
        failures++;
      end
      for (int node = 32; node < 64; node++) begin
        while (doorbell_credits == 0)
          step(1);
        doorbell(12'((node << 6) | ((node % 2) << 3) | 1), 1'b0, 1'b1);
      end
      for (int node = 32; node < 64; node++) begin
        int sent;
        update(6'(node), 6'(((node % 2) << 3) | 1), 16'd0, 1'b1, sent);
        while (update_credits == 0)
          step(1);
      end
      step(40);
      check("cand_busy after the burst", 32'(cand_busy), 32'd0);
    end

    if (!$value$plusargs("rounds=%d", rounds))
      rounds = 24;
    $display("part_tb: random traffic with quiet checks");
    vtime = {vt, 8'd0};
    for (int round = 0; round < rounds; round++) begin
      random_traffic(300);
      quiet_check(round);
      $display("  round %0d: %0d outstanding, V %0d, %0d failures so far", round, outstanding.size(), vt, failures);
    end
    $display("  %0d ready winners and %0d next candidates checked against the rules", winners_checked,
             candidates_checked);
    drain();
    check("cand_busy after draining", 32'(cand_busy), 32'd0);
    if (outstanding.size() != 0) begin
      $error("%0d decisions still outstanding", outstanding.size());
      failures++;
    end

    step(10);
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d failures)", failures);
    $finish;
  end

endmodule
