module txs_part(clk, a, y);
  input clk;
  input a;
  output y;
  INVx1_ASAP7_75t_L _1_ (
    .A(a),
    .Y(y)
  );
  FOOx1_ASAP7_75t_L _2_ (
    .A(a),
    .Y(y)
  );
endmodule
