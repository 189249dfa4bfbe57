// Register port reset probe
// Run: tests/cases/eco1_probe.sh [frozen|eco1]. On the frozen RTL a request that reaches
// the port on the edge that ends its reset (raised 0 to 2 reg_clk cycles after the
// release of reg_rst_n, or held through it) is never acknowledged unless alive reaches
// the core first. On ECO 1 every request is acknowledged within its bound with its own data.
`timescale 1ns/1ps

module eco1_probe_tb;

  localparam logic [15:0] ADDR_ID = 16'hf000;
  localparam logic [15:0] ADDR_VWEIGHT = 16'hf003;
  localparam logic [15:0] ADDR_QUEUE = 16'h1234;
  localparam logic [15:0] ADDR_NEIGHBOUR = 16'h1235;
  localparam logic [31:0] ID = 32'h5458_5301;
  localparam logic [31:0] NEIGHBOUR = 32'h0000_0a5c;
  localparam int LOCK_LIMIT = 100;

  logic        clk = 0;
  logic        reg_clk = 0;
  logic        rst_n = 0;
  logic        reg_rst_n = 0;
  logic        reg_req = 0;
  logic        reg_write = 0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  wire         reg_ack;
  wire  [31:0] reg_rdata;
  wire  [19:0] scan_out;
  wire         dec_valid;
  wire  [63:0] dec_data;
  wire         db0_ready;
  wire         db1_ready;

  txs_top dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .reg_clk   (reg_clk),
    .reg_rst_n (reg_rst_n),
    .scan_en   (1'b0),
    .test_mode (1'b0),
    .scan_in   (20'd0),
    .scan_out  (scan_out),
    .dec_valid (dec_valid),
    .dec_ready (1'b0),
    .dec_data  (dec_data),
    .cpl_valid (1'b0),
    .cpl_data  (40'd0),
    .db0_valid (1'b0),
    .db0_ready (db0_ready),
    .db0_data  (16'd0),
    .db1_valid (1'b0),
    .db1_ready (db1_ready),
    .db1_data  (16'd0),
    .reg_req   (reg_req),
    .reg_ack   (reg_ack),
    .reg_write (reg_write),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_rdata (reg_rdata)
  );

  // Clocks

  always #0.5599 clk = ~clk;

  initial begin
    #3.217;
    forever #5.0 reg_clk = ~reg_clk;
  end

  // Flag order at the core

  // A synchronizer that resolves late gives its flag one more clk cycle. Mode 1 delays
  // pending (alive arrives first, and pending falls after the abort rises), mode 2
  // delays alive (pending arrives first, and the abort rises after pending falls).
  int   skew = 0;
  logic pending_late = 0;
  logic alive_late = 0;

  always @(posedge clk) begin
    pending_late <= dut.u_pending_sync.stage2;
    alive_late <= dut.u_abort_sync.stage2;
  end

  initial begin
    force dut.pending_core = (skew == 1) ? pending_late : dut.u_pending_sync.stage2;
    force dut.port_alive_core = (skew == 2) ? alive_late : dut.u_abort_sync.stage2;
  end

  // Engine watch

  int         starts = 0;
  int         abort_state = -1;
  bit         abort_ack = 0;
  bit         abort_remote = 0;
  bit         abort_seen [8];
  bit         abort_last = 0;
  int         abort_run = 0;
  int         abort_shortest = 1 << 30;
  int         drain_run = 0;
  int         drain_longest = 0;
  int         drain_free = 0;
  int         done_run = 0;
  int         done_short = 0;
  bit         trace = 0;
  logic [8:0] watched;
  logic [8:0] watched_last;

  always @(posedge clk) begin
    if (dut.u_reg_engine.start === 1'b1)
      starts++;
    if (dut.u_reg_engine.abort === 1'b1 && !dut.u_reg_engine.rst) begin
      abort_seen[dut.u_reg_engine.state] = 1;
      if (!abort_last) begin
        abort_state = dut.u_reg_engine.state;
        abort_ack = dut.u_reg_engine.remote_ack;
        abort_remote = dut.u_reg_engine.remote_access;
      end
    end
    if (abort_last && dut.u_reg_engine.abort !== 1'b1 && abort_run < abort_shortest)
      abort_shortest = abort_run;
    abort_run = (dut.u_reg_engine.abort === 1'b1) ? abort_run + 1 : 0;
    abort_last = dut.u_reg_engine.abort === 1'b1;
    if (dut.u_reg_engine.done === 1'b1) begin
      done_run++;
    end else begin
      if (done_run > 0 && done_run < 9 && dut.u_reg_engine.rst === 1'b1)
        done_short++;
      done_run = 0;
    end
    if (dut.u_reg_engine.state == 4 && !dut.u_reg_engine.rst) begin
      drain_run++;
      if (dut.u_reg_engine.abort !== 1'b1)
        drain_free++;
    end else begin
      if (drain_run > drain_longest)
        drain_longest = drain_run;
      drain_run = 0;
    end
    watched = {dut.u_reg_engine.rst, dut.init_done, dut.u_reg_engine.pending, dut.u_reg_engine.abort,
               dut.u_reg_engine.armed, dut.u_reg_engine.state, dut.u_reg_engine.done};
    if (trace && watched !== watched_last)
      $display("  %9.3f ns rst=%b init_done=%b pending=%b abort=%b armed=%b state=%s done=%b",
               $realtime, dut.u_reg_engine.rst, dut.init_done, dut.u_reg_engine.pending,
               dut.u_reg_engine.abort, dut.u_reg_engine.armed, state_name(dut.u_reg_engine.state),
               dut.u_reg_engine.done);
    watched_last = watched;
  end

  // Results

  int cases = 0;
  int passed = 0;
  int failed = 0;
  int locked = 0;

  function automatic string state_name(int state);
    case (state)
      0: return "IDLE";
      1: return "DECODE";
      2: return "REMOTE";
      3: return "DONE";
      4: return "DRAIN";
      default: return "none";
    endcase
  endfunction

  function automatic void verdict(string name, bit good, string detail);
    cases++;
    if (good)
      passed++;
    else
      failed++;
    $display("probe: %s %s: %s", good ? "pass" : "FAIL", name, detail);
  endfunction

  // Host side

  // set the fields one reg_clk cycle before the request, as the bench does
  task automatic fields(bit write, logic [15:0] addr, logic [31:0] data);
    reg_write = write;
    reg_addr = addr;
    reg_wdata = data;
  endtask

  // wait for the acknowledge of a raised request; return its time or -1
  task automatic wait_ack(output realtime acked);
    int waited = 0;
    while (reg_ack !== 1'b1 && waited < LOCK_LIMIT) begin
      @(posedge reg_clk);
      waited++;
    end
    acked = (reg_ack === 1'b1) ? $realtime : -1.0;
  endtask

  // finish the handshake
  task automatic lower_req(output bit stuck);
    int waited = 0;
    @(negedge reg_clk);
    reg_req = 0;
    while (reg_ack !== 1'b0 && waited < LOCK_LIMIT) begin
      @(posedge reg_clk);
      waited++;
    end
    stuck = reg_ack !== 1'b0;
  endtask

  task automatic access(bit write, logic [15:0] addr, logic [31:0] data, output logic [31:0] rdata,
                        output bit good);
    realtime acked;
    bit stuck;
    @(negedge reg_clk);
    fields(write, addr, data);
    @(negedge reg_clk);
    reg_req = 1;
    wait_ack(acked);
    rdata = reg_rdata;
    good = acked >= 0;
    if (good) begin
      lower_req(stuck);
      good = !stuck;
    end else begin
      reg_req = 0;
    end
  endtask

  // Resets

  task automatic assert_resets(bit port, bit core);
    if (port)
      reg_rst_n = 0;
    if (core)
      rst_n = 0;
  endtask

  // hold for the minimum length, then release at the next reg_clk falling edge
  task automatic hold_and_release(bit port, bit core);
    #(port ? 40.001 : 16 * 1.1198 + 0.001);
    @(negedge reg_clk);
    if (port)
      reg_rst_n = 1;
    if (core)
      rst_n = 1;
  endtask

  // clear a locked port with a port reset and no request, then check it answers
  task automatic recover();
    logic [31:0] value;
    bit good;
    reg_req = 0;
    skew = 0;
    #2.3;
    reg_rst_n = 0;
    repeat (5) @(posedge reg_clk);
    @(negedge reg_clk);
    reg_rst_n = 1;
    repeat (6) @(posedge reg_clk);
    access(0, ADDR_ID, 0, value, good);
    if (!good || value !== ID)
      $display("probe: recovery failed, reg_ack=%b rdata=%h", reg_ack, value);
  endtask

  real init_time;

  task automatic power_up();
    logic [31:0] value;
    realtime released;
    bit good;
    assert_resets(1, 1);
    repeat (20) @(posedge clk);
    hold_and_release(1, 1);
    released = $realtime;
    wait (dut.init_done === 1'b1);
    init_time = $realtime - released;
    $display("probe: init ends %.1f ns after the release of rst_n", init_time);
    repeat (4) @(posedge reg_clk);
    access(1, ADDR_NEIGHBOUR, NEIGHBOUR, value, good);
    if (!good)
      $fatal(1, "probe: no acknowledge for the set-up write");
  endtask

  // Requests around a release

  // Reset kinds: 0 reg_rst_n alone, 1 rst_n alone, 2 both. The request is raised at the
  // k-th falling edge of reg_clk after the release (k = 0 is the release edge), or just
  // after the assertion and held through the reset when k is -1. Remote requests read a
  // partition's queue weight, local ones VWEIGHT.
  task automatic release_case(int kind, int k, bit remote, int order);
    bit port = (kind != 1);
    bit core = (kind != 0);
    logic [15:0] addr;
    logic [31:0] expected;
    logic [31:0] unused;
    realtime released;
    realtime raised;
    realtime later;
    realtime acked;
    realtime bound_at;
    int starts_before;
    bit stuck;
    bit good;
    string name;

    name = $sformatf("%s k=%0s %s skew=%0d", kind == 0 ? "reg_rst_n" : kind == 1 ? "rst_n" : "both",
                     k < 0 ? "held" : $sformatf("%0d", k), remote ? "remote" : "local", order);
    addr = remote ? ADDR_NEIGHBOUR : ADDR_VWEIGHT;
    if (core)
      expected = remote ? 32'h200 : 32'h080;
    else
      expected = remote ? NEIGHBOUR : 32'h0b7;

    // write the register, which a port reset alone must keep
    if (!core)
      access(1, addr, expected, unused, good);

    // assert the resets at a varying phase of clk
    @(negedge reg_clk);
    fields(0, addr, 0);
    skew = order;
    @(posedge reg_clk);
    #(1.3 + 0.37 * (cases % 27));
    assert_resets(port, core);
    starts_before = starts;
    if (k < 0) begin
      @(negedge reg_clk);
      reg_req = 1;
      raised = $realtime;
    end
    hold_and_release(port, core);
    released = $realtime;
    if (trace)
      $display("  %9.3f ns released", released);

    // raise the request k cycles after the release
    if (k >= 0) begin
      repeat (k) @(negedge reg_clk);
      reg_req = 1;
      raised = $realtime;
    end
    later = (raised > released) ? raised : released;
    bound_at = (kind == 0) ? later + 15 * 10.0 : released + 42 * 10.0;

    wait_ack(acked);
    if (acked < 0) begin
      locked++;
      verdict(name, 0, $sformatf("no reg_ack within %0d reg_clk cycles, pending=%b armed=%b state=%s",
                                 LOCK_LIMIT, dut.u_reg_port.pending, dut.u_reg_engine.armed,
                                 state_name(dut.u_reg_engine.state)));
      recover();
      return;
    end

    good = (acked <= bound_at) && (reg_rdata === expected);
    lower_req(stuck);
    good = good && !stuck && (starts - starts_before == 1);
    verdict(name, good, $sformatf("reg_ack %.1f reg_clk after %s (bound %.0f), rdata=%h expected %h, %0d access(es)",
                                  (acked - (kind == 0 ? later : released)) / 10.0,
                                  kind == 0 ? "the later of release and request" : "the release",
                                  (bound_at - (kind == 0 ? later : released)) / 10.0,
                                  reg_rdata, expected, starts - starts_before));
    skew = 0;
  endtask

  // Aborts

  // Write a register and assert reg_rst_n a given time after the request. The host
  // drops the request with the reset. After the release a read of the neighbouring
  // queue must be answered with its own data, and a read of the written register
  // shows whether the write took effect.
  // With in_init set, a core reset comes first and the reset of the port is timed
  // against the end of the init walk, for which the request waits in the core.
  task automatic abort_case(bit remote, real delay, int order, int k, bit in_init = 0);
    logic [15:0] addr;
    logic [31:0] value;
    logic [31:0] answer;
    logic [31:0] written;
    logic [31:0] old;
    logic [31:0] neighbour;
    realtime released;
    realtime raised;
    realtime core_released;
    realtime acked;
    int starts_before;
    bit good;
    bit read_back;
    bit stuck;
    int accesses;
    string name;

    addr = remote ? ADDR_QUEUE : ADDR_VWEIGHT;
    access(0, addr, 0, old, good);
    written = (old + 32'h111) & 32'hfff;
    neighbour = NEIGHBOUR;

    // reset the core, released at a varying phase of reg_clk
    if (in_init) begin
      old = remote ? 32'h200 : 32'h080;
      neighbour = 32'h200;
      assert_resets(0, 1);
      #(16 * 1.1198 + 0.001);
      @(posedge reg_clk);
      #(0.73 * (cases % 13));
      rst_n = 1;
      core_released = $realtime;
    end

    // write, and reset the port part way through
    @(negedge reg_clk);
    fields(1, addr, written);
    skew = order;
    @(negedge reg_clk);
    reg_req = 1;
    abort_state = -1;
    if (in_init)
      #(core_released + init_time + delay - $realtime);
    else
      #(delay);
    assert_resets(1, 0);
    reg_req = 0;
    hold_and_release(1, 0);
    released = $realtime;
    name = $sformatf("abort %s %s%.1f ns skew=%0d in %s%s%s", remote ? "remote" : "local",
                     in_init ? "at init end " : "+", delay, order,
                     state_name(abort_state), abort_state == 1 ? (abort_remote ? " remote" : " local") : "",
                     abort_state == 2 && abort_ack ? " with ack" : "");

    // read the neighbour k cycles after the release
    fields(0, ADDR_NEIGHBOUR, 0);
    repeat (k) @(negedge reg_clk);
    reg_req = 1;
    raised = $realtime;
    starts_before = starts;
    wait_ack(acked);
    if (acked < 0) begin
      locked++;
      verdict(name, 0, $sformatf("no reg_ack for the read after the release (k=%0d), armed=%b state=%s",
                                 k, dut.u_reg_engine.armed, state_name(dut.u_reg_engine.state)));
      recover();
      return;
    end
    answer = reg_rdata;
    good = (acked <= raised + 15 * 10.0) && (answer === neighbour);
    lower_req(stuck);
    accesses = starts - starts_before;
    good = good && !stuck && (accesses == 1);
    skew = 0;

    // read back the written register
    access(0, addr, 0, value, read_back);
    verdict(name, good && read_back && (value === old || value === written),
            $sformatf("read at k=%0d acknowledged %.1f reg_clk after the release with %h, %0d access(es), the write %s",
                      k, (acked - released) / 10.0, answer, accesses,
                      value === written ? "took effect" : value === old ? "was dropped" : "CORRUPTED it"));
  endtask

  // Core resets during an access

  // Assert rst_n a given time after a read request that the host holds. The port
  // keeps the request, and the core must answer it after init.
  task automatic core_case(bit remote, real delay);
    logic [15:0] addr;
    logic [31:0] expected_new;
    logic [31:0] expected_old;
    realtime released;
    realtime acked;
    int starts_before;
    bit good;
    bit stuck;
    string name;

    addr = remote ? ADDR_NEIGHBOUR : ADDR_VWEIGHT;
    expected_old = remote ? NEIGHBOUR : 32'h0c4;
    expected_new = remote ? 32'h200 : 32'h080;
    begin
      logic [31:0] unused;
      access(1, addr, expected_old, unused, good);
    end

    @(negedge reg_clk);
    fields(0, addr, 0);
    @(negedge reg_clk);
    reg_req = 1;
    starts_before = starts;
    #(delay);
    assert_resets(0, 1);
    hold_and_release(0, 1);
    released = $realtime;
    wait_ack(acked);
    name = $sformatf("rst_n during %s read +%.1f ns", remote ? "remote" : "local", delay);
    if (acked < 0) begin
      locked++;
      verdict(name, 0, "no reg_ack after init");
      recover();
    end else begin
      good = (reg_rdata === expected_old || reg_rdata === expected_new)
             && (acked <= released + 42 * 10.0);
      verdict(name, good, $sformatf("reg_ack %.1f reg_clk after the release, rdata=%h (%s), %0d access(es)",
                                    (acked - released) / 10.0, reg_rdata,
                                    reg_rdata === expected_old ? "before the reset" :
                                    reg_rdata === expected_new ? "after init" : "WRONG",
                                    starts - starts_before));
      lower_req(stuck);
    end
    if (remote)
      begin
        logic [31:0] unused;
        access(1, ADDR_NEIGHBOUR, NEIGHBOUR, unused, good);
      end
  endtask

  // Run

  initial begin
    int k;
    bit quick;
    quick = $test$plusargs("quick");
    $display("probe: power-up");
    power_up();

    // show the cycles of the failing case of r27
    if ($test$plusargs("trace")) begin
      $display("probe: both resets, request at k=2, each change seen by the engine");
      trace = 1;
      release_case(2, 2, 0, 0);
      trace = 0;
    end

    $display("probe: requests around each release");
    for (int kind = 0; kind < 3; kind++)
      for (int order = 0; order < 3; order++)
        for (int remote = 0; remote < 2; remote++)
          for (int k = -1; k <= 6; k++) begin
            if (quick && (order != 0 || remote != 0))
              continue;
            release_case(kind, k, remote, order);
          end

    $display("probe: reg_rst_n asserted across a write");
    begin
      logic [31:0] unused;
      bit good;
      access(1, ADDR_NEIGHBOUR, NEIGHBOUR, unused, good);
    end
    for (int remote = 0; remote < 2; remote++)
      for (int order = 0; order < 3; order++)
        for (int step = 0; step < (quick ? 10 : 60); step++)
          abort_case(remote, 1.0 + step * 1.7, order, step % 7);

    $display("probe: reg_rst_n asserted as init ends, with a write waiting");
    for (int remote = 0; remote < 2; remote++)
      for (int order = 0; order < 3; order++)
        for (int step = 0; step < (quick ? 8 : 40); step++)
          abort_case(remote, -16.0 + step * 0.5, order, step % 7, 1);

    $display("probe: states seen under an abort:%s%s%s%s%s",
             abort_seen[0] ? " IDLE" : "", abort_seen[1] ? " DECODE" : "", abort_seen[2] ? " REMOTE" : "",
             abort_seen[3] ? " DONE" : "", abort_seen[4] ? " DRAIN" : "");
    $display("probe: shortest abort %0d clk cycles, longest drain %0d, drain cycles without abort %0d",
             abort_shortest, drain_longest, drain_free);

    $display("probe: rst_n asserted across a read");
    for (int remote = 0; remote < 2; remote++)
      for (int step = 0; step < (quick ? 6 : 40); step++)
        core_case(remote, 1.0 + step * 2.3);

    $display("probe: done pulses cut below a reg_clk cycle by rst_n: %0d", done_short);
    $display("probe: %0d cases, %0d locked", cases, locked);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
