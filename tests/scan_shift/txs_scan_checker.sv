// Scan chain shift checker
`timescale 1ns/1ps
module txs_scan_checker #(
  parameter int CHAINS = 4,
  parameter int FLUSH = 6000,
  parameter int PATTERN = 256
) (
  input  logic              clk,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  logic [PATTERN-1:0] pattern [CHAINS];
  logic [CHAINS-1:0] baseline;
  int unsigned arrival [CHAINS];
  int unsigned seen [CHAINS];
  int errors;
  int cycle;
  logic [31:0] lfsr;

  initial begin
    errors = 0;
    scan_in = '0;

    // draw a distinct pattern for each chain, starting with a 1
    lfsr = 32'h1d872b41;
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int bit_index = 0; bit_index < PATTERN; bit_index++) begin
        lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
        pattern[chain][bit_index] = (bit_index == 0) ? 1'b1 : lfsr[0];
      end
      arrival[chain] = 0;
      seen[chain] = 0;
    end

    // flush every chain with zeros
    $display("scan: flushing %0d chains for %0d cycles", CHAINS, FLUSH);
    repeat (FLUSH) @(negedge clk);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if ($isunknown(scan_out[chain])) begin
        $display("scan: chain %0d gives X after the flush", chain);
        errors++;
      end
      baseline[chain] = scan_out[chain];
    end

    // shift the patterns in and watch them come out
    for (cycle = 0; cycle < FLUSH + PATTERN; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++)
        scan_in[chain] = (cycle < PATTERN) ? pattern[chain][cycle] : 1'b0;
      @(posedge clk);
      #1;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (arrival[chain] == 0 && scan_out[chain] !== baseline[chain])
          arrival[chain] = cycle + 1;
        if (arrival[chain] != 0 && seen[chain] < PATTERN && cycle + 1 - arrival[chain] == seen[chain]) begin
          if (scan_out[chain] !== (pattern[chain][seen[chain]] ^ baseline[chain])) begin
            if (errors < 20)
              $display("scan: chain %0d bit %0d is %b, expected %b", chain, seen[chain], scan_out[chain],
                       pattern[chain][seen[chain]] ^ baseline[chain]);
            errors++;
          end
          seen[chain]++;
        end
      end
      @(negedge clk);
    end

    // report each chain's length and inversions
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (arrival[chain] == 0 || seen[chain] < PATTERN) begin
        $display("scan: chain %0d is broken, the pattern never came out", chain);
        errors++;
      end else begin
        $display("scan: chain %0d shifts through %0d flops with an %s number of inversions", chain,
                 arrival[chain], baseline[chain] ? "odd" : "even");
        if (baseline[chain] != 1'(arrival[chain] % 2))
          $display("scan: chain %0d note: inversion parity differs from its length parity", chain);
      end
    end

    if (errors == 0)
      $display("SCAN PASS");
    else
      $display("SCAN FAIL: %0d errors", errors);
    $finish;
  end

endmodule
