// Partition scan shift test
`timescale 1ns/1ps
module txs_part_scan_tb;

  localparam int CHAINS = 4;

  logic clk = 1'b0;
  logic scan_en = 1'b1;
  logic test_mode = 1'b1;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  txs_part dut (
    .clk(clk),
    .rst(1'b0),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .vt(16'd0),
    .upd_valid(1'b0),
    .upd_node(6'd0),
    .upd_queue(6'd0),
    .upd_bytes(16'd0),
    .upd_empty(1'b0),
    .upd_credit(),
    .cand_valid(),
    .cand_node(),
    .cand_queue(),
    .cand_start(),
    .cand_finish(),
    .cand_time(),
    .cand_busy(),
    .cand_credit(1'b0),
    .db_valid(1'b0),
    .db_queue(12'd0),
    .db_restart(1'b0),
    .db_stop(1'b0),
    .db_pair(1'b0),
    .db_credit(),
    .cfg_valid(1'b0),
    .cfg_write(1'b0),
    .cfg_addr(16'd0),
    .cfg_wdata(12'd0),
    .cfg_ack(),
    .cfg_rdata()
  );

  // shift at the scan clock of 10 ns
  always #5 clk = ~clk;

  txs_scan_checker #(.CHAINS(CHAINS)) u_checker (
    .clk(clk),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

endmodule
