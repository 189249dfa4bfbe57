// Eligible-minimum search
module part_search
  import part_pkg::*;
#(
  parameter int ENTRIES = txs_pkg::NODE_FANOUT,
  parameter int PAYLOAD = 1,
  parameter bit WAKE = 1'b0,
  parameter bit PRESORTED = 1'b0,
  parameter int PAIRS = ENTRIES * (ENTRIES - 1) / 2
) (
  input  logic [ENTRIES-1:0]              valid,
  input  logic [ENTRIES-1:0]              eligible,
  input  logic [ENTRIES-1:0][15:0]        finish,
  input  logic [ENTRIES-1:0][15:0]        start,
  input  logic [PAIRS-1:0]                finish_swap,
  input  logic [PAIRS-1:0]                start_swap,
  input  logic [ENTRIES-1:0][PAYLOAD-1:0] payload,
  output logic                            found,
  output logic                            found_eligible,
  output logic [$clog2(ENTRIES)-1:0]      index,
  output logic [PAYLOAD-1:0]              winner,
  output logic                            wake_found,
  output logic [15:0]                     wake
);

  localparam int LEVELS = $clog2(ENTRIES);

  if (PRESORTED) begin : g_pairs
    // take each pair's order as given, where a swap bit puts the upper entry first
    logic [ENTRIES-1:0] beats_all;
    logic [ENTRIES-1:0] first;

    for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
      logic [ENTRIES-1:0] beats;

      for (genvar other = 0; other < ENTRIES; other++) begin : g_other
        localparam int LOWER = entry < other ? entry : other;
        localparam int UPPER = entry < other ? other : entry;
        localparam int PAIR = LOWER * ENTRIES - LOWER * (LOWER + 1) / 2 + UPPER - LOWER - 1;

        if (other == entry) begin : g_self
          assign beats[other] = 1'b1;
        end else begin : g_pair
          logic upper_first;

          assign upper_first = eligible[entry] ? finish_swap[PAIR] : start_swap[PAIR];
          assign beats[other] = !valid[other]
                             || (eligible[entry] && !eligible[other])
                             || (eligible[entry] == eligible[other] && (entry < other ? !upper_first : upper_first));
        end
      end

      assign beats_all[entry] = valid[entry] && beats == '1;
    end

    // keep one winner should the orders ever disagree
    always_comb begin
      first = '0;
      for (int entry = ENTRIES - 1; entry >= 0; entry--) begin
        if (beats_all[entry])
          first = ENTRIES'(1) << entry;
      end
    end

    always_comb begin
      found_eligible = 1'b0;
      index = '0;
      winner = '0;
      for (int entry = 0; entry < ENTRIES; entry++) begin
        found_eligible = found_eligible | (first[entry] & eligible[entry]);
        index = index | ({LEVELS{first[entry]}} & LEVELS'(entry));
        winner = winner | ({PAYLOAD{first[entry]}} & payload[entry]);
      end
    end

    assign found = beats_all != '0;
    assign wake_found = 1'b0;
    assign wake = '0;

    logic unused_keys;
    assign unused_keys = ^{finish, start};
  end else begin : g_tree
    for (genvar level = 0; level <= LEVELS; level++) begin : g_level
      localparam int COUNT = ENTRIES >> level;

      logic [COUNT-1:0]              entry_valid;
      logic [COUNT-1:0]              entry_eligible;
      logic [COUNT-1:0][15:0]        entry_finish;
      logic [COUNT-1:0][15:0]        entry_start;
      logic [COUNT-1:0][LEVELS-1:0]  entry_index;
      logic [COUNT-1:0][PAYLOAD-1:0] entry_payload;
      logic [COUNT-1:0]              entry_wake_valid;
      logic [COUNT-1:0][15:0]        entry_wake;

      if (level == 0) begin : g_leaf
        for (genvar entry = 0; entry < COUNT; entry++) begin : g_entry
          // order eligible entries by F and waiting ones by S
          assign entry_valid[entry] = valid[entry];
          assign entry_eligible[entry] = eligible[entry];
          assign entry_finish[entry] = finish[entry];
          assign entry_start[entry] = start[entry];
          assign entry_index[entry] = LEVELS'(entry);
          assign entry_payload[entry] = payload[entry];
          assign entry_wake_valid[entry] = valid[entry] && !eligible[entry];
          assign entry_wake[entry] = start[entry];
        end
      end else begin : g_join
        for (genvar pair = 0; pair < COUNT; pair++) begin : g_pair
          localparam int LOWER = 2 * pair;
          localparam int UPPER = 2 * pair + 1;

          logic lower_valid;
          logic upper_valid;
          logic lower_eligible;
          logic upper_eligible;
          logic upper_first;
          logic take_upper;

          assign lower_valid = g_level[level-1].entry_valid[LOWER];
          assign upper_valid = g_level[level-1].entry_valid[UPPER];
          assign lower_eligible = g_level[level-1].entry_eligible[LOWER];
          assign upper_eligible = g_level[level-1].entry_eligible[UPPER];

          // Compare by F and by S side by side and let eligibility pick, so that a late eligible bit
          // adds no comparator to the path. Searches that key both orders alike share the two.
          assign upper_first = upper_eligible ? tag_before(g_level[level-1].entry_finish[UPPER], g_level[level-1].entry_finish[LOWER])
                                              : tag_before(g_level[level-1].entry_start[UPPER], g_level[level-1].entry_start[LOWER]);

          // take the upper entry only when strictly better, so ties go to the lower index
          assign take_upper = !lower_valid
                           || (upper_valid && ((upper_eligible && !lower_eligible)
                           || (upper_eligible == lower_eligible && upper_first)));

          assign entry_valid[pair] = lower_valid || upper_valid;
          assign entry_eligible[pair] = take_upper ? upper_eligible : lower_eligible;
          assign entry_finish[pair] = take_upper ? g_level[level-1].entry_finish[UPPER] : g_level[level-1].entry_finish[LOWER];
          assign entry_start[pair] = take_upper ? g_level[level-1].entry_start[UPPER] : g_level[level-1].entry_start[LOWER];
          assign entry_index[pair] = take_upper ? g_level[level-1].entry_index[UPPER]
                                                : g_level[level-1].entry_index[LOWER];
          assign entry_payload[pair] = take_upper ? g_level[level-1].entry_payload[UPPER]
                                                  : g_level[level-1].entry_payload[LOWER];

          if (WAKE) begin : g_wake
            logic lower_wake_valid;
            logic upper_wake_valid;
            logic take_upper_wake;

            assign lower_wake_valid = g_level[level-1].entry_wake_valid[LOWER];
            assign upper_wake_valid = g_level[level-1].entry_wake_valid[UPPER];

            // keep the earliest start tag among waiting entries
            assign take_upper_wake = !lower_wake_valid
                                  || (upper_wake_valid && tag_before(g_level[level-1].entry_wake[UPPER],
                                                                     g_level[level-1].entry_wake[LOWER]));
            assign entry_wake_valid[pair] = lower_wake_valid || upper_wake_valid;
            assign entry_wake[pair] = take_upper_wake ? g_level[level-1].entry_wake[UPPER]
                                                      : g_level[level-1].entry_wake[LOWER];
          end else begin : g_no_wake
            logic unused_children;
            assign unused_children = ^{g_level[level-1].entry_wake_valid[UPPER:LOWER],
                                       g_level[level-1].entry_wake[UPPER], g_level[level-1].entry_wake[LOWER]};
            assign entry_wake_valid[pair] = 1'b0;
            assign entry_wake[pair] = '0;
          end
        end
      end
    end

    logic unused_tree;
    assign unused_tree = ^{g_level[LEVELS].entry_finish, g_level[LEVELS].entry_start, finish_swap, start_swap};

    assign found = g_level[LEVELS].entry_valid[0];
    assign found_eligible = found && g_level[LEVELS].entry_eligible[0];
    assign index = g_level[LEVELS].entry_index[0];
    assign winner = g_level[LEVELS].entry_payload[0];
    assign wake_found = g_level[LEVELS].entry_wake_valid[0];
    assign wake = g_level[LEVELS].entry_wake[0];
  end

endmodule
