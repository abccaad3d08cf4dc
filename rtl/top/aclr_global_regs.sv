module aclr_global_regs (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         access_req,
  input  logic         access_we,
  input  logic [11:0]  access_addr,
  input  logic [31:0]  access_wdata,
  output logic         access_done,
  output logic [31:0]  access_rdata,
  output logic         access_err,

  output logic         start_command,
  output logic         abort_command,
  output logic [7:0]   ctx_enable,
  output logic [15:0]  gate_delay,
  output logic [15:0]  bin_length,
  output logic [6:0]   last_bin,
  output logic [15:0]  sweep_count,
  input  logic [1:0]   measure_state,
  input  logic [7:0]   ctx_run,
  input  logic [15:0]  sweeps_done,
  input  logic         done_event,
  input  logic         trigger_ignored_event,
  input  logic         sample_error_event,

  input  logic         bist_busy,
  input  logic [15:0]  bist_done,
  input  logic [15:0]  bist_fail,

  output logic [3:0]   cfg_clock_request,
  input  logic [3:0]   slice_clock_on,
  output logic [3:0]   cfg_req,
  output logic         cfg_we,
  output logic [8:0]   cfg_addr,
  output logic [31:0]  cfg_wdata,
  input  logic [3:0]   cfg_ack,
  input  logic [127:0] cfg_rdata,
  input  logic [3:0]   cfg_err
);

  localparam logic [1:0]  STATE_IDLE = 2'd0;
  localparam logic [31:0] ENGINE_ID  = 32'h41434C52;

  localparam logic [3:0] ADDR_ENGINE_ID   = 4'h0;
  localparam logic [3:0] ADDR_CONTROL     = 4'h1;
  localparam logic [3:0] ADDR_STATUS      = 4'h2;
  localparam logic [3:0] ADDR_CTX_ENABLE  = 4'h3;
  localparam logic [3:0] ADDR_CTX_RUN     = 4'h4;
  localparam logic [3:0] ADDR_CTX_SETTLED = 4'h5;
  localparam logic [3:0] ADDR_GATE_DELAY  = 4'h6;
  localparam logic [3:0] ADDR_BIN_LENGTH  = 4'h7;
  localparam logic [3:0] ADDR_BIN_COUNT   = 4'h8;
  localparam logic [3:0] ADDR_SWEEP_COUNT = 4'h9;
  localparam logic [3:0] ADDR_SWEEPS_DONE = 4'hA;
  localparam logic [3:0] ADDR_BIST_RESULT = 4'hB;

  // slice register holding the settled flags
  localparam logic [8:0] SLICE_STATUS_ADDR = 9'h103;

  typedef enum logic [1:0] {
    SLICE_IDLE,
    SLICE_CLOCK,
    SLICE_WAIT,
    SLICE_REPLY
  } slice_state_t;

  logic         is_slice;
  logic         is_global;
  logic         is_coefficient;
  logic [1:0]   access_slice;
  logic [3:0]   register_index;
  logic         mapped;
  logic         idle;
  logic         write;
  logic         read;
  logic         range_ok;
  logic         refused;
  logic [31:0]  global_rdata;
  logic         settled_read;
  logic [7:0]   bin_count;

  logic         done_flag;
  logic         trigger_ignored_flag;
  logic         sample_error_flag;
  logic [31:0]  status_word;

  slice_state_t slice_state;
  logic [1:0]   target_slice;
  logic         polling;
  logic [7:0]   settled_q;
  logic [1:0]   target_run;
  logic [31:0]  target_rdata;
  logic         target_err;
  logic         poll_skip;
  logic         poll_last;

  // decode

  assign is_slice       = !access_addr[11];
  assign is_global      = access_addr[11];
  assign is_coefficient = is_slice && !access_addr[8];
  assign access_slice   = access_addr[10:9];
  assign register_index = access_addr[3:0];
  assign mapped         = (access_addr[10:4] == 7'd0) && (register_index <= ADDR_BIST_RESULT);
  assign idle           = (measure_state == STATE_IDLE);
  assign write          = access_req && access_we && is_global;
  assign read           = access_req && !access_we && is_global;
  assign settled_read   = read && mapped && (register_index == ADDR_CTX_SETTLED);

  // a count of 128 wraps to 0 in seven bits, so its last bin is 127
  assign last_bin = bin_count[6:0] - 7'd1;

  always_comb begin
    range_ok = 1'b1;
    case (register_index)
      ADDR_GATE_DELAY: range_ok = (access_wdata[31:16] == 16'd0);
      ADDR_BIN_LENGTH: range_ok = (access_wdata[31:16] == 16'd0) && (access_wdata[15:4] != 12'd0);
      ADDR_BIN_COUNT: range_ok = (access_wdata != 32'd0) && (access_wdata <= 32'd128);
      ADDR_SWEEP_COUNT: range_ok = (access_wdata[31:16] == 16'd0) && (access_wdata[15:0] != 16'd0);
      default: range_ok = 1'b1;
    endcase
  end

  // refusals of global accesses
  always_comb begin
    refused = 1'b0;
    if (!mapped) begin
      refused = 1'b1;
    end else begin
      case (register_index)
        ADDR_ENGINE_ID,
        ADDR_CTX_RUN,
        ADDR_CTX_SETTLED,
        ADDR_SWEEPS_DONE,
        ADDR_BIST_RESULT: refused = access_we;
        ADDR_CONTROL: refused = bist_busy || (access_we && access_wdata[0] && !idle);
        ADDR_CTX_ENABLE: refused = bist_busy;
        ADDR_GATE_DELAY,
        ADDR_BIN_LENGTH,
        ADDR_BIN_COUNT,
        ADDR_SWEEP_COUNT: refused = access_we && (!idle || !range_ok);
        default: refused = 1'b0;
      endcase
    end
  end

  assign status_word = {23'd0, bist_busy, 1'b0, sample_error_flag, trigger_ignored_flag, done_flag, 2'd0, measure_state};

  always_comb begin
    global_rdata = 32'd0;
    case (register_index)
      ADDR_ENGINE_ID: global_rdata = ENGINE_ID;
      ADDR_STATUS: global_rdata = status_word;
      ADDR_CTX_ENABLE: global_rdata = {24'd0, ctx_enable};
      ADDR_CTX_RUN: global_rdata = {24'd0, ctx_run};
      ADDR_GATE_DELAY: global_rdata = {16'd0, gate_delay};
      ADDR_BIN_LENGTH: global_rdata = {16'd0, bin_length};
      ADDR_BIN_COUNT: global_rdata = {24'd0, bin_count};
      ADDR_SWEEP_COUNT: global_rdata = {16'd0, sweep_count};
      ADDR_SWEEPS_DONE: global_rdata = {16'd0, sweeps_done};
      ADDR_BIST_RESULT: global_rdata = {bist_done, bist_fail};
      default: global_rdata = 32'd0;
    endcase
  end

  // measurement commands
  // The commands leave through registers, because the sweep timer and the
  // collector sit at the far ends of the strip.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_command <= 1'b0;
      abort_command <= 1'b0;
    end else begin
      start_command <= write && mapped && (register_index == ADDR_CONTROL) && !refused && access_wdata[0];
      abort_command <= write && mapped && (register_index == ADDR_CONTROL) && !refused && access_wdata[1] && !access_wdata[0];
    end
  end

  // configuration registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ctx_enable  <= 8'd0;
      gate_delay  <= 16'd0;
      bin_length  <= 16'd16;
      bin_count   <= 8'd128;
      sweep_count <= 16'd1;
    end else if (write && mapped && !refused) begin
      case (register_index)
        ADDR_CTX_ENABLE: ctx_enable <= access_wdata[7:0];
        ADDR_GATE_DELAY: gate_delay <= access_wdata[15:0];
        ADDR_BIN_LENGTH: bin_length <= access_wdata[15:0];
        ADDR_BIN_COUNT: bin_count <= access_wdata[7:0];
        ADDR_SWEEP_COUNT: sweep_count <= access_wdata[15:0];
        default: begin
        end
      endcase
    end
  end

  // sticky status bits
  // An event wins over a write of 1 in the same cycle, so that no event is lost.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done_flag            <= 1'b0;
      trigger_ignored_flag <= 1'b0;
      sample_error_flag    <= 1'b0;
    end else begin
      if (done_event) begin
        done_flag <= 1'b1;
      end else if (write && mapped && (register_index == ADDR_STATUS) && access_wdata[4]) begin
        done_flag <= 1'b0;
      end
      if (trigger_ignored_event) begin
        trigger_ignored_flag <= 1'b1;
      end else if (write && mapped && (register_index == ADDR_STATUS) && access_wdata[5]) begin
        trigger_ignored_flag <= 1'b0;
      end
      if (sample_error_event) begin
        sample_error_flag <= 1'b1;
      end else if (write && mapped && (register_index == ADDR_STATUS) && access_wdata[6]) begin
        sample_error_flag <= 1'b0;
      end
    end
  end

  // slice accesses and the settled poll

  assign target_run   = ctx_run[2*target_slice +: 2];
  assign target_rdata = cfg_rdata[32*target_slice +: 32];
  assign target_err   = cfg_err[target_slice];
  assign poll_skip    = polling && (target_run == 2'd0);
  assign poll_last    = (target_slice == 2'd3);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slice_state  <= SLICE_IDLE;
      target_slice <= 2'd0;
      polling      <= 1'b0;
      settled_q    <= 8'd0;
      cfg_req      <= 4'd0;
    end else begin
      cfg_req <= 4'd0;
      case (slice_state)
        SLICE_IDLE: begin
          if (access_req && is_slice && !(is_coefficient && bist_busy)) begin
            target_slice <= access_slice;
            polling      <= 1'b0;
            slice_state  <= SLICE_CLOCK;
          end else if (settled_read) begin
            target_slice <= 2'd0;
            polling      <= 1'b1;
            settled_q    <= 8'd0;
            slice_state  <= SLICE_CLOCK;
          end
        end
        SLICE_CLOCK: begin
          if (poll_skip) begin
            target_slice <= target_slice + 2'd1;
            if (poll_last) begin
              slice_state <= SLICE_REPLY;
            end
          end else if (slice_clock_on[target_slice]) begin
            cfg_req[target_slice] <= 1'b1;
            slice_state           <= SLICE_WAIT;
          end
        end
        SLICE_WAIT: begin
          if (cfg_ack[target_slice]) begin
            if (polling) begin
              for (int s = 0; s < 4; s++) begin
                if (target_slice == s) begin
                  settled_q[2*s +: 2] <= target_rdata[5:4] & target_run;
                end
              end
              target_slice                   <= target_slice + 2'd1;
              if (poll_last) begin
                slice_state <= SLICE_REPLY;
              end else begin
                slice_state <= SLICE_CLOCK;
              end
            end else begin
              slice_state <= SLICE_IDLE;
            end
          end
        end
        default: begin
          polling     <= 1'b0;
          slice_state <= SLICE_IDLE;
        end
      endcase
    end
  end

  // configuration bus, shared by the four slices
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_we    <= 1'b0;
      cfg_addr  <= 9'd0;
      cfg_wdata <= 32'd0;
    end else if (slice_state == SLICE_IDLE) begin
      if (access_req && is_slice) begin
        cfg_we    <= access_we;
        cfg_addr  <= access_addr[8:0];
        cfg_wdata <= access_wdata;
      end else if (settled_read) begin
        cfg_we    <= 1'b0;
        cfg_addr  <= SLICE_STATUS_ADDR;
        cfg_wdata <= 32'd0;
      end
    end
  end

  always_comb begin
    cfg_clock_request = 4'd0;
    if ((slice_state == SLICE_CLOCK) || (slice_state == SLICE_WAIT)) begin
      cfg_clock_request[target_slice] = 1'b1;
    end
  end

  // answer to the register port
  always_comb begin
    access_done  = 1'b0;
    access_rdata = 32'd0;
    access_err   = 1'b0;
    if (access_req && is_global && !settled_read) begin
      access_done = 1'b1;
      access_err  = refused;
      if (!refused && !access_we) begin
        access_rdata = global_rdata;
      end
    end else if (access_req && is_coefficient && bist_busy) begin
      access_done = 1'b1;
      access_err  = 1'b1;
    end else if ((slice_state == SLICE_WAIT) && !polling && cfg_ack[target_slice]) begin
      access_done  = 1'b1;
      access_rdata = target_rdata;
      access_err   = target_err;
    end else if (slice_state == SLICE_REPLY) begin
      access_done  = 1'b1;
      access_rdata = {24'd0, settled_q};
    end
  end

endmodule
