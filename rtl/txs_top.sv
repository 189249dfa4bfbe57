// Menkent-TXS top level
module txs_top (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [19:0] scan_in,
  output logic [19:0] scan_out,
  output logic        dec_valid,
  input  logic        dec_ready,
  output logic [63:0] dec_data,
  input  logic        cpl_valid,
  input  logic [39:0] cpl_data,
  input  logic        db0_valid,
  output logic        db0_ready,
  input  logic [15:0] db0_data,
  input  logic        db1_valid,
  output logic        db1_ready,
  input  logic [15:0] db1_data,
  input  logic        reg_req,
  output logic        reg_ack,
  input  logic        reg_write,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata
);

  // resets and control
  logic         core_rst_n;
  logic         port_clear_n;
  logic         core_live;
  logic         port_rst_n;
  logic         port_alive;
  logic         port_alive_core;
  logic         rst;
  logic         init_done;
  logic [8:0]   epoch;

  // register port crossing
  logic         pending;
  logic         pending_core;
  logic         done;
  logic         done_port;
  logic [31:0]  done_rdata;
  logic         hold_write;
  logic [15:0]  hold_addr;
  logic [31:0]  hold_wdata;

  // top registers
  logic [11:0]  vweight;
  logic [47:0]  part_weight;
  logic         drops_clear;
  logic [15:0]  drops;
  logic [31:0]  decisions;

  // completion path
  logic         accept;
  logic [7:0]   cpl_tag;
  logic [15:0]  cpl_bytes;
  logic         cpl_empty;
  logic [5:0]   cpl_queue;
  logic [15:0]  vcharge;
  logic [15:0]  pcharge;

  // tags and root
  logic [15:0]  vtime;
  logic [63:0]  part_start;
  logic [63:0]  part_finish;
  logic [3:0]   pop;
  logic         issue;
  logic [63:0]  word;
  logic         raise;
  logic [15:0]  raise_time;
  logic         issue_valid;
  logic [7:0]   issue_tag;
  logic [5:0]   issue_queue;
  logic         can_issue;

  // candidate queue heads
  logic [3:0]   head_valid;
  logic [23:0]  head_node;
  logic [23:0]  head_queue;
  logic [63:0]  head_start;
  logic [63:0]  head_finish;
  logic [63:0]  head_time;
  logic [3:0]   head_parity;

  // core side of the outbound stations
  logic [3:0]   upd_valid;
  logic [23:0]  upd_node;
  logic [23:0]  upd_queue;
  logic [63:0]  upd_bytes;
  logic [3:0]   upd_empty;
  logic [3:0]   db_valid;
  logic [47:0]  db_queue;
  logic [3:0]   db_restart;
  logic [3:0]   db_stop;
  logic [3:0]   db_pair;
  logic [3:0]   cfg_valid;
  logic         cfg_write;
  logic [15:0]  cfg_addr;
  logic [11:0]  cfg_wdata;

  // core side of the return stations
  logic [3:0]   ret_cand_valid;
  logic [23:0]  ret_cand_node;
  logic [23:0]  ret_cand_queue;
  logic [63:0]  ret_cand_start;
  logic [63:0]  ret_cand_finish;
  logic [63:0]  ret_cand_time;
  logic [3:0]   ret_busy;
  logic [3:0]   ret_upd_credit;
  logic [3:0]   ret_db_credit;
  logic [3:0]   ret_cfg_ack;
  logic [127:0] ret_cfg_rdata;

  // partition side of the stations
  logic         part_rst [4];
  logic [15:0]  part_vt [4];
  logic         part_upd_valid [4];
  logic [5:0]   part_upd_node [4];
  logic [5:0]   part_upd_queue [4];
  logic [15:0]  part_upd_bytes [4];
  logic         part_upd_empty [4];
  logic         part_upd_credit [4];
  logic         part_cand_valid [4];
  logic [5:0]   part_cand_node [4];
  logic [5:0]   part_cand_queue [4];
  logic [15:0]  part_cand_start [4];
  logic [15:0]  part_cand_finish [4];
  logic [15:0]  part_cand_time [4];
  logic         part_cand_busy [4];
  logic         part_cand_credit [4];
  logic         part_db_valid [4];
  logic [11:0]  part_db_queue [4];
  logic         part_db_restart [4];
  logic         part_db_stop [4];
  logic         part_db_pair [4];
  logic         part_db_credit [4];
  logic         part_cfg_valid [4];
  logic         part_cfg_write [4];
  logic [15:0]  part_cfg_addr [4];
  logic [11:0]  part_cfg_wdata [4];
  logic         part_cfg_ack [4];
  logic [31:0]  part_cfg_rdata [4];

  // The top chains on scan_in[19:16] are stitched in the layout.
  logic         unused_scan;

  assign unused_scan = ^scan_in[19:16];
  assign scan_out[19:16] = 4'd0;

  // synchronize the resets
  txs_reset_sync u_core_reset_sync (
    .clk(clk),
    .test_mode(test_mode),
    .rst_n_in(rst_n),
    .rst_n_out(core_rst_n)
  );

  // The port flops that the core reset clears at once stay on the scan
  // chains, behind a scan multiplexer, so their clear is held off in test
  // mode, as the synchronizers are bypassed there.
  assign port_clear_n = core_rst_n || test_mode;

  // the core reset as the register port sees it
  txs_reset_sync u_core_live_sync (
    .clk(reg_clk),
    .test_mode(test_mode),
    .rst_n_in(rst_n),
    .rst_n_out(core_live)
  );

  txs_reset_sync u_port_reset_sync (
    .clk(reg_clk),
    .test_mode(test_mode),
    .rst_n_in(reg_rst_n),
    .rst_n_out(port_rst_n)
  );

  // distribute the core reset, run init and keep the epoch
  top_control u_control (
    .clk(clk),
    .core_rst_n(core_rst_n),
    .port_alive(port_alive_core),
    .rst(rst),
    .init_done(init_done),
    .epoch(epoch)
  );

  // serve the register port
  top_reg_port u_reg_port (
    .reg_clk(reg_clk),
    .reg_rst_n(port_rst_n),
    .scan_en(scan_en),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .done(done_port),
    .done_rdata(done_rdata),
    .core_live(core_live),
    .alive(port_alive),
    .pending(pending),
    .hold_write(hold_write),
    .hold_addr(hold_addr),
    .hold_wdata(hold_wdata)
  );

  txs_sync u_abort_sync (
    .clk(clk),
    .test_mode(test_mode),
    .async_in(port_alive),
    .sync_out(port_alive_core)
  );

  txs_sync u_pending_sync (
    .clk(clk),
    .test_mode(test_mode),
    .async_in(pending),
    .sync_out(pending_core)
  );

  txs_sync u_done_sync (
    .clk(reg_clk),
    .test_mode(test_mode),
    .async_in(done),
    .sync_out(done_port)
  );

  // run register accesses in the core
  top_reg_engine u_reg_engine (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .init_done(init_done),
    .pending(pending_core),
    .abort(!port_alive_core),
    .hold_write(hold_write),
    .hold_addr(hold_addr),
    .hold_wdata(hold_wdata),
    .done(done),
    .rdata(done_rdata),
    .epoch(epoch),
    .vtime(vtime),
    .part_start(part_start),
    .part_finish(part_finish),
    .drops(drops),
    .decisions(decisions),
    .vweight(vweight),
    .part_weight(part_weight),
    .drops_clear(drops_clear),
    .cfg_valid(cfg_valid),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_ack(ret_cfg_ack),
    .cfg_rdata(ret_cfg_rdata)
  );

  // take completions and look up their decisions
  top_cpl_lookup u_cpl_lookup (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .epoch(epoch),
    .vweight(vweight),
    .part_weight(part_weight),
    .cpl_valid(cpl_valid),
    .cpl_data(cpl_data),
    .issue_valid(issue_valid),
    .issue_tag(issue_tag),
    .issue_queue(issue_queue),
    .dec_valid(dec_valid),
    .dec_ready(dec_ready),
    .dec_tag(dec_data[7:0]),
    .drops_clear(drops_clear),
    .accept(accept),
    .tag(cpl_tag),
    .bytes(cpl_bytes),
    .empty(cpl_empty),
    .queue(cpl_queue),
    .vcharge(vcharge),
    .pcharge(pcharge),
    .drops(drops)
  );

  // route accepted completions to the partitions
  top_cpl_route u_cpl_route (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .accept(accept),
    .tag(cpl_tag),
    .bytes(cpl_bytes),
    .empty(cpl_empty),
    .queue(cpl_queue),
    .upd_credit(ret_upd_credit),
    .upd_valid(upd_valid),
    .upd_node(upd_node),
    .upd_queue(upd_queue),
    .upd_bytes(upd_bytes),
    .upd_empty(upd_empty)
  );

  // keep V and the partition nodes
  top_tags u_tags (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .accept(accept),
    .accept_part(cpl_tag[7:6]),
    .vcharge(vcharge),
    .pcharge(pcharge),
    .busy(ret_busy),
    .raise(raise),
    .raise_time(raise_time),
    .vtime_tag(vtime),
    .start_tag(part_start),
    .finish_tag(part_finish)
  );

  // queue the candidates of each partition
  for (genvar p = 0; p < 4; p++) begin : g_cand
    top_cand_queue u_cand_queue (
      .clk(clk),
      .rst(rst),
      .scan_en(scan_en),
      .push(ret_cand_valid[p]),
      .push_node(ret_cand_node[6 * p +: 6]),
      .push_queue(ret_cand_queue[6 * p +: 6]),
      .push_start(ret_cand_start[16 * p +: 16]),
      .push_finish(ret_cand_finish[16 * p +: 16]),
      .push_time(ret_cand_time[16 * p +: 16]),
      .pop(pop[p]),
      .head_valid(head_valid[p]),
      .head_node(head_node[6 * p +: 6]),
      .head_queue(head_queue[6 * p +: 6]),
      .head_start(head_start[16 * p +: 16]),
      .head_finish(head_finish[16 * p +: 16]),
      .head_time(head_time[16 * p +: 16]),
      .head_parity(head_parity[p])
    );
  end

  // select and issue at the root
  top_root u_root (
    .clk(clk),
    .rst(rst),
    .init_done(init_done),
    .can_issue(can_issue),
    .vtime(vtime),
    .epoch(epoch),
    .part_start(part_start),
    .part_finish(part_finish),
    .head_valid(head_valid),
    .head_node(head_node),
    .head_queue(head_queue),
    .head_start(head_start),
    .head_finish(head_finish),
    .head_time(head_time),
    .head_parity(head_parity),
    .pop(pop),
    .issue(issue),
    .word(word),
    .raise(raise),
    .raise_time(raise_time),
    .issue_valid(issue_valid),
    .issue_tag(issue_tag),
    .issue_queue(issue_queue),
    .decisions(decisions)
  );

  // hold decisions for the DMA
  top_dec_out u_dec_out (
    .clk(clk),
    .clear_n(port_clear_n),
    .rst(rst),
    .scan_en(scan_en),
    .issue(issue),
    .word(word),
    .dec_ready(dec_ready),
    .dec_valid(dec_valid),
    .dec_data(dec_data),
    .can_issue(can_issue)
  );

  // take doorbells into the partition queues
  top_db_intake u_db_intake (
    .clk(clk),
    .clear_n(port_clear_n),
    .rst(rst),
    .scan_en(scan_en),
    .init_done(init_done),
    .db0_valid(db0_valid),
    .db0_data(db0_data),
    .db1_valid(db1_valid),
    .db1_data(db1_data),
    .db0_ready(db0_ready),
    .db1_ready(db1_ready),
    .db_credit(ret_db_credit),
    .db_valid(db_valid),
    .db_queue(db_queue),
    .db_restart(db_restart),
    .db_stop(db_stop),
    .db_pair(db_pair)
  );

  // partition 0 and its stations
  top_outbound u_outbound0 (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .vt_in(vtime),
    .upd_valid_in(upd_valid[0]),
    .upd_node_in(upd_node[5:0]),
    .upd_queue_in(upd_queue[5:0]),
    .upd_bytes_in(upd_bytes[15:0]),
    .upd_empty_in(upd_empty[0]),
    .db_valid_in(db_valid[0]),
    .db_queue_in(db_queue[11:0]),
    .db_restart_in(db_restart[0]),
    .db_stop_in(db_stop[0]),
    .db_pair_in(db_pair[0]),
    .cfg_valid_in(cfg_valid[0]),
    .cfg_write_in(cfg_write),
    .cfg_addr_in(cfg_addr),
    .cfg_wdata_in(cfg_wdata),
    .cand_credit_in(pop[0]),
    .part_rst(part_rst[0]),
    .vt(part_vt[0]),
    .upd_valid(part_upd_valid[0]),
    .upd_node(part_upd_node[0]),
    .upd_queue(part_upd_queue[0]),
    .upd_bytes(part_upd_bytes[0]),
    .upd_empty(part_upd_empty[0]),
    .db_valid(part_db_valid[0]),
    .db_queue(part_db_queue[0]),
    .db_restart(part_db_restart[0]),
    .db_stop(part_db_stop[0]),
    .db_pair(part_db_pair[0]),
    .cfg_valid(part_cfg_valid[0]),
    .cfg_write(part_cfg_write[0]),
    .cfg_addr(part_cfg_addr[0]),
    .cfg_wdata(part_cfg_wdata[0]),
    .cand_credit(part_cand_credit[0])
  );

  txs_part u_part0 (
    .clk(clk),
    .rst(part_rst[0]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[3:0]),
    .scan_out(scan_out[3:0]),
    .vt(part_vt[0]),
    .upd_valid(part_upd_valid[0]),
    .upd_node(part_upd_node[0]),
    .upd_queue(part_upd_queue[0]),
    .upd_bytes(part_upd_bytes[0]),
    .upd_empty(part_upd_empty[0]),
    .upd_credit(part_upd_credit[0]),
    .cand_valid(part_cand_valid[0]),
    .cand_node(part_cand_node[0]),
    .cand_queue(part_cand_queue[0]),
    .cand_start(part_cand_start[0]),
    .cand_finish(part_cand_finish[0]),
    .cand_time(part_cand_time[0]),
    .cand_busy(part_cand_busy[0]),
    .cand_credit(part_cand_credit[0]),
    .db_valid(part_db_valid[0]),
    .db_queue(part_db_queue[0]),
    .db_restart(part_db_restart[0]),
    .db_stop(part_db_stop[0]),
    .db_pair(part_db_pair[0]),
    .db_credit(part_db_credit[0]),
    .cfg_valid(part_cfg_valid[0]),
    .cfg_write(part_cfg_write[0]),
    .cfg_addr(part_cfg_addr[0]),
    .cfg_wdata(part_cfg_wdata[0]),
    .cfg_ack(part_cfg_ack[0]),
    .cfg_rdata(part_cfg_rdata[0])
  );

  top_return u_return0 (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .cand_valid_in(part_cand_valid[0]),
    .cand_node_in(part_cand_node[0]),
    .cand_queue_in(part_cand_queue[0]),
    .cand_start_in(part_cand_start[0]),
    .cand_finish_in(part_cand_finish[0]),
    .cand_time_in(part_cand_time[0]),
    .cand_busy_in(part_cand_busy[0]),
    .upd_credit_in(part_upd_credit[0]),
    .db_credit_in(part_db_credit[0]),
    .cfg_ack_in(part_cfg_ack[0]),
    .cfg_rdata_in(part_cfg_rdata[0]),
    .cand_valid(ret_cand_valid[0]),
    .cand_node(ret_cand_node[5:0]),
    .cand_queue(ret_cand_queue[5:0]),
    .cand_start(ret_cand_start[15:0]),
    .cand_finish(ret_cand_finish[15:0]),
    .cand_time(ret_cand_time[15:0]),
    .cand_busy(ret_busy[0]),
    .upd_credit(ret_upd_credit[0]),
    .db_credit(ret_db_credit[0]),
    .cfg_ack(ret_cfg_ack[0]),
    .cfg_rdata(ret_cfg_rdata[31:0])
  );

  // partition 1 and its stations
  top_outbound u_outbound1 (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .vt_in(vtime),
    .upd_valid_in(upd_valid[1]),
    .upd_node_in(upd_node[11:6]),
    .upd_queue_in(upd_queue[11:6]),
    .upd_bytes_in(upd_bytes[31:16]),
    .upd_empty_in(upd_empty[1]),
    .db_valid_in(db_valid[1]),
    .db_queue_in(db_queue[23:12]),
    .db_restart_in(db_restart[1]),
    .db_stop_in(db_stop[1]),
    .db_pair_in(db_pair[1]),
    .cfg_valid_in(cfg_valid[1]),
    .cfg_write_in(cfg_write),
    .cfg_addr_in(cfg_addr),
    .cfg_wdata_in(cfg_wdata),
    .cand_credit_in(pop[1]),
    .part_rst(part_rst[1]),
    .vt(part_vt[1]),
    .upd_valid(part_upd_valid[1]),
    .upd_node(part_upd_node[1]),
    .upd_queue(part_upd_queue[1]),
    .upd_bytes(part_upd_bytes[1]),
    .upd_empty(part_upd_empty[1]),
    .db_valid(part_db_valid[1]),
    .db_queue(part_db_queue[1]),
    .db_restart(part_db_restart[1]),
    .db_stop(part_db_stop[1]),
    .db_pair(part_db_pair[1]),
    .cfg_valid(part_cfg_valid[1]),
    .cfg_write(part_cfg_write[1]),
    .cfg_addr(part_cfg_addr[1]),
    .cfg_wdata(part_cfg_wdata[1]),
    .cand_credit(part_cand_credit[1])
  );

  txs_part u_part1 (
    .clk(clk),
    .rst(part_rst[1]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[7:4]),
    .scan_out(scan_out[7:4]),
    .vt(part_vt[1]),
    .upd_valid(part_upd_valid[1]),
    .upd_node(part_upd_node[1]),
    .upd_queue(part_upd_queue[1]),
    .upd_bytes(part_upd_bytes[1]),
    .upd_empty(part_upd_empty[1]),
    .upd_credit(part_upd_credit[1]),
    .cand_valid(part_cand_valid[1]),
    .cand_node(part_cand_node[1]),
    .cand_queue(part_cand_queue[1]),
    .cand_start(part_cand_start[1]),
    .cand_finish(part_cand_finish[1]),
    .cand_time(part_cand_time[1]),
    .cand_busy(part_cand_busy[1]),
    .cand_credit(part_cand_credit[1]),
    .db_valid(part_db_valid[1]),
    .db_queue(part_db_queue[1]),
    .db_restart(part_db_restart[1]),
    .db_stop(part_db_stop[1]),
    .db_pair(part_db_pair[1]),
    .db_credit(part_db_credit[1]),
    .cfg_valid(part_cfg_valid[1]),
    .cfg_write(part_cfg_write[1]),
    .cfg_addr(part_cfg_addr[1]),
    .cfg_wdata(part_cfg_wdata[1]),
    .cfg_ack(part_cfg_ack[1]),
    .cfg_rdata(part_cfg_rdata[1])
  );

  top_return u_return1 (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .cand_valid_in(part_cand_valid[1]),
    .cand_node_in(part_cand_node[1]),
    .cand_queue_in(part_cand_queue[1]),
    .cand_start_in(part_cand_start[1]),
    .cand_finish_in(part_cand_finish[1]),
    .cand_time_in(part_cand_time[1]),
    .cand_busy_in(part_cand_busy[1]),
    .upd_credit_in(part_upd_credit[1]),
    .db_credit_in(part_db_credit[1]),
    .cfg_ack_in(part_cfg_ack[1]),
    .cfg_rdata_in(part_cfg_rdata[1]),
    .cand_valid(ret_cand_valid[1]),
    .cand_node(ret_cand_node[11:6]),
    .cand_queue(ret_cand_queue[11:6]),
    .cand_start(ret_cand_start[31:16]),
    .cand_finish(ret_cand_finish[31:16]),
    .cand_time(ret_cand_time[31:16]),
    .cand_busy(ret_busy[1]),
    .upd_credit(ret_upd_credit[1]),
    .db_credit(ret_db_credit[1]),
    .cfg_ack(ret_cfg_ack[1]),
    .cfg_rdata(ret_cfg_rdata[63:32])
  );

  // partition 2 and its stations
  top_outbound u_outbound2 (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .vt_in(vtime),
    .upd_valid_in(upd_valid[2]),
    .upd_node_in(upd_node[17:12]),
    .upd_queue_in(upd_queue[17:12]),
    .upd_bytes_in(upd_bytes[47:32]),
    .upd_empty_in(upd_empty[2]),
    .db_valid_in(db_valid[2]),
    .db_queue_in(db_queue[35:24]),
    .db_restart_in(db_restart[2]),
    .db_stop_in(db_stop[2]),
    .db_pair_in(db_pair[2]),
    .cfg_valid_in(cfg_valid[2]),
    .cfg_write_in(cfg_write),
    .cfg_addr_in(cfg_addr),
    .cfg_wdata_in(cfg_wdata),
    .cand_credit_in(pop[2]),
    .part_rst(part_rst[2]),
    .vt(part_vt[2]),
    .upd_valid(part_upd_valid[2]),
    .upd_node(part_upd_node[2]),
    .upd_queue(part_upd_queue[2]),
    .upd_bytes(part_upd_bytes[2]),
    .upd_empty(part_upd_empty[2]),
    .db_valid(part_db_valid[2]),
    .db_queue(part_db_queue[2]),
    .db_restart(part_db_restart[2]),
    .db_stop(part_db_stop[2]),
    .db_pair(part_db_pair[2]),
    .cfg_valid(part_cfg_valid[2]),
    .cfg_write(part_cfg_write[2]),
    .cfg_addr(part_cfg_addr[2]),
    .cfg_wdata(part_cfg_wdata[2]),
    .cand_credit(part_cand_credit[2])
  );

  txs_part u_part2 (
    .clk(clk),
    .rst(part_rst[2]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[11:8]),
    .scan_out(scan_out[11:8]),
    .vt(part_vt[2]),
    .upd_valid(part_upd_valid[2]),
    .upd_node(part_upd_node[2]),
    .upd_queue(part_upd_queue[2]),
    .upd_bytes(part_upd_bytes[2]),
    .upd_empty(part_upd_empty[2]),
    .upd_credit(part_upd_credit[2]),
    .cand_valid(part_cand_valid[2]),
    .cand_node(part_cand_node[2]),
    .cand_queue(part_cand_queue[2]),
    .cand_start(part_cand_start[2]),
    .cand_finish(part_cand_finish[2]),
    .cand_time(part_cand_time[2]),
    .cand_busy(part_cand_busy[2]),
    .cand_credit(part_cand_credit[2]),
    .db_valid(part_db_valid[2]),
    .db_queue(part_db_queue[2]),
    .db_restart(part_db_restart[2]),
    .db_stop(part_db_stop[2]),
    .db_pair(part_db_pair[2]),
    .db_credit(part_db_credit[2]),
    .cfg_valid(part_cfg_valid[2]),
    .cfg_write(part_cfg_write[2]),
    .cfg_addr(part_cfg_addr[2]),
    .cfg_wdata(part_cfg_wdata[2]),
    .cfg_ack(part_cfg_ack[2]),
    .cfg_rdata(part_cfg_rdata[2])
  );

  top_return u_return2 (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .cand_valid_in(part_cand_valid[2]),
    .cand_node_in(part_cand_node[2]),
    .cand_queue_in(part_cand_queue[2]),
    .cand_start_in(part_cand_start[2]),
    .cand_finish_in(part_cand_finish[2]),
    .cand_time_in(part_cand_time[2]),
    .cand_busy_in(part_cand_busy[2]),
    .upd_credit_in(part_upd_credit[2]),
    .db_credit_in(part_db_credit[2]),
    .cfg_ack_in(part_cfg_ack[2]),
    .cfg_rdata_in(part_cfg_rdata[2]),
    .cand_valid(ret_cand_valid[2]),
    .cand_node(ret_cand_node[17:12]),
    .cand_queue(ret_cand_queue[17:12]),
    .cand_start(ret_cand_start[47:32]),
    .cand_finish(ret_cand_finish[47:32]),
    .cand_time(ret_cand_time[47:32]),
    .cand_busy(ret_busy[2]),
    .upd_credit(ret_upd_credit[2]),
    .db_credit(ret_db_credit[2]),
    .cfg_ack(ret_cfg_ack[2]),
    .cfg_rdata(ret_cfg_rdata[95:64])
  );

  // partition 3 and its stations
  top_outbound u_outbound3 (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .vt_in(vtime),
    .upd_valid_in(upd_valid[3]),
    .upd_node_in(upd_node[23:18]),
    .upd_queue_in(upd_queue[23:18]),
    .upd_bytes_in(upd_bytes[63:48]),
    .upd_empty_in(upd_empty[3]),
    .db_valid_in(db_valid[3]),
    .db_queue_in(db_queue[47:36]),
    .db_restart_in(db_restart[3]),
    .db_stop_in(db_stop[3]),
    .db_pair_in(db_pair[3]),
    .cfg_valid_in(cfg_valid[3]),
    .cfg_write_in(cfg_write),
    .cfg_addr_in(cfg_addr),
    .cfg_wdata_in(cfg_wdata),
    .cand_credit_in(pop[3]),
    .part_rst(part_rst[3]),
    .vt(part_vt[3]),
    .upd_valid(part_upd_valid[3]),
    .upd_node(part_upd_node[3]),
    .upd_queue(part_upd_queue[3]),
    .upd_bytes(part_upd_bytes[3]),
    .upd_empty(part_upd_empty[3]),
    .db_valid(part_db_valid[3]),
    .db_queue(part_db_queue[3]),
    .db_restart(part_db_restart[3]),
    .db_stop(part_db_stop[3]),
    .db_pair(part_db_pair[3]),
    .cfg_valid(part_cfg_valid[3]),
    .cfg_write(part_cfg_write[3]),
    .cfg_addr(part_cfg_addr[3]),
    .cfg_wdata(part_cfg_wdata[3]),
    .cand_credit(part_cand_credit[3])
  );

  txs_part u_part3 (
    .clk(clk),
    .rst(part_rst[3]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[15:12]),
    .scan_out(scan_out[15:12]),
    .vt(part_vt[3]),
    .upd_valid(part_upd_valid[3]),
    .upd_node(part_upd_node[3]),
    .upd_queue(part_upd_queue[3]),
    .upd_bytes(part_upd_bytes[3]),
    .upd_empty(part_upd_empty[3]),
    .upd_credit(part_upd_credit[3]),
    .cand_valid(part_cand_valid[3]),
    .cand_node(part_cand_node[3]),
    .cand_queue(part_cand_queue[3]),
    .cand_start(part_cand_start[3]),
    .cand_finish(part_cand_finish[3]),
    .cand_time(part_cand_time[3]),
    .cand_busy(part_cand_busy[3]),
    .cand_credit(part_cand_credit[3]),
    .db_valid(part_db_valid[3]),
    .db_queue(part_db_queue[3]),
    .db_restart(part_db_restart[3]),
    .db_stop(part_db_stop[3]),
    .db_pair(part_db_pair[3]),
    .db_credit(part_db_credit[3]),
    .cfg_valid(part_cfg_valid[3]),
    .cfg_write(part_cfg_write[3]),
    .cfg_addr(part_cfg_addr[3]),
    .cfg_wdata(part_cfg_wdata[3]),
    .cfg_ack(part_cfg_ack[3]),
    .cfg_rdata(part_cfg_rdata[3])
  );

  top_return u_return3 (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .cand_valid_in(part_cand_valid[3]),
    .cand_node_in(part_cand_node[3]),
    .cand_queue_in(part_cand_queue[3]),
    .cand_start_in(part_cand_start[3]),
    .cand_finish_in(part_cand_finish[3]),
    .cand_time_in(part_cand_time[3]),
    .cand_busy_in(part_cand_busy[3]),
    .upd_credit_in(part_upd_credit[3]),
    .db_credit_in(part_db_credit[3]),
    .cfg_ack_in(part_cfg_ack[3]),
    .cfg_rdata_in(part_cfg_rdata[3]),
    .cand_valid(ret_cand_valid[3]),
    .cand_node(ret_cand_node[23:18]),
    .cand_queue(ret_cand_queue[23:18]),
    .cand_start(ret_cand_start[63:48]),
    .cand_finish(ret_cand_finish[63:48]),
    .cand_time(ret_cand_time[63:48]),
    .cand_busy(ret_busy[3]),
    .upd_credit(ret_upd_credit[3]),
    .db_credit(ret_db_credit[3]),
    .cfg_ack(ret_cfg_ack[3]),
    .cfg_rdata(ret_cfg_rdata[127:96])
  );

endmodule
