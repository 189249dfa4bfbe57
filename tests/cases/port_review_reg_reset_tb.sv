// Register access across core resets
`timescale 1ns/1ps

module port_review_reg_reset_tb;

  localparam logic [15:0] ADDR_QUEUE = 16'h1234;
  localparam logic [15:0] ADDR_STATUS = 16'hf001;
  localparam logic [15:0] ADDR_VWEIGHT = 16'hf003;
  localparam logic [15:0] ADDR_DROPS = 16'hf004;
  localparam logic [31:0] QUEUE_INIT = 32'h200;
  localparam logic [31:0] VWEIGHT_INIT = 32'h080;
  localparam int LOCK_LIMIT = 120;
  localparam real CLK_NS = 1.1198;

  logic        clk = 0;
  logic        reg_clk = 0;
  logic        rst_n = 0;
  logic        reg_rst_n = 0;
  logic        reg_req = 0;
  logic        reg_write = 0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        cpl_valid = 0;
  logic [39:0] cpl_data = '0;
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
    .cpl_valid (cpl_valid),
    .cpl_data  (cpl_data),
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

  // run the clocks
  always #(CLK_NS / 2.0) clk = ~clk;

  initial begin
    #3.217;
    forever #5.0 reg_clk = ~reg_clk;
  end

  // count rising edges of reg_ack
  int      ack_rises = 0;
  realtime ack_rose = -1.0;

  always @(posedge reg_ack) begin
    ack_rises++;
    ack_rose = $realtime;
  end

  // note when init ends
  realtime init_rose = -1.0;

  always @(posedge dut.init_done)
    init_rose = $realtime;

  int cases = 0;
  int passed = 0;
  int failed = 0;
  int acked_early = 0;
  int acked_late = 0;

  function automatic void verdict(string name, bit good, string detail);
    cases++;
    if (good)
      passed++;
    else
      failed++;
    if (!good || $test$plusargs("verbose"))
      $display("probe: %s %s: %s", good ? "pass" : "FAIL", name, detail);
  endfunction

  // Plain access with no reset, for set-up and read-back
  task automatic access(bit write, logic [15:0] addr, logic [31:0] data, output logic [31:0] rdata);
    int waited;
    @(negedge reg_clk);
    reg_write = write;
    reg_addr = addr;
    reg_wdata = data;
    @(negedge reg_clk);
    reg_req = 1;
    waited = 0;
    while (reg_ack !== 1'b1 && waited < LOCK_LIMIT) begin
      @(posedge reg_clk);
      waited++;
    end
    rdata = reg_rdata;
    if (reg_ack !== 1'b1)
      $fatal(1, "probe: plain access to %h not acknowledged", addr);
    @(negedge reg_clk);
    reg_req = 0;
    wait (reg_ack === 1'b0);
  endtask

  // send a completion that no decision matches, so that it is dropped
  task automatic stray_completion();
    @(negedge clk);
    cpl_valid = 1;
    cpl_data = {9'h1ff, 6'h3f, 1'b0, 16'd64, 8'h55};
    @(negedge clk);
    cpl_valid = 0;
  endtask

  // Kinds: 0 queue weight write, 1 VWEIGHT write, 2 STATUS read, 3 DROPS write.
  // The request rises, rst_n falls `delay` ns later and stays low for `length` ns.
  // With `port` set, reg_rst_n falls with rst_n and is released `port_skew` ns after it (earlier when negative).
  task automatic reset_case(int kind, real delay, real length, bit port, real port_skew);
    logic [15:0] addr;
    logic [31:0] data;
    logic [31:0] expected;
    logic [31:0] value;
    logic [31:0] status;
    realtime raised;
    realtime fell;
    realtime released;
    realtime seen_ack;
    logic [31:0] seen_rdata;
    int rises_before;
    int waited;
    bit early;
    bit good;
    string name;
    string detail;

    case (kind)
      0: begin addr = ADDR_QUEUE; data = 32'h100 + 32'(cases % 200); end
      1: begin addr = ADDR_VWEIGHT; data = 32'h0c0 + 32'(cases % 50); end
      2: begin addr = ADDR_STATUS; data = 0; end
      default: begin addr = ADDR_DROPS; data = 0; end
    endcase
    name = $sformatf("%s delay %.2f ns length %.2f ns%s",
                     kind == 0 ? "queue write" : kind == 1 ? "VWEIGHT write" : kind == 2 ? "STATUS read" : "DROPS write",
                     delay, length, port ? $sformatf(" reg_rst_n +%.1f", port_skew) : "");

    // count two drops ahead of a DROPS write
    if (kind == 3) begin
      stray_completion();
      stray_completion();
      repeat (8) @(posedge clk);
    end

    // raise the request and hold it until its acknowledge
    @(negedge reg_clk);
    reg_write = (kind != 2);
    reg_addr = addr;
    reg_wdata = data;
    @(negedge reg_clk);
    rises_before = ack_rises;
    reg_req = 1;
    raised = $realtime;
    fork
      begin
        #(delay);
        fell = $realtime;
        rst_n = 0;
        #(length);
        rst_n = 1;
        released = $realtime;
      end
      begin
        if (port) begin
          #(delay);
          reg_rst_n = 0;
          #(length + port_skew);
          reg_rst_n = 1;
        end
      end
      begin
        // count one drop during init
        wait (rst_n === 1'b0);
        wait (rst_n === 1'b1);
        if (kind == 3) begin
          repeat (40) @(posedge clk);
          stray_completion();
        end
      end
    join_none

    waited = 0;
    while (reg_ack !== 1'b1 && waited < LOCK_LIMIT) begin
      @(posedge reg_clk);
      waited++;
    end
    seen_ack = ack_rose;
    seen_rdata = reg_rdata;
    if (ack_rises == rises_before) begin
      wait fork;
      verdict(name, 0, $sformatf("no reg_ack within %0d reg_clk cycles, pending=%b done_port=%b",
                                 LOCK_LIMIT, dut.u_reg_port.pending, dut.u_reg_port.done));
      reg_req = 0;
      repeat (60) @(posedge reg_clk);
      return;
    end
    @(negedge reg_clk);
    reg_req = 0;
    wait fork;
    waited = 0;
    while (reg_ack !== 1'b0 && waited < LOCK_LIMIT) begin
      @(posedge reg_clk);
      waited++;
    end
    wait (dut.init_done === 1'b1);
    repeat (4) @(posedge reg_clk);

    // judge the acknowledge against the reset
    early = seen_ack < fell;
    if (early)
      acked_early++;
    else
      acked_late++;
    good = (ack_rises - rises_before == 1) && reg_ack === 1'b0;
    detail = $sformatf("reg_ack %s, %0d rise(s)",
                       early ? $sformatf("%.1f ns before rst_n fell", fell - seen_ack)
                             : $sformatf("%.1f ns after the release, init ended %.1f ns after it",
                                         seen_ack - released, init_rose - released),
                       ack_rises - rises_before);
    if (!early && seen_ack < init_rose) begin
      good = 0;
      detail = {detail, ", acknowledged before init ended"};
    end

    // read back what the access left
    case (kind)
      0, 1: begin
        access(0, addr, 0, value);
        expected = early ? (kind == 0 ? QUEUE_INIT : VWEIGHT_INIT) : data;
        if (value !== expected) begin
          good = 0;
          detail = {detail, $sformatf(", reads %h after init, expected %h", value, expected)};
        end
      end
      2: begin
        access(0, ADDR_STATUS, 0, status);
        if (!early && (seen_rdata[1:0] !== 2'b01 || seen_rdata[24:16] !== status[24:16])) begin
          good = 0;
          detail = {detail, $sformatf(", STATUS returned %h, now %h", seen_rdata, status)};
        end
      end
      default: begin
        access(0, ADDR_DROPS, 0, value);
        detail = {detail, $sformatf(", DROPS reads %0d", value)};
        expected = early ? 32'd1 : 32'd0;
        if (value !== expected) begin
          good = 0;
          detail = {detail, $sformatf(", expected %0d", expected)};
        end
      end
    endcase
    verdict(name, good, detail);
  endtask

  initial begin
    logic [31:0] unused;
    real lengths[$];
    int steps;
    steps = $test$plusargs("quick") ? 12 : 40;
    lengths = '{0.3, 1.6, 3.0 * CLK_NS, 8.0 * CLK_NS, 16.0 * CLK_NS, 47.3, 200.0};

    // power up
    $display("probe: power-up");
    #50;
    rst_n = 1;
    reg_rst_n = 1;
    wait (dut.init_done === 1'b1);
    repeat (4) @(posedge reg_clk);
    access(1, ADDR_QUEUE, 32'h123, unused);

    // sweep the reset against the request, core reset alone
    $display("probe: rst_n alone, %0d lengths, %0d phases, four kinds", lengths.size(), steps);
    foreach (lengths[l])
      for (int kind = 0; kind < 4; kind++) begin
        for (int step = 0; step < steps; step++)
          reset_case(kind, 0.9 + step * 3.37, lengths[l], 0, 0.0);
        $display("probe: length %.2f ns, kind %0d: %0d cases, %0d failed so far, %0d acknowledged before rst_n fell, %0d after",
                 lengths[l], kind, cases, failed, acked_early, acked_late);
      end

    // both resets, the port released before or after the core
    $display("probe: rst_n and reg_rst_n together");
    for (int kind = 0; kind < 4; kind++)
      for (int step = 0; step < steps; step++)
        reset_case(kind, 0.9 + step * 3.37, 90.0, 1, -45.0 + step * 2.9);
    $display("probe: %0d cases, %0d acknowledged before rst_n fell, %0d after", cases, acked_early, acked_late);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
