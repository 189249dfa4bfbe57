// Virtual time and partition node tags
module top_tags
  import txs_pkg::*;
  import top_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        accept,
  input  logic [1:0]  accept_part,
  input  logic [15:0] vcharge,
  input  logic [15:0] pcharge,
  input  logic [3:0]  busy,
  input  logic        raise,
  input  logic [15:0] raise_time,
  output logic [15:0] vtime_tag,
  output logic [63:0] start_tag,
  output logic [63:0] finish_tag
);

  localparam int FRACTION = TOP_FRAC_BITS;
  localparam int WIDTH = 16 + FRACTION;

  logic [WIDTH-1:0] vtime;
  logic [WIDTH-1:0] vtime_step;
  logic [WIDTH-1:0] vtime_next;
  logic [WIDTH-1:0] charge;
  logic [WIDTH-1:0] double_charge;
  logic [WIDTH-1:0] floor;
  logic [WIDTH-1:0] floor_finish;
  logic [15:0]      charge_whole_part;
  logic             step_passed;
  logic             vtime_clock;
  logic [3:0]       busy_last;
  logic [3:0]       restart;
  logic [3:0]       charged;

  // add the completion step to V
  assign vtime_step = vtime + WIDTH'(vcharge);
  assign vtime_tag = vtime[WIDTH-1:FRACTION];

  // Both comparisons are made before the accept is known, to keep the
  // accept off the adder.
  assign step_passed = accept ? tag_le(raise_time, vtime_step[WIDTH-1:FRACTION]) : tag_le(raise_time, vtime_tag);

  // raise V to the waiting head unless the step already passed it
  always_comb begin
    vtime_next = accept ? vtime_step : vtime;
    if (raise && !step_passed)
      vtime_next = {raise_time, FRACTION'(0)};
  end

  txs_clock_gate u_vtime_gate (
    .clk(clk),
    .enable(accept || raise || rst),
    .scan_en(scan_en),
    .gated_clk(vtime_clock)
  );

  always_ff @(posedge vtime_clock) begin
    if (rst)
      vtime <= '0;
    else
      vtime <= vtime_next;
  end

  // detect a partition becoming backlogged
  always_ff @(posedge clk) begin
    if (rst)
      busy_last <= '0;
    else
      busy_last <= busy;
  end

  assign restart = busy & ~busy_last;

  // split the partition charge
  assign charge = WIDTH'(pcharge);
  assign double_charge = WIDTH'({pcharge, 1'b0});
  assign charge_whole_part = 16'(pcharge[15:FRACTION]);

  // clamp floor, V less the lag bound
  assign floor = {vtime_tag - 16'(LAG_BOUND), vtime[FRACTION-1:0]};
  assign floor_finish = floor + charge;

  // charge, restart and pull up each partition node
  for (genvar p = 0; p < 4; p++) begin : g_part
    logic [WIDTH-1:0] start;
    logic [WIDTH-1:0] finish;
    logic [WIDTH-1:0] sum;
    logic [WIDTH-1:0] sum_finish;
    logic [WIDTH-1:0] start_next;
    logic [WIDTH-1:0] finish_next;
    logic [15:0]      ahead;
    logic [15:0]      lag;
    logic [15:0]      idle_ahead;
    logic [15:0]      idle_lag;
    logic [FRACTION:0] fraction_sum;
    logic             clamp;
    logic             keep;
    logic             idle_keep;
    logic             idle_lift;
    logic             node_enable;
    logic             node_clock;

    assign charged[p] = accept && (accept_part == 2'(p));
    assign start_tag[16 * p +: 16] = start[WIDTH-1:FRACTION];
    assign finish_tag[16 * p +: 16] = finish[WIDTH-1:FRACTION];

    // Charge the start tag and measure it against V. Each sum is formed
    // from the registers and the charge alone, so that no adder waits for
    // another.
    assign sum = start + charge;
    assign sum_finish = start + double_charge;
    assign fraction_sum = {1'b0, start[FRACTION-1:0]} + {1'b0, pcharge[FRACTION-1:0]};
    assign ahead = start[WIDTH-1:FRACTION] + charge_whole_part + 16'(fraction_sum[FRACTION]) - vtime_tag;
    assign lag = vtime_tag - start[WIDTH-1:FRACTION] - charge_whole_part - 16'(fraction_sum[FRACTION]);
    assign idle_ahead = start[WIDTH-1:FRACTION] - vtime_tag;
    assign idle_lag = vtime_tag - start[WIDTH-1:FRACTION];

    // clamp a lag beyond the bound, keep a lead within the restart bound
    assign clamp = !lag[15] && (lag > 16'(LAG_BOUND));
    assign keep = !ahead[15] && (ahead != 16'd0) && (ahead <= 16'(RESTART_PART));
    assign idle_keep = !idle_ahead[15] && (idle_ahead != 16'd0) && (idle_ahead <= 16'(RESTART_PART));

    // An idle partition node would otherwise fall behind V until V laps it.
    assign idle_lift = !busy[p] && !idle_lag[15] && (idle_lag > 16'(LAG_BOUND));

    // pick the next tags
    always_comb begin
      start_next = start;
      finish_next = finish;
      if (charged[p] && restart[p]) begin
        start_next = keep ? sum : vtime;
        finish_next = start_next;
      end else if (restart[p]) begin
        start_next = idle_keep ? start : vtime;
        finish_next = start_next;
      end else if (charged[p]) begin
        start_next = clamp ? floor : sum;
        finish_next = clamp ? floor_finish : sum_finish;
      end else if (idle_lift) begin
        start_next = floor;
      end
    end

    assign node_enable = charged[p] || restart[p] || idle_lift || rst;

    txs_clock_gate u_node_gate (
      .clk(clk),
      .enable(node_enable),
      .scan_en(scan_en),
      .gated_clk(node_clock)
    );

    always_ff @(posedge node_clock) begin
      if (rst) begin
        start <= '0;
        finish <= '0;
      end else begin
        start <= start_next;
        finish <= finish_next;
      end
    end
  end

endmodule
