// Port state for the reset race test
`timescale 1ns/1ps

module txs_race_probe;

  txs_tb bench ();

  // tell the bench when the port would acknowledge at its next edge
  always @* begin
    bench.race_port_ready = bench.dut.u_reg_port.done === 1'b1 && bench.dut.u_reg_port.pending === 1'b1
                            && bench.dut.u_reg_port.core_live === 1'b1;
  end

endmodule
