// Partition operations and tag helpers
package part_pkg;

  import txs_pkg::*;

  // operation kinds
  localparam logic [2:0] OP_COMPLETE = 3'd1;
  localparam logic [2:0] OP_REFRESH = 3'd2;
  localparam logic [2:0] OP_DOORBELL = 3'd3;
  localparam logic [2:0] OP_READ = 3'd4;
  localparam logic [2:0] OP_WRITE = 3'd5;

  // register spaces
  localparam logic [3:0] SPACE_QUEUE_WEIGHT = 4'd0;
  localparam logic [3:0] SPACE_QUEUE_TAGS = 4'd1;
  localparam logic [3:0] SPACE_GROUP_WEIGHT = 4'd2;
  localparam logic [3:0] SPACE_GROUP_TAGS = 4'd3;
  localparam logic [3:0] SPACE_NODE_WEIGHT = 4'd4;
  localparam logic [3:0] SPACE_NODE_TAGS = 4'd5;
  localparam logic [3:0] SPACE_NODE_STATE = 4'd6;
  localparam logic [3:0] SPACE_BRANCH_WEIGHT = 4'd7;
  localparam logic [3:0] SPACE_BRANCH_TAGS = 4'd8;

  // reservation table columns
  localparam int RES_TAG = 0;
  localparam int RES_FLAG = 4;
  localparam int RES_GROUP_WEIGHT = 6;
  localparam int RES_SEARCH = 7;
  localparam int RESOURCES = 8;

  // reservation table rows, in cycles after issue
  localparam int AT_FLAG_READ = 0;
  localparam int AT_TAG_READ = 1;
  localparam int AT_WRITE = 3;
  localparam int AT_TAG_WRITE = 4;
  localparam int AT_OWN_SEARCH = 5;
  localparam int AT_FOLLOW_READ = 0;
  localparam int AT_FOLLOW_SEARCH = 2;
  localparam int AT_LATE_READ = 3;
  localparam int AT_LATE_SEARCH = 5;
  localparam int HORIZON = 6;

  // two-bit node states
  localparam logic [1:0] STATE_IDLE = NODE_IDLE[1:0];
  localparam logic [1:0] STATE_STALE = NODE_STALE[1:0];
  localparam logic [1:0] STATE_READY = NODE_READY[1:0];
  localparam logic [1:0] STATE_OFFERED = NODE_OFFERED[1:0];

  typedef struct packed {
    logic [2:0]  kind;
    logic        locks;
    logic [5:0]  node;
    logic [2:0]  group;
    logic [2:0]  queue_index;
    logic [15:0] bytes;
    logic        empty;
    logic        restart;
    logic        stop;
    logic        keep;
    logic [3:0]  space;
    logic        mapped;
    logic [11:0] data;
  } op_t;

  // a is strictly ahead of b, with wraparound
  function automatic logic tag_before(input logic [15:0] a, input logic [15:0] b);
    logic [15:0] diff;
    diff = a - b;
    return diff >= 16'h8000;
  endfunction

  function automatic logic [15:0] tag_min(input logic [15:0] a, input logic [15:0] b);
    return tag_before(b, a) ? b : a;
  endfunction

  // charge tags {F, S} from a lag to V formed a stage earlier
  function automatic logic [31:0] charged_tags(input logic [15:0] start, input logic [15:0] charge,
                                               input logic [15:0] lag_before, input logic [15:0] vtime);
    logic [15:0] lag;
    logic [15:0] floor;
    lag = lag_before - charge;
    floor = vtime - 16'(LAG_BOUND);
    if (lag[15:14] == 2'b01 && lag[13:0] != '0)
      return {floor + charge, floor};
    return {start + {charge[14:0], 1'b0}, start + charge};
  endfunction

  // charge tags with 8 fraction bits
  // V has no fraction here, and only the integer part of F is kept.
  function automatic logic [39:0] charged_tags_fraction(input logic [23:0] start, input logic [15:0] charge,
                                                        input logic [23:0] lag_before, input logic [15:0] vtime);
    logic [23:0] lag;
    logic [23:0] floor;
    lag = lag_before - {8'd0, charge};
    floor = {vtime - 16'(LAG_BOUND), 8'd0};
    if (lag[23:22] == 2'b01 && lag[21:0] != '0)
      return {16'((floor + {8'd0, charge}) >> 8), floor};
    return {16'((start + {7'd0, charge, 1'b0}) >> 8), start + {8'd0, charge}};
  endfunction

  // a charged start tag is not ahead of V
  function automatic logic charged_eligible(input logic [15:0] lag_before, input logic [15:0] charge);
    logic [15:0] lag;
    lag = lag_before - charge;
    return lag < 16'h8000;
  endfunction

  // an entity that becomes backlogged keeps its start tag when at most bound ahead of V
  function automatic logic restart_keeps(input logic [15:0] lag_before, input logic [15:0] bound);
    return lag_before == '0 || lag_before >= 16'(-bound);
  endfunction

  function automatic logic restart_keeps_fraction(input logic [23:0] lag_before, input logic [15:0] bound);
    return lag_before == '0 || lag_before >= 24'(-{bound, 8'd0});
  endfunction

endpackage
