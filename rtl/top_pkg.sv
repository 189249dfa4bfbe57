// Menkent-TXS top constants
package top_pkg;

  // partition node and V tags, restart bound and reset weights
  localparam int TOP_FRAC_BITS = 12;
  localparam int RESTART_PART = 64 * txs_pkg::CHARGE_CAP;
  localparam logic [11:0] PART_WEIGHT_INIT = 12'd512;
  localparam logic [11:0] VTIME_WEIGHT_INIT = 12'd128;

  // queue depths and partition credits
  localparam int CAND_DEPTH = 6;
  localparam int DB_DEPTH = 8;
  localparam int UPD_CREDITS = txs_pkg::UPDATE_DEPTH;
  localparam int DB_CREDITS = txs_pkg::DOORBELL_DEPTH;

  // The partition leaves reset two cycles after the top (outbound station and
  // partition input register), so init is held for the walk plus those two.
  localparam int RESET_DELAY = 2;
  localparam int INIT_CYCLES = 256 + RESET_DELAY;

  // top register words
  localparam logic [31:0] ID_VALUE = 32'h5458_5301;
  localparam logic [3:0] REG_ID = 4'h0;
  localparam logic [3:0] REG_STATUS = 4'h1;
  localparam logic [3:0] REG_VTIME = 4'h2;
  localparam logic [3:0] REG_VWEIGHT = 4'h3;
  localparam logic [3:0] REG_DROPS = 4'h4;
  localparam logic [3:0] REG_DECISIONS = 4'h5;

  // partition register spaces
  localparam logic [3:0] SPACE_QUEUE_WEIGHT = 4'd0;
  localparam logic [3:0] SPACE_QUEUE_TAGS = 4'd1;
  localparam logic [3:0] SPACE_GROUP_WEIGHT = 4'd2;
  localparam logic [3:0] SPACE_GROUP_TAGS = 4'd3;
  localparam logic [3:0] SPACE_NODE_WEIGHT = 4'd4;
  localparam logic [3:0] SPACE_NODE_TAGS = 4'd5;
  localparam logic [3:0] SPACE_NODE_STATE = 4'd6;
  localparam logic [3:0] SPACE_BRANCH_WEIGHT = 4'd7;
  localparam logic [3:0] SPACE_BRANCH_TAGS = 4'd8;

endpackage
