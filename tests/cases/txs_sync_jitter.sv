// Synchronizer with a random extra cycle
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
  logic [WIDTH-1:0] held;
  int unsigned      state;
  int               percent;

  // seed each instance from the plusarg and its own name
  initial begin
    string name;
    int seed;
    seed = 1;
    percent = 50;
    void'($value$plusargs("jitter_seed=%d", seed));
    void'($value$plusargs("jitter_percent=%d", percent));
    name = $sformatf("%m");
    state = 32'(seed) * 32'h9e37_79b9 + 32'd1;
    for (int i = 0; i < name.len(); i++)
      state = state * 32'd33 + 32'(name[i]);
    if (state == 0)
      state = 1;
  end

  function automatic int unsigned next_random();
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  // A changed input bit is taken one cycle late at random, at most once for
  // each change, as a first flop that went metastable and settled to its old value.
  always @(posedge clk) begin
    for (int b = 0; b < WIDTH; b++) begin
      if (async_in[b] !== stage1[b] && held[b] !== 1'b1 && int'(next_random() % 100) < percent) begin
        held[b] <= 1'b1;
      end else begin
        stage1[b] <= async_in[b];
        held[b] <= 1'b0;
      end
    end
    stage2 <= stage1;
  end

  assign sync_out = test_mode ? async_in : stage2;

endmodule
