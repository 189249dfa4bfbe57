// Round-robin pick of a stale node
module part_refresh (
  input  logic        clk,
  input  logic        rst,
  input  logic [63:0] stale,
  input  logic        take,
  output logic        refresh_valid,
  output logic [5:0]  refresh_node
);

  logic [5:0]  pointer;
  logic [63:0] ahead;
  logic        pick_valid;
  logic [5:0]  pick;

  // prefer nodes at or after the pointer, then wrap
  assign ahead = stale & ({64{1'b1}} << pointer);

  always_comb begin
    pick_valid = stale != '0;
    pick = '0;
    for (int node = 63; node >= 0; node--) begin
      if (stale[node])
        pick = 6'(node);
    end
    if (ahead != '0) begin
      for (int node = 63; node >= 0; node--) begin
        if (ahead[node])
          pick = 6'(node);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      refresh_valid <= 1'b0;
      pointer <= '0;
    end else begin
      refresh_valid <= pick_valid;
      if (take)
        pointer <= refresh_node + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    refresh_node <= pick;
  end

endmodule
