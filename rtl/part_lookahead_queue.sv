// Input queue with two takeable entries
module part_lookahead_queue #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 8
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             take_first,
  input  logic             take_second,
  output logic             first_valid,
  output logic [WIDTH-1:0] first_data,
  output logic             second_valid,
  output logic [WIDTH-1:0] second_data
);

  localparam int POINTER_BITS = $clog2(DEPTH);

  logic [POINTER_BITS-1:0]     write_pointer;
  logic [POINTER_BITS-1:0]     read_pointer;
  logic [POINTER_BITS-1:0]     next_pointer;
  logic [POINTER_BITS:0]       count;
  logic [DEPTH-1:0][WIDTH-1:0] entries;
  logic                        empty;
  logic                        single;
  logic                        store;
  logic                        pop;
  logic                        move;

  assign empty = count == '0;
  assign single = count == (POINTER_BITS+1)'(1);
  assign next_pointer = read_pointer == POINTER_BITS'(DEPTH - 1) ? '0 : read_pointer + 1'b1;

  // an arriving entry stands in for whichever of the two is not stored yet
  assign first_valid = !empty || push;
  assign first_data = empty ? push_data : entries[read_pointer];
  assign second_valid = (!empty && !single) || (single && push);
  assign second_data = single ? push_data : entries[next_pointer];

  // Taking the second entry copies the first into its slot and advances the read pointer, so that
  // the rest keep their order.
  assign store = push && !(take_first && empty) && !(take_second && single);
  assign pop = (take_first && !empty) || (take_second && !single);
  assign move = take_second && !single;

  // hold entries behind their own clock gates
  for (genvar slot = 0; slot < DEPTH; slot++) begin : g_slot
    logic             slot_clk;
    logic             slot_move;
    logic [WIDTH-1:0] slot_data;

    assign slot_move = move && next_pointer == POINTER_BITS'(slot);

    txs_clock_gate u_gate (
      .clk(clk),
      .enable((store && write_pointer == POINTER_BITS'(slot)) || slot_move),
      .scan_en(scan_en),
      .gated_clk(slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      slot_data <= slot_move ? first_data : push_data;
    end

    assign entries[slot] = slot_data;
  end

  // advance pointers and count
  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (store)
        write_pointer <= write_pointer == POINTER_BITS'(DEPTH - 1) ? '0 : write_pointer + 1'b1;
      if (pop)
        read_pointer <= next_pointer;
      count <= count + (POINTER_BITS+1)'(store) - (POINTER_BITS+1)'(pop);
    end
  end

  // an entry arriving at a full queue would be lost, and one take at a time reaches the queue
  assert property (@(posedge clk) disable iff (rst !== 1'b0) !(store && !pop && count == (POINTER_BITS+1)'(DEPTH)));
  assert property (@(posedge clk) disable iff (rst !== 1'b0) !(take_first && take_second));
  assert property (@(posedge clk) disable iff (rst !== 1'b0) !(take_first && !first_valid));
  assert property (@(posedge clk) disable iff (rst !== 1'b0) !(take_second && !second_valid));

endmodule
