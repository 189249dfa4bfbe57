// Top scan shift test
`timescale 1ns/1ps
module txs_top_scan_tb;

  localparam int CHAINS = 20;

  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  txs_top dut (
    .clk(clk),
    .rst_n(1'b1),
    .reg_clk(reg_clk),
    .reg_rst_n(1'b1),
    .scan_en(1'b1),
    .test_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .dec_valid(),
    .dec_ready(1'b0),
    .dec_data(),
    .cpl_valid(1'b0),
    .cpl_data(40'd0),
    .db0_valid(1'b0),
    .db0_ready(),
    .db0_data(16'd0),
    .db1_valid(1'b0),
    .db1_ready(),
    .db1_data(16'd0),
    .reg_req(1'b0),
    .reg_ack(),
    .reg_write(1'b0),
    .reg_addr(16'd0),
    .reg_wdata(32'd0),
    .reg_rdata()
  );

  // shift both clocks at the scan clock of 10 ns
  always #5 clk = ~clk;
  always #5 reg_clk = ~reg_clk;

  txs_scan_checker #(.CHAINS(CHAINS)) u_checker (
    .clk(clk),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

endmodule
