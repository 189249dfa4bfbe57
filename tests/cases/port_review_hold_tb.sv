// Partition under doorbell and weight-write streams
`timescale 1ns/1ps

module port_review_hold_tb;

  localparam real PERIOD_NS = 1.1198;
  localparam int CREDITS = 6;
  localparam int X = 21;
  localparam logic [11:0] X_QUEUE = 12'((X << 6) | (2 << 3) | 5);
  localparam int HEAD_BOUND = 90;
  localparam int ACCESS_BOUND = 64;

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

  // Stream settings, changed between phases
  int  cycle = 0;
  bit  stream_on = 0;
  int  stream_gap = 1;
  bit  stream_toggle = 0;
  int  background = 0;
  int  write_gap = 0;
  int  doorbell_credits = txs_pkg::DOORBELL_DEPTH;
  int  update_credits = txs_pkg::UPDATE_DEPTH;
  int  failures = 0;
  bit  stop_next = 0;
  logic [23:0] vtime = '0;

  // decisions held by the top model
  typedef struct {
    logic [5:0] node;
    logic [5:0] queue_bits;
    int         due;
  } decision_t;

  decision_t decisions[$];
  int        credit_due[$];

  // count credits and take candidates as the top would
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst) begin
      if (db_credit)
        doorbell_credits <= doorbell_credits + 1;
      if (upd_credit)
        update_credits <= update_credits + 1;
      if (cand_valid) begin
        decisions.push_back('{cand_node, cand_queue, cycle + 20 + $urandom_range(40)});
        credit_due.push_back(cycle + 2);
        if (vtime[23:8] - cand_time > 16'h7fff)
          vtime = {cand_time, 8'd0};
      end
    end
  end

  // return candidate credits and completions, and drive the doorbells
  always @(negedge clk) begin
    cand_credit = 1'b0;
    upd_valid = 1'b0;
    db_valid = 1'b0;
    if (!rst && dut.init_done) begin
      if (credit_due.size() != 0 && credit_due[0] <= cycle) begin
        void'(credit_due.pop_front());
        cand_credit = 1'b1;
      end
      if (decisions.size() != 0 && decisions[0].due <= cycle && update_credits > 0) begin
        decision_t done;
        done = decisions.pop_front();
        upd_valid = 1'b1;
        upd_node = done.node;
        upd_queue = done.queue_bits;
        upd_bytes = 16'(256 + $urandom_range(1024));
        upd_empty = 1'b0;
        update_credits--;
        vtime = vtime + 24'((32'(upd_bytes) * 8) >> 12);
      end
      vt = vtime[23:8];
      if (doorbell_credits > 0) begin
        if (stream_on && (cycle % stream_gap) == 0) begin
          db_valid = 1'b1;
          db_queue = X_QUEUE;
          db_restart = 1'b0;
          db_stop = stream_toggle && stop_next;
          stop_next = !stop_next;
          doorbell_credits--;
        end else if (background > 0 && $urandom_range(99) < background) begin
          db_valid = 1'b1;
          db_queue = 12'(($urandom_range(7) * 8 + 2) << 6 | ($urandom_range(7) << 3) | $urandom_range(7));
          db_restart = 1'b0;
          db_stop = 1'b0;
          doorbell_credits--;
        end
      end
    end
  end

  // Measures
  int x_offers = 0;
  int x_wait = 0;
  int x_wait_longest = 0;
  int head_wait = 0;
  int head_longest = 0;
  int held_cycles = 0;
  int access_longest = 0;
  int issue_wait = 0;
  int issue_longest = 0;
  int accesses = 0;
  logic [1:0] x_state;
  string history[128];
  bit trace_once = 0;


  assign x_state = dut.u_nodes.g_node[X].state_q;

  always @(posedge clk) begin
    if (!rst && dut.init_done) begin
      if (cand_valid && cand_node == 6'(X))
        x_offers++;
      if (x_state == part_pkg::STATE_READY || x_state == part_pkg::STATE_STALE) begin
        x_wait++;
        if (x_wait > x_wait_longest)
          x_wait_longest = x_wait;
      end else begin
        x_wait = 0;
      end
      if (dut.u_issue.doorbell_valid && !dut.u_issue.doorbell_take) begin
        history[head_wait % 128] = $sformatf("cycle %0d: doorbell node %0d busy %b ready %b starved %b wait %0d | issue %b kind %0d node %0d follow %b | refresh %b node %0d starved %b | access %b urgent %b ready %b",
            cycle, dut.u_issue.doorbell_op.node, dut.u_issue.busy[dut.u_issue.doorbell_op.node],
            dut.u_issue.doorbell_ready, dut.u_issue.doorbell_starved, dut.u_issue.doorbell_wait,
            dut.u_issue.issue, dut.u_issue.issue_op.kind, dut.u_issue.issue_op.node, dut.u_issue.follow_take,
            dut.u_issue.refresh_valid, dut.u_issue.refresh_node, dut.u_issue.refresh_starved,
            dut.u_issue.access_valid, dut.u_issue.access_urgent, dut.u_issue.access_ready);
        head_wait++;
        if (head_wait > head_longest) begin
          head_longest = head_wait;
          if (head_wait > HEAD_BOUND && trace_once) begin
            trace_once = 0;
            for (int i = 0; i < head_wait; i++)
              $display("  %s", history[i % 128]);
          end
        end
      end else begin
        head_wait = 0;
      end
      if (dut.access_pending && !dut.access_take) begin
        issue_wait++;
        if (issue_wait > issue_longest)
          issue_longest = issue_wait;
      end else begin
        issue_wait = 0;
      end
      if (dut.u_issue.doorbell_valid && !dut.u_issue.doorbell_ready && dut.u_issue.busy[dut.u_issue.doorbell_op.node] === 1'b0)
        held_cycles++;
    end
  end

  // write the weight of X's queue every write_gap cycles
  initial begin
    int waited;
    logic [11:0] weight;
    weight = 12'd400;
    forever begin
      @(negedge clk);
      if (write_gap > 0 && !rst && dut.init_done && (cycle % write_gap) == 0) begin
        cfg_valid = 1'b1;
        cfg_write = 1'b1;
        cfg_addr = 16'(X_QUEUE);
        cfg_wdata = weight;
        weight = (weight == 12'd400) ? 12'd600 : 12'd400;
        @(negedge clk);
        cfg_valid = 1'b0;
        waited = 1;
        while (!cfg_ack && waited < 400) begin
          @(negedge clk);
          waited++;
        end
        accesses++;
        if (waited > access_longest)
          access_longest = waited;
      end
    end
  end

  task automatic step(input int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  // run one phase and judge what it measured
  task automatic phase(input string name, input int length, input int gap, input bit toggle, input int other,
                       input int writes);
    int offers_before;
    offers_before = x_offers;
    x_wait_longest = 0;
    head_longest = 0;
    held_cycles = 0;
    access_longest = 0;
    issue_longest = 0;
    accesses = 0;
    stream_gap = gap;
    stream_toggle = toggle;
    background = other;
    write_gap = writes;
    trace_once = $test$plusargs("trace") && writes >= 55;
    stream_on = 1;
    step(length);
    stream_on = 0;
    background = 0;
    write_gap = 0;
    step(400);
    $display("probe: %s: node %0d offered %0d times, longest ready or stale %0d cycles, doorbell head wait %0d cycles (%0d cycles blocked with its node free), %0d writes with the longest %0d cycles (%0d before its issue)",
             name, X, x_offers - offers_before, x_wait_longest, head_longest, held_cycles, accesses, access_longest, issue_longest);
    if (x_wait_longest > 200) begin
      $display("probe: FAIL %s: node %0d waited %0d cycles ready or stale", name, X, x_wait_longest);
      failures++;
    end
    if (x_offers - offers_before < length / 400) begin
      $display("probe: FAIL %s: node %0d offered %0d times in %0d cycles", name, X, x_offers - offers_before, length);
      failures++;
    end
    if (head_longest > HEAD_BOUND) begin
      $display("probe: FAIL %s: a doorbell waited %0d cycles at the head, estimate %0d", name, head_longest, HEAD_BOUND);
      failures++;
    end
    if (access_longest > ACCESS_BOUND) begin
      $display("probe: FAIL %s: a weight write waited %0d cycles, bound %0d", name, access_longest, ACCESS_BOUND);
      failures++;
    end
    if (doorbell_credits != txs_pkg::DOORBELL_DEPTH) begin
      $display("probe: FAIL %s: %0d doorbell credits home after the drain", name, doorbell_credits);
      failures++;
    end
  endtask

  initial begin
    int length;
    length = $test$plusargs("quick") ? 2000 : 6000;
    step(16);
    @(negedge clk);
    rst = 1'b0;
    wait (dut.init_done);
    step(4);

    vtime = 24'd100 << 8;

    phase("stream every cycle, node alone", length, 1, 0, 0, 0);
    phase("stream every 3 cycles, node alone", length, 3, 0, 0, 0);
    phase("set and stop every cycle", length, 1, 1, 0, 0);
    phase("stream and weight writes every 20 cycles", length, 1, 0, 0, 20);
    phase("stream and weight writes back to back", length, 1, 0, 0, 1);
    phase("stream with other doorbells and decisions", length, 2, 0, 30, 0);
    phase("set and stop with others and writes every 7 cycles", length, 2, 1, 30, 7);
    phase("set and stop every cycle and writes every 55 cycles", length, 1, 1, 0, 55);
    phase("set and stop with others and writes every 55 cycles", length, 2, 1, 30, 55);

    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d failures)", failures);
    $finish;
  end

  initial begin
    #(PERIOD_NS * 200000);
    $display("probe: FAIL watchdog");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
