module aclr_sweep_timer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        trigger,

  input  logic        start_command,
  input  logic        abort_command,
  input  logic [7:0]  ctx_enable,
  input  logic [15:0] gate_delay,
  input  logic [15:0] bin_length,
  input  logic [6:0]  last_bin,
  input  logic [15:0] sweep_count,

  output logic [1:0]  measure_state,
  output logic [7:0]  ctx_run,
  output logic [15:0] sweeps_done,
  output logic        done_event,
  output logic        trigger_ignored_event,

  output logic        gate_start,
  output logic        gate_open,
  output logic [6:0]  gate_bin,
  output logic        gate_bin_end,
  output logic        gate_sweep_end,

  input  logic [3:0]  trc_busy,
  input  logic        collector_busy,
  output logic        drain_start,
  input  logic        drain_done
);

  localparam logic [1:0] STATE_IDLE  = 2'd0;
  localparam logic [1:0] STATE_ARMED = 2'd1;
  localparam logic [1:0] STATE_SWEEP = 2'd2;
  localparam logic [1:0] STATE_DRAIN = 2'd3;

  logic        trigger_q;
  logic        trigger_last_q;
  logic        trigger_rise;
  logic [15:0] delay_count;
  logic [15:0] bin_remaining;
  logic [15:0] bin_reload;
  logic        bin_final;
  logic        sweep_final;
  logic [15:0] sweeps_next;
  logic [2:0]  drain_wait;
  logic        draining;
  logic        open_gate;
  logic        drain_ready;

  // trigger input register, sampled in every state so that ignored edges are seen
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      trigger_q      <= 1'b0;
      trigger_last_q <= 1'b0;
    end else begin
      trigger_q      <= trigger;
      trigger_last_q <= trigger_q;
    end
  end

  assign trigger_rise          = trigger_q && !trigger_last_q;
  assign trigger_ignored_event = trigger_rise && (measure_state != STATE_ARMED);

  assign bin_reload  = bin_length - 16'd1;
  assign bin_final   = (gate_bin == last_bin);
  assign sweeps_next = sweeps_done + 16'd1;
  assign sweep_final = (sweeps_next == sweep_count);
  assign open_gate   = ((measure_state == STATE_ARMED) && trigger_rise && (gate_delay == 16'd0)) ||
                       ((measure_state == STATE_SWEEP) && !gate_open && (delay_count == 16'd0));
  assign drain_ready = (drain_wait == 3'd0) && (trc_busy == 4'd0) && !collector_busy;
  assign done_event  = (measure_state == STATE_DRAIN) && draining && drain_done;

  // measurement state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      measure_state <= STATE_IDLE;
      ctx_run       <= 8'd0;
      sweeps_done   <= 16'd0;
      drain_wait    <= 3'd0;
      draining      <= 1'b0;
      drain_start   <= 1'b0;
    end else begin
      drain_start <= 1'b0;
      case (measure_state)
        STATE_IDLE: begin
          if (start_command) begin
            ctx_run       <= ctx_enable;
            sweeps_done   <= 16'd0;
            measure_state <= STATE_ARMED;
          end else if ((ctx_run & ctx_enable) != ctx_run) begin
            ctx_run <= ctx_run & ctx_enable;
          end
        end
        STATE_ARMED: begin
          if (abort_command) begin
            measure_state <= STATE_IDLE;
          end else if (trigger_rise) begin
            measure_state <= STATE_SWEEP;
          end
        end
        STATE_SWEEP: begin
          if (abort_command) begin
            measure_state <= STATE_IDLE;
          end else if (gate_open && gate_bin_end && bin_final) begin
            sweeps_done <= sweeps_next;
            if (sweep_final) begin
              drain_wait    <= 3'd7;
              measure_state <= STATE_DRAIN;
            end else begin
              measure_state <= STATE_ARMED;
            end
          end
        end
        default: begin
          if (abort_command) begin
            draining      <= 1'b0;
            measure_state <= STATE_IDLE;
          end else if (!draining) begin
            if (drain_wait != 3'd0) begin
              drain_wait <= drain_wait - 3'd1;
            end else if (drain_ready) begin
              drain_start <= 1'b1;
              draining    <= 1'b1;
            end
          end else if (drain_done) begin
            draining      <= 1'b0;
            measure_state <= STATE_IDLE;
          end
        end
      endcase
    end
  end

  // gate delay and bins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      delay_count    <= 16'd0;
      bin_remaining  <= 16'd0;
      gate_open      <= 1'b0;
      gate_bin       <= 7'd0;
      gate_bin_end   <= 1'b0;
      gate_sweep_end <= 1'b0;
    end else if (abort_command && (measure_state != STATE_IDLE)) begin
      gate_open      <= 1'b0;
      gate_bin       <= 7'd0;
      gate_bin_end   <= 1'b0;
      gate_sweep_end <= 1'b0;
    end else if (open_gate) begin
      gate_open     <= 1'b1;
      gate_bin      <= 7'd0;
      bin_remaining <= bin_reload;
    end else if ((measure_state == STATE_ARMED) && trigger_rise) begin
      delay_count <= gate_delay - 16'd1;
    end else if (measure_state == STATE_SWEEP) begin
      if (!gate_open) begin
        delay_count <= delay_count - 16'd1;
      end else if (gate_bin_end) begin
        gate_bin_end   <= 1'b0;
        gate_sweep_end <= 1'b0;
        if (bin_final) begin
          gate_open <= 1'b0;
          gate_bin  <= 7'd0;
        end else begin
          gate_bin      <= gate_bin + 7'd1;
          bin_remaining <= bin_reload;
        end
      end else begin
        bin_remaining  <= bin_remaining - 16'd1;
        gate_bin_end   <= (bin_remaining == 16'd1);
        gate_sweep_end <= (bin_remaining == 16'd1) && bin_final;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gate_start <= 1'b0;
    end else if (start_command || gate_start) begin
      gate_start <= start_command;
    end
  end

endmodule
