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
      on_bell(db0_data);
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

  function automatic void on_bell(logic [15:0] word);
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
        step_event(EVENT_BELL, word, 0, cycle);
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
      EVENT_BELL: model.doorbell(data[13:0], data[14], data[15]);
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
    // Partition 3 gives the figure, and partition 0 is the instance that the partition's mutant runs
    // change. The other two partitions would repeat the same burst.
    if (only == "" || only == "r10") begin
      step_fresh();
      review_r10(3);
      review_r10(0);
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
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
