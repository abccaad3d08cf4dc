module aclr_sample_dist (
  input  logic         sample_clk,
  input  logic         rst_n,
  input  logic [31:0]  s_axis_tdata,
  input  logic         s_axis_tvalid,
  input  logic [7:0]   ctx_run,

  output logic [3:0]   smp_valid,
  output logic [127:0] smp_data,
  output logic [15:0]  smp_index,
  output logic         sample_error,
  output logic         sample_busy
);

  logic        accept;
  logic        input_valid;
  logic [31:0] input_data;
  logic [3:0]  next_index;
  logic [1:0]  spacing;
  logic [3:0]  slice_run;

  assign accept = s_axis_tvalid && (ctx_run != 8'd0);

  // input registers at the pins
  always_ff @(posedge sample_clk or negedge rst_n) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= accept;
    end
  end

  always_ff @(posedge sample_clk) begin
    if (accept) begin
      input_data <= s_axis_tdata;
    end
  end

  // sample index and spacing check
  always_ff @(posedge sample_clk or negedge rst_n) begin
    if (!rst_n) begin
      next_index   <= 4'd0;
      spacing      <= 2'd0;
      sample_error <= 1'b0;
    end else begin
      if (input_valid) begin
        next_index <= next_index + 4'd1;
      end
      if (accept) begin
        spacing <= 2'd3;
      end else if (spacing != 2'd0) begin
        spacing <= spacing - 2'd1;
      end
      sample_error <= accept && (spacing != 2'd0);
    end
  end

  // distribution, one register stage per slice
  // A slice without a running context gets no valid, so that it never
  // holds a stale sample when its own clock stops.
  for (genvar s = 0; s < 4; s++) begin : gen_slice
    assign slice_run[s] = (ctx_run[2*s +: 2] != 2'd0);

    always_ff @(posedge sample_clk or negedge rst_n) begin
      if (!rst_n) begin
        smp_valid[s] <= 1'b0;
      end else begin
        smp_valid[s] <= input_valid && slice_run[s];
      end
    end

    always_ff @(posedge sample_clk) begin
      if (input_valid && slice_run[s]) begin
        smp_data[32*s +: 32] <= input_data;
        smp_index[4*s +: 4]  <= next_index;
      end
    end
  end

  // keeps the gated clock running until the path holds no valid and the
  // spacing check has expired
  assign sample_busy = input_valid || (smp_valid != 4'd0) || (spacing != 2'd0) || sample_error;

endmodule
