// Completion intake and decision lookup
module top_cpl_lookup
  import txs_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic [8:0]   epoch,
  input  logic [11:0]  vweight,
  input  logic [47:0]  part_weight,
  input  logic         cpl_valid,
  input  logic [39:0]  cpl_data,
  input  logic         issue_valid,
  input  logic [7:0]   issue_tag,
  input  logic [5:0]   issue_queue,
  input  logic         dec_valid,
  input  logic         dec_ready,
  input  logic [7:0]   dec_tag,
  input  logic         drops_clear,
  output logic         accept,
  output logic [7:0]   tag,
  output logic [15:0]  bytes,
  output logic         empty,
  output logic [5:0]   queue,
  output logic [15:0]  vcharge,
  output logic [15:0]  pcharge,
  output logic [15:0]  drops
);

  logic         port_valid;
  logic [39:0]  port_data;
  logic [7:0]   port_tag;
  logic [15:0]  port_bytes;
  logic         port_empty;
  logic [5:0]   port_queue;
  logic [8:0]   port_epoch;
  logic [11:0]  port_weight;
  logic [255:0] outstanding;
  logic         outstanding_bit;
  logic         lookup_valid;
  logic         lookup_outstanding;
  logic         lookup_epoch_ok;
  logic         lookup_clock;
  logic [63:0]  record_row;
  logic [5:0]   record_queue;
  logic         drop;
  logic [63:0]  record_mask;
  logic [31:0]  record_word;
  logic         unused_record;
  logic         sent_valid;
  logic [7:0]   sent_tag;
  logic         sent_clock;

  // register the completion port
  always_ff @(posedge clk) begin
    port_valid <= cpl_valid;
    port_data <= cpl_data;
  end

  assign port_tag = port_data[7:0];
  assign port_bytes = port_data[23:8];
  assign port_empty = port_data[24];
  assign port_queue = port_data[30:25];
  assign port_epoch = port_data[39:31];
  assign port_weight = part_weight[12 * port_tag[7:6] +: 12];

  // A decision is outstanding from its transfer at the port, not from its
  // issue into the output register, so that a completion for the node's
  // last decision is dropped while the next one waits at the port. The
  // transfer is registered with its tag, which is taken while dec_valid is
  // high, since dec_data holds still until the transfer.
  always_ff @(posedge clk) begin
    if (rst)
      sent_valid <= 1'b0;
    else
      sent_valid <= dec_valid && dec_ready;
  end

  txs_clock_gate u_sent_gate (
    .clk(clk),
    .enable(dec_valid),
    .scan_en(scan_en),
    .gated_clk(sent_clock)
  );

  always_ff @(posedge sent_clock) begin
    sent_tag <= dec_tag;
  end

  // The lookup stage sees the outstanding vector one cycle late, so a
  // transfer or a clear landing on the same tag this cycle is forwarded. A
  // completion taken in the cycle of its decision's transfer thus finds it
  // outstanding.
  always_comb begin
    outstanding_bit = outstanding[port_tag];
    if (accept && tag == port_tag)
      outstanding_bit = 1'b0;
    if (sent_valid && sent_tag == port_tag)
      outstanding_bit = 1'b1;
  end

  // mark the lookup stage
  always_ff @(posedge clk) begin
    if (rst)
      lookup_valid <= 1'b0;
    else
      lookup_valid <= port_valid;
  end

  // load the lookup stage with the charges one stage ahead
  txs_clock_gate u_lookup_gate (
    .clk(clk),
    .enable(port_valid),
    .scan_en(scan_en),
    .gated_clk(lookup_clock)
  );

  always_ff @(posedge lookup_clock) begin
    tag <= port_tag;
    bytes <= port_bytes;
    empty <= port_empty;
    queue <= port_queue;
    lookup_outstanding <= outstanding_bit;
    lookup_epoch_ok <= (port_epoch == epoch);
    vcharge <= charge_frac(port_bytes, vweight);
    pcharge <= charge_frac(port_bytes, port_weight);
  end

  // read and write the decision records
  assign record_mask = issue_tag[0] ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}};
  assign record_word = {issue_queue, 26'd0};

  txs_rf_128x64 u_decision_file (
    .clk(clk),
    .read(port_valid),
    .raddr(port_tag[7:1]),
    .rdata(record_row),
    .write(issue_valid),
    .waddr(issue_tag[7:1]),
    .wmask(record_mask),
    .wdata({record_word, record_word})
  );

  // check the completion against its decision
  assign record_queue = tag[0] ? record_row[63:58] : record_row[31:26];
  assign unused_record = ^{record_row[57:32], record_row[25:0]};
  assign accept = lookup_valid && lookup_outstanding && lookup_epoch_ok && (record_queue == queue);
  assign drop = lookup_valid && !accept;

  // track outstanding decisions
  always_ff @(posedge clk) begin
    if (rst) begin
      outstanding <= '0;
    end else begin
      if (accept)
        outstanding[tag] <= 1'b0;
      if (sent_valid)
        outstanding[sent_tag] <= 1'b1;
    end
  end

  // A node has at most one decision outstanding, and the root decides a
  // node again only after its completion is accepted.
  assert property (@(posedge clk) disable iff (rst !== 1'b0) !(sent_valid && outstanding[sent_tag]));
  assert property (@(posedge clk) disable iff (rst !== 1'b0) !(issue_valid && outstanding[issue_tag]));

  // count dropped completions
  always_ff @(posedge clk) begin
    if (rst)
      drops <= '0;
    else if (drops_clear)
      drops <= {15'd0, drop};
    else if (drop && drops != 16'hFFFF)
      drops <= drops + 16'd1;
  end

endmodule
