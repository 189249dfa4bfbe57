// Menkent-TXS traffic scoreboard
`timescale 1ns/1ps

package txs_scoreboard_pkg;

  import txs_model_pkg::*;

  // cycles within which a doorbell is applied after the port takes it
  localparam longint LANDING = 300;

  localparam int WINDOW_ANY = 0;
  localparam int WINDOW_RESTART = 1;
  localparam int WINDOW_CLAMP = 2;

  // what the bench knows of a queue's tags: exact, or a few values and a window of V
  typedef struct packed {
    logic             exact;
    logic             loose;
    logic [15:0]      start;
    logic [15:0]      span;
    logic [2:0]       alts;
    logic [3:0][15:0] alt_start;
    logic [3:0][15:0] alt_span;
    logic [3:0]       alt_keep;
    logic             window;
    logic [31:0]      window_low;
    logic [15:0]      window_offset;
    logic [15:0]      window_span;
    logic [1:0]       window_kind;
    logic [15:0]      window_old;
    logic [31:0]      window_bell;
  } tags_t;

  typedef struct {
    longint      at;
    int          queue;
    logic [15:0] start;
    logic [15:0] finish;
    tags_t       known;
  } reveal_t;

  class txs_scoreboard;

    logic [8:0]  epoch;
    logic [11:0] weight[QUEUES];
    byte         flag[QUEUES];
    longint      set_until[QUEUES];
    longint      last_bell[QUEUES];
    longint      restart_bell[QUEUES];
    int          restart_low[QUEUES];
    bit          restart_forced[QUEUES];
    bit          stale_offer[QUEUES];
    tags_t       tags[QUEUES];
    bit          touched[QUEUES];

    bit          out[NODES];
    int          out_queue[NODES];
    longint      out_time[NODES];
    bit          sent[NODES];
    longint      sent_time[NODES];
    longint      busy_since[NODES];
    longint      free_time[NODES];
    longint      node_bell[NODES];

    int          v_low;
    longint      read_at[$];
    int          read_value[$];
    reveal_t     reveals[$];
    string       failures[$];

    longint      decisions;
    longint      completions;
    longint      windows_opened;
    longint      loose_count;

    function new();
      epoch = 0;
      clear(0);
    endfunction

    function void clear(longint now);
      for (int q = 0; q < QUEUES; q++) begin
        weight[q] = 12'd512;
        flag[q] = 0;
        set_until[q] = -1;
        last_bell[q] = -1;
        restart_bell[q] = -1;
        stale_offer[q] = 0;
        tags[q] = exact_tags(16'd0, 16'd0);
        touched[q] = 0;
      end
      for (int n = 0; n < NODES; n++) begin
        out[n] = 0;
        sent[n] = 0;
        out_queue[n] = 0;
        out_time[n] = -1;
        sent_time[n] = -1;
        busy_since[n] = now;
        free_time[n] = now;
        node_bell[n] = -1;
      end
      v_low = 0;
      read_at.delete();
      read_value.delete();
      reveals.delete();
      decisions = 0;
      completions = 0;
    endfunction

    function void core_reset(bit both, longint now);
      epoch = both ? 9'd0 : epoch + 9'd1;
      clear(now);
    endfunction

    function void complain(string text);
      failures.push_back(text);
    endfunction

    // Tag knowledge

    static function tags_t exact_tags(logic [15:0] start, logic [15:0] span);
      tags_t known;
      known = '0;
      known.exact = 1;
      known.start = start;
      known.span = span;
      return known;
    endfunction

    function int unwrap(logic [15:0] value);
      logic [15:0] diff;
      diff = value - v_low[15:0];
      return v_low + int'(signed'(diff));
    endfunction

    static function tags_t add_alt(tags_t known, logic [15:0] start, logic [15:0] span, bit keep);
      for (int i = 0; i < known.alts; i++)
        if (known.alt_start[i] == start && known.alt_span[i] == span) begin
          known.alt_keep[i] = known.alt_keep[i] & keep;
          return known;
        end
      if (known.alts == 4) begin
        known.loose = 1;
        return known;
      end
      known.alt_start[known.alts] = start;
      known.alt_span[known.alts] = span;
      known.alt_keep[known.alts] = keep;
      known.alts = known.alts + 3'd1;
      return known;
    endfunction

    // the tags after a restart by a doorbell taken at a cycle, V not below the lower bound
    function tags_t restarted(tags_t known, bit take_v, longint at);
      tags_t result;
      result = '0;
      result.loose = known.loose;
      if (known.exact) begin
        if (!take_v)
          result = add_alt(result, known.start, 16'd0, 1);
        result.window_kind = take_v ? 2'(WINDOW_ANY) : 2'(WINDOW_RESTART);
        result.window_old = known.start;
      end else begin
        for (int i = 0; i < known.alts; i++)
          if (!take_v)
            result = add_alt(result, known.alt_start[i], 16'd0, 1);
        result.window_kind = WINDOW_ANY;
        // a charged window can be kept ahead of V, which the new window does not hold
        if (known.window && signed'(known.window_offset) > 0)
          result.loose = 1;
      end
      result.window = 1;
      result.window_low = v_low;
      result.window_offset = 0;
      result.window_span = 0;
      result.window_bell = 32'(at);
      if (known.window) begin
        int low;
        low = int'(known.window_low) + int'(signed'(known.window_offset));
        if (low < v_low)
          result.window_low = low;
        result.window_kind = WINDOW_ANY;
      end
      windows_opened++;
      return result;
    endfunction

    function tags_t merge(tags_t first, tags_t second);
      tags_t result;
      result = second;
      if (first.exact)
        result = add_alt(result, first.start, first.span, 0);
      for (int i = 0; i < first.alts; i++)
        result = add_alt(result, first.alt_start[i], first.alt_span[i], first.alt_keep[i]);
      if (first.window) begin
        if (!result.window || result.window_span != first.window_span
            || result.window_offset != first.window_offset)
          result.loose = 1;
        else if (int'(first.window_low) < int'(result.window_low))
          result.window_low = first.window_low;
        if (first.window_bell == 0 || result.window_bell == 0)
          result.window_bell = 0;
        else if (first.window_bell > result.window_bell)
          result.window_bell = first.window_bell;
      end
      result.loose = result.loose | first.loose;
      return result;
    endfunction

    // the tags after a restart that may land after a decision with these tags
    function tags_t restart_after(int queue, logic [15:0] start, logic [15:0] span, bit offer_first);
      tags_t result;
      result = restarted(exact_tags(start, span), restart_forced[queue], restart_bell[queue]);
      result.window_low = restart_low[queue];
      if (!offer_first)
        result = merge(exact_tags(start, span), result);
      return result;
    endfunction

    // charge tags that are known as a few values and a restart window
    function tags_t charged(tags_t known, logic [15:0] amount);
      tags_t result;
      result = '0;
      result.loose = 1;
      if (known.loose)
        return result;
      if (known.window && (known.window_kind == WINDOW_CLAMP || known.window_offset != 0
                           || v_low - int'(known.window_low) > LAG_BOUND - 8192))
        return result;
      for (int i = 0; i < known.alts; i++)
        if (v_low - unwrap(known.alt_start[i]) > LAG_BOUND - 8192)
          return result;
      result.loose = 0;
      for (int i = 0; i < known.alts; i++)
        result = add_alt(result, known.alt_start[i] + amount, amount, known.alt_keep[i]);
      if (known.window) begin
        result.window = 1;
        result.window_low = known.window_low;
        result.window_offset = amount;
        result.window_span = amount;
        result.window_kind = known.window_kind;
        result.window_old = known.window_old;
        result.window_bell = known.window_bell;
      end
      return result;
    endfunction

    // some V in [low, high] that the start tag is ahead of by 1 to C, so that a restart keeps it
    static function bit keep_possible(logic [15:0] start, int low, int high);
      logic [15:0] diff;
      int nearest;
      if (high - low >= 65536)
        return 1;
      diff = start - low[15:0];
      nearest = low + (diff == 0 ? 65536 : int'(diff));
      return nearest - CHARGE_CAP <= high;
    endfunction

    // The highest V that a restart window's doorbell can have met. The doorbell lands within
    // LANDING cycles, so a VTIME read requested after that bounds V at the restart, where the read
    // after the decision can lie far above it.
    function int restart_high(tags_t known, int v_high);
      if (known.window_bell == 0)
        return v_high;
      foreach (read_at[i])
        if (read_at[i] >= longint'(known.window_bell) + LANDING)
          return read_value[i] < v_high ? read_value[i] : v_high;
      return v_high;
    endfunction

    static function bit in_window(logic [15:0] value, int low, int high);
      logic [15:0] diff;
      if (high - low >= 65536)
        return 1;
      diff = value - low[15:0];
      return low + int'(diff) <= high;
    endfunction

    function bit fits(tags_t known, logic [15:0] start, logic [15:0] finish, int v_high);
      logic [15:0] span;
      int restart_v;
      span = finish - start;
      if (known.loose)
        return 1;
      if (known.exact)
        return start == known.start && span == known.span;
      restart_v = restart_high(known, v_high);
      for (int i = 0; i < known.alts; i++)
        if (start == known.alt_start[i] && span == known.alt_span[i]) begin
          if (!known.alt_keep[i] || !known.window)
            return 1;
          if (keep_possible(start - known.window_offset, int'(known.window_low), restart_v))
            return 1;
        end
      if (known.window && span == known.window_span) begin
        int low;
        int high;
        logic [15:0] taken;
        low = int'(known.window_low) + int'(signed'(known.window_offset));
        high = restart_v + int'(signed'(known.window_offset));
        if (in_window(start, low, high)) begin
          taken = start - known.window_offset;
          case (known.window_kind)
            WINDOW_RESTART: return !keeps_start(known.window_old, taken, CHARGE_CAP);
            WINDOW_CLAMP: return ahead(start, known.window_old);
            default: return 1;
          endcase
        end
      end
      return 0;
    endfunction

    static function string describe(tags_t known);
      string text;
      if (known.loose)
        return "any";
      if (known.exact)
        return $sformatf("S=%04h F=%04h", known.start, known.start + known.span);
      text = "";
      for (int i = 0; i < known.alts; i++)
        text = {text, $sformatf("S=%04h F=%04h%s; ", known.alt_start[i],
                                known.alt_start[i] + known.alt_span[i], known.alt_keep[i] ? " (kept)" : "")};
      if (known.window)
        text = {text, $sformatf("S=V%s%0d from V>=%0d, F=S+%0d", signed'(known.window_offset) < 0 ? "" : "+", signed'(known.window_offset),
                                int'(known.window_low), known.window_span)};
      if (known.window && known.window_bell != 0)
        text = {text, $sformatf(", restart at cycle %0d", known.window_bell)};
      return text;
    endfunction

    // Events

    function void set_weight(int queue, logic [11:0] value);
      weight[queue] = value;
    endfunction

    // a doorbell the port took
    function void bell(longint now, int queue, bit restart, bit stop);
      int node;
      node = queue >> 6;
      touched[queue] = 1;
      if (stop) begin
        if (flag[queue] != 0) begin
          set_until[queue] = now + LANDING;
          if (!(out[node] && !sent[node]))
            stale_offer[queue] = 1;
        end
        flag[queue] = 0;
        return;
      end
      node_bell[node] = now;
      last_bell[queue] = now;
      // A doorbell can land ahead of an empty completion of its node that the port took no later,
      // and its rung bit then keeps the completed queue's flag.
      if (sent[node] && now <= sent_time[node] + LANDING && flag[out_queue[node]] == 0
          && set_until[out_queue[node]] == sent_time[node])
        flag[out_queue[node]] = 2;
      if (flag[queue] == 1)
        return;
      if (flag[queue] == 0)
        tags[queue] = restarted(tags[queue], restart, now);
      else
        tags[queue] = merge(tags[queue], restarted(tags[queue], restart, now));
      // a restart racing a decision of the same queue leaves its tags open, and can land after the
      // node's next offer, so that decision may still carry the tags from before it
      if (stale_offer[queue] || (out[node] && !sent[node] && out_queue[node] == queue)) begin
        tags[queue].loose = 1;
        restart_bell[queue] = now;
        restart_low[queue] = v_low;
        restart_forced[queue] = restart;
      end
      flag[queue] = 1;
    endfunction

    // can a doorbell go to this queue without a race the bench cannot follow
    function bit may_ring(longint now, int queue, bit restart, bit stop);
      int node;
      node = queue >> 6;
      if (stop)
        return 1;
      if (flag[queue] == 1)
        return !restart;
      if (stale_offer[queue] || set_until[queue] + LANDING >= now)
        return 0;
      if (out[node] && out_queue[node] == queue)
        return 0;
      return flag[queue] == 0 || !restart;
    endfunction

    function void decision(longint now, logic [63:0] word);
      int node;
      int queue;
      logic [15:0] start;
      logic [15:0] finish;
      reveal_t reveal;

      node = word[7:0];
      queue = word[21:8];
      start = word[37:22];
      finish = word[53:38];
      decisions++;

      if (^word !== 1'b0)
        complain($sformatf("decision %h has odd parity", word));
      if (word[62:54] != epoch)
        complain($sformatf("decision %h has epoch %0d, expected %0d", word, word[62:54], epoch));
      if (word[7:0] != word[21:14])
        complain($sformatf("decision %h has tag %02h for queue %04h", word, word[7:0], queue));
      node = word[21:14];
      if (out[node] && !sent[node])
        complain($sformatf("decision for queue %04h while node %02h is outstanding (queue %04h since cycle %0d)",
                           queue, node, out_queue[node], out_time[node]));
      if (!touched[queue])
        complain($sformatf("decision for queue %04h that never had a doorbell", queue));
      else if (flag[queue] == 0 && set_until[queue] <= free_time[node])
        complain($sformatf("decision for queue %04h that is not backlogged (cleared by cycle %0d, node free since %0d)",
                           queue, set_until[queue], free_time[node]));

      if (tags[queue].exact && !tags[queue].loose) begin
        if (!fits(tags[queue], start, finish, 0))
          complain($sformatf("decision for queue %04h has S=%04h F=%04h, expected %s",
                             queue, start, finish, describe(tags[queue])));
      end
      reveal.at = now;
      reveal.queue = queue;
      reveal.start = start;
      reveal.finish = finish;
      reveal.known = tags[queue];
      reveals.push_back(reveal);

      // take the decision's tags, unless a racing restart may land after its offer
      if (restart_bell[queue] >= 0 && free_time[node] < restart_bell[queue] + LANDING) begin
        // a winner searched after the restart has F = S, unless a completion came between
        tags[queue] = restart_after(queue, start, finish - start,
                                    finish != start && free_time[node] <= restart_bell[queue]);
      end else begin
        tags[queue] = exact_tags(start, finish - start);
        restart_bell[queue] = -1;
      end
      if (flag[queue] == 2)
        flag[queue] = 1;
      for (int i = 0; i < 64; i++)
        stale_offer[node * 64 + i] = 0;
      out[node] = 1;
      sent[node] = 0;
      out_queue[node] = queue;
      out_time[node] = now;
      busy_since[node] = free_time[node];
      if (unwrap(start) > v_low)
        v_low = unwrap(start);
    endfunction

    // a completion for an outstanding decision, as the port takes it
    function void completion(longint now, logic [39:0] word);
      int node;
      int queue;
      int unsigned amount;
      logic [15:0] start;
      tags_t known;
      bit empty;

      node = word[7:0];
      empty = word[24];
      if (!out[node] || sent[node]) begin
        complain($sformatf("bench sent a completion for node %02h with nothing outstanding", node));
        return;
      end
      queue = out_queue[node];
      sent[node] = 1;
      sent_time[node] = now;
      free_time[node] = now;
      completions++;

      amount = charge_whole(word[23:8], weight[queue]);
      known = tags[queue];
      start = known.start + 16'(amount);
      tags[queue] = exact_tags(start, 16'(amount));
      if (!known.exact || known.loose) begin
        tags[queue] = charged(known, 16'(amount));
      end else if (v_low - unwrap(start) > LAG_BOUND - 8192) begin
        known = '0;
        known = add_alt(known, start, 16'(amount), 0);
        known.window = 1;
        known.window_low = v_low;
        known.window_offset = -16'(LAG_BOUND);
        known.window_span = 16'(amount);
        known.window_kind = WINDOW_CLAMP;
        known.window_old = start;
        tags[queue] = known;
        windows_opened++;
      end

      if (!empty || flag[queue] == 0)
        return;
      if (last_bell[queue] > out_time[node]) begin
        flag[queue] = 1;
        if (last_bell[queue] + LANDING > now)
          tags[queue] = merge(tags[queue], restarted(tags[queue], 0, last_bell[queue]));
      end else if (node_bell[node] > busy_since[node] - LANDING) begin
        flag[queue] = 2;
      end else begin
        flag[queue] = 0;
        set_until[queue] = now;
      end
    endfunction

    // a read of VTIME between two cycles
    function void vtime_read(longint requested, longint acknowledged, logic [15:0] value, int low_at_request);
      int v_high;
      reveal_t reveal;
      v_high = unwrap(value);
      read_at.push_back(requested);
      read_value.push_back(v_high);
      if (read_at.size() > 4096) begin
        void'(read_at.pop_front());
        void'(read_value.pop_front());
      end
      if (v_high < low_at_request)
        complain($sformatf("VTIME read %04h is below %0d, which V had reached before the request",
                           value, low_at_request));
      while (reveals.size() != 0 && reveals[0].at <= requested) begin
        reveal = reveals.pop_front();
        if (ahead(reveal.start, value))
          complain($sformatf("decision for queue %04h at cycle %0d has S=%04h ahead of V=%04h read by cycle %0d",
                             reveal.queue, reveal.at, reveal.start, value, acknowledged));
        if (!reveal.known.exact && !fits(reveal.known, reveal.start, reveal.finish, v_high))
          complain($sformatf("decision for queue %04h at cycle %0d has S=%04h F=%04h, expected %s, V<=%0d, at the restart V<=%0d",
                             reveal.queue, reveal.at, reveal.start, reveal.finish,
                             describe(reveal.known), v_high, restart_high(reveal.known, v_high)));
      end
      if (v_high > v_low)
        v_low = v_high;
    endfunction

    // a read of QUEUE_TAGS with nothing in flight, V known
    function void check_tags(int queue, logic [31:0] value, logic [15:0] vtime);
      if (!fits(tags[queue], value[15:0], value[31:16], unwrap(vtime)))
        complain($sformatf("QUEUE_TAGS[%04h] reads S=%04h F=%04h, expected %s, at the restart V<=%0d",
                           queue, value[15:0], value[31:16], describe(tags[queue]),
                           restart_high(tags[queue], unwrap(vtime))));
    endfunction

    function int outstanding();
      int count;
      count = 0;
      for (int n = 0; n < NODES; n++)
        if (out[n] && !sent[n])
          count++;
      return count;
    endfunction

  endclass

endpackage
