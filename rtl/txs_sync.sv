// Two-flop synchronizer with test bypass
module txs_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             test_mode,
  input  logic [WIDTH-1:0] async_in,
  output logic [WIDTH-1:0] sync_out
);

  logic [WIDTH-1:0] stage1;
  logic [WIDTH-1:0] stage2;

  always_ff @(posedge clk) begin
    stage1 <= async_in;
    stage2 <= stage1;
  end

  // bypass in test mode so that scan sees a plain path
  assign sync_out = test_mode ? async_in : stage2;

endmodule
