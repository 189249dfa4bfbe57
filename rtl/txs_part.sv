// Menkent-TXS partition
module txs_part (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out,
  input  logic [15:0] vt,
  input  logic        upd_valid,
  input  logic [5:0]  upd_node,
  input  logic [5:0]  upd_queue,
  input  logic [15:0] upd_bytes,
  input  logic        upd_empty,
  output logic        upd_credit,
  output logic        cand_valid,
  output logic [5:0]  cand_node,
  output logic [5:0]  cand_queue,
  output logic [15:0] cand_start,
  output logic [15:0] cand_finish,
  output logic [15:0] cand_time,
  output logic        cand_busy,
  input  logic        cand_credit,
  input  logic        db_valid,
  input  logic [11:0] db_queue,
  input  logic        db_restart,
  input  logic        db_stop,
  output logic        db_credit,
  input  logic        cfg_valid,
  input  logic        cfg_write,
  input  logic [15:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata
);

  // placeholder outputs until the partition logic is written
  assign scan_out = '0;
  assign upd_credit = 1'b0;
  assign cand_valid = 1'b0;
  assign cand_node = '0;
  assign cand_queue = '0;
  assign cand_start = '0;
  assign cand_finish = '0;
  assign cand_time = '0;
  assign cand_busy = 1'b0;
  assign db_credit = 1'b0;
  assign cfg_ack = 1'b0;
  assign cfg_rdata = '0;

endmodule
