// Input queue with bypass
module part_queue #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             take,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data
);

  localparam int POINTER_BITS = $clog2(DEPTH);

  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS:0]   count;
  logic [DEPTH-1:0][WIDTH-1:0] entries;
  logic                    empty;
  logic                    store;
  logic                    pop;

  assign empty = count == '0;

  // an arriving entry goes straight to the head while the queue is empty
  assign head_valid = !empty || push;
  assign head_data = empty ? push_data : entries[read_pointer];

  assign store = push && !(take && empty);
  assign pop = take && !empty;

  // hold entries behind their own clock gates
  for (genvar slot = 0; slot < DEPTH; slot++) begin : g_slot
    logic slot_clk;
    logic [WIDTH-1:0] slot_data;

    txs_clock_gate u_gate (
      .clk(clk),
      .enable(store && write_pointer == POINTER_BITS'(slot)),
      .scan_en(scan_en),
      .gated_clk(slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      slot_data <= push_data;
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
        read_pointer <= read_pointer == POINTER_BITS'(DEPTH - 1) ? '0 : read_pointer + 1'b1;
      count <= count + (POINTER_BITS+1)'(store) - (POINTER_BITS+1)'(pop);
    end
  end

  // an entry arriving at a full queue would be lost
  assert property (@(posedge clk) disable iff (rst !== 1'b0) !(store && !pop && count == (POINTER_BITS+1)'(DEPTH)));

endmodule
