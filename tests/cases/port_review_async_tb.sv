// Port flops and completions around core resets
`timescale 1ns/1ps

module port_review_async_tb;

  localparam real CLK_NS = 1.1198;
  localparam logic [15:0] ADDR_DROPS = 16'hf004;

  logic        clk = 0;
  logic        reg_clk = 0;
  logic        rst_n = 0;
  logic        reg_rst_n = 0;
  logic        reg_req = 0;
  logic        reg_write = 0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        dec_ready = 0;
  logic        cpl_valid = 0;
  logic [39:0] cpl_data = '0;
  logic        db0_valid = 0;
  logic [15:0] db0_data = '0;
  logic        db1_valid = 0;
  logic [15:0] db1_data = '0;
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

  always #(CLK_NS / 2.0) clk = ~clk;

  initial begin
    #3.217;
    forever #5.0 reg_clk = ~reg_clk;
  end

  int  failures = 0;
  bit  armed = 0;
  bit  quiet = 0;
  int  edge_hits = 0;
  int  quiet_hits = 0;
  int  x_hits = 0;
  int  transfers_low = 0;

  function automatic void fault(string what);
    failures++;
    if (failures <= 20)
      $display("probe: FAIL at %.3f ns: %s", $realtime, what);
  endfunction

  // check the port flops at every clk edge while rst_n is low
  always @(posedge clk) begin
    if (armed && rst_n === 1'b0) begin
      if (dec_valid !== 1'b0 || db0_ready !== 1'b0 || db1_ready !== 1'b0) begin
        edge_hits++;
        fault($sformatf("clk edge with rst_n low: dec_valid=%b db0_ready=%b db1_ready=%b", dec_valid, db0_ready, db1_ready));
      end
      if ((dec_valid === 1'b1 && dec_ready) || (db0_ready === 1'b1 && db0_valid) || (db1_ready === 1'b1 && db1_valid))
        transfers_low++;
    end
    if (armed && ($isunknown(dec_valid) || $isunknown(db0_ready) || $isunknown(db1_ready))) begin
      x_hits++;
      fault("x on a port flop");
    end
  end

  // and at any time from the fall of rst_n to the end of init
  always @(dec_valid or db0_ready or db1_ready) begin
    if (quiet && (dec_valid !== 1'b0 || db0_ready !== 1'b0 || db1_ready !== 1'b0)) begin
      quiet_hits++;
      fault($sformatf("port flop high between the fall of rst_n and the end of init: dec_valid=%b db0_ready=%b db1_ready=%b",
                      dec_valid, db0_ready, db1_ready));
    end
  end

  always @(negedge rst_n)
    if (armed)
      quiet = 1;

  always @(posedge dut.init_done)
    quiet = 0;

  // keep both lanes ringing queues of every partition
  int ring = 0;

  always @(negedge clk) begin
    if (armed) begin
      if (db0_valid && db0_ready)
        ring++;
      if (db1_valid && db1_ready)
        ring++;
      db0_valid = 1;
      db1_valid = 1;
      db0_data = 16'(((ring * 37) % 4) << 12 | ((ring * 11) % 64) << 6 | (ring % 64));
      db1_data = 16'(((ring * 53 + 1) % 4) << 12 | ((ring * 7 + 3) % 64) << 6 | ((ring + 9) % 64));
    end
  end

  task automatic reg_read(logic [15:0] addr, output logic [31:0] value);
    @(negedge reg_clk);
    reg_write = 0;
    reg_addr = addr;
    @(negedge reg_clk);
    reg_req = 1;
    wait (reg_ack === 1'b1);
    value = reg_rdata;
    @(negedge reg_clk);
    reg_req = 0;
    wait (reg_ack === 1'b0);
  endtask

  task automatic reg_write_word(logic [15:0] addr, logic [31:0] data);
    @(negedge reg_clk);
    reg_write = 1;
    reg_addr = addr;
    reg_wdata = data;
    @(negedge reg_clk);
    reg_req = 1;
    wait (reg_ack === 1'b1);
    @(negedge reg_clk);
    reg_req = 0;
    wait (reg_ack === 1'b0);
  endtask

  // one reset of `length` ns that starts `phase` ns after a clk edge, with the port open
  task automatic pulse_case(real phase, real length);
    int waited;
    dec_ready = 0;
    repeat (30 + (int'(phase * 100) % 7)) @(posedge clk);
    dec_ready = (int'(length * 10) % 2) == 0;
    @(posedge clk);
    #(phase);
    dec_ready = 1;
    rst_n = 0;
    #(length);
    rst_n = 1;
    waited = 0;
    while (dut.init_done !== 1'b0 && waited < 8) begin
      @(posedge clk);
      waited++;
    end
    if (dut.init_done !== 1'b0)
      fault($sformatf("a %.2f ns reset at phase %.2f did not restart init", length, phase));
    waited = 0;
    while (dut.init_done !== 1'b1 && waited < 600) begin
      @(posedge clk);
      waited++;
    end
    if (dut.init_done !== 1'b1)
      fault($sformatf("init did not end after a %.2f ns reset", length));
    dec_ready = 0;
    repeat (60) @(posedge clk);
    if (db0_ready !== 1'b1 && db1_ready !== 1'b1 && dec_valid !== 1'b1)
      fault($sformatf("no ready and no decision 60 cycles after init, reset %.2f ns at phase %.2f", length, phase));
  endtask

  // one completion sampled `offset` clk edges after the release of a 16-cycle reset
  task automatic drop_case(int offset, real release_phase, output logic [31:0] counted);
    logic [31:0] value;
    armed = 0;
    db0_valid = 0;
    db1_valid = 0;
    dec_ready = 0;
    repeat (4) @(posedge clk);
    @(negedge clk);
    rst_n = 0;
    repeat (16) @(posedge clk);
    #(release_phase);
    rst_n = 1;
    repeat (offset) @(negedge clk);
    cpl_valid = 1;
    cpl_data = {9'h1ff, 6'h3f, 1'b0, 16'd64, 8'h55};
    @(negedge clk);
    cpl_valid = 0;
    wait (dut.init_done === 1'b1);
    reg_read(ADDR_DROPS, value);
    counted = value;
  endtask

  initial begin
    real lengths[$];
    real release_phases[$];
    int steps;
    logic [31:0] counted;
    steps = $test$plusargs("quick") ? 6 : 24;
    release_phases = '{0.05, 1.07};
    lengths = '{0.05, 0.3, 0.7, 1.2, 2.5, 5.0, 17.9, 44.8};

    #50;
    rst_n = 1;
    reg_rst_n = 1;
    wait (dut.init_done === 1'b1);
    repeat (10) @(posedge clk);
    armed = 1;
    repeat (100) @(posedge clk);

    $display("probe: rst_n pulses of %0d lengths at %0d phases, both lanes ringing, dec_ready high in the reset", lengths.size(), steps);
    foreach (lengths[l])
      for (int step = 0; step < steps; step++)
        pulse_case(0.02 + step * (CLK_NS - 0.04) / real'(steps), lengths[l]);
    $display("probe: %0d doorbells taken, %0d clk edges with rst_n low and a port flop high, %0d transfers there, %0d rises before init ended, %0d x",
             ring, edge_hits, transfers_low, quiet_hits, x_hits);

    $display("probe: one stray completion at each edge after the release of rst_n");
    foreach (release_phases[r])
      for (int offset = 0; offset < 6; offset++) begin
        drop_case(offset, release_phases[r], counted);
        $display("probe: rst_n released %.2f ns after a clk edge, completion taken at edge %0d after the release (%.2f cycles after it): DROPS %0d",
                 release_phases[r], offset + 1, (real'(offset) * CLK_NS + CLK_NS - release_phases[r]) / CLK_NS, counted);
      end

    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d failures)", failures);
    $finish;
  end

endmodule
