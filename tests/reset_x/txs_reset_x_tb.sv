// Menkent-TXS four-state reset check
`timescale 1ns/1ps

module txs_reset_x_tb;

  logic        clk = 0;
  logic        reg_clk = 0;
  logic        rst_n;
  logic        reg_rst_n;
  wire  [19:0] scan_out;
  wire         dec_valid;
  wire  [63:0] dec_data;
  wire         db0_ready;
  wire         db1_ready;
  wire         reg_ack;
  wire  [31:0] reg_rdata;
  bit          skip_reset;
  int          unknown_cycles;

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
    .reg_req   (1'b0),
    .reg_ack   (reg_ack),
    .reg_write (1'b0),
    .reg_addr  (16'd0),
    .reg_wdata (32'd0),
    .reg_rdata (reg_rdata)
  );

  always #0.56 clk = ~clk;

  initial begin
    #3.217;
    forever #5.0 reg_clk = ~reg_clk;
  end

  initial begin
    skip_reset = $test$plusargs("no_reset");
    rst_n = skip_reset;
    reg_rst_n = skip_reset;
    $display("reset_x: %s", skip_reset ? "resets never asserted" : "both resets asserted at power-up");

    // hold both resets past their minimum lengths
    repeat (20) @(posedge clk);
    repeat (4) @(posedge reg_clk);
    @(negedge reg_clk);
    reg_rst_n = 1;
    @(negedge clk);
    rst_n = 1;

    // wait out the synchronizers and the 256-cycle init walk
    repeat (400) @(posedge clk);
    $display("reset_x: checking control outputs for 64 cycles");

    // check the control outputs in every cycle
    unknown_cycles = 0;
    repeat (64) begin
      @(posedge clk);
      if ($isunknown({dec_valid, db0_ready, db1_ready, reg_ack})) begin
        if (unknown_cycles == 0)
          $display("reset_x: dec_valid=%b db0_ready=%b db1_ready=%b reg_ack=%b at %0t",
                   dec_valid, db0_ready, db1_ready, reg_ack, $time);
        unknown_cycles++;
      end
    end

    if (unknown_cycles != 0) begin
      $error("reset_x: a control output was X or Z in %0d of 64 cycles after reset and init", unknown_cycles);
      $display("RESET_X FAIL");
    end else begin
      $display("reset_x: dec_valid=%b db0_ready=%b db1_ready=%b reg_ack=%b", dec_valid, db0_ready, db1_ready, reg_ack);
      $display("RESET_X PASS");
    end
    $finish;
  end

endmodule
