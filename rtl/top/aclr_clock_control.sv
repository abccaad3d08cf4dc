module aclr_clock_control (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       test_mode,

  input  logic [7:0] ctx_run,
  input  logic [3:0] cfg_clock_request,
  input  logic [3:0] trace_clock_request,
  input  logic [3:0] trc_busy,
  input  logic       bist_busy,
  input  logic       sample_busy,

  output logic [3:0] slice_clk,
  output logic [3:0] slice_clock_on,
  output logic       sample_clk
);

  localparam logic [4:0] HOLD_CYCLES = 5'd16;

  logic [3:0] activity;
  logic       sample_enable;

  // slice clocks
  // Each clock runs on for 16 cycles after its last user, so that the slice
  // can finish its pipeline and stop its contexts. It also runs for 16 cycles
  // after the core reset, which the slice's own reset stage needs to release.
  for (genvar s = 0; s < 4; s++) begin : gen_slice
    logic [4:0] hold;

    assign activity[s] = (ctx_run[2*s +: 2] != 2'd0) || cfg_clock_request[s] || trace_clock_request[s] ||
                         trc_busy[s] || bist_busy;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        hold <= HOLD_CYCLES;
      end else if (activity[s]) begin
        hold <= HOLD_CYCLES;
      end else if (hold != 5'd0) begin
        hold <= hold - 5'd1;
      end
    end

    // the enable register sits beside its gate on the ungated clock
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        slice_clock_on[s] <= 1'b1;
      end else begin
        slice_clock_on[s] <= activity[s] || (hold != 5'd0);
      end
    end

    aclr_clock_gate u_slice_gate (
      .CLK  (clk),
      .GATE (slice_clock_on[s]),
      .SCE  (test_mode),
      .GCLK (slice_clk[s])
    );
  end

  // sample input and distribution registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_enable <= 1'b0;
    end else begin
      sample_enable <= (ctx_run != 8'd0) || sample_busy;
    end
  end

  aclr_clock_gate u_sample_gate (
    .CLK  (clk),
    .GATE (sample_enable),
    .SCE  (test_mode),
    .GCLK (sample_clk)
  );

endmodule
