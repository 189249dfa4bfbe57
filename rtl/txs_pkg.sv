// Menkent-TXS shared constants
package txs_pkg;

  // tree shape
  localparam int NODE_FANOUT = 8;
  localparam int NODES_PER_PART = 64;
  localparam int BRANCHES_PER_PART = 8;

  // partition input queues, and the credits the top holds for them
  localparam int UPDATE_DEPTH = 8;
  localparam int DOORBELL_DEPTH = 4;

  // tag arithmetic
  localparam int CHARGE_CAP = 256;
  localparam int LAG_BOUND = 16384;

  // restart bounds by level
  localparam int RESTART_QUEUE = CHARGE_CAP;
  localparam int RESTART_GROUP = CHARGE_CAP;
  localparam int RESTART_NODE = CHARGE_CAP;
  localparam int RESTART_BRANCH = 8 * CHARGE_CAP;

  // reset weights
  localparam logic [11:0] QUEUE_WEIGHT_INIT = 12'd512;
  localparam logic [11:0] GROUP_WEIGHT_INIT = 12'd64;
  localparam logic [11:0] NODE_WEIGHT_INIT = 12'd2048;
  localparam logic [11:0] BRANCH_WEIGHT_INIT = 12'd256;

  // node states
  localparam logic [2:0] NODE_IDLE = 3'd0;
  localparam logic [2:0] NODE_STALE = 3'd1;
  localparam logic [2:0] NODE_READY = 3'd2;
  localparam logic [2:0] NODE_OFFERED = 3'd3;


  // a is not ahead of b, with wraparound
  function automatic logic tag_le(input logic [15:0] a, input logic [15:0] b);
    logic [15:0] diff;
    diff = b - a;
    return diff < 16'h8000;
  endfunction

  // later of two tags, with wraparound
  function automatic logic [15:0] tag_max(input logic [15:0] a, input logic [15:0] b);
    return tag_le(a, b) ? b : a;
  endfunction

  // Extend a path time by one more tag. The path is a tag ahead of the reference or the reference
  // itself, and the tag counts only when it is ahead too, so that a tag far behind V never wins over
  // one ahead of it.
  function automatic logic [15:0] path_extend(input logic [15:0] path, input logic [15:0] tag,
                                              input logic tag_ahead);
    return (tag_ahead && tag_le(path, tag)) ? tag : path;
  endfunction

  // path time of two tags against a reference, which it gives when neither is ahead
  function automatic logic [15:0] tag_max_ref(input logic [15:0] a, input logic [15:0] b,
                                              input logic [15:0] reference);
    logic a_ahead;
    logic b_ahead;
    a_ahead = !tag_le(a, reference);
    b_ahead = !tag_le(b, reference);
    if (a_ahead && b_ahead)
      return tag_max(a, b);
    if (a_ahead)
      return a;
    if (b_ahead)
      return b;
    return reference;
  endfunction

  // whole-unit charge for queues and groups
  function automatic logic [15:0] charge_whole(input logic [15:0] bytes, input logic [11:0] weight);
    logic [15:0] charge;
    charge = 16'((28'(bytes) * 28'(weight)) >> 12);
    return (charge > 16'(CHARGE_CAP)) ? 16'(CHARGE_CAP) : charge;
  endfunction

  // charge in fraction units for nodes, branches, partition nodes and V, which never reaches the cap
  function automatic logic [15:0] charge_frac(input logic [15:0] bytes, input logic [11:0] weight);
    return 16'((28'(bytes) * 28'(weight)) >> 12);
  endfunction

endpackage
