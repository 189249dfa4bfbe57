--- a/tb/txs_tb.sv
+++ b/tb/txs_tb.sv
@@ -2041,6 +2041,441 @@
     reset_withdrawn_bell();
     reset_test_mode();
   endtask
+  // Run: register requests after a reset
+
+  localparam int SWEEP_WAIT = 60;
+  localparam int ABORT_EDGE = 30;
+  localparam int ABORT_SHIFTS[5] = '{6, 8, 10, 12, 13};
+
+  string       sweep_name;
+  real         sweep_bound = 15.0;
+  real         sweep_worst = 0.0;
+  real         sweep_next_worst = 0.0;
+  int          sweep_count = 0;
+  int          sweep_misses = 0;
+  real         reg_ack_rose_ns = 0.0;
+  real         core_release_ns = -1.0e9;
+  real         port_release_ns = -1.0e9;
+  real         request_ns = 0.0;
+  logic [31:0] reg_shadow[logic [15:0]];
+  logic [15:0] reg_written[$];
+
+  always @(posedge reg_ack)
+    reg_ack_rose_ns = $realtime;
+
+  // register values after a core reset, or as last written
+  function automatic logic [31:0] expected_value(logic [15:0] addr);
+    if (reg_shadow.exists(addr))
+      return reg_shadow[addr];
+    if (addr == ADDR_ID)
+      return ID_VALUE;
+    if (addr == ADDR_VWEIGHT)
+      return 32'd128;
+    return 32'd512;
+  endfunction
+
+  // The backlog flag of a queue weight belongs to the traffic, so it is not compared.
+  function automatic logic [31:0] expected_mask(logic [15:0] addr);
+    return addr < 16'h4000 ? 32'h7fff_ffff : 32'hffff_ffff;
+  endfunction
+
+  function automatic void forget_registers();
+    reg_shadow.delete();
+    reg_written.delete();
+  endfunction
+
+  // Pick a register for the sweep. Under traffic only the weights of queues
+  // outside the active set are written, so that no charge meets the write.
+  function automatic void pick_request(input bit write, output logic [15:0] addr, output logic [31:0] data);
+    int queue;
+    data = {20'(next_random()), 12'(between(16, 4095))};
+    if (!write) begin
+      if (reg_written.size() != 0 && chance(80))
+        addr = reg_written[below(reg_written.size())];
+      else
+        addr = chance(50) ? ADDR_ID : ADDR_VWEIGHT;
+      return;
+    end
+    case (mode == MODE_TRAFFIC ? 0 : below(3))
+      0: begin
+        do
+          queue = below(QUEUES);
+        while (active_mark[queue]);
+        addr = 16'(queue);
+      end
+      1: addr = ADDR_VWEIGHT;
+      default: addr = ADDR_PART_WEIGHT + 16'(below(PARTS));
+    endcase
+  endfunction
+
+  task automatic raise_request(bit write, logic [15:0] addr, logic [31:0] data);
+    reg_write = write;
+    reg_addr = addr;
+    reg_wdata = data;
+    reg_req = 1;
+    request_ns = $realtime;
+    if (write) begin
+      reg_shadow[addr] = {20'd0, data[11:0]};
+      reg_written.push_back(addr);
+      if (addr < 16'h4000 && board != null)
+        board.set_weight(int'(addr), data[11:0]);
+    end
+  endtask
+
+  // wait at negative edges for the acknowledge, then close the handshake
+  task automatic await_ack(input int limit, output logic [31:0] rdata, output bit acked);
+    int waited;
+    waited = 0;
+    while (reg_ack !== 1'b1 && waited < limit) begin
+      @(negedge reg_clk);
+      waited++;
+    end
+    acked = reg_ack === 1'b1;
+    rdata = reg_rdata;
+    reg_req = 0;
+    if (!acked)
+      return;
+    waited = 0;
+    while (reg_ack !== 1'b0 && waited < limit) begin
+      @(negedge reg_clk);
+      waited++;
+    end
+    if (reg_ack !== 1'b0)
+      fail($sformatf("reg_ack stuck high after the access to %04h", reg_addr));
+  endtask
+
+  // Reset the port with no request, so that a locked-up engine sees the
+  // request fall and can take the next one.
+  task automatic recover_port();
+    reg_req = 0;
+    @(negedge reg_clk);
+    reg_reset_assert();
+    repeat (4)
+      @(negedge reg_clk);
+    reg_rst_n = 1;
+    reg_down = 0;
+    repeat (8)
+      @(negedge reg_clk);
+  endtask
+
+  function automatic void check_read(string when, logic [15:0] addr, logic [31:0] value);
+    logic [31:0] expected;
+    logic [31:0] mask;
+    expected = expected_value(addr);
+    mask = expected_mask(addr);
+    if ((value & mask) !== (expected & mask))
+      fail($sformatf("%s: read of %04h returns %h, expected %h", when, addr, value, expected));
+  endfunction
+
+  // Judge the raised request against the bound after the resets, then one
+  // more access against the plain bound, and read back what it wrote.
+  task automatic finish_sweep_request(string when, bit write, logic [15:0] addr, logic [31:0] data);
+    logic [31:0] value;
+    logic [15:0] next_addr;
+    logic [31:0] next_data;
+    real start_ns;
+    real bound;
+    real taken;
+    bit acked;
+
+    // count from the later of the port release and the request, or from the core release
+    start_ns = request_ns > port_release_ns ? request_ns : port_release_ns;
+    bound = 15.0;
+    if (core_release_ns + 420.0 > start_ns + 150.0) begin
+      start_ns = core_release_ns;
+      bound = 42.0;
+    end
+    sweep_count++;
+
+    await_ack(SWEEP_WAIT, value, acked);
+    if (!acked) begin
+      fail($sformatf("%s: no reg_ack for %s of %04h within %0d reg_clk cycles",
+                     when, write ? "write" : "read", addr, SWEEP_WAIT));
+      sweep_misses++;
+      recover_port();
+      // write it again, so that later reads of it stay judged
+      if (write)
+        reg_write_word(addr, data);
+      return;
+    end
+    taken = (reg_ack_rose_ns - start_ns) / 10.0;
+    if (taken > sweep_worst)
+      sweep_worst = taken;
+    if (taken > bound)
+      fail($sformatf("%s: reg_ack rose %0.1f reg_clk cycles after the %s, bound %0.0f",
+                     when, taken, bound == 42.0 ? "rst_n release" : "later of release and request", bound));
+    if (!write)
+      check_read(when, addr, value);
+
+    // the access after it
+    @(negedge reg_clk);
+    if (write) begin
+      next_addr = addr;
+      raise_request(0, next_addr, 0);
+    end else begin
+      pick_request(1, next_addr, next_data);
+      raise_request(1, next_addr, next_data);
+    end
+    await_ack(SWEEP_WAIT, value, acked);
+    if (!acked) begin
+      fail($sformatf("%s: no reg_ack for the access to %04h after it within %0d reg_clk cycles",
+                     when, next_addr, SWEEP_WAIT));
+      sweep_misses++;
+      recover_port();
+      if (!write)
+        reg_write_word(next_addr, next_data);
+      return;
+    end
+    taken = (reg_ack_rose_ns - request_ns) / 10.0;
+    if (taken > sweep_next_worst)
+      sweep_next_worst = taken;
+    if (taken > 12.0)
+      fail($sformatf("%s: the next access to %04h took %0.1f reg_clk cycles, bound 12", when, next_addr, taken));
+    if (write)
+      check_read({when, ", next access"}, next_addr, value);
+    else begin
+      @(negedge reg_clk);
+      reg_read(next_addr, value);
+      check_read({when, ", read back"}, next_addr, value);
+    end
+  endtask
+
+  function automatic void sweep_begin(string name, real bound);
+    sweep_name = name;
+    sweep_bound = bound;
+    sweep_worst = 0.0;
+    sweep_next_worst = 0.0;
+    sweep_count = 0;
+    sweep_misses = 0;
+    note(name);
+  endfunction
+
+  function automatic void sweep_end();
+    note($sformatf("%s: %0d requests, worst reg_ack %0.1f reg_clk cycles (bound %0.0f), next access %0.1f (bound 12), %0d not acknowledged",
+                   sweep_name, sweep_count, sweep_worst, sweep_bound, sweep_next_worst, sweep_misses));
+  endfunction
+
+  // put every weight the sweep wrote back to its reset value
+  task automatic restore_registers();
+    foreach (reg_shadow[addr]) begin
+      reg_write_word(addr, addr == ADDR_VWEIGHT ? 32'd128 : 32'd512);
+      if (addr < 16'h4000 && board != null)
+        board.set_weight(int'(addr), 12'd512);
+    end
+    forget_registers();
+  endtask
+
+  // Reset the port for 4 to 6 cycles and raise a request k cycles after the
+  // release, or hold one high through the reset from before it or from within it.
+  task automatic sweep_port_reset(int k, bit held_before, bit held_during);
+    logic [15:0] addr;
+    logic [31:0] data;
+    bit write;
+    int length;
+    string when;
+
+    write = held_before || (!held_during && k % 2 == 0);
+    pick_request(write, addr, data);
+    @(negedge reg_clk);
+    if (held_before) begin
+      raise_request(write, addr, data);
+      repeat (between(1, 3))
+        @(negedge reg_clk);
+    end
+
+    // assert the port reset
+    reg_reset_assert();
+    length = between(4, 6);
+    for (int c = 0; c < length; c++) begin
+      @(negedge reg_clk);
+      if (held_during && c == 1)
+        raise_request(write, addr, data);
+    end
+    reg_rst_n = 1;
+    reg_down = 0;
+    port_release_ns = $realtime;
+
+    // raise the request
+    if (held_before)
+      when = $sformatf("%s, %s held from before the reset", sweep_name, write ? "write" : "read");
+    else if (held_during)
+      when = $sformatf("%s, %s raised during the reset", sweep_name, write ? "write" : "read");
+    else begin
+      repeat (k)
+        @(negedge reg_clk);
+      raise_request(write, addr, data);
+      when = $sformatf("%s, k=%0d", sweep_name, k);
+    end
+    finish_sweep_request(when, write, addr, data);
+  endtask
+
+  // reset the core alone and raise a request k cycles after the release
+  task automatic sweep_core_reset(int k);
+    logic [15:0] addr;
+    logic [31:0] data;
+    bit write;
+
+    core_reset_assert();
+    forget_traffic();
+    cycles(between(16, 20));
+    core_reset_release();
+    core_release_ns = $realtime;
+    epoch_now = epoch_now + 9'd1;
+    reset_checkers(0);
+    forget_registers();
+
+    write = k % 2 == 0;
+    pick_request(write, addr, data);
+    @(negedge reg_clk);
+    repeat (k)
+      @(negedge reg_clk);
+    raise_request(write, addr, data);
+    finish_sweep_request($sformatf("%s, k=%0d", sweep_name, k), write, addr, data);
+    wait_init();
+  endtask
+
+  // Run random traffic, start a random access, and assert both resets at
+  // their minimum lengths while it is in flight.
+  task automatic sweep_both_resets(int k);
+    logic [15:0] addr;
+    logic [31:0] data;
+    bit write;
+
+    traffic_burst(between(100, 200), 12);
+    write = chance(50);
+    pick_request(write, addr, data);
+    @(negedge reg_clk);
+    raise_request(write, addr, data);
+    repeat (between(0, 11))
+      @(negedge reg_clk);
+
+    // assert both; the host side drops its request with the port
+    reg_req = 0;
+    core_reset_assert();
+    reg_reset_assert();
+    forget_traffic();
+    fork
+      begin
+        cycles(16);
+        core_reset_release();
+        core_release_ns = $realtime;
+      end
+      begin
+        repeat (4)
+          @(negedge reg_clk);
+        reg_rst_n = 1;
+        reg_down = 0;
+        port_release_ns = $realtime;
+      end
+    join
+    epoch_now = 0;
+    reset_checkers(1);
+    board.epoch = 0;
+    forget_registers();
+
+    write = k % 2 == 0;
+    pick_request(write, addr, data);
+    repeat (k)
+      @(negedge reg_clk);
+    raise_request(write, addr, data);
+    finish_sweep_request($sformatf("%s, k=%0d", sweep_name, k), write, addr, data);
+    wait_init();
+  endtask
+
+  // Hold a partition access through a core reset, so that it starts as init
+  // ends, and reset the port in a cycle of it. The core release is moved by
+  // whole clk cycles against reg_clk, since the port reset reaches the engine
+  // only at reg_clk edges.
+  task automatic sweep_abort_in_flight(int shift);
+    logic [15:0] addr;
+    logic [31:0] data;
+    bit write;
+
+    core_reset_assert();
+    forget_traffic();
+    forget_registers();
+    write = shift % 4 == 0;
+    pick_request(write, addr, data);
+    addr = 16'(below(QUEUES));
+    @(negedge reg_clk);
+    raise_request(write, addr, data);
+    cycles(16);
+
+    // release the core some clk cycles after a reg_clk edge, and reset the
+    // port a fixed count of reg_clk cycles after that edge
+    @(negedge reg_clk);
+    fork
+      begin
+        repeat (shift)
+          @(negedge clk);
+        rst_n = 1;
+        core_release_at = cycle;
+        core_release_ns = $realtime;
+        epoch_now = epoch_now + 9'd1;
+        reset_checkers(0);
+      end
+      repeat (ABORT_EDGE)
+        @(negedge reg_clk);
+    join
+    reg_reset_assert();
+    repeat (4)
+      @(negedge reg_clk);
+    reg_rst_n = 1;
+    reg_down = 0;
+    port_release_ns = $realtime;
+    finish_sweep_request($sformatf("%s, release moved %0d clk cycles", sweep_name, shift), write, addr, data);
+    wait_init();
+  endtask
+
+  task automatic run_reg_reset();
+    mode = MODE_OFF;
+    sweep_begin("port reset, core idle", 15.0);
+    for (int k = 0; k <= 6; k++)
+      sweep_port_reset(k, 0, 0);
+    sweep_port_reset(0, 1, 0);
+    sweep_port_reset(0, 0, 1);
+    sweep_end();
+    restore_registers();
+
+    sweep_begin("core reset alone", 42.0);
+    for (int k = 0; k <= 6; k++)
+      sweep_core_reset(k);
+    check_epoch();
+    sweep_end();
+
+    sweep_begin("port reset in an access that starts after init", 15.0);
+    foreach (ABORT_SHIFTS[i])
+      sweep_abort_in_flight(ABORT_SHIFTS[i]);
+    check_epoch();
+    sweep_end();
+    restore_registers();
+    core_release_ns = -1.0e9;
+
+    // the traffic outlasts the sweep, and the next case resets it
+    start_traffic();
+    sweep_begin("port reset in mid-traffic", 15.0);
+    fork
+      traffic_burst(2800, 12);
+      begin
+        @(negedge reg_clk);
+        for (int k = 0; k <= 6; k++)
+          sweep_port_reset(k, 0, 0);
+        sweep_port_reset(0, 1, 0);
+        sweep_port_reset(0, 0, 1);
+        sweep_end();
+      end
+    join
+
+    sweep_begin("both resets from a running state", 42.0);
+    for (int k = 0; k <= 6; k++)
+      sweep_both_resets(k);
+    check_epoch();
+    sweep_end();
+    traffic_burst(200, 8);
+    traffic_drain();
+    traffic_final(4);
+  endtask
+
   // Run: fairness
 
   // serve queues in classes with scarce decisions and compare each class's count with its share
@@ -3505,6 +3940,7 @@
       "registers": run_registers();
       "quiescent": run_quiescent();
       "partitions": run_partitions();
+      "reg_reset": run_reg_reset();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     finish_run();
