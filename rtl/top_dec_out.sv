// Decision output register and skid
module top_dec_out (
  input  logic        clk,
  input  logic        clear_n,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        issue,
  input  logic [63:0] word,
  input  logic        dec_ready,
  output logic        dec_valid,
  output logic [63:0] dec_data,
  output logic        can_issue
);

  logic        skid_valid;
  logic [63:0] skid_data;
  logic        skid_load;
  logic        skid_clock;
  logic        out_free;
  logic        ready_last;

  // dec_ready reaches only this stage
  assign out_free = !dec_valid || dec_ready;
  assign skid_load = dec_valid && !dec_ready && issue;

  // The root sees dec_ready one cycle late. While the DMA holds off it
  // stops after at most one decision into the skid, so that decisions are
  // not made far ahead of their transfer.
  always_ff @(posedge clk) begin
    if (rst)
      ready_last <= 1'b0;
    else
      ready_last <= dec_ready;
  end

  assign can_issue = !skid_valid && (!dec_valid || ready_last);

  // the root never issues into a full skid
  assert property (@(posedge clk) disable iff (rst !== 1'b0) !(issue && skid_valid));

  // Move the skid or the new word into the output register. dec_valid
  // clears as soon as the synchronized reset asserts, so that no decision
  // is taken at a clock edge while rst_n is low.
  always_ff @(posedge clk or negedge clear_n) begin
    if (!clear_n)
      dec_valid <= 1'b0;
    else if (rst)
      dec_valid <= 1'b0;
    else if (out_free)
      dec_valid <= skid_valid || issue;
  end

  always_ff @(posedge clk) begin
    if (rst)
      skid_valid <= 1'b0;
    else if (out_free)
      skid_valid <= 1'b0;
    else if (issue)
      skid_valid <= 1'b1;
  end

  // The output register takes no clock gate, so that it stays on the same
  // clock arrival as the other port registers.
  always_ff @(posedge clk) begin
    if (out_free && (skid_valid || issue))
      dec_data <= skid_valid ? skid_data : word;
  end

  // park a word that found the output register full
  txs_clock_gate u_skid_gate (
    .clk(clk),
    .enable(skid_load),
    .scan_en(scan_en),
    .gated_clk(skid_clock)
  );

  always_ff @(posedge skid_clock) begin
    skid_data <= word;
  end

endmodule
