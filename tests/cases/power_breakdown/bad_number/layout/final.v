module tiny (clk,
    d,
    q);
 input clk;
 input d;
 output q;

 wire gclk;
 wire n1;

 ICGx2_ASAP7_75t_L \u_unit.u_gate.u_icg  (.ENA(d),
    .GCLK(gclk),
    .SE(d),
    .CLK(clk));
 SDFHx1_ASAP7_75t_L \u_unit.state_q$_DFF_P_  (.CLK(gclk),
    .QN(n1),
    .D(d),
    .SE(d),
    .SI(d));
 SDFHx1_ASAP7_75t_L \free_q$_DFF_P_  (.CLK(clk),
    .QN(q),
    .D(n1),
    .SE(d),
    .SI(d));
 fakeram_256x128 \u_unit.u_ram  (.clk(clk),
    .ce_in(d));
 BUFx2_ASAP7_75t_L hold1 (.A(n1),
    .Y(q));
endmodule
