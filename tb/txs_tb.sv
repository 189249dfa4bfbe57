// Menkent-TXS top-level testbench
`timescale 1ns/1ps

module txs_tb;

  import txs_model_pkg::*;
  import txs_scoreboard_pkg::*;

  localparam int MODE_OFF = 0;
  localparam int MODE_TRAFFIC = 1;
  localparam int MODE_STEP = 2;

  localparam int READY_LOW = 0;
  localparam int READY_HIGH = 1;
  localparam int READY_RANDOM = 2;
  localparam int READY_ONE = 3;

  localparam logic [15:0] ADDR_ID = 16'hf000;
  localparam logic [15:0] ADDR_STATUS = 16'hf001;
  localparam logic [15:0] ADDR_VTIME = 16'hf002;
  localparam logic [15:0] ADDR_VWEIGHT = 16'hf003;
  localparam logic [15:0] ADDR_DROPS = 16'hf004;
  localparam logic [15:0] ADDR_DECISIONS = 16'hf005;
  localparam logic [15:0] ADDR_PART_WEIGHT = 16'hf008;
  localparam logic [15:0] ADDR_PART_TAGS = 16'hf00c;

  // Ports

  logic        clk = 0;
  logic        reg_clk = 0;
  logic        rst_n = 0;
  logic        reg_rst_n = 0;
  logic        scan_en = 0;
  logic        test_mode = 0;
  logic [19:0] scan_in = '0;
  wire  [19:0] scan_out;
  wire         dec_valid;
  logic        dec_ready = 0;
  wire  [63:0] dec_data;
  logic        cpl_valid = 0;
  logic [39:0] cpl_data = '0;
  logic        db0_valid = 0;
  wire         db0_ready;
  logic [15:0] db0_data = '0;
  logic        db1_valid = 0;
  wire         db1_ready;
  logic [15:0] db1_data = '0;
  logic        reg_req = 0;
  wire         reg_ack;
  logic        reg_write = 0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  wire  [31:0] reg_rdata;

  txs_top dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .reg_clk   (reg_clk),
    .reg_rst_n (reg_rst_n),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out),
    .dec_valid (dec_valid),
    .dec_ready (dec_ready),
    .dec_data  (dec_data),
    .cpl_valid (cpl_valid),
    .cpl_data  (cpl_data),
    .db0_valid (db0_valid),
    .db0_ready (db0_ready),
    .db0_data  (db0_data),
    .db1_valid (db1_valid),
    .db1_ready (db1_ready),
    .db1_data  (db1_data),
    .reg_req   (reg_req),
    .reg_ack   (reg_ack),
    .reg_write (reg_write),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_rdata (reg_rdata)
  );

  // Run state

  string       test_name = "random";
  int          seed = 1;
  real         period_ns = 1.1198;
  longint unsigned rng_state = 64'h9e37_79b9_7f4a_7c15;
  int          failures = 0;
  bit          verbose = 0;
  longint      cycle = 0;
  longint      last_port_at = 0;
  int          mode = MODE_OFF;
  txs_scoreboard board;
  txs_model    hyps[$];
  logic [8:0]  epoch_now = 0;

  bit          watch = 0;
  bit          core_down = 1;
  longint      core_down_since = 0;
  longint      core_release_at = -1;
  longint      init_end_at = -1;
  bit          reg_down = 1;
  longint      reg_down_since = 0;
  longint      reg_cycle = 0;

  // Failures and randomness

  function automatic void fail(string text);
    failures++;
    if (failures <= 40)
      $display("BENCH FAIL [%s] cycle %0d: %s", test_name, cycle, text);
  endfunction

  function automatic void note(string text);
    $display("[%s] cycle %0d: %s", test_name, cycle, text);
  endfunction

  function automatic longint unsigned next_random();
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 7;
    rng_state ^= rng_state << 17;
    return rng_state;
  endfunction

  function automatic int below(int limit);
    if (limit <= 1)
      return 0;
    return int'(next_random() % longint'(limit));
  endfunction

  function automatic int between(int low, int high);
    return low + below(high - low + 1);
  endfunction

  function automatic bit chance(int percent);
    return below(100) < percent;
  endfunction

  function automatic void drain_board();
    if (board == null)
      return;
    while (board.failures.size() != 0)
      fail(board.failures.pop_front());
  endfunction

  // Clocks

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    #3.217;
    forever #5.0 reg_clk = ~reg_clk;
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  // Hold off the design's own assertions until the first core reset has
  // reached its registers. A netlist starts from random state, and the
  // reset register takes the asserted reset only at the first edges.
  initial begin
    $assertoff(0, dut);
    repeat (4) @(posedge clk);
    $asserton(0, dut);
  end

  always @(posedge reg_clk)
    reg_cycle <= reg_cycle + 1;

  // Reset and init watch

  longint init_cycles = 0;

  always @(posedge clk) begin
    if (watch && core_down && cycle > core_down_since + 2) begin
      if (db0_ready !== 1'b0 || db1_ready !== 1'b0 || dec_valid !== 1'b0)
        if (!(rst_n && core_release_at >= 0 && db0_ready === 1'b1))
          fail($sformatf("db0_ready=%b db1_ready=%b dec_valid=%b while the core is in reset or init",
                         db0_ready, db1_ready, dec_valid));
    end
    if (watch && core_down && rst_n && core_release_at >= 0 && db0_ready === 1'b1) begin
      core_down = 0;
      init_end_at = cycle;
      init_cycles = cycle - core_release_at;
      if (init_cycles < 256)
        fail($sformatf("init ended %0d cycles after the reset release, before the 256-cycle walk", init_cycles));
    end
    if (watch && !core_down && (^{db0_ready, db1_ready, dec_valid} === 1'bx))
      fail($sformatf("control output unknown: db0_ready=%b db1_ready=%b dec_valid=%b",
                     db0_ready, db1_ready, dec_valid));
  end

  always @(posedge reg_clk) begin
    if (watch && reg_down && reg_cycle > reg_down_since + 2 && reg_ack !== 1'b0)
      fail($sformatf("reg_ack=%b while reg_rst_n is asserted", reg_ack));
  end

  // Decisions

  int          ready_mode = READY_LOW;
  int          ready_percent = 100;
  bit          ready_shot = 0;
  bit          held_seen = 0;
  logic [63:0] held_word = '0;
  longint      taken_count = 0;
  longint      decisions_base = 0;
  longint      strays_expected = 0;
  logic [63:0] last_word = '0;
  longint      last_taken_at = -1;
  longint      node_cpl_at[NODES];
  longint      node_dec_at[NODES];
  longint      latency_sum = 0;
  longint      latency_count = 0;
  longint      latency_max = 0;
  bit          latency_on = 0;
  longint      idle_cycles = 0;
  logic [63:0] taken_words[$];
  longint      taken_times[$];
  bit          keep_taken = 0;

  // take a transferred decision and drive dec_ready for the next cycle
  task automatic take_decision();
    bit transfer;
    transfer = dec_valid === 1'b1 && dec_ready === 1'b1 && !core_down;
    if (watch && !core_down && held_seen && (dec_valid !== 1'b1 || dec_data !== held_word))
      fail($sformatf("decision %h withdrawn or changed to %b/%h before its transfer", held_word, dec_valid, dec_data));
    held_seen = !core_down && dec_valid === 1'b1 && dec_ready !== 1'b1;
    if (latency_on && dec_ready === 1'b1 && dec_valid !== 1'b1)
      idle_cycles++;
    held_word = dec_data;
    if (transfer)
      on_decision(dec_data);
    case (ready_mode)
      READY_HIGH: dec_ready <= 1;
      READY_RANDOM: dec_ready <= chance(ready_percent);
      READY_ONE: begin
        if (transfer)
          ready_shot = 0;
        dec_ready <= ready_shot;
      end
      default: dec_ready <= 0;
    endcase
  endtask

  function automatic void on_decision(logic [63:0] word);
    int node;
    node = word[7:0];
    last_port_at = cycle;
    if (verbose && mode != MODE_STEP)
      note($sformatf("decision %h queue %04h S=%04h F=%04h", word, word[21:8], word[37:22], word[53:38]));
    taken_count++;
    last_word = word;
    last_taken_at = cycle;
    if (latency_on && node_cpl_at[node] > node_dec_at[node]) begin
      longint wait_cycles;
      wait_cycles = cycle - node_cpl_at[node];
      latency_sum += wait_cycles;
      latency_count++;
      if (wait_cycles > latency_max)
        latency_max = wait_cycles;
    end
    node_dec_at[node] = cycle;
    if (keep_taken) begin
      taken_words.push_back(word);
      taken_times.push_back(cycle);
    end
    case (mode)
      MODE_TRAFFIC: begin
        board.decision(cycle, word);
        drain_board();
        dma_take(word);
      end
      MODE_STEP: begin
        step_decision(word);
        dma_take(word);
      end
      default: ;
    endcase
  endfunction

  // Completions

  logic [39:0] cpl_words[$];
  longint      cpl_due[$];
  bit          cpl_stray[$];
  longint      cpl_sent = 0;
  longint      strays_sent = 0;

  longint      node_bytes[NODES];
  bit          dma_auto = 0;
  bit          dma_drain = 0;
  int          dma_min_delay = 2;
  int          dma_max_delay = 300;
  int          dma_empty_percent = 25;
  int          dma_min_bytes = 0;
  int          dma_max_bytes = 9216;
  int          dma_fixed_bytes = -1;

  function automatic logic [39:0] completion_word(logic [63:0] decision, int bytes, bit empty);
    return {decision[62:54], decision[13:8], empty, 16'(bytes), decision[7:0]};
  endfunction

  function automatic void send_completion(logic [39:0] word, longint due, bit stray = 0);
    cpl_words.push_back(word);
    cpl_due.push_back(due);
    cpl_stray.push_back(stray);
  endfunction

  function automatic void dma_take(logic [63:0] word);
    int bytes;
    bit empty;
    if (!dma_auto)
      return;
    if (dma_drain) begin
      send_completion(completion_word(word, 0, 1), cycle + between(2, 20));
      return;
    end
    empty = chance(dma_empty_percent);
    bytes = dma_fixed_bytes >= 0 ? dma_fixed_bytes : between(dma_min_bytes, dma_max_bytes);
    if (empty && chance(50))
      bytes = 0;
    if (latency_on)
      node_bytes[word[7:0]] += bytes;
    send_completion(completion_word(word, bytes, empty), cycle + between(dma_min_delay, dma_max_delay));
  endfunction

  // drive the earliest due completion for the next cycle
  task automatic drive_completion();
    int pick;
    pick = -1;
    for (int i = 0; i < cpl_due.size(); i++)
      if (cpl_due[i] <= cycle + 1 && (pick < 0 || cpl_due[i] < cpl_due[pick]))
        pick = i;
    if (pick >= 0) begin
      last_port_at = cycle + 1;
      cpl_valid <= 1;
      cpl_data <= cpl_words[pick];
      on_completion(cycle + 1, cpl_words[pick], cpl_stray[pick]);
      cpl_words.delete(pick);
      cpl_due.delete(pick);
      cpl_stray.delete(pick);
    end else begin
      cpl_valid <= 0;
    end
  endtask

  int          watched_queue = -1;
  int          debug_nodes[$];
  longint      watch_times[$];
  logic [31:0] watch_tags[$];

  function automatic void on_completion(longint at, logic [39:0] word, bit stray);
    cpl_sent++;
    if (verbose)
      note($sformatf("completion %h sent for cycle %0d", word, at));
    if (stray) begin
      strays_sent++;
    end else begin
      node_cpl_at[word[7:0]] = at;
    end
    case (mode)
      MODE_TRAFFIC: begin
        if (!stray)
          board.completion(at, word);
        drain_board();
      end
      MODE_STEP: begin
        step_event(EVENT_COMPLETION, word, 0, at);
        if (watched_queue >= 0) begin
          watch_times.push_back(at);
          watch_tags.push_back({hyps[0].q_finish[watched_queue], hyps[0].q_start[watched_queue]});
        end
      end
      default: ;
    endcase
  endfunction

  // Doorbells

  logic [15:0] lane0[$];
  logic [15:0] lane1[$];
  int          lane_gap_percent = 0;
  bit          lane_guard = 0;
  bit          lanes_withdrawn = 0;
  longint      bells_taken = 0;
  longint      bell_pairs = 0;
  longint      node_bell_at[NODES];

  task automatic take_doorbells(output bit took0, output bit took1);
    took0 = db0_valid && db0_ready === 1'b1;
    took1 = db1_valid && db1_ready === 1'b1;
    if (took0 && took1 && db0_data[13:0] == db1_data[13:0])
      bell_pairs++;
    if (took0) begin
      on_bell(db0_data, took1 && db0_data[13:6] == db1_data[13:6]);
      void'(lane0.pop_front());
    end
    if (took1) begin
      on_bell(db1_data);
      void'(lane1.pop_front());
    end
  endtask

  task automatic drive_lanes(bit took0, bit took1);
    // drop a word whose race the scoreboard could no longer follow
    if (lane_guard && !(db0_valid && !took0))
      while (lane0.size() != 0 && !board.may_ring(cycle, lane0[0][13:0], lane0[0][14], lane0[0][15]))
        void'(lane0.pop_front());
    if (lane_guard && !(db1_valid && !took1))
      while (lane1.size() != 0 && !board.may_ring(cycle, lane1[0][13:0], lane1[0][14], lane1[0][15]))
        void'(lane1.pop_front());
    if (lanes_withdrawn) begin
      lane0.delete();
      lane1.delete();
      db0_valid <= 0;
      db1_valid <= 0;
    end else begin
      if (db0_valid && !took0)
        db0_valid <= 1;
      else begin
        db0_valid <= lane0.size() != 0 && !chance(lane_gap_percent);
        db0_data <= lane0.size() != 0 ? lane0[0] : 16'h0;
      end
      if (db1_valid && !took1)
        db1_valid <= 1;
      else begin
        db1_valid <= lane1.size() != 0 && !chance(lane_gap_percent);
        db1_data <= lane1.size() != 0 ? lane1[0] : 16'h0;
      end
    end
  endtask

  // One process hands the checkers each edge's port events in the ports' order, so that both
  // simulators give the same one: the decision transferred, the doorbells taken, then the completion
  // for the next cycle. The lanes are refilled last, so that the lane guard sees that completion.
  always @(posedge clk) begin
    bit took0;
    bit took1;
    take_decision();
    take_doorbells(took0, took1);
    drive_completion();
    drive_lanes(took0, took1);
  end

  // paired: lane 1's doorbell of this cycle is for the same node, and the two apply as one
  function automatic void on_bell(logic [15:0] word, bit paired = 0);
    int queue;
    queue = word[13:0];
    bells_taken++;
    last_port_at = cycle;
    if (verbose)
      note($sformatf("doorbell %h taken", word));
    node_bell_at[queue >> 6] = cycle;
    if (core_down)
      fail($sformatf("doorbell %h taken while the core is in reset or init", word));
    case (mode)
      MODE_TRAFFIC: begin
        board.bell(cycle, queue, word[14], word[15]);
        drain_board();
      end
      MODE_STEP:
        step_event(EVENT_BELL, {47'd0, paired, word}, 0, cycle);
      default: ;
    endcase
  endfunction

  function automatic logic [15:0] bell_word(int queue, bit restart = 0, bit stop = 0);
    return {stop, restart, 14'(queue)};
  endfunction

  task automatic ring(int queue, bit restart = 0, bit stop = 0, int lane = 0);
    if (lane == 0)
      lane0.push_back(bell_word(queue, restart, stop));
    else
      lane1.push_back(bell_word(queue, restart, stop));
  endtask

  task automatic lanes_wait(int limit = 20000);
    int waited;
    waited = 0;
    while ((lane0.size() != 0 || lane1.size() != 0) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= limit)
      fail($sformatf("doorbell lanes still hold %0d and %0d words after %0d cycles",
                     lane0.size(), lane1.size(), limit));
    @(posedge clk);
  endtask

  task automatic cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  // Register port

  bit reg_busy = 0;
  bit reg_aborted = 0;
  longint reg_accesses = 0;

  task automatic reg_access(input bit write, input logic [15:0] addr, input logic [31:0] data,
                            output logic [31:0] rdata, output longint requested, output longint acknowledged,
                            input int limit = 400);
    int waited;
    while (reg_busy || reg_down)
      @(posedge reg_clk);
    reg_busy = 1;
    rdata = '0;
    @(negedge reg_clk);
    reg_write = write;
    reg_addr = addr;
    reg_wdata = data;
    @(negedge reg_clk);
    reg_req = 1;
    requested = cycle;
    reg_aborted = 0;
    waited = 0;
    do begin
      @(posedge reg_clk);
      waited++;
    end while (reg_ack !== 1'b1 && waited < limit && !reg_down);
    acknowledged = cycle;
    if (reg_down) begin
      // the host side is reset with the port: drop the request and start over later
      reg_req = 0;
      reg_aborted = 1;
      wait (!reg_down);
      reg_busy = 0;
      return;
    end
    if (reg_ack !== 1'b1)
      fail($sformatf("no reg_ack for %s of %04h after %0d reg_clk cycles", write ? "write" : "read", addr, limit));
    rdata = reg_rdata;
    @(negedge reg_clk);
    reg_req = 0;
    waited = 0;
    do begin
      @(posedge reg_clk);
      waited++;
    end while (reg_ack !== 1'b0 && waited < limit && !reg_down);
    if (reg_ack !== 1'b0 && !reg_down)
      fail($sformatf("reg_ack stuck after %04h", addr));
    reg_accesses++;
    last_port_at = cycle;
    reg_busy = 0;
  endtask

  task automatic reg_read(input logic [15:0] addr, output logic [31:0] value);
    longint requested;
    longint acknowledged;
    reg_access(0, addr, 0, value, requested, acknowledged);
  endtask

  task automatic reg_write_word(input logic [15:0] addr, input logic [31:0] value);
    logic [31:0] unused;
    longint requested;
    longint acknowledged;
    reg_access(1, addr, value, unused, requested, acknowledged);
  endtask

  task automatic expect_reg(logic [15:0] addr, logic [31:0] expected, logic [31:0] mask = 32'hffff_ffff);
    logic [31:0] value;
    reg_read(addr, value);
    if ((value & mask) !== (expected & mask))
      fail($sformatf("register %04h reads %h, expected %h (mask %h)", addr, value, expected, mask));
  endtask

  // Resets

  task automatic core_reset_assert();
    rst_n = 0;
    core_down = 1;
    core_down_since = cycle;
    core_release_at = -1;
    held_seen = 0;
  endtask

  task automatic core_reset_release();
    @(negedge clk);
    rst_n = 1;
    core_release_at = cycle;
  endtask

  task automatic reg_reset_assert();
    reg_rst_n = 0;
    reg_down = 1;
    reg_down_since = reg_cycle;
  endtask

  task automatic reg_reset_release();
    @(negedge reg_clk);
    reg_rst_n = 1;
    @(posedge reg_clk);
    @(posedge reg_clk);
    reg_down = 0;
  endtask

  task automatic wait_init(int limit = 2000);
    int waited;
    waited = 0;
    while (core_down && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (core_down) begin
      fail($sformatf("init did not end within %0d cycles of the reset release", limit));
      core_down = 0;
    end
  endtask

  // drop whatever the bench held for the core before a reset
  task automatic forget_traffic();
    cpl_words.delete();
    cpl_due.delete();
    cpl_stray.delete();
    lane0.delete();
    lane1.delete();
  endtask

  task automatic power_on();
    core_reset_assert();
    reg_reset_assert();
    watch = 1;
    cycles(20);
    repeat (2) @(posedge reg_clk);
    fork
      reg_reset_release();
      core_reset_release();
    join
    epoch_now = 0;
    wait_init();
    note($sformatf("init ended %0d cycles after the reset release", init_cycles));
  endtask

  task automatic core_reset(int length = 16);
    core_reset_assert();
    forget_traffic();
    cycles(length);
    core_reset_release();
    epoch_now = epoch_now + 9'd1;
    reset_checkers(0);
    wait_init();
    check_epoch();
  endtask

  // compare the epoch with the count of resets; follow the design after a miss
  task automatic check_epoch();
    logic [31:0] value;
    reg_read(ADDR_STATUS, value);
    if (value[24:16] !== epoch_now) begin
      fail($sformatf("STATUS reads epoch %0d after the reset, expected %0d", value[24:16], epoch_now));
      epoch_now = value[24:16];
      if (board != null)
        board.epoch = epoch_now;
      foreach (hyps[i])
        hyps[i].epoch = epoch_now;
    end
  endtask

  function automatic void reset_checkers(bit both);
    decisions_base = taken_count;
    strays_expected = 0;
    if (board != null)
      board.core_reset(both, cycle);
    foreach (hyps[i]) begin
      if (both)
        hyps[i].power_up();
      else
        hyps[i].core_reset();
    end
    for (int n = 0; n < NODES; n++) begin
      node_cpl_at[n] = -1;
      node_dec_at[n] = -1;
    end
  endfunction

  // Modes

  task automatic start_traffic();
    clear_active();
    board = new();
    board.epoch = epoch_now;
    board.clear(cycle);
    mode = MODE_TRAFFIC;
  endtask

  task automatic start_steps();
    txs_model model;
    hyps.delete();
    for (int depth = 0; depth <= 2; depth++) begin
      model = new(depth);
      model.epoch = epoch_now;
      model.trace = verbose && depth == 1;
      hyps.push_back(model);
    end
    mode = MODE_STEP;
    dma_auto = 0;
    ready_mode = READY_LOW;
  endtask

  // Step mode: one operation at a time against the exact model

  localparam int EVENT_SYNC = 0;
  localparam int EVENT_BELL = 1;
  localparam int EVENT_COMPLETION = 2;
  localparam int EVENT_TAKE = 3;
  localparam int EVENT_WRITE = 4;
  localparam int EVENT_READ = 5;
  localparam int EVENT_FOLLOW = 6;
  localparam int HYPOTHESIS_LIMIT = 64;

  function automatic bit apply_event(txs_model model, int kind, logic [63:0] data, logic [31:0] value,
                                     output cand_t cand);
    cand = '0;
    case (kind)
      EVENT_BELL: model.doorbell(data[13:0], data[14], data[15], data[16]);
      EVENT_COMPLETION: return model.completion(data[39:0]);
      EVENT_TAKE: return model.take(cand);
      EVENT_WRITE: model.reg_write(data[15:0], value);
      EVENT_READ: model.touch(data[15:0]);
      EVENT_FOLLOW: model.follow(data);
      default: model.catch_up();
    endcase
    return 1;
  endfunction

  // apply an event to one hypothesis in every order of pending searches that the partition may take
  // A prefix of choices is kept as a string, one character a choice, offset by one because a
  // string holds no zero.
  function automatic void explore(txs_model base, int kind, logic [63:0] data, logic [31:0] value, longint at,
                                  ref txs_model results[$], ref cand_t taken[$], ref bit found[$]);
    string prefixes[$];
    prefixes.push_back("");
    while (prefixes.size() != 0) begin
      string prefix;
      txs_model model;
      cand_t cand;
      bit got;
      prefix = prefixes.pop_back();
      model = base.copy();
      model.now = at;
      model.choice_forced.delete();
      model.choice_made.delete();
      model.choice_count.delete();
      for (int i = 0; i < prefix.len(); i++)
        model.choice_forced.push_back(int'(prefix[i]) - 1);
      got = apply_event(model, kind, data, value, cand);
      if (model.choice_forced.size() != 0)
        fail($sformatf("a replay of event %0d ended before its choices", kind));
      results.push_back(model);
      taken.push_back(cand);
      found.push_back(got);
      for (int k = prefix.len(); k < model.choice_made.size(); k++)
        for (int option = 1; option < model.choice_count[k]; option++) begin
          string next;
          next = "";
          for (int i = 0; i < k; i++)
            next = {next, string'(8'(model.choice_made[i] + 1))};
          next = {next, string'(8'(option + 1))};
          prefixes.push_back(next);
        end
    end
  endfunction

  // merge hypotheses that reached the same state
  function automatic void merge_hypotheses();
    txs_model kept[$];
    bit seen[string];
    string key;
    if (hyps.size() <= 3)
      return;
    foreach (hyps[i]) begin
      key = hyps[i].signature();
      if (!seen.exists(key)) begin
        seen[key] = 1;
        kept.push_back(hyps[i]);
      end
    end
    hyps = kept;
    if (hyps.size() > HYPOTHESIS_LIMIT) begin
      fail($sformatf("%0d orders of pending searches are open, more than the %0d the bench follows",
                     hyps.size(), HYPOTHESIS_LIMIT));
      hyps = hyps[0:HYPOTHESIS_LIMIT-1];
    end
  endfunction

  function automatic void step_event(int kind, logic [63:0] data, logic [31:0] value, longint at);
    txs_model results[$];
    cand_t taken[$];
    bit found[$];
    foreach (hyps[i])
      explore(hyps[i], kind, data, value, at, results, taken, found);
    hyps = results;
    merge_hypotheses();
  endfunction

  // bring the hypotheses to this cycle before reading them
  function automatic void step_sync();
    step_event(EVENT_SYNC, 0, 0, cycle);
  endfunction

  function automatic string hold_name(txs_model model);
    return $sformatf("%0d decisions issued ahead", model.hold_depth);
  endfunction

  function automatic int depth_count(txs_model list[$]);
    bit depths[int];
    foreach (list[i])
      depths[list[i].hold_depth] = 1;
    return depths.num();
  endfunction

  function automatic string show_cand(cand_t cand);
    return $sformatf("queue %04h S=%04h F=%04h path %04h", {cand.node, cand.queue}, cand.start, cand.finish, cand.path);
  endfunction

  function automatic void step_decision(logic [63:0] word);
    txs_model kept[$];
    txs_model saved[$];
    txs_model results[$];
    cand_t taken[$];
    bit found[$];
    string expected;
    string seen[string];
    expected = "";
    foreach (hyps[i])
      saved.push_back(hyps[i].copy());
    if (verbose)
      note($sformatf("decision %h queue %04h S=%04h F=%04h", word, word[21:8], word[37:22], word[53:38]));
    foreach (hyps[i])
      explore(hyps[i], EVENT_TAKE, 0, 0, cycle, results, taken, found);
    foreach (results[i]) begin
      string text;
      if (found[i] && decision_word(taken[i], results[i].epoch) == word) begin
        kept.push_back(results[i]);
        continue;
      end
      text = $sformatf(" [%s: %s]", hold_name(results[i]), found[i] ? show_cand(taken[i]) : "none");
      if (!seen.exists(text)) begin
        seen[text] = text;
        expected = {expected, text};
      end
    end
    if (kept.size() == 0) begin
      for (int p = 0; p < PARTS; p++) begin
        string text;
        text = "";
        for (int k = 0; k < saved[0].cands[p].size(); k++)
          text = {text, " ", show_cand(saved[0].cands[p][k])};
        note($sformatf("model partition %0d S=%h F=%h busy=%0d candidates:%s", p, saved[0].p_start[p], saved[0].p_finish[p],
                       saved[0].p_count[p], text));
      end
      note($sformatf("node %02h state %0d", word[21:14], saved[0].n_state[word[21:14]]));
      if (verbose)
        for (int n = (word[21:14] / 8) * 8; n < (word[21:14] / 8) * 8 + 8; n++)
          if (saved[0].n_count[n] != 0)
            note($sformatf("model node %02h S=%h F=%h state %0d elig %04h winner %02h", n, saved[0].n_start[n],
                           saved[0].n_finish[n], saved[0].n_state[n], saved[0].n_elig[n], saved[0].n_winner[n]));
      debug_nodes.push_back(word[21:14]);
      fail($sformatf("decision %h (queue %04h S=%04h F=%04h), expected%s, V=%04h",
                     word, word[21:8], word[37:22], word[53:38], expected, saved[0].vtime[27:12]));
      hyps.delete();
      hyps.push_back(saved[0]);
      step_event(EVENT_FOLLOW, word, 0, cycle);
    end else begin
      if (depth_count(kept) < depth_count(saved))
        note($sformatf("the decision path keeps %s", hold_name(kept[0])));
      hyps = kept;
      merge_hypotheses();
    end
  endfunction

  function automatic bit step_expects();
    cand_t cand;
    foreach (hyps[i])
      if (hyps[i].peek(cand))
        return 1;
    return 0;
  endfunction

  task automatic step_read(logic [15:0] addr);
    logic [31:0] value;
    step_read_value(addr, value);
  endtask

  task automatic step_read_value(input logic [15:0] addr, output logic [31:0] value);
    logic [31:0] expected;
    logic [31:0] mask;
    txs_model kept[$];
    longint requested;
    requested = cycle;
    reg_read(addr, value);
    step_event(EVENT_READ, 64'(addr), 0, requested);
    foreach (hyps[i]) begin
      expected = hyps[i].reg_read(addr, mask);
      if (addr == ADDR_DECISIONS && value <= expected && value + hyps[i].held.size() >= expected)
        expected = value;
      if ((value & mask) == (expected & mask))
        kept.push_back(hyps[i]);
    end
    if (kept.size() == 0) begin
      expected = hyps[0].reg_read(addr, mask);
      fail($sformatf("register %04h reads %h, the model has %h (mask %h)", addr, value, expected, mask));
    end else begin
      if (depth_count(kept) < depth_count(hyps))
        note($sformatf("register %04h reads %h, the decision path keeps %s", addr, value, hold_name(kept[0])));
      hyps = kept;
    end
  endtask

  task automatic step_write(logic [15:0] addr, logic [31:0] value);
    reg_write_word(addr, value);
    step_event(EVENT_WRITE, 64'(addr), value, cycle);
  endtask

  task automatic step_ring(int queue, bit restart = 0, bit stop = 0, int settle = 40);
    ring(queue, restart, stop);
    lanes_wait();
    cycles(settle);
  endtask

  task automatic step_complete(logic [63:0] decision, int bytes, bit empty, int settle = 40);
    send_completion(completion_word(decision, bytes, empty), cycle + 1);
    cycles(settle);
  endtask

  // take one decision after the quiet time, or check that none comes
  task automatic step_take(output bit taken, input int quiet = 64);
    bit expected;
    longint count;
    int waited;
    ready_mode = READY_ONE;
    ready_shot = 0;
    // The quiet time counts from the last doorbell, completion, register access or transfer at the
    // ports, as the quiescent rule does, so a settle just before it is not waited twice.
    while (cycle < last_port_at + quiet)
      @(posedge clk);
    step_sync();
    expected = step_expects();
    count = taken_count;
    ready_shot = 1;
    waited = 0;
    while (taken_count == count && waited < (expected ? 200 : 48)) begin
      @(posedge clk);
      waited++;
    end
    ready_shot = 0;
    taken = taken_count != count;
    if (expected && !taken)
      fail($sformatf("no decision within 200 cycles; the model offers one (%0d hypotheses)", hyps.size()));
    cycles(2);
  endtask

  // Watchdog

  longint watchdog_cycles = 400000;

  initial begin
    longint limit;
    void'($value$plusargs("watchdog=%d", watchdog_cycles));
    limit = watchdog_cycles;
    wait (cycle >= limit);
    fail($sformatf("watchdog: the run did not end within %0d cycles", limit));
    finish_run();
  end

  function automatic void finish_run();
    drain_board();
    $display("FIGURE cycles %0d", cycle);
    if (failures == 0) begin
      $display("run %s: no failures", test_name);
      $display("BENCH PASS");
    end else
      $display("BENCH FAIL %s: %0d failures", test_name, failures);
    $finish;
  endfunction

  // Runs

  // Traffic tasks

  int     active_queues[$];
  bit     active_mark[QUEUES];
  bit     traffic_running = 0;

  task automatic clear_active();
    foreach (active_queues[i])
      active_mark[active_queues[i]] = 0;
    active_queues.delete();
  endtask

  task automatic add_active(int queue);
    if (active_mark[queue])
      return;
    active_mark[queue] = 1;
    active_queues.push_back(queue);
  endtask

  // pick queues clustered in nodes and groups
  task automatic pick_active(int nodes, int most_per_node);
    int node;
    int count;
    clear_active();
    for (int i = 0; i < nodes; i++) begin
      node = below(NODES);
      count = between(1, most_per_node);
      for (int k = 0; k < count; k++)
        add_active(node * 64 + (chance(60) ? below(3) * 8 + below(8) : below(64)));
    end
  endtask

  // random doorbells on the active queues, avoiding races the scoreboard cannot follow
  task automatic traffic_bells(int length, int rate_percent);
    longint stop_at;
    int queue;
    int kind;
    bit restart;
    bit stop;
    stop_at = cycle + length;
    lane_guard = 1;
    while (cycle < stop_at) begin
      @(posedge clk);
      if (lane0.size() + lane1.size() >= 3 || !chance(rate_percent))
        continue;
      queue = active_queues[below(active_queues.size())];
      kind = below(100);
      restart = kind >= 92;
      stop = kind >= 82 && kind < 92;
      if (!board.may_ring(cycle, queue, restart, stop))
        continue;
      if (kind < 6) begin
        // two doorbells on one queue, one on each lane
        if (board.flag[queue] == 1)
          ring(queue, 0, 0, 0);
        else
          ring(queue, 0, 1, 0);
        ring(queue, 0, chance(50), 1);
      end else begin
        ring(queue, restart, stop, below(2));
      end
    end
    lanes_wait();
    lane_guard = 0;
  endtask

  // register reads during traffic: V bounds for the scoreboard and plain checks
  task automatic traffic_registers();
    logic [31:0] value;
    longint requested;
    longint acknowledged;
    longint taken_before;
    int kind;
    int queue;
    int low;
    while (traffic_running) begin
      kind = below(100);
      taken_before = taken_count;
      if (kind < 60) begin
        low = board.v_low;
        reg_access(0, ADDR_VTIME, 0, value, requested, acknowledged);
        if (!reg_aborted)
          board.vtime_read(requested, acknowledged, value[15:0], low);
        drain_board();
      end else if (kind < 70) begin
        reg_read(ADDR_STATUS, value);
        if (!reg_aborted && (value[1:0] != 2'b01 || value[24:16] != epoch_now))
          fail($sformatf("STATUS reads %h during traffic, expected init done and epoch %0d", value, epoch_now));
      end else if (kind < 80) begin
        reg_access(0, ADDR_DECISIONS, 0, value, requested, acknowledged);
        if (!reg_aborted && longint'(value) < taken_before - decisions_base || longint'(value) > taken_count - decisions_base + 2)
          fail($sformatf("DECISIONS reads %0d, the bench took %0d to %0d decisions meanwhile",
                         value, taken_before - decisions_base, taken_count - decisions_base));
      end else if (kind < 85) begin
        reg_read(ADDR_ID, value);
        if (!reg_aborted && value != ID_VALUE)
          fail($sformatf("ID reads %h", value));
      end else if (kind < 90) begin
        reg_read(ADDR_DROPS, value);
        if (!reg_aborted && value != 32'(strays_expected))
          fail($sformatf("DROPS reads %0d, expected %0d", value, strays_expected));
      end else if (active_queues.size() != 0) begin
        queue = active_queues[below(active_queues.size())];
        reg_read(16'(queue), value);
        if (!reg_aborted && (value[30:12] != 0 || value[11:0] != board.weight[queue]))
          fail($sformatf("QUEUE_WEIGHT[%04h] reads %h, weight %03h", queue, value, board.weight[queue]));
      end
      repeat (below(3))
        @(posedge reg_clk);
    end
  endtask

  // return every decision empty until nothing is backlogged
  // a queue that must be backlogged, with its node free and settled for a while
  function automatic int waiting_queue();
    int queue;
    int node;
    foreach (active_queues[i]) begin
      queue = active_queues[i];
      node = queue >> 6;
      if (board.flag[queue] == 1 && !(board.out[node] && !board.sent[node])
          && board.last_bell[queue] + 20 < cycle && board.free_time[node] + 20 < cycle)
        return queue;
    end
    return -1;
  endfunction

  task automatic traffic_drain(int limit = 40000, int idle = 100);
    longint start;
    int waiting;
    dma_drain = 1;
    ready_mode = READY_HIGH;
    start = cycle;
    cycles(20);
    waiting = -1;
    while (cycle - start < limit
           && (board.outstanding() != 0 || cpl_due.size() != 0 || cycle - last_taken_at < idle
               || waiting >= 0)) begin
      @(posedge clk);
      if (cycle % 4 == 0)
        waiting = waiting_queue();
      // a backlogged node with dec_ready high must see a decision within 64 cycles
      if (waiting >= 0) begin
        longint since;
        since = last_taken_at;
        if (board.last_bell[waiting] + 20 > since)
          since = board.last_bell[waiting] + 20;
        if (board.free_time[waiting >> 6] + 20 > since)
          since = board.free_time[waiting >> 6] + 20;
        if (cycle - since > 64) begin
          fail($sformatf("queue %04h is backlogged, its node free and dec_ready high, but no decision from cycle %0d to %0d",
                         waiting, since, cycle));
          break;
        end
      end
    end
    if (cycle - start >= limit)
      fail($sformatf("drain did not finish in %0d cycles: %0d outstanding", limit, board.outstanding()));
    if (verbose)
      note($sformatf("drained after %0d cycles", cycle - start));
  endtask

  // after a drain: every charge applied, nothing backlogged, counters right
  task automatic traffic_final(int sample);
    logic [31:0] value;
    logic [31:0] vtime;
    longint requested;
    longint acknowledged;
    bit node_seen[NODES];
    int checked;
    reg_access(0, ADDR_VTIME, 0, vtime, requested, acknowledged);
    board.vtime_read(requested, acknowledged, vtime[15:0], board.v_low);
    drain_board();
    checked = 0;
    foreach (node_seen[n])
      node_seen[n] = 0;
    foreach (active_queues[i]) begin
      int queue;
      queue = active_queues[i];
      if (!board.touched[queue])
        continue;
      if (!node_seen[queue >> 6]) begin
        node_seen[queue >> 6] = 1;
        reg_read(16'h9200 + 16'(queue >> 6), value);
        if (value[10:0] != 0)
          fail($sformatf("NODE_STATE[%02h] reads %h after the drain, expected idle with no group backlogged",
                         queue >> 6, value));
      end
      if (checked < sample || !board.tags[queue].exact) begin
        reg_read(16'h4000 + 16'(queue), value);
        board.check_tags(queue, value, vtime[15:0]);
        drain_board();
        checked++;
      end
    end
    reg_read(ADDR_DECISIONS, value);
    if (longint'(value) != taken_count - decisions_base)
      fail($sformatf("DECISIONS reads %0d, the bench took %0d", value, taken_count - decisions_base));
    reg_read(ADDR_DROPS, value);
    if (longint'(value) != strays_expected)
      fail($sformatf("DROPS reads %0d, expected %0d", value, strays_expected));
    note($sformatf("final check: %0d queue tags, %0d decisions, %0d windows opened",
                   checked, board.decisions, board.windows_opened));
  endtask

  task automatic random_weights(bit upper_levels);
    int queue;
    logic [11:0] value;
    foreach (active_queues[i]) begin
      queue = active_queues[i];
      if (!chance(15))
        continue;
      value = 12'(between(32, 2048));
      reg_write_word(16'(queue), {20'd0, value});
      board.set_weight(queue, value);
    end
    if (!upper_levels)
      return;
    foreach (active_queues[i]) begin
      queue = active_queues[i];
      if (chance(8))
        reg_write_word(16'h8000 + 16'(queue >> 3), between(8, 512));
      if (chance(8))
        reg_write_word(16'h9000 + 16'(queue >> 6), between(256, 4095));
    end
    for (int b = 0; b < BRANCHES; b++)
      if (chance(15))
        reg_write_word(16'h9300 + 16'(b), between(64, 1024));
  endtask

  // Run: random traffic

  task automatic run_random();
    int length;
    length = 6000;
    void'($value$plusargs("length=%d", length));
    start_traffic();
    pick_active(28, 10);
    note($sformatf("%0d active queues", active_queues.size()));
    if (seed != 1)
      random_weights(1);
    dma_auto = 1;
    dma_min_delay = 2;
    dma_max_delay = 300;
    dma_empty_percent = 25;
    dma_max_bytes = 9216;
    ready_mode = READY_RANDOM;
    lane_gap_percent = 10;
    traffic_running = 1;
    fork
      traffic_registers();
      begin
        for (int part = 0; part < 4; part++) begin
          ready_percent = between(20, 100);
          traffic_bells(length / 4, 12);
          note($sformatf("%0d decisions, %0d doorbells, %0d completions, %0d outstanding",
                         taken_count, bells_taken, cpl_sent, board.outstanding()));
        end
        traffic_running = 0;
      end
    join
    traffic_drain();
    traffic_final(16);
  endtask

  // Run: all queues backlogged

  // compare the bytes served at each level with the equal shares of the reset weights
  task automatic check_shares(real tolerance[3]);
    int size;
    real total;
    real mean;
    real share;
    real worst;
    int worst_index;
    string names[3];
    names = '{"node", "branch", "partition"};
    for (int level = 0; level < 3; level++) begin
      real sums[$];
      size = NODES >> (3 * level);
      for (int i = 0; i < size; i++)
        sums.push_back(0.0);
      total = 0.0;
      for (int n = 0; n < NODES; n++) begin
        sums[n >> (3 * level)] += real'(node_bytes[n]);
        total += real'(node_bytes[n]);
      end
      mean = total / real'(size);
      worst = 0.0;
      worst_index = 0;
      foreach (sums[i]) begin
        share = sums[i] / mean - 1.0;
        if (share < 0.0)
          share = -share;
        if (share > worst) begin
          worst = share;
          worst_index = i;
        end
      end
      note($sformatf("%s shares: %0.0f bytes each on average, the furthest (%s %0d) off by %0.1f%%",
                     names[level], mean, names[level], worst_index, 100.0 * worst));
      if (worst > tolerance[level])
        fail($sformatf("%s %0d served %0.0f bytes against an equal share of %0.0f", names[level], worst_index,
                       sums[worst_index], mean));
    end
  endtask

  task automatic run_workload();
    longint start_count;
    longint start_cycle;
    int measured;
    real rate;
    measured = 30000;
    start_traffic();
    dma_auto = 1;
    dma_empty_percent = 0;
    dma_min_bytes = 64;
    dma_max_bytes = 9216;
    dma_min_delay = 2;
    dma_max_delay = 300;
    // take a fixed DMA latency and frame size to measure the DMA's budget
    if ($value$plusargs("dma_delay=%d", dma_min_delay))
      dma_max_delay = dma_min_delay;
    void'($value$plusargs("dma_bytes=%d", dma_fixed_bytes));
    // ring every queue with dec_ready low, because decisions in flight starve the doorbells
    ready_mode = READY_LOW;
    // spread the doorbells over partitions and nodes
    for (int i = 0; i < QUEUES; i++) begin
      int queue;
      queue = (i & 3) << 12 | ((i >> 2) & 63) << 6 | (i >> 8);
      ring(queue, 0, 0, (i >> 1) & 1);
      active_mark[queue] = 1;
    end
    lanes_wait(60000);
    note($sformatf("all %0d doorbells taken", bells_taken));
    $display("FIGURE doorbells_per_kcycle %0.1f", real'(bells_taken) * 1000.0 / real'(cycle - init_end_at));
    ready_mode = READY_HIGH;
    traffic_running = 1;
    fork
      traffic_registers();
      begin
        cycles(300);
        start_count = taken_count;
        start_cycle = cycle;
        latency_sum = 0;
        latency_count = 0;
        latency_max = 0;
        idle_cycles = 0;
        for (int n = 0; n < NODES; n++) begin
          node_cpl_at[n] = -1;
          node_dec_at[n] = cycle;
          node_bytes[n] = 0;
        end
        latency_on = 1;
        for (int part = 0; part < 6; part++) begin
          cycles(measured / 6);
          note($sformatf("%0d decisions in %0d measured cycles", taken_count - start_count, cycle - start_cycle));
        end
        latency_on = 0;
        traffic_running = 0;
      end
    join
    rate = real'(taken_count - start_count) * 1000.0 / real'(cycle - start_cycle);
    $display("FIGURE decisions_per_kcycle %0.1f", rate);
    $display("FIGURE missed_decision_cycles %0d", idle_cycles);
    if (latency_count != 0) begin
      $display("FIGURE completion_to_decision_mean %0.1f", real'(latency_sum) / real'(latency_count));
      $display("FIGURE completion_to_decision_max %0d", latency_max);
    end
    begin
      longint longest;
      int slowest;
      longest = 0;
      slowest = 0;
      for (int n = 0; n < NODES; n++)
        if (cycle - node_dec_at[n] > longest) begin
          longest = cycle - node_dec_at[n];
          slowest = n;
        end
      note($sformatf("longest wait since a node's last decision: %0d cycles (node %02h), longest completion to decision %0d",
                     longest, slowest, latency_max));
    end
    if (rate < 666.6)
      fail($sformatf("%0.1f decisions per 1000 cycles with every queue backlogged, below 666.6", rate));
    check_shares('{0.25, 0.06, 0.03});
    expect_reg(ADDR_DROPS, 0);
    expect_reg(ADDR_STATUS, {7'd0, epoch_now, 16'h0001});
  endtask

  // Run: exact selection after quiet periods

  int quiet_nodes[$];

  task automatic quiescent_setup();
    int node;
    int branch;
    int group;
    int nodes;
    clear_active();
    quiet_nodes.delete();
    for (int part = 0; part < 4; part++) begin
      nodes = chance(35) ? between(7, 10) : between(1, 5);
      for (int i = 0; i < nodes; i++) begin
        branch = part * 8 + (chance(60) ? below(2) : below(8));
        node = branch * 8 + below(8);
        quiet_nodes.push_back(node);
        repeat (between(1, 3)) begin
          group = node * 8 + below(8);
          repeat (between(1, 3))
            add_active(group * 8 + below(8));
        end
      end
    end
    note($sformatf("%0d queues in %0d nodes", active_queues.size(), quiet_nodes.size()));

    // set weights at every level
    step_write(ADDR_VWEIGHT, between(1, 512));
    for (int part = 0; part < 4; part++)
      if (chance(70))
        step_write(ADDR_PART_WEIGHT + 16'(part), between(64, 4095));
    foreach (quiet_nodes[i]) begin
      if (chance(25))
        step_write(16'h9300 + 16'(quiet_nodes[i] >> 3), between(64, 2048));
      if (chance(35))
        step_write(16'h9000 + 16'(quiet_nodes[i]), between(256, 4095));
    end
    foreach (active_queues[i]) begin
      if (chance(12))
        step_write(16'h8000 + 16'(active_queues[i] >> 3), between(8, 1024));
      if (chance(20))
        step_write(16'(active_queues[i]), between(16, 4095));
    end

    // ring most queues, one at a time
    foreach (active_queues[i])
      if (chance(75))
        step_ring(active_queues[i], 0, 0, 24);
  endtask

  function automatic int pick_bytes();
    int kind;
    kind = below(100);
    if (kind < 5)
      return 0;
    if (kind < 10)
      return 65535;
    if (kind < 50)
      return between(1, 2048);
    if (kind < 85)
      return between(2048, 20000);
    return between(20000, 65535);
  endfunction

  task automatic step_path_reads(int queue, int which);
    case (which % 6)
      0: step_read(16'h4000 + 16'(queue));
      1: step_read(16'h8800 + 16'(queue >> 3));
      2: step_read(16'h9100 + 16'(queue >> 6));
      3: step_read(16'h9320 + 16'(queue >> 9));
      4: step_read(ADDR_PART_TAGS + 16'(queue >> 12));
      default: step_read(16'h9200 + 16'(quiet_nodes[below(quiet_nodes.size())]));
    endcase
  endtask

  task automatic step_random_bell();
    int queue;
    int kind;
    queue = active_queues[below(active_queues.size())];
    kind = below(100);
    if (kind < 15)
      step_ring(queue, 0, 1);
    else if (kind < 30 && !hyps[0].q_flag[queue])
      step_ring(queue, 1, 0);
    else
      step_ring(queue, 0, 0);
  endtask

  task automatic step_random_write();
    int queue;
    int kind;
    queue = active_queues[below(active_queues.size())];
    kind = below(6);
    case (kind)
      0: step_write(16'(queue), between(1, 4095));
      1: step_write(16'h8000 + 16'(queue >> 3), between(1, 4095));
      2: step_write(16'h9000 + 16'(queue >> 6), between(1, 4095));
      3: step_write(16'h9300 + 16'(queue >> 9), between(1, 4095));
      4: step_write(ADDR_PART_WEIGHT + 16'(queue >> 12), between(1, 512));
      default: step_write(ADDR_VWEIGHT, between(0, 1024));
    endcase
  endtask

  task automatic quiescent_steps(int steps);
    bit taken;
    logic [63:0] word;
    int bytes;
    bit empty;
    int reads;
    reads = 0;
    for (int step = 0; step < steps; step++) begin
      step_take(taken);
      if (!taken) begin
        step_random_bell();
        continue;
      end
      if (verbose && debug_nodes.size() != 0) begin
        for (int n = (debug_nodes[0] / 8) * 8; n < (debug_nodes[0] / 8) * 8 + 8; n++)
          if (hyps[0].n_count[n] != 0) begin
            step_read(16'h9100 + 16'(n));
            for (int g = n * 8; g < n * 8 + 8; g++)
              if (hyps[0].g_count[g] != 0)
                step_read(16'h8800 + 16'(g));
          end
        debug_nodes.delete();
      end
      word = last_word;
      cycles(16);
      if (chance(50))
        step_read(ADDR_VTIME);
      bytes = pick_bytes();
      empty = chance(20) && !hyps[0].n_rung_unsure[word[7:0]];
      if (bytes == 0 && !hyps[0].n_rung_unsure[word[7:0]])
        empty = 1;
      step_complete(word, bytes, empty);
      if (chance(35))
        step_random_bell();
      if (chance(10))
        step_random_write();
      if (step % 2 == 0) begin
        step_path_reads(word[21:8], reads);
        reads++;
      end
      if (step % 25 == 24)
        note($sformatf("%0d steps, %0d decisions, V=%04h", step + 1, taken_count, hyps[0].vtime[27:12]));
    end
  endtask

  // Selection orders in partition 0, the instance that the partition's mutant runs change, with one
  // branch for each rule. Seven eligible candidates of other nodes fill the decision register and take
  // every candidate credit first, so that the nodes under test are ready together when the credits
  // come back. At the reset weights a queue is charged one tag for every 8 bytes, and that charge
  // sets the node's path time.
  task automatic orders_waiting();
    logic [63:0] word;
    logic [63:0] words[int];
    int charged[$];
    int paths[$];
    note("orders 1: waiting nodes by path time, and an eligible node beside a waiting one");

    // search 62 before 63 and 19 before 22, each upper node later and with the larger path
    // Charges below 8 tags leave the group and node tags at V, so that no wake time searches a pair
    // again before it is offered.
    charged = '{41, 32, 24, 19, 22, 62, 63};
    paths = '{6, 7, 32, 4, 5, 2, 3};
    foreach (charged[i])
      step_ring(charged[i] * 64 + below(64), 0, 0, 20);
    foreach (charged[i]) begin
      step_decide(word);
      words[int'(word[7:0])] = word;
    end
    for (int node = 0; node < 7; node++)
      step_ring(node * 64 + below(64), 0, 0, 20);

    // charge them in order, and ring node 46 eligible while node 41 of its branch waits
    foreach (charged[i]) begin
      step_complete(words[charged[i]], 8 * paths[i], 0, 20);
      if (charged[i] == 41)
        step_ring(46 * 64 + below(64), 0, 0, 20);
    end
    for (int i = 0; i < 15; i++)
      step_decide(word);
  endtask

  task automatic orders_finish();
    logic [63:0] word;
    logic [63:0] words[int];
    int pacer;
    int blockers[$];
    int rung[$];
    note("orders 2: eligible nodes by finish tag, after restarts and a charge");

    // charge node 55 about 192 tags after V has moved 256, so that S55 < F51 < F55
    blockers = '{7, 8, 9, 10, 11, 14, 15};
    step_write(16'h9000 + 16'd55, 4095);
    pacer = 4096 + below(4096);
    step_ring(55 * 64 + below(64), 0, 0, 20);
    step_ring(pacer, 0, 0, 20);
    for (int i = 0; i < 2; i++) begin
      step_decide(word);
      words[int'(word[7:0])] = word;
    end
    step_complete(words[pacer >> 6], 65535, 0, 20);
    step_decide(word);
    foreach (blockers[i])
      step_ring(blockers[i] * 64 + below(64), 0, 0, 20);
    step_complete(words[55], 49152, 0, 20);

    // restart the pairs at one V, each lower node first and node 31 last
    rung = '{51, 33, 38, 29, 31};
    foreach (rung[i])
      step_ring(rung[i] * 64 + below(64), 0, 0, 20);
    step_read(16'h9100 + 16'd55);
    for (int i = 0; i < 13; i++)
      step_decide(word);
  endtask

  task automatic orders_queues();
    logic [63:0] word;
    logic [63:0] words[int];
    int first;
    int second;
    int charge;
    int lead;
    note("orders 3: waiting queues of one group by start tag");

    // node 12 takes queues 0 and 2 of a group, node 13 queues 4 and 5
    first = 12 * 64 + below(8) * 8;
    second = 13 * 64 + below(8) * 8 + 4;
    step_ring(first, 0, 0, 20);
    step_ring(first + 2, 0, 0, 20);
    step_ring(second, 0, 0, 20);
    step_ring(second + 1, 0, 0, 20);

    // place S of queue 5 with bit 4 clear and queue 4 eight tags later
    charge = 64;
    while ((hyps[0].q_start[second + 1] + 16'(charge)) & 16'h0010)
      charge++;
    lead = int'(16'(hyps[0].q_start[second + 1] + 16'(charge + 8) - hyps[0].q_start[second]));
    for (int i = 0; i < 2; i++) begin
      step_decide(word);
      words[int'(word[7:0])] = word;
    end
    step_complete(words[12], 8 * 100, 0, 20);
    step_complete(words[13], 8 * lead, 0, 20);
    for (int i = 0; i < 2; i++) begin
      step_decide(word);
      words[int'(word[7:0])] = word;
    end
    step_complete(words[12], 8 * 60, 0, 20);
    step_complete(words[13], 8 * charge, 0, 20);
    for (int i = 0; i < 2; i++)
      step_decide(word);
  endtask

  task automatic run_quiescent();
    int steps;
    steps = 48;
    void'($value$plusargs("steps=%d", steps));
    start_steps();
    quiescent_setup();
    quiescent_steps(steps);
    step_read(ADDR_DECISIONS);
    step_read(ADDR_VTIME);

    step_fresh();
    start_steps();
    orders_waiting();
    orders_finish();
    orders_queues();
    step_read(ADDR_VTIME);
  endtask
  // Step tasks

  task automatic step_take_none();
    bit taken;
    step_take(taken);
    if (taken)
      fail("a decision came where the model offers none");
  endtask

  task automatic step_decide(output logic [63:0] word, input int quiet = 64);
    bit taken;
    step_take(taken, quiet);
    word = taken ? last_word : '0;
    if (!taken)
      fail("expected a decision, none came");
  endtask

  // reset the core and follow it in the model
  task automatic step_fresh();
    core_reset(16);
    clear_active();
    cycles(8);
  endtask

  function automatic void send_stray(logic [39:0] word);
    send_completion(word, cycle + 1, 1);
    strays_expected++;
  endfunction

  // Run: registers

  task automatic run_registers();
    logic [31:0] value;
    logic [63:0] word;
    logic [15:0] addr;
    logic [15:0] reset_list[$];
    logic [15:0] unmapped[$];
    int neighbours[$];
    longint requested;
    longint acknowledged;
    int queue;
    start_steps();

    note("reset values");
    reset_list = '{ADDR_ID, ADDR_STATUS, ADDR_VTIME, ADDR_VWEIGHT, ADDR_DROPS, ADDR_DECISIONS,
                   16'hf008, 16'hf009, 16'hf00a, 16'hf00b, 16'hf00c, 16'hf00f,
                   16'h0000, 16'h3fff, 16'(below(QUEUES)), 16'h4000, 16'h7fff,
                   16'h8000, 16'h87ff, 16'h8800, 16'h8fff, 16'h9000, 16'h90ff, 16'h9100, 16'h91ff,
                   16'h9200, 16'h92ff, 16'h9300, 16'h931f, 16'h9320, 16'h933f};
    foreach (reset_list[i])
      step_read(reset_list[i]);

    note("write and read back");
    reset_list = '{16'(below(QUEUES)), 16'h8000 + 16'(below(GROUPS)), 16'h9000 + 16'(below(NODES)),
                   16'h9300 + 16'(below(BRANCHES)), ADDR_VWEIGHT, ADDR_PART_WEIGHT + 16'(below(PARTS))};
    foreach (reset_list[i]) begin
      step_write(reset_list[i], 32'(next_random()));
      step_read(reset_list[i]);
    end
    step_write(16'h0123, 32'h8000_0fff);
    step_read(16'h0123);

    note("read-only and unmapped addresses");
    reset_list = '{16'h4000 + 16'(below(QUEUES)), 16'h8800 + 16'(below(GROUPS)), 16'h9100 + 16'(below(NODES)),
                   16'h9200 + 16'(below(NODES)), 16'h9320 + 16'(below(BRANCHES)), ADDR_ID, ADDR_STATUS,
                   ADDR_VTIME, ADDR_DECISIONS, ADDR_PART_TAGS + 16'(below(PARTS))};
    foreach (reset_list[i]) begin
      step_write(reset_list[i], 32'(next_random()) | 32'h0000_0101);
      step_read(reset_list[i]);
    end
    unmapped = '{16'h9340, 16'h9abc, 16'ha000, 16'hefff, 16'hf006, 16'hf007, 16'hf010, 16'hffff};
    foreach (unmapped[i]) begin
      if (i < 4)
        step_write(unmapped[i], 32'hffff_ffff);
      step_read(unmapped[i]);
    end

    note("dropped completions");
    send_stray({9'd0, 6'd3, 1'b1, 16'd100, 8'h41});
    send_stray({9'd5, 6'd0, 1'b0, 16'd1, 8'h00});
    send_stray({9'd0, 6'd63, 1'b1, 16'hffff, 8'hff});
    cycles(20);
    step_read(ADDR_DROPS);
    step_write(ADDR_DROPS, 32'h1234);
    step_read(ADDR_DROPS);

    note("weights take effect at the next charge");
    for (int level = 0; level < 6; level++) begin
      queue = level * 2731 + below(64);
      step_ring(queue);
      step_decide(word);
      case (level)
        0: addr = 16'(queue);
        1: addr = 16'h8000 + 16'(queue >> 3);
        2: addr = 16'h9000 + 16'(queue >> 6);
        3: addr = 16'h9300 + 16'(queue >> 9);
        4: addr = ADDR_PART_WEIGHT + 16'(queue >> 12);
        default: addr = ADDR_VWEIGHT;
      endcase
      step_write(addr, between(1, 4095));
      step_complete(word, between(1000, 65535), 1);
      // read every level on the path, each charged and one with the new weight
      for (int which = 0; which < 5; which++)
        step_path_reads(queue, which);
      step_read(ADDR_VTIME);
    end

    note("tag reads during traffic");
    queue = below(QUEUES);
    watched_queue = queue;
    watch_times.delete();
    watch_tags.delete();
    step_ring(queue);
    watch_times.push_back(cycle);
    watch_tags.push_back({hyps[0].q_finish[queue], hyps[0].q_start[queue]});
    dma_auto = 1;
    dma_drain = 0;
    dma_empty_percent = 0;
    dma_min_delay = 2;
    dma_max_delay = 12;
    dma_max_bytes = 9216;
    ready_mode = READY_HIGH;
    for (int i = 0; i < 10; i++) begin
      bit seen;
      reg_access(0, 16'h4000 + 16'(queue), 0, value, requested, acknowledged);
      seen = 0;
      foreach (watch_times[k])
        if (watch_tags[k] == value && (k + 1 == watch_times.size() || watch_times[k + 1] + 12 >= requested)
            && watch_times[k] <= acknowledged)
          seen = 1;
      if (!seen)
        fail($sformatf("QUEUE_TAGS[%04h] read between cycles %0d and %0d gives %h, a value it never held then",
                       queue, requested, acknowledged, value));
    end
    dma_auto = 0;
    ready_mode = READY_LOW;
    watched_queue = -1;
    cycles(400);
    step_read(ADDR_DECISIONS);

    // Keep the row checks in partition 0, the instance that the partition's mutant runs change.
    note("group weights one index bit apart in partition 0");
    neighbours = '{below(512)};
    for (int b = 0; b < 9; b++)
      neighbours.push_back(neighbours[0] ^ (1 << b));
    foreach (neighbours[i])
      step_write(16'h8000 + 16'(neighbours[i]), 100 + i);
    foreach (neighbours[i])
      step_read(16'h8000 + 16'(neighbours[i]));
  endtask

  // Run: resets

  task automatic traffic_burst(int length, int queues_count);
    pick_active(queues_count, 6);
    dma_auto = 1;
    dma_drain = 0;
    dma_empty_percent = 20;
    dma_min_delay = 2;
    dma_max_delay = 120;
    ready_mode = READY_RANDOM;
    ready_percent = 70;
    traffic_bells(length, 20);
  endtask

  // start a register access and reset one side at an offset into it
  task automatic reset_during_access(bit core, int offset, bit write, logic [31:0] data);
    int waited;
    bit acked;
    @(negedge reg_clk);
    reg_write = write;
    reg_addr = write ? ADDR_VWEIGHT : ADDR_ID;
    reg_wdata = data;
    @(negedge reg_clk);
    reg_req = 1;
    fork
      begin
        if (core) begin
          cycles(offset);
          core_reset_assert();
          forget_traffic();
          cycles(16);
          core_reset_release();
          epoch_now = epoch_now + 9'd1;
          reset_checkers(0);
          wait_init();
        end else begin
          repeat (offset)
            @(posedge reg_clk);
          reg_reset_assert();
          reg_req = 0;
          repeat (4)
            @(posedge reg_clk);
          reg_reset_release();
        end
      end
      begin
        // the host side of the handshake
        acked = 0;
        waited = 0;
        while (waited < 400 && !(core == 0 && reg_down)) begin
          @(posedge reg_clk);
          waited++;
          if (reg_ack === 1'b1 && reg_req) begin
            acked = 1;
            if (!write && reg_rdata !== ID_VALUE)
              fail($sformatf("ID read across a core reset at offset %0d returns %h", offset, reg_rdata));
            @(negedge reg_clk);
            reg_req = 0;
          end
          if (acked && reg_ack === 1'b0)
            break;
        end
        if (core && !acked)
          fail($sformatf("register access not completed after a core reset at offset %0d", offset));
      end
    join
    reg_req = 0;
    wait (!reg_down && !core_down);
    repeat (2)
      @(posedge reg_clk);
    if (core)
      check_epoch();
  endtask

  // offer a doorbell on each lane through a core reset and withdraw it before init ends
  task automatic reset_withdrawn_bell();
    int queue;
    bit taken;
    longint bells_before;
    note("doorbells offered only while the core is in reset are never taken");
    start_steps();
    bells_before = bells_taken;
    queue = below(QUEUES);
    core_reset_assert();
    forget_traffic();
    cycles(4);
    ring(queue, 0, 0, 0);
    ring(queue ^ 1, 0, 0, 1);
    cycles(12);
    core_reset_release();
    epoch_now = epoch_now + 9'd1;
    reset_checkers(0);
    cycles(24);
    lanes_withdrawn = 1;
    cycles(2);
    lanes_withdrawn = 0;
    wait_init();
    check_epoch();
    if (bells_taken != bells_before)
      fail($sformatf("%0d doorbells taken that were withdrawn during the reset", bells_taken - bells_before));
    step_take(taken);
    step_read(16'(queue));
    step_read(16'(queue ^ 1));
    step_read(16'h9200 + 16'(queue >> 6));
  endtask

  // reset and decide in test mode, with the reset synchronizers bypassed
  task automatic reset_test_mode();
    logic [63:0] word;
    int queue;
    note("a core reset and one decision in test mode");
    start_steps();
    @(negedge clk);
    test_mode = 1;
    core_reset(16);
    queue = below(QUEUES);
    step_ring(queue);
    step_decide(word);
    step_read(16'h9200 + 16'(queue >> 6));
    step_complete(word, between(64, 9000), 1);
    step_read(16'h4000 + 16'(queue));
    step_read(ADDR_VTIME);
    step_read(ADDR_DECISIONS);
    @(negedge clk);
    test_mode = 0;
    core_reset(16);
  endtask

  task automatic run_resets();
    logic [31:0] value;
    logic [31:0] written;
    logic [31:0] current;
    logic [39:0] old_words[$];
    int length;

    note("core reset in mid-traffic");
    start_traffic();
    traffic_burst(900, 12);
    old_words.delete();
    foreach (cpl_words[i])
      old_words.push_back(cpl_words[i]);
    core_reset(between(16, 24));
    ready_mode = READY_LOW;
    expect_reg(ADDR_STATUS, {7'd0, epoch_now, 16'h0001});
    foreach (old_words[i])
      if (i < 3)
        send_stray(old_words[i]);
    traffic_burst(500, 10);
    traffic_drain();
    traffic_final(4);

    note("register reset in mid-traffic");
    traffic_running = 1;
    fork
      traffic_registers();
      begin
        traffic_burst(400, 10);
        reg_reset_assert();
        repeat (between(4, 6))
          @(posedge reg_clk);
        reg_reset_release();
        traffic_burst(400, 10);
        traffic_running = 0;
      end
    join
    traffic_drain();
    traffic_final(4);

    note("core reset in each cycle of a register transfer");
    mode = MODE_OFF;
    dma_auto = 0;
    ready_mode = READY_LOW;
    for (int offset = 0; offset < 120; offset += 11) begin
      reset_during_access(1, offset, offset % 22 == 11, 32'd300 + 32'(offset));
      reg_read(ADDR_VWEIGHT, value);
      if (value != 32'd128 && !(offset % 22 == 11 && value == 32'd300 + 32'(offset)))
        fail($sformatf("VWEIGHT reads %0d after a core reset at offset %0d into a register transfer", value, offset));
    end
    expect_reg(ADDR_STATUS, {7'd0, epoch_now, 16'h0001});

    note("register reset in each cycle of a register transfer");
    reg_read(ADDR_VWEIGHT, current);
    for (int offset = 0; offset < 12; offset++) begin
      bit write;
      write = offset % 2 == 1;
      written = 32'd500 + 32'(offset);
      reset_during_access(0, offset, write, written);
      // the first request after the release finds the cut write done or not done
      reg_read(ADDR_VWEIGHT, value);
      if (value != current && !(write && value == written))
        fail($sformatf("VWEIGHT reads %0d after a register reset cut a %s at offset %0d, it held %0d",
                       value, write ? $sformatf("write of %0d", written) : "read", offset, current));
      current = value;
      if (!write) begin
        reg_write_word(ADDR_VWEIGHT, 32'd600 + 32'(offset));
        current = 32'd600 + 32'(offset);
      end
    end
    reg_write_word(ADDR_VWEIGHT, 32'd128);
    expect_reg(ADDR_VWEIGHT, 32'd128);

    note("both resets at minimum length from a running state");
    start_traffic();
    traffic_running = 1;
    fork
      traffic_registers();
      begin
        traffic_burst(700, 16);
        traffic_running = 0;
      end
    join
    core_reset_assert();
    reg_reset_assert();
    forget_traffic();
    fork
      begin
        cycles(16);
        core_reset_release();
      end
      begin
        repeat (4)
          @(posedge reg_clk);
        reg_reset_release();
      end
    join
    wait (!reg_busy);
    epoch_now = 0;
    reset_checkers(1);
    board.epoch = 0;
    // a doorbell waits for the first cycle db0_ready is high
    dma_auto = 0;
    ready_mode = READY_LOW;
    board.epoch = 0;
    ring(16'h1234 & 16'h3fff);
    // and a register request right after the release
    reg_read(ADDR_STATUS, value);
    if (value[24:16] != 0 || $isunknown(value))
      fail($sformatf("STATUS reads %h right after both resets, expected epoch 0", value));
    wait_init();
    check_epoch();
    lanes_wait(400);
    if (bells_taken == 0)
      fail("the doorbell offered during init was not taken");
    note($sformatf("init ended; the waiting doorbell was taken at cycle %0d", init_end_at));
    reg_write_word(ADDR_VWEIGHT, 32'd77);
    expect_reg(ADDR_VWEIGHT, 32'd77);
    traffic_burst(500, 10);
    traffic_drain();
    traffic_final(6);

    reset_withdrawn_bell();
    reset_test_mode();
  endtask
  // Run: register requests after a reset

  localparam int SWEEP_WAIT = 60;
  localparam int ABORT_EDGE = 30;
  localparam int ABORT_SHIFTS[5] = '{6, 8, 10, 12, 13};

  string       sweep_name;
  real         sweep_bound = 15.0;
  real         sweep_worst = 0.0;
  real         sweep_next_worst = 0.0;
  int          sweep_count = 0;
  int          sweep_misses = 0;
  real         reg_ack_rose_ns = 0.0;
  real         core_release_ns = -1.0e9;
  real         port_release_ns = -1.0e9;
  real         request_ns = 0.0;
  logic [31:0] reg_shadow[logic [15:0]];
  logic [15:0] reg_written[$];

  always @(posedge reg_ack)
    reg_ack_rose_ns = $realtime;

  // register values after a core reset, or as last written
  function automatic logic [31:0] expected_value(logic [15:0] addr);
    if (reg_shadow.exists(addr))
      return reg_shadow[addr];
    if (addr == ADDR_ID)
      return ID_VALUE;
    if (addr == ADDR_VWEIGHT)
      return 32'd128;
    return 32'd512;
  endfunction

  // The backlog flag of a queue weight belongs to the traffic, so it is not compared.
  function automatic logic [31:0] expected_mask(logic [15:0] addr);
    return addr < 16'h4000 ? 32'h7fff_ffff : 32'hffff_ffff;
  endfunction

  function automatic void forget_registers();
    reg_shadow.delete();
    reg_written.delete();
  endfunction

  // Pick a register for the sweep. Under traffic only the weights of queues
  // outside the active set are written, so that no charge meets the write.
  function automatic void pick_request(input bit write, output logic [15:0] addr, output logic [31:0] data);
    int queue;
    data = {20'(next_random()), 12'(between(16, 4095))};
    if (!write) begin
      if (reg_written.size() != 0 && chance(80))
        addr = reg_written[below(reg_written.size())];
      else
        addr = chance(50) ? ADDR_ID : ADDR_VWEIGHT;
      return;
    end
    case (mode == MODE_TRAFFIC ? 0 : below(3))
      0: begin
        do
          queue = below(QUEUES);
        while (active_mark[queue]);
        addr = 16'(queue);
      end
      1: addr = ADDR_VWEIGHT;
      default: addr = ADDR_PART_WEIGHT + 16'(below(PARTS));
    endcase
  endfunction

  task automatic raise_request(bit write, logic [15:0] addr, logic [31:0] data);
    reg_write = write;
    reg_addr = addr;
    reg_wdata = data;
    reg_req = 1;
    request_ns = $realtime;
    if (write) begin
      reg_shadow[addr] = {20'd0, data[11:0]};
      reg_written.push_back(addr);
      if (addr < 16'h4000 && board != null)
        board.set_weight(int'(addr), data[11:0]);
    end
  endtask

  // wait at negative edges for the acknowledge, then close the handshake
  task automatic await_ack(input int limit, output logic [31:0] rdata, output bit acked);
    int waited;
    waited = 0;
    while (reg_ack !== 1'b1 && waited < limit) begin
      @(negedge reg_clk);
      waited++;
    end
    acked = reg_ack === 1'b1;
    rdata = reg_rdata;
    reg_req = 0;
    if (!acked)
      return;
    waited = 0;
    while (reg_ack !== 1'b0 && waited < limit) begin
      @(negedge reg_clk);
      waited++;
    end
    if (reg_ack !== 1'b0)
      fail($sformatf("reg_ack stuck high after the access to %04h", reg_addr));
  endtask

  // Reset the port with no request, so that a locked-up engine sees the
  // request fall and can take the next one.
  task automatic recover_port();
    reg_req = 0;
    @(negedge reg_clk);
    reg_reset_assert();
    repeat (4)
      @(negedge reg_clk);
    reg_rst_n = 1;
    reg_down = 0;
    repeat (8)
      @(negedge reg_clk);
  endtask

  function automatic void check_read(string when, logic [15:0] addr, logic [31:0] value);
    logic [31:0] expected;
    logic [31:0] mask;
    expected = expected_value(addr);
    mask = expected_mask(addr);
    if ((value & mask) !== (expected & mask))
      fail($sformatf("%s: read of %04h returns %h, expected %h", when, addr, value, expected));
  endfunction

  // Judge the raised request against the bound after the resets, then one
  // more access against the plain bound, and read back what it wrote.
  task automatic finish_sweep_request(string when, bit write, logic [15:0] addr, logic [31:0] data);
    logic [31:0] value;
    logic [15:0] next_addr;
    logic [31:0] next_data;
    real start_ns;
    real bound;
    real taken;
    bit acked;

    // count from the later of the port release and the request, or from the core release
    start_ns = request_ns > port_release_ns ? request_ns : port_release_ns;
    bound = 15.0;
    if (core_release_ns + 420.0 > start_ns + 150.0) begin
      start_ns = core_release_ns;
      bound = 42.0;
    end
    sweep_count++;

    await_ack(SWEEP_WAIT, value, acked);
    if (!acked) begin
      fail($sformatf("%s: no reg_ack for %s of %04h within %0d reg_clk cycles",
                     when, write ? "write" : "read", addr, SWEEP_WAIT));
      sweep_misses++;
      recover_port();
      // write it again, so that later reads of it stay judged
      if (write)
        reg_write_word(addr, data);
      return;
    end
    taken = (reg_ack_rose_ns - start_ns) / 10.0;
    if (taken > sweep_worst)
      sweep_worst = taken;
    if (taken > bound)
      fail($sformatf("%s: reg_ack rose %0.1f reg_clk cycles after the %s, bound %0.0f",
                     when, taken, bound == 42.0 ? "rst_n release" : "later of release and request", bound));
    if (!write)
      check_read(when, addr, value);

    // the access after it
    @(negedge reg_clk);
    if (write) begin
      next_addr = addr;
      raise_request(0, next_addr, 0);
    end else begin
      pick_request(1, next_addr, next_data);
      raise_request(1, next_addr, next_data);
    end
    await_ack(SWEEP_WAIT, value, acked);
    if (!acked) begin
      fail($sformatf("%s: no reg_ack for the access to %04h after it within %0d reg_clk cycles",
                     when, next_addr, SWEEP_WAIT));
      sweep_misses++;
      recover_port();
      if (!write)
        reg_write_word(next_addr, next_data);
      return;
    end
    taken = (reg_ack_rose_ns - request_ns) / 10.0;
    if (taken > sweep_next_worst)
      sweep_next_worst = taken;
    if (taken > 12.0)
      fail($sformatf("%s: the next access to %04h took %0.1f reg_clk cycles, bound 12", when, next_addr, taken));
    if (write)
      check_read({when, ", next access"}, next_addr, value);
    else begin
      @(negedge reg_clk);
      reg_read(next_addr, value);
      check_read({when, ", read back"}, next_addr, value);
    end
  endtask

  function automatic void sweep_begin(string name, real bound);
    sweep_name = name;
    sweep_bound = bound;
    sweep_worst = 0.0;
    sweep_next_worst = 0.0;
    sweep_count = 0;
    sweep_misses = 0;
    note(name);
  endfunction

  function automatic void sweep_end();
    note($sformatf("%s: %0d requests, worst reg_ack %0.1f reg_clk cycles (bound %0.0f), next access %0.1f (bound 12), %0d not acknowledged",
                   sweep_name, sweep_count, sweep_worst, sweep_bound, sweep_next_worst, sweep_misses));
  endfunction

  // put every weight the sweep wrote back to its reset value
  task automatic restore_registers();
    foreach (reg_shadow[addr]) begin
      reg_write_word(addr, addr == ADDR_VWEIGHT ? 32'd128 : 32'd512);
      if (addr < 16'h4000 && board != null)
        board.set_weight(int'(addr), 12'd512);
    end
    forget_registers();
  endtask

  // Reset the port for 4 to 6 cycles and raise a request k cycles after the
  // release, or hold one high through the reset from before it or from within it.
  task automatic sweep_port_reset(int k, bit held_before, bit held_during);
    logic [15:0] addr;
    logic [31:0] data;
    bit write;
    int length;
    string when;

    write = held_before || (!held_during && k % 2 == 0);
    pick_request(write, addr, data);
    @(negedge reg_clk);
    if (held_before) begin
      raise_request(write, addr, data);
      repeat (between(1, 3))
        @(negedge reg_clk);
    end

    // assert the port reset
    reg_reset_assert();
    length = between(4, 6);
    for (int c = 0; c < length; c++) begin
      @(negedge reg_clk);
      if (held_during && c == 1)
        raise_request(write, addr, data);
    end
    reg_rst_n = 1;
    reg_down = 0;
    port_release_ns = $realtime;

    // raise the request
    if (held_before)
      when = $sformatf("%s, %s held from before the reset", sweep_name, write ? "write" : "read");
    else if (held_during)
      when = $sformatf("%s, %s raised during the reset", sweep_name, write ? "write" : "read");
    else begin
      repeat (k)
        @(negedge reg_clk);
      raise_request(write, addr, data);
      when = $sformatf("%s, k=%0d", sweep_name, k);
    end
    finish_sweep_request(when, write, addr, data);
  endtask

  // reset the core alone and raise a request k cycles after the release
  task automatic sweep_core_reset(int k);
    logic [15:0] addr;
    logic [31:0] data;
    bit write;

    core_reset_assert();
    forget_traffic();
    cycles(between(16, 20));
    core_reset_release();
    core_release_ns = $realtime;
    epoch_now = epoch_now + 9'd1;
    reset_checkers(0);
    forget_registers();

    write = k % 2 == 0;
    pick_request(write, addr, data);
    @(negedge reg_clk);
    repeat (k)
      @(negedge reg_clk);
    raise_request(write, addr, data);
    finish_sweep_request($sformatf("%s, k=%0d", sweep_name, k), write, addr, data);
    wait_init();
  endtask

  // Run random traffic, start a random access, and assert both resets at
  // their minimum lengths while it is in flight.
  task automatic sweep_both_resets(int k);
    logic [15:0] addr;
    logic [31:0] data;
    bit write;

    traffic_burst(between(100, 200), 12);
    write = chance(50);
    pick_request(write, addr, data);
    @(negedge reg_clk);
    raise_request(write, addr, data);
    repeat (between(0, 11))
      @(negedge reg_clk);

    // assert both; the host side drops its request with the port
    reg_req = 0;
    core_reset_assert();
    reg_reset_assert();
    forget_traffic();
    fork
      begin
        cycles(16);
        core_reset_release();
        core_release_ns = $realtime;
      end
      begin
        repeat (4)
          @(negedge reg_clk);
        reg_rst_n = 1;
        reg_down = 0;
        port_release_ns = $realtime;
      end
    join
    epoch_now = 0;
    reset_checkers(1);
    board.epoch = 0;
    forget_registers();

    write = k % 2 == 0;
    pick_request(write, addr, data);
    repeat (k)
      @(negedge reg_clk);
    raise_request(write, addr, data);
    finish_sweep_request($sformatf("%s, k=%0d", sweep_name, k), write, addr, data);
    wait_init();
  endtask

  // Hold a partition access through a core reset, so that it starts as init
  // ends, and reset the port in a cycle of it. The core release is moved by
  // whole clk cycles against reg_clk, since the port reset reaches the engine
  // only at reg_clk edges.
  task automatic sweep_abort_in_flight(int shift);
    logic [15:0] addr;
    logic [31:0] data;
    bit write;

    core_reset_assert();
    forget_traffic();
    forget_registers();
    write = shift % 4 == 0;
    pick_request(write, addr, data);
    addr = 16'(below(QUEUES));
    @(negedge reg_clk);
    raise_request(write, addr, data);
    cycles(16);

    // release the core some clk cycles after a reg_clk edge, and reset the
    // port a fixed count of reg_clk cycles after that edge
    @(negedge reg_clk);
    fork
      begin
        repeat (shift)
          @(negedge clk);
        rst_n = 1;
        core_release_at = cycle;
        core_release_ns = $realtime;
        epoch_now = epoch_now + 9'd1;
        reset_checkers(0);
      end
      repeat (ABORT_EDGE)
        @(negedge reg_clk);
    join
    reg_reset_assert();
    repeat (4)
      @(negedge reg_clk);
    reg_rst_n = 1;
    reg_down = 0;
    port_release_ns = $realtime;
    finish_sweep_request($sformatf("%s, release moved %0d clk cycles", sweep_name, shift), write, addr, data);
    wait_init();
  endtask

  task automatic run_reg_reset();
    mode = MODE_OFF;
    sweep_begin("port reset, core idle", 15.0);
    for (int k = 0; k <= 6; k++)
      sweep_port_reset(k, 0, 0);
    sweep_port_reset(0, 1, 0);
    sweep_port_reset(0, 0, 1);
    sweep_end();
    restore_registers();

    sweep_begin("core reset alone", 42.0);
    for (int k = 0; k <= 6; k++)
      sweep_core_reset(k);
    check_epoch();
    sweep_end();

    sweep_begin("port reset in an access that starts after init", 15.0);
    foreach (ABORT_SHIFTS[i])
      sweep_abort_in_flight(ABORT_SHIFTS[i]);
    check_epoch();
    sweep_end();
    restore_registers();
    core_release_ns = -1.0e9;

    // the traffic outlasts the sweep, and the next case resets it
    start_traffic();
    sweep_begin("port reset in mid-traffic", 15.0);
    fork
      traffic_burst(2800, 12);
      begin
        @(negedge reg_clk);
        for (int k = 0; k <= 6; k++)
          sweep_port_reset(k, 0, 0);
        sweep_port_reset(0, 1, 0);
        sweep_port_reset(0, 0, 1);
        sweep_end();
      end
    join

    sweep_begin("both resets from a running state", 42.0);
    for (int k = 0; k <= 6; k++)
      sweep_both_resets(k);
    check_epoch();
    sweep_end();
    traffic_burst(200, 8);
    traffic_drain();
    traffic_final(4);
  endtask

  // Run: fairness

  // serve queues in classes with scarce decisions and compare each class's count with its share
  task automatic fairness_phase(string name, int queues[$], int classes[$], real shares[$], int bytes, int wanted);
    longint start;
    real total;
    real expected;
    int counts[$];
    string text;
    foreach (shares[i])
      counts.push_back(0);
    dma_auto = 1;
    dma_drain = 0;
    dma_empty_percent = 0;
    dma_fixed_bytes = bytes;
    dma_min_delay = 2;
    dma_max_delay = 6;
    ready_mode = READY_RANDOM;
    ready_percent = 12;
    foreach (queues[i]) begin
      ring(queues[i], 0, 0, i % 2);
      add_active(queues[i]);
    end
    lanes_wait();
    // let the first rounds settle before counting
    start = taken_count;
    while (taken_count - start < queues.size() * 2)
      @(posedge clk);
    keep_taken = 1;
    taken_words.delete();
    taken_times.delete();
    while (taken_words.size() < wanted)
      @(posedge clk);
    keep_taken = 0;
    foreach (taken_words[k])
      foreach (queues[i])
        if (taken_words[k][21:8] == queues[i][13:0])
          counts[classes[i]]++;
    total = 0;
    foreach (shares[i])
      total += shares[i];
    text = "";
    foreach (shares[c]) begin
      expected = wanted * shares[c] / total;
      text = {text, $sformatf(" %0d/%0.1f", counts[c], expected)};
      if (counts[c] > expected * 1.25 + 3 || counts[c] < expected * 0.75 - 3)
        fail($sformatf("%s: class %0d got %0d of %0d decisions, its share is %0.1f",
                       name, c, counts[c], wanted, expected));
    end
    note($sformatf("%s: served/share%s", name, text));
    foreach (queues[i])
      ring(queues[i], 0, 1, i % 2);
    lanes_wait();
    dma_fixed_bytes = -1;
    traffic_drain(8000, 60);
    dma_drain = 0;
  endtask

  task automatic run_fairness();
    int queues[$];
    int classes[$];
    real shares[$];
    int node;
    int part;
    start_traffic();
    clear_active();

    // queues of four weights in one group
    node = below(NODES);
    for (int i = 0; i < 4; i++) begin
      queues.push_back(node * 64 + 8 + i);
      classes.push_back(i);
      reg_write_word(16'(node * 64 + 8 + i), 128 << i);
      board.set_weight(node * 64 + 8 + i, 12'(128 << i));
    end
    shares = '{8.0, 4.0, 2.0, 1.0};
    fairness_phase("queues in one group", queues, classes, shares, 1024, 150);

    // nodes of four weights in one partition, charged only at the node level
    part = below(PARTS);
    queues.delete();
    classes.delete();
    for (int i = 0; i < 8; i++) begin
      int queue;
      node = part * 64 + 4 * i + 1;
      queue = node * 64 + below(64);
      queues.push_back(queue);
      classes.push_back(i % 4);
      reg_write_word(16'(queue), 0);
      board.set_weight(queue, 0);
      reg_write_word(16'h8000 + 16'(queue >> 3), 0);
      reg_write_word(16'h9000 + 16'(node), 1024 * (i % 4 + 1) - (i % 4 == 3));
    end
    for (int b = 0; b < 4; b++)
      reg_write_word(16'h9300 + 16'(part * 8 + b), 0);
    shares = '{12.0, 6.0, 4.0, 3.0};
    fairness_phase("nodes in one partition", queues, classes, shares, 65535, 160);

    // partitions of four weights, charged only at the partition level
    queues.delete();
    classes.delete();
    for (int p = 0; p < 4; p++) begin
      reg_write_word(ADDR_PART_WEIGHT + 16'(p), 1024 * (p + 1) - (p == 3));
      for (int i = 0; i < 2; i++) begin
        int queue;
        queue = p * 4096 + (2 * i + 1) * 64 * 5 % 4096 + below(64);
        queues.push_back(queue);
        classes.push_back(p);
        reg_write_word(16'(queue), 0);
        board.set_weight(queue, 0);
        reg_write_word(16'h8000 + 16'(queue >> 3), 0);
        reg_write_word(16'h9000 + 16'(queue >> 6), 0);
        reg_write_word(16'h9300 + 16'(queue >> 9), 0);
      end
    end
    shares = '{12.0, 6.0, 4.0, 3.0};
    fairness_phase("partitions", queues, classes, shares, 65535, 160);
  endtask

  // Run: review findings

  longint bell_taken_at[QUEUES];

  // wait for a decision of one queue after a cycle, with a limit
  task automatic wait_served(int queue, longint after, int limit, string what);
    longint start;
    bit seen;
    start = cycle;
    seen = 0;
    while (!seen && cycle - start < limit) begin
      @(posedge clk);
      if (last_taken_at == cycle - 1 && last_word[21:8] == queue[13:0] && last_taken_at >= after)
        seen = 1;
    end
    if (!seen)
      fail($sformatf("%s: queue %04h not served within %0d cycles", what, queue, limit));
  endtask

  task automatic review_r1();
    int queue;
    longint start;
    note("R1: one backlogged queue, one decision per completion");
    start_traffic();
    queue = below(QUEUES);
    dma_auto = 1;
    dma_drain = 0;
    dma_empty_percent = 0;
    dma_min_delay = 2;
    dma_max_delay = 30;
    ready_mode = READY_HIGH;
    ring(queue);
    add_active(queue);
    start = taken_count;
    while (taken_count - start < 20 && cycle < 400000)
      @(posedge clk);
    ring(queue, 0, 1);
    traffic_drain();
    if (cpl_sent != taken_count)
      fail($sformatf("R1: %0d decisions for %0d completions", taken_count, cpl_sent));
  endtask

  // R2: a doorbell against an empty completion, one case at a time
  task automatic review_r2_case(int node, int offset, bit sibling);
    int queue;
    int target;
    longint start;
    longint due;
    queue = node * 64 + below(32) * 2;
    target = sibling ? queue + 1 : queue;
    add_active(queue);
    add_active(target);
    dma_auto = 0;
    ready_mode = READY_HIGH;
    start = taken_count;
    ring(queue);
    while (taken_count == start)
      @(posedge clk);
    ready_mode = READY_LOW;
    due = cycle + 24;
    send_completion(completion_word(last_word, between(0, 4000), 1), due);
    while (cycle < due + offset - 1)
      @(posedge clk);
    ring(target);
    lanes_wait();
    dma_auto = 1;
    dma_drain = 1;
    ready_mode = READY_HIGH;
    wait_served(target, due + offset - 1, 200, $sformatf("R2 offset %0d%s", offset, sibling ? " sibling" : ""));
    traffic_drain(2000, 30);
    dma_drain = 0;
  endtask

  // R2 with a burst: every offset at once, each on its own node of one partition
  task automatic review_r2_burst(bit sibling);
    int queues[41];
    int targets[41];
    logic [63:0] decisions[41];
    longint start;
    longint due;
    int part;
    part = below(PARTS);
    dma_auto = 0;
    ready_mode = READY_HIGH;
    for (int i = 0; i < 41; i++) begin
      queues[i] = part * 4096 + (i + 8) * 64 + below(32) * 2;
      targets[i] = sibling ? queues[i] + 1 : queues[i];
      add_active(queues[i]);
      add_active(targets[i]);
      ring(queues[i], 0, 0, i % 2);
    end
    keep_taken = 1;
    taken_words.delete();
    taken_times.delete();
    start = cycle;
    while (taken_words.size() < 41 && cycle - start < 2000)
      @(posedge clk);
    keep_taken = 0;
    ready_mode = READY_LOW;
    foreach (decisions[i])
      decisions[i] = '0;
    foreach (taken_words[k])
      for (int i = 0; i < 41; i++)
        if (taken_words[k][21:8] == queues[i][13:0])
          decisions[i] = taken_words[k];
    for (int i = 0; i < 41; i++)
      if (decisions[i] == 0) begin
        fail($sformatf("R2 burst: queue %04h not served after its first doorbell", queues[i]));
        return;
      end
    // completions three cycles apart, doorbells at offsets -20 to +20 from them
    due = cycle + 30;
    for (int i = 0; i < 41; i++)
      send_completion(completion_word(decisions[i], between(0, 4000), 1), due + 3 * i);
    for (int i = 0; i < 41; i++) begin
      while (cycle < due + 3 * i + (i - 20) - 1)
        @(posedge clk);
      ring(targets[i], 0, 0, i % 2);
      bell_taken_at[targets[i]] = cycle;
    end
    lanes_wait();
    keep_taken = 1;
    taken_words.delete();
    taken_times.delete();
    dma_auto = 1;
    dma_drain = 1;
    ready_mode = READY_HIGH;
    traffic_drain(4000, 60);
    keep_taken = 0;
    for (int i = 0; i < 41; i++) begin
      bit served;
      served = 0;
      foreach (taken_words[k])
        if (taken_words[k][21:8] == targets[i][13:0] && taken_times[k] > bell_taken_at[targets[i]])
          served = 1;
      if (!served)
        fail($sformatf("R2 burst, offset %0d%s: queue %04h not served after its doorbell",
                       i - 20, sibling ? " sibling" : "", targets[i]));
    end
    dma_drain = 0;
  endtask

  task automatic review_r2();
    note("R2: doorbells against empty completions");
    start_traffic();
    for (int offset = -20; offset <= 20; offset += 5) begin
      review_r2_case(192 + below(64), offset, 0);
      review_r2_case(192 + below(64), offset + 1, 1);
    end
    note("R2 with bursts in the completion path");
    review_r2_burst(0);
    review_r2_burst(1);
  endtask

  task automatic review_r3();
    logic [63:0] word;
    int queue;
    longint sent_at;
    longint count;
    note("R3: V raised after a large first completion");
    step_fresh();
    start_steps();
    queue = below(QUEUES);
    step_write(16'(queue), 4095);
    step_ring(queue);
    step_decide(word);
    count = taken_count;
    step_complete(word, 65535, 0, 0);
    sent_at = cycle;
    ready_mode = READY_HIGH;
    while (taken_count == count && cycle - sent_at < 64)
      @(posedge clk);
    ready_mode = READY_LOW;
    if (last_word[21:8] != queue[13:0] || last_taken_at < sent_at)
      fail("R3: no second decision within 64 cycles of the first completion");
    else
      note($sformatf("R3: second decision %0d cycles after the completion", last_taken_at - sent_at));
    step_read(ADDR_VTIME);
    step_complete(last_word, 0, 1);
  endtask

  task automatic review_r4();
    int busy;
    int queue;
    logic [31:0] value;
    logic [15:0] start_v;
    longint rang_at;
    note("R4: largest charges, V laps an idle queue");
    start_traffic();
    busy = below(64) * 64 + below(64);
    queue = 4096 + below(64) * 64 + below(64);
    reg_write_word(16'(busy), 4095);
    reg_write_word(16'(queue), 4095);
    board.set_weight(busy, 4095);
    board.set_weight(queue, 4095);
    add_active(busy);
    add_active(queue);
    dma_auto = 1;
    dma_drain = 0;
    dma_empty_percent = 0;
    dma_fixed_bytes = 65535;
    dma_min_delay = 1;
    dma_max_delay = 2;
    ready_mode = READY_HIGH;
    ring(queue);
    wait_served(queue, cycle, 200, "R4 first service");
    ring(queue, 0, 1);
    ring(busy);

    // move V more than half a lap past the idle queue, whose tag then reads far ahead of V
    reg_read(ADDR_VTIME, value);
    start_v = value[15:0];
    do begin
      cycles(400);
      reg_read(ADDR_VTIME, value);
    end while (16'(value[15:0] - start_v) < 16'h8100);
    note($sformatf("R4: V moved from %04h to %04h with the queue idle", start_v, value[15:0]));
    rang_at = cycle;
    ring(queue);
    wait_served(queue, rang_at, 200, "R4 after V lapped the queue");
    ring(queue, 0, 1);
    ring(busy, 0, 1);
    dma_fixed_bytes = -1;
    traffic_drain();
    dma_drain = 0;
  endtask

  task automatic review_r7();
    int queues0[$];
    int queues1[$];
    note("R7: both lanes against a full partition queue");
    start_traffic();
    dma_auto = 0;
    ready_mode = READY_LOW;
    for (int i = 0; i < 24; i++) begin
      queues0.push_back(0 * 4096 + i * 64 + below(64));
      queues1.push_back(1 * 4096 + i * 64 + below(64));
    end
    // lane 0 at partition 0 while lane 1 at partition 1, then both at partition 0
    foreach (queues0[i]) begin
      ring(queues0[i], 0, 0, 0);
      add_active(queues0[i]);
      if (i < 12) begin
        ring(queues1[i], 0, 0, 1);
        add_active(queues1[i]);
      end else begin
        ring(queues0[i] + 4096 * 2, 0, 0, 1);
        add_active(queues0[i] + 4096 * 2);
      end
    end
    lanes_wait();
    dma_auto = 1;
    dma_drain = 1;
    ready_mode = READY_HIGH;
    keep_taken = 1;
    taken_words.delete();
    traffic_drain();
    keep_taken = 0;
    foreach (active_queues[i]) begin
      int served;
      served = 0;
      foreach (taken_words[k])
        if (taken_words[k][21:8] == active_queues[i][13:0])
          served++;
      if (served != 1)
        fail($sformatf("R7: queue %04h served %0d times after one doorbell", active_queues[i], served));
    end
    dma_drain = 0;
  endtask

  task automatic review_r8();
    logic [63:0] word;
    int pacer;
    int node;
    note("R8: only group 5 of a node backlogged, V ahead of the idle groups");
    step_fresh();
    start_steps();
    pacer = 3 * 4096 + below(4096);
    node = below(192);
    step_ring(pacer);
    for (int i = 0; i < 4; i++) begin
      step_decide(word);
      step_complete(word, 65535, 0);
    end
    for (int i = 0; i < 3; i++)
      step_ring(node * 64 + 5 * 8 + 2 * i);
    for (int i = 0; i < 6; i++) begin
      step_decide(word);
      step_complete(word, between(100, 3000), word[21:14] == node[7:0] && chance(50));
    end
    step_read(16'h9200 + 16'(node));
    step_ring(pacer, 0, 1);
    step_decide(word);
    step_complete(word, 100, 1);
  endtask

  task automatic review_r9();
    logic [63:0] word;
    logic [39:0] good;
    int queue;
    note("R9: stray completions are dropped and counted");
    step_fresh();
    start_steps();
    queue = below(QUEUES);
    step_ring(queue);
    step_decide(word);
    good = completion_word(word, 3000, 1);
    send_stray({good[39:8], good[7:0] + 8'd1});
    send_stray({good[39:31], good[30:25] + 6'd1, good[24:0]});
    send_stray({good[39:31] + 9'd1, good[30:0]});
    send_stray({good[39:31] - 9'd1, good[30:0]});
    cycles(40);
    step_read(ADDR_DROPS);
    step_read(16'h4000 + 16'(queue));
    step_read(ADDR_VTIME);
    step_read(16'h9200 + 16'(queue >> 6));
    step_complete(word, 3000, 0);
    step_decide(word);
    step_complete(word, 100, 1);
    step_read(ADDR_DROPS);
    step_read(16'h4000 + 16'(queue));
    // a completion from before a reset
    step_ring(queue);
    step_decide(word);
    good = completion_word(word, 100, 1);
    step_fresh();
    step_ring(queue);
    step_decide(word);
    send_stray(good);
    cycles(40);
    step_read(ADDR_DROPS);
    step_complete(word, 100, 1);
    step_read(16'h4000 + 16'(queue));
  endtask

  // read registers of one partition while completions fill its pipeline
  bit burst_running = 0;

  task automatic burst_registers(int part);
    logic [31:0] value;
    int queue;
    while (burst_running) begin
      queue = part * 4096 + below(4096);
      reg_read(16'(queue), value);
      if (value[30:0] != {19'd0, board.weight[queue]})
        fail($sformatf("QUEUE_WEIGHT[%04h] reads %h during a completion burst, weight %03h",
                       queue, value, board.weight[queue]));
      reg_read(16'h9000 + 16'(part * 64 + below(64)), value);
      if (value != 32'd2048)
        fail($sformatf("NODE_WEIGHT reads %h during a completion burst", value));
    end
  endtask

  task automatic review_r10(int part);
    int queues[$];
    longint start;
    longint last;
    note($sformatf("R10: a burst of 64 completions into partition %0d", part));
    start_traffic();
    dma_auto = 0;
    ready_mode = READY_LOW;
    for (int n = 0; n < 64; n++) begin
      queues.push_back(part * 4096 + n * 64 + (n % 2) * 8 + below(8));
      ring(queues[n], 0, 0, n % 2);
      add_active(queues[n]);
    end
    lanes_wait();
    dma_auto = 0;
    ready_mode = READY_HIGH;
    keep_taken = 1;
    taken_words.delete();
    taken_times.delete();
    start = cycle;
    while (taken_words.size() < 64 && cycle - start < 2000)
      @(posedge clk);
    ready_mode = READY_LOW;
    cycles(30);
    burst_running = 1;
    fork
      burst_registers(part);
      begin
        start = cycle + 1;
        foreach (taken_words[k])
          send_completion(completion_word(taken_words[k], 1000, 0), start + k);
        taken_words.delete();
        taken_times.delete();
        ready_mode = READY_HIGH;
        while (taken_words.size() < 64 && cycle - start < 400)
          @(posedge clk);
        last = taken_words.size() == 64 ? taken_times[63] : cycle;
        note($sformatf("R10: 64 completions from cycle %0d, the 64th next decision at +%0d", start, last - start));
        if (part == 3)
          $display("FIGURE burst64_next_decisions_cycles %0d", last - start);
        if (taken_words.size() < 64 || last - start > 96 + 18 + 24)
          fail($sformatf("R10: %0d of 64 nodes decided again by %0d cycles after the burst started",
                         taken_words.size(), last - start));
        keep_taken = 0;
        foreach (taken_words[k])
          send_completion(completion_word(taken_words[k], 0, 1), cycle + 2 + k);
        dma_auto = 1;
        dma_drain = 1;
        traffic_drain(4000);
        dma_drain = 0;
        burst_running = 0;
      end
    join
  endtask

  task automatic run_review();
    string only;
    only = "";
    void'($value$plusargs("only=%s", only));
    if (only == "" || only == "r1")
      review_r1();
    if (only == "" || only == "r2")
      review_r2();
    if (only == "" || only == "r3")
      review_r3();
    if (only == "" || only == "r4") begin
      step_fresh();
      review_r4();
    end
    note("R5: the sustained rate is the workload run's figure");
    if (only == "" || only == "r7") begin
      step_fresh();
      review_r7();
    end
    if (only == "" || only == "r8")
      review_r8();
    if (only == "" || only == "r9")
      review_r9();
    if (only == "" || only == "r10") begin
      step_fresh();
      for (int part = 0; part < PARTS; part++)
        review_r10((part + 3) % PARTS);
    end
  endtask

  // Run: corner cases of the second review

  task automatic step_take_many(int count);
    longint start;
    for (int i = 0; i < count; i++) begin
      start = taken_count;
      ready_mode = READY_ONE;
      ready_shot = 1;
      while (taken_count == start && ready_shot)
        @(posedge clk);
      if (taken_count == start)
        break;
    end
    ready_shot = 0;
    ready_mode = READY_LOW;
  endtask

  task automatic corner_raise_hang();
    logic [63:0] word;
    int branch;
    note("corner 1: a branch ahead of its nodes, V raised past it");
    step_fresh();
    start_steps();
    branch = below(BRANCHES);
    step_write(16'h9300 + 16'(branch), 4095);
    for (int i = 0; i < 2; i++) begin
      int queue;
      queue = branch * 512 + i * 64 * 3 + below(64);
      step_write(16'(queue), 1);
      step_write(16'h8000 + 16'(queue >> 3), 1);
      step_write(16'h9000 + 16'(queue >> 6), 1);
      step_ring(queue);
    end
    for (int i = 0; i < 12; i++) begin
      step_decide(word);
      step_complete(word, 65535, 0);
      if (i % 4 == 3)
        step_read(16'h9320 + 16'(branch));
    end

    // check V after the raises past the branch
    step_read(ADDR_VTIME);
  endtask

  task automatic corner_clamp();
    int heavy;
    int queues[$];
    logic [31:0] vtime;
    logic [31:0] tags;
    logic [15:0] lag;
    note("corner 2: one node of higher weight among equals, its lag held by the clamp");
    step_fresh();
    start_traffic();
    heavy = below(NODES);
    reg_write_word(16'h9000 + 16'(heavy), 16);
    reg_write_word(ADDR_VWEIGHT, 4095);
    for (int n = 0; n < 12; n++) begin
      int queue;
      queue = n == 0 ? heavy * 64 + below(64) : ((heavy + 17 * n) % NODES) * 64 + below(64);
      queues.push_back(queue);
      ring(queue);
      add_active(queue);
    end
    dma_auto = 1;
    dma_drain = 0;
    dma_empty_percent = 0;
    dma_fixed_bytes = 65535;
    dma_min_delay = 2;
    dma_max_delay = 8;
    ready_mode = READY_HIGH;
    for (int i = 0; i < 6; i++) begin
      cycles(300);
      reg_read(16'h9100 + 16'(heavy), tags);
      reg_read(ADDR_VTIME, vtime);
      lag = vtime[15:0] - tags[15:0];
      if (lag[15] ? lag < 16'hff00 : lag >= 16'(2 * LAG_BOUND - CHARGE_CAP))
        fail($sformatf("corner 2: node %02h start tag %04h lags V=%04h by %0d", heavy, tags[15:0], vtime[15:0], lag));
      if (i % 3 == 2)
        note($sformatf("corner 2: V=%04h, heavy node S=%04h", vtime[15:0], tags[15:0]));
    end
    foreach (queues[i])
      ring(queues[i], 0, 1);
    dma_fixed_bytes = -1;
    traffic_drain();
    dma_drain = 0;
    reg_write_word(ADDR_VWEIGHT, 128);
  endtask

  task automatic corner_latency();
    logic [63:0] word;
    int queue;
    longint sent_at;
    longint worst;
    note("corner 3: completion to decision within 18 cycles with one queue");
    step_fresh();
    start_steps();
    queue = below(QUEUES);
    step_ring(queue);
    step_decide(word);
    worst = 0;
    for (int i = 0; i < 10; i++) begin
      longint count;
      send_completion(completion_word(word, i % 2 ? 65535 : between(0, 2000), 0), cycle + 1);
      sent_at = cycle + 1;
      count = taken_count;
      ready_mode = READY_HIGH;
      while (taken_count == count && cycle - sent_at < 100)
        @(posedge clk);
      ready_mode = READY_LOW;
      if (taken_count == count) begin
        fail("corner 3: no decision after the completion");
        break;
      end
      word = last_word;
      if (last_taken_at - sent_at > worst)
        worst = last_taken_at - sent_at;
      cycles(4);
    end
    note($sformatf("corner 3: longest completion to decision %0d cycles", worst));
    if (worst > 18)
      fail($sformatf("corner 3: completion to decision took %0d cycles, more than 18", worst));
    step_read(ADDR_VTIME);
    step_complete(word, 0, 1);
  endtask

  task automatic corner_stale_winner();
    logic [63:0] word;
    int node;
    int group;
    note("corner 4: ready nodes follow V and doorbells");
    step_fresh();
    start_steps();
    clear_active();
    quiet_nodes.delete();
    for (int k = 0; k < 10; k++) begin
      node = 64 + k * 6 + below(6);
      quiet_nodes.push_back(node);
      group = node * 8 + below(8);
      for (int q = 0; q < 3; q++) begin
        add_active(group * 8 + 2 * q + below(2));
        if (q != 0)
          step_write(16'(active_queues[$]), between(256, 4095));
      end
    end
    step_write(ADDR_VWEIGHT, 4095);
    foreach (active_queues[i])
      if (i % 3 != 2)
        step_ring(active_queues[i], 0, 0, 20);
    quiescent_steps(8);
    step_sync();
    // ring the queues held back, some of them under ready nodes, until both kinds of change were seen
    for (int round = 0; round < 8 && (hyps[0].wake_changes == 0 || hyps[0].bell_changes == 0); round++) begin
      foreach (active_queues[i])
        if (i % 3 == 2 && !hyps[0].q_flag[active_queues[i]])
          step_ring(active_queues[i], 0, 0, 20);
      quiescent_steps(6);
      foreach (active_queues[i])
        if (i % 3 == 2 && chance(50))
          step_ring(active_queues[i], 0, 1, 20);
      step_sync();
    end
    note($sformatf("corner 4: %0d winners changed as V passed a wake time, %0d by doorbells",
                   hyps[0].wake_changes, hyps[0].bell_changes));
    if (hyps[0].wake_changes == 0 || hyps[0].bell_changes == 0)
      fail("corner 4: the run did not move a ready node's winner both ways");
  endtask

  task automatic corner_epoch();
    logic [63:0] word;
    logic [39:0] old_word;
    int queue;
    note("corner 5: an old completion after two core resets");
    step_fresh();
    start_steps();
    queue = below(QUEUES);
    step_ring(queue);
    step_decide(word);
    old_word = completion_word(word, 500, 1);
    core_reset(16);
    core_reset(16);
    step_ring(queue);
    step_decide(word);
    send_stray(old_word);
    cycles(40);
    step_read(ADDR_DROPS);
    step_read(16'h9200 + 16'(queue >> 6));
    step_complete(word, 500, 0);
    step_decide(word);
    step_complete(word, 500, 1);
    step_read(ADDR_STATUS);
  endtask

  task automatic corner_debt();
    logic [63:0] word;
    int part;
    int queues[$];
    note("corner 6: a partition keeps its debt over an idle time");
    step_fresh();
    start_steps();
    part = below(PARTS);
    step_write(ADDR_PART_WEIGHT + 16'(part), 4095);
    for (int n = 0; n < 64; n++) begin
      queues.push_back(part * 4096 + n * 64 + below(64));
      ring(queues[n], 0, 0, n % 2);
    end
    lanes_wait();
    cycles(200);
    step_take_many(64);
    cycles(40);
    for (int n = 0; n < 64; n++)
      if (hyps[0].n_out[part * 64 + n]) begin
        logic [63:0] decision;
        decision[7:0] = 8'(part * 64 + n);
        decision[13:8] = hyps[0].n_out_queue[part * 64 + n];
        decision[62:54] = epoch_now;
        send_completion(completion_word(decision, 65535, 1), cycle + 1 + n);
      end
    cycles(200);
    step_read(ADDR_PART_TAGS + 16'(part));
    step_read(ADDR_VTIME);
    step_ring(queues[below(64)]);
    step_read(ADDR_PART_TAGS + 16'(part));
    step_decide(word);
    step_read(ADDR_VTIME);
    step_complete(word, 0, 1);
  endtask

  // land V one or two below the wake time of a ready node whose winner is eligible
  task automatic corner_wake_landing();
    logic [63:0] word;
    int node;
    int early;
    int late;
    int wake;
    int landing;
    int first;
    int queue_early;
    int queue_late;
    note("corner 7: a ready node with V just below its wake time is offered");
    step_fresh();
    start_steps();
    for (int part = 0; part < PARTS; part++) begin
      node = part * 64 + below(64);
      early = below(4);
      late = 4 + below(2) + 2 * (part % 2);
      // put the wake time at 2 or 3 modulo 4 from where V stands, so that a lost low bit shows
      wake = (int'(hyps[0].vtime[27:12]) + 4 * between(5, 40)) / 4 * 4 + 2 + below(2) - int'(hyps[0].vtime[27:12]);
      landing = wake - 1 - below(2);
      first = between(1, landing - 2);
      queue_early = node * 64 + early * 8 + below(8);
      queue_late = node * 64 + late * 8 + below(8);

      // charge whole tags at the group level alone, so that group start tags set the path times
      step_write(16'h8000 + 16'(queue_early >> 3), 4095);
      step_write(16'h8000 + 16'(queue_late >> 3), 4095);
      step_ring(queue_early);
      step_ring(queue_late);

      // end the early group at the landing point and the late one at the wake time
      step_decide(word);
      step_complete(word, first + 1, 0);
      step_decide(word);
      step_complete(word, wake + 1, 0);
      step_decide(word);
      step_complete(word, landing - first + 1, 0);
      step_decide(word);
      step_complete(word, 0, 0);
      step_read(ADDR_VTIME);
      step_read(16'h8800 + 16'(queue_late >> 3));
      step_read(16'h9200 + 16'(node));

      // offer the early group again while the late group still waits
      step_decide(word);
      step_ring(queue_late, 0, 1);
      step_complete(word, 0, 1);
      step_take_none();
    end
  endtask

  // hold one completion while V runs more than L past its queue
  task automatic corner_late_clamp();
    logic [63:0] held;
    logic [31:0] value;
    logic [15:0] start_v;
    logic [15:0] floor;
    longint count;
    longint since;
    int late;
    int busy;
    int rounds;
    note("corner 8: a completion that finds its queue more than L behind V clamps every level to V - L");
    step_fresh();
    start_traffic();
    dma_auto = 0;
    late = below(4096);
    busy = 4096 + below(4096);
    reg_write_word(16'(busy), 4095);
    board.set_weight(busy, 4095);

    // take the late queue's decision and keep its completion back
    count = taken_count;
    since = cycle;
    ring(late);
    ready_mode = READY_HIGH;
    while (taken_count == count && cycle - since < 400)
      @(posedge clk);
    ready_mode = READY_LOW;
    held = last_word;
    if (taken_count == count || held[21:8] != late[13:0]) begin
      fail($sformatf("corner 8: queue %04h not decided after its doorbell", late));
      return;
    end
    reg_read(ADDR_VTIME, value);
    start_v = value[15:0];

    // move V with the largest charges of another queue, V raised to it after each one
    dma_auto = 1;
    dma_drain = 0;
    dma_empty_percent = 0;
    dma_fixed_bytes = 65535;
    dma_min_delay = 1;
    dma_max_delay = 2;
    ready_mode = READY_HIGH;
    ring(busy);
    rounds = 0;
    do begin
      cycles(200);
      reg_read(ADDR_VTIME, value);
      rounds++;
    end while (16'(value[15:0] - start_v) < 16'h4800 && rounds < 40);
    ring(busy, 0, 1);
    cycles(200);
    dma_auto = 0;
    dma_fixed_bytes = -1;
    ready_mode = READY_LOW;

    // complete with no bytes, which leaves V as read
    reg_read(ADDR_VTIME, value);
    floor = value[15:0] - 16'(LAG_BOUND);
    note($sformatf("corner 8: V moved from %04h to %04h with queue %04h outstanding", start_v, value[15:0], late));
    if (16'(value[15:0] - start_v) < 16'h4800 || 16'(value[15:0] - start_v) >= 16'h7000)
      fail($sformatf("corner 8: V moved by %0d, outside the range the case needs", 16'(value[15:0] - start_v)));
    send_completion(completion_word(held, 0, 1), cycle + 1);
    cycles(40);
    expect_reg(16'h4000 + 16'(late), {floor, floor});
    expect_reg(16'h8800 + 16'(late >> 3), {floor, floor});
    expect_reg(16'h9100 + 16'(late >> 6), {floor, floor});
    expect_reg(16'h9320 + 16'(late >> 9), {floor, floor});
    expect_reg(ADDR_PART_TAGS + 16'(late >> 12), {floor, floor});
  endtask

  // move V by about 16 tags with one pacer's completion
  task automatic wake_push(logic [63:0] pacer);
    step_write(ADDR_VWEIGHT, 4095);
    step_complete(pacer, 65535, 1, 20);
    step_write(ADDR_VWEIGHT, 0);
  endtask

  // Each tested node holds two queues of one group in partition 0. The first queue is charged past
  // V, and the second restarts later, so that it has the larger start tag and the smaller finish
  // tag. One pacer's completion then moves V past both start tags while the nodes are ready.
  // Blockers of partition 0 fill its six candidate slots first, because a node that the partition
  // offers in the cycle after V moves keeps its old winner. Seven are needed, so that the slots are
  // still full in the model that lets the root issue two decisions ahead.
  task automatic wake_round(int tested[$], int blockers[$]);
    logic [63:0] word;
    logic [63:0] pacers[2];
    logic [63:0] held[int];
    int first_queue[int];
    int second_queue[int];
    int group;
    int index;
    int lead;
    int node;
    int steps;
    int changes;
    logic [15:0] start_v;

    step_fresh();
    start_steps();

    // hold V still with VWEIGHT at 0, so that only the pacers' completions move it
    step_write(ADDR_VWEIGHT, 0);

    // take a pacer decision in partitions 1 and 2
    for (int i = 0; i < 2; i++) begin
      step_ring((i + 1) * 4096 + below(4096), 0, 0, 20);
      step_decide(pacers[i]);
    end

    // ring the first queue of every tested node
    foreach (tested[i]) begin
      group = tested[i] * 8 + below(8);
      index = below(8);
      first_queue[tested[i]] = group * 8 + index;
      second_queue[tested[i]] = group * 8 + (index + 1 + below(7)) % 8;
      ring(first_queue[tested[i]], 0, 0, i % 2);
    end
    lanes_wait();
    cycles(4 * tested.size());
    start_v = hyps[0].vtime[27:12];

    // move V, then ring the second queues
    wake_push(pacers[0]);
    lead = int'(16'(hyps[0].vtime[27:12] - start_v));
    foreach (tested[i])
      ring(second_queue[tested[i]], 0, 0, i % 2);
    lanes_wait();
    cycles(4 * tested.size());

    // charge each first queue 4 tags past V and keep the second queue's decision outstanding
    steps = 0;
    while (held.size() < tested.size() && steps < 2 * tested.size() + 8) begin
      step_decide(word, 24);
      steps++;
      if (word == '0)
        break;
      node = int'(word[7:0]);
      if (first_queue.exists(node) && int'(word[21:8]) == first_queue[node])
        step_complete(word, 8 * (lead + 4), 0, 20);
      else if (second_queue.exists(node) && int'(word[21:8]) == second_queue[node])
        held[node] = word;
    end
    if (held.size() < tested.size()) begin
      fail($sformatf("corner 9: %0d of %0d second queues decided", held.size(), tested.size()));
      return;
    end

    // hold a decision of partition 3 at the port and fill partition 0's candidate queue
    step_ring(3 * 4096 + below(4096), 0, 0, 20);
    foreach (blockers[i])
      ring(blockers[i] * 64 + below(64), 0, 0, i % 2);
    lanes_wait();
    cycles(40);

    // charge each second queue 8 tags
    foreach (tested[i])
      send_completion(completion_word(held[tested[i]], 64, 0), cycle + 1 + i);
    cycles(5 * tested.size());

    // move V past both start tags and take every decision
    changes = hyps[0].wake_changes;
    wake_push(pacers[1]);

    // let the partition search every woken node again, three cycles a node
    cycles(4 * tested.size());
    step_sync();
    note($sformatf("corner 9: %0d nodes ready, V moved from %04h to %04h", tested.size(),
                   16'(start_v + 16'(lead)), hyps[0].vtime[27:12]));
    if (hyps[0].wake_changes - changes != tested.size())
      fail($sformatf("corner 9: %0d winners changed at the wake time, expected %0d",
                     hyps[0].wake_changes - changes, tested.size()));
    for (int i = 0; i <= tested.size() + blockers.size(); i++)
      step_decide(word, 24);
    step_take_none();
  endtask

  // test every node but seven blockers, then those seven
  task automatic corner_wake_sweep();
    int tested[$];
    int blockers[$];
    int first;
    note("corner 9: every node of partition 0 follows V past its wake time");
    first = below(64);
    for (int node = 0; node < 64; node++)
      if (((node - first) & 63) < 7)
        blockers.push_back(node);
      else
        tested.push_back(node);
    wake_round(tested, blockers);
    tested = blockers;
    blockers.delete();
    for (int i = 7; i < 14; i++)
      blockers.push_back((first + i) % 64);
    wake_round(tested, blockers);
  endtask

  // One node of partition 2 waits with its queue 8 tags ahead of V while 40 eligible nodes of the
  // same partition hold every candidate slot. A pacer's completion then moves V 16 tags, past the
  // waiting queue, while the DMA takes a decision every second cycle. The woken node wins on the
  // lower branch index, so each node offered before its search ends passes it.
  task automatic corner_search_window();
    logic [63:0] pacer;
    logic [63:0] word;
    int waiting;
    int fillers;
    int passes;
    note("corner 10: nodes of a partition pass a woken node until its search ends");
    step_fresh();
    start_steps();
    step_write(ADDR_VWEIGHT, 0);
    step_ring(below(4096), 0, 0, 20);
    step_decide(pacer);

    // take the waiting node's decision, fill the slots, then charge it 8 tags past V
    waiting = 128 + below(8);
    step_ring(waiting * 64 + below(64), 0, 0, 20);
    step_decide(word);
    fillers = 40;
    for (int node = 136; node < 136 + fillers; node++)
      ring(node * 64 + below(64), 0, 0, node % 2);
    lanes_wait();
    cycles(40);
    step_complete(word, 64, 0, 40);

    // move V while the partition drains
    step_write(ADDR_VWEIGHT, 4095);
    passes = hyps[0].window_passes;
    send_completion(completion_word(pacer, 65535, 1), cycle + 1);
    step_take_many(fillers + 1);
    step_write(ADDR_VWEIGHT, 128);
    step_sync();
    passes = hyps[0].window_passes - passes;
    note($sformatf("corner 10: %0d offers passed node %02h while its search was pending", passes, waiting));
    if (passes == 0)
      fail("corner 10: no offer passed the woken node, so its search window was not reached");
    step_take_none();
  endtask

  // ring a stop on lane 0 and a set on lane 1 for one queue, taken in one cycle, and let both land
  task automatic race_bells(int queue);
    longint pairs;
    pairs = bell_pairs;
    ring(queue, 0, 1, 0);
    ring(queue, 0, 0, 1);
    lanes_wait();
    if (bell_pairs == pairs)
      fail($sformatf("corner 11: the stop and the set for queue %04h were not taken in one cycle", queue));
    cycles(40);
  endtask

  task automatic expect_race_word(logic [63:0] word, logic [15:0] start, logic [15:0] finish, string what);
    if (word[37:22] != start || word[53:38] != finish)
      fail($sformatf("corner 11: %s for queue %04h has S=%04h F=%04h, expected S=%04h F=%04h",
                     what, word[21:8], word[37:22], word[53:38], start, finish));
  endtask

  // A stop and a set doorbell for one queue of partition 0, taken in one cycle while its node is
  // offered. The decision leaves with the tags of its search, the set restarts the queue by the
  // Restart rule, and the rung bit keeps the queue backlogged through the next empty completion.
  // In the first round the searched start tag is 8 ahead of V and is kept. In the second, a pacer
  // has moved V past it, and the restart takes V.
  task automatic corner_restart_race();
    logic [63:0] word;
    logic [63:0] pacer;
    logic [31:0] value;
    logic [15:0] search_start;
    logic [15:0] search_finish;
    logic [15:0] restart;
    int queue;
    note("corner 11: a stop and a set for one queue in one cycle while its node is offered");
    step_fresh();
    start_steps();

    // hold V still, so that only the pacer moves it
    step_write(ADDR_VWEIGHT, 0);
    step_ring(2 * 4096 + below(4096), 0, 0, 20);
    step_decide(pacer);
    queue = below(4096);
    step_ring(queue, 0, 0, 20);
    step_decide(word);

    // two eligible decisions wait ahead of the queue, so that no raise comes before the doorbells
    step_ring(4096 + below(4096), 0, 0, 20);
    step_ring(3 * 4096 + below(4096), 0, 0, 20);
    search_start = word[37:22] + 16'd8;
    search_finish = search_start + 16'd8;
    step_complete(word, 64, 0);

    for (int round = 0; round < 2; round++) begin
      if (round == 1)
        wake_push(pacer);

      // restart by the rule from the V read before the doorbells
      step_read_value(ADDR_VTIME, value);
      restart = keeps_start(search_start, value[15:0], CHARGE_CAP) ? search_start : value[15:0];
      note($sformatf("corner 11: round %0d, V=%04h, searched S=%04h F=%04h, restart to %04h",
                     round, value[15:0], search_start, search_finish, restart));
      race_bells(queue);
      step_read_value(16'h4000 + 16'(queue), value);
      if (value != {restart, restart})
        fail($sformatf("corner 11: QUEUE_TAGS[%04h] reads %h after the race, expected S=F=%04h", queue, value, restart));
      step_read_value(16'h9200 + 16'(queue >> 6), value);
      if (value[2:0] != 3'd3 || !value[11])
        fail($sformatf("corner 11: NODE_STATE[%02h] reads %h after the race, expected offered with the rung bit",
                       queue >> 6, value));

      // the offered decision keeps its search's tags, after the waiting ones
      for (int i = 0; i < 3; i++) begin
        step_decide(word);
        if (word[21:8] == queue[13:0])
          break;
      end
      expect_race_word(word, search_start, search_finish, "the offered decision");

      // an empty completion charges the restarted tags and keeps the flag
      step_complete(word, 64, 1);
      search_start = restart + 16'd8;
      search_finish = search_start + 16'd8;
    end
    step_decide(word);
    expect_race_word(word, search_start, search_finish, "the decision after the empty completion");
    step_complete(word, 0, 1);
    step_take_none();
  endtask

  // Four waiting nodes of branch 3 in partition 0, ready together behind seven eligible fillers, so
  // that level A orders them by the path-time order bits of the branch alone. The charges put the
  // upper node first in some pairs and the lower node first in others.
  task automatic corner_branch_waiting();
    logic [63:0] word;
    logic [63:0] words[int];
    int charged[$];
    int paths[$];
    int order[$];
    int expected[$];
    bit differs;
    string seen;
    note("corner 12: waiting nodes of one branch by path time");
    step_fresh();
    start_steps();

    // take a decision from each node under test, then fill the slots
    charged = '{25, 27, 28, 30};
    paths = '{5, 3, 6, 2};
    foreach (charged[i])
      step_ring(charged[i] * 64 + below(64), 0, 0, 20);
    foreach (charged[i]) begin
      step_decide(word);
      words[int'(word[7:0])] = word;
    end
    for (int node = 0; node < 7; node++)
      step_ring(node * 64 + below(64), 0, 0, 20);

    // charge them below 8 tags each, then check that they leave by path time
    foreach (charged[i])
      step_complete(words[charged[i]], 8 * paths[i], 0, 20);
    for (int i = 0; i < 11; i++) begin
      step_decide(word);
      if (word[7:0] >= 8'd24 && word[7:0] < 8'd32)
        order.push_back(int'(word[7:0]));
    end
    expected = '{30, 27, 25, 28};
    differs = order.size() != expected.size();
    foreach (order[i])
      if (i < expected.size() && order[i] != expected[i])
        differs = 1;
    if (differs) begin
      seen = "";
      foreach (order[i])
        seen = {seen, $sformatf(" %02h", order[i])};
      fail($sformatf("corner 12: branch 3 offered nodes%s, expected 1e 1b 19 1c", seen));
    end
    step_read(ADDR_VTIME);
  endtask

  task automatic run_corner_cases();
    corner_raise_hang();
    corner_clamp();
    corner_latency();
    corner_stale_winner();
    corner_epoch();
    corner_debt();
    corner_wake_landing();
    corner_late_clamp();
    corner_wake_sweep();
    corner_search_window();
    corner_restart_race();
    corner_branch_waiting();
  endtask

  // Run: every partition alike

  int          partitions_queue[NODES];
  logic [63:0] partitions_words[NODES];

  // take one decision as soon as it is offered
  task automatic partitions_take(output logic [63:0] word, output bit taken, input int limit = 300);
    longint count;
    int waited;
    count = taken_count;
    waited = 0;
    ready_mode = READY_ONE;
    ready_shot = 1;
    while (taken_count == count && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    ready_shot = 0;
    ready_mode = READY_LOW;
    word = last_word;
    taken = taken_count != count;
    if (!taken)
      fail($sformatf("no decision within %0d cycles; the model offers %s", limit, step_expects() ? "one" : "none"));
  endtask

  task automatic partitions_take_all(int count);
    logic [63:0] word;
    bit taken;
    for (int i = 0; i < count; i++) begin
      partitions_take(word, taken);
      if (!taken)
        return;
      partitions_words[word[7:0]] = word;
    end
  endtask

  // complete the listed nodes in list order
  task automatic partitions_burst(int nodes[$], int bytes[$], bit empty, int spacing = 1, int settle = 120);
    longint start;
    start = cycle + 1;
    foreach (nodes[i])
      send_completion(completion_word(partitions_words[nodes[i]], bytes[i], empty), start + spacing * i);
    cycles(spacing * nodes.size() + settle);
  endtask

  // ring one queue of every node, partitions in turn
  task automatic partitions_ring();
    for (int node = 0; node < 64; node++)
      for (int part = 0; part < PARTS; part++)
        ring(partitions_queue[part * 64 + node], 0, 0, part % 2);
    lanes_wait();
    cycles(40);
  endtask

  // Step 1: leave every node idle after one charge of 32 to 64 kB. Its start tag ends 64 to 128
  // above the restart, and its group's 256 above.
  task automatic partitions_idle();
    int nodes[$];
    int bytes[$];
    note("partitions 1: every node charged once and left idle");
    for (int node = 0; node < NODES; node++) begin
      partitions_queue[node] = node * 64 + below(64);
      nodes.push_back(node);
      bytes.push_back(between(32768, 65535));
    end
    partitions_ring();
    partitions_take_all(NODES);

    // one completion a cycle, 64 to a partition in a row
    partitions_burst(nodes, bytes, 1);
    partitions_branch_tags();
  endtask

  // read the tags of every branch
  task automatic partitions_branch_tags();
    for (int branch = 0; branch < BRANCHES; branch++)
      step_read(16'h9320 + 16'(branch));
  endtask

  // Step 2: serve one queue until V has moved 2^16 - 228 past the highest idle node. A node that
  // missed its lift then looks 164 to 228 ahead of V, within the restart bound, while every group
  // rung in step 1 looks more than 256 ahead.
  task automatic partitions_lap();
    logic [15:0] high;
    logic [15:0] target;
    logic [15:0] gap;
    int mover;
    int group;
    longint since;
    high = hyps[0].n_start[0][23:8];
    for (int node = 1; node < NODES; node++)
      if (ahead(hyps[0].n_start[node][23:8], high))
        high = hyps[0].n_start[node][23:8];
    target = high - 16'd228;

    // check that no group of step 1 keeps its tag
    for (int node = 0; node < NODES; node++) begin
      logic [15:0] lead;
      lead = hyps[0].g_start[partitions_queue[node] >> 3] - target;
      if (lead != 0 && lead <= 16'(CHARGE_CAP))
        fail($sformatf("partitions 2: group %03h would keep its start tag %04h at V=%04h", partitions_queue[node] >> 3,
                       hyps[0].g_start[partitions_queue[node] >> 3], target));
    end

    // pick a queue in a fresh group, so that queue and group tags move together
    mover = partitions_queue[below(NODES)];
    do
      group = below(8);
    while (group == (mover >> 3) % 8);
    mover = (mover >> 6) * 64 + group * 8 + below(8);
    note($sformatf("partitions 2: queue %04h moves V from %04h to %04h", mover, hyps[0].vtime[27:12], target));

    // complete each decision at once, the last charge cut to land on the target
    dma_auto = 1;
    dma_drain = 0;
    dma_min_delay = 1;
    dma_max_delay = 1;
    dma_empty_percent = 0;
    dma_fixed_bytes = 65535;
    ready_mode = READY_HIGH;
    ring(mover, 1);
    since = cycle;
    while (cycle - since < 8000 && (hyps[0].vtime[27:12] != target || hyps[0].q_flag[mover] || cpl_due.size() != 0)) begin
      @(posedge clk);
      gap = target - hyps[0].q_start[mover];
      if (gap == 0) begin
        dma_fixed_bytes = 0;
        dma_empty_percent = 100;
      end else begin
        dma_fixed_bytes = gap > 16'(CHARGE_CAP) ? 65535 : 8 * int'(gap);
      end
      if ((cycle - since) % 1024 == 0)
        note($sformatf("partitions 2: V=%04h", hyps[0].vtime[27:12]));
    end
    ready_mode = READY_LOW;
    dma_auto = 0;
    dma_fixed_bytes = -1;
    dma_empty_percent = 25;
    cycles(40);
    step_read(ADDR_VTIME);
    if (hyps[0].vtime[27:12] != target)
      fail($sformatf("partitions 2: V reached %04h in %0d cycles, not %04h", hyps[0].vtime[27:12], cycle - since, target));
  endtask

  // Step 3: restart every node, each of which must take V
  task automatic partitions_restart();
    int nodes[$];
    int bytes[$];
    note("partitions 3: every node restarts after V lapped its idle start tag");
    for (int node = 0; node < NODES; node++) begin
      nodes.push_back(node);
      bytes.push_back(0);
    end
    partitions_ring();
    partitions_take_all(NODES);
    partitions_burst(nodes, bytes, 1);
  endtask

  // raise V to the next multiple of 256 with a queue whose group is not ahead of V
  task automatic partitions_pace(int part);
    logic [63:0] word;
    logic [15:0] gap;
    bit taken;
    int queue;
    gap = 16'd256 - {8'd0, hyps[0].vtime[19:12]};
    if (gap == 16'd256)
      return;
    queue = partitions_queue[part * 64 + below(64)];
    step_ring(queue, 1, 0, 20);
    partitions_take(word, taken);
    if (taken)
      send_completion(completion_word(word, 8 * int'(gap), 0), cycle + 1);
    partitions_take(word, taken);
    if (taken)
      send_completion(completion_word(word, 0, 1), cycle + 1);
    cycles(30);
  endtask

  // Step 4: every node of one partition waits on its group's start tag, 32 to 223 ahead of V, and
  // each decision raises V to the smallest path time left. The group's other queue, restarted at V,
  // is the winner, and the charged queue stays 256 ahead, so that no node is searched again before
  // its turn. Path times fall from node 0 to node 7 of a branch while the charges go from node 7
  // down, so that each pairwise order of a branch changes at the later charge of its lower node.
  task automatic partitions_order(int part);
    int path[64];
    int queue;
    int group;
    int first;
    int blocks[8];
    int nodes[$];
    int bytes[$];
    logic [63:0] word;
    bit taken;
    partitions_pace(part);
    note($sformatf("partitions 4: path times of partition %0d from V=%04h", part, hyps[0].vtime[27:12]));

    // ring two queues of a group other than step 1's in every node
    for (int node = 0; node < 64; node++) begin
      do
        group = below(8);
      while (group == (partitions_queue[part * 64 + node] >> 3) % 8);
      first = below(7);
      queue = (part * 64 + node) * 64 + group * 8 + first;
      ring(queue, 1, 0, 0);
      ring(queue + between(1, 7 - first), 1, 0, 1);
    end
    lanes_wait();
    cycles(60);
    partitions_take_all(64);

    // give branch 0 the smallest path times, then branches 7 down to 1
    blocks = '{0, 7, 6, 5, 4, 3, 2, 1};
    foreach (blocks[i])
      for (int k = 0; k < 8; k++)
        path[blocks[i] * 8 + 7 - k] = 32 + 3 * (8 * i + k) + below(3);

    // charge one node every third cycle, node 7 first in each branch
    for (int branch = 0; branch < 8; branch++)
      for (int node = 7; node >= 0; node--) begin
        nodes.push_back(part * 64 + branch * 8 + node);
        bytes.push_back(64 * path[branch * 8 + node]);
      end
    partitions_burst(nodes, bytes, 0, 3, 60);

    // take them back
    taken = 1;
    for (int k = 0; k < 64 && taken; k++)
      partitions_take(word, taken);
  endtask

  // Step 5: from a fresh core, complete the nodes of each partition from node 63 down, one a cycle.
  // Once a partition's update credits run out, the completion file hands it the lowest waiting node
  // first, so that many of its branches take their charges in another order than they arrived.
  task automatic partitions_falling();
    int nodes[$];
    int bytes[$];
    note("partitions 5: branch tags after completions in falling node order");
    step_fresh();
    start_steps();
    for (int node = 0; node < NODES; node++)
      partitions_queue[node] = node * 64 + below(64);
    partitions_ring();
    partitions_take_all(NODES);
    for (int part = 0; part < PARTS; part++)
      for (int node = 63; node >= 0; node--) begin
        nodes.push_back(part * 64 + node);
        bytes.push_back(between(1, 65535));
      end
    partitions_burst(nodes, bytes, 1);
    partitions_branch_tags();
  endtask

  task automatic run_partitions();
    start_steps();
    partitions_idle();
    partitions_lap();
    partitions_restart();
    for (int part = 0; part < PARTS; part++)
      partitions_order(part);
    step_read(ADDR_VTIME);
    partitions_falling();
  endtask

  // Run: doorbell streams on a backlogged node

  localparam int STREAM_CYCLES = 1000;
  localparam int DECISION_BOUND = 64;

  longint stream_longest = 0;

  // ring the first queues of a node from a fresh core, with the DMA answering two cycles after each transfer
  task automatic stream_setup(int node, int count);
    core_reset(16);
    start_traffic();
    dma_auto = 1;
    dma_drain = 0;
    dma_empty_percent = 0;
    dma_fixed_bytes = 64;
    dma_min_delay = 2;
    dma_max_delay = 2;
    ready_mode = READY_HIGH;
    lane_gap_percent = 0;
    for (int k = 0; k < count; k++) begin
      ring(node * 64 + k, 0, 0, k % 2);
      add_active(node * 64 + k);
    end
    lanes_wait(200);
  endtask

  // Offer doorbells to a node every few cycles and check that the node, whenever it is free, is
  // decided within the bound. With toggling set, lane 0 sets and stops queues 2 to 9 of the node
  // in turn while queues 0 and 1 stay backlogged; otherwise both lanes ring queues 0 to 3 again.
  task automatic stream_case(int node, bit toggling, int spacing);
    string what;
    longint start;
    longint next_bell;
    longint count;
    longint waited;
    longint longest;
    longint bells_before;
    int turn;
    bit flags[8];
    what = $sformatf("node %02h, %s every %0d cycles", node,
                     toggling ? "set and stop doorbells on lane 0" : "doorbells on both lanes", spacing);
    stream_setup(node, toggling ? 2 : 4);

    // take the first decision before the stream starts
    start = cycle;
    while (node_dec_at[node] < 0 && cycle - start < 200)
      @(posedge clk);
    if (node_dec_at[node] < 0) begin
      fail($sformatf("%s: no first decision within 200 cycles of the doorbells", what));
      return;
    end

    // stream
    foreach (flags[i])
      flags[i] = 0;
    turn = 0;
    longest = 0;
    count = taken_count;
    bells_before = bells_taken;
    start = cycle;
    next_bell = cycle;
    while (cycle < start + STREAM_CYCLES) begin
      @(posedge clk);
      if (cycle >= next_bell) begin
        next_bell = cycle + spacing;
        if (toggling) begin
          if (lane0.size() == 0) begin
            ring(node * 64 + 2 + turn, 0, flags[turn], 0);
            add_active(node * 64 + 2 + turn);
            flags[turn] = !flags[turn];
            turn = (turn + 1) % 8;
          end
        end else begin
          if (lane0.size() == 0)
            ring(node * 64 + below(4), 0, 0, 0);
          if (lane1.size() == 0)
            ring(node * 64 + below(4), 0, 0, 1);
        end
      end

      // a node is free from its completion until its next decision
      if (node_cpl_at[node] > node_dec_at[node] && cycle > node_cpl_at[node]) begin
        waited = cycle - node_cpl_at[node];
        if (waited > longest)
          longest = waited;
        if (waited > DECISION_BOUND) begin
          fail($sformatf("%s: node %02h backlogged and free since its completion at cycle %0d, no decision for %0d cycles with dec_ready high (bound %0d)",
                         what, node, node_cpl_at[node], waited, DECISION_BOUND));
          break;
        end
      end
    end
    note($sformatf("%s: %0d decisions, %0d doorbells taken, longest wait of the free node %0d cycles",
                   what, taken_count - count, bells_taken - bells_before, longest));
    if (longest > stream_longest)
      stream_longest = longest;

    // let the lanes empty before the next reset
    lanes_wait(400);
  endtask

  task automatic run_doorbell_stream();
    int spacings[$];
    int first;
    int node;
    spacings = '{1, 2, 4, 8, 16};
    first = below(PARTS);
    for (int k = 0; k < 3; k++) begin
      node = ((first + k) % PARTS) * 64 + below(64);
      note($sformatf("doorbell stream on node %02h of partition %0d", node, node >> 6));
      foreach (spacings[i])
        stream_case(node, 0, spacings[i]);
      stream_case(node, 1, 12);
      stream_case(node, 1, 16);
    end
    $display("FIGURE doorbell_stream_longest_wait %0d", stream_longest);
  endtask

  // Run: both lanes against a busy partition

  // A lane that gets its turns waits for the other lane's take and its own, and either can need two
  // doorbells to leave the partition's queue. Under this load one leaves about every 14 cycles and
  // within 40, so the bound is 4 x 40 cycles.
  localparam int LANE_WAIT_BOUND = 160;
  localparam int LANE_CYCLES = 3000;

  longint lane_longest = 0;

  task automatic lane_turns_case(int part);
    int queues[64];
    longint taken[2];
    longint waited[2];
    longint longest[2];
    longint start;
    longint last_take;
    longint gap;
    bit missed[2];
    bit offered;
    bit ready;
    core_reset(16);
    start_traffic();
    dma_auto = 0;
    ready_mode = READY_LOW;

    // one backlogged queue under every node of the partition
    for (int n = 0; n < 64; n++) begin
      queues[n] = part * 4096 + n * 64 + below(64);
      ring(queues[n], 0, 0, n % 2);
      add_active(queues[n]);
    end
    lanes_wait(2000);

    // keep the pipeline busy with completions within three cycles of each decision
    dma_auto = 1;
    dma_drain = 0;
    dma_empty_percent = 0;
    dma_fixed_bytes = 64;
    dma_min_delay = 0;
    dma_max_delay = 3;
    ready_mode = READY_HIGH;
    lane_gap_percent = 0;
    cycles(100);

    // offer on both lanes in every cycle, counting takes and waits at each edge
    note($sformatf("partition %0d: both lanes offer a doorbell in every cycle for %0d cycles", part, LANE_CYCLES));
    foreach (taken[k]) begin
      taken[k] = 0;
      waited[k] = 0;
      longest[k] = 0;
      missed[k] = 0;
    end
    for (int k = 0; k < 2; k++)
      while ((k == 0 ? lane0.size() : lane1.size()) < 2)
        ring(queues[below(64)], 0, 0, k);
    @(posedge clk);
    start = cycle;
    last_take = cycle;
    gap = 0;
    while (cycle < start + LANE_CYCLES) begin
      @(posedge clk);
      for (int k = 0; k < 2; k++) begin
        offered = k == 0 ? db0_valid : db1_valid;
        ready = (k == 0 ? db0_ready : db1_ready) === 1'b1;
        if (offered && ready) begin
          taken[k]++;
          waited[k] = 0;
          if (cycle - last_take > gap)
            gap = cycle - last_take;
          last_take = cycle;
        end else if (offered) begin
          waited[k]++;
          if (waited[k] > longest[k])
            longest[k] = waited[k];
          if (waited[k] > LANE_WAIT_BOUND && !missed[k]) begin
            missed[k] = 1;
            fail($sformatf("partition %0d: lane %0d has waited %0d cycles with db%0d_valid high and db%0d_ready low (bound %0d), while lane %0d took %0d doorbells",
                           part, k, waited[k], k, k, LANE_WAIT_BOUND, 1 - k, taken[1 - k]));
          end
        end
        if ((k == 0 ? lane0.size() : lane1.size()) < 2)
          ring(queues[below(64)], 0, 0, k);
      end
    end
    note($sformatf("partition %0d: lane 0 took %0d doorbells, lane 1 took %0d, longest waits %0d and %0d cycles, longest gap between takes %0d",
                   part, taken[0], taken[1], longest[0], longest[1], gap));
    for (int k = 0; k < 2; k++)
      if (3 * taken[k] < taken[0] + taken[1])
        fail($sformatf("partition %0d: lane %0d took %0d of %0d doorbells with both lanes offering in every cycle, less than a third",
                       part, k, taken[k], taken[0] + taken[1]));
    if (longest[0] > lane_longest)
      lane_longest = longest[0];
    if (longest[1] > lane_longest)
      lane_longest = longest[1];

    // drop a doorbell that a starved lane still offers, since the failure is already reported
    if (missed[0] || missed[1]) begin
      lanes_withdrawn = 1;
      cycles(2);
      lanes_withdrawn = 0;
    end
    lanes_wait(400);
  endtask

  task automatic run_lane_turns();
    int part;
    part = below(PARTS);
    lane_turns_case(part);
    lane_turns_case((part + 2) % PARTS);
    $display("FIGURE lane_longest_wait %0d", lane_longest);
  endtask

  // Run: transfers at the edges of a core reset

  bit     edge_watch = 0;
  int     edge_reset = 0;
  int     edge_number = 0;
  int     edge_transfers = 0;
  int     edge_resets_hit = 0;
  real    edge_fall_ns = 0.0;

  // sample the handshakes at each clk edge while rst_n is low, as the DMA and the host do
  always @(posedge clk) begin
    if (edge_watch && rst_n === 1'b0) begin
      edge_number++;
      if (dec_valid === 1'b1 && dec_ready === 1'b1)
        edge_fail("decision", dec_data);
      if (db0_valid === 1'b1 && db0_ready === 1'b1)
        edge_fail("lane 0 doorbell", 64'(db0_data));
      if (db1_valid === 1'b1 && db1_ready === 1'b1)
        edge_fail("lane 1 doorbell", 64'(db1_data));
    end
  end

  function automatic void edge_fail(string what, logic [63:0] word);
    edge_transfers++;
    fail($sformatf("reset %0d: %s %h transferred at clk edge %0d after rst_n fell (%0.3f ns after the fall); no port may accept a transfer while the core is in reset",
                   edge_reset, what, word, edge_number, $realtime - edge_fall_ns));
  endfunction

  bit edge_feeding = 0;

  // Keep both lanes offering doorbells that the scoreboard can follow: stops to queues outside the
  // active set, which change nothing, and sets to idle active queues. A backlogged queue is not
  // rung, because under this load its doorbell can land after the node's next empty completion
  // and restart the queue, an order the scoreboard does not follow.
  task automatic edge_feeder();
    int queue;
    while (edge_feeding) begin
      @(posedge clk);
      for (int k = 0; k < 2; k++) begin
        if ((k == 0 ? lane0.size() : lane1.size()) >= 3)
          continue;
        queue = active_queues[below(active_queues.size())];
        if (chance(30) && board.flag[queue] == 0 && board.may_ring(cycle, queue, 0, 0)) begin
          ring(queue, 0, 0, k);
        end else begin
          do
            queue = below(QUEUES);
          while (active_mark[queue]);
          ring(queue, 0, 1, k);
        end
      end
    end
  endtask

  // Run traffic, wait for an edge at which a decision and both doorbells transfer, and assert
  // rst_n at a fraction of the period after it.
  task automatic edge_reset_case(int index, real phase);
    longint start;
    bit busy;
    int transfers_before;
    edge_reset = index;
    transfers_before = edge_transfers;
    start_traffic();
    pick_active(between(6, 40), 6);
    foreach (active_queues[i])
      ring(active_queues[i], 0, 0, i % 2);
    dma_auto = 1;
    dma_drain = 0;
    dma_fixed_bytes = -1;
    dma_empty_percent = between(0, 30);
    dma_min_bytes = 0;
    dma_max_bytes = 9216;
    dma_min_delay = 2;
    dma_max_delay = between(10, 200);
    ready_mode = READY_RANDOM;
    ready_percent = between(30, 100);
    lane_guard = 1;
    lane_gap_percent = 0;
    edge_feeding = 1;
    fork
      edge_feeder();
    join_none
    cycles(between(100, 600));

    // wait for an edge with all three transfers
    ready_mode = READY_HIGH;
    start = cycle;
    do begin
      @(posedge clk);
      busy = dec_valid === 1'b1 && dec_ready === 1'b1 && db0_valid && db0_ready === 1'b1
             && db1_valid && db1_ready === 1'b1;
    end while (!busy && cycle - start < 1000);
    if (!busy) begin
      fail($sformatf("reset %0d: no edge with a decision and two doorbells transferring in 1000 cycles", index));
      edge_feeding = 0;
      return;
    end

    // assert rst_n between edges
    #(period_ns * phase);
    edge_number = 0;
    edge_fall_ns = $realtime;
    edge_watch = 1;
    core_reset_assert();
    note($sformatf("reset %0d: rst_n falls %0.2f of a period after an edge with %0d decisions outstanding",
                   index, phase, board.outstanding()));
    cycles(3);

    // withdraw the doorbells and forget the traffic
    edge_feeding = 0;
    lane_guard = 0;
    forget_traffic();
    lanes_withdrawn = 1;
    cycles(2);
    lanes_withdrawn = 0;
    cycles(11);
    core_reset_release();
    edge_watch = 0;
    note($sformatf("reset %0d: %0d edges sampled with rst_n low, %0d transfers", index, edge_number,
                   edge_transfers - transfers_before));
    if (edge_transfers != transfers_before)
      edge_resets_hit++;
    epoch_now = epoch_now + 9'd1;
    reset_checkers(0);
    wait_init();
    check_epoch();
  endtask

  task automatic run_reset_edges();
    for (int i = 0; i < 12; i++)
      edge_reset_case(i, (2.0 * real'((5 * i) % 12) + 1.0) / 24.0);
    note($sformatf("%0d of 12 resets with transfers, %0d transfers in all at clk edges with rst_n low",
                   edge_resets_hit, edge_transfers));

    // finish with traffic through the last reset
    start_traffic();
    traffic_burst(500, 10);
    traffic_drain();
    traffic_final(6);
  endtask

  // Run: a weight write pending at a core reset

  longint reg_ack_rose_cycle = -1;

  always @(posedge reg_ack)
    reg_ack_rose_cycle = cycle;

  int  write_before = 0;
  int  write_after = 0;
  real write_worst = 0.0;

  // Raise a write of QUEUE_WEIGHT[q] and assert rst_n for 16 cycles, starting a number of core
  // cycles after reg_req rose.
  task automatic reset_write_case(int delay);
    int queue;
    logic [11:0] weight;
    logic [11:0] expected;
    logic [31:0] value;
    real request_ns;
    real fall_ns;
    real release_ns;
    real ack_ns;
    real taken;
    longint fall_cycle;
    longint ack_cycle;
    bit acked;
    bit early;
    string when;

    queue = below(QUEUES);
    do
      weight = 12'(between(1, 4095));
    while (weight == 12'd512);
    wait (!reg_busy);
    reg_busy = 1;
    @(negedge reg_clk);
    reg_write = 1;
    reg_addr = 16'(queue);
    reg_wdata = {20'd0, weight};
    @(negedge reg_clk);
    reg_req = 1;
    request_ns = $realtime;
    acked = 0;
    ack_ns = 0.0;
    ack_cycle = -1;
    fork
      begin
        cycles(delay);
        #(period_ns / 4.0);
        fall_ns = $realtime;
        fall_cycle = cycle;
        core_reset_assert();
        cycles(16);
        core_reset_release();
        release_ns = $realtime;
        epoch_now = epoch_now + 9'd1;
        reset_checkers(0);
        wait_init();
      end
      begin
        // the host side of the handshake
        for (int waited = 0; waited < 100 && !acked; waited++) begin
          @(negedge reg_clk);
          if (reg_ack === 1'b1) begin
            acked = 1;
            ack_ns = reg_ack_rose_ns;
            ack_cycle = reg_ack_rose_cycle;
          end
        end
        reg_req = 0;
        for (int waited = 0; waited < 100 && acked && reg_ack !== 1'b0; waited++)
          @(negedge reg_clk);
        if (acked && reg_ack !== 1'b0)
          fail($sformatf("delay %0d: reg_ack stuck high after the write to QUEUE_WEIGHT[%04h]", delay, queue));
      end
    join
    reg_busy = 0;
    reg_accesses++;

    // judge the acknowledge against the reset and init
    if (!acked) begin
      fail($sformatf("delay %0d: no reg_ack for the write to QUEUE_WEIGHT[%04h] within 100 reg_clk cycles", delay, queue));
      return;
    end
    early = ack_ns < fall_ns;
    if (early) begin
      write_before++;
      when = $sformatf("%0.1f ns before rst_n fell", fall_ns - ack_ns);
      taken = (ack_ns - request_ns) / 10.0;
      if (taken > 12.0)
        fail($sformatf("delay %0d: reg_ack rose %0.1f reg_clk cycles after reg_req, bound 12", delay, taken));
    end else begin
      write_after++;
      if (ack_cycle < core_release_at)
        when = $sformatf("at cycle %0d, during the reset (cycles %0d to %0d)", ack_cycle, fall_cycle, core_release_at);
      else
        when = $sformatf("%0d cycles after the release of rst_n, with init ending %0d cycles after it",
                         ack_cycle - core_release_at, init_end_at - core_release_at);
      if (ack_cycle <= init_end_at)
        fail($sformatf("delay %0d: reg_ack for the write to QUEUE_WEIGHT[%04h], pending when rst_n fell, rose %s; a pending access must complete after init",
                       delay, queue, when));
      taken = (ack_ns - release_ns) / 10.0;
      if (taken > write_worst)
        write_worst = taken;
      if (taken > 42.0)
        fail($sformatf("delay %0d: reg_ack rose %0.1f reg_clk cycles after the release of rst_n, bound 42", delay, taken));
    end

    // read the weight back after init
    expected = early ? 12'd512 : weight;
    reg_read(16'(queue), value);
    if (value[11:0] !== expected)
      fail($sformatf("delay %0d: QUEUE_WEIGHT[%04h] reads %0d after init, expected %0d (write of %0d acknowledged %s)",
                     delay, queue, value[11:0], expected, weight, when));
    if (verbose)
      note($sformatf("delay %0d: write of %0d acknowledged %s, reads %0d", delay, weight, when, value[11:0]));
  endtask

  task automatic run_reset_write();
    mode = MODE_OFF;
    dma_auto = 0;
    ready_mode = READY_LOW;
    for (int delay = 0; delay < 64; delay++) begin
      reset_write_case(delay);
      if (delay % 16 == 15)
        note($sformatf("delays up to %0d: %0d writes acknowledged before rst_n fell, %0d after, worst %0.1f reg_clk cycles after the release",
                       delay, write_before, write_after, write_worst));
    end
    check_epoch();
  endtask

  // Run: a copy of a completion while the node's next decision waits

  int copies_waiting = 0;

  // Transfer the decision waiting at the port and send its completion a number of cycles after
  // the transfer, 0 for the same cycle. The decision must be waiting so that the transfer cycle
  // is known one cycle ahead.
  task automatic stray_transfer(input string what, input int offset, input int bytes, input bit empty,
                                output logic [63:0] word, output longint answered);
    longint start;
    longint count;
    ready_mode = READY_ONE;
    ready_shot = 0;
    start = cycle;
    while (dec_valid !== 1'b1 && cycle - start < 300)
      @(posedge clk);
    if (dec_valid !== 1'b1) begin
      fail($sformatf("%s: no decision at the port within 300 cycles", what));
      word = '0;
      answered = -1;
      return;
    end
    @(negedge clk);
    word = dec_data;
    count = taken_count;
    ready_shot = 1;
    answered = cycle + 1 + offset;
    send_completion(completion_word(word, bytes, empty), answered);
    @(posedge clk);
    @(posedge clk);
    @(negedge clk);
    if (taken_count != count + 1 || last_taken_at != cycle - 1 || last_word != word)
      fail($sformatf("%s: decision %h not transferred in the cycle after dec_ready rose", what, word));
  endtask

  task automatic stray_read_tags(input string what, input string rule, input int queue, input logic [15:0] start,
                                 input logic [15:0] finish, input logic [31:0] drops);
    logic [31:0] value;
    reg_read(16'h4000 + 16'(queue), value);
    if (value !== {finish, start})
      fail($sformatf("%s: QUEUE_TAGS[%04h] reads S=%0d F=%0d, expected S=%0d F=%0d; %s", what, queue,
                     value[15:0], value[31:16], start, finish, rule));
    reg_read(ADDR_DROPS, value);
    if (value !== drops)
      fail($sformatf("%s: DROPS reads %0d, expected %0d; %s", what, value, drops, rule));
  endtask

  // Ring a queue, complete its decision with 100 bytes, and send the same completion word again
  // a number of cycles later, while the node's next decision waits at the port. Complete that
  // decision empty, in the cycle of its transfer or after it.
  task automatic stray_copy_case(int queue, int copy_offset, int first_offset, int second_offset);
    string what;
    logic [63:0] first;
    logic [63:0] second;
    logic [39:0] answer;
    logic [31:0] drops;
    logic [15:0] start;
    logic [15:0] charge;
    longint answered;
    longint done;
    int failures_before;
    bit waiting;
    what = $sformatf("queue %04h, copy %0d cycles after the completion", queue, copy_offset);
    failures_before = failures;
    reg_read(ADDR_DROPS, drops);
    ring(queue);
    lanes_wait(200);

    // first decision and its completion
    stray_transfer(what, first_offset, 100, 0, first, answered);
    if (answered < 0)
      return;
    charge = 16'(charge_whole(100, 512));
    start = first[37:22] + charge;

    // the copy
    answer = completion_word(first, 100, 0);
    send_completion(answer, answered + copy_offset, 1);
    while (cycle < answered + copy_offset)
      @(posedge clk);
    waiting = dec_valid === 1'b1;
    cycles(40);
    if (dec_valid === 1'b1 && dec_data[21:8] == queue[13:0]
        && (dec_data[37:22] != start || dec_data[53:38] != start + charge))
      fail($sformatf("%s: the next decision carries S=%0d F=%0d, expected S=%0d F=%0d", what,
                     dec_data[37:22], dec_data[53:38], start, start + charge));
    stray_read_tags($sformatf("%s, next decision %s", what, waiting ? "waiting" : "not yet at the port"),
                    "a completion whose tag is not outstanding must be dropped and counted, and change nothing else",
                    queue, start, start + charge, drops + 1);
    if (waiting)
      copies_waiting++;
    else if (copy_offset >= 20)
      fail($sformatf("%s: the next decision was not at the port when the copy came, so the case is not exercised", what));

    // second decision, completed empty
    stray_transfer(what, second_offset, 100, 1, second, done);
    if (done < 0)
      return;
    if (second[21:8] != queue[13:0])
      fail($sformatf("%s: the second decision is for queue %04h", what, second[21:8]));
    cycles(40);
    stray_read_tags($sformatf("%s, second completion %0d cycles after its transfer", what, second_offset),
                    "a completion for an outstanding decision must be taken and charged once",
                    queue, start + charge, start + 2 * charge, drops + 1);
    if (failures == failures_before)
      note($sformatf("%s (next decision %s): copy dropped, completions %0d and %0d cycles after their transfers taken",
                     what, waiting ? "waiting" : "not yet at the port", first_offset, second_offset));
  endtask

  task automatic run_stray_copy();
    int offsets[$];
    int node;
    mode = MODE_OFF;
    dma_auto = 0;
    offsets = '{1, 8, 14, 15, 16, 20, 30, 50, 100, 200};
    node = below(NODES);
    foreach (offsets[i]) begin
      node = (node + 37) % NODES;
      stray_copy_case(node * 64 + below(64), offsets[i], i % 3, (i + 1) % 2);
    end
    note($sformatf("%0d of %0d copies came while the next decision waited at the port", copies_waiting, offsets.size()));
  endtask

  // Run: two doorbells taken in one cycle

  int pair_cases = 0;
  int pair_cases_failed = 0;

  // offer two doorbell words on the two lanes together and check that both are taken at one edge
  task automatic pair_bells(string what, logic [15:0] first, logic [15:0] second, int settle = 64);
    longint start;
    bit together;
    lane0.push_back(first);
    lane1.push_back(second);
    together = 0;
    start = cycle;
    while ((lane0.size() != 0 || lane1.size() != 0) && cycle - start < 200) begin
      @(posedge clk);
      if (db0_valid && db0_ready === 1'b1 && db0_data == first
          && db1_valid && db1_ready === 1'b1 && db1_data == second)
        together = 1;
    end
    if (!together)
      fail($sformatf("%s: doorbells %h on lane 0 and %h on lane 1 were not taken in one cycle", what, first, second));
    cycles(settle);
  endtask

  task automatic pair_single(logic [15:0] word, int settle = 64);
    lane0.push_back(word);
    lanes_wait(200);
    cycles(settle);
  endtask

  // keep dec_ready low and check that no decision is offered
  task automatic pair_quiet(string what, int count, string rule);
    longint start;
    start = cycle;
    while (cycle - start < count) begin
      @(posedge clk);
      if (dec_valid === 1'b1) begin
        fail($sformatf("%s: decision %h for queue %04h offered %0d cycles into a wait of %0d with dec_ready low; %s",
                       what, dec_data, dec_data[21:8], cycle - start, count, rule));
        break;
      end
    end
  endtask

  // wait for a decision of a node at the port, with dec_ready low
  task automatic pair_offered(string what, int node, string rule, output bit offered);
    longint start;
    start = cycle;
    while (dec_valid !== 1'b1 && cycle - start < 300)
      @(posedge clk);
    offered = dec_valid === 1'b1 && dec_data[7:0] == node[7:0];
    if (!offered)
      fail($sformatf("%s: dec_valid=%b with queue %04h at the port, expected a decision of node %02h waiting; %s",
                     what, dec_valid, dec_data[21:8], node, rule));
  endtask

  // transfer the decision waiting at the port, alone
  task automatic pair_take(string what, output logic [63:0] word);
    longint count;
    longint start;
    count = taken_count;
    ready_mode = READY_ONE;
    ready_shot = 1;
    start = cycle;
    while (taken_count == count && cycle - start < 300)
      @(posedge clk);
    ready_shot = 0;
    @(posedge clk);
    ready_mode = READY_LOW;
    word = last_word;
    if (taken_count != count + 1)
      fail($sformatf("%s: %0d decisions transferred with dec_ready raised for one", what, taken_count - count));
  endtask

  // take the waiting decision and complete it empty 32 cycles after its transfer
  task automatic pair_complete(string what, int bytes, output logic [63:0] word);
    pair_take(what, word);
    send_completion(completion_word(word, bytes, 1), last_taken_at + 32);
    while (cycle < last_taken_at + 32)
      @(posedge clk);
  endtask

  // read a queue's weight register and check its backlog flag
  task automatic pair_flag(string what, int queue, bit expected, string rule, output logic [11:0] weight);
    logic [31:0] value;
    reg_read(16'(queue), value);
    weight = value[11:0];
    if (value[31] !== expected)
      fail($sformatf("%s: QUEUE_WEIGHT[%04h] reads %h, backlog flag %b, expected %b; %s",
                     what, queue, value, value[31], expected, rule));
  endtask

  task automatic pair_tags(string what, int queue, logic [15:0] start, logic [15:0] finish, string rule);
    logic [31:0] value;
    reg_read(16'h4000 + 16'(queue), value);
    if (value !== {finish, start})
      fail($sformatf("%s: QUEUE_TAGS[%04h] reads S=%04h F=%04h, expected S=%04h F=%04h; %s",
                     what, queue, value[15:0], value[31:16], start, finish, rule));
  endtask

  task automatic pair_node(string what, int node, logic [2:0] state, bit rung, string rule);
    logic [31:0] value;
    reg_read(16'h9200 + 16'(node), value);
    if (value[2:0] !== state || value[11] !== rung)
      fail($sformatf("%s: NODE_STATE[%02h] reads %h, state %0d rung %b, expected state %0d rung %b; %s",
                     what, node, value, value[2:0], value[11], state, rung, rule));
  endtask

  task automatic pair_drops(string what, logic [31:0] expected);
    logic [31:0] value;
    reg_read(ADDR_DROPS, value);
    if (value !== expected)
      fail($sformatf("%s: DROPS reads %0d, expected %0d; every completion answered a transferred decision", what, value, expected));
  endtask

  // the start tag that one doorbell gives an idle queue, from V and the queue's tags before it
  task automatic pair_restart(int queue, output logic [15:0] start, output logic [15:0] vtime);
    logic [31:0] value;
    logic [31:0] tags;
    reg_read(ADDR_VTIME, value);
    vtime = value[15:0];
    reg_read(16'h4000 + 16'(queue), tags);
    start = keeps_start(tags[15:0], vtime, CHARGE_CAP) ? tags[15:0] : vtime;
  endtask

  // serve an idle queue once, so that its start tag is ahead of V when it is rung again
  task automatic pair_serve(string what, int queue);
    logic [63:0] word;
    bit offered;
    pair_single(bell_word(queue), 20);
    pair_offered(what, queue >> 6, "one doorbell on an idle queue gives a decision", offered);
    if (!offered)
      return;
    pair_complete(what, 64, word);
    pair_quiet(what, 120, "the empty completion clears the flag");
  endtask

  task automatic pair_end(string what, int failures_before, string outcome);
    pair_cases++;
    if (failures == failures_before) begin
      note($sformatf("%s: %s", what, outcome));
      return;
    end
    pair_cases_failed++;
    note($sformatf("%s: failed, the core is reset before the next case", what));
    forget_traffic();
    ready_mode = READY_LOW;
    core_reset(16);
  endtask

  // An idle queue rung twice in one cycle, by two sets or by a stop and then a set, is set once: one
  // decision with the tags of one doorbell, and none after its empty completion.
  task automatic pair_idle_set(int queue, bit stop_first, bit served);
    string what;
    logic [63:0] word;
    logic [31:0] drops;
    logic [15:0] start;
    logic [15:0] vtime;
    logic [15:0] charge;
    logic [11:0] weight;
    int failures_before;
    bit offered;
    what = $sformatf("queue %04h of node %02h, %s%s", queue, queue >> 6,
                     stop_first ? "stop on lane 0 and set on lane 1" : "set on both lanes",
                     served ? ", served before" : "");
    failures_before = failures;
    reg_read(ADDR_DROPS, drops);
    if (served)
      pair_serve(what, queue);
    pair_restart(queue, start, vtime);

    pair_bells(what, bell_word(queue, 0, stop_first), bell_word(queue));
    pair_flag(what, queue, 1, "the set on lane 1 decides the flag", weight);
    pair_tags(what, queue, start, start, "the pair restarts the tags as one doorbell does");
    pair_node(what, queue >> 6, 3'd3, 0, "the pair is applied before the node is offered, so no rung bit");

    pair_offered(what, queue >> 6, "the queue is backlogged", offered);
    if (offered) begin
      pair_complete(what, 64, word);
      if (word[21:8] != queue[13:0] || word[37:22] != start || word[53:38] != start)
        fail($sformatf("%s: decision %h for queue %04h with S=%04h F=%04h, expected queue %04h with S=F=%04h",
                       what, word, word[21:8], word[37:22], word[53:38], queue, start));
      pair_quiet(what, 150, "an empty completion clears the flag of a queue rung before its decision, so no second decision comes");
      charge = 16'(charge_whole(64, weight));
      pair_flag(what, queue, 0, "an empty completion without the rung bit clears the flag", weight);
      pair_tags(what, queue, start + charge, start + 2 * charge, "one charge of 64 bytes");
      pair_node(what, queue >> 6, 3'd0, 0, "the node has no backlog");
    end
    pair_drops(what, drops);
    pair_end(what, failures_before, $sformatf("one decision with S=F=%04h, flag clear after its empty completion", start));
  endtask

  // A set on lane 0 and a stop on lane 1 for one idle queue: the set restarts the tags, the stop
  // decides the flag, and no decision comes.
  task automatic pair_idle_stop(int queue, bit served);
    string what;
    logic [15:0] start;
    logic [15:0] vtime;
    logic [11:0] weight;
    int failures_before;
    what = $sformatf("queue %04h of node %02h, set on lane 0 and stop on lane 1%s", queue, queue >> 6,
                     served ? ", served before" : "");
    failures_before = failures;
    if (served)
      pair_serve(what, queue);
    pair_restart(queue, start, vtime);

    pair_bells(what, bell_word(queue), bell_word(queue, 0, 1), 0);
    pair_quiet(what, 100, "the stop on lane 1 decides the flag, as one stop on an idle queue gives no decision");
    pair_flag(what, queue, 0, "the stop on lane 1 decides the flag", weight);
    pair_tags(what, queue, start, start, "the set on lane 0 applies first and restarts the tags");
    pair_node(what, queue >> 6, 3'd0, 0, "the node has no backlog");
    pair_quiet(what, 100, "the stop on lane 1 decides the flag, as one stop on an idle queue gives no decision");
    pair_end(what, failures_before, $sformatf("no decision, flag clear, S=F=%04h", start));
  endtask

  // pick between two backlogged entities by the selection rule: 1 when the second wins
  function automatic bit pair_second_wins(logic [31:0] first, logic [31:0] second, logic [15:0] vtime,
                                          bit second_lower);
    bit eligible[2];
    logic [15:0] key[2];
    eligible[0] = !ahead(first[15:0], vtime);
    eligible[1] = !ahead(second[15:0], vtime);
    if (eligible[0] != eligible[1])
      return eligible[1];
    key[0] = eligible[0] ? first[31:16] : first[15:0];
    key[1] = eligible[0] ? second[31:16] : second[15:0];
    if (key[0] == key[1])
      return second_lower;
    return earlier(key[1], key[0]);
  endfunction

  // Sets for two queues of one idle node in one cycle act as both applied at once: the node's search
  // sees both, each queue has one decision, and none follows the two empty completions.
  task automatic pair_two_queues(int node, bit same_group);
    string what;
    logic [63:0] word;
    logic [31:0] drops;
    logic [31:0] tags[2];
    logic [31:0] value;
    logic [15:0] start[2];
    logic [15:0] vtime;
    logic [11:0] weight;
    int queue[2];
    int order[2];
    int failures_before;
    bit offered;
    queue[0] = node * 64 + below(64);
    do
      queue[1] = node * 64 + (same_group ? ((queue[0] % 64) & 56) + below(8) : below(64));
    while (queue[1] == queue[0] || (!same_group && queue[1] >> 3 == queue[0] >> 3));
    what = $sformatf("queues %04h and %04h of node %02h, %s", queue[0], queue[1], node,
                     same_group ? "one group" : "two groups");
    failures_before = failures;
    reg_read(ADDR_DROPS, drops);
    for (int k = 0; k < 2; k++)
      pair_restart(queue[k], start[k], vtime);

    pair_bells(what, bell_word(queue[0]), bell_word(queue[1]));
    for (int k = 0; k < 2; k++) begin
      pair_flag(what, queue[k], 1, "each set sets its queue's flag", weight);
      pair_tags(what, queue[k], start[k], start[k], "each set restarts its queue as one doorbell does");
    end
    pair_node(what, node, 3'd3, 0, "both sets apply before the node is offered, so no rung bit");

    // the node's search sees both queues, so selection orders them
    for (int k = 0; k < 2; k++) begin
      if (same_group)
        tags[k] = {start[k], start[k]};
      else
        reg_read(16'h8800 + 16'(queue[k] >> 3), tags[k]);
    end
    order[0] = pair_second_wins(tags[0], tags[1], vtime, queue[1] < queue[0]) ? 1 : 0;
    order[1] = 1 - order[0];

    for (int round = 0; round < 2; round++) begin
      int k;
      pair_offered(what, node, round == 0 ? "both queues are backlogged" : "the other queue is still backlogged", offered);
      if (!offered)
        break;
      k = dec_data[21:8] == queue[0][13:0] ? 0 : 1;
      if (dec_data[21:8] != queue[k][13:0] || (round == 1 && k == order[0])) begin
        fail($sformatf("%s: decision %h for queue %04h after %0d empty completions; each queue of the pair has exactly one",
                       what, dec_data, dec_data[21:8], round));
        break;
      end
      if (round == 0 && k != order[0])
        fail($sformatf("%s: queue %04h decided first, expected queue %04h; the node's search sees both doorbells (tags %h and %h, V=%04h)",
                       what, queue[k], queue[order[0]], tags[0], tags[1], vtime));
      order[round] = k;
      pair_complete(what, 64, word);
      cycles(40);
    end
    pair_quiet(what, 150, "each queue's flag is cleared by its empty completion, so no zero-byte decision follows");
    for (int k = 0; k < 2; k++)
      pair_flag(what, queue[k], 0, "an empty completion without the rung bit clears the flag", weight);
    reg_read(16'h9200 + 16'(node), value);
    if (value[2:0] !== 3'd0)
      fail($sformatf("%s: NODE_STATE[%02h] reads %h, expected idle", what, node, value));
    pair_drops(what, drops);
    pair_end(what, failures_before, $sformatf("queue %04h decided, then queue %04h, flags clear after their empty completions",
                                              queue[order[0]], queue[order[1]]));
  endtask

  // A queue whose decision waits at the port is rung once or by two sets in one cycle. Either way the
  // node's rung bit is set, the empty completion keeps the flag, and the queue is decided again. The
  // outcome after that decision's zero-byte completion is returned, for the pair to be compared
  // with one doorbell.
  task automatic pair_waiting(int queue, bit paired, output bit cleared, output bit later);
    string what;
    logic [63:0] word;
    logic [31:0] value;
    logic [31:0] drops;
    longint start;
    int failures_before;
    bit offered;
    what = $sformatf("queue %04h of node %02h, decision waiting, %s", queue, queue >> 6,
                     paired ? "set on both lanes" : "one set on lane 0");
    failures_before = failures;
    cleared = 0;
    later = 0;
    reg_read(ADDR_DROPS, drops);
    pair_single(bell_word(queue), 20);
    pair_offered(what, queue >> 6, "one doorbell on an idle queue gives a decision", offered);
    if (!offered) begin
      pair_end(what, failures_before, "");
      return;
    end
    pair_node(what, queue >> 6, 3'd3, 0, "the node's decision waits at the port");

    if (paired)
      pair_bells(what, bell_word(queue), bell_word(queue));
    else
      pair_single(bell_word(queue));
    pair_node(what, queue >> 6, 3'd3, 1, "a doorbell to a queue whose node is offered sets the rung bit");

    // the empty completion keeps the flag and the queue is decided again
    pair_complete(what, 64, word);
    cycles(40);
    reg_read(16'(queue), value);
    if (!value[31])
      fail($sformatf("%s: QUEUE_WEIGHT[%04h] reads %h after the empty completion, flag clear; an empty completion with the rung bit set keeps the flag",
                     what, queue, value));
    pair_offered(what, queue >> 6, "the queue stays backlogged", offered);
    if (!offered || dec_data[21:8] != queue[13:0]) begin
      if (offered)
        fail($sformatf("%s: decision for queue %04h after the empty completion, expected queue %04h",
                       what, dec_data[21:8], queue));
      pair_end(what, failures_before, "");
      return;
    end
    pair_complete(what, 0, word);

    // compared with one doorbell by the caller
    start = cycle;
    while (cycle - start < 150 && !later) begin
      @(posedge clk);
      later = dec_valid === 1'b1;
    end
    if (later) begin
      pair_take(what, word);
      send_completion(completion_word(word, 0, 1), cycle + 2);
      cycles(40);
    end
    reg_read(16'(queue), value);
    cleared = !value[31];
    pair_drops(what, drops);
    pair_end(what, failures_before, $sformatf("rung bit set, flag kept by the first empty completion, %s and %s after the zero-byte one",
                                              cleared ? "flag clear" : "flag set", later ? "a decision" : "no decision"));
  endtask

  task automatic run_doorbell_pairs();
    int first;
    int node;
    int queue;
    bit single_cleared;
    bit single_later;
    bit pair_cleared;
    bit pair_later;
    pair_cases = 0;
    pair_cases_failed = 0;
    mode = MODE_OFF;
    dma_auto = 0;
    ready_mode = READY_LOW;
    first = below(PARTS);

    // start each of the first two forms on queue 3190 of node c6, where the fault was seen
    note("doorbell pairs: sets on both lanes for one idle queue");
    for (int k = 0; k < 4; k++)
      pair_idle_set(k == 0 ? 12688 : ((3 + k) % PARTS) * 4096 + below(4096), 0, k % 2 == 1);

    note("doorbell pairs: a set on lane 0 and a stop on lane 1 for one idle queue");
    for (int k = 0; k < 4; k++)
      pair_idle_stop(k == 0 ? 12688 : ((3 + k) % PARTS) * 4096 + below(4096), k % 2 == 1);

    note("doorbell pairs: a stop on lane 0 and a set on lane 1 for one idle queue");
    for (int k = 0; k < 4; k++)
      pair_idle_set(((first + k + 2) % PARTS) * 4096 + below(4096), 1, k % 2 == 0);

    note("doorbell pairs: sets for two queues of one idle node");
    for (int k = 0; k < 4; k++)
      pair_two_queues(((first + k + 3) % PARTS) * 64 + below(64), k % 2 == 1);

    note("doorbell pairs: sets on both lanes for a queue whose decision waits, against one set");
    for (int k = 0; k < 4; k++) begin
      node = ((first + k) % PARTS) * 64 + below(64);
      queue = node * 64 + below(64);
      pair_waiting(((node + 1 + below(63)) % 64 + (node & ~63)) * 64 + below(64), 0, single_cleared, single_later);
      pair_waiting(queue, 1, pair_cleared, pair_later);
      if (single_cleared != pair_cleared || single_later != pair_later)
        fail($sformatf("doorbell pairs: queue %04h ends with its flag %s and %s after the zero-byte completion, where one doorbell ends with its flag %s and %s",
                       queue, pair_cleared ? "clear" : "set", pair_later ? "a decision" : "no decision",
                       single_cleared ? "clear" : "set", single_later ? "a decision" : "no decision"));
    end

    note($sformatf("doorbell pairs: %0d cases, %0d failed", pair_cases, pair_cases_failed));

    // weight writes that meet a pair on its node
    ports_next();
    run_pair_claims();
  endtask

  // Run: weight writes against doorbell pairs on their node

  localparam int CLAIM_OFFSET_FIRST = 2;
  localparam int CLAIM_OFFSET_LAST = 49;
  localparam int CLAIM_PHASES = 4;
  localparam int CLAIM_VARIANTS = 6;
  localparam real CLAIM_ACK_BOUND = 12.0;
  // a reg_ack missing this long after reg_req is taken as a hang, well past the 12-cycle bound
  localparam int CLAIM_ACK_WAIT = 40;
  localparam int CLAIM_OFFER_WAIT = 300;
  localparam int CLAIM_STREAM_CYCLES = 2500;

  real    clk_rise_ns = 0.0;
  real    clk_period_seen = 1.12;
  real    claim_request_ns = 0.0;
  longint claim_request_at = 0;
  bit     claim_raised = 0;
  longint claim_dma_seen = 0;
  int     claim_weights[int];
  int     claim_cases = 0;
  int     claim_failed = 0;
  int     claim_hangs = 0;
  int     claim_streams_failed = 0;
  real    claim_ack_worst = 0.0;
  string  claim_failed_cases[$];

  always @(posedge clk) begin
    clk_period_seen = $realtime - clk_rise_ns;
    clk_rise_ns = $realtime;
  end

  // Raise a request at a falling reg_clk edge whose clk phase falls in the quarter given (any when
  // negative), in one of its three twelfths picked at random. The phase is the fraction of a clk
  // period from the last rising clk edge to the rise of reg_req. With clk at 1.12 ns, reg_clk edges
  // fall at 14 phases, so every twelfth holds at least one.
  task automatic claim_raise(input bit write, input logic [15:0] addr, input logic [31:0] data,
                             input int phase_bin, output real phase);
    int window;
    while (reg_busy || reg_down)
      @(posedge reg_clk);
    reg_busy = 1;
    @(negedge reg_clk);
    reg_write = write;
    reg_addr = addr;
    reg_wdata = data;
    window = phase_bin * 3 + below(3);
    for (int waited = 0; waited < 32; waited++) begin
      @(negedge reg_clk);
      phase = ($realtime - clk_rise_ns) / clk_period_seen;
      if (phase_bin < 0 || int'($floor(phase * real'(CLAIM_PHASES * 3))) == window)
        break;
    end
    reg_req = 1;
    claim_request_ns = $realtime;
    claim_request_at = cycle;
    claim_raised = 1;
  endtask

  // Wait a bounded time for reg_ack and close the handshake. A request that gets no reg_ack is
  // dropped, and the caller then resets the port and the core.
  task automatic claim_finish(input string what, input string access, output bit acked,
                              output logic [31:0] rdata, output real taken);
    acked = 0;
    for (int waited = 0; waited < CLAIM_ACK_WAIT && !acked; waited++) begin
      @(negedge reg_clk);
      acked = reg_ack === 1'b1;
    end
    rdata = reg_rdata;
    taken = acked ? (reg_ack_rose_ns - claim_request_ns) / 10.0 : -1.0;
    reg_req = 0;
    claim_raised = 0;
    if (!acked) begin
      fail($sformatf("%s: no reg_ack for the %s within %0d reg_clk cycles of reg_req (bound %0.0f); dec_valid=%b db0_ready=%b db1_ready=%b",
                     what, access, CLAIM_ACK_WAIT, CLAIM_ACK_BOUND, dec_valid, db0_ready, db1_ready));
      reg_busy = 0;
      return;
    end
    if (taken > claim_ack_worst)
      claim_ack_worst = taken;
    if (taken > CLAIM_ACK_BOUND)
      fail($sformatf("%s: reg_ack for the %s rose %0.1f reg_clk cycles after reg_req, bound %0.0f",
                     what, access, taken, CLAIM_ACK_BOUND));
    for (int waited = 0; waited < CLAIM_ACK_WAIT && reg_ack !== 1'b0; waited++)
      @(negedge reg_clk);
    if (reg_ack !== 1'b0)
      fail($sformatf("%s: reg_ack stuck high after the %s", what, access));
    reg_accesses++;
    last_port_at = cycle;
    reg_busy = 0;
  endtask

  task automatic claim_access(input string what, input bit write, input logic [15:0] addr,
                              input logic [31:0] data, output bit acked, output logic [31:0] rdata);
    real phase;
    real taken;
    claim_raise(write, addr, data, -1, phase);
    claim_finish(what, $sformatf("%s of %04h", write ? "write" : "read", addr), acked, rdata, taken);
  endtask

  // drop the lanes, reset the register port and then the core, as a host does after a hang
  task automatic claim_recover(string what);
    note($sformatf("%s: the register port and the core are reset before the next case", what));
    reg_req = 0;
    claim_raised = 0;
    lanes_withdrawn = 1;
    cycles(2);
    lanes_withdrawn = 0;
    mode = MODE_OFF;
    dma_auto = 0;
    ready_mode = READY_LOW;
    recover_port();
    core_reset(16);
    claim_weights.delete();
  endtask

  function automatic int claim_new_weight(int queue);
    int weight;
    do
      weight = between(1, 4095);
    while (claim_weights.exists(queue) ? weight == claim_weights[queue] : weight == 512);
    return weight;
  endfunction

  // Write QUEUE_WEIGHT[write_queue] with dec_ready low while a pair of set doorbells for the same
  // node is taken offset cycles after reg_req rises. The write must be acknowledged in bound and
  // read back, and each queue of the pair must be decided once, after which its empty completion
  // leaves the node quiet.
  task automatic claim_case(int variant, int write_queue, int first, int second, int weight,
                            int offset, int phase_bin, output bit failed, output real phase);
    string what;
    logic [63:0] word;
    logic [31:0] value;
    logic [15:0] bells[2];
    longint took_at;
    longint start;
    real taken;
    int remaining[$];
    int node;
    int failures_before;
    bit acked;

    node = write_queue >> 6;
    what = $sformatf("variant %0d, QUEUE_WEIGHT[%04h] = %03h with %s %04h and %04h of node %02h %0d cycles after reg_req, phase bin %0d",
                     variant, write_queue, weight, first == second ? "a same-queue pair" : "a pair on",
                     first, second, node, offset, phase_bin);
    failures_before = failures;
    failed = 0;
    phase = 0.0;
    if (dec_valid === 1'b1)
      fail($sformatf("%s: decision %h waits at the port before the case", what, dec_data));

    // raise the write and ring the pair at its offset
    bells[0] = bell_word(first);
    bells[1] = bell_word(second);
    took_at = -1;
    claim_raised = 0;
    fork
      begin
        claim_raise(1, 16'(write_queue), 32'(weight), phase_bin, phase);
        claim_finish(what, "weight write", acked, value, taken);
      end
      begin
        wait (claim_raised);
        while (cycle < claim_request_at + offset - 1)
          @(negedge clk);
        lane0.push_back(bells[0]);
        lane1.push_back(bells[1]);
        for (int waited = 0; waited < 40 && took_at < 0; waited++) begin
          @(posedge clk);
          if (db0_valid && db0_ready === 1'b1 && db0_data == bells[0]
              && db1_valid && db1_ready === 1'b1 && db1_data == bells[1])
            took_at = cycle;
        end
      end
    join
    if (took_at < 0)
      fail($sformatf("%s: the two doorbells were not taken in one cycle", what));
    else if (took_at != claim_request_at + offset)
      fail($sformatf("%s: the pair was taken %0d cycles after reg_req", what, took_at - claim_request_at));
    if (!acked) begin
      claim_hangs++;
      start = cycle;
      while (dec_valid !== 1'b1 && cycle - start < 100)
        @(posedge clk);
      if (dec_valid !== 1'b1)
        note($sformatf("%s: hang, no reg_ack and no decision loaded", what));
    end else begin
      claim_weights[write_queue] = weight;

      // read the weight back
      claim_access(what, 0, 16'(write_queue), 0, acked, value);
      if (acked && value !== {20'd0, 12'(weight)})
        fail($sformatf("%s: QUEUE_WEIGHT[%04h] reads %h, expected weight %03h and no backlog",
                       what, write_queue, value, weight));

      // take one decision of each queue of the pair
      remaining.push_back(first);
      if (second != first)
        remaining.push_back(second);
      while (acked && remaining.size() != 0) begin
        int found[$];
        start = cycle;
        while (dec_valid !== 1'b1 && cycle - start < CLAIM_OFFER_WAIT)
          @(posedge clk);
        if (dec_valid !== 1'b1) begin
          fail($sformatf("%s: no decision loaded for node %02h within %0d cycles, queues %p still backlogged",
                         what, node, CLAIM_OFFER_WAIT, remaining));
          break;
        end
        found = remaining.find_first_index(q) with (q == int'(dec_data[21:8]));
        if (found.size() == 0 || dec_data[7:0] != 8'(node)) begin
          fail($sformatf("%s: decision %h for queue %04h, expected one of queues %p of node %02h",
                         what, dec_data, dec_data[21:8], remaining, node));
          break;
        end
        remaining.delete(found[0]);
        pair_take(what, word);
        send_completion(completion_word(word, 64, 1), cycle + 2);
      end
      if (failures == failures_before)
        pair_quiet(what, 100, "each queue of the pair is cleared by its empty completion");
    end

    claim_cases++;
    if (failures != failures_before) begin
      failed = 1;
      claim_failed++;
      claim_failed_cases.push_back(what);
      note($sformatf("%s: FAILED", what));
      claim_recover(what);
    end
  endtask

  // pick a queue of the node other than the ones given
  function automatic int claim_other_queue(int node, int avoid0, int avoid1 = -1);
    int queue;
    do
      queue = node * 64 + below(64);
    while (queue == avoid0 || queue == avoid1);
    return queue;
  endfunction

  task automatic claim_sweep();
    int write_queue;
    int first;
    int second;
    int node;
    int weight;
    int failed_here;
    real phase;
    string phases;
    bit failed;
    note($sformatf("pair claims: weight writes with a doorbell pair on their node %0d to %0d cycles after reg_req, %0d variants",
                   CLAIM_OFFSET_FIRST, CLAIM_OFFSET_LAST, CLAIM_VARIANTS));
    for (int offset = CLAIM_OFFSET_FIRST; offset <= CLAIM_OFFSET_LAST; offset++) begin
      failed_here = 0;
      phases = "";
      for (int variant = 0; variant < CLAIM_VARIANTS; variant++) begin
        // queue 5962 of node 5d with QUEUE_WEIGHT[5963], queues 14834 and 14809 of node e7 with
        // QUEUE_WEIGHT[14790], then a random node; a same-queue pair, then two queues
        case (variant / 2)
          0: begin
            write_queue = 5963;
            first = 5962;
            second = variant % 2 == 0 ? 5962 : claim_other_queue(93, 5962, 5963);
          end
          1: begin
            write_queue = 14790;
            first = 14834;
            second = variant % 2 == 0 ? 14834 : 14809;
          end
          default: begin
            node = below(NODES);
            write_queue = node * 64 + below(64);
            first = claim_other_queue(node, write_queue);
            second = variant % 2 == 0 ? first : claim_other_queue(node, write_queue, first);
          end
        endcase
        weight = offset == CLAIM_OFFSET_FIRST && variant == 0 ? 12'h31c : claim_new_weight(write_queue);
        claim_case(variant, write_queue, first, second, weight, offset, (offset + variant) % CLAIM_PHASES,
                   failed, phase);
        phases = {phases, $sformatf(" %0.2f", phase)};
        if (failed)
          failed_here++;
      end
      note($sformatf("pair claims: offset %0d, phases%s, %0d of %0d cases failed",
                     offset, phases, failed_here, CLAIM_VARIANTS));
    end
  endtask

  // Streams: both lanes ring one node while weight writes to its other queues follow one another

  // The scoreboard stays off in the streams. With both lanes ringing one node, a doorbell lands
  // long after its transfer, and the scoreboard cannot follow a stop and a set that land after a
  // decision of their queue.
  bit claim_dma = 0;

  // complete each transferred decision 0 to 3 cycles after its transfer, or hold the completions
  // and send them in a burst, one a cycle, alternating bank pairs
  localparam int CLAIM_BURST = 48;

  bit claim_burst = 0;
  logic [63:0] claim_held[$];
  longint claim_held_since = 0;

  always @(negedge clk) begin
    if (claim_dma && taken_count != claim_dma_seen) begin
      claim_dma_seen = taken_count;
      if (!claim_burst)
        send_completion(completion_word(last_word, 64, 0), last_taken_at + between(0, 3));
      else begin
        if (claim_held.size() == 0)
          claim_held_since = cycle;
        claim_held.push_back(last_word);
      end
    end
    if (claim_dma && claim_held.size() != 0
        && (claim_held.size() >= CLAIM_BURST || cycle - claim_held_since > 200)) begin
      logic [63:0] banks[2][$];
      int sent;
      foreach (claim_held[k])
        banks[claim_held[k][11]].push_back(claim_held[k]);
      sent = 0;
      while (banks[0].size() + banks[1].size() != 0) begin
        for (int bank = 0; bank < 2; bank++)
          if (banks[bank].size() != 0) begin
            send_completion(completion_word(banks[bank].pop_front(), 64, 0), cycle + 1 + sent);
            sent++;
          end
      end
      claim_held.delete();
    end
  end

  // Queues 0 and 1 of the node are only set, so that the node stays backlogged, queues 2 to 7 are
  // set and stopped, and the writes go to queues 32 to 63. Unpaced, each lane offers a doorbell in
  // every cycle. Paced, both lanes offer a pair when both readies are high, which gives many more
  // pairs. Others is the count of other nodes of the partition kept backlogged, which crowd the
  // pipeline with completions and, paced, take half the pairs. Each node that is due, from its
  // completion to its next decision, must be decided within the bound when it is alone, and some
  // node within the bound when others share the port with it.
  task automatic claim_stream(int node, int others, bit paced, bit burst = 0);
    string what;
    longint start;
    longint waited;
    longint longest;
    longint any_longest;
    longint stuck;
    longint stuck_longest;
    longint count;
    longint bells_before;
    longint due_since;
    int nodes[$];
    int kept[$];
    int other;
    int writes;
    int write_queue;
    int queue;
    int kind;
    int failures_before;
    bit loaded;
    bit writing;
    bit hung;
    bit overdue;
    logic [31:0] last_write[2];

    failures_before = failures;
    loaded = others != 0;
    what = $sformatf("stream on node %02h%s%s%s", node, loaded ? $sformatf(" with %0d busy nodes beside it", others) : "",
                     paced ? ", pairs offered on both readies" : ", both lanes in every cycle",
                     burst ? ", completions in bursts" : "");
    core_reset(16);
    claim_weights.delete();
    mode = MODE_OFF;
    dma_auto = 0;
    claim_dma_seen = taken_count;
    claim_held.delete();
    claim_burst = burst;
    claim_dma = 1;
    ready_mode = READY_HIGH;
    lane_gap_percent = 0;
    nodes.push_back(node);
    for (int n = node & ~63; nodes.size() <= others; n++)
      if (n != node)
        nodes.push_back(n);
    for (int k = 0; k < 4; k++)
      ring(node * 64 + k, 0, 0, k % 2);
    kept.push_back(0);
    for (int k = 1; k < nodes.size(); k++) begin
      kept.push_back((k % 2) * 8 + below(8));
      ring(nodes[k] * 64 + kept[k], 0, 0, k % 2);
    end
    lanes_wait(2000);
    start = cycle;
    while (node_dec_at[node] < 0 && cycle - start < 200)
      @(posedge clk);
    if (node_dec_at[node] < 0)
      fail($sformatf("%s: no first decision within 200 cycles of the doorbells", what));

    // stream
    note($sformatf("pair claims: %s, back-to-back weight writes for %0d cycles", what, CLAIM_STREAM_CYCLES));
    longest = 0;
    any_longest = 0;
    stuck = 0;
    stuck_longest = 0;
    writes = 0;
    hung = 0;
    overdue = 0;
    writing = 1;
    last_write = '{0, 0};
    count = taken_count;
    bells_before = bells_taken;
    fork
      begin
        bit acked;
        logic [31:0] value;
        while (writing && !hung) begin
          write_queue = node * 64 + 32 + below(32);
          claim_weights[write_queue] = claim_new_weight(write_queue);
          claim_access(what, 1, 16'(write_queue), 32'(claim_weights[write_queue]), acked, value);
          if (!acked)
            hung = 1;
          else begin
            writes++;
            last_write = '{write_queue, claim_weights[write_queue]};
          end
        end
      end
      begin
        start = cycle;
        while (cycle < start + CLAIM_STREAM_CYCLES && !hung) begin
          @(posedge clk);
          for (int lane = 0; lane < 2; lane++)
            while (!paced && (lane == 0 ? lane0.size() : lane1.size()) < 2) begin
              kind = below(10);
              queue = node * 64 + (kind < 4 ? below(2) : 2 + below(6));
              ring(queue, 0, kind >= 7, lane);
            end
          if (paced && lane0.size() == 0 && lane1.size() == 0 && !db0_valid && !db1_valid
              && db0_ready === 1'b1 && db1_ready === 1'b1) begin
            other = loaded && chance(50) ? 1 + below(others) : 0;
            for (int lane = 0; lane < 2; lane++) begin
              kind = below(10);
              if (other == 0)
                queue = node * 64 + (kind < 4 ? below(2) : 2 + below(6));
              else
                queue = nodes[other] * 64 + (kept[other] + 1 + below(63)) % 64;
              ring(queue, 0, kind >= 7, lane);
            end
          end

          // a node is due from its completion until its next decision
          due_since = -1;
          foreach (nodes[k])
            if (node_cpl_at[nodes[k]] > node_dec_at[nodes[k]] && cycle > node_cpl_at[nodes[k]]
                && (due_since < 0 || node_cpl_at[nodes[k]] < due_since))
              due_since = node_cpl_at[nodes[k]];
          if (node_cpl_at[node] > node_dec_at[node] && cycle > node_cpl_at[node]) begin
            waited = cycle - node_cpl_at[node];
            if (waited > longest)
              longest = waited;
            if (!loaded && waited > DECISION_BOUND && !overdue) begin
              overdue = 1;
              fail($sformatf("%s: node %02h backlogged and free since its completion at cycle %0d, no decision for %0d cycles with dec_ready high (bound %0d)",
                             what, node, node_cpl_at[node], waited, DECISION_BOUND));
            end
          end
          if (due_since >= 0) begin
            waited = cycle - (last_taken_at > due_since ? last_taken_at : due_since);
            if (waited > any_longest)
              any_longest = waited;
            if (waited > DECISION_BOUND && !overdue) begin
              overdue = 1;
              fail($sformatf("%s: a node backlogged and free since cycle %0d, no decision for %0d cycles with dec_ready high (bound %0d)",
                             what, due_since, waited, DECISION_BOUND));
            end
          end
          if (db0_ready !== 1'b1 && db1_ready !== 1'b1) begin
            stuck++;
            if (stuck > stuck_longest)
              stuck_longest = stuck;
          end else
            stuck = 0;
        end
        writing = 0;
      end
    join
    claim_dma = 0;
    if (hung || overdue)
      note($sformatf("%s: %s at cycle %0d, %0d cycles into the stream, db0_ready and db1_ready both low for the last %0d cycles",
                     what, hung ? "hang" : "overdue decision", cycle, cycle - start, stuck));
    note($sformatf("%s: %0d decisions, %0d doorbells taken, %0d writes, longest wait of the free node %0d cycles%s, both lanes refused for at most %0d cycles",
                   what, taken_count - count, bells_taken - bells_before, writes, longest,
                   loaded ? $sformatf(" and of any decision %0d", any_longest) : "", stuck_longest));

    // read back the last weight written
    lanes_withdrawn = 1;
    cycles(2);
    lanes_withdrawn = 0;
    if (!hung && writes != 0) begin
      bit acked;
      logic [31:0] value;
      claim_access(what, 0, 16'(last_write[0]), 0, acked, value);
      if (acked && value[11:0] !== last_write[1][11:0])
        fail($sformatf("%s: QUEUE_WEIGHT[%04h] reads %h, last written %03h", what, last_write[0], value, last_write[1]));
    end
    ready_mode = READY_LOW;
    if (failures != failures_before) begin
      claim_streams_failed++;
      claim_recover(what);
    end
  endtask

  task automatic run_pair_claims();
    int part;
    claim_cases = 0;
    claim_failed = 0;
    claim_hangs = 0;
    claim_ack_worst = 0.0;
    claim_failed_cases.delete();
    mode = MODE_OFF;
    dma_auto = 0;
    ready_mode = READY_LOW;
    lane_gap_percent = 0;
    claim_weights.delete();

    claim_sweep();
    note($sformatf("pair claims: %0d cases, %0d failed, %0d of them hung, worst reg_ack %0.1f reg_clk cycles (bound %0.0f)",
                   claim_cases, claim_failed, claim_hangs, claim_ack_worst, CLAIM_ACK_BOUND));
    foreach (claim_failed_cases[i])
      note($sformatf("pair claims: failed case %s", claim_failed_cases[i]));

    part = below(PARTS);
    claim_streams_failed = 0;
    claim_stream(93, 0, 0);
    claim_stream(231, 0, 0);
    claim_stream(part * 64 + below(64), 0, 0);
    claim_stream(((part + 1) % PARTS) * 64 + below(64), 0, 1);
    claim_stream(((part + 2) % PARTS) * 64 + below(64), 63, 1);
    claim_stream(((part + 3) % PARTS) * 64 + below(64), 63, 1, 1);
    note($sformatf("pair claims: %0d of 6 streams failed, worst reg_ack %0.1f reg_clk cycles", claim_streams_failed, claim_ack_worst));
    mode = MODE_OFF;
    dma_auto = 0;
    ready_mode = READY_LOW;
  endtask

  // Run: a weight write whose acknowledge meets the fall of rst_n

  // reg_clk runs at 10 ns, so the edge after a falling one comes 5 ns later
  localparam real RACE_HALF_NS = 5.0;

  bit     race_watch = 0;
  // set by the race script's probe: the port sees done with the request pending and the core live
  logic   race_port_ready = 1'b0;
  bit     race_zero = 0;
  int     race_rises = 0;
  int     race_rises_idle = 0;
  real    race_rise_ns = 0.0;
  longint race_rise_cycle = -1;
  int     race_at_edge = 0;
  int     race_again = 0;
  int     race_failed = 0;

  always @(posedge reg_ack) begin
    if (race_watch) begin
      race_rises++;
      race_rise_ns = $realtime;
      race_rise_cycle = cycle;
      if (reg_req !== 1'b1)
        race_rises_idle++;
    end
  end

  task automatic race_raise(input bit write, input logic [15:0] addr, input logic [31:0] data, output int rises);
    @(negedge reg_clk);
    reg_write = write;
    reg_addr = addr;
    reg_wdata = data;
    @(negedge reg_clk);
    reg_req = 1;
    rises = race_rises;
  endtask

  // Lower the request at the first falling reg_clk edge that sees reg_ack high, wait for reg_ack to
  // fall, and check that it rose exactly once for the request.
  task automatic race_finish(input string what, input string access, input int rises,
                             output logic [31:0] rdata, output real ack_ns, output bit acked);
    acked = 0;
    rdata = 'x;
    ack_ns = 0.0;
    for (int waited = 0; waited < 200 && !acked; waited++) begin
      @(negedge reg_clk);
      if (reg_ack === 1'b1) begin
        acked = 1;
        rdata = reg_rdata;
        ack_ns = race_rise_ns;
      end
    end
    reg_req = 0;
    if (!acked) begin
      fail($sformatf("%s: no reg_ack for the %s within 200 reg_clk cycles", what, access));
      return;
    end
    for (int waited = 0; waited < 200 && reg_ack !== 1'b0; waited++)
      @(negedge reg_clk);
    if (reg_ack !== 1'b0)
      fail($sformatf("%s: reg_ack stuck high after the %s", what, access));
    if (race_rises - rises != 1)
      fail($sformatf("%s: reg_ack rose %0d times for the %s, expected once", what, race_rises - rises, access));
  endtask

  // Raise a weight write, or an ID read, and assert rst_n for 16 cycles at an offset from the reg_clk
  // edge at which reg_ack would rise, positive before it. After init, read ID and the weight, the
  // weight first after a read, so that an access served twice shows in either order.
  task automatic race_trial(int index, int offset_ps, bit read);
    string what;
    string outcome;
    string access;
    int queue;
    int rises;
    int edges;
    int failures_before;
    logic [11:0] weight;
    logic [11:0] expected;
    logic [31:0] value;
    logic [31:0] weight_read;
    real edge_ns;
    real ack_ns;
    bit found;
    bit acked;
    bit at_edge;

    failures_before = failures;
    queue = below(QUEUES);
    do
      weight = 12'(between(1, 4095));
    while (weight == 12'd512);
    if (index == 0) begin
      queue = 'h38d2;
      weight = 12'hf2f;
    end
    access = read ? "ID read" : "write";
    what = $sformatf("trial %0d, %s, rst_n %0d ps %s the edge", index,
                     read ? "ID read" : $sformatf("QUEUE_WEIGHT[%04h] = %0d", queue, weight),
                     offset_ps > 0 ? offset_ps : -offset_ps, offset_ps > 0 ? "before" : "after");
    wait (!reg_busy && !core_down);
    reg_busy = 1;
    if (read)
      race_raise(0, ADDR_ID, 0, rises);
    else
      race_raise(1, 16'(queue), {20'd0, weight}, rises);

    // The port raises reg_ack at the first edge that sees done with the request pending and the
    // core live, so that edge is the one after the falling edge at which these are first seen.
    found = 0;
    edges = 1;
    while (edges < 40 && !found) begin
      @(negedge reg_clk);
      edges++;
      found = race_port_ready === 1'b1 && reg_ack === 1'b0;
    end
    if (!found) begin
      fail($sformatf("%s: done never reached the port within 40 reg_clk cycles of the request", what));
      race_finish(what, access, rises, value, ack_ns, acked);
      reg_busy = 0;
      race_failed++;
      return;
    end
    edge_ns = $realtime + RACE_HALF_NS;

    fork
      begin
        #(RACE_HALF_NS - real'(offset_ps) / 1000.0);
        core_reset_assert();
        forget_traffic();
        cycles(16);
        core_reset_release();
        epoch_now = epoch_now + 9'd1;
        reset_checkers(0);
        wait_init();
      end
      race_finish(what, access, rises, value, ack_ns, acked);
    join
    reg_busy = 0;

    // The access ends in one of the interface's two cases: acknowledged at the edge, where rst_n
    // falls within the flops' setup, so that init undoes a write, or held and performed again after
    // init.
    at_edge = acked && ack_ns > edge_ns - 0.0005 && ack_ns < edge_ns + 0.0005;
    expected = 12'd512;
    if (!acked) begin
      outcome = "no acknowledge";
    end else if (at_edge) begin
      outcome = "acknowledged at the edge";
      race_at_edge++;
    end else if (race_rise_cycle > init_end_at) begin
      outcome = $sformatf("acknowledged %0d cycles after init", race_rise_cycle - init_end_at);
      if (!read)
        expected = weight;
      race_again++;
    end else begin
      outcome = $sformatf("acknowledged at %0.3f ns", ack_ns);
      fail($sformatf("%s: reg_ack rose at %0.3f ns, %0.3f ns after the edge and before init ended; an access pending at the reset is completed after init",
                     what, ack_ns, ack_ns - edge_ns));
    end
    if (acked && read && value !== ID_VALUE)
      fail($sformatf("%s: the ID read %s returns %h, expected %h", what, outcome, value, ID_VALUE));
    if (acked && offset_ps < 0 && !at_edge)
      fail($sformatf("%s: rst_n fell after the edge at %0.3f ns, and reg_ack did not rise at it (%s)",
                     what, edge_ns, outcome));
    if (acked && offset_ps > 0 && at_edge && race_zero)
      fail($sformatf("%s: with no flop delays, reg_ack rose at the edge at %0.3f ns although rst_n fell before it",
                     what, edge_ns));

    // ID and the weight, each acknowledged once with its own data
    for (int step = 0; step < 2; step++) begin
      if ((step == 0) != read) begin
        race_raise(0, ADDR_ID, 0, rises);
        race_finish(what, "ID read after init", rises, value, ack_ns, acked);
        if (acked && value !== ID_VALUE)
          fail($sformatf("%s: the ID read after init returns %h, expected %h (%s %s)", what, value, ID_VALUE,
                         access, outcome));
      end else begin
        race_raise(0, 16'(queue), 0, rises);
        race_finish(what, "weight read after init", rises, weight_read, ack_ns, acked);
        if (acked && weight_read[11:0] !== expected)
          fail($sformatf("%s: QUEUE_WEIGHT[%04h] reads %0d after init, expected %0d (%s %s)",
                         what, queue, weight_read[11:0], expected, access, outcome));
      end
    end
    repeat (4)
      @(negedge reg_clk);
    if (race_rises_idle != 0) begin
      fail($sformatf("%s: reg_ack rose %0d times with reg_req low", what, race_rises_idle));
      race_rises_idle = 0;
    end
    if (failures != failures_before)
      race_failed++;
    note($sformatf("%s: rising edge %0d after reg_req, %s %s, weight %0d after init%s", what, edges, access, outcome,
                   weight_read[11:0], failures != failures_before ? ", FAILED" : ""));
  endtask

  task automatic run_reg_race();
    int index;
    int after[$];
    race_zero = $test$plusargs("race_zero");
    mode = MODE_OFF;
    dma_auto = 0;
    ready_mode = READY_LOW;
    race_watch = 1;
    note(race_zero ? "control: every flop and gate enable of the register port with no delay"
                   : "flops and gate enables of the register port with their own delays");

    // writes at every picosecond before the edge, reads at every third, and a few of each after it
    index = 0;
    for (int offset = 1; offset <= 40; offset++) begin
      race_trial(index, offset, 0);
      index++;
      if (offset % 3 == 1) begin
        race_trial(index, offset, 1);
        index++;
      end
    end
    after = '{1, 2, 5, 20};
    foreach (after[i]) begin
      race_trial(index, -after[i], i % 2 == 1);
      index++;
    end
    race_watch = 0;
    note($sformatf("%0d trials: %0d accesses acknowledged at the edge, %0d performed again after init, %0d trials failed",
                   index, race_at_edge, race_again, race_failed));
    $display("FIGURE reg_race_at_edge %0d", race_at_edge);
    $display("FIGURE reg_race_again %0d", race_again);
  endtask

  // Run: the port cases one after another, each from a core reset

  task automatic ports_next();
    mode = MODE_OFF;
    traffic_running = 0;
    dma_auto = 0;
    dma_drain = 0;
    dma_empty_percent = 25;
    dma_min_bytes = 0;
    dma_max_bytes = 9216;
    dma_fixed_bytes = -1;
    dma_min_delay = 2;
    dma_max_delay = 300;
    ready_mode = READY_LOW;
    ready_percent = 100;
    lane_gap_percent = 0;
    cycles(20);
    core_reset();
  endtask

  task automatic run_ports();
    run_doorbell_stream();
    ports_next();
    run_lane_turns();
    ports_next();
    run_reset_edges();
    ports_next();
    run_reset_write();
    ports_next();
    run_stray_copy();
    ports_next();
    run_doorbell_pairs();
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    verbose = $test$plusargs("verbose");
    rng_state = 64'h9e37_79b9_7f4a_7c15 ^ (longint'(seed) * 64'h0000_0100_0000_01b3);
    repeat (4)
      void'(next_random());
    for (int n = 0; n < NODES; n++) begin
      node_cpl_at[n] = -1;
      node_dec_at[n] = -1;
      node_bell_at[n] = -1;
    end
    $display("[%s] seed %0d, clk period %0.4f ns", test_name, seed, period_ns);
    power_on();
    case (test_name)
      "random": run_random();
      "workload": run_workload();
      "fairness": run_fairness();
      "resets": run_resets();
      "review": run_review();
      "corner_cases": run_corner_cases();
      "registers": run_registers();
      "quiescent": run_quiescent();
      "partitions": run_partitions();
      "reg_reset": run_reg_reset();
      "doorbell_stream": run_doorbell_stream();
      "lane_turns": run_lane_turns();
      "reset_edges": run_reset_edges();
      "reset_write": run_reset_write();
      "stray_copy": run_stray_copy();
      "doorbell_pairs": run_doorbell_pairs();
      "pair_claims": run_pair_claims();
      "reg_race": run_reg_race();
      "ports": run_ports();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
