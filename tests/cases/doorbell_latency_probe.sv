// Doorbell latency probe
`timescale 1ns/1ps

// Bound into txs_top. Each doorbell taken at a lane is queued for its
// partition, lane 0 first, and leaves the queue when that partition's write
// stage applies a doorbell, since a partition applies them in the order taken.
module doorbell_latency_probe;

  longint cycle;
  longint taken_at [4][$];
  longint worst [4];
  longint best [4] = '{default: 0};
  longint count [4];
  longint total [4];
  int unsigned errors;

  // count core cycles and forget doorbells that a core reset drops
  always @(posedge txs_top.clk) begin
    cycle++;
    if (txs_top.rst !== 1'b0 || txs_top.core_rst_n !== 1'b1)
      for (int p = 0; p < 4; p++)
        taken_at[p].delete();
  end

  // note each transfer, then each doorbell that a write stage applies
  always @(posedge txs_top.clk) begin
    logic [3:0] applied;
    applied = {txs_top.u_part3.u_pipe.is_doorbell, txs_top.u_part2.u_pipe.is_doorbell,
               txs_top.u_part1.u_pipe.is_doorbell, txs_top.u_part0.u_pipe.is_doorbell};
    if (txs_top.core_rst_n === 1'b1 && txs_top.rst === 1'b0) begin
      if (txs_top.db0_valid === 1'b1 && txs_top.db0_ready === 1'b1)
        taken_at[txs_top.db0_data[13:12]].push_back(cycle);
      if (txs_top.db1_valid === 1'b1 && txs_top.db1_ready === 1'b1)
        taken_at[txs_top.db1_data[13:12]].push_back(cycle);
      for (int p = 0; p < 4; p++) begin
        if (applied[p] === 1'b1) begin
          if (taken_at[p].size() == 0) begin
            errors++;
            if (errors <= 10)
              $display("DOORBELL_PROBE ERROR at %0t: partition %0d applied a doorbell that no lane took", $time, p);
          end else begin
            longint latency;
            latency = cycle - taken_at[p].pop_front();
            count[p]++;
            total[p] += latency;
            if (latency > worst[p])
              worst[p] = latency;
            if (best[p] == 0 || latency < best[p])
              best[p] = latency;
          end
        end
      end
    end
  end

  final begin
    for (int p = 0; p < 4; p++)
      $display("doorbell_probe: partition %0d, %0d doorbells applied, best %0d, mean %0.1f, worst %0d cycles from transfer to write stage",
               p, count[p], best[p], count[p] ? real'(total[p]) / real'(count[p]) : 0.0, worst[p]);
    $display("doorbell_probe: %0d errors", errors);
  end

endmodule

bind txs_top doorbell_latency_probe u_doorbell_latency_probe ();
