--- a/tb/aclr_engine_tb.sv
+++ b/tb/aclr_engine_tb.sv
@@ -67,6 +67,7 @@
   localparam int PAD_NONE = 0;
   localparam int PAD_ZERO = 1;
   localparam int PAD_RANDOM = 2;
+  localparam int PAD_CONSTANT = 3;
 
   localparam int ACCESS_ANY = 0;
   localparam int ACCESS_ACCEPT = 1;
@@ -227,6 +228,7 @@
   logic stream_on;
   logic stream_finished;
   int stream_pad;
+  logic [31:0] stream_constant;
   int stream_spacing;
   int stream_phase;
   int stream_index;
@@ -288,6 +290,35 @@
   int order_outcome [0:MAX_TRIALS-1];
   string order_seen [0:MAX_TRIALS-1];
 
+  // jtag_tck half period, shortened for fast captures
+  localparam real JTAG_HALF_NS = 25.0;
+  localparam real JTAG_FAST_HALF_NS = 0.06;
+  real jtag_half_ns = JTAG_HALF_NS;
+
+  // bist status captures
+  localparam int MAX_SNAPSHOTS = 1024;
+  logic [33:0] snapshot [0:MAX_SNAPSHOTS-1];
+  realtime snapshot_time [0:MAX_SNAPSHOTS-1];
+  int snapshot_total;
+
+  // abort in a drain
+  localparam int DRAIN_BEATS = 16;
+  localparam int ABORT_BEFORE = 24;
+  localparam int ABORT_AFTER = 6;
+  localparam int STALL_SPAN = 24;
+  localparam int STALL_CYCLES = 160;
+  localparam int DRAIN_TIMEOUT = 1500;
+  logic drain_log;
+  realtime trigger_time;
+  realtime beat_time [0:DRAIN_BEATS-1];
+  logic [63:0] beat_data [0:DRAIN_BEATS-1];
+  int beat_log_total;
+  int reference_offset [0:DRAIN_BEATS-1];
+  logic [63:0] reference_data [0:DRAIN_BEATS-1];
+  int abort_latency_low;
+  int abort_latency_high;
+  logic [DRAIN_BEATS:0] abort_counts_seen;
+
   // clocks
   initial begin
     clk = 1'b0;
@@ -307,7 +338,7 @@
     jtag_tck = 1'b0;
     #9.7;
     forever begin
-      #25.0 jtag_tck = ~jtag_tck;
+      #(jtag_half_ns) jtag_tck = ~jtag_tck;
       if (!jtag_tck && jtag_hold_ns > 0.0) begin
         #(jtag_hold_ns);
         jtag_hold_ns = 0.0;
@@ -555,6 +586,7 @@
         if (stream_index < sample_total) data = samples[stream_index];
         else if (stream_pad == PAD_ZERO) data = 32'h0;
         else if (stream_pad == PAD_RANDOM) data = $urandom;
+        else if (stream_pad == PAD_CONSTANT) data = stream_constant;
         else begin
           stream_on = 1'b0;
           stream_finished = 1'b1;
@@ -1873,6 +1905,114 @@
     if (beats_seen != expect_total) fail("beats after the directed drain");
   endtask
 
+  // bist status at a fast jtag_tck
+  // with a capture in every core cycle, the flags may change only between two
+  // captures that both show BUSY
+  task automatic jtag_speed(input logic fast);
+    jtag_half_ns = fast ? JTAG_FAST_HALF_NS : JTAG_HALF_NS;
+    if (fast) #(JTAG_HALF_NS + 1.0);
+  endtask
+
+  task automatic bist_record(input logic [33:0] captured);
+    if (snapshot_total < MAX_SNAPSHOTS) begin
+      snapshot[snapshot_total] = captured;
+      snapshot_time[snapshot_total] = $realtime;
+      snapshot_total++;
+    end
+  endtask
+
+  task automatic bist_snapshot();
+    logic [33:0] captured;
+    jtag_mbist(1'b0, captured);
+    bist_record(captured);
+  endtask
+
+  task automatic bist_flag_rule(input int first, input string what);
+    for (int i = first + 1; i < snapshot_total; i++) begin
+      if (snapshot[i][33] !== 1'b0) fail($sformatf("%s: REFUSED in capture %h", what, snapshot[i]));
+      if (snapshot_time[i] - snapshot_time[i-1] >= clock_period_ns)
+        fail($sformatf("%s: captures %0.2f ns apart, so not one in every core cycle", what, snapshot_time[i] - snapshot_time[i-1]));
+      if (snapshot[i][31:0] !== snapshot[i-1][31:0] && (snapshot[i-1][32] !== 1'b1 || snapshot[i][32] !== 1'b1))
+        fail($sformatf("%s: flags %h with BUSY %b, then %h with BUSY %b in the next capture", what,
+                       snapshot[i-1][31:0], snapshot[i-1][32], snapshot[i][31:0], snapshot[i][32]));
+    end
+  endtask
+
+  // a start, with the previous run's flags still set
+  task automatic bist_start_window(input string what, output realtime busy_time);
+    logic [33:0] captured;
+    int first;
+    int busy_index;
+    jtag_speed(1'b1);
+    first = snapshot_total;
+    jtag_mbist(1'b1, captured);
+    bist_record(captured);
+    busy_index = -1;
+    while ((busy_index < 0 || snapshot_total - busy_index < 16) && snapshot_total - first < 200) begin
+      bist_snapshot();
+      if (busy_index < 0 && snapshot[snapshot_total-1][32] === 1'b1) busy_index = snapshot_total - 1;
+    end
+    jtag_speed(1'b0);
+    busy_time = $realtime;
+    if (snapshot[first] !== {2'b00, 32'hFFFF_0000})
+      fail($sformatf("%s: MBIST register %h before the start, expected the previous run's flags", what, snapshot[first]));
+    if (busy_index < 0) begin
+      fail($sformatf("%s: BUSY not seen in %0d captures after the start", what, snapshot_total - first));
+    end else begin
+      busy_time = snapshot_time[busy_index];
+      if (snapshot[snapshot_total-1] !== {2'b01, 32'h0})
+        fail($sformatf("%s: MBIST register %h after the start, expected BUSY alone", what, snapshot[snapshot_total-1]));
+    end
+    bist_flag_rule(first, {what, ", start"});
+  endtask
+
+  // the end of a run, from a window that opens before BUSY clears
+  task automatic bist_end_window(input string what, input realtime open_time, output int busy_captures);
+    int first;
+    int clear_index;
+    if (open_time > $realtime) #(open_time - $realtime);
+    jtag_speed(1'b1);
+    first = snapshot_total;
+    clear_index = -1;
+    while ((clear_index < 0 || snapshot_total - clear_index < 8) && snapshot_total - first < 400) begin
+      bist_snapshot();
+      if (clear_index < 0 && snapshot[snapshot_total-1][32] === 1'b0) clear_index = snapshot_total - 1;
+      else if (clear_index >= 0 && snapshot[snapshot_total-1][32] !== 1'b0)
+        fail($sformatf("%s: BUSY set again after it had cleared", what));
+    end
+    jtag_speed(1'b0);
+    busy_captures = clear_index - first;
+    if (clear_index == first) begin
+      fail($sformatf("%s: BUSY already clear when the fast captures began", what));
+    end else if (clear_index < 0) begin
+      fail($sformatf("%s: BUSY still set after %0d fast captures", what, snapshot_total - first));
+    end else begin
+      if (snapshot[clear_index] !== {2'b00, 32'hFFFF_0000})
+        fail($sformatf("%s: MBIST register %h once BUSY cleared, expected every done flag alone", what, snapshot[clear_index]));
+      if ((snapshot[clear_index-1][31:16] & snapshot[clear_index][31:16]) !== snapshot[clear_index][31:16])
+        fail($sformatf("%s: done flags %h in the last capture with BUSY, %h once it cleared", what,
+                       snapshot[clear_index-1][31:16], snapshot[clear_index][31:16]));
+    end
+    bist_flag_rule(first, {what, ", end"});
+  endtask
+
+  // the first run's length ends at a STATUS read, late by that read, so the
+  // second run's window opens well ahead of its end
+  task automatic bist_busy_edges();
+    realtime busy_time;
+    realtime run_length;
+    int busy_captures;
+    snapshot_total = 0;
+    bist_start_window("first run at a fast jtag_tck", busy_time);
+    wait_register(REG_STATUS, STATUS_BIST_BUSY, 32'h0, "first run at a fast jtag_tck");
+    run_length = $realtime - busy_time;
+    bist_start_window("second run at a fast jtag_tck", busy_time);
+    bist_end_window("second run at a fast jtag_tck", busy_time + run_length - 64.0 * clock_period_ns, busy_captures);
+    wait_register(REG_STATUS, STATUS_BIST_BUSY, 32'h0, "second run at a fast jtag_tck");
+    $display("jtag_bist: %0d captures at a %0.2f ns jtag_tck around two BIST starts and one end, %0d of them with BUSY before it cleared",
+             snapshot_total, 2.0 * JTAG_FAST_HALF_NS, busy_captures);
+  endtask
+
   task automatic test_jtag_bist();
     logic [63:0] data_out;
     logic [3:0] captured_ir;
@@ -1956,6 +2096,12 @@
       jtag_mbist_check({2'b00, 32'hFFFF_0000}, "repeated BIST");
     end
 
+    // flags and BUSY never change on one edge
+    sram_check_stop("after a memory BIST");
+    bist_busy_edges();
+    sram_check_start();
+    register_check(REG_BIST_RESULT, 32'hFFFF_0000);
+
     // refused start keeps the flags
     register_write(REG_CTX_ENABLE, 32'h01);
     jtag_mbist(1'b1, captured);
@@ -2342,6 +2488,383 @@
              order_total, sweep_end, trials);
   endtask
 
+  // register read met by a core reset
+  // rst_n alone falls a set time after the reg_clk edge that takes the request,
+  // and the read must return the value held before the reset, or the reset
+  // value once the core has left reset
+  task automatic read_reset_trial(input logic [11:0] address, input logic [31:0] written, input logic [31:0] initial_value,
+                                  input real delay, input real hold, inout int early, inout int during, inout int late);
+    realtime request_edge;
+    realtime fall_time;
+    realtime release_time;
+    realtime ack_time;
+    logic [31:0] data;
+    logic error;
+    logic acknowledged;
+    int cycles;
+    string what;
+
+    what = $sformatf("read of %h with rst_n low %0.1f ns after the reg_clk edge that took it, for %0.1f ns", address, delay, hold);
+    register_lock();
+    @(posedge reg_clk);
+    #5.0;
+    request_edge = $realtime + 15.0;
+    register_wire_busy = 1'b1;
+    reg_we = 1'b0;
+    reg_addr = address;
+    reg_wdata = 32'h0;
+    reg_req = 1'b1;
+    fork
+      begin
+        #(request_edge + delay - $realtime);
+        rst_n = 1'b0;
+        shadow_reset();
+        fall_time = $realtime;
+        #(hold);
+        rst_n = 1'b1;
+        release_time = $realtime;
+      end
+      begin
+        cycles = 0;
+        acknowledged = 1'b0;
+        while (!acknowledged && cycles < REGISTER_TIMEOUT) begin
+          @(posedge reg_clk);
+          #1.0;
+          acknowledged = reg_ack === 1'b1;
+          cycles++;
+        end
+        ack_time = $realtime - 1.0;
+        data = reg_rdata;
+        error = reg_err;
+        reg_req = 1'b0;
+        cycles = 0;
+        while (reg_ack !== 1'b0 && cycles < REGISTER_TIMEOUT) begin
+          @(posedge reg_clk);
+          #1.0;
+          cycles++;
+        end
+      end
+    join
+    register_wire_busy = 1'b0;
+    register_busy = 1'b0;
+    repeat (4) @(posedge clk);
+
+    if (!acknowledged) begin
+      fail($sformatf("%s: no acknowledge", what));
+    end else begin
+      if (ack_time < fall_time) early++;
+      else if (ack_time < release_time) during++;
+      else late++;
+      if (error !== 1'b0 || !(data === written || (data === initial_value && ack_time > release_time)))
+        fail($sformatf("%s: reg_ack %0.1f ns after the request edge with %h, reg_err %b, expected %h%s", what,
+                       ack_time - request_edge, data, error, written,
+                       initial_value !== written ? $sformatf(", or %h after the reset", initial_value) : ""));
+    end
+  endtask
+
+  task automatic test_read_reset();
+    int early;
+    int during;
+    int late;
+    int trials;
+    clear_case("read_reset");
+    early = 0;
+    during = 0;
+    late = 0;
+    trials = 0;
+    for (int step = 0; step <= 100; step++) begin
+      read_reset_trial(REG_ENGINE_ID, ENGINE_ID, ENGINE_ID, real'(step), 30.0 + real'((step * 53) % 271), early, during, late);
+      trials++;
+    end
+
+    // a register whose reset value differs from the value it holds
+    for (int step = 0; step <= 100; step++) begin
+      register_write(REG_BIN_LENGTH, 32'h777);
+      read_reset_trial(REG_BIN_LENGTH, 32'h777, 32'd16, real'(step) + 0.5, 30.0 + real'((step * 89) % 271), early, during, late);
+      trials++;
+    end
+    if (early == 0 || late == 0)
+      fail($sformatf("the sweep did not pass the acknowledge: %0d reads before the reset, %0d after it", early, late));
+    $display("read_reset: %0d reads, acknowledged %0d before rst_n fell, %0d while it was low, %0d after its release",
+             trials, early, during, late);
+    register_check(REG_ENGINE_ID, ENGINE_ID);
+    register_check(REG_BIN_LENGTH, 32'd16);
+  endtask
+
+  // abort in a drain
+  // one tap per slice, a dc input and FREQ1 at a quarter of the sample rate
+  // give each context a constant power of its own, so the words of a
+  // reference drain tell the contexts apart
+  always @(posedge clk) begin
+    if (drain_log && trigger === 1'b1) trigger_time = $realtime;
+    if (drain_log && rst_n === 1'b1 && m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1 && beat_log_total < DRAIN_BEATS) begin
+      beat_time[beat_log_total] = $realtime;
+      beat_data[beat_log_total] = m_axis_tdata;
+      beat_log_total++;
+    end
+  end
+
+  // trigger on a frame start, and the ABORT's request on the reg_clk edge
+  // whose next core edge comes the given cycles after the trigger
+  task automatic drain_plan(input int cycles, input logic abort, output realtime trigger_edge, output realtime request_edge);
+    realtime now;
+    realtime last_edge;
+    realtime reg_edge;
+    realtime target;
+    realtime candidate;
+    int phase;
+    int index;
+    int sample;
+    logic found;
+
+    @(negedge clk);
+    #0.5;
+    now = $realtime;
+    last_edge = clk_edge_time;
+    reg_edge = reg_edge_time;
+    while (reg_edge + 20.0 <= now) reg_edge += 20.0;
+    phase = stream_phase;
+    index = stream_index;
+    sample = ((index + 23) / 16) * 16;
+    request_edge = 0.0;
+    found = 1'b0;
+    for (int frame = 0; frame < 64 && !found; frame++) begin
+      trigger_edge = last_edge + clock_period_ns * real'(2 + (4 - phase) % 4 + 4 * (sample - index));
+      if (!abort) begin
+        found = 1'b1;
+      end else begin
+        target = trigger_edge + clock_period_ns * real'(cycles);
+        candidate = reg_edge + 20.0 * $ceil((target - clock_period_ns + 0.5 - reg_edge) / 20.0);
+        if (candidate < target - 0.5 && candidate - 30.0 > now + 1.0) begin
+          found = 1'b1;
+          request_edge = candidate;
+        end
+      end
+      if (!found) sample += 16;
+    end
+    if (!found) fail($sformatf("no reg_clk edge lies %0d core edges after a trigger", cycles));
+    trigger_time = 0.0;
+    trigger_k[0] = sample;
+    trigger_next = 0;
+    trigger_total = 1;
+  endtask
+
+  task automatic drain_expect();
+    monitor_restart();
+    for (int b = 0; b < DRAIN_BEATS; b++) begin
+      expect_tid[b] = 3'(b / 2);
+      expect_tlast[b] = b % 2 == 1;
+      expect_data[b] = reference_data[b];
+    end
+    expect_total = DRAIN_BEATS;
+    beat_log_total = 0;
+  endtask
+
+  task automatic drain_trigger_check(input realtime planned, input string what);
+    if (trigger_time < planned - 0.002 || trigger_time > planned + 0.002)
+      fail($sformatf("%s: trigger seen at %0t, planned at %0.3f ns", what, trigger_time, planned));
+  endtask
+
+  // a whole measurement, the reference or the one after an ABORT
+  task automatic drain_measurement(input string what, input logic reference);
+    realtime planned;
+    realtime unused;
+    logic [31:0] status;
+    int waited;
+    int offset;
+
+    drain_expect();
+    data_unknown = reference;
+    register_write(REG_STATUS, STATUS_STICKY);
+    register_write(REG_CONTROL, 32'h1);
+    drain_plan(0, 1'b0, planned, unused);
+    waited = 0;
+    while (beat_log_total < DRAIN_BEATS && waited < DRAIN_TIMEOUT) begin
+      @(posedge clk);
+      waited++;
+    end
+    @(negedge clk);
+    data_unknown = 1'b0;
+    if (beat_log_total < DRAIN_BEATS) begin
+      register_read(REG_STATUS, status);
+      fail($sformatf("%s: %0d of %0d beats in %0d cycles, STATUS %h", what, beat_log_total, DRAIN_BEATS, waited, status));
+      return;
+    end
+    drain_trigger_check(planned, what);
+    for (int b = 0; b < DRAIN_BEATS; b++) begin
+      offset = int'((beat_time[b] - trigger_time) / clock_period_ns);
+      if (reference) begin
+        reference_offset[b] = offset;
+        reference_data[b] = beat_data[b];
+      end else if (offset != reference_offset[b]) begin
+        fail($sformatf("%s: beat %0d accepted %0d core edges after the trigger, %0d in the reference drain", what, b,
+                       offset, reference_offset[b]));
+      end
+    end
+    wait_state(STATE_IDLE, what);
+    status_check(STATE_IDLE, STATUS_DONE | STATUS_SAMPLE_ERROR, STATUS_DONE);
+  endtask
+
+  // sink ready, or stalled from the given beat on
+  task automatic drain_abort_trial(input int cycles, input int stall_beat, output int delivered);
+    realtime planned;
+    realtime request_edge;
+    realtime raised;
+    int held;
+    logic offered;
+    string what;
+
+    what = $sformatf("ABORT %0d core edges after the trigger", cycles);
+    if (stall_beat >= 0) begin
+      what = $sformatf("%s, sink stalled after beat %0d", what, stall_beat);
+      stall_after_beat = stall_beat + 1;
+      stall_cycles = STALL_CYCLES;
+    end
+    drain_expect();
+    register_lock();
+    register_submit(ACCESS_ACCEPT, 1'b1, REG_STATUS, STATUS_STICKY, 32'h0);
+    register_submit(ACCESS_ACCEPT, 1'b1, REG_CONTROL, 32'h1, 32'h0);
+    drain_plan(cycles, 1'b1, planned, request_edge);
+    fork
+      begin
+        #(request_edge - 30.0 - $realtime);
+        register_submit(ACCESS_ACCEPT, 1'b1, REG_CONTROL, 32'h2, 32'h0);
+      end
+      begin
+        @(posedge reg_req);
+        raised = $realtime;
+      end
+    join
+    register_busy = 1'b0;
+    drain_trigger_check(planned, what);
+    if (raised < request_edge - 20.002 || raised > request_edge - 19.998)
+      fail($sformatf("%s: reg_req raised at %0t, planned at %0.3f ns", what, raised, request_edge - 20.0));
+
+    // a stalled beat is accepted once the sink is ready, and nothing after it
+    if (stall_beat >= 0) begin
+      if (!stall_active) begin
+        fail($sformatf("%s: the sink was not stalled when the ABORT was acknowledged", what));
+      end else begin
+        do @(negedge clk); while (stall_active);
+        offered = m_axis_tvalid === 1'b1;
+        held = beats_seen;
+        repeat (48) @(posedge clk);
+        if (beats_seen != held + int'(offered))
+          fail($sformatf("%s: %0d beats after the stall, with %0d offered when it ended", what, beats_seen - held, offered));
+      end
+    end else begin
+      repeat (48) @(posedge clk);
+    end
+    wait_state(STATE_IDLE, what);
+    if (m_axis_tvalid !== 1'b0) fail($sformatf("%s: m_axis_tvalid high once idle", what));
+    delivered = beats_seen;
+    expect_total = beats_seen;
+    stall_after_beat = 0;
+    stall_cycles = 0;
+  endtask
+
+  // every context running and settled, then idle again
+  task automatic drain_setup();
+    for (int s = 0; s < 4; s++) begin
+      for (int j = 0; j < 32; j++) register_write(coefficient_address(s, j), j == 0 ? 32'(4096 + 3072 * s) : 32'h0);
+      register_write(slice_register(s, SLICE_FREQ0), 32'h0);
+      register_write(slice_register(s, SLICE_FREQ1), 32'h4000_0000);
+      register_write(slice_register(s, SLICE_COEF_SET), 32'h0);
+    end
+    register_write(REG_GATE_DELAY, 32'd0);
+    register_write(REG_BIN_LENGTH, 32'd16);
+    register_write(REG_BIN_COUNT, 32'd2);
+    register_write(REG_SWEEP_COUNT, 32'd1);
+    register_write(REG_CTX_ENABLE, 32'hFF);
+    register_write(REG_CONTROL, 32'h1);
+    register_check(REG_CTX_RUN, 32'hFF);
+    wait_register(REG_CTX_SETTLED, 32'hFF, 32'hFF, "settling of every context");
+    register_write(REG_CONTROL, 32'h2);
+    wait_state(STATE_IDLE, "abort while armed");
+  endtask
+
+  // the sample index restarts with the core, so the timing is taken again
+  task automatic drain_reference(input string what);
+    drain_measurement(what, 1'b1);
+    for (int b = 0; b < DRAIN_BEATS; b++) begin
+      if (reference_data[b][63:48] != 16'd1 || reference_data[b][47:0] == 48'h0)
+        fail($sformatf("%s: beat %0d holds %h, expected one sample of some power", what, b, reference_data[b]));
+      for (int other = 0; other < b; other += 2)
+        if (b / 2 != other / 2 && reference_data[b] === reference_data[other])
+          fail($sformatf("%s: contexts %0d and %0d give the same word %h", what, other / 2, b / 2, reference_data[b]));
+    end
+  endtask
+
+  // a failed trial can leave the collector hung, which only rst_n clears
+  task automatic drain_recover();
+    core_reset(12);
+    drain_setup();
+    drain_reference("reference drain after a core reset");
+  endtask
+
+  task automatic test_drain_abort();
+    int first;
+    int last;
+    int delivered;
+    int trials;
+    int stall_trials;
+    int failures_before;
+
+    clear_case("drain_abort");
+    monitor_restart();
+    stream_constant = {16'(-3000), 16'(8000)};
+    stream_start(PAD_CONSTANT);
+    events_enabled = 1'b1;
+    drain_setup();
+    drain_log = 1'b1;
+    drain_reference("reference drain");
+    if (failures > 0) return;
+
+    // sink ready, from before the drain to after its end
+    abort_latency_low = -1000;
+    abort_latency_high = 1000;
+    abort_counts_seen = '0;
+    first = reference_offset[0] - ABORT_BEFORE;
+    last = reference_offset[DRAIN_BEATS-1] + ABORT_AFTER;
+    trials = 0;
+    for (int cycles = first; cycles <= last; cycles++) begin
+      failures_before = failures;
+      drain_abort_trial(cycles, -1, delivered);
+      trials++;
+      if (failures == failures_before) begin
+        abort_counts_seen[delivered] = 1'b1;
+        if (delivered > 0 && reference_offset[delivered-1] - cycles + 1 > abort_latency_low)
+          abort_latency_low = reference_offset[delivered-1] - cycles + 1;
+        if (delivered < DRAIN_BEATS && reference_offset[delivered] - cycles < abort_latency_high)
+          abort_latency_high = reference_offset[delivered] - cycles;
+        if (abort_latency_low > abort_latency_high)
+          fail($sformatf("ABORT %0d core edges after the trigger: %0d beats, which no single delay from the ABORT's request fits",
+                         cycles, delivered));
+      end
+      drain_measurement($sformatf("measurement after an ABORT %0d core edges after the trigger", cycles), 1'b0);
+      if (failures != failures_before) drain_recover();
+    end
+    if (abort_counts_seen != '1) fail($sformatf("the ABORTs left only these beat counts: %b", abort_counts_seen));
+    if (abort_latency_low > abort_latency_high) return;
+
+    // sink stalled, ABORT from the cycle that accepts the stalling beat on
+    stall_trials = 0;
+    for (int stall_beat = 3; stall_beat <= 4; stall_beat++) begin
+      for (int step = 0; step < STALL_SPAN; step++) begin
+        failures_before = failures;
+        drain_abort_trial(reference_offset[stall_beat] - abort_latency_low + 1 + step, stall_beat, delivered);
+        stall_trials++;
+        drain_measurement($sformatf("measurement after an ABORT in a stall after beat %0d", stall_beat), 1'b0);
+        if (failures != failures_before) drain_recover();
+      end
+    end
+    $display("drain_abort: %0d ABORTs from %0d to %0d core edges after the trigger with the sink ready, beats %0d to %0d core edges after it, %0d ABORTs in stalls",
+             trials, first, last, reference_offset[0], reference_offset[DRAIN_BEATS-1], stall_trials);
+    $display("drain_abort: the ABORT cuts every beat accepted %0d or more core edges after the first core edge that follows its request edge",
+             abort_latency_low);
+    stream_stop();
+  endtask
+
   // each test runs in a process of its own because Verilator inlines every task call,
   // and a single process holding all tests became one C++ function that took minutes to compile
   initial begin
@@ -2424,6 +2947,22 @@
     end
   end
 
+  initial begin
+    @(test_start);
+    if (test_name == "drain_abort") begin
+      test_drain_abort();
+      -> test_end;
+    end
+  end
+
+  initial begin
+    @(test_start);
+    if (test_name == "read_reset") begin
+      test_read_reset();
+      -> test_end;
+    end
+  end
+
   // run
   initial begin
     failures = 0;
@@ -2501,11 +3040,16 @@
     order_total = 0;
     order_boundary = 0;
     bist_enables = 0;
+    snapshot_total = 0;
+    drain_log = 1'b0;
+    trigger_time = 0.0;
+    beat_log_total = 0;
+    stream_constant = 32'h0;
     shadow_reset();
     if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
     if (test_name != "workload" && test_name != "idle" && test_name != "partial" && test_name != "bins" &&
         test_name != "extremes" && test_name != "sweeps" && test_name != "resets" && test_name != "access" &&
-        test_name != "jtag_bist" && test_name != "bist_order") begin
+        test_name != "jtag_bist" && test_name != "bist_order" && test_name != "drain_abort" && test_name != "read_reset") begin
       $display("BENCH FAIL unknown test %s", test_name);
       $finish;
     end
@@ -2514,6 +3058,7 @@
     if (test_name == "extremes") watchdog_cycles = 1500000;
     if (test_name == "jtag_bist") watchdog_cycles = 600000;
     if (test_name == "bist_order") watchdog_cycles = 1000000;
+    if (test_name == "drain_abort") watchdog_cycles = 1000000;
 
     // power-on reset of all three domains
     #63.0;
