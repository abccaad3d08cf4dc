module aclr_mbist_ctrl (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        jtag_tck,
  input  logic        jtag_trst_n,

  input  logic        mbist_update,
  output logic [33:0] mbist_capture,

  input  logic [7:0]  ctx_enable,
  input  logic [7:0]  ctx_run,
  input  logic [1:0]  measure_state,
  input  logic [3:0]  slice_clock_on,

  output logic        bist_busy,
  output logic        bist_start,
  output logic [15:0] done_flags,
  output logic [15:0] fail_flags,
  input  logic [15:0] slice_bist_done,
  input  logic [15:0] slice_bist_fail
);

  typedef enum logic [1:0] {
    BIST_IDLE,
    BIST_OPEN,
    BIST_GUARD,
    BIST_COLLECT
  } bist_state_t;

  logic        request_q;
  logic        tap_refused;
  logic        ack_tck;
  logic        ready_tck;
  logic [33:0] status_tck;

  logic        ready_q;
  logic        request_clk;
  logic        ack_q;
  logic        new_request;
  logic        refuse;
  logic        refused_q;
  bist_state_t bist_state;
  logic [2:0]  guard;

  // jtag_tck side

  aclr_sync #(
    .WIDTH (36)
  ) u_tck_sync (
    .clk   (jtag_tck),
    .rst_n (jtag_trst_n),
    .d     ({ack_q, ready_q, refused_q, bist_busy, done_flags, fail_flags}),
    .q     ({ack_tck, ready_tck, status_tck})
  );

  // A start while the core is in reset never reaches it, so it is refused here.
  // A start while the previous handshake is still open is dropped.
  always_ff @(posedge jtag_tck or negedge jtag_trst_n) begin
    if (!jtag_trst_n) begin
      request_q   <= 1'b0;
      tap_refused <= 1'b0;
    end else begin
      if (mbist_update && !request_q && !ack_tck) begin
        request_q   <= ready_tck;
        tap_refused <= !ready_tck;
      end else if (request_q && ack_tck) begin
        request_q <= 1'b0;
      end
    end
  end

  assign mbist_capture = {status_tck[33] || tap_refused, status_tck[32:0]};

  // clk side

  aclr_sync u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request_q),
    .q     (request_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
      ack_q   <= 1'b0;
    end else begin
      ready_q <= 1'b1;
      ack_q   <= request_clk;
    end
  end

  assign new_request = request_clk && !ack_q;
  assign refuse      = (ctx_enable != 8'd0) || (ctx_run != 8'd0) || (measure_state != 2'd0) || bist_busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      refused_q <= 1'b0;
    end else if (new_request) begin
      refused_q <= refuse;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_state <= BIST_IDLE;
      bist_busy  <= 1'b0;
      bist_start <= 1'b0;
      guard      <= 3'd0;
      done_flags <= 16'd0;
      fail_flags <= 16'd0;
    end else begin
      case (bist_state)
        BIST_IDLE: begin
          if (new_request && !refuse) begin
            done_flags <= 16'd0;
            fail_flags <= 16'd0;
            bist_busy  <= 1'b1;
            bist_state <= BIST_OPEN;
          end
        end
        BIST_OPEN: begin
          if (slice_clock_on == 4'hF) begin
            bist_start <= 1'b1;
            guard      <= 3'd7;
            bist_state <= BIST_GUARD;
          end
        end
        // the slices clear their done flags a few cycles after the start
        BIST_GUARD: begin
          bist_start <= 1'b0;
          guard      <= guard - 3'd1;
          if (guard == 3'd0) begin
            bist_state <= BIST_COLLECT;
          end
        end
        default: begin
          done_flags <= slice_bist_done;
          fail_flags <= slice_bist_fail;
          if (slice_bist_done == 16'hFFFF) begin
            bist_busy  <= 1'b0;
            bist_state <= BIST_IDLE;
          end
        end
      endcase
    end
  end

endmodule
