// Menkent-TXS reference model
`timescale 1ns/1ps

package txs_model_pkg;

  localparam int QUEUES = 16384;
  localparam int GROUPS = 2048;
  localparam int NODES = 256;
  localparam int BRANCHES = 32;
  localparam int PARTS = 4;
  localparam int CHARGE_CAP = 256;
  localparam int LAG_BOUND = 16384;
  localparam int CAND_DEPTH = 6;
  localparam int UPDATE_CREDITS = 8;

  // search of a woken node, from V at the partition to the end of the search (specification, Selection)
  localparam int SEARCH_FIRST = 13;
  localparam int SEARCH_EACH = 3;
  localparam int SEARCH_PER_OPERATION = 3;
  localparam int SEARCH_LOOKBACK = 16;
  localparam int OFFER_DELAY = 2;

  // bench events to the cycle that V moves at the partition, and to the earliest offer they lead to
  // A raise that follows a doorbell or completion, not the DMA's take, comes after a search and an
  // offer, so the model allows it the 64 cycles of the quiescent rule.
  localparam int MOVE_BY_COMPLETION = 5;
  localparam int MOVE_BY_TAKE = 4;
  localparam int MOVE_BY_OTHER = 64;
  localparam int OFFER_BY_COMPLETION = 12;
  localparam int OFFER_BY_TAKE = 4;

  // Operations are seen at the block's ports, up to 16 cycles before the partition takes them.
  localparam int OPERATION_LOOKBACK = SEARCH_LOOKBACK + 16;
  localparam logic [31:0] ID_VALUE = 32'h5458_5301;

  localparam int NODE_IDLE = 0;
  localparam int NODE_STALE = 1;
  localparam int NODE_READY = 2;
  localparam int NODE_BUSY = 3;

  typedef struct packed {
    logic [7:0]  node;
    logic [5:0]  queue;
    logic [15:0] start;
    logic [15:0] finish;
    logic [15:0] path;
  } cand_t;

  // a completion on its way from the top into its partition's pipeline
  typedef struct {
    longint      at;
    int          part;
    int          node;
    bit          bank;
    int          branch;
    int unsigned charge;
  } update_t;

  // a branch charge in the order the partition applied it
  typedef struct {
    int          branch;
    int unsigned charge;
    logic [15:0] vtime;
  } applied_t;

  // compare tags with wraparound
  function automatic bit ahead(logic [15:0] a, logic [15:0] b);
    logic [15:0] diff;
    diff = a - b;
    return diff != 16'd0 && !diff[15];
  endfunction

  function automatic bit earlier(logic [15:0] a, logic [15:0] b);
    return ahead(b, a);
  endfunction

  function automatic logic [15:0] later(logic [15:0] a, logic [15:0] b);
    return ahead(a, b) ? a : b;
  endfunction

  function automatic int unsigned charge_whole(int unsigned bytes, int unsigned weight);
    int unsigned amount;
    amount = (bytes * weight) >> 12;
    return amount > CHARGE_CAP ? CHARGE_CAP : amount;
  endfunction

  // node, branch, partition node and V charges, in units of their fraction
  function automatic int unsigned charge_fine(int unsigned bytes, int unsigned weight);
    return (bytes * weight) >> 12;
  endfunction

  // the larger of two path tags, taken with V as the reference
  function automatic logic [15:0] path_max(logic [15:0] a, logic [15:0] b, logic [15:0] vtime);
    if (ahead(a, vtime) && ahead(b, vtime))
      return later(a, b);
    if (ahead(a, vtime))
      return a;
    if (ahead(b, vtime))
      return b;
    return vtime;
  endfunction

  // keep a start tag ahead of V by at most the bound, else take V
  function automatic bit keeps_start(logic [15:0] start, logic [15:0] vtime, int bound);
    logic [15:0] diff;
    diff = start - vtime;
    return !diff[15] && diff != 16'd0 && int'(diff) <= bound;
  endfunction

  function automatic bit lags_too_far(logic [15:0] start, logic [15:0] vtime);
    logic [15:0] lag;
    lag = vtime - start;
    return !lag[15] && int'(lag) > LAG_BOUND;
  endfunction

  function automatic logic [63:0] decision_word(cand_t cand, logic [8:0] epoch);
    logic [63:0] word;
    word[7:0] = cand.node;
    word[21:8] = {cand.node, cand.queue};
    word[37:22] = cand.start;
    word[53:38] = cand.finish;
    word[62:54] = epoch;
    word[63] = ^word[62:0];
    return word;
  endfunction

  class txs_model;


    logic [15:0] q_start[QUEUES];
    logic [15:0] q_finish[QUEUES];
    logic [11:0] q_weight[QUEUES];
    bit          q_flag[QUEUES];

    logic [15:0] g_start[GROUPS];
    logic [15:0] g_finish[GROUPS];
    logic [11:0] g_weight[GROUPS];
    int          g_count[GROUPS];

    logic [23:0] n_start[NODES];
    logic [23:0] n_finish[NODES];
    logic [11:0] n_weight[NODES];
    int          n_count[NODES];
    int          n_state[NODES];
    bit          n_rung[NODES];
    bit          n_rung_unsure[NODES];
    logic [5:0]  n_winner[NODES];
    logic [15:0] n_elig[NODES];
    bit          n_wake_valid[NODES];
    logic [15:0] n_wake[NODES];
    int          n_reason[NODES];
    bit          n_out[NODES];
    logic [5:0]  n_out_queue[NODES];

    logic [23:0] b_start[BRANCHES];
    logic [23:0] b_finish[BRANCHES];
    logic [11:0] b_weight[BRANCHES];
    int          b_count[BRANCHES];
    int          b_pending[BRANCHES];
    logic [23:0] b_base[BRANCHES];
    logic [23:0] b_expect_start[BRANCHES];
    logic [23:0] b_expect_finish[BRANCHES];
    bit          b_touched[BRANCHES];
    bit          b_unsure[BRANCHES];
    applied_t    b_applied[$];

    // update path, cycle by cycle
    longint      path_now;
    update_t     path_accepts[$];
    update_t     path_pushes[$];
    update_t     path_stored[$];
    update_t     path_file[NODES];
    bit          path_waiting[NODES];
    int          path_waiting_count;
    int          path_credits[PARTS];
    int          path_file_count[PARTS];
    int          path_pointer;
    longint      path_credit_at[$];
    int          path_credit_part[$];
    longint      path_drop_at[$];
    int          path_drop_part[$];
    longint      path_issue_at[PARTS][4];
    bit          path_issue_bank[PARTS][4];
    longint      v_at[$];
    logic [15:0] v_value[$];

    logic [27:0] p_start[PARTS];
    logic [27:0] p_finish[PARTS];
    logic [11:0] p_weight[PARTS];
    int          p_count[PARTS];

    logic [27:0] vtime;
    logic [11:0] vweight;

    cand_t       cands[PARTS][$];
    int          hold_depth;
    bit          trace;
    bit          lag_pick;
    bit          lag_pending;
    bit          pair_open;
    logic [15:0] lag_vtime;
    cand_t       held[$];
    int          held_part[$];

    // woken nodes whose search is pending, and the refresh pointer of each partition
    longint      now;
    longint      offer_at;
    bit          take_event;
    longint      move_at;
    int          refresh_next[PARTS];
    bit          n_refresh[NODES];
    bit          waking[NODES];
    longint      wake_at[NODES];
    int          searched_since[NODES];
    int          ops_since[NODES];
    int          offers_since[NODES];
    int          window_passes;
    longint      op_times[PARTS][$];

    // choices between the orders that the partition may take, replayed by the bench
    int          choice_forced[$];
    int          choice_made[$];
    int          choice_count[$];

    logic [8:0]  epoch;
    int unsigned drops;
    int unsigned decisions;
    int unsigned wake_changes;
    int unsigned bell_changes;

    // decisions the design may issue ahead of the DMA's request
    function new(int hold_depth = 1);
      this.hold_depth = hold_depth;
      now = 0;
      offer_at = 0;
      take_event = 0;
      path_now = 0;
      power_up();
    endfunction

    function txs_model copy();
      txs_model twin;
      twin = new this;
      return twin;
    endfunction

    // Resets

    function void power_up();
      epoch = 0;
      clear_core();
    endfunction

    function void core_reset();
      epoch = epoch + 9'd1;
      clear_core();
    endfunction

    function void clear_core();
      for (int q = 0; q < QUEUES; q++) begin
        q_start[q] = 0;
        q_finish[q] = 0;
        q_weight[q] = 12'd512;
        q_flag[q] = 0;
      end
      for (int g = 0; g < GROUPS; g++) begin
        g_start[g] = 0;
        g_finish[g] = 0;
        g_weight[g] = 12'd64;
        g_count[g] = 0;
      end
      for (int n = 0; n < NODES; n++) begin
        n_start[n] = 0;
        n_finish[n] = 0;
        n_weight[n] = 12'd2048;
        n_count[n] = 0;
        n_state[n] = NODE_IDLE;
        n_rung[n] = 0;
        n_rung_unsure[n] = 0;
        n_winner[n] = 0;
        n_elig[n] = 0;
        n_wake_valid[n] = 0;
        n_wake[n] = 0;
        n_out[n] = 0;
        n_out_queue[n] = 0;
        n_reason[n] = 0;
        n_refresh[n] = 0;
        waking[n] = 0;
        wake_at[n] = 0;
        searched_since[n] = 0;
        ops_since[n] = 0;
        offers_since[n] = 0;
      end
      for (int b = 0; b < BRANCHES; b++) begin
        b_start[b] = 0;
        b_finish[b] = 0;
        b_weight[b] = 12'd256;
        b_count[b] = 0;
      end
      for (int p = 0; p < PARTS; p++) begin
        p_start[p] = 0;
        p_finish[p] = 0;
        p_weight[p] = 12'd512;
        p_count[p] = 0;
        cands[p].delete();
        refresh_next[p] = 0;
        op_times[p].delete();
      end
      vtime = 0;
      vweight = 12'd128;
      path_clear();
      lag_pick = 0;
      lag_pending = 0;
      pair_open = 0;
      lag_vtime = 0;
      held.delete();
      held_part.delete();
      drops = 0;
      decisions = 0;
      wake_changes = 0;
      bell_changes = 0;
      window_passes = 0;
    endfunction

    // Backlog counts

    function void set_flag(int queue, bit value);
      int group;
      int node;
      int branch;
      int part;
      if (q_flag[queue] == value)
        return;
      group = queue >> 3;
      node = queue >> 6;
      branch = queue >> 9;
      part = queue >> 12;
      q_flag[queue] = value;
      if (value) begin
        g_count[group]++;
        if (g_count[group] != 1)
          return;
        n_count[node]++;
        if (n_count[node] != 1)
          return;
        b_count[branch]++;
        if (b_count[branch] != 1)
          return;
        p_count[part]++;
      end else begin
        g_count[group]--;
        if (g_count[group] != 0)
          return;
        n_count[node]--;
        if (n_count[node] != 0)
          return;
        b_count[branch]--;
        if (b_count[branch] != 0)
          return;
        p_count[part]--;
      end
    endfunction

    // refresh marks a search that the partition's refresh logic makes, in its round-robin order
    function void mark_stale(int node, int reason = 0, bit refresh = 0);
      if (n_state[node] == NODE_READY)
        n_reason[node] = reason;
      if (n_state[node] == NODE_BUSY)
        return;
      if (refresh)
        n_refresh[node] = 1;
      n_state[node] = NODE_STALE;
    endfunction

    // Woken nodes

    // a woken node waits for its turn in the partition's round-robin order
    function void wake(int node);
      int part;
      part = node >> 6;
      mark_stale(node, 1, 1);
      waking[node] = 1;
      wake_at[node] = move_at;
      searched_since[node] = 0;
      offers_since[node] = 0;
      ops_since[node] = 0;
      foreach (op_times[part][i])
        if (op_times[part][i] >= move_at - OPERATION_LOOKBACK)
          ops_since[node]++;
    endfunction

    function int pending_count(int part);
      int count;
      count = 0;
      for (int n = part * 64; n < part * 64 + 64; n++)
        if (waking[n])
          count++;
      return count;
    endfunction

    // the pending node that the refresh pointer reaches first
    function int next_pending(int part);
      int node;
      for (int i = 0; i < 64; i++) begin
        node = part * 64 + (refresh_next[part] + i) % 64;
        if (waking[node])
          return node;
      end
      return -1;
    endfunction

    // the latest cycle at which the search of a pending node ends, place 0 being the next
    function longint search_deadline(int node, int place);
      return wake_at[node] + SEARCH_FIRST + SEARCH_EACH * (searched_since[node] + place)
             + SEARCH_PER_OPERATION * ops_since[node];
    endfunction

    function bit search_overdue(int node, int place);
      return search_deadline(node, place) + OFFER_DELAY <= offer_at
          || offers_since[node] >= search_deadline(node, place) + OFFER_DELAY - wake_at[node];
    endfunction

    // note a search that went through the refresh logic
    function void refreshed(int node);
      int part;
      part = node >> 6;
      refresh_next[part] = (node + 1) % 64;
      for (int n = part * 64; n < part * 64 + 64; n++)
        if (waking[n])
          searched_since[n]++;
    endfunction

    function void search_next(int part);
      int node;
      node = next_pending(part);
      waking[node] = 0;
      window_passes += offers_since[node];
      search_node(node);
    endfunction

    // search every pending node up to the last one that must have ended by now
    function void search_overdue_nodes(int part);
      int order[$];
      int node;
      int last;
      for (int i = 0; i < 64; i++) begin
        node = part * 64 + (refresh_next[part] + i) % 64;
        if (waking[node])
          order.push_back(node);
      end
      last = -1;
      foreach (order[i])
        if (search_overdue(order[i], i))
          last = i;
      for (int i = 0; i <= last; i++)
        search_next(part);
    endfunction

    // a completion, doorbell or register access that the partition takes
    function void operation(int part);
      op_times[part].push_back(now);
      while (op_times[part][0] < now - OPERATION_LOOKBACK)
        void'(op_times[part].pop_front());
      for (int n = part * 64; n < part * 64 + 64; n++)
        if (waking[n])
          ops_since[n]++;
    endfunction

    // bring the update path and the pending searches to the cycle of the event
    function void catch_up();
      path_run(now);
      offer_at = now;
      for (int p = 0; p < PARTS; p++)
        search_overdue_nodes(p);
      settle();
    endfunction

    function int choose(int count);
      int option;
      option = 0;
      if (count > 1) begin
        if (choice_forced.size() != 0)
          option = choice_forced.pop_front();
        choice_made.push_back(option);
        choice_count.push_back(count);
      end
      return option;
    endfunction

    // what level B would offer now: the node and winner, or -1
    function int offer_preview(int part, int masked);
      int node;
      logic [15:0] path;
      bit elig;
      if (cands[part].size() >= CAND_DEPTH || !pick_in_part(part, masked, node, path, elig))
        return -1;
      if (!elig && cands[part].size() != 0)
        return -1;
      return node * 64 + n_winner[node];
    endfunction

    // before an offer, let any number of pending searches end, in round-robin order
    // Only the first count that changes the offer is kept for each offer, since a later search
    // can still end before the next offer.
    function void searches_before_offer(int part, int masked);
      txs_model twin;
      int counts[$];
      int seen[$];
      int outcome;
      int pending;
      search_overdue_nodes(part);
      pending = pending_count(part);
      if (pending == 0)
        return;
      twin = copy();
      for (int j = 0; j <= pending; j++) begin
        if (j != 0)
          twin.search_next(part);
        outcome = twin.offer_preview(part, masked);
        if (j == 0 || outcome != seen[$]) begin
          counts.push_back(j);
          seen.push_back(outcome);
        end
      end
      repeat (counts[choose(counts.size())])
        search_next(part);
    endfunction

    function bit offer_next(int part, int masked, output int branch);
      searches_before_offer(part, masked);
      return offer_one(part, masked, branch);
    endfunction

    function void vtime_moved();
      logic [15:0] vt;
      vt = vtime[27:12];
      for (int n = 0; n < NODES; n++)
        if (n_state[n] == NODE_READY && n_wake_valid[n] && !ahead(n_wake[n], vt))
          wake(n);

      // pull idle tags up behind V
      for (int n = 0; n < NODES; n++)
        if (n_count[n] == 0 && lags_too_far(n_start[n][23:8], vt))
          n_start[n] = {vt - 16'(LAG_BOUND), 8'h00};
      for (int b = 0; b < BRANCHES; b++)
        if (b_count[b] == 0 && lags_too_far(b_start[b][23:8], vt))
          b_start[b] = {vt - 16'(LAG_BOUND), 8'h00};
      for (int p = 0; p < PARTS; p++)
        if (p_count[p] == 0 && lags_too_far(p_start[p][27:12], vt))
          p_start[p] = vtime - (28'(LAG_BOUND) << 12);
    endfunction

    // Update path

    // Branch tags take the order in which each partition issues its completions, so the path is
    // followed cycle by cycle. Only completions are followed: a refresh, doorbell or register access
    // in the pipeline can hold a completion longer than here.
    function void path_clear();
      path_accepts.delete();
      path_pushes.delete();
      path_stored.delete();
      path_credit_at.delete();
      path_credit_part.delete();
      path_drop_at.delete();
      path_drop_part.delete();
      b_applied.delete();
      v_at.delete();
      v_value.delete();
      for (int n = 0; n < NODES; n++)
        path_waiting[n] = 0;
      path_waiting_count = 0;
      for (int p = 0; p < PARTS; p++) begin
        path_credits[p] = UPDATE_CREDITS;
        path_file_count[p] = 0;
        for (int k = 0; k < 4; k++)
          path_issue_at[p][k] = -1;
      end
      path_pointer = 0;
      for (int b = 0; b < BRANCHES; b++) begin
        b_pending[b] = 0;
        b_touched[b] = 0;
        b_unsure[b] = 0;
      end
    endfunction

    function bit path_busy();
      return path_accepts.size() != 0 || path_pushes.size() != 0 || path_stored.size() != 0
          || path_waiting_count != 0 || path_credit_at.size() != 0 || path_drop_at.size() != 0;
    endfunction

    // V as the top had it in a cycle
    function logic [15:0] vtime_at(longint at);
      for (int i = v_at.size() - 1; i >= 0; i--)
        if (v_at[i] <= at)
          return v_value[i];
      return vtime[27:12];
    endfunction

    function void note_vtime(longint at);
      if (v_at.size() != 0 && at < v_at[$])
        at = v_at[$];
      v_at.push_back(at);
      v_value.push_back(vtime[27:12]);
      if (v_at.size() > 1024) begin
        void'(v_at.pop_front());
        void'(v_value.pop_front());
      end
    endfunction

    // the lowest node of a partition waiting in the completion file
    function int path_lowest(int part, longint at);
      for (int n = part * 64; n < part * 64 + 64; n++)
        if (path_waiting[n] && path_file[n].at <= at)
          return n;
      return -1;
    endfunction

    // note a restart or lift that met a branch's charges on their way
    function void branch_check(int branch);
      if (b_start[branch] != b_expect_start[branch] || b_finish[branch] != b_expect_finish[branch])
        b_touched[branch] = 1;
    endfunction

    // replay a branch's charges in the order they were applied
    function void branch_replay(int branch);
      logic [23:0] start;
      logic [23:0] finish;
      logic [23:0] fine;
      applied_t    kept[$];
      branch_check(branch);
      start = b_base[branch];
      finish = b_finish[branch];
      foreach (b_applied[i]) begin
        if (b_applied[i].branch != branch) begin
          kept.push_back(b_applied[i]);
          continue;
        end
        fine = start + b_applied[i].charge;
        if (lags_too_far(fine[23:8], b_applied[i].vtime))
          fine = {b_applied[i].vtime - 16'(LAG_BOUND), 8'h00};
        start = fine;
        finish = fine + b_applied[i].charge;
      end
      b_applied = kept;

      // a restart or lift while charges were on their way leaves the tags unknown
      b_unsure[branch] = b_touched[branch];
      if (!b_touched[branch]) begin
        b_start[branch] = start;
        b_finish[branch] = finish;
      end
    endfunction

    function void path_apply(update_t update, longint at);
      applied_t entry;
      if (trace)
        $display("  model: partition %0d applies node %02h at cycle %0d", update.part, update.node, at);
      entry.branch = update.branch;
      entry.charge = update.charge;
      entry.vtime = vtime_at(at);
      b_applied.push_back(entry);
      b_pending[update.branch]--;
      if (b_pending[update.branch] == 0)
        branch_replay(update.branch);
    endfunction

    function void path_cycle(longint at);
      int      taken[PARTS];
      int      draw;
      int      node;
      update_t update;

      // route the accepted completion
      for (int p = 0; p < PARTS; p++)
        taken[p] = 0;
      while (path_accepts.size() != 0 && path_accepts[0].at <= at) begin
        update = path_accepts.pop_front();
        if (path_credits[update.part] > taken[update.part] && path_file_count[update.part] == 0) begin
          update.at = at + 2;
          path_pushes.push_back(update);
          taken[update.part]++;
        end else begin
          update.at = at + 2;
          path_file[update.node] = update;
          path_waiting[update.node] = 1;
          path_waiting_count++;
          path_file_count[update.part]++;
        end
      end

      // draw from the completion file, partitions in turn
      draw = -1;
      for (int step = 0; step < PARTS && draw < 0; step++) begin
        int part;
        part = (path_pointer + step) % PARTS;
        if (path_credits[part] > taken[part] && path_lowest(part, at) >= 0)
          draw = part;
      end
      if (draw >= 0) begin
        node = path_lowest(draw, at);
        update = path_file[node];
        path_waiting[node] = 0;
        path_waiting_count--;
        taken[draw]++;
        update.at = at + 3;
        path_pushes.push_back(update);
        path_drop_at.push_back(at + 1);
        path_drop_part.push_back(draw);
        path_pointer = (draw + 1) % PARTS;
      end

      // issue in each partition
      for (int p = 0; p < PARTS; p++) begin
        int      line[$];
        int      arriving;
        int      pick;
        int      back;
        update_t first;
        update_t second;
        update_t chosen;
        foreach (path_stored[i])
          if (path_stored[i].part == p)
            line.push_back(i);
        arriving = -1;
        foreach (path_pushes[i])
          if (arriving < 0 && path_pushes[i].part == p && path_pushes[i].at <= at)
            arriving = i;

        // a completion of the same bank pair issued three cycles before holds the tag memories
        back = int'((at + 1) % 4);
        pick = -1;
        if (line.size() + (arriving >= 0 ? 1 : 0) >= 1) begin
          first = line.size() >= 1 ? path_stored[line[0]] : path_pushes[arriving];
          if (!(path_issue_at[p][back] == at - 3 && path_issue_bank[p][back] == first.bank))
            pick = 0;
        end
        if (pick < 0 && line.size() + (arriving >= 0 ? 1 : 0) >= 2) begin
          second = line.size() >= 2 ? path_stored[line[1]] : path_pushes[arriving];
          if (!(path_issue_at[p][back] == at - 3 && path_issue_bank[p][back] == second.bank))
            pick = 1;
        end

        // store the arrival, then take the pick out of the queue
        if (arriving >= 0) begin
          path_stored.push_back(path_pushes[arriving]);
          path_pushes.delete(arriving);
          line.push_back(path_stored.size() - 1);
        end
        if (pick >= 0) begin
          chosen = path_stored[line[pick]];
          path_stored.delete(line[pick]);
          path_issue_at[p][at % 4] = at;
          path_issue_bank[p][at % 4] = chosen.bank;
          path_credit_at.push_back(at + 2);
          path_credit_part.push_back(p);
          path_apply(chosen, at);
        end
      end

      // return credits and settle the file counts at the end of the cycle
      for (int p = 0; p < PARTS; p++)
        path_credits[p] -= taken[p];
      for (int i = path_credit_at.size() - 1; i >= 0; i--)
        if (path_credit_at[i] <= at) begin
          path_credits[path_credit_part[i]]++;
          path_credit_at.delete(i);
          path_credit_part.delete(i);
        end
      for (int i = path_drop_at.size() - 1; i >= 0; i--)
        if (path_drop_at[i] <= at) begin
          path_file_count[path_drop_part[i]]--;
          path_drop_at.delete(i);
          path_drop_part.delete(i);
        end
    endfunction

    // run the update path up to a cycle, not including it
    // A raise of V since the last event is taken as made in the cycle the path reached at that event.
    function void path_run(longint stop_at);
      if (path_busy())
        note_vtime(path_now);
      while (path_now < stop_at) begin
        if (!path_busy()) begin
          path_now = stop_at;
          return;
        end
        path_cycle(path_now);
        path_now++;
      end
    endfunction

    // run it until every completion is applied
    function void path_drain();
      int guard;
      guard = 0;
      if (path_busy())
        note_vtime(path_now);
      while (path_busy() && guard < 100000) begin
        path_cycle(path_now);
        path_now++;
        guard++;
      end
    endfunction

    // Doorbells

    // A doorbell paired with the next one, taken in the same cycle for the same node, leaves the
    // node unsearched, and the next one applies before any search.
    function void doorbell(int queue, bit restart, bit stop, bit paired = 0);
      bit refresh;
      int group;
      int node;
      int branch;
      int part;
      logic [15:0] vt;
      group = queue >> 3;
      node = queue >> 6;
      branch = queue >> 9;
      part = queue >> 12;
      vt = vtime[27:12];
      if (pair_open)
        pair_open = 0;
      else
        catch_up();
      operation(part);

      if (stop) begin
        refresh = q_flag[queue];
        set_flag(queue, 0);
        mark_stale(node, 0, refresh);
        finish_doorbell(paired);
        return;
      end

      // ring a busy node
      // A doorbell that starts a new backlog under an offered or outstanding node sets
      // the rung bit too, so an empty completion of the node's queue keeps its flag.
      if (n_state[node] == NODE_BUSY) begin
        n_rung[node] = 1;
        if (!q_flag[queue])
          n_rung_unsure[node] = 1;
      end

      if (q_flag[queue]) begin
        if (restart) begin
          q_start[queue] = vt;
          q_finish[queue] = vt;
        end
        mark_stale(node, 0, restart);
        finish_doorbell(paired);
        return;
      end

      // restart every level that wakes up
      if (restart || !keeps_start(q_start[queue], vt, CHARGE_CAP))
        q_start[queue] = vt;
      q_finish[queue] = q_start[queue];
      if (g_count[group] == 0) begin
        if (!keeps_start(g_start[group], vt, CHARGE_CAP))
          g_start[group] = vt;
        g_finish[group] = g_start[group];
      end
      if (n_count[node] == 0) begin
        if (!keeps_start(n_start[node][23:8], vt, CHARGE_CAP))
          n_start[node] = {vt, 8'h00};
        n_finish[node] = n_start[node];
      end
      if (b_count[branch] == 0) begin
        if (!keeps_start(b_start[branch][23:8], vt, 8 * CHARGE_CAP))
          b_start[branch] = {vt, 8'h00};
        b_finish[branch] = b_start[branch];
      end
      if (p_count[part] == 0) begin
        if (!keeps_start(p_start[part][27:12], vtime[27:12], 64 * CHARGE_CAP))
          p_start[part] = vtime;
        p_finish[part] = p_start[part];
      end
      set_flag(queue, 1);
      mark_stale(node, 2, 1);
      finish_doorbell(paired);
    endfunction

    function void finish_doorbell(bit paired);
      if (paired)
        pair_open = 1;
      else
        settle();
    endfunction

    // Completions

    // take a completion in the cycle that it reaches the port
    function bit completion(logic [39:0] word);
      int tag;
      int unsigned bytes;
      bit empty;
      int queue;
      int group;
      int branch;
      int part;
      int unsigned amount;
      logic [15:0] vt;
      logic [15:0] start;
      logic [23:0] fine;
      logic [27:0] top_fine;
      update_t     update;

      tag = word[7:0];
      bytes = word[23:8];
      empty = word[24];
      if (!n_out[tag] || n_out_queue[tag] != word[30:25] || word[39:31] != epoch) begin
        if (drops < 65535)
          drops++;
        return 0;
      end
      queue = {tag[7:0], word[30:25]};
      group = queue >> 3;
      branch = queue >> 9;
      part = queue >> 12;
      n_out[tag] = 0;
      catch_up();
      operation(part);
      offer_at = now + MOVE_BY_COMPLETION;

      // the path takes the completion two cycles after the port
      path_run(now + 2);

      // charge the partition node and V at the top
      amount = charge_fine(bytes, p_weight[part]);
      top_fine = p_start[part] + amount;
      if (lags_too_far(top_fine[27:12], vtime[27:12]))
        top_fine = vtime - (28'(LAG_BOUND) << 12);
      p_start[part] = top_fine;
      p_finish[part] = top_fine + amount;
      lag_vtime = vtime[27:12];
      vtime = vtime + charge_fine(bytes, vweight);
      move_at = now + MOVE_BY_COMPLETION;
      vtime_moved();
      lag_pending = lag_vtime != vtime[27:12];
      settle();

      // charge queue, group, node and branch in the partition
      vt = vtime[27:12];
      amount = charge_whole(bytes, q_weight[queue]);
      start = q_start[queue] + 16'(amount);
      if (lags_too_far(start, vt))
        start = vt - 16'(LAG_BOUND);
      q_start[queue] = start;
      q_finish[queue] = start + 16'(amount);

      amount = charge_whole(bytes, g_weight[group]);
      start = g_start[group] + 16'(amount);
      if (lags_too_far(start, vt))
        start = vt - 16'(LAG_BOUND);
      g_start[group] = start;
      g_finish[group] = start + 16'(amount);

      amount = charge_fine(bytes, n_weight[tag]);
      fine = n_start[tag] + amount;
      if (lags_too_far(fine[23:8], vt))
        fine = {vt - 16'(LAG_BOUND), 8'h00};
      n_start[tag] = fine;
      n_finish[tag] = fine + amount;

      // send the branch charge along the update path, and charge at once until it lands
      amount = charge_fine(bytes, b_weight[branch]);
      if (b_pending[branch] == 0) begin
        b_base[branch] = b_start[branch];
        b_touched[branch] = 0;
      end else begin
        branch_check(branch);
      end
      b_pending[branch]++;
      update.at = now + 2 > path_now ? now + 2 : path_now;
      update.part = part;
      update.node = tag;
      update.bank = word[28];
      update.branch = branch;
      update.charge = amount;
      path_accepts.push_back(update);
      note_vtime(now + 3);
      fine = b_start[branch] + amount;
      if (lags_too_far(fine[23:8], vt))
        fine = {vt - 16'(LAG_BOUND), 8'h00};
      b_start[branch] = fine;
      b_finish[branch] = fine + amount;
      b_expect_start[branch] = b_start[branch];
      b_expect_finish[branch] = b_finish[branch];

      if (empty && !n_rung[tag])
        set_flag(queue, 0);
      n_rung[tag] = 0;
      n_rung_unsure[tag] = 0;
      n_state[tag] = NODE_STALE;
      n_refresh[tag] = 0;
      offer_at = now + OFFER_BY_COMPLETION;
      settle();
      return 1;
    endfunction

    // Selection

    function void search_node(int node);
      logic [15:0] vt;
      int best_group;
      bit best_elig;
      int best_queue;
      bit elig;
      int member;
      logic [15:0] wake_diff;
      logic [15:0] diff;

      vt = vtime[27:12];
      n_wake_valid[node] = 0;
      if (n_count[node] == 0) begin
        n_state[node] = NODE_IDLE;
        n_refresh[node] = 0;
        return;
      end
      if (n_refresh[node])
        refreshed(node);
      n_refresh[node] = 0;

      // pick the group
      best_group = -1;
      best_elig = 0;
      for (int i = 0; i < 8; i++) begin
        member = node * 8 + i;
        if (g_count[member] == 0)
          continue;
        elig = !ahead(g_start[member], vt);
        if (best_group < 0 || (elig && !best_elig))
          best_group = member;
        else if (elig == best_elig) begin
          if (elig ? earlier(g_finish[member], g_finish[best_group])
                   : earlier(g_start[member], g_start[best_group]))
            best_group = member;
        end
        best_elig = !ahead(g_start[best_group], vt);
      end

      // pick the queue within it
      best_queue = -1;
      best_elig = 0;
      for (int i = 0; i < 8; i++) begin
        member = best_group * 8 + i;
        if (!q_flag[member])
          continue;
        elig = !ahead(q_start[member], vt);
        if (best_queue < 0 || (elig && !best_elig))
          best_queue = member;
        else if (elig == best_elig) begin
          if (elig ? earlier(q_finish[member], q_finish[best_queue])
                   : earlier(q_start[member], q_start[best_queue]))
            best_queue = member;
        end
        best_elig = !ahead(q_start[best_queue], vt);
      end

      // find the wake time
      wake_diff = 16'hffff;
      for (int i = 0; i < 8; i++) begin
        member = node * 8 + i;
        if (g_count[member] != 0 && ahead(g_start[member], vt)) begin
          diff = g_start[member] - vt;
          if (!n_wake_valid[node] || diff < wake_diff) begin
            wake_diff = diff;
            n_wake_valid[node] = 1;
            n_wake[node] = g_start[member];
          end
        end
        member = best_group * 8 + i;
        if (q_flag[member] && ahead(q_start[member], vt)) begin
          diff = q_start[member] - vt;
          if (!n_wake_valid[node] || diff < wake_diff) begin
            wake_diff = diff;
            n_wake_valid[node] = 1;
            n_wake[node] = q_start[member];
          end
        end
      end

      if (n_reason[node] == 1 && n_winner[node] != best_queue[5:0])
        wake_changes++;
      if (n_reason[node] == 2 && n_winner[node] != best_queue[5:0])
        bell_changes++;
      n_reason[node] = 0;
      n_winner[node] = best_queue[5:0];
      n_elig[node] = path_max(g_start[best_group], q_start[best_queue], vt);
      n_state[node] = NODE_READY;
    endfunction

    function logic [15:0] node_path(int node, logic [15:0] vt);
      return path_max(n_start[node][23:8], n_elig[node], vt);
    endfunction

    // level A
    function bit pick_in_branch(int branch, output int node, output logic [15:0] path, output bit elig);
      logic [15:0] vt;
      logic [15:0] candidate_path;
      bit candidate_elig;
      int member;
      bit found;
      vt = lag_pick ? lag_vtime : vtime[27:12];
      found = 0;
      node = 0;
      path = 0;
      elig = 0;
      for (int i = 0; i < 8; i++) begin
        member = branch * 8 + i;
        if (n_state[member] != NODE_READY && !(lag_pick && n_state[member] == NODE_STALE && n_reason[member] == 1))
          continue;
        candidate_path = node_path(member, vt);
        candidate_elig = !ahead(candidate_path, vt);
        if (!found || (candidate_elig && !elig)
            || (candidate_elig == elig
                && (elig ? earlier(n_finish[member][23:8], n_finish[node][23:8])
                         : earlier(candidate_path, path)))) begin
          found = 1;
          node = member;
          path = candidate_path;
          elig = candidate_elig;
        end
      end
      return found;
    endfunction

    // level B
    function bit pick_in_part(int part, int masked, output int node, output logic [15:0] path, output bit elig);
      logic [15:0] vt;
      int member_node;
      logic [15:0] member_path;
      bit member_elig;
      int best_branch;
      bit found;
      vt = vtime[27:12];
      found = 0;
      node = 0;
      path = 0;
      elig = 0;
      best_branch = 0;
      for (int i = 0; i < 8; i++) begin
        int branch;
        branch = part * 8 + i;
        if (branch == masked || !pick_in_branch(branch, member_node, member_path, member_elig))
          continue;
        member_path = path_max(b_start[branch][23:8], member_path, vt);
        member_elig = !ahead(member_path, vt);
        if (!found || (member_elig && !elig)
            || (member_elig == elig
                && (elig ? earlier(b_finish[branch][23:8], b_finish[best_branch][23:8])
                         : earlier(member_path, path)))) begin
          found = 1;
          best_branch = branch;
          node = member_node;
          path = member_path;
          elig = member_elig;
        end
      end
      return found;
    endfunction

    // level B picks one node a cycle; the branch it took sits out the next cycle
    function bit offer_one(int part, int masked, output int branch);
      int node;
      logic [15:0] path;
      bit elig;
      cand_t cand;
      int queue;
      branch = -1;
      if (cands[part].size() >= CAND_DEPTH)
        return 0;
      if (!pick_in_part(part, masked, node, path, elig))
        return 0;
      if (!elig && cands[part].size() != 0)
        return 0;
      queue = node * 64 + n_winner[node];
      cand.node = node[7:0];
      cand.queue = n_winner[node];
      cand.start = q_start[queue];
      cand.finish = q_finish[queue];
      cand.path = path;
      cands[part].push_back(cand);
      n_state[node] = NODE_BUSY;
      waking[node] = 0;
      n_refresh[node] = 0;
      for (int n = part * 64; n < part * 64 + 64; n++)
        if (waking[n])
          offers_since[n]++;
      branch = node >> 3;
      if (trace)
        $display("  model: partition %0d offers node %02h queue %04h S=%04h F=%04h path %04h%s, V=%04h",
                 part, node, {cand.node, cand.queue}, cand.start, cand.finish, path, elig ? "" : " (waiting)",
                 vtime[27:12]);
      return 1;
    endfunction

    function void fill(int part);
      int masked;
      int branch;
      masked = -1;
      while (cands[part].size() < CAND_DEPTH) begin
        if (offer_next(part, masked, branch)) begin
          masked = branch;
        end else if (masked >= 0) begin
          masked = -1;
          if (!offer_next(part, -1, branch))
            break;
          masked = branch;
        end else begin
          break;
        end
      end
    endfunction

    function bit root_pick(output int part, output bit raise, output logic [15:0] target);
      logic [15:0] vi;
      logic [15:0] when;
      int best_elig;
      int best_wait;
      logic [15:0] wait_when;
      vi = vtime[27:12];
      best_elig = -1;
      best_wait = -1;
      wait_when = 0;
      part = 0;
      raise = 0;
      target = 0;
      for (int p = 0; p < PARTS; p++) begin
        if (cands[p].size() == 0)
          continue;
        when = path_max(p_start[p][27:12], cands[p][0].path, vi);
        if (!ahead(when, vi)) begin
          if (best_elig < 0 || earlier(p_finish[p][27:12], p_finish[best_elig][27:12]))
            best_elig = p;
        end else begin
          if (best_wait < 0 || earlier(when, wait_when)) begin
            best_wait = p;
            wait_when = when;
          end
        end
      end
      if (best_elig >= 0) begin
        part = best_elig;
        return 1;
      end
      if (best_wait >= 0) begin
        part = best_wait;
        raise = 1;
        target = wait_when;
        return 1;
      end
      return 0;
    endfunction

    function void issue();
      int part;
      bit raise;
      logic [15:0] target;
      int branch;
      if (!root_pick(part, raise, target))
        return;
      held.push_back(cands[part].pop_front());
      held_part.push_back(part);
      if (trace)
        $display("  model: root issues node %02h from partition %0d%s, V=%04h", held[$].node, part,
                 raise ? $sformatf(" after a raise to %04h", target) : "", vtime[27:12]);

      // the freed credit reaches the partition in the cycle that the raised V does, so level A still
      // works from the old V for its offer
      if (raise) begin
        lag_vtime = vtime[27:12];
        vtime = {target, 12'h000};
        move_at = now + (take_event ? MOVE_BY_TAKE : MOVE_BY_OTHER);
        vtime_moved();
        lag_pending = 1;
      end else begin
        void'(offer_next(part, -1, branch));
      end
      decisions++;
    endfunction

    function void settle();
      bit changed;
      int before_size;
      do begin
        changed = 0;

        // level A still works from the old V in the first cycle after V moves
        if (lag_pending) begin
          lag_pick = 1;
          for (int p = 0; p < PARTS; p++) begin
            int branch;
            if (offer_one(p, -1, branch))
              changed = 1;
          end
          lag_pick = 0;
          lag_pending = 0;
        end

        for (int n = 0; n < NODES; n++)
          if (n_state[n] == NODE_STALE && !waking[n]) begin
            search_node(n);
            changed = 1;
          end
        for (int p = 0; p < PARTS; p++) begin
          before_size = cands[p].size();
          fill(p);
          if (cands[p].size() != before_size)
            changed = 1;
        end
        if (held.size() < hold_depth) begin
          before_size = held.size();
          issue();
          if (held.size() != before_size)
            changed = 1;
        end
      end while (changed);
    endfunction

    // the decision the design offers next, if any
    function bit peek(output cand_t cand);
      txs_model twin;
      cand = '0;
      if (held.size() != 0) begin
        cand = held[0];
        return 1;
      end
      if (hold_depth != 0)
        return 0;
      twin = copy();
      twin.issue();
      if (twin.held.size() == 0)
        return 0;
      cand = twin.held[0];
      return 1;
    endfunction

    // take the next decision as the design should give it
    function bit take(output cand_t cand);
      cand = '0;
      catch_up();
      take_event = 1;
      offer_at = now + OFFER_BY_TAKE;
      if (held.size() == 0)
        issue();
      if (held.size() == 0) begin
        take_event = 0;
        return 0;
      end
      cand = held.pop_front();
      void'(held_part.pop_front());
      n_out[cand.node] = 1;
      n_out_queue[cand.node] = cand.queue;
      settle();
      take_event = 0;
      return 1;
    endfunction

    // follow a decision the design gave, right or not
    function void follow(logic [63:0] word);
      int node;
      int part;
      int index;
      node = word[7:0];
      part = node >> 6;
      index = -1;
      catch_up();
      foreach (held[i])
        if (held[i].node == node[7:0])
          index = i;
      if (index >= 0) begin
        held.delete(index);
        held_part.delete(index);
      end else begin
        for (int i = 0; i < cands[part].size(); i++)
          if (cands[part][i].node == node[7:0])
            index = i;
        if (index >= 0)
          cands[part].delete(index);
      end
      if (ahead(word[37:22], vtime[27:12]))
        vtime = {word[37:22], 12'h000};
      n_state[node] = NODE_BUSY;
      waking[node] = 0;
      n_out[node] = 1;
      n_out_queue[node] = word[13:8];
      settle();
    endfunction

    // the state that selection and the branch reads depend on, to merge hypotheses that reach the same one
    function string signature();
      string text;
      text = $sformatf("%0d %h %0d|", hold_depth, vtime, lag_pending);
      foreach (held[i])
        text = {text, $sformatf("%h", held[i])};
      for (int p = 0; p < PARTS; p++) begin
        text = {text, $sformatf("|%0d:", refresh_next[p])};
        foreach (cands[p][i])
          text = {text, $sformatf("%h", cands[p][i])};
      end
      for (int n = 0; n < NODES; n++)
        text = {text, $sformatf("%0d%0d%h", n_state[n], waking[n], n_winner[n])};
      for (int b = 0; b < BRANCHES; b++)
        text = {text, $sformatf("|%h%h%0d", b_start[b], b_finish[b], b_unsure[b])};
      return text;
    endfunction

    function bit is_offered(int node);
      return n_state[node] == NODE_BUSY && !n_out[node];
    endfunction

    // Registers

    function logic [31:0] reg_read(logic [15:0] addr, output logic [31:0] mask);
      int index;
      logic [31:0] value;
      mask = 32'hffff_ffff;
      value = 0;
      if (addr < 16'h4000) begin
        index = addr;
        value = {q_flag[index], 19'd0, q_weight[index]};
      end else if (addr < 16'h8000) begin
        index = addr - 16'h4000;
        value = {q_finish[index], q_start[index]};
      end else if (addr < 16'h8800) begin
        index = addr - 16'h8000;
        value = {20'd0, g_weight[index]};
      end else if (addr < 16'h9000) begin
        index = addr - 16'h8800;
        value = {g_finish[index], g_start[index]};
      end else if (addr < 16'h9100) begin
        index = addr - 16'h9000;
        value = {20'd0, n_weight[index]};
      end else if (addr < 16'h9200) begin
        index = addr - 16'h9100;
        value = {n_finish[index][23:8], n_start[index][23:8]};
      end else if (addr < 16'h9300) begin
        logic [7:0] groups;
        logic [5:0] winner;
        index = addr - 16'h9200;
        for (int i = 0; i < 8; i++)
          groups[i] = g_count[index * 8 + i] != 0;
        winner = n_winner[index];
        if (n_out[index])
          winner = n_out_queue[index];
        foreach (held[i])
          if (held[i].node == index[7:0])
            winner = held[i].queue;
        for (int i = 0; i < cands[index >> 6].size(); i++)
          if (cands[index >> 6][i].node == index[7:0])
            winner = cands[index >> 6][i].queue;
        value = {14'd0, winner, n_rung[index], groups, 3'(n_state[index])};
        // the winner of an idle node is not defined, and an offered or outstanding node may show a newer search
        if (n_state[index] == NODE_IDLE || n_state[index] == NODE_BUSY)
          mask[17:12] = 0;
        if (n_rung_unsure[index])
          mask[11] = 0;
        // a woken node may have been searched while the read was under way
        if (waking[index]) begin
          mask[17:12] = 0;
          mask[2:0] = 0;
        end
      end else if (addr < 16'h9320) begin
        index = addr - 16'h9300;
        value = {20'd0, b_weight[index]};
      end else if (addr < 16'h9340) begin
        index = addr - 16'h9320;
        path_drain();
        value = {b_finish[index][23:8], b_start[index][23:8]};
        if (b_unsure[index])
          mask = 0;
      end else if (addr == 16'hf000) begin
        value = ID_VALUE;
      end else if (addr == 16'hf001) begin
        value = {7'd0, epoch, 14'd0, 1'b0, 1'b1};
      end else if (addr == 16'hf002) begin
        value = {16'd0, vtime[27:12]};
      end else if (addr == 16'hf003) begin
        value = {20'd0, vweight};
      end else if (addr == 16'hf004) begin
        value = {16'd0, drops[15:0]};
      end else if (addr == 16'hf005) begin
        value = decisions;
      end else if (addr >= 16'hf008 && addr < 16'hf00c) begin
        value = {20'd0, p_weight[addr - 16'hf008]};
      end else if (addr >= 16'hf00c && addr < 16'hf010) begin
        index = addr - 16'hf00c;
        value = {p_finish[index][27:12], p_start[index][27:12]};
      end
      return value;
    endfunction

    // the partition that a register access passes through, or -1
    static function int access_part(logic [15:0] addr);
      if (addr < 16'h8000)
        return addr[13:12];
      if (addr < 16'h9000)
        return addr[10:9];
      if (addr < 16'h9300)
        return addr[7:6];
      if (addr < 16'h9340)
        return addr[4:3];
      return -1;
    endfunction

    function void touch(logic [15:0] addr);
      catch_up();
      if (access_part(addr) >= 0)
        operation(access_part(addr));
    endfunction

    // a weight write below a ready node makes the refresh logic search it again
    function void weight_written(int node);
      mark_stale(node, 0, n_state[node] == NODE_READY);
    endfunction

    function void reg_write(logic [15:0] addr, logic [31:0] data);
      int index;
      touch(addr);
      if (addr < 16'h4000) begin
        index = addr;
        q_weight[index] = data[11:0];
        weight_written(index >> 6);
      end else if (addr >= 16'h8000 && addr < 16'h8800) begin
        index = addr - 16'h8000;
        g_weight[index] = data[11:0];
        weight_written(index >> 3);
      end else if (addr >= 16'h9000 && addr < 16'h9100) begin
        index = addr - 16'h9000;
        n_weight[index] = data[11:0];
        weight_written(index);
      end else if (addr >= 16'h9300 && addr < 16'h9320) begin
        b_weight[addr - 16'h9300] = data[11:0];
      end else if (addr == 16'hf003) begin
        vweight = data[11:0];
      end else if (addr == 16'hf004) begin
        drops = 0;
      end else if (addr >= 16'hf008 && addr < 16'hf00c) begin
        p_weight[addr - 16'hf008] = data[11:0];
      end
      settle();
    endfunction

  endclass

endpackage
