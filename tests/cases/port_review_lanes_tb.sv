// Doorbell lane throughput
`timescale 1ns/1ps

module port_review_lanes_tb;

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

  // ring partition 0 on the lanes that the run opens
  int failures = 0;
  bit use0 = 0;
  bit use1 = 0;
  int ring = 0;
  int taken0 = 0;
  int taken1 = 0;

  always @(negedge clk) begin
    if (db0_valid && db0_ready)
      taken0++;
    if (db1_valid && db1_ready)
      taken1++;
    if ((db0_valid && db0_ready) || (db1_valid && db1_ready))
      ring++;
    db0_valid = use0;
    db1_valid = use1;
    db0_data = 16'({ring[0], 1'b0, 2'd0, 6'((ring * 11) % 64), 6'(ring % 64)});
    db1_data = 16'({!ring[0], 1'b0, 2'd0, 6'((ring * 7 + 3) % 64), 6'((ring + 9) % 64)});
  end

  task automatic run(string name, bit lane0, bit lane1);
    int before0;
    int before1;
    use0 = lane0;
    use1 = lane1;
    repeat (200) @(posedge clk);
    before0 = taken0;
    before1 = taken1;
    repeat (3000) @(posedge clk);
    $display("probe: %s: lane 0 took %0d, lane 1 took %0d doorbells in 3000 cycles", name, taken0 - before0, taken1 - before1);
    if (lane0 && lane1 && ((taken0 - before0) * 10 < (taken1 - before1) * 8 || (taken1 - before1) * 10 < (taken0 - before0) * 8)) begin
      $display("probe: FAIL %s: the lanes are served unevenly", name);
      failures++;
    end
    use0 = 0;
    use1 = 0;
    repeat (300) @(posedge clk);
  endtask

  initial begin
    dec_ready = 1;
    #50;
    rst_n = 1;
    reg_rst_n = 1;
    wait (dut.init_done === 1'b1);
    repeat (10) @(posedge clk);
    run("lane 0 alone on partition 0", 1, 0);
    run("lane 1 alone on partition 0", 0, 1);
    run("both lanes on partition 0", 1, 1);
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d failures)", failures);
    $finish;
  end

endmodule
