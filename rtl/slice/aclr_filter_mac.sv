module aclr_filter_mac (
  input  logic               clk,
  input  logic               load,
  input  logic               multiply,
  input  logic               accumulate,
  input  logic               first,
  input  logic signed [15:0] coef,
  input  logic signed [15:0] sample,
  output logic signed [17:0] result
);

  localparam logic signed [39:0] ROUNDING = 40'sd8192;
  localparam logic signed [17:0] LARGEST = 18'sd131071;

  logic signed [15:0] coef_held;
  logic signed [15:0] sample_held;
  logic signed [23:0] product_high;
  logic signed [24:0] product_low;
  logic               restart;
  logic signed [39:0] accumulator;
  logic signed [25:0] scaled;
  logic               in_range;

  // operand registers
  // Every MAC holds its own copy of the broadcast tap, so that a register bit
  // drives two multipliers and not sixteen. The copies are equal, so keep
  // stops synthesis from merging them.
  (* keep *)
  always_ff @(posedge clk) begin
    if (load) begin
      coef_held <= coef;
      sample_held <= sample;
    end
  end

  // split product
  // A single 16 x 16 multiplier takes about 6.7 ns at the slow corner, so
  // the sample is cut into a signed high byte and an unsigned low byte. The
  // two 16 x 8 products are added in the accumulate stage.
  always_ff @(posedge clk) begin
    if (multiply) begin
      product_high <= coef_held * $signed(sample_held[15:8]);
      product_low <= coef_held * $signed({1'b0, sample_held[7:0]});
    end
  end

  // The first-tap flag is held here, next to its own accumulator, because a
  // shared flag would fan out to all 320 accumulator bits of the filter.
  (* keep *)
  always_ff @(posedge clk) begin
    if (multiply) begin
      restart <= first;
    end
  end

  // accumulate
  // The rounding constant 2**13 is loaded with the first product of a block,
  // so the result needs only a shift and a clamp.
  always_ff @(posedge clk) begin
    if (accumulate) begin
      accumulator <= (restart ? ROUNDING : accumulator) + (40'(product_high) <<< 8) + 40'(product_low);
    end
  end

  // shift and clamp
  assign scaled = accumulator[39:14];
  assign in_range = (scaled[25:17] == '0) || ((scaled[25:17] == '1) && (scaled[16:0] != '0));
  assign result = in_range ? scaled[17:0] : (scaled[25] ? -LARGEST : LARGEST);

endmodule
