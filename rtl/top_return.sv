// Return station from one partition
module top_return (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        cand_valid_in,
  input  logic [5:0]  cand_node_in,
  input  logic [5:0]  cand_queue_in,
  input  logic [15:0] cand_start_in,
  input  logic [15:0] cand_finish_in,
  input  logic [15:0] cand_time_in,
  input  logic        cand_busy_in,
  input  logic        upd_credit_in,
  input  logic        db_credit_in,
  input  logic        cfg_ack_in,
  input  logic [31:0] cfg_rdata_in,
  output logic        cand_valid,
  output logic [5:0]  cand_node,
  output logic [5:0]  cand_queue,
  output logic [15:0] cand_start,
  output logic [15:0] cand_finish,
  output logic [15:0] cand_time,
  output logic        cand_busy,
  output logic        upd_credit,
  output logic        db_credit,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata
);

  logic cand_clock;
  logic cfg_clock;

  // register the strobes
  always_ff @(posedge clk) begin
    if (rst) begin
      cand_valid <= 1'b0;
      cand_busy <= 1'b0;
      upd_credit <= 1'b0;
      db_credit <= 1'b0;
      cfg_ack <= 1'b0;
    end else begin
      cand_valid <= cand_valid_in;
      cand_busy <= cand_busy_in;
      upd_credit <= upd_credit_in;
      db_credit <= db_credit_in;
      cfg_ack <= cfg_ack_in;
    end
  end

  // register the candidate
  txs_clock_gate u_cand_gate (
    .clk(clk),
    .enable(cand_valid_in),
    .scan_en(scan_en),
    .gated_clk(cand_clock)
  );

  always_ff @(posedge cand_clock) begin
    cand_node <= cand_node_in;
    cand_queue <= cand_queue_in;
    cand_start <= cand_start_in;
    cand_finish <= cand_finish_in;
    cand_time <= cand_time_in;
  end

  // register the read data
  txs_clock_gate u_cfg_gate (
    .clk(clk),
    .enable(cfg_ack_in),
    .scan_en(scan_en),
    .gated_clk(cfg_clock)
  );

  always_ff @(posedge cfg_clock) begin
    cfg_rdata <= cfg_rdata_in;
  end

endmodule
