// Late copy of a flop's data input
`timescale 1ns/1fs

module txs_race_late #(
  parameter string NAME = ""
) (
  input  logic in,
  output logic out
);

  real late_ns;

  // Draw the delay from the plusarg and the flop's name, in 10 fs steps offset by 5 fs, so that it
  // never equals a whole number of picoseconds and a data change never lands on a clock edge.
  initial begin
    int unsigned state;
    int seed;
    int most_ps;
    seed = 1;
    most_ps = 60;
    void'($value$plusargs("race_seed=%d", seed));
    void'($value$plusargs("race_max_ps=%d", most_ps));
    state = 32'(seed) * 32'h9e37_79b9 + 32'd7;
    for (int i = 0; i < NAME.len(); i++)
      state = state * 32'd33 + 32'(NAME[i]);
    for (int i = 0; i < 4; i++) begin
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
    end
    if ($test$plusargs("race_zero") || most_ps <= 0)
      late_ns = 0.0;
    else
      late_ns = (real'(state % (100 * most_ps)) + 0.5) / 100000.0;
    $display("RACE DELAY %s %0.3f ps", NAME, late_ns * 1000.0);

    forever begin
      if (late_ns == 0.0)
        out = in;
      else
        out <= #(late_ns) in;
      @(in);
    end
  end

endmodule
