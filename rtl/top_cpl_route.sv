// Completion update routing and completion file
module top_cpl_route
  import top_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        accept,
  input  logic [7:0]  tag,
  input  logic [15:0] bytes,
  input  logic        empty,
  input  logic [5:0]  queue,
  input  logic [3:0]  upd_credit,
  output logic [3:0]  upd_valid,
  output logic [23:0] upd_node,
  output logic [23:0] upd_queue,
  output logic [63:0] upd_bytes,
  output logic [3:0]  upd_empty
);

  logic [3:0]   credits [4];
  logic [6:0]   file_count [4];
  logic [3:0]   direct_ok;
  logic [3:0]   direct;
  logic [3:0]   to_file;
  logic         file_valid;
  logic [7:0]   file_tag;
  logic [15:0]  file_bytes;
  logic         file_empty;
  logic [5:0]   file_queue;
  logic         file_clock;
  logic [31:0]  file_word;
  logic [63:0]  file_mask;
  logic [255:0] waiting;
  logic [3:0]   can_draw;
  logic [5:0]   first_waiting [4];
  logic [1:0]   draw_pointer;
  logic         draw;
  logic [1:0]   draw_part;
  logic [5:0]   draw_node;
  logic [3:0]   draw_taken;
  logic         drawn_valid;
  logic [1:0]   drawn_part;
  logic [5:0]   drawn_node;
  logic [3:0]   drawn;
  logic [63:0]  drawn_row;
  logic [31:0]  drawn_word;
  logic         unused_drawn;

  // send directly while the partition has credit and nothing waits for it
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      direct_ok[p] = (credits[p] != 4'd0) && (file_count[p] == 7'd0);
      direct[p] = accept && (tag[7:6] == 2'(p)) && direct_ok[p];
      to_file[p] = accept && (tag[7:6] == 2'(p)) && !direct_ok[p];
    end
  end

  // stage an update for the completion file
  always_ff @(posedge clk) begin
    if (rst)
      file_valid <= 1'b0;
    else
      file_valid <= |to_file;
  end

  txs_clock_gate u_file_gate (
    .clk(clk),
    .enable(|to_file),
    .scan_en(scan_en),
    .gated_clk(file_clock)
  );

  always_ff @(posedge file_clock) begin
    file_tag <= tag;
    file_bytes <= bytes;
    file_empty <= empty;
    file_queue <= queue;
  end

  // write the completion file and mark the entry waiting
  assign file_word = {file_bytes, file_empty, file_queue, 9'd0};
  assign file_mask = file_tag[0] ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}};

  txs_rf_128x64 u_completion_file (
    .clk(clk),
    .read(draw),
    .raddr({draw_part, draw_node[5:1]}),
    .rdata(drawn_row),
    .write(file_valid),
    .waddr(file_tag[7:1]),
    .wmask(file_mask),
    .wdata({file_word, file_word})
  );

  // find the lowest waiting node of each partition
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      first_waiting[p] = '0;
      for (int n = 63; n >= 0; n--) begin
        if (waiting[64 * p + n])
          first_waiting[p] = 6'(n);
      end
      can_draw[p] = (|waiting[64 * p +: 64]) && (credits[p] != 4'd0);
    end
  end

  // pick a partition round-robin
  always_comb begin
    draw = 1'b0;
    draw_part = draw_pointer;
    for (int step = 3; step >= 0; step--) begin
      if (can_draw[2'(draw_pointer + 2'(step))]) begin
        draw = 1'b1;
        draw_part = draw_pointer + 2'(step);
      end
    end
    draw_node = first_waiting[draw_part];
    for (int p = 0; p < 4; p++)
      draw_taken[p] = draw && (draw_part == 2'(p));
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      draw_pointer <= '0;
      waiting <= '0;
      drawn_valid <= 1'b0;
    end else begin
      if (draw) begin
        draw_pointer <= draw_part + 2'd1;
        waiting[{draw_part, draw_node}] <= 1'b0;
      end
      if (file_valid)
        waiting[file_tag] <= 1'b1;
      drawn_valid <= draw;
    end
  end

  // remember the draw for the cycle of the read
  always_ff @(posedge clk) begin
    drawn_part <= draw_part;
    drawn_node <= draw_node;
  end

  // take the drawn word from the file
  assign drawn_word = drawn_node[0] ? drawn_row[63:32] : drawn_row[31:0];
  assign unused_drawn = ^drawn_word[8:0];

  always_comb begin
    for (int p = 0; p < 4; p++)
      drawn[p] = drawn_valid && (drawn_part == 2'(p));
  end

  // keep update credits and waiting counts per partition
  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      if (rst) begin
        credits[p] <= 4'(UPD_CREDITS);
        file_count[p] <= '0;
      end else begin
        credits[p] <= credits[p] + 4'(upd_credit[p]) - 4'(direct[p] || draw_taken[p]);
        file_count[p] <= file_count[p] + 7'(to_file[p]) - 7'(drawn[p]);
      end
    end
  end

  // check the credits and the waiting counts
  for (genvar p = 0; p < 4; p++) begin : g_check
    assert property (@(posedge clk) disable iff (rst !== 1'b0) credits[p] <= 4'(UPD_CREDITS));
    assert property (@(posedge clk) disable iff (rst !== 1'b0) !(drawn[p] && file_count[p] == 7'd0));
  end

  // hand each partition its update
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      upd_valid[p] = direct[p] || drawn[p];
      if (drawn[p]) begin
        upd_node[6 * p +: 6] = drawn_node;
        upd_queue[6 * p +: 6] = drawn_word[14:9];
        upd_bytes[16 * p +: 16] = drawn_word[31:16];
        upd_empty[p] = drawn_word[15];
      end else begin
        upd_node[6 * p +: 6] = tag[5:0];
        upd_queue[6 * p +: 6] = queue;
        upd_bytes[16 * p +: 16] = bytes;
        upd_empty[p] = empty;
      end
    end
  end

endmodule
