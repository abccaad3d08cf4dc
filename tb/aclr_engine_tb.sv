`timescale 1ns/1ps

// shared with the macro models in tb/sram_models.sv
package sram_enables;
  bit clock = 1'b0;
  bit checking = 1'b0;
  int ports = 0;
  longint enabled_cycles = 0;
  int unexpected_cycles = 0;
  string first_unexpected = "";
endpackage

package slice_clocks;
  int monitors [0:3] = '{0, 0, 0, 0};
  longint edges [0:3] = '{0, 0, 0, 0};
  longint access_edge [0:3] = '{0, 0, 0, 0};
endpackage

module aclr_engine_tb;

  localparam logic [11:0] REG_ENGINE_ID = 12'h800;
  localparam logic [11:0] REG_CONTROL = 12'h801;
  localparam logic [11:0] REG_STATUS = 12'h802;
  localparam logic [11:0] REG_CTX_ENABLE = 12'h803;
  localparam logic [11:0] REG_CTX_RUN = 12'h804;
  localparam logic [11:0] REG_CTX_SETTLED = 12'h805;
  localparam logic [11:0] REG_GATE_DELAY = 12'h806;
  localparam logic [11:0] REG_BIN_LENGTH = 12'h807;
  localparam logic [11:0] REG_BIN_COUNT = 12'h808;
  localparam logic [11:0] REG_SWEEP_COUNT = 12'h809;
  localparam logic [11:0] REG_SWEEPS_DONE = 12'h80A;
  localparam logic [11:0] REG_BIST_RESULT = 12'h80B;

  localparam logic [7:0] SLICE_FREQ0 = 8'h00;
  localparam logic [7:0] SLICE_FREQ1 = 8'h01;
  localparam logic [7:0] SLICE_COEF_SET = 8'h02;
  localparam logic [7:0] SLICE_STATUS = 8'h03;

  localparam logic [31:0] ENGINE_ID = 32'h41434C52;
  localparam logic [31:0] IDCODE = 32'h1AC1E0B3;

  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_MBIST = 4'b1000;
  localparam logic [3:0] IR_BYPASS = 4'b1111;
  localparam logic [3:0] IR_CAPTURE = 4'b0101;

  localparam logic [31:0] STATUS_DONE = 32'h10;
  localparam logic [31:0] STATUS_TRIG_IGNORED = 32'h20;
  localparam logic [31:0] STATUS_SAMPLE_ERROR = 32'h40;
  localparam logic [31:0] STATUS_BIST_BUSY = 32'h100;
  localparam logic [31:0] STATUS_STICKY = 32'h70;

  localparam int STATE_IDLE = 0;
  localparam int STATE_ARMED = 1;
  localparam int STATE_SWEEP = 2;
  localparam int STATE_DRAIN = 3;

  localparam int MAX_SETUP = 4096;
  localparam int MAX_SAMPLES = 131072;
  localparam int MAX_EVENTS = 1024;
  localparam int MAX_BEATS = 8192;
  localparam int MAX_MEASUREMENTS = 16;

  localparam int REGISTER_TIMEOUT = 4000;
  localparam int POLL_LIMIT = 20000;

  localparam int PAD_NONE = 0;
  localparam int PAD_ZERO = 1;
  localparam int PAD_RANDOM = 2;

  localparam int ACCESS_ANY = 0;
  localparam int ACCESS_ACCEPT = 1;
  localparam int ACCESS_REFUSE = 2;
  localparam int ACCESS_VALUE = 3;

  localparam int JTAG_MOVE = 0;
  localparam int JTAG_SHIFT = 1;
  localparam int JTAG_IR = 2;
  localparam int JTAG_DR = 3;

  // ports watched by the macro models
  localparam int SRAM_PORTS = 4 * 2 * (1 + 2 + 2 + 1);

  logic clk;
  logic rst_n;
  logic [31:0] s_axis_tdata;
  logic s_axis_tvalid;
  logic trigger;
  logic [63:0] m_axis_tdata;
  logic m_axis_tvalid;
  logic m_axis_tlast;
  logic [2:0] m_axis_tid;
  logic m_axis_tready;
  logic reg_clk;
  logic reg_rst_n;
  logic reg_req;
  logic reg_we;
  logic [11:0] reg_addr;
  logic [31:0] reg_wdata;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic reg_err;
  logic jtag_tck;
  logic jtag_trst_n;
  logic jtag_tms;
  logic jtag_tdi;
  logic jtag_tdo;
  logic scan_en;
  logic test_mode;
  logic [19:0] scan_in;
  logic [19:0] scan_out;

  aclr_engine dut (
    .clk(clk),
    .rst_n(rst_n),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tvalid(s_axis_tvalid),
    .trigger(trigger),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tid(m_axis_tid),
    .m_axis_tready(m_axis_tready),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .reg_err(reg_err),
    .jtag_tck(jtag_tck),
    .jtag_trst_n(jtag_trst_n),
    .jtag_tms(jtag_tms),
    .jtag_tdi(jtag_tdi),
    .jtag_tdo(jtag_tdo),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  string test_name;
  event test_start;
  event test_end;
  real clock_period_ns;
  int failures;
  longint cycle_count;
  longint watchdog_cycles;

  // case contents
  logic [31:0] info_words [0:15];
  logic [43:0] setup_words [0:MAX_SETUP-1];
  logic [31:0] samples [0:MAX_SAMPLES-1];
  logic [63:0] event_words [0:2*MAX_EVENTS-1];
  logic [79:0] expect_words [0:MAX_BEATS-1];

  string case_name;
  int setup_total;
  int sample_total;
  int event_total;
  int measurement_total;
  int case_bin_length;
  int case_bin_count;
  int case_sweep_count;
  logic [7:0] case_enable;

  int trigger_k [0:MAX_EVENTS-1];
  int trigger_total;
  int trigger_next;
  int register_event_k [0:MAX_EVENTS-1];
  logic [11:0] register_event_address [0:MAX_EVENTS-1];
  logic [31:0] register_event_data [0:MAX_EVENTS-1];
  int register_event_total;
  logic register_events_done;
  logic events_enabled;

  // expected beats
  logic [2:0] expect_tid [0:MAX_BEATS-1];
  logic expect_tlast [0:MAX_BEATS-1];
  logic [63:0] expect_data [0:MAX_BEATS-1];
  int expect_total;

  // measurements seen by the register port
  logic [7:0] shadow_enable;
  int shadow_bin_length;
  int shadow_bin_count;
  int shadow_sweep_count;
  int measurement_count;
  logic [7:0] measurement_enable [0:MAX_MEASUREMENTS-1];
  int measurement_bin_length [0:MAX_MEASUREMENTS-1];
  int measurement_bin_count [0:MAX_MEASUREMENTS-1];
  int measurement_sweep_count [0:MAX_MEASUREMENTS-1];
  int measurement_first_beat [0:MAX_MEASUREMENTS-1];
  int measurement_beats [0:MAX_MEASUREMENTS-1];

  // monitor state
  logic monitor_enable;
  int beats_seen;
  longint count_sum;
  logic check_bin_counts;
  logic check_identical_contexts;
  logic check_matching_slices;
  logic data_unknown;
  int nonzero_sums;
  logic check_saturation;
  int saturated_sums;
  int unsaturated_sums;
  logic [63:0] first_context_data [0:127];
  logic [63:0] local_context_data [0:1][0:127];
  logic held_valid;
  logic [63:0] held_data;
  logic [2:0] held_tid;
  logic held_tlast;
  int reset_edges;
  longint release_edges [0:3];

  // ready control
  int ready_low_percent;
  int stall_after_beat;
  int stall_cycles;
  int stall_remaining;
  logic stall_active;

  // sample streamer
  logic stream_on;
  logic stream_finished;
  int stream_pad;
  int stream_spacing;
  int stream_phase;
  int stream_index;
  int presented_index;
  logic trigger_pending;

  // register port
  logic register_busy;
  realtime last_ack_time;
  int command_kind;
  logic command_write;
  logic [11:0] command_address;
  logic [31:0] command_data;
  logic [31:0] command_expected;
  logic command_pending;
  logic [31:0] response_data;
  logic response_error;

  // jtag
  int jtag_kind;
  int jtag_bits;
  logic [63:0] jtag_tms_bits;
  logic [63:0] jtag_data_in;
  logic [63:0] jtag_data_out;
  logic jtag_pending;
  int jtag_pause_bit;
  logic jtag_shifting;
  logic jtag_was_shifting;

  // tap reset release window
  localparam int RELEASE_CLOSED = 0;
  localparam int RELEASE_OPEN = 1;
  localparam int RELEASE_RISEN = 2;
  int release_window = RELEASE_CLOSED;
  int tap_releases = 0;
  int tap_moving_releases = 0;
  int tap_early_falls = 0;
  int tap_release_checks = 0;
  logic register_wire_busy;
  logic idle_checks;

  // clocks
  initial begin
    clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", clock_period_ns)) clock_period_ns = 7.14;
    #1.1;
    forever #(clock_period_ns / 2.0) clk = ~clk;
  end

  initial begin
    reg_clk = 1'b0;
    #4.3;
    forever #10.0 reg_clk = ~reg_clk;
  end

  initial begin
    jtag_tck = 1'b0;
    #9.7;
    forever #25.0 jtag_tck = ~jtag_tck;
  end

  always @(clk) sram_enables::clock = clk;

  // watchdog
  initial begin
    cycle_count = 0;
    forever begin
      @(posedge clk);
      cycle_count++;
      if (watchdog_cycles > 0 && cycle_count > watchdog_cycles) begin
        $display("BENCH FAIL watchdog expired after %0d cycles in test %s", cycle_count, test_name);
        $finish;
      end
    end
  end

  task automatic fail(input string reason);
    failures++;
    $display("BENCH FAIL %s (at %0t, case %s)", reason, $time, case_name);
    if (failures >= 20) begin
      $display("BENCH FAIL too many failures, stopping");
      $finish;
    end
  endtask

  // sram enables
  task automatic sram_check_start();
    sram_enables::unexpected_cycles = 0;
    sram_enables::first_unexpected = "";
    sram_enables::checking = 1'b1;
  endtask

  task automatic sram_check_stop(input string what);
    sram_enables::checking = 1'b0;
    if (sram_enables::unexpected_cycles > 0)
      fail($sformatf("SRAM enable or BIST_EN high without an access %s: %0d port cycles, first %s", what,
                     sram_enables::unexpected_cycles, sram_enables::first_unexpected));
  endtask

  function automatic int nth_context(input logic [7:0] enable, input int position);
    int seen;
    seen = 0;
    for (int c = 0; c < 8; c++) begin
      if (enable[c]) begin
        if (seen == position) return c;
        seen++;
      end
    end
    return -1;
  endfunction

  function automatic int first_local_context(input logic [7:0] enable, input int local_context);
    for (int c = local_context; c < 8; c += 2) begin
      if (enable[c]) return c;
    end
    return -1;
  endfunction

  function automatic logic [11:0] slice_register(input int slice, input logic [7:0] offset);
    return 12'h100 + 12'(slice * 12'h200) + {4'h0, offset};
  endfunction

  function automatic logic [11:0] coefficient_address(input int slice, input int word);
    return 12'(slice * 12'h200) + 12'(word);
  endfunction

  // register port driver
  always @(posedge reg_clk) begin
    int cycles;
    if (command_pending) begin
      register_wire_busy = 1'b1;
      reg_we <= command_write;
      reg_addr <= command_address;
      reg_wdata <= command_data;
      reg_req <= 1'b1;
      cycles = 0;
      response_data = 32'h0;
      response_error = 1'b1;
      do begin
        @(posedge reg_clk);
        cycles++;
      end while (reg_ack !== 1'b1 && cycles < REGISTER_TIMEOUT);
      if (reg_ack !== 1'b1) begin
        fail($sformatf("register %s of %h got no acknowledge", command_write ? "write" : "read", command_address));
      end else begin
        response_data = reg_rdata;
        response_error = reg_err;
        last_ack_time = $realtime;
      end
      reg_req <= 1'b0;
      cycles = 0;
      do begin
        @(posedge reg_clk);
        cycles++;
      end while (reg_ack !== 1'b0 && cycles < REGISTER_TIMEOUT);
      if (reg_ack !== 1'b0) fail($sformatf("reg_ack stuck high after access to %h", command_address));
      if (command_write && response_error === 1'b0) note_write(command_address, command_data);
      case (command_kind)
        ACCESS_ACCEPT:
          if (response_error !== 1'b0) fail($sformatf("%s of %h at %h refused", command_write ? "write" : "read", command_data, command_address));
        ACCESS_REFUSE: begin
          if (response_error !== 1'b1) fail($sformatf("%s of %h at %h accepted, should be refused", command_write ? "write" : "read", command_data, command_address));
          if (!command_write && response_data !== 32'h0) fail($sformatf("refused read of %h returned %h, not zero", command_address, response_data));
        end
        ACCESS_VALUE: begin
          if (response_error !== 1'b0) fail($sformatf("read of %h refused", command_address));
          else if (response_data !== command_expected)
            fail($sformatf("register %h reads %h, expected %h", command_address, response_data, command_expected));
        end
        default: ;
      endcase
      register_wire_busy = 1'b0;
      command_pending = 1'b0;
    end
  end

  always @(posedge reg_clk) begin
    if (idle_checks && !register_wire_busy && reg_ack !== 1'b0) fail("reg_ack high with no request");
  end

  task automatic register_lock();
    while (register_busy) @(posedge reg_clk);
    register_busy = 1'b1;
  endtask

  // the caller holds the lock
  task automatic register_submit(input int kind, input logic write, input logic [11:0] address,
                                 input logic [31:0] data, input logic [31:0] expected);
    command_kind = kind;
    command_write = write;
    command_address = address;
    command_data = data;
    command_expected = expected;
    command_pending = 1'b1;
    while (command_pending) @(posedge reg_clk);
  endtask

  task automatic register_command(input int kind, input logic write, input logic [11:0] address,
                                  input logic [31:0] data, input logic [31:0] expected);
    register_lock();
    register_submit(kind, write, address, data, expected);
    register_busy = 1'b0;
  endtask

  task automatic register_write(input logic [11:0] address, input logic [31:0] data);
    register_command(ACCESS_ACCEPT, 1'b1, address, data, 32'h0);
  endtask

  task automatic register_write_refused(input logic [11:0] address, input logic [31:0] data);
    register_command(ACCESS_REFUSE, 1'b1, address, data, 32'h0);
  endtask

  task automatic register_read(input logic [11:0] address, output logic [31:0] data);
    register_command(ACCESS_ACCEPT, 1'b0, address, 32'h0, 32'h0);
    data = response_data;
  endtask

  task automatic register_check(input logic [11:0] address, input logic [31:0] expected);
    register_command(ACCESS_VALUE, 1'b0, address, 32'h0, expected);
  endtask

  task automatic register_read_refused(input logic [11:0] address);
    register_command(ACCESS_REFUSE, 1'b0, address, 32'h0, 32'h0);
  endtask

  task automatic status_check(input int state, input logic [31:0] sticky_mask, input logic [31:0] sticky_expected);
    logic [31:0] status;
    register_read(REG_STATUS, status);
    if (state >= 0 && status[1:0] !== 2'(state)) fail($sformatf("STATE is %0d, expected %0d", status[1:0], state));
    if ((status & sticky_mask) !== (sticky_expected & sticky_mask))
      fail($sformatf("STATUS is %h, expected %h under mask %h", status, sticky_expected, sticky_mask));
  endtask

  task automatic wait_state(input int state, input string what);
    logic [31:0] status;
    int polls;
    polls = 0;
    do begin
      register_read(REG_STATUS, status);
      polls++;
    end while (status[1:0] !== 2'(state) && polls < POLL_LIMIT);
    if (status[1:0] !== 2'(state)) fail($sformatf("%s: STATE stays %0d", what, status[1:0]));
  endtask

  task automatic wait_register(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] expected, input string what);
    logic [31:0] data;
    int polls;
    polls = 0;
    do begin
      register_read(address, data);
      polls++;
    end while ((data & mask) !== expected && polls < POLL_LIMIT);
    if ((data & mask) !== expected) fail($sformatf("%s: register %h reads %h", what, address, data));
  endtask

  // shadow of accepted writes
  task automatic shadow_reset();
    shadow_enable = 8'h0;
    shadow_bin_length = 16;
    shadow_bin_count = 128;
    shadow_sweep_count = 1;
  endtask

  task automatic note_write(input logic [11:0] address, input logic [31:0] data);
    int measurement;
    case (address)
      REG_CTX_ENABLE: shadow_enable = data[7:0];
      REG_BIN_LENGTH: shadow_bin_length = data;
      REG_BIN_COUNT: shadow_bin_count = data;
      REG_SWEEP_COUNT: shadow_sweep_count = data;
      REG_CONTROL: begin
        if (data[0] && measurement_count < MAX_MEASUREMENTS) begin
          measurement = measurement_count;
          measurement_enable[measurement] = shadow_enable;
          measurement_bin_length[measurement] = shadow_bin_length;
          measurement_bin_count[measurement] = shadow_bin_count;
          measurement_sweep_count[measurement] = shadow_sweep_count;
          measurement_beats[measurement] = $countones(shadow_enable) * shadow_bin_count;
          measurement_first_beat[measurement] = (measurement == 0) ? 0 : measurement_first_beat[measurement-1] + measurement_beats[measurement-1];
          measurement_count++;
        end else if (data[1] && measurement_count > 0) begin
          measurement = measurement_count - 1;
          if (beats_seen <= measurement_first_beat[measurement]) measurement_beats[measurement] = 0;
        end
      end
      default: ;
    endcase
  endtask

  // sample streamer and trigger
  always @(posedge clk) begin
    logic [31:0] data;
    trigger <= 1'b0;
    if (stream_on) begin
      if (stream_phase == 0) begin
        if (stream_index < sample_total) data = samples[stream_index];
        else if (stream_pad == PAD_ZERO) data = 32'h0;
        else if (stream_pad == PAD_RANDOM) data = $urandom;
        else begin
          stream_on = 1'b0;
          stream_finished = 1'b1;
        end
      end
      if (stream_on && stream_phase == 0) begin
        s_axis_tvalid <= 1'b1;
        s_axis_tdata <= data;
        if (events_enabled && trigger_next < trigger_total && trigger_k[trigger_next] == stream_index) begin
          trigger <= 1'b1;
          trigger_next++;
        end
        if (trigger_pending) begin
          trigger <= 1'b1;
          trigger_pending = 1'b0;
        end
        presented_index = stream_index;
        stream_index++;
      end else begin
        s_axis_tvalid <= 1'b0;
      end
      stream_phase = (stream_phase + 1) % stream_spacing;
    end else begin
      s_axis_tvalid <= 1'b0;
      stream_phase = 0;
      if (trigger_pending) begin
        trigger <= 1'b1;
        trigger_pending = 1'b0;
      end
    end
  end

  task automatic stream_start(input int pad);
    stream_index = 0;
    presented_index = -1;
    stream_phase = 0;
    stream_spacing = 4;
    stream_pad = pad;
    stream_finished = 1'b0;
    stream_on = 1'b1;
  endtask

  task automatic stream_stop();
    while (stream_on && stream_phase != 0) @(posedge clk);
    stream_on = 1'b0;
    @(posedge clk);
  endtask

  task automatic pulse_trigger();
    trigger_pending = 1'b1;
    while (trigger_pending) @(posedge clk);
    @(posedge clk);
  endtask

  task automatic wait_samples(input int count);
    int target;
    target = presented_index + count;
    while (presented_index < target) @(posedge clk);
  endtask

  // result monitor and ready
  always @(posedge clk) begin
    if (rst_n === 1'b0) begin
      reset_edges++;
      if (reset_edges >= 2 && m_axis_tvalid !== 1'b0) fail("m_axis_tvalid not low during core reset");
      held_valid = 1'b0;
    end else if (monitor_enable) begin
      if (m_axis_tvalid !== 1'b0 && m_axis_tvalid !== 1'b1) fail("m_axis_tvalid unknown");
      if (held_valid) begin
        if (m_axis_tvalid !== 1'b1) fail("m_axis_tvalid dropped before the beat was accepted");
        else if (m_axis_tdata !== held_data || m_axis_tid !== held_tid || m_axis_tlast !== held_tlast)
          fail("m_axis beat changed while stalled");
      end
      if (m_axis_tvalid === 1'b1 && beats_seen >= expect_total) begin
        fail($sformatf("unexpected m_axis beat %0d: tid %0d tlast %0d data %h", beats_seen, m_axis_tid, m_axis_tlast, m_axis_tdata));
        if (m_axis_tready === 1'b1) beats_seen++;
      end else if (m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1) begin
        check_beat();
      end
      held_valid = m_axis_tvalid === 1'b1 && m_axis_tready !== 1'b1;
      held_data = m_axis_tdata;
      held_tid = m_axis_tid;
      held_tlast = m_axis_tlast;
    end
    if (rst_n === 1'b1) reset_edges = 0;

    if (stall_remaining > 0) begin
      m_axis_tready <= 1'b0;
      stall_remaining--;
      stall_active = stall_remaining > 0;
    end else if (ready_low_percent > 0) begin
      m_axis_tready <= ($urandom % 100) >= ready_low_percent;
    end else begin
      m_axis_tready <= 1'b1;
    end
  end

  task automatic check_beat();
    int measurement;
    int position;
    int context_number;
    int bin;
    logic [15:0] count;
    logic [47:0] sum;
    count = m_axis_tdata[63:48];
    sum = m_axis_tdata[47:0];
    if (m_axis_tid !== expect_tid[beats_seen] || m_axis_tlast !== expect_tlast[beats_seen] ||
        (!data_unknown && m_axis_tdata !== expect_data[beats_seen]))
      fail($sformatf("beat %0d: got tid %0d tlast %0d count %0d sum %h, expected tid %0d tlast %0d count %0d sum %h",
                     beats_seen, m_axis_tid, m_axis_tlast, count, sum,
                     expect_tid[beats_seen], expect_tlast[beats_seen], expect_data[beats_seen][63:48], expect_data[beats_seen][47:0]));

    measurement = -1;
    for (int i = 0; i < measurement_count; i++) begin
      if (beats_seen >= measurement_first_beat[i] && beats_seen < measurement_first_beat[i] + measurement_beats[i]) measurement = i;
    end
    if (measurement < 0) begin
      fail($sformatf("beat %0d belongs to no started measurement", beats_seen));
    end else begin
      position = beats_seen - measurement_first_beat[measurement];
      context_number = nth_context(measurement_enable[measurement], position / measurement_bin_count[measurement]);
      bin = position % measurement_bin_count[measurement];
      if (m_axis_tid !== 3'(context_number) || m_axis_tlast !== (bin == measurement_bin_count[measurement] - 1))
        fail($sformatf("beat %0d out of drain order: tid %0d tlast %0d, expected context %0d bin %0d", beats_seen, m_axis_tid, m_axis_tlast, context_number, bin));
      if (check_bin_counts && count != 16'(measurement_sweep_count[measurement] * measurement_bin_length[measurement] / 16))
        fail($sformatf("context %0d bin %0d holds %0d samples, expected %0d", context_number, bin, count,
                       measurement_sweep_count[measurement] * measurement_bin_length[measurement] / 16));
      if (check_identical_contexts) begin
        if (position < measurement_bin_count[measurement]) first_context_data[bin] = m_axis_tdata;
        else if (m_axis_tdata !== first_context_data[bin])
          fail($sformatf("context %0d bin %0d differs from the first context: %h against %h", context_number, bin, m_axis_tdata, first_context_data[bin]));
      end
      if (check_matching_slices) begin
        if (context_number == first_local_context(measurement_enable[measurement], context_number % 2))
          local_context_data[context_number % 2][bin] = m_axis_tdata;
        else if (m_axis_tdata !== local_context_data[context_number % 2][bin])
          fail($sformatf("context %0d bin %0d differs from context %0d: %h against %h", context_number, bin,
                         first_local_context(measurement_enable[measurement], context_number % 2), m_axis_tdata,
                         local_context_data[context_number % 2][bin]));
      end
      if (check_saturation) begin
        if (sum == 48'hFFFF_FFFF_FFFF) saturated_sums++;
        else unsaturated_sums++;
        if (count == 16'hFFFF || count < 16'(measurement_sweep_count[measurement] * (measurement_bin_length[measurement] / 16)) ||
            count > 16'(measurement_sweep_count[measurement] * ((measurement_bin_length[measurement] + 15) / 16)))
          fail($sformatf("context %0d bin %0d count %0d outside the bin length", context_number, bin, count));
      end
    end
    if (sum != 48'h0) nonzero_sums++;
    count_sum += count;
    beats_seen++;
    if (beats_seen == stall_after_beat) begin
      stall_remaining = stall_cycles;
      stall_active = 1'b1;
    end
  endtask

  // case files
  task automatic load_case(input string name);
    string folder;
    logic [63:0] header;
    logic [79:0] word;
    case_name = name;
    folder = {"tests/cases/", name, "/"};
    for (int i = 0; i < 16; i++) info_words[i] = 32'hFFFF_FFFF;
    $readmemh({folder, "info.hex"}, info_words);
    setup_total = info_words[0];
    sample_total = info_words[1];
    event_total = info_words[2];
    expect_total = info_words[3];
    measurement_total = info_words[4];
    case_bin_length = info_words[5];
    case_bin_count = info_words[6];
    case_sweep_count = info_words[7];
    case_enable = info_words[8][7:0];
    if (setup_total < 1 || setup_total > MAX_SETUP || sample_total > MAX_SAMPLES || event_total > MAX_EVENTS ||
        expect_total > MAX_BEATS || measurement_total > MAX_MEASUREMENTS) begin
      fail($sformatf("case %s has sizes the bench cannot hold", name));
      $finish;
    end
    $readmemh({folder, "setup.hex"}, setup_words);
    if (sample_total > 0) $readmemh({folder, "samples.hex"}, samples);
    if (event_total > 0) $readmemh({folder, "events.hex"}, event_words);
    if (expect_total > 0) $readmemh({folder, "expect.hex"}, expect_words);
    if (setup_words[setup_total-1] !== {REG_CONTROL, 32'h1}) fail("setup does not end with START");

    trigger_total = 0;
    register_event_total = 0;
    for (int i = 0; i < event_total; i++) begin
      header = event_words[2*i];
      if (header[63:60] == 4'd1) begin
        trigger_k[trigger_total] = header[47:32];
        trigger_total++;
      end else if (header[63:60] == 4'd2) begin
        register_event_k[register_event_total] = header[47:32];
        register_event_address[register_event_total] = header[31:20];
        register_event_data[register_event_total] = event_words[2*i+1][31:0];
        register_event_total++;
      end else begin
        fail($sformatf("event %0d has unknown kind %0d", i, header[63:60]));
      end
    end

    for (int i = 0; i < expect_total; i++) begin
      word = expect_words[i];
      if (word[79:71] !== 9'h0 || word[67:65] !== 3'h0) fail($sformatf("expected beat %0d is malformed", i));
      expect_tid[i] = word[70:68];
      expect_tlast[i] = word[64];
      expect_data[i] = word[63:0];
    end
  endtask

  task automatic clear_case(input string name);
    case_name = name;
    setup_total = 0;
    sample_total = 0;
    event_total = 0;
    expect_total = 0;
    measurement_total = 0;
    trigger_total = 0;
    register_event_total = 0;
  endtask

  task automatic monitor_restart();
    beats_seen = 0;
    count_sum = 0;
    measurement_count = 0;
    saturated_sums = 0;
    unsaturated_sums = 0;
    nonzero_sums = 0;
    trigger_next = 0;
    held_valid = 1'b0;
    monitor_enable = 1'b1;
  endtask

  // with a zero input every sum is zero and only the counts are left to judge
  task automatic expect_zero_input(input logic [7:0] enable, input int bin_count, input int count);
    for (int c = 0; c < 8; c++) begin
      if (enable[c]) begin
        for (int b = 0; b < bin_count; b++) begin
          expect_tid[expect_total] = 3'(c);
          expect_tlast[expect_total] = b == bin_count - 1;
          expect_data[expect_total] = {16'(count), 48'h0};
          expect_total++;
        end
      end
    end
  endtask

  // core reset
  // The core leaves reset at the second core edge after rst_n rises, through
  // its two-stage synchroniser, and each slice's clock count is taken there.
  task automatic core_reset(input int cycles);
    @(posedge clk);
    #(clock_period_ns * 0.31);
    rst_n = 1'b0;
    shadow_reset();
    repeat (cycles) @(posedge clk);
    #(clock_period_ns * 0.43);
    rst_n = 1'b1;
    repeat (2) @(posedge clk);
    @(negedge clk);
    for (int s = 0; s < 4; s++) release_edges[s] = slice_clocks::edges[s];
    repeat (2) @(posedge clk);
  endtask

  // slice clock hold
  // A slice clock gives 16 edges after the core has left reset, and the
  // enable register beside its gate may add one before the clock stops.
  task automatic slice_clock_hold_after_reset();
    longint count;
    repeat (100) @(negedge clk);
    for (int s = 0; s < 4; s++) begin
      count = slice_clocks::edges[s] - release_edges[s];
      if (count < 16 || count > 17)
        fail($sformatf("slice %0d clock gave %0d edges after the core reset, expected 16 or 17", s, count));
    end
  endtask

  task automatic slice_clock_stopped(input int slice, input string what);
    longint start;
    @(negedge clk);
    start = slice_clocks::edges[slice];
    repeat (32) @(negedge clk);
    if (slice_clocks::edges[slice] != start) fail($sformatf("slice %0d clock runs %s", slice, what));
  endtask

  // A coefficient read stays pending until its word has passed the slice's
  // output register and the core has taken it, two edges after the macro
  // read, so at least 18 edges follow that read. A write may still be made at
  // the edge at which the core takes its answer, so at least 16 follow it.
  // Once the handshake has ended the clock gives at most 17 more.
  task automatic slice_clock_hold_after_access(input int slice, input logic write, input int least);
    logic [11:0] address;
    logic [31:0] data;
    string what;
    longint start;
    longint handshake_end;
    longint after_access;
    longint after_handshake;
    address = coefficient_address(slice, 100 + slice);
    data = 32'h0000_C100 + 32'(slice);
    what = write ? "coefficient write" : "coefficient read";
    slice_clock_stopped(slice, {"before a ", what});
    start = slice_clocks::edges[slice];
    slice_clocks::access_edge[slice] = start;
    if (write) register_write(address, data);
    else register_check(address, data);
    @(negedge clk);
    handshake_end = slice_clocks::edges[slice];
    repeat (100) @(negedge clk);
    after_access = slice_clocks::edges[slice] - slice_clocks::access_edge[slice];
    after_handshake = slice_clocks::edges[slice] - handshake_end;
    if (slice_clocks::access_edge[slice] <= start)
      fail($sformatf("slice %0d coefficient macro not accessed in a %s", slice, what));
    else if (after_access < least)
      fail($sformatf("slice %0d clock gave %0d edges after a %s, expected at least %0d", slice, after_access, what, least));
    if (after_handshake > 17)
      fail($sformatf("slice %0d clock gave %0d edges after a %s had ended, expected at most 17", slice, after_handshake, what));
  endtask

  // vector case steps
  task automatic configure_case();
    for (int i = 0; i < setup_total - 1; i++) register_write(setup_words[i][43:32], setup_words[i][31:0]);
  endtask

  task automatic drive_register_events();
    for (int i = 0; i < register_event_total; i++) begin
      while (presented_index < register_event_k[i] && !stream_finished && events_enabled) @(posedge clk);
      if (!events_enabled) break;
      if (presented_index < register_event_k[i]) begin
        fail($sformatf("register event at sample %0d lies beyond the samples", register_event_k[i]));
        break;
      end
      register_write(register_event_address[i], register_event_data[i]);
    end
    register_events_done = 1'b1;
  endtask

  task automatic start_case(input int pad);
    register_write(REG_STATUS, STATUS_STICKY);
    register_write(REG_CONTROL, 32'h1);
    wait_register(REG_CTX_RUN, 32'hFF, {24'h0, case_enable}, "CTX_RUN after START");
    status_check(STATE_ARMED, STATUS_STICKY | STATUS_BIST_BUSY, 32'h0);
    register_events_done = 1'b0;
    events_enabled = 1'b1;
    stream_start(pad);
    fork
      drive_register_events();
    join_none
  endtask

  task automatic finish_case(input logic wait_stream);
    longint limit;
    longint waited;
    logic [31:0] data;
    logic [7:0] running;
    logic [7:0] settled;
    limit = 4 * longint'(sample_total) + 64 * longint'(expect_total) + longint'(stall_cycles) + 200000;
    waited = 0;
    while ((beats_seen < expect_total || !register_events_done || (wait_stream && !stream_finished) ||
            (events_enabled && trigger_next < trigger_total && !stream_finished)) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (beats_seen < expect_total) fail($sformatf("only %0d of %0d beats arrived", beats_seen, expect_total));
    if (wait_stream && !stream_finished) fail("samples were not all presented");
    if (events_enabled && trigger_next < trigger_total) fail($sformatf("trigger at sample %0d was never presented", trigger_k[trigger_next]));
    wait_state(STATE_IDLE, "end of case");
    repeat (64) @(posedge clk);

    if (measurement_count != measurement_total) fail($sformatf("%0d measurements started, the case has %0d", measurement_count, measurement_total));
    if (measurement_count > 0 && measurement_first_beat[measurement_count-1] + measurement_beats[measurement_count-1] != expect_total)
      fail("the expected beats do not match the started measurements");
    if (measurement_count > 0) begin
      status_check(STATE_IDLE, STATUS_DONE | STATUS_SAMPLE_ERROR | STATUS_BIST_BUSY, STATUS_DONE);
      register_check(REG_SWEEPS_DONE, measurement_sweep_count[measurement_count-1]);
      running = measurement_enable[measurement_count-1] & shadow_enable;
      register_check(REG_CTX_RUN, {24'h0, running});
      register_read(REG_CTX_SETTLED, data);
      settled = data[7:0];
      if (data !== {24'h0, running}) fail($sformatf("CTX_SETTLED is %h, running contexts %h", data, running));
      for (int s = 0; s < 4; s++)
        register_check(slice_register(s, SLICE_STATUS), {26'h0, settled[2*s+1 -: 2], 2'b00, running[2*s+1 -: 2]});
    end
  endtask

  task automatic run_case(input string name, input int ready_low);
    load_case(name);
    core_reset(12);
    monitor_restart();
    ready_low_percent = ready_low;
    configure_case();
    start_case(PAD_NONE);
    finish_case(1'b1);
  endtask

  // jtag driver
  task automatic jtag_cycle(input logic tms, input logic tdi, output logic tdo);
    @(negedge jtag_tck);
    jtag_tms <= tms;
    jtag_tdi <= tdi;
    @(posedge jtag_tck);
    tdo = jtag_tdo;
  endtask

  task automatic jtag_moves(input int count, input logic [7:0] tms);
    logic tdo;
    for (int i = 0; i < count; i++) begin
      jtag_cycle(tms[i], 1'b0, tdo);
      if (tdo !== 1'b0) fail("jtag_tdo not zero outside a shift");
    end
  endtask

  initial begin
    logic tdo;
    forever begin
      @(posedge jtag_tck);
      while (!jtag_pending) @(posedge jtag_tck);
      jtag_data_out = 64'h0;
      if (jtag_kind == JTAG_MOVE) begin
        jtag_shifting = 1'b0;
        jtag_moves(jtag_bits, jtag_tms_bits[7:0]);
      end else begin
        if (jtag_kind == JTAG_IR) jtag_moves(4, 8'b0011);
        if (jtag_kind == JTAG_DR) jtag_moves(3, 8'b001);
        jtag_shifting = 1'b1;
        for (int i = 0; i < jtag_bits; i++) begin
          jtag_cycle(jtag_kind == JTAG_SHIFT ? jtag_tms_bits[i] : i == jtag_bits - 1 || i == jtag_pause_bit - 1, jtag_data_in[i], tdo);
          jtag_data_out[i] = tdo;
          if (jtag_kind != JTAG_SHIFT && i == jtag_pause_bit - 1) begin
            jtag_shifting = 1'b0;
            jtag_moves(4, 8'b0100);
            jtag_shifting = 1'b1;
          end
        end
        jtag_shifting = jtag_kind == JTAG_SHIFT;
        if (jtag_kind != JTAG_SHIFT) jtag_moves(2, 8'b01);
      end
      jtag_pending = 1'b0;
    end
  end

  // the driver flags a shift from the edge before its first bit, so one edge is skipped after it clears
  always @(posedge jtag_tck) begin
    if (idle_checks && !jtag_shifting && !jtag_was_shifting && jtag_tdo !== 1'b0) fail("jtag_tdo not zero outside a shift");
    jtag_was_shifting = jtag_shifting;
  end

  // tap reset release
  // The top's constraints give the release of jtag_trst_n a full jtag_tck
  // period to reach the falling-edge flops (a multicycle of 2). That holds
  // only while jtag_tdo keeps its reset value from the release up to the
  // falling edge after the first rising edge, so every change and every edge
  // in that window is checked.
  task automatic tap_release_check(input string when);
    tap_release_checks++;
    if (jtag_tdo !== 1'b0)
      fail($sformatf("TAP release: jtag_tdo is %b %s, where it must still hold 0", jtag_tdo, when));
  endtask

  always @(posedge jtag_trst_n) begin
    tap_releases++;
    if (jtag_tms === 1'b0) tap_moving_releases++;
    release_window = RELEASE_OPEN;
    tap_release_check("at the release of jtag_trst_n");
  end

  always @(negedge jtag_trst_n) release_window = RELEASE_CLOSED;

  always @(posedge jtag_tck) begin
    if (release_window == RELEASE_OPEN) begin
      tap_release_check("at the first rising jtag_tck edge after the release");
      release_window = RELEASE_RISEN;
    end
  end

  // The value just before the closing edge is the last one that must hold.
  // A falling edge ahead of the first rising edge is checked a nanosecond
  // after it.
  always @(negedge jtag_tck) begin
    if (release_window == RELEASE_RISEN) begin
      tap_release_check("just before the falling jtag_tck edge after the first rising edge");
      release_window = RELEASE_CLOSED;
    end else if (release_window == RELEASE_OPEN) begin
      tap_early_falls++;
      #1.0;
      if (release_window == RELEASE_OPEN) tap_release_check("a nanosecond after a falling jtag_tck edge ahead of the first rising edge");
    end
  end

  always @(jtag_tdo) begin
    if (release_window == RELEASE_OPEN) tap_release_check("on a change ahead of the first rising jtag_tck edge after the release");
    if (release_window == RELEASE_RISEN) tap_release_check("on a change between the first rising jtag_tck edge after the release and the next falling edge");
  end

  task automatic jtag_run(input int kind, input int bits, input logic [63:0] tms, input logic [63:0] data_in,
                          output logic [63:0] data_out);
    jtag_kind = kind;
    jtag_bits = bits;
    jtag_tms_bits = tms;
    jtag_data_in = data_in;
    jtag_pending = 1'b1;
    while (jtag_pending) @(posedge jtag_tck);
    data_out = jtag_data_out;
  endtask

  task automatic jtag_move(input logic tms);
    logic [63:0] data_out;
    jtag_run(JTAG_MOVE, 1, {63'h0, tms}, 64'h0, data_out);
  endtask

  task automatic jtag_ir_scan(input logic [3:0] instruction, output logic [3:0] captured);
    logic [63:0] data_out;
    jtag_run(JTAG_IR, 4, 64'h0, {60'h0, instruction}, data_out);
    captured = data_out[3:0];
  endtask

  task automatic jtag_instruction(input logic [3:0] instruction);
    logic [3:0] captured;
    jtag_ir_scan(instruction, captured);
    if (captured !== IR_CAPTURE) fail($sformatf("instruction register captured %b", captured));
  endtask

  task automatic jtag_dr_scan(input int bits, input logic [63:0] data_in, output logic [63:0] data_out);
    jtag_run(JTAG_DR, bits, 64'h0, data_in, data_out);
  endtask

  task automatic jtag_idcode_check();
    logic [63:0] data_out;
    jtag_dr_scan(32, 64'h0, data_out);
    if (data_out[31:0] !== IDCODE) fail($sformatf("IDCODE reads %h", data_out[31:0]));
  endtask

  // scan that stops in Pause-IR or Pause-DR after its first bits
  task automatic jtag_paused_scan(input logic instruction, input int bits, input int first_bits,
                                  input logic [63:0] data_in, output logic [63:0] data_out);
    jtag_pause_bit = first_bits;
    jtag_run(instruction ? JTAG_IR : JTAG_DR, bits, 64'h0, data_in, data_out);
    jtag_pause_bit = 0;
  endtask

  task automatic jtag_mbist(input logic start, output logic [33:0] captured);
    logic [63:0] data_out;
    jtag_dr_scan(34, {63'h0, start}, data_out);
    captured = data_out[33:0];
  endtask

  task automatic jtag_mbist_check(input logic [33:0] expected, input string what);
    logic [33:0] captured;
    jtag_mbist(1'b0, captured);
    if (captured !== expected) fail($sformatf("%s: MBIST register %h, expected %h", what, captured, expected));
  endtask

  // reset in a DR scan, then IDCODE
  task automatic jtag_reset_in_scan(input int bits_before, input logic release_high);
    logic [63:0] data_out;
    jtag_instruction(IR_BYPASS);
    jtag_run(JTAG_SHIFT, 3 + bits_before, 64'b001, 64'hFFFF_FFFF_FFFF_FFFF, data_out);
    #17.3;
    jtag_trst_n = 1'b0;
    jtag_shifting = 1'b0;
    repeat (3) begin
      @(posedge jtag_tck);
      if (jtag_tdo !== 1'b0) fail("jtag_tdo not zero during jtag_trst_n");
    end

    // Released with jtag_tck high, a falling edge comes before the first
    // rising one, with jtag_tms low and jtag_tdi high as in Shift-DR.
    if (release_high) begin
      #7.9;
      jtag_tms = 1'b0;
      jtag_tdi = 1'b1;
      jtag_trst_n = 1'b1;
    end else begin
      @(negedge jtag_tck);
      jtag_tms <= 1'b0;
      jtag_trst_n = 1'b1;
    end
    @(posedge jtag_tck);
    if (jtag_tdo !== 1'b0) fail("jtag_tdo not zero in Test-Logic-Reset");
    jtag_idcode_check();
  endtask

  // tests
  task automatic test_workload();
    real figure;
    run_case("workload", 0);
    figure = 1000.0 * real'(count_sum) / (real'(case_bin_length) * real'(case_bin_count) * real'(case_sweep_count));
    $display("FIGURE filtered_samples_per_kcycle %0.2f", figure);
  endtask

  task automatic test_idle();
    longint enabled_before;
    load_case("idle");
    core_reset(12);
    monitor_restart();
    ready_low_percent = 0;
    enabled_before = sram_enables::enabled_cycles;
    configure_case();
    if (sram_enables::enabled_cycles == enabled_before) fail("coefficient writes of the setup showed no SRAM enable");
    start_case(PAD_NONE);
    sram_check_start();
    if (trigger_total > 0) begin
      while (trigger_next < trigger_total) @(posedge clk);
      wait_samples(64);
    end
    register_check(REG_CTX_RUN, 32'h0);
    register_check(REG_CTX_SETTLED, 32'h0);
    for (int s = 0; s < 4; s++) register_check(slice_register(s, SLICE_STATUS), 32'h0);
    finish_case(1'b1);
    for (int s = 0; s < 4; s++) register_check(slice_register(s, SLICE_STATUS), 32'h0);
    sram_check_stop("in idle");
    if (beats_seen != 0) fail("idle case produced beats");
  endtask

  task automatic test_partial();
    run_case("partial", 0);
  endtask

  // Each slice runs a single context here, so the idle half of every frame is
  // exercised. Slices with the same setup must give the same bins, which lets
  // random input be judged without the model.
  task automatic lone_context_measurement();
    clear_case("lone_contexts");
    monitor_restart();
    measurement_total = 1;
    register_write(REG_CTX_ENABLE, 32'h0);
    for (int s = 0; s < 4; s++) begin
      register_write(slice_register(s, SLICE_FREQ0), 32'h0A3D_70A4);
      register_write(slice_register(s, SLICE_FREQ1), 32'hF5C2_8F5C);
      register_write(slice_register(s, SLICE_COEF_SET), 32'h11);
      for (int j = 0; j < 32; j++) register_write(coefficient_address(s, 64 + j), 32'(16'(j * (31 - j))));
    end
    register_write(REG_GATE_DELAY, 32'd0);
    register_write(REG_BIN_LENGTH, 32'd32);
    register_write(REG_BIN_COUNT, 32'd8);
    register_write(REG_SWEEP_COUNT, 32'd1);
    register_write(REG_CTX_ENABLE, 32'hA5);
    register_write(REG_STATUS, STATUS_STICKY);
    register_write(REG_CONTROL, 32'h1);
    stream_start(PAD_RANDOM);
    expect_zero_input(8'hA5, 8, 2);
    data_unknown = 1'b1;
    check_bin_counts = 1'b1;
    check_matching_slices = 1'b1;
    wait_register(REG_CTX_SETTLED, 32'hFF, 32'hA5, "settling of the lone contexts");
    wait_samples(40);
    pulse_trigger();
    finish_case(1'b0);
    if (nonzero_sums == 0) fail("random input gave no power in any bin");
    data_unknown = 1'b0;
    check_bin_counts = 1'b0;
    check_matching_slices = 1'b0;
    register_write(REG_CTX_ENABLE, 32'h0);
    stream_stop();
  endtask

  task automatic test_bins();
    check_bin_counts = 1'b1;
    run_case("short_bins", 25);
    check_bin_counts = 1'b0;
    run_case("one_bin", 60);
    check_bin_counts = 1'b1;
    check_identical_contexts = 1'b1;
    run_case("alignment", 0);
    check_bin_counts = 1'b0;
    check_identical_contexts = 1'b0;
    run_case("stopped_slices", 30);
    lone_context_measurement();
  endtask

  task automatic test_extremes();
    run_case("fullscale45", 40);
    check_saturation = 1'b1;
    run_case("saturate", 0);
    check_saturation = 1'b0;
    if (saturated_sums == 0) fail("no bin sum saturated");
    if (unsaturated_sums == 0) fail("every bin sum saturated");
  endtask

  // directed measurement of zero input
  task automatic directed_measurement(input logic [7:0] enable, input logic [7:0] enable_next);
    clear_case("directed");
    monitor_restart();
    measurement_total = 1;
    register_write(REG_GATE_DELAY, 32'd5);
    register_write(REG_BIN_LENGTH, 32'd32);
    register_write(REG_BIN_COUNT, 32'd8);
    register_write(REG_SWEEP_COUNT, 32'd2);
    register_write(REG_STATUS, STATUS_STICKY);
    register_write(REG_CONTROL, 32'h1);
    register_check(REG_CTX_RUN, {24'h0, enable});
    expect_zero_input(enable, 8, 2 * 32 / 16);
    wait_register(REG_CTX_SETTLED, 32'hFF, {24'h0, enable}, "settling before the directed sweep");
    wait_samples(80);
    pulse_trigger();
    if (enable_next != enable) begin
      register_write(REG_CTX_ENABLE, {24'h0, enable_next});
      register_check(REG_CTX_RUN, {24'h0, enable});
    end
    wait_register(REG_SWEEPS_DONE, 32'hFFFF_FFFF, 32'd1, "first directed sweep");
    pulse_trigger();
    finish_case(1'b0);
    status_check(STATE_IDLE, STATUS_TRIG_IGNORED | STATUS_SAMPLE_ERROR, 32'h0);
  endtask

  task automatic test_sweeps();
    logic [7:0] case_running;
    logic [7:0] last_context;
    logic [7:0] slice_bits;
    int slice;

    // triggers during sweeps and a stalled drain
    load_case("triggers");
    core_reset(12);
    monitor_restart();
    ready_low_percent = 0;
    stall_after_beat = 100;
    stall_cycles = 10000;
    configure_case();
    start_case(PAD_ZERO);
    case_running = case_enable;
    last_context = 8'h80;
    while (last_context > 8'h1 && (case_running & last_context) == 8'h0) last_context = last_context >> 1;
    fork
      begin
        while (trigger_next < 1) @(posedge clk);
        wait_samples(100);
        status_check(STATE_SWEEP, 32'h0, 32'h0);
        register_write(REG_CTX_ENABLE, {24'h0, case_running & ~last_context});
        register_check(REG_CTX_RUN, {24'h0, case_running});
      end
      begin
        while (!stall_active && beats_seen < expect_total) @(posedge clk);
        if (stall_active) begin
          repeat (100) @(posedge clk);
          status_check(STATE_DRAIN, 32'h0, 32'h0);
          register_write_refused(REG_CONTROL, 32'h1);
          register_write_refused(REG_BIN_COUNT, 32'h4);
          if (!stall_active) fail("tready stall ended before the drain checks");
        end
      end
    join
    finish_case(1'b0);
    status_check(STATE_IDLE, STATUS_TRIG_IGNORED, STATUS_TRIG_IGNORED);
    stall_after_beat = 0;
    stall_cycles = 0;

    // enables written in mid-measurement
    directed_measurement(case_running & ~last_context, case_running);
    register_check(REG_CTX_RUN, {24'h0, case_running & ~last_context});
    directed_measurement(case_running, case_running);

    // enable cleared while idle
    slice = 0;
    while (slice < 3 && (last_context >> (2 * slice)) > 8'h3) slice++;
    slice_bits = 8'(2'b11 << (2 * slice));
    register_write_refused(coefficient_address(slice, 7), 32'h0000_1357);
    register_write(REG_CTX_ENABLE, {24'h0, case_running & ~slice_bits});
    register_check(REG_CTX_RUN, {24'h0, case_running & ~slice_bits});
    register_write(coefficient_address(slice, 7), 32'h0000_1357);
    register_check(coefficient_address(slice, 7), 32'h0000_1357);
    register_check(slice_register(slice, SLICE_STATUS), 32'h0);
    register_write(REG_CTX_ENABLE, 32'h0);
    register_check(REG_CTX_RUN, 32'h0);
    stream_stop();

    run_case("first_sweep", 25);
  endtask

  task automatic register_port_reset(input logic old_write, input int delay, input logic new_write,
                                     input logic [11:0] new_address, input logic [31:0] new_data, input logic [31:0] new_expected);
    register_lock();
    @(posedge reg_clk);
    register_wire_busy = 1'b1;
    reg_we <= old_write;
    reg_addr <= slice_register(3, SLICE_FREQ0);
    reg_wdata <= 32'hDEAD_0000 + 32'(delay);
    reg_req <= 1'b1;
    repeat (delay) @(posedge reg_clk);
    #3.1;
    reg_rst_n = 1'b0;
    reg_req = 1'b0;
    #0.5;
    if (reg_ack !== 1'b0) fail("reg_ack not low in register port reset");
    repeat (3) begin
      @(posedge reg_clk);
      if (reg_ack !== 1'b0) fail("reg_ack not low in register port reset");
    end
    #4.3;
    reg_rst_n = 1'b1;
    register_wire_busy = 1'b0;
    register_submit(new_write ? ACCESS_ACCEPT : ACCESS_VALUE, new_write, new_address, new_data, new_expected);
    register_busy = 1'b0;
    if (new_write) register_check(new_address, new_expected);
  endtask

  // core reset in a memory BIST run, then a coefficient write in the first register cycle after it
  task automatic core_reset_in_bist();
    logic [33:0] captured;

    jtag_instruction(IR_MBIST);
    jtag_mbist(1'b1, captured);
    wait_register(REG_STATUS, STATUS_BIST_BUSY, STATUS_BIST_BUSY, "memory BIST before the core reset");
    repeat (1500) @(posedge clk);
    register_read_refused(coefficient_address(3, 200));
    @(posedge clk);
    #(clock_period_ns * 0.41);
    rst_n = 1'b0;
    shadow_reset();

    // the reset clears the collars at once, so no BIST_EN may stay high into it
    sram_check_start();
    repeat (9) @(posedge clk);
    register_lock();
    @(negedge reg_clk);
    #2.3;
    sram_check_stop("in a core reset during a memory BIST");
    rst_n = 1'b1;
    register_submit(ACCESS_ACCEPT, 1'b1, coefficient_address(3, 200), 32'h0000_5A3C, 32'h0);
    register_busy = 1'b0;
    register_check(coefficient_address(3, 200), 32'h0000_5A3C);
    register_check(REG_STATUS, 32'h0);
    register_check(REG_BIST_RESULT, 32'h0);
    register_check(REG_CTX_ENABLE, 32'h0);
    jtag_mbist_check({2'b00, 32'h0}, "after a core reset in a BIST run");

    // every macro back in functional use
    load_case("one_bin");
    monitor_restart();
    configure_case();
    start_case(PAD_NONE);
    finish_case(1'b1);
    register_write(REG_CTX_ENABLE, 32'h0);
    register_check(REG_CTX_RUN, 32'h0);

    // a whole BIST run after it
    jtag_mbist(1'b1, captured);
    jtag_mbist(1'b0, captured);
    if (captured[33:32] !== 2'b01) fail($sformatf("MBIST register %h after the start that follows a core reset", captured));
    wait_register(REG_STATUS, STATUS_BIST_BUSY, 32'h0, "memory BIST after the core reset");
    register_check(REG_BIST_RESULT, 32'hFFFF_0000);
    jtag_mbist_check({2'b00, 32'hFFFF_0000}, "BIST after a core reset in a BIST run");
  endtask

  // The reset ends at four points of a reg_clk period, and the first request
  // is raised at once or three to five periods later, so it meets the slice
  // clock in the last cycles of its hold after reset, and stopped.
  task automatic slice_access_after_reset();
    logic [11:0] address;
    logic [31:0] data;
    for (int step = 0; step < 16; step++) begin
      for (int slice = 2; slice < 4; slice++) begin
        address = slice_register(slice, SLICE_FREQ0);
        data = 32'hC0DE_0000 + 32'(step * 16 + slice);
        @(posedge clk);
        #(clock_period_ns * 0.23);
        rst_n = 1'b0;
        shadow_reset();
        repeat (3 + step) @(posedge clk);
        register_lock();
        @(posedge reg_clk);
        #(0.5 + 5.6 * (step % 4));
        rst_n = 1'b1;
        if (step >= 4) repeat (2 + step / 4) @(posedge reg_clk);
        register_submit(ACCESS_VALUE, 1'b0, address, 32'h0, 32'h0);
        register_submit(ACCESS_ACCEPT, 1'b1, address, data, 32'h0);
        register_submit(ACCESS_VALUE, 1'b0, address, 32'h0, data);
        register_busy = 1'b0;
      end
    end
    for (int slice = 0; slice < 4; slice++) register_check(slice_register(slice, SLICE_STATUS), 32'h0);
  endtask

  task automatic test_resets();
    logic error;
    logic [33:0] captured;
    realtime release_time;
    int releases_before;
    int moving_before;
    int early_falls_before;
    int checks_before;

    // core reset in the middle of a measurement
    jtag_move(1'b0);
    load_case("partial");
    core_reset(12);
    monitor_restart();
    configure_case();
    start_case(PAD_RANDOM);
    if (trigger_total > 0) while (trigger_next < 1) @(posedge clk);
    wait_samples(300);
    events_enabled = 1'b0;
    sample_total = 0;
    expect_total = 0;
    @(posedge clk);
    #(clock_period_ns * 0.37);
    rst_n = 1'b0;
    shadow_reset();
    fork
      begin
        repeat (3) @(posedge clk);
        register_command(ACCESS_ANY, 1'b1, REG_GATE_DELAY, 32'h0000_0123, 32'h0);
        error = response_error;
      end
      begin
        repeat (40) @(posedge clk);
        #(clock_period_ns * 0.55);
        rst_n = 1'b1;
        release_time = $realtime;
      end
    join
    if (error !== 1'b0) fail("register write held through the core reset was refused");
    if (last_ack_time <= release_time) fail("register write acknowledged during the core reset");
    sram_check_start();
    register_check(REG_GATE_DELAY, 32'h0000_0123);
    register_check(REG_ENGINE_ID, ENGINE_ID);
    register_check(REG_STATUS, 32'h0);
    register_check(REG_CTX_ENABLE, 32'h0);
    register_check(REG_CTX_RUN, 32'h0);
    register_check(REG_CTX_SETTLED, 32'h0);
    register_check(REG_BIN_LENGTH, 32'd16);
    register_check(REG_BIN_COUNT, 32'd128);
    register_check(REG_SWEEP_COUNT, 32'd1);
    register_check(REG_SWEEPS_DONE, 32'h0);
    register_check(REG_BIST_RESULT, 32'h0);
    for (int s = 0; s < 4; s++) begin
      register_check(slice_register(s, SLICE_FREQ0), 32'h0);
      register_check(slice_register(s, SLICE_FREQ1), 32'h0);
      register_check(slice_register(s, SLICE_COEF_SET), 32'h0);
      register_check(slice_register(s, SLICE_STATUS), 32'h0);
    end
    if (beats_seen != 0) fail("beats appeared from the interrupted measurement");

    // core reset with a refused MBIST start
    register_write(REG_BIN_COUNT, 32'd5);
    @(posedge clk);
    #(clock_period_ns * 0.29);
    rst_n = 1'b0;
    shadow_reset();
    jtag_instruction(IR_MBIST);
    jtag_mbist(1'b1, captured);
    jtag_mbist(1'b0, captured);
    if (captured[33:32] !== 2'b10) fail($sformatf("MBIST start during core reset not refused: %h", captured));
    register_lock();
    @(negedge reg_clk);
    #3.7;
    rst_n = 1'b1;
    register_submit(ACCESS_VALUE, 1'b0, REG_BIN_COUNT, 32'h0, 32'd128);
    register_busy = 1'b0;
    repeat (200) @(posedge clk);
    stream_stop();
    sram_check_stop("after a core reset");

    core_reset_in_bist();
    sram_check_start();
    slice_access_after_reset();
    sram_check_stop("in slice accesses around core resets");

    // the other resets in mid-traffic
    load_case("partial");
    monitor_restart();
    configure_case();
    register_write(slice_register(3, SLICE_FREQ1), 32'h0BAD_CAFE);
    start_case(PAD_NONE);
    releases_before = tap_releases;
    moving_before = tap_moving_releases;
    checks_before = tap_release_checks;
    jtag_reset_in_scan(9, 1'b0);
    register_port_reset(1'b1, 1, 1'b1, slice_register(3, SLICE_FREQ0), 32'h1234_5678, 32'h1234_5678);
    register_port_reset(1'b1, 2, 1'b0, slice_register(3, SLICE_FREQ1), 32'h0, 32'h0BAD_CAFE);
    register_port_reset(1'b0, 3, 1'b1, slice_register(3, SLICE_FREQ0), 32'h8765_4321, 32'h8765_4321);
    register_port_reset(1'b1, 5, 1'b0, REG_ENGINE_ID, 32'h0, ENGINE_ID);
    early_falls_before = tap_early_falls;
    jtag_reset_in_scan(20, 1'b1);
    finish_case(1'b1);

    // the release check must have seen both mid-traffic releases
    if (tap_releases - releases_before != 2 || tap_moving_releases - moving_before != 2)
      fail($sformatf("TAP release: %0d releases, %0d with jtag_tms low, expected 2 of each",
                     tap_releases - releases_before, tap_moving_releases - moving_before));
    if (tap_early_falls == early_falls_before) fail("TAP release: no falling jtag_tck edge came before the first rising edge");
    if (tap_release_checks - checks_before < 7)
      fail($sformatf("TAP release: checked %0d times, expected at least 7", tap_release_checks - checks_before));
  endtask

  // accesses to stopped slices, each request on another phase of reg_clk against clk
  task automatic slice_clock_restarts();
    logic [31:0] data;
    for (int gap = 0; gap < 14; gap++) begin
      for (int slice = 2; slice < 4; slice++) begin
        data = 32'h5A5A_0000 ^ 32'(gap * 4 + slice);
        repeat (gap) @(posedge clk);
        register_write(slice_register(slice, SLICE_FREQ1), data);
        repeat (gap) @(posedge clk);
        register_check(slice_register(slice, SLICE_FREQ1), data);
      end
    end
  endtask

  task automatic test_access();
    int first_beat;
    logic [11:0] unmapped [0:9];
    logic [11:0] read_only [0:5];

    clear_case("register_map");
    monitor_restart();

    // slice clock hold
    core_reset(12);
    slice_clock_hold_after_reset();
    for (int s = 0; s < 4; s++) begin
      slice_clock_hold_after_access(s, 1'b1, 16);
      slice_clock_hold_after_access(s, 1'b0, 18);
      slice_clock_stopped(s, "after accesses");
    end

    sram_check_start();

    // reset values
    register_check(REG_ENGINE_ID, ENGINE_ID);
    register_check(REG_CONTROL, 32'h0);
    register_check(REG_STATUS, 32'h0);
    register_check(REG_CTX_ENABLE, 32'h0);
    register_check(REG_CTX_RUN, 32'h0);
    register_check(REG_CTX_SETTLED, 32'h0);
    register_check(REG_GATE_DELAY, 32'h0);
    register_check(REG_BIN_LENGTH, 32'd16);
    register_check(REG_BIN_COUNT, 32'd128);
    register_check(REG_SWEEP_COUNT, 32'd1);
    register_check(REG_SWEEPS_DONE, 32'h0);
    register_check(REG_BIST_RESULT, 32'h0);
    for (int s = 0; s < 4; s++) begin
      register_check(slice_register(s, SLICE_FREQ0), 32'h0);
      register_check(slice_register(s, SLICE_FREQ1), 32'h0);
      register_check(slice_register(s, SLICE_COEF_SET), 32'h0);
      register_check(slice_register(s, SLICE_STATUS), 32'h0);
    end

    // read-only and unmapped addresses
    read_only[0] = REG_ENGINE_ID;
    read_only[1] = REG_CTX_RUN;
    read_only[2] = REG_CTX_SETTLED;
    read_only[3] = REG_SWEEPS_DONE;
    read_only[4] = REG_BIST_RESULT;
    read_only[5] = slice_register(2, SLICE_STATUS);
    for (int i = 0; i < 6; i++) register_write_refused(read_only[i], 32'hFFFF_FFFF);
    register_check(REG_ENGINE_ID, ENGINE_ID);
    register_check(REG_CTX_RUN, 32'h0);
    register_check(REG_CTX_SETTLED, 32'h0);
    register_check(REG_SWEEPS_DONE, 32'h0);
    register_check(REG_BIST_RESULT, 32'h0);
    register_check(slice_register(2, SLICE_STATUS), 32'h0);
    unmapped[0] = 12'h104;
    unmapped[1] = 12'h1FF;
    unmapped[2] = 12'h305;
    unmapped[3] = 12'h580;
    unmapped[4] = 12'h7FF;
    unmapped[5] = 12'h80C;
    unmapped[6] = 12'h80F;
    unmapped[7] = 12'h8FF;
    unmapped[8] = 12'hC03;
    unmapped[9] = 12'hFFF;
    for (int i = 0; i < 10; i++) begin
      register_read_refused(unmapped[i]);
      register_write_refused(unmapped[i], 32'h0000_0021);
    end
    for (int s = 0; s < 4; s++) register_check(slice_register(s, SLICE_COEF_SET), 32'h0);
    register_check(REG_CTX_ENABLE, 32'h0);
    register_check(REG_GATE_DELAY, 32'h0);

    // read and write of every RW register
    register_write(REG_CTX_ENABLE, 32'hA5);
    register_check(REG_CTX_ENABLE, 32'hA5);
    register_check(REG_CTX_RUN, 32'h0);
    register_write(REG_CTX_ENABLE, 32'h5A);
    register_check(REG_CTX_ENABLE, 32'h5A);
    register_write(REG_CTX_ENABLE, 32'h0);
    register_check(REG_CTX_ENABLE, 32'h0);
    register_write(REG_GATE_DELAY, 32'hFFFF);
    register_check(REG_GATE_DELAY, 32'hFFFF);
    register_write(REG_GATE_DELAY, 32'h1234);
    register_write_refused(REG_GATE_DELAY, 32'h1_0000);
    register_check(REG_GATE_DELAY, 32'h1234);
    register_write_refused(REG_BIN_LENGTH, 32'd15);
    register_write_refused(REG_BIN_LENGTH, 32'd0);
    register_write_refused(REG_BIN_LENGTH, 32'h1_0000);
    register_check(REG_BIN_LENGTH, 32'd16);
    register_write(REG_BIN_LENGTH, 32'hFFFF);
    register_check(REG_BIN_LENGTH, 32'hFFFF);
    register_write(REG_BIN_LENGTH, 32'd16);
    register_check(REG_BIN_LENGTH, 32'd16);
    register_write_refused(REG_BIN_COUNT, 32'd0);
    register_write_refused(REG_BIN_COUNT, 32'd129);
    register_write_refused(REG_BIN_COUNT, 32'h8000_0001);
    register_check(REG_BIN_COUNT, 32'd128);
    register_write(REG_BIN_COUNT, 32'd1);
    register_check(REG_BIN_COUNT, 32'd1);
    register_write(REG_BIN_COUNT, 32'd77);
    register_check(REG_BIN_COUNT, 32'd77);
    register_write_refused(REG_SWEEP_COUNT, 32'd0);
    register_write_refused(REG_SWEEP_COUNT, 32'h1_0000);
    register_check(REG_SWEEP_COUNT, 32'd1);
    register_write(REG_SWEEP_COUNT, 32'hFFFF);
    register_check(REG_SWEEP_COUNT, 32'hFFFF);
    register_write(REG_SWEEP_COUNT, 32'd3);
    register_check(REG_SWEEP_COUNT, 32'd3);
    for (int s = 0; s < 4; s++) begin
      register_write(slice_register(s, SLICE_FREQ0), 32'h2000_0000 + 32'(s * 32'h0101_0101));
      register_write(slice_register(s, SLICE_FREQ1), 32'hF0E1_D2C3 - 32'(s));
      register_write(slice_register(s, SLICE_COEF_SET), 32'((s << 4) | (3 - s)));
    end
    for (int s = 0; s < 4; s++) begin
      register_check(slice_register(s, SLICE_FREQ0), 32'h2000_0000 + 32'(s * 32'h0101_0101));
      register_check(slice_register(s, SLICE_FREQ1), 32'hF0E1_D2C3 - 32'(s));
      register_check(slice_register(s, SLICE_COEF_SET), 32'((s << 4) | (3 - s)));
      register_check(slice_register(s, SLICE_STATUS), 32'h0);
    end

    // walking bits through the slice registers
    for (int s = 0; s < 4; s++) begin
      for (int i = 0; i < 32; i++) begin
        register_write(slice_register(s, SLICE_FREQ0), 32'h1 << i);
        register_check(slice_register(s, SLICE_FREQ0), 32'h1 << i);
        register_check(slice_register(s, SLICE_FREQ1), (i == 0) ? 32'hF0E1_D2C3 - 32'(s) : ~(32'h1 << (i - 1)));
        register_write(slice_register(s, SLICE_FREQ1), ~(32'h1 << i));
        register_check(slice_register(s, SLICE_FREQ1), ~(32'h1 << i));
        register_check(slice_register(s, SLICE_FREQ0), 32'h1 << i);
      end
      for (int i = 0; i < 4; i++) begin
        register_write(slice_register(s, SLICE_COEF_SET), 32'h1 << (i + (i / 2) * 2));
        register_check(slice_register(s, SLICE_COEF_SET), 32'h1 << (i + (i / 2) * 2));
        register_check(slice_register(s, SLICE_FREQ0), 32'h8000_0000);
        register_check(slice_register(s, SLICE_FREQ1), 32'h7FFF_FFFF);
      end
      register_write(slice_register(s, SLICE_COEF_SET), 32'((s << 4) | (3 - s)));
    end
    for (int s = 0; s < 4; s++) begin
      register_check(slice_register(s, SLICE_FREQ0), 32'h8000_0000);
      register_check(slice_register(s, SLICE_FREQ1), 32'h7FFF_FFFF);
      register_check(slice_register(s, SLICE_COEF_SET), 32'((s << 4) | (3 - s)));
    end

    slice_clock_restarts();

    // status, control and the sticky trigger bit
    register_write(REG_STATUS, 32'hFFFF_FFFF);
    register_check(REG_STATUS, 32'h0);
    register_write(REG_CONTROL, 32'h2);
    register_check(REG_STATUS, 32'h0);
    pulse_trigger();
    repeat (8) @(posedge clk);
    register_check(REG_STATUS, STATUS_TRIG_IGNORED);
    register_write(REG_STATUS, STATUS_DONE | STATUS_SAMPLE_ERROR);
    register_check(REG_STATUS, STATUS_TRIG_IGNORED);
    register_write(REG_STATUS, STATUS_TRIG_IGNORED);
    register_check(REG_STATUS, 32'h0);

    sram_check_stop("in register accesses with no context running");

    // coefficient words on stopped slices
    for (int s = 0; s < 4; s++) begin
      register_write(coefficient_address(s, 0), 32'h0000_8001 + 32'(s));
      register_write(coefficient_address(s, 63), 32'h0000_7FFE - 32'(s));
      register_write(coefficient_address(s, 64), 32'h0000_0100 << s);
      register_write(coefficient_address(s, 255), 32'h0000_FFFF - 32'(s << 8));
    end
    for (int s = 0; s < 4; s++) begin
      register_check(coefficient_address(s, 0), 32'h0000_8001 + 32'(s));
      register_check(coefficient_address(s, 63), 32'h0000_7FFE - 32'(s));
      register_check(coefficient_address(s, 64), 32'h0000_0100 << s);
      register_check(coefficient_address(s, 255), 32'h0000_FFFF - 32'(s << 8));
    end

    // a measurement with context 1 and context 4 running
    for (int s = 0; s < 4; s++) begin
      register_write(slice_register(s, SLICE_FREQ0), 32'h0);
      register_write(slice_register(s, SLICE_FREQ1), 32'h0);
    end
    register_write(REG_BIN_LENGTH, 32'd48);
    register_write(REG_BIN_COUNT, 32'd4);
    register_write(REG_SWEEP_COUNT, 32'd1);
    register_write(REG_GATE_DELAY, 32'd3);
    register_write(REG_CTX_ENABLE, 32'h12);
    register_write(REG_CONTROL, 32'h1);
    register_check(REG_CTX_RUN, 32'h12);
    register_check(REG_CTX_SETTLED, 32'h0);
    status_check(STATE_ARMED, STATUS_STICKY | STATUS_BIST_BUSY, 32'h0);
    register_check(slice_register(0, SLICE_STATUS), 32'h2);
    register_check(slice_register(1, SLICE_STATUS), 32'h0);
    register_check(slice_register(2, SLICE_STATUS), 32'h1);
    register_check(slice_register(3, SLICE_STATUS), 32'h0);

    // refused before the first sample has reached the running contexts
    register_read_refused(coefficient_address(0, 5));
    register_write_refused(coefficient_address(2, 5), 32'h0000_0505);
    stream_start(PAD_ZERO);

    // refusals while armed
    register_write_refused(REG_CONTROL, 32'h1);
    register_write_refused(REG_GATE_DELAY, 32'd9);
    register_write_refused(REG_BIN_LENGTH, 32'd64);
    register_write_refused(REG_BIN_COUNT, 32'd8);
    register_write_refused(REG_SWEEP_COUNT, 32'd2);
    register_check(REG_GATE_DELAY, 32'd3);
    register_check(REG_BIN_LENGTH, 32'd48);
    register_check(REG_BIN_COUNT, 32'd4);
    register_check(REG_SWEEP_COUNT, 32'd1);
    register_read_refused(coefficient_address(0, 0));
    register_write_refused(coefficient_address(0, 63), 32'h0000_1111);
    register_read_refused(coefficient_address(2, 255));
    register_write_refused(coefficient_address(2, 64), 32'h0000_2222);
    register_check(coefficient_address(1, 0), 32'h0000_8002);
    register_write(coefficient_address(3, 1), 32'h0000_4321);
    register_check(coefficient_address(3, 1), 32'h0000_4321);
    register_write(REG_CTX_ENABLE, 32'h13);
    register_check(REG_CTX_ENABLE, 32'h13);
    register_check(REG_CTX_RUN, 32'h12);
    register_write(REG_CTX_ENABLE, 32'h12);

    // settling, then one sweep of zero input
    wait_register(REG_CTX_SETTLED, 32'hFF, 32'h12, "contexts 1 and 4 settling");
    register_check(slice_register(0, SLICE_STATUS), 32'h22);
    register_check(slice_register(2, SLICE_STATUS), 32'h11);
    expect_zero_input(8'h12, 4, 3);
    stall_after_beat = 1;
    stall_cycles = 3000;
    pulse_trigger();
    while (!stall_active && beats_seen < expect_total) @(posedge clk);
    status_check(STATE_DRAIN, 32'h0, 32'h0);
    register_write_refused(REG_CONTROL, 32'h1);
    register_write_refused(REG_SWEEP_COUNT, 32'd2);
    pulse_trigger();
    while (beats_seen < expect_total) @(posedge clk);
    wait_state(STATE_IDLE, "directed drain");
    status_check(STATE_IDLE, STATUS_STICKY, STATUS_DONE | STATUS_TRIG_IGNORED);
    register_check(REG_SWEEPS_DONE, 32'd1);
    stall_after_beat = 0;
    stall_cycles = 0;

    // sample spacing error, then an abort
    register_write(REG_STATUS, STATUS_STICKY);
    register_write(REG_CONTROL, 32'h1);
    status_check(STATE_ARMED, STATUS_STICKY, 32'h0);
    wait_samples(4);
    stream_spacing = 3;
    wait_samples(3);
    stream_spacing = 4;
    wait_samples(2);
    status_check(STATE_ARMED, STATUS_STICKY, STATUS_SAMPLE_ERROR);
    register_write(REG_STATUS, STATUS_SAMPLE_ERROR);
    register_check(REG_STATUS, STATE_ARMED);
    register_write(REG_CONTROL, 32'h2);
    wait_state(STATE_IDLE, "abort");
    register_check(REG_CTX_RUN, 32'h12);
    register_read_refused(coefficient_address(0, 63));

    // abort in a sweep
    register_write(REG_BIN_LENGTH, 32'd1024);
    register_write(REG_STATUS, STATUS_STICKY);
    register_write(REG_CONTROL, 32'h1);
    pulse_trigger();
    wait_samples(100);
    status_check(STATE_SWEEP, 32'h0, 32'h0);
    register_write(REG_CONTROL, 32'h2);
    wait_state(STATE_IDLE, "abort in a sweep");

    // abort in a drain leaves the beats already sent in order
    register_write(REG_BIN_LENGTH, 32'd16);
    register_write(REG_BIN_COUNT, 32'd128);
    register_write(REG_CONTROL, 32'h1);
    first_beat = expect_total;
    expect_zero_input(8'h12, 128, 1);
    pulse_trigger();
    while (beats_seen < first_beat + 40) @(posedge clk);
    register_write(REG_CONTROL, 32'h2);
    wait_state(STATE_IDLE, "abort in a drain");
    repeat (50) @(posedge clk);
    if (beats_seen >= expect_total) fail("the drain ran to its end through an abort");
    expect_total = beats_seen;
    measurement_beats[measurement_count-1] = beats_seen - first_beat;

    // a measurement after the aborts
    register_write(REG_BIN_COUNT, 32'd4);
    register_write(REG_CONTROL, 32'h1);
    expect_zero_input(8'h12, 4, 1);
    pulse_trigger();
    while (beats_seen < expect_total) @(posedge clk);
    wait_state(STATE_IDLE, "measurement after the aborts");
    status_check(STATE_IDLE, STATUS_DONE, STATUS_DONE);

    // a single bin, drained as soon as its last read-modify-write is written
    register_write(REG_BIN_LENGTH, 32'd32);
    register_write(REG_BIN_COUNT, 32'd1);
    register_write(REG_CONTROL, 32'h1);
    expect_zero_input(8'h12, 1, 2);
    pulse_trigger();
    while (beats_seen < expect_total) @(posedge clk);
    wait_state(STATE_IDLE, "single bin measurement");

    // stopping contexts while idle
    register_write(REG_CTX_ENABLE, 32'h10);
    register_check(REG_CTX_RUN, 32'h10);
    register_check(coefficient_address(0, 63), 32'h0000_7FFE);
    register_write(coefficient_address(0, 63), 32'h0000_3333);
    register_check(coefficient_address(0, 63), 32'h0000_3333);
    register_write_refused(coefficient_address(2, 64), 32'h0000_2222);
    register_write(REG_CTX_ENABLE, 32'h0);
    register_check(REG_CTX_RUN, 32'h0);
    register_check(coefficient_address(2, 255), 32'h0000_FDFF);
    register_check(coefficient_address(2, 64), 32'h0000_0400);
    for (int s = 0; s < 4; s++) register_check(slice_register(s, SLICE_STATUS), 32'h0);
    stream_stop();
    repeat (200) @(posedge clk);
    if (beats_seen != expect_total) fail("beats after the directed drain");
  endtask

  task automatic test_jtag_bist();
    logic [63:0] data_out;
    logic [3:0] captured_ir;
    logic [33:0] captured;

    clear_case("jtag");
    monitor_restart();
    sram_check_start();

    // instructions
    jtag_move(1'b0);
    jtag_idcode_check();
    jtag_ir_scan(IR_IDCODE, captured_ir);
    if (captured_ir !== IR_CAPTURE) fail($sformatf("instruction register captured %b", captured_ir));
    jtag_idcode_check();
    jtag_instruction(IR_BYPASS);
    jtag_dr_scan(16, 64'hA5C3, data_out);
    if (data_out[15:0] !== 16'h4B86) fail($sformatf("BYPASS shifted %h", data_out[15:0]));
    jtag_instruction(4'b0110);
    jtag_dr_scan(8, 64'h81, data_out);
    if (data_out[7:0] !== 8'h02) fail($sformatf("unused code 0110 shifted %h", data_out[7:0]));
    jtag_instruction(4'b0000);
    jtag_dr_scan(8, 64'hFF, data_out);
    if (data_out[7:0] !== 8'hFE) fail($sformatf("unused code 0000 shifted %h", data_out[7:0]));
    jtag_run(JTAG_MOVE, 6, 64'b011111, 64'h0, data_out);
    jtag_idcode_check();

    // pause states
    jtag_paused_scan(1'b0, 32, 13, 64'h0, data_out);
    if (data_out[31:0] !== IDCODE) fail($sformatf("IDCODE read through Pause-DR gave %h", data_out[31:0]));
    jtag_paused_scan(1'b1, 4, 1, {60'h0, IR_BYPASS}, data_out);
    if (data_out[3:0] !== IR_CAPTURE) fail($sformatf("instruction register captured %b before Pause-IR", data_out[3:0]));
    jtag_dr_scan(8, 64'h3C, data_out);
    if (data_out[7:0] !== 8'h78) fail($sformatf("BYPASS after a paused instruction scan shifted %h", data_out[7:0]));
    jtag_paused_scan(1'b1, 4, 3, {60'h0, IR_IDCODE}, data_out);
    jtag_idcode_check();

    // refused while a context is enabled
    register_write(REG_CTX_ENABLE, 32'h40);
    jtag_instruction(IR_MBIST);
    jtag_mbist(1'b1, captured);
    jtag_mbist_check({2'b10, 32'h0}, "start with context 6 enabled");
    register_check(REG_STATUS, 32'h0);
    register_check(REG_BIST_RESULT, 32'h0);
    register_write(REG_CTX_ENABLE, 32'h0);

    // run with everything idle
    sram_check_stop("before the first memory BIST");
    jtag_mbist(1'b1, captured);
    jtag_mbist(1'b0, captured);
    if (captured[33:32] !== 2'b01 || captured[15:0] !== 16'h0)
      fail($sformatf("MBIST register %h after a start, expected BUSY alone", captured));
    register_check(REG_STATUS, STATUS_BIST_BUSY);
    register_write_refused(REG_CTX_ENABLE, 32'h1);
    register_read_refused(REG_CTX_ENABLE);
    register_read_refused(coefficient_address(1, 5));
    register_write_refused(coefficient_address(2, 5), 32'h0000_0505);
    register_write_refused(REG_CONTROL, 32'h1);
    jtag_reset_in_scan(5, 1'b0);
    wait_register(REG_STATUS, STATUS_BIST_BUSY, 32'h0, "memory BIST");
    sram_check_start();
    register_check(REG_CTX_ENABLE, 32'h0);
    register_check(REG_BIST_RESULT, 32'hFFFF_0000);
    jtag_instruction(IR_MBIST);
    jtag_mbist_check({2'b00, 32'hFFFF_0000}, "completed BIST");

    // repeated runs, read back right after the start
    // No March C- can finish within a few TCK cycles, so a capture that shows
    // BUSY must show every done flag cleared by the start.
    for (int idle_cycles = 0; idle_cycles < 8; idle_cycles++) begin
      sram_check_stop("after a memory BIST");
      jtag_mbist(1'b1, captured);
      if (captured !== {2'b00, 32'hFFFF_0000}) fail($sformatf("MBIST register %h before a repeated start", captured));
      if (idle_cycles > 0) jtag_run(JTAG_MOVE, idle_cycles, 64'h0, 64'h0, data_out);
      jtag_mbist(1'b0, captured);
      if (captured[32] === 1'b1 && captured[31:16] !== 16'h0)
        fail($sformatf("done flags %h while BUSY right after a start", captured[31:16]));
      wait_register(REG_STATUS, STATUS_BIST_BUSY, 32'h0, "repeated memory BIST");
      sram_check_start();
      register_check(REG_BIST_RESULT, 32'hFFFF_0000);
      jtag_mbist_check({2'b00, 32'hFFFF_0000}, "repeated BIST");
    end

    // refused start keeps the flags
    register_write(REG_CTX_ENABLE, 32'h01);
    jtag_mbist(1'b1, captured);
    jtag_mbist_check({2'b10, 32'hFFFF_0000}, "start with context 0 enabled");
    register_check(REG_BIST_RESULT, 32'hFFFF_0000);
    register_write(REG_CTX_ENABLE, 32'h0);
    register_write(REG_CONTROL, 32'h1);
    status_check(STATE_ARMED, 32'h0, 32'h0);
    jtag_mbist(1'b1, captured);
    jtag_mbist_check({2'b10, 32'hFFFF_0000}, "start while armed");
    register_write(REG_CONTROL, 32'h2);
    wait_state(STATE_IDLE, "abort");
    sram_check_stop("after the memory BIST runs");

    // the engine measures correctly after a BIST run
    load_case("one_bin");
    monitor_restart();
    configure_case();
    start_case(PAD_NONE);
    finish_case(1'b1);
  endtask

  // each test runs in a process of its own because Verilator inlines every task call,
  // and a single process holding all tests became one C++ function that took minutes to compile
  initial begin
    @(test_start);
    if (test_name == "workload") begin
      test_workload();
      -> test_end;
    end
  end

  initial begin
    @(test_start);
    if (test_name == "idle") begin
      test_idle();
      -> test_end;
    end
  end

  initial begin
    @(test_start);
    if (test_name == "partial") begin
      test_partial();
      -> test_end;
    end
  end

  initial begin
    @(test_start);
    if (test_name == "bins") begin
      test_bins();
      -> test_end;
    end
  end

  initial begin
    @(test_start);
    if (test_name == "extremes") begin
      test_extremes();
      -> test_end;
    end
  end

  initial begin
    @(test_start);
    if (test_name == "sweeps") begin
      test_sweeps();
      -> test_end;
    end
  end

  initial begin
    @(test_start);
    if (test_name == "resets") begin
      test_resets();
      -> test_end;
    end
  end

  initial begin
    @(test_start);
    if (test_name == "access") begin
      test_access();
      -> test_end;
    end
  end

  initial begin
    @(test_start);
    if (test_name == "jtag_bist") begin
      test_jtag_bist();
      -> test_end;
    end
  end

  // run
  initial begin
    failures = 0;
    watchdog_cycles = 0;
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    jtag_trst_n = 1'b0;
    s_axis_tdata = 32'h0;
    s_axis_tvalid = 1'b0;
    trigger = 1'b0;
    m_axis_tready = 1'b0;
    reg_req = 1'b0;
    reg_we = 1'b0;
    reg_addr = 12'h0;
    reg_wdata = 32'h0;
    jtag_tms = 1'b1;
    jtag_tdi = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = 20'h0;
    register_busy = 1'b0;
    last_ack_time = 0;
    command_pending = 1'b0;
    command_kind = ACCESS_ANY;
    command_write = 1'b0;
    command_address = 12'h0;
    command_data = 32'h0;
    command_expected = 32'h0;
    response_data = 32'h0;
    response_error = 1'b0;
    jtag_pending = 1'b0;
    jtag_pause_bit = 0;
    jtag_shifting = 1'b0;
    jtag_was_shifting = 1'b0;
    register_wire_busy = 1'b0;
    idle_checks = 1'b0;
    jtag_kind = JTAG_MOVE;
    jtag_bits = 0;
    jtag_tms_bits = 64'h0;
    jtag_data_in = 64'h0;
    jtag_data_out = 64'h0;
    stream_on = 1'b0;
    stream_finished = 1'b0;
    stream_pad = PAD_NONE;
    stream_spacing = 4;
    stream_phase = 0;
    stream_index = 0;
    presented_index = -1;
    trigger_pending = 1'b0;
    events_enabled = 1'b0;
    register_events_done = 1'b1;
    monitor_enable = 1'b0;
    ready_low_percent = 0;
    stall_after_beat = 0;
    stall_cycles = 0;
    stall_remaining = 0;
    stall_active = 1'b0;
    check_bin_counts = 1'b0;
    check_identical_contexts = 1'b0;
    check_matching_slices = 1'b0;
    data_unknown = 1'b0;
    nonzero_sums = 0;
    check_saturation = 1'b0;
    held_valid = 1'b0;
    reset_edges = 0;
    beats_seen = 0;
    count_sum = 0;
    measurement_count = 0;
    expect_total = 0;
    sample_total = 0;
    trigger_total = 0;
    trigger_next = 0;
    register_event_total = 0;
    case_name = "none";
    shadow_reset();
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (test_name != "workload" && test_name != "idle" && test_name != "partial" && test_name != "bins" &&
        test_name != "extremes" && test_name != "sweeps" && test_name != "resets" && test_name != "access" &&
        test_name != "jtag_bist") begin
      $display("BENCH FAIL unknown test %s", test_name);
      $finish;
    end

    watchdog_cycles = 400000;
    if (test_name == "extremes") watchdog_cycles = 1500000;
    if (test_name == "jtag_bist") watchdog_cycles = 600000;

    // power-on reset of all three domains
    #63.0;
    jtag_trst_n = 1'b1;
    #41.9;
    reg_rst_n = 1'b1;
    #57.7;
    rst_n = 1'b1;
    repeat (8) @(posedge reg_clk);
    idle_checks = 1'b1;
    if (sram_enables::ports != SRAM_PORTS) fail($sformatf("%0d SRAM ports watched, expected %0d", sram_enables::ports, SRAM_PORTS));
    for (int s = 0; s < 4; s++)
      if (slice_clocks::monitors[s] != 1) fail($sformatf("slice %0d clock watched by %0d monitors", s, slice_clocks::monitors[s]));

    -> test_start;
    @(test_end);

    repeat (100) @(posedge clk);
    if (tap_releases == 0 || tap_release_checks == 0) fail("TAP release: jtag_trst_n was never released or never checked");
    $display("TAP release checks %0d over %0d releases, %0d with jtag_tms low, %0d falling edges ahead of the first rising edge",
             tap_release_checks, tap_releases, tap_moving_releases, tap_early_falls);
    if (failures == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d failures in test %s", failures, test_name);
    $finish;
  end

endmodule
