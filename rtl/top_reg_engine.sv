// Register access engine and top registers
module top_reg_engine
  import txs_pkg::*;
  import top_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         init_done,
  input  logic         pending,
  input  logic         abort,
  input  logic         hold_write,
  input  logic [15:0]  hold_addr,
  input  logic [31:0]  hold_wdata,
  output logic         done,
  output logic [31:0]  rdata,
  input  logic [8:0]   epoch,
  input  logic [15:0]  vtime,
  input  logic [63:0]  part_start,
  input  logic [63:0]  part_finish,
  input  logic [15:0]  drops,
  input  logic [31:0]  decisions,
  output logic [11:0]  vweight,
  output logic [47:0]  part_weight,
  output logic         drops_clear,
  output logic [3:0]   cfg_valid,
  output logic         cfg_write,
  output logic [15:0]  cfg_addr,
  output logic [11:0]  cfg_wdata,
  input  logic [3:0]   cfg_ack,
  input  logic [127:0] cfg_rdata
);

  typedef enum logic [2:0] {
    IDLE,
    DECODE,
    REMOTE,
    DONE,
    DRAIN
  } state_t;

  state_t      state;
  logic        access_write;
  logic [15:0] access_addr;
  logic [31:0] access_wdata;
  logic        access_clock;
  logic        start;
  logic        local_access;
  logic        remote_access;
  logic [1:0]  remote_part;
  logic [3:0]  space;
  logic [11:0] index;
  logic [31:0] local_rdata;
  logic        remote_ack;
  logic [31:0] remote_rdata;
  logic        weight_write;
  logic        weight_clock;
  logic        rdata_load;
  logic        rdata_clock;

  // take a new request once init is over
  assign start = (state == IDLE) && pending && !abort && init_done;

  // The request fields are held stable by the handshake, so they are
  // sampled here once the synchronized request is seen.
  txs_clock_gate u_access_gate (
    .clk(clk),
    .enable(start),
    .scan_en(scan_en),
    .gated_clk(access_clock)
  );

  always_ff @(posedge access_clock) begin
    access_write <= hold_write;
    access_addr <= hold_addr;
    access_wdata <= hold_wdata;
  end

  // map the address to a partition space
  always_comb begin
    local_access = 1'b0;
    remote_access = 1'b0;
    remote_part = '0;
    space = '0;
    index = '0;
    case (access_addr[15:12])
      4'h0, 4'h1, 4'h2, 4'h3: begin
        remote_access = 1'b1;
        remote_part = access_addr[13:12];
        space = SPACE_QUEUE_WEIGHT;
        index = access_addr[11:0];
      end
      4'h4, 4'h5, 4'h6, 4'h7: begin
        remote_access = 1'b1;
        remote_part = access_addr[13:12];
        space = SPACE_QUEUE_TAGS;
        index = access_addr[11:0];
      end
      4'h8: begin
        remote_access = 1'b1;
        remote_part = access_addr[10:9];
        space = access_addr[11] ? SPACE_GROUP_TAGS : SPACE_GROUP_WEIGHT;
        index = {3'd0, access_addr[8:0]};
      end
      4'h9: begin
        remote_part = access_addr[7:6];
        index = {6'd0, access_addr[5:0]};
        case (access_addr[11:8])
          4'h0: begin
            remote_access = 1'b1;
            space = SPACE_NODE_WEIGHT;
          end
          4'h1: begin
            remote_access = 1'b1;
            space = SPACE_NODE_TAGS;
          end
          4'h2: begin
            remote_access = 1'b1;
            space = SPACE_NODE_STATE;
          end
          4'h3: begin
            remote_access = (access_addr[7:6] == 2'b00);
            remote_part = access_addr[4:3];
            index = {9'd0, access_addr[2:0]};
            space = access_addr[5] ? SPACE_BRANCH_TAGS : SPACE_BRANCH_WEIGHT;
          end
          default: begin
            remote_access = 1'b0;
          end
        endcase
      end
      4'hF: begin
        local_access = (access_addr[11:4] == 8'd0);
      end
      default: begin
        local_access = 1'b0;
      end
    endcase
  end

  // read the top registers
  always_comb begin
    local_rdata = '0;
    if (local_access) begin
      case (access_addr[3:0])
        REG_ID: local_rdata = ID_VALUE;
        REG_STATUS: local_rdata = {7'd0, epoch, 14'd0, rst, init_done};
        REG_VTIME: local_rdata = {16'd0, vtime};
        REG_VWEIGHT: local_rdata = {20'd0, vweight};
        REG_DROPS: local_rdata = {16'd0, drops};
        REG_DECISIONS: local_rdata = decisions;
        4'h8, 4'h9, 4'hA, 4'hB: local_rdata = {20'd0, part_weight[12 * access_addr[1:0] +: 12]};
        4'hC, 4'hD, 4'hE, 4'hF: local_rdata = {part_finish[16 * access_addr[1:0] +: 16], part_start[16 * access_addr[1:0] +: 16]};
        default: local_rdata = '0;
      endcase
    end
  end

  // write the top registers
  assign drops_clear = (state == DECODE) && local_access && access_write && (access_addr[3:0] == REG_DROPS);

  assign weight_write = (state == DECODE) && local_access && access_write;

  txs_clock_gate u_weight_gate (
    .clk(clk),
    .enable(weight_write || rst),
    .scan_en(scan_en),
    .gated_clk(weight_clock)
  );

  always_ff @(posedge weight_clock) begin
    if (rst) begin
      vweight <= VTIME_WEIGHT_INIT;
      part_weight <= {4{PART_WEIGHT_INIT}};
    end else begin
      if (access_addr[3:0] == REG_VWEIGHT)
        vweight <= access_wdata[11:0];
      for (int part = 0; part < 4; part++) begin
        if (access_addr[3:2] == 2'b10 && access_addr[1:0] == 2'(part))
          part_weight[12 * part +: 12] <= access_wdata[11:0];
      end
    end
  end

  // send partition accesses through the outbound station
  always_comb begin
    for (int p = 0; p < 4; p++)
      cfg_valid[p] = (state == DECODE) && remote_access && (remote_part == 2'(p));
  end

  assign cfg_write = access_write;
  assign cfg_addr = {space, index};
  assign cfg_wdata = access_wdata[11:0];
  assign remote_ack = cfg_ack[remote_part];
  assign remote_rdata = cfg_rdata[32 * remote_part +: 32];

  // step the access
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      done <= 1'b0;
    end else if (abort) begin
      // Abandon the access, but let a partition access finish in the
      // station. The port clears its request with its own reset, and a new
      // request may be seen in the same cycle as the end of the abort.
      done <= 1'b0;
      if (((state == REMOTE || state == DRAIN) && !remote_ack) || (state == DECODE && remote_access))
        state <= DRAIN;
      else
        state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (start)
            state <= DECODE;
        end
        DECODE: begin
          if (remote_access) begin
            state <= REMOTE;
          end else begin
            done <= 1'b1;
            state <= DONE;
          end
        end
        REMOTE: begin
          if (remote_ack) begin
            done <= 1'b1;
            state <= DONE;
          end
        end
        DONE: begin
          if (!pending) begin
            done <= 1'b0;
            state <= IDLE;
          end
        end
        DRAIN: begin
          if (remote_ack)
            state <= IDLE;
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // hold the read data for the port
  assign rdata_load = (state == DECODE && !remote_access) || (state == REMOTE && remote_ack);

  txs_clock_gate u_rdata_gate (
    .clk(clk),
    .enable(rdata_load),
    .scan_en(scan_en),
    .gated_clk(rdata_clock)
  );

  always_ff @(posedge rdata_clock) begin
    rdata <= (state == REMOTE) ? remote_rdata : local_rdata;
  end

endmodule
