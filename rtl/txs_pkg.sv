// Menkent-TXS shared constants
package txs_pkg;

  // tree shape
  localparam int NODE_FANOUT = 8;
  localparam int QUEUE_BITS = 14;
  localparam int PARTS = 4;
  localparam int NODES_PER_PART = 64;
  localparam int BRANCHES_PER_PART = 8;

  // tag arithmetic
  localparam int TAG_BITS = 16;
  localparam int FRAC_BITS = 8;
  localparam int TOP_FRAC_BITS = 12;
  localparam int WEIGHT_BITS = 12;
  localparam int BYTE_BITS = 16;
  localparam int CHARGE_CAP = 256;
  localparam int LAG_BOUND = 16384;
  localparam int EPOCH_BITS = 9;

  // restart bounds by level
  localparam int RESTART_QUEUE = CHARGE_CAP;
  localparam int RESTART_GROUP = CHARGE_CAP;
  localparam int RESTART_NODE = CHARGE_CAP;
  localparam int RESTART_BRANCH = 8 * CHARGE_CAP;
  localparam int RESTART_PART = 64 * CHARGE_CAP;

  // reset weights
  localparam logic [11:0] QUEUE_WEIGHT_INIT = 12'd512;
  localparam logic [11:0] GROUP_WEIGHT_INIT = 12'd64;
  localparam logic [11:0] NODE_WEIGHT_INIT = 12'd2048;
  localparam logic [11:0] BRANCH_WEIGHT_INIT = 12'd256;
  localparam logic [11:0] PART_WEIGHT_INIT = 12'd512;
  localparam logic [11:0] VTIME_WEIGHT_INIT = 12'd128;

  // node states
  localparam logic [2:0] NODE_IDLE = 3'd0;
  localparam logic [2:0] NODE_STALE = 3'd1;
  localparam logic [2:0] NODE_READY = 3'd2;
  localparam logic [2:0] NODE_OFFERED = 3'd3;


  // a is not ahead of b, with wraparound
  function automatic logic tag_le(input logic [15:0] a, input logic [15:0] b);
    logic [15:0] diff;
    diff = b - a;
    return !diff[15];
  endfunction

  // later of two tags, with wraparound
  function automatic logic [15:0] tag_max(input logic [15:0] a, input logic [15:0] b);
    return tag_le(a, b) ? b : a;
  endfunction

  // whole-unit charge for queues and groups
  function automatic logic [15:0] charge_whole(input logic [15:0] bytes, input logic [11:0] weight);
    logic [27:0] product;
    product = bytes * weight;
    return (product[27:12] > 16'(CHARGE_CAP)) ? 16'(CHARGE_CAP) : product[27:12];
  endfunction

  // charge in 1/256 units for nodes, branches, partition nodes and V; never above the cap
  function automatic logic [15:0] charge_frac(input logic [15:0] bytes, input logic [11:0] weight);
    logic [27:0] product;
    product = bytes * weight;
    return product[27:12];
  endfunction

endpackage
