// Scoreboard input with wrong restarts
`timescale 1ns/1ps

module scoreboard_kept_tag;

  import txs_model_pkg::*;
  import txs_scoreboard_pkg::*;

  int wrong_passed = 0;
  int right_failed = 0;

  // A queue idle at S=F=0500 while V reads 0100, so that its tag reads 0400 ahead of V, as after V
  // went round it. A set doorbell at cycle 1000, a VTIME read after the doorbell has landed, the
  // queue's decision, and a VTIME read after it.
  task automatic restart_case(string name, bit right, logic [15:0] after_landing, logic [15:0] start,
                              logic [15:0] after_decision);
    txs_scoreboard board;
    cand_t cand;
    int queue;
    board = new();
    queue = 16'h0123;
    board.touched[queue] = 1;
    board.tags[queue] = txs_scoreboard::exact_tags(16'h0500, 16'h0000);
    board.vtime_read(100, 110, 16'h0100, 0);
    board.bell(1000, queue, 0, 0);
    board.vtime_read(1400, 1410, after_landing, board.v_low);
    cand = '0;
    cand.node = 8'(queue >> 6);
    cand.queue = 6'(queue);
    cand.start = start;
    cand.finish = start;
    board.decision(2000, decision_word(cand, 0));
    board.vtime_read(2100, 2110, after_decision, board.v_low);
    $display("%s: %0d complaints", name, board.failures.size());
    foreach (board.failures[i])
      $display("  %s", board.failures[i]);
    if (right && board.failures.size() != 0)
      right_failed++;
    if (!right && board.failures.size() == 0)
      wrong_passed++;
  endtask

  initial begin
    restart_case("kept 0500 with V at most 0180 at the restart (wrong)", 0, 16'h0180, 16'h0500, 16'h0520);
    restart_case("took 0300 with V at most 0180 at the restart (wrong)", 0, 16'h0180, 16'h0300, 16'h0320);
    restart_case("kept 0500 with V up to 0480 at the restart", 1, 16'h0480, 16'h0500, 16'h0520);
    restart_case("took 0150 with V at most 0180 at the restart", 1, 16'h0180, 16'h0150, 16'h0200);
    if (wrong_passed == 0 && right_failed == 0)
      $display("SCOREBOARD CASES PASS");
    else
      $display("SCOREBOARD CASES FAIL: %0d wrong restarts passed, %0d right ones failed", wrong_passed, right_failed);
    $finish;
  end

endmodule
