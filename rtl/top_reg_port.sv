// Register port handshake on reg_clk
module top_reg_port (
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        scan_en,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  input  logic        done,
  input  logic [31:0] done_rdata,
  input  logic        core_live,
  output logic        alive,
  output logic        pending,
  output logic        hold_write,
  output logic [15:0] hold_addr,
  output logic [31:0] hold_wdata
);

  logic start;
  logic finish;
  logic capture;
  logic cut;
  logic live;
  logic hold_clock;
  logic rdata_clock;

  // reg_ack alone decides whether an access ends before a core reset:
  // finish, which takes core_live, feeds no other flop. core_live falls at
  // once with rst_n, so an access whose acknowledge has not risen when
  // rst_n falls stays pending, and the core serves it again after init,
  // since the reset may have undone it. Where rst_n falls within the setup
  // time of a reg_clk edge, reg_ack may take either value there, and
  // pending follows it a cycle later, so the two cannot disagree.
  assign start = reg_req && !pending && !reg_ack && !done;
  assign finish = pending && done && core_live && !cut;

  // live takes core_live straight as the synchronizer's next stage, and cut
  // holds off, through live, a done that the core raised before the reset
  // and that reaches the port after it, until done has fallen.
  always_ff @(posedge reg_clk) begin
    live <= core_live;
  end

  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n)
      cut <= 1'b0;
    else
      cut <= !live || (cut && done);
  end

  // tell the core that the port is out of reset
  always_ff @(posedge reg_clk) begin
    alive <= reg_rst_n;
  end

  // step the handshake
  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      pending <= 1'b0;
      reg_ack <= 1'b0;
    end else begin
      if (start)
        pending <= 1'b1;
      else if (reg_ack)
        pending <= 1'b0;
      if (finish)
        reg_ack <= 1'b1;
      else if (!reg_req && !done)
        reg_ack <= 1'b0;
    end
  end

  // hold the request for the core
  txs_clock_gate u_hold_gate (
    .clk(reg_clk),
    .enable(start),
    .scan_en(scan_en),
    .gated_clk(hold_clock)
  );

  always_ff @(posedge hold_clock) begin
    hold_write <= reg_write;
    hold_addr <= reg_addr;
    hold_wdata <= reg_wdata;
  end

  // Capture the read data while the access waits for its acknowledge,
  // whatever core_live shows, so that it is in place when reg_ack rises.
  assign capture = pending && done && !cut && !reg_ack;

  txs_clock_gate u_rdata_gate (
    .clk(reg_clk),
    .enable(capture),
    .scan_en(scan_en),
    .gated_clk(rdata_clock)
  );

  always_ff @(posedge rdata_clock) begin
    reg_rdata <= done_rdata;
  end

endmodule
