// Doorbell queue of one partition
module top_db_queue
  import top_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        push0,
  input  logic [14:0] data0,
  input  logic        push1,
  input  logic [14:0] data1,
  input  logic        db_credit,
  output logic [3:0]  count_next,
  output logic        db_valid,
  output logic [14:0] db_data
);

  logic [14:0] entry [DB_DEPTH];
  logic [3:0]  count;
  logic [2:0]  read_index;
  logic [2:0]  write_index;
  logic [2:0]  second_index;
  logic [2:0]  credits;

  // drain one doorbell a cycle while the partition has credit
  assign db_valid = (count != 4'd0) && (credits != 3'd0);
  assign db_data = entry[read_index];
  assign count_next = count + 4'(push0) + 4'(push1) - 4'(db_valid);

  // lane 1 follows lane 0 when both push
  assign second_index = write_index + 3'(push0);

  // move the pointers, the count and the credits
  always_ff @(posedge clk) begin
    if (rst) begin
      count <= '0;
      read_index <= '0;
      write_index <= '0;
      credits <= 3'(DB_CREDITS);
    end else begin
      count <= count_next;
      read_index <= read_index + 3'(db_valid);
      write_index <= write_index + 3'(push0) + 3'(push1);
      credits <= credits + 3'(db_credit) - 3'(db_valid);
    end
  end

  // check the queue against its room and the credits against their depth
  assert property (@(posedge clk) disable iff (rst !== 1'b0) count_next <= 4'(DB_DEPTH));
  assert property (@(posedge clk) disable iff (rst !== 1'b0) credits <= 3'(DB_CREDITS));

  // write the entries
  for (genvar i = 0; i < DB_DEPTH; i++) begin : g_entry
    logic        write0;
    logic        write1;
    logic        entry_clock;
    logic [14:0] stored;

    assign write0 = push0 && write_index == 3'(i);
    assign write1 = push1 && second_index == 3'(i);

    txs_clock_gate u_entry_gate (
      .clk(clk),
      .enable(write0 || write1),
      .scan_en(scan_en),
      .gated_clk(entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      stored <= write0 ? data0 : data1;
    end

    assign entry[i] = stored;
  end

endmodule
