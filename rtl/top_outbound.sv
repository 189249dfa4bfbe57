// Outbound station to one partition
module top_outbound (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic [15:0] vt_in,
  input  logic        upd_valid_in,
  input  logic [5:0]  upd_node_in,
  input  logic [5:0]  upd_queue_in,
  input  logic [15:0] upd_bytes_in,
  input  logic        upd_empty_in,
  input  logic        db_valid_in,
  input  logic [11:0] db_queue_in,
  input  logic        db_restart_in,
  input  logic        db_stop_in,
  input  logic        db_pair_in,
  input  logic        cfg_valid_in,
  input  logic        cfg_write_in,
  input  logic [15:0] cfg_addr_in,
  input  logic [11:0] cfg_wdata_in,
  input  logic        cand_credit_in,
  output logic        part_rst,
  output logic [15:0] vt,
  output logic        upd_valid,
  output logic [5:0]  upd_node,
  output logic [5:0]  upd_queue,
  output logic [15:0] upd_bytes,
  output logic        upd_empty,
  output logic        db_valid,
  output logic [11:0] db_queue,
  output logic        db_restart,
  output logic        db_stop,
  output logic        db_pair,
  output logic        cfg_valid,
  output logic        cfg_write,
  output logic [15:0] cfg_addr,
  output logic [11:0] cfg_wdata,
  output logic        cand_credit
);

  logic upd_clock;
  logic db_clock;
  logic cfg_clock;

  // carry the reset and V every cycle
  always_ff @(posedge clk) begin
    part_rst <= rst;
    vt <= vt_in;
  end

  // register the strobes
  always_ff @(posedge clk) begin
    if (rst) begin
      upd_valid <= 1'b0;
      db_valid <= 1'b0;
      cfg_valid <= 1'b0;
      cand_credit <= 1'b0;
    end else begin
      upd_valid <= upd_valid_in;
      db_valid <= db_valid_in;
      cfg_valid <= cfg_valid_in;
      cand_credit <= cand_credit_in;
    end
  end

  // register the update fields
  txs_clock_gate u_upd_gate (
    .clk(clk),
    .enable(upd_valid_in),
    .scan_en(scan_en),
    .gated_clk(upd_clock)
  );

  always_ff @(posedge upd_clock) begin
    upd_node <= upd_node_in;
    upd_queue <= upd_queue_in;
    upd_bytes <= upd_bytes_in;
    upd_empty <= upd_empty_in;
  end

  // register the doorbell fields
  txs_clock_gate u_db_gate (
    .clk(clk),
    .enable(db_valid_in),
    .scan_en(scan_en),
    .gated_clk(db_clock)
  );

  always_ff @(posedge db_clock) begin
    db_queue <= db_queue_in;
    db_restart <= db_restart_in;
    db_stop <= db_stop_in;
    db_pair <= db_pair_in;
  end

  // register the access fields
  txs_clock_gate u_cfg_gate (
    .clk(clk),
    .enable(cfg_valid_in),
    .scan_en(scan_en),
    .gated_clk(cfg_clock)
  );

  always_ff @(posedge cfg_clock) begin
    cfg_write <= cfg_write_in;
    cfg_addr <= cfg_addr_in;
    cfg_wdata <= cfg_wdata_in;
  end

endmodule
