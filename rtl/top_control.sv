// Core reset, init and epoch
module top_control
  import top_pkg::*;
(
  input  logic       clk,
  input  logic       core_rst_n,
  input  logic       port_alive,
  output logic       rst,
  output logic       init_done,
  output logic [8:0] epoch
);

  logic [8:0] init_count;
  logic       reg_reset_seen;
  logic       rst_last;

  // register the synchronized core reset
  always_ff @(posedge clk) begin
    rst <= !core_rst_n;
  end

  // keep the last cycle's reset to find its release
  always_ff @(posedge clk) begin
    rst_last <= rst;
  end

  // count the init walk
  always_ff @(posedge clk) begin
    if (rst) begin
      init_count <= '0;
      init_done <= 1'b0;
    end else if (!init_done) begin
      init_count <= init_count + 9'd1;
      init_done <= (init_count == 9'(INIT_CYCLES - 1));
    end
  end

  // The epoch survives a core reset, so it has no reset of its own. It is
  // cleared while both resets are asserted and advances when the core reset
  // is released without a register-port reset during it.
  always_ff @(posedge clk) begin
    if (rst && !port_alive) begin
      epoch <= '0;
      reg_reset_seen <= 1'b1;
    end else if (rst_last && !rst) begin
      if (!reg_reset_seen)
        epoch <= epoch + 9'd1;
      reg_reset_seen <= 1'b0;
    end
  end

endmodule
