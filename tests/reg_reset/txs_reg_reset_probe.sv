// Flag order at the register engine
`timescale 1ns/1ps

module txs_reg_reset_probe;

  txs_tb bench ();

  localparam int HISTORY = 10;

  wire       clk = bench.clk;
  wire       alive = bench.dut.port_alive_core;
  wire       pending = bench.dut.pending_core;
  wire       done = bench.dut.u_reg_engine.done;
  wire [2:0] state = bench.dut.u_reg_engine.state;
  wire       rst = bench.dut.rst;

  longint count = 0;
  longint alive_at = -100;
  longint pending_at = -100;
  bit     alive_last = 0;
  bit     pending_last = 0;
  int     pending_first = 0;
  int     alive_first = 0;
  int     together = 0;
  int     traced[3] = '{0, 0, 0};
  string  history[$];

  // Judge each pair of rises no more than two cycles apart, which the port
  // launched from one reg_clk edge, three cycles after the later one.
  always @(posedge clk) begin
    longint first;
    longint last;
    int order;
    string names[3];
    names = '{"pending first", "alive first", "together"};
    count++;
    history.push_back($sformatf("cycle %0d: abort=%b pending=%b state=%0d done=%b rst=%b",
                                count, !alive, pending, state, done, rst));
    if (history.size() > HISTORY)
      void'(history.pop_front());
    if (alive === 1'b1 && !alive_last)
      alive_at = count;
    if (pending === 1'b1 && !pending_last)
      pending_at = count;
    alive_last = alive === 1'b1;
    pending_last = pending === 1'b1;

    first = alive_at < pending_at ? alive_at : pending_at;
    last = alive_at < pending_at ? pending_at : alive_at;
    if (first >= 0 && last - first <= 2 && count == last + 3) begin
      order = pending_at < alive_at ? 0 : alive_at < pending_at ? 1 : 2;
      case (order)
        0: pending_first++;
        1: alive_first++;
        default: together++;
      endcase
      $display("ORDER %s at cycle %0d, state=%0d three cycles later", names[order], last, state);
      if (traced[order] < 2) begin
        traced[order]++;
        foreach (history[i])
          $display("TRACE %s %s", names[order], history[i]);
      end
    end
  end

endmodule
