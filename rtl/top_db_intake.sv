// Doorbell lanes and queues
module top_db_intake
  import top_pkg::*;
(
  input  logic        clk,
  input  logic        clear_n,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        init_done,
  input  logic        db0_valid,
  input  logic [15:0] db0_data,
  input  logic        db1_valid,
  input  logic [15:0] db1_data,
  output logic        db0_ready,
  output logic        db1_ready,
  input  logic [3:0]  db_credit,
  output logic [3:0]  db_valid,
  output logic [47:0] db_queue,
  output logic [3:0]  db_restart,
  output logic [3:0]  db_stop,
  output logic [3:0]  db_pair
);

  logic        lane0_valid;
  logic [15:0] lane0_data;
  logic        lane1_valid;
  logic [15:0] lane1_data;
  logic        lane0_ready;
  logic        lane1_ready;
  logic        taken0;
  logic        taken1;
  logic        paired;
  logic [3:0]  count_next [4];
  logic [3:0]  room0;
  logic [3:0]  room1;
  logic [1:0]  open_lanes;
  logic        single;
  logic        turn;

  // register the lanes
  always_ff @(posedge clk) begin
    lane0_valid <= db0_valid;
    lane0_data <= db0_data;
    lane1_valid <= db1_valid;
    lane1_data <= db1_data;
  end

  // A lane took its doorbell when its ready was high in that cycle.
  always_ff @(posedge clk) begin
    if (rst) begin
      lane0_ready <= 1'b0;
      lane1_ready <= 1'b0;
    end else begin
      lane0_ready <= db0_ready;
      lane1_ready <= db1_ready;
    end
  end

  assign taken0 = lane0_valid && lane0_ready;
  assign taken1 = lane1_valid && lane1_ready;

  // Two doorbells taken in one cycle for one node go to the same partition,
  // one after the other. Lane 0's is marked, so that the partition applies
  // lane 1's next, before anything else reaches the node.
  assign paired = taken0 && taken1 && lane0_data[13:6] == lane1_data[13:6];

  // queue each doorbell in its partition, lane 0 first
  for (genvar p = 0; p < 4; p++) begin : g_queue
    logic [14:0] data;

    top_db_queue u_queue (
      .clk(clk),
      .rst(rst),
      .scan_en(scan_en),
      .push0(taken0 && lane0_data[13:12] == 2'(p)),
      .data0({paired, lane0_data[15:14], lane0_data[11:0]}),
      .push1(taken1 && lane1_data[13:12] == 2'(p)),
      .data1({1'b0, lane1_data[15:14], lane1_data[11:0]}),
      .db_credit(db_credit[p]),
      .count_next(count_next[p]),
      .db_valid(db_valid[p]),
      .db_data(data)
    );

    assign db_pair[p] = data[14];
    assign db_stop[p] = data[13];
    assign db_restart[p] = data[12];
    assign db_queue[12 * p +: 12] = data[11:0];
  end

  // Doorbells taken in this cycle are not counted yet, so the room left
  // must also cover one for each lane that is open now.
  assign open_lanes = 2'(db0_ready) + 2'(db1_ready);

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      room0[p] = 5'(count_next[p]) + 5'(open_lanes) + 5'd1 <= 5'(DB_DEPTH);
      room1[p] = 5'(count_next[p]) + 5'(open_lanes) + 5'd2 <= 5'(DB_DEPTH);
    end
  end

  // With room for one more doorbell only, the place goes to one lane, in
  // turn, so that a lane that keeps a queue full cannot hold the other off.
  assign single = (&room0) && !(&room1);

  always_ff @(posedge clk) begin
    if (rst)
      turn <= 1'b0;
    else if (init_done && single)
      turn <= !turn;
  end

  // Raise each ready only after init. The readies clear as soon as the
  // synchronized reset asserts, so that no doorbell is taken at a clock
  // edge while rst_n is low, and stay clear through the reset register's
  // cycle and init.
  always_ff @(posedge clk or negedge clear_n) begin
    if (!clear_n) begin
      db0_ready <= 1'b0;
      db1_ready <= 1'b0;
    end else if (rst) begin
      db0_ready <= 1'b0;
      db1_ready <= 1'b0;
    end else begin
      db0_ready <= init_done && ((&room1) || (single && !turn));
      db1_ready <= init_done && ((&room1) || (single && turn));
    end
  end

endmodule
