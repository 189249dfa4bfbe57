// Root selection and issue
module top_root
  import txs_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        init_done,
  input  logic        can_issue,
  input  logic [15:0] vtime,
  input  logic [8:0]  epoch,
  input  logic [63:0] part_start,
  input  logic [63:0] part_finish,
  input  logic [3:0]  head_valid,
  input  logic [23:0] head_node,
  input  logic [23:0] head_queue,
  input  logic [63:0] head_start,
  input  logic [63:0] head_finish,
  input  logic [63:0] head_time,
  input  logic [3:0]  head_parity,
  output logic [3:0]  pop,
  output logic        issue,
  output logic [63:0] word,
  output logic        raise,
  output logic [15:0] raise_time,
  output logic        issue_valid,
  output logic [7:0]  issue_tag,
  output logic [5:0]  issue_queue,
  output logic [31:0] decisions
);

  logic [15:0] path [4];
  logic [3:0]  start_ahead;
  logic [3:0]  time_ahead;
  logic [3:0]  eligible;
  logic [3:0]  eligible_win;
  logic [3:0]  waiting_win;
  logic [3:0]  pick;
  logic        go;
  logic [1:0]  part;
  logic [5:0]  node;
  logic [5:0]  queue;
  logic [15:0] start;
  logic [15:0] finish;
  logic        parity;

  // A head is eligible when neither its partition's start tag nor its path
  // time is ahead of V. The later of the two is taken with V as the
  // reference, because a tag far behind V can lie more than 2^15 from one
  // ahead of it.
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      start_ahead[p] = !tag_le(part_start[16 * p +: 16], vtime);
      time_ahead[p] = !tag_le(head_time[16 * p +: 16], vtime);
      eligible[p] = head_valid[p] && !start_ahead[p] && !time_ahead[p];
      path[p] = tag_max_ref(part_start[16 * p +: 16], head_time[16 * p +: 16], vtime);
    end
  end

  // Among eligible heads the smallest partition F wins, and among waiting
  // heads the smallest path time. Ties go to the lower partition.
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      eligible_win[p] = eligible[p];
      waiting_win[p] = head_valid[p];
      for (int q = 0; q < 4; q++) begin
        if (q < p) begin
          if (eligible[q] && tag_le(part_finish[16 * q +: 16], part_finish[16 * p +: 16]))
            eligible_win[p] = 1'b0;
          if (head_valid[q] && tag_le(path[q], path[p]))
            waiting_win[p] = 1'b0;
        end else if (q > p) begin
          if (eligible[q] && !tag_le(part_finish[16 * p +: 16], part_finish[16 * q +: 16]))
            eligible_win[p] = 1'b0;
          if (head_valid[q] && !tag_le(path[p], path[q]))
            waiting_win[p] = 1'b0;
        end
      end
    end
  end

  // issue while the output stage has room
  assign go = init_done && can_issue;
  assign pick = (|eligible) ? eligible_win : waiting_win;
  assign issue = go && (|pick);
  assign pop = go ? pick : 4'd0;
  assign raise = issue && !(|eligible);

  // select the issued head
  always_comb begin
    part = '0;
    node = '0;
    queue = '0;
    start = '0;
    finish = '0;
    parity = 1'b0;
    raise_time = '0;
    for (int p = 0; p < 4; p++) begin
      if (pick[p]) begin
        part = 2'(p);
        node = head_node[6 * p +: 6];
        queue = head_queue[6 * p +: 6];
        start = head_start[16 * p +: 16];
        finish = head_finish[16 * p +: 16];
        parity = head_parity[p];
      end
      if (waiting_win[p])
        raise_time = path[p];
    end
  end

  // The partition and node bits appear twice in the word and cancel in its
  // parity, which the queue keeps for the rest of the head.
  assign word = {parity ^ (^epoch), epoch, finish, start, part, node, queue, part, node};

  // record the issue for the decision file and the outstanding vector
  always_ff @(posedge clk) begin
    if (rst)
      issue_valid <= 1'b0;
    else
      issue_valid <= issue;
  end

  always_ff @(posedge clk) begin
    issue_tag <= {part, node};
    issue_queue <= queue;
  end

  // count decisions
  always_ff @(posedge clk) begin
    if (rst)
      decisions <= '0;
    else if (issue_valid)
      decisions <= decisions + 32'd1;
  end

endmodule
