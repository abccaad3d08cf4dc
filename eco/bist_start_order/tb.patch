--- a/tb/aclr_engine_tb.sv
+++ b/tb/aclr_engine_tb.sv
@@ -268,6 +268,26 @@
   logic register_wire_busy;
   logic idle_checks;
 
+  // bist start against coefficient accesses
+  localparam int ORDER_COMPLETED = 0;
+  localparam int ORDER_REFUSED = 1;
+  localparam int ORDER_WRONG = 2;
+  localparam int ORDER_FIRST_GAP = 9;
+  localparam int ORDER_LAST_GAP = 17;
+  localparam int MAX_TRIALS = 64;
+  real jtag_hold_ns = 0.0;
+  realtime clk_edge_time;
+  realtime reg_edge_time;
+  longint bist_enables;
+  int order_total;
+  int order_boundary;
+  string order_case [0:MAX_TRIALS-1];
+  int order_slice [0:MAX_TRIALS-1];
+  logic order_write [0:MAX_TRIALS-1];
+  int order_gap [0:MAX_TRIALS-1];
+  int order_outcome [0:MAX_TRIALS-1];
+  string order_seen [0:MAX_TRIALS-1];
+
   // clocks
   initial begin
     clk = 1'b0;
@@ -282,12 +302,22 @@
     forever #10.0 reg_clk = ~reg_clk;
   end
 
+  // a test may hold jtag_tck low once, to move its later edges against clk
   initial begin
     jtag_tck = 1'b0;
     #9.7;
-    forever #25.0 jtag_tck = ~jtag_tck;
+    forever begin
+      #25.0 jtag_tck = ~jtag_tck;
+      if (!jtag_tck && jtag_hold_ns > 0.0) begin
+        #(jtag_hold_ns);
+        jtag_hold_ns = 0.0;
+      end
+    end
   end
 
+  always @(posedge clk) clk_edge_time = $realtime;
+  always @(posedge reg_clk) reg_edge_time = $realtime;
+
   always @(clk) sram_enables::clock = clk;
 
   // watchdog
@@ -1948,6 +1978,370 @@
     finish_case(1'b1);
   endtask
 
+  // memory BIST start against a coefficient access
+  // The start crosses into clk from the Update-DR edge and the access from the
+  // reg_clk edge that first sees reg_req. A trial sets the number of core
+  // edges between the two (the gap) by holding jtag_tck low, and the gap at
+  // which accesses turn from completed to refused marks the trials in which
+  // both requests were taken in one core cycle.
+  function automatic string order_relation(input int gap);
+    int cycles;
+    cycles = gap - order_boundary;
+    if (cycles == 0) return "in the same core cycle as the BIST start";
+    if (cycles == -1) return "one core cycle before the BIST start";
+    if (cycles == 1) return "one core cycle after the BIST start";
+    if (cycles < 0) return $sformatf("%0d core cycles before the BIST start", -cycles);
+    return $sformatf("%0d core cycles after the BIST start", cycles);
+  endfunction
+
+  // known words on a stopped slice, the neighbour read last so that a stale read shows
+  task automatic order_prepare(input int slice, input logic [11:0] address, input logic [31:0] old_data,
+                               input logic [31:0] neighbour, input string what);
+    logic [63:0] data_out;
+    register_write(address, old_data);
+    register_write(address + 12'd1, neighbour);
+    register_check(address, old_data);
+    register_check(address + 12'd1, neighbour);
+    repeat (24) @(posedge clk);
+    slice_clock_stopped(slice, {"before the ", what});
+
+    // start bit loaded, TAP parked in Pause-DR
+    jtag_run(JTAG_SHIFT, 38, 64'h1 | (64'h1 << 36), 64'h8, data_out);
+  endtask
+
+  // Update-DR at the given phase of a core cycle, gap core edges ahead of the
+  // reg_clk edge that takes the request
+  task automatic order_schedule(input int gap, input real phase, output realtime update_time, output realtime request_time);
+    realtime tck_rise;
+    realtime last_edge;
+    real hold;
+    @(posedge jtag_tck);
+    tck_rise = $realtime;
+    #1.0;
+    request_time = reg_edge_time;
+    do begin
+      request_time += 20.0;
+      last_edge = clk_edge_time + clock_period_ns * $floor((request_time - clk_edge_time) / clock_period_ns);
+      update_time = last_edge - clock_period_ns * (real'(gap) - phase);
+      hold = update_time - tck_rise - 100.0;
+    end while (hold < 0.0 || request_time - 30.0 < $realtime);
+    jtag_hold_ns = hold;
+  endtask
+
+  task automatic order_update(input realtime update_time, input string what, output longint update_edges);
+    logic tdo;
+    jtag_cycle(1'b1, 1'b0, tdo);
+    jtag_cycle(1'b1, 1'b0, tdo);
+    update_edges = cycle_count;
+    if ($realtime > update_time + 0.002 || $realtime < update_time - 0.002)
+      fail($sformatf("%s: Update-DR at %0t, planned at %0.3f ns", what, $realtime, update_time));
+    jtag_cycle(1'b0, 1'b0, tdo);
+  endtask
+
+  task automatic order_trial(input int slice, input logic write, input int gap, input real phase);
+    int word;
+    logic [11:0] address;
+    logic [31:0] old_data;
+    logic [31:0] new_data;
+    logic [31:0] neighbour;
+    realtime update_time;
+    realtime request_time;
+    longint update_edges;
+    longint request_edges;
+    longint enables;
+    logic error;
+    logic [31:0] data;
+    string kind;
+    string what;
+
+    kind = "read";
+    if (write) kind = "write";
+    word = (16 * slice + 5 * order_total) % 254;
+    address = coefficient_address(slice, word);
+    old_data = 32'h0000_A000 | 32'(slice << 8) | 32'(word);
+    neighbour = 32'h0000_5000 | 32'(slice << 8) | 32'(word + 1);
+    new_data = 32'h0000_C000 | 32'(slice << 8) | 32'(word);
+    what = $sformatf("slice %0d %s of word %0d, %0d core edges after Update-DR, phase %.2f", slice, kind, word, gap, phase);
+    order_prepare(slice, address, old_data, neighbour, what);
+
+    register_lock();
+    order_schedule(gap, phase, update_time, request_time);
+    enables = sram_enables::enabled_cycles;
+    fork
+      order_update(update_time, what, update_edges);
+      begin
+        #(request_time - 30.0 - $realtime);
+        fork
+          register_submit(ACCESS_ANY, write, address, new_data, 32'h0);
+          begin
+            repeat (2) @(posedge reg_clk);
+            request_edges = cycle_count;
+            if ($realtime > request_time + 0.002 || $realtime < request_time - 0.002)
+              fail($sformatf("%s: request taken at %0t, planned at %0.3f ns", what, $realtime, request_time));
+          end
+        join
+      end
+    join
+    register_busy = 1'b0;
+    error = response_error;
+    data = response_data;
+    if (request_edges - update_edges != longint'(gap))
+      fail($sformatf("%s: %0d core edges from Update-DR to the request", what, request_edges - update_edges));
+
+    // the start is taken whatever the access meets, and runs to its end
+    register_check(REG_STATUS, STATUS_BIST_BUSY);
+    wait_register(REG_STATUS, STATUS_BIST_BUSY, 32'h0, {"BIST run after the ", what});
+    enables = sram_enables::enabled_cycles - enables - bist_enables;
+    jtag_mbist_check({2'b00, 32'hFFFF_0000}, {"BIST run after the ", what});
+
+    // The March rewrites every word, so a write is seen only as the one
+    // enable cycle that it adds to those of the BIST run.
+    order_case[order_total] = $sformatf("slice %0d %s of word %0d", slice, kind, word);
+    order_slice[order_total] = slice;
+    order_write[order_total] = write;
+    order_gap[order_total] = gap;
+    if (error === 1'b0 && enables == 1 && (write || data === old_data))
+      order_outcome[order_total] = ORDER_COMPLETED;
+    else if (error === 1'b1 && enables == 0 && (write || data === 32'h0))
+      order_outcome[order_total] = ORDER_REFUSED;
+    else
+      order_outcome[order_total] = ORDER_WRONG;
+    order_seen[order_total] = $sformatf("reg_err %b, %0d macro enable cycles besides the BIST run's (phase %.2f)", error, enables, phase);
+    if (!write) order_seen[order_total] = $sformatf("read %h with %h written, %s", data, old_data, order_seen[order_total]);
+    order_total++;
+  endtask
+
+  // every access must complete up to the boundary and be refused after it
+  task automatic order_judge(input int first, input int last);
+    string expected;
+    for (int i = first; i < last; i++) begin
+      expected = "completed with reg_err low and one macro enable cycle";
+      if (order_gap[i] > order_boundary) expected = "refused with reg_err and no macro enable";
+      if (order_outcome[i] != (order_gap[i] <= order_boundary ? ORDER_COMPLETED : ORDER_REFUSED))
+        fail($sformatf("%s %s: %s, expected %s", order_case[i], order_relation(order_gap[i]), order_seen[i], expected));
+    end
+  endtask
+
+  // One reset while the start waits for an access taken in its core cycle.
+  // The slice clock starts only once both requests are taken, and the slice
+  // answers some edges later, so the reset comes just after that first edge.
+  task automatic order_reset(input int reset_port, input int slice, input logic write);
+    int word;
+    logic [11:0] address;
+    logic [31:0] old_data;
+    logic [31:0] new_data;
+    logic [31:0] neighbour;
+    logic [31:0] status;
+    realtime update_time;
+    realtime request_time;
+    realtime release_time;
+    longint update_edges;
+    longint request_edges;
+    longint slice_edges;
+    longint enables;
+    longint expected_enables;
+    int cycles;
+    logic error;
+    logic [31:0] data;
+    logic bist_ran;
+    string kind;
+    string what;
+
+    kind = "read";
+    if (write) kind = "write";
+    word = 180 + 8 * reset_port + slice;
+    address = coefficient_address(slice, word);
+    old_data = 32'h0000_B000 | 32'(slice << 8) | 32'(word);
+    neighbour = 32'h0000_6000 | 32'(slice << 8) | 32'(word + 1);
+    new_data = 32'h0000_D000 | 32'(slice << 8) | 32'(word);
+    what = $sformatf("slice %0d %s of word %0d %s", slice, kind, word, order_relation(order_boundary));
+    if (reset_port == 0) what = {what, ", rst_n asserted while the start waits"};
+    if (reset_port == 1) what = {what, ", reg_rst_n asserted while the start waits"};
+    if (reset_port == 2) what = {what, ", jtag_trst_n asserted while the start waits"};
+    order_prepare(slice, address, old_data, neighbour, what);
+
+    // the request is raised by hand, as a port reset ends its handshake
+    register_lock();
+    order_schedule(order_boundary, 0.5, update_time, request_time);
+    enables = sram_enables::enabled_cycles;
+    slice_edges = slice_clocks::edges[slice];
+    fork
+      order_update(update_time, what, update_edges);
+      begin
+        #(request_time - 10.0 - $realtime);
+        register_wire_busy = 1'b1;
+        reg_we = write;
+        reg_addr = address;
+        reg_wdata = new_data;
+        reg_req = 1'b1;
+        @(posedge reg_clk);
+        request_edges = cycle_count;
+      end
+      begin
+        wait (slice_clocks::edges[slice] != slice_edges);
+        #(clock_period_ns * 0.3);
+        if (reset_port == 0) begin
+          rst_n = 1'b0;
+          shadow_reset();
+        end else if (reset_port == 1) begin
+          reg_rst_n = 1'b0;
+          reg_req = 1'b0;
+        end else begin
+          jtag_trst_n = 1'b0;
+        end
+      end
+    join
+    if (request_edges - update_edges != longint'(order_boundary))
+      fail($sformatf("%s: %0d core edges from Update-DR to the request", what, request_edges - update_edges));
+
+    // release
+    if (reset_port == 0) begin
+      repeat (12) @(posedge clk);
+      #(clock_period_ns * 0.43);
+      rst_n = 1'b1;
+    end else if (reset_port == 1) begin
+      repeat (3) @(posedge reg_clk);
+      if (reg_ack !== 1'b0) fail($sformatf("%s: reg_ack not low in the port reset", what));
+      #4.3;
+      reg_rst_n = 1'b1;
+    end else begin
+      repeat (3) @(posedge jtag_tck);
+      @(negedge jtag_tck);
+      jtag_tms = 1'b0;
+      jtag_trst_n = 1'b1;
+    end
+    release_time = $realtime;
+
+    // the access in flight, or the first one after a port reset
+    expected_enables = bist_enables + 1;
+    if (reset_port == 1) begin
+      register_wire_busy = 1'b0;
+      register_submit(ACCESS_REFUSE, 1'b0, address, 32'h0, 32'h0);
+      register_busy = 1'b0;
+      register_check(REG_STATUS, STATUS_BIST_BUSY);
+    end else begin
+      cycles = 0;
+      while (reg_ack !== 1'b1 && cycles < REGISTER_TIMEOUT) begin
+        @(posedge reg_clk);
+        cycles++;
+      end
+      error = reg_err;
+      data = reg_rdata;
+      if (reg_ack !== 1'b1) fail($sformatf("%s: no acknowledge", what));
+      if (reset_port == 0 && $realtime <= release_time) fail($sformatf("%s: acknowledged during the core reset", what));
+      reg_req = 1'b0;
+      while (reg_ack !== 1'b0) @(posedge reg_clk);
+      register_wire_busy = 1'b0;
+      register_busy = 1'b0;
+      register_read(REG_STATUS, status);
+      bist_ran = status[8];
+      if (reset_port == 2) begin
+        if (error !== 1'b0 || (!write && data !== old_data))
+          fail($sformatf("%s: reg_err %b, read %h, expected %h with reg_err low", what, error, data, write ? 32'h0 : old_data));
+        if (!bist_ran) fail($sformatf("%s: BIST_BUSY clear after the access", what));
+      end else begin
+        // The start is cleared with the core, or taken again from the TAP
+        // afterwards, and the held access then meets it as any other.
+        if (error === 1'b1 && (!bist_ran || data !== 32'h0))
+          fail($sformatf("%s: refused with data %h after the core reset, BIST_BUSY %b", what, data, bist_ran));
+        if (error !== 1'b0 && error !== 1'b1) fail($sformatf("%s: reg_err %b", what, error));
+        expected_enables = (bist_ran ? bist_enables : 0) + (error === 1'b0 ? 1 : 0);
+        if (bist_ran) $display("bist_order: a BIST run followed the core reset in the %s", what);
+      end
+    end
+
+    // the TAP from its first cycle after its reset
+    if (reset_port == 2) begin
+      jtag_instruction(IR_MBIST);
+      jtag_mbist_check({2'b01, 32'h0}, {"TAP after the ", what});
+    end
+
+    wait_register(REG_STATUS, STATUS_BIST_BUSY, 32'h0, {"BIST run after the ", what});
+    enables = sram_enables::enabled_cycles - enables;
+    if (enables != expected_enables)
+      fail($sformatf("%s: %0d macro enable cycles, expected %0d", what, enables, expected_enables));
+    if (reset_port == 0 && !bist_ran) jtag_mbist_check({2'b00, 32'h0}, {"after the ", what});
+    else jtag_mbist_check({2'b00, 32'hFFFF_0000}, {"BIST run after the ", what});
+
+    // the slice takes coefficients again
+    register_write(address, new_data);
+    register_check(address, new_data);
+  endtask
+
+  task automatic test_bist_order();
+    logic [33:0] captured;
+    longint enables;
+    int sweep_end;
+    int refused_gap;
+    int trials;
+    string kind;
+
+    clear_case("bist_order");
+    monitor_restart();
+    jtag_move(1'b0);
+    jtag_instruction(IR_MBIST);
+
+    // enable cycles of a BIST run alone
+    enables = sram_enables::enabled_cycles;
+    jtag_mbist(1'b1, captured);
+    wait_register(REG_STATUS, STATUS_BIST_BUSY, STATUS_BIST_BUSY, "start of the BIST run alone");
+    wait_register(REG_STATUS, STATUS_BIST_BUSY, 32'h0, "BIST run alone");
+    bist_enables = sram_enables::enabled_cycles - enables;
+    jtag_mbist_check({2'b00, 32'hFFFF_0000}, "BIST run alone");
+    if (bist_enables == 0) fail("a BIST run showed no macro enable");
+
+    // sweep in half core cycles
+    for (int gap = ORDER_FIRST_GAP; gap <= ORDER_LAST_GAP; gap++) begin
+      order_trial(0, 1'b0, gap, 0.75);
+      order_trial(0, 1'b0, gap, 0.25);
+    end
+    sweep_end = order_total;
+    refused_gap = ORDER_LAST_GAP + 1;
+    for (int i = 0; i < sweep_end; i++)
+      if (order_outcome[i] == ORDER_REFUSED && order_gap[i] < refused_gap) refused_gap = order_gap[i];
+    order_boundary = refused_gap - 1;
+    if (refused_gap > ORDER_LAST_GAP || refused_gap == ORDER_FIRST_GAP) begin
+      fail($sformatf("sweep from %0d to %0d core edges after Update-DR found no boundary between completed and refused accesses",
+                     ORDER_FIRST_GAP, ORDER_LAST_GAP));
+      order_boundary = (ORDER_FIRST_GAP + ORDER_LAST_GAP) / 2;
+    end
+    $display("bist_order: an access taken %0d core edges after Update-DR meets the BIST start in its core cycle", order_boundary);
+    order_judge(0, sweep_end);
+
+    // one cycle either side of the boundary on every slice, read and write
+    for (int slice = 0; slice < 4; slice++) begin
+      for (int write = 0; write < 2; write++) begin
+        if (slice == 0 && write == 0) continue;
+        for (int gap = order_boundary - 1; gap <= order_boundary + 1; gap++) order_trial(slice, write[0], gap, 0.5);
+      end
+    end
+    order_judge(sweep_end, order_total);
+
+    for (int slice = 0; slice < 4; slice++) begin
+      for (int write = 0; write < 2; write++) begin
+        kind = "read";
+        if (write == 1) kind = "write";
+        for (int gap = order_boundary - 1; gap <= order_boundary + 1; gap++) begin
+          trials = 0;
+          for (int i = 0; i < order_total; i++)
+            if (order_slice[i] == slice && order_write[i] == write[0] && order_gap[i] == gap) trials++;
+          if (trials == 0) fail($sformatf("no slice %0d %s %s", slice, kind, order_relation(gap)));
+        end
+      end
+    end
+
+    // each reset alone while the start waits
+    for (int reset_port = 0; reset_port < 3; reset_port++) begin
+      order_reset(reset_port, reset_port + 1, 1'b0);
+      order_reset(reset_port, (reset_port + 2) % 4, 1'b1);
+    end
+    trials = 0;
+    for (int i = 0; i < order_total; i++)
+      if (order_gap[i] >= order_boundary - 1 && order_gap[i] <= order_boundary + 1) trials++;
+    $display("bist_order: %0d trials, %0d of them in the sweep, %0d within one core cycle of the start, then 6 resets",
+             order_total, sweep_end, trials);
+  endtask
+
   // each test runs in a process of its own because Verilator inlines every task call,
   // and a single process holding all tests became one C++ function that took minutes to compile
   initial begin
@@ -2022,6 +2416,14 @@
     end
   end
 
+  initial begin
+    @(test_start);
+    if (test_name == "bist_order") begin
+      test_bist_order();
+      -> test_end;
+    end
+  end
+
   // run
   initial begin
     failures = 0;
@@ -2096,11 +2498,14 @@
     trigger_next = 0;
     register_event_total = 0;
     case_name = "none";
+    order_total = 0;
+    order_boundary = 0;
+    bist_enables = 0;
     shadow_reset();
     if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
     if (test_name != "workload" && test_name != "idle" && test_name != "partial" && test_name != "bins" &&
         test_name != "extremes" && test_name != "sweeps" && test_name != "resets" && test_name != "access" &&
-        test_name != "jtag_bist") begin
+        test_name != "jtag_bist" && test_name != "bist_order") begin
       $display("BENCH FAIL unknown test %s", test_name);
       $finish;
     end
@@ -2108,6 +2513,7 @@
     watchdog_cycles = 400000;
     if (test_name == "extremes") watchdog_cycles = 1500000;
     if (test_name == "jtag_bist") watchdog_cycles = 600000;
+    if (test_name == "bist_order") watchdog_cycles = 1000000;
 
     // power-on reset of all three domains
     #63.0;
