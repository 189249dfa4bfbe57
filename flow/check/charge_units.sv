// Charge units of the product proofs

module txs_charge_whole (
  input  logic [15:0] bytes,
  input  logic [11:0] weight,
  output logic [15:0] charge
);
  assign charge = txs_pkg::charge_whole(bytes, weight);
endmodule

module txs_charge_frac (
  input  logic [15:0] bytes,
  input  logic [11:0] weight,
  output logic [15:0] charge
);
  assign charge = txs_pkg::charge_frac(bytes, weight);
endmodule

// The partition charge of the completion lookup, whose weight is the one of
// the partition that bits 7:6 of the completion's tag name
module txs_charge_pick (
  input  logic [15:0] bytes,
  input  logic [1:0]  pick,
  input  logic [47:0] weights,
  output logic [15:0] charge
);
  assign charge = txs_pkg::charge_frac(bytes, weights[12 * pick +: 12]);
endmodule
