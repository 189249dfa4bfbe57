// Candidate queue of one partition
module top_cand_queue
  import top_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        push,
  input  logic [5:0]  push_node,
  input  logic [5:0]  push_queue,
  input  logic [15:0] push_start,
  input  logic [15:0] push_finish,
  input  logic [15:0] push_time,
  input  logic        pop,
  output logic        head_valid,
  output logic [5:0]  head_node,
  output logic [5:0]  head_queue,
  output logic [15:0] head_start,
  output logic [15:0] head_finish,
  output logic [15:0] head_time,
  output logic        head_parity
);

  localparam int BODY_DEPTH = CAND_DEPTH - 1;
  localparam int ENTRY_BITS = 61;

  logic [ENTRY_BITS-1:0] push_entry;
  logic [ENTRY_BITS-1:0] head;
  logic [ENTRY_BITS-1:0] body [BODY_DEPTH];
  logic [ENTRY_BITS-1:0] body_head;
  logic [2:0]            body_count;
  logic [2:0]            read_index;
  logic [2:0]            write_index;
  logic                  head_take_push;
  logic                  body_read;
  logic                  body_write;
  logic                  head_enable;
  logic                  body_ready;
  logic                  head_clock;

  // The head sits in its own register so that the root reads it without a
  // mux. Parity of the queue bits and tags is kept for the decision word.
  assign push_entry = {^{push_queue, push_start, push_finish}, push_node, push_queue, push_start, push_finish, push_time};

  // steer the push and the pop
  assign body_ready = body_count != 3'd0;
  assign head_take_push = push && (!head_valid || (pop && !body_ready));
  assign body_write = push && !head_take_push;
  assign body_read = pop && body_ready;
  assign head_enable = head_take_push || body_read;

  // keep the head valid and the body pointers
  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid <= 1'b0;
      body_count <= '0;
      read_index <= '0;
      write_index <= '0;
    end else begin
      head_valid <= (head_valid && !pop) || head_take_push || body_read;
      body_count <= body_count + 3'(body_write) - 3'(body_read);
      if (body_read)
        read_index <= (read_index == 3'(BODY_DEPTH - 1)) ? 3'd0 : read_index + 3'd1;
      if (body_write)
        write_index <= (write_index == 3'(BODY_DEPTH - 1)) ? 3'd0 : write_index + 3'd1;
    end
  end

  // load the head
  txs_clock_gate u_head_gate (
    .clk(clk),
    .enable(head_enable),
    .scan_en(scan_en),
    .gated_clk(head_clock)
  );

  // select the oldest body entry
  always_comb begin
    body_head = body[0];
    for (int i = 1; i < BODY_DEPTH; i++) begin
      if (read_index == 3'(i))
        body_head = body[i];
    end
  end

  // The pop reaches only the clock gate: the head takes the body whenever
  // the body holds an entry, and the push otherwise.
  always_ff @(posedge head_clock) begin
    head <= body_ready ? body_head : push_entry;
  end

  // write the body entries
  for (genvar i = 0; i < BODY_DEPTH; i++) begin : g_body
    logic                  entry_clock;
    logic [ENTRY_BITS-1:0] entry;

    txs_clock_gate u_entry_gate (
      .clk(clk),
      .enable(body_write && write_index == 3'(i)),
      .scan_en(scan_en),
      .gated_clk(entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry <= push_entry;
    end

    assign body[i] = entry;
  end

  // The partition holds to its credits, so the queue never overflows.
  assert property (@(posedge clk) disable iff (rst !== 1'b0) !(body_write && body_count == 3'(BODY_DEPTH)));
  assert property (@(posedge clk) disable iff (rst !== 1'b0) !(pop && !head_valid));

  assign head_parity = head[60];
  assign head_node = head[59:54];
  assign head_queue = head[53:48];
  assign head_start = head[47:32];
  assign head_finish = head[31:16];
  assign head_time = head[15:0];

endmodule
