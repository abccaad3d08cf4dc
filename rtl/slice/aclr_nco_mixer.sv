module aclr_nco_mixer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        smp_valid,
  input  logic [31:0] smp_data,
  input  logic [3:0]  smp_index,
  input  logic [1:0]  ctx_active,
  input  logic [1:0]  ctx_start,
  input  logic [31:0] freq0,
  input  logic [31:0] freq1,
  output logic        mix_valid,
  output logic        mix_ctx,
  output logic [3:0]  mix_index,
  output logic [16:0] mix_i,
  output logic [16:0] mix_q
);

  logic [1:0]         run;
  logic [31:0]        freq [2];
  logic [31:0]        phase [2];
  logic [9:0]         table_phase [2];
  logic [2:1]         step0;
  logic [4:1]         step1;

  logic               lookup_valid;
  logic               lookup_ctx;
  logic               lookup_sine;
  logic [9:0]         lookup_phase;
  logic [1:0]         quadrant;
  logic [7:0]         table_index;
  logic [14:0]        table_value;

  logic               magnitude_valid;
  logic               magnitude_ctx;
  logic               magnitude_sine;
  logic               magnitude_negative;
  logic [14:0]        magnitude;

  logic               coefficient_valid;
  logic               coefficient_ctx;
  logic               coefficient_sine;
  logic signed [15:0] coefficient;

  logic signed [15:0] sample_i;
  logic signed [15:0] sample_q;
  logic [3:0]         sample_index;

  logic               partial_valid;
  logic               partial_ctx;
  logic               partial_sine;
  logic [3:0]         partial_index;
  logic signed [15:0] partial [2][4];

  logic               product_valid;
  logic               product_ctx;
  logic               product_sine;
  logic [3:0]         product_index;
  logic signed [31:0] product_a;
  logic signed [31:0] product_b;

  logic [3:0]         cosine_index;
  logic signed [31:0] cosine_a;
  logic signed [31:0] cosine_b;
  logic signed [31:0] sum_i;
  logic signed [31:0] sum_q;

  assign freq[0] = freq0;
  assign freq[1] = freq1;

  // phase accumulators
  assign run = (ctx_active | ctx_start) & {2{smp_valid}};

  for (genvar c = 0; c < 2; c++) begin : g_phase
    always_ff @(posedge clk) begin
      if (run[c]) begin
        phase[c] <= (ctx_start[c] ? 32'd0 : phase[c]) + freq[c];
        table_phase[c] <= ctx_start[c] ? 10'd0 : phase[c][31:22];
      end
    end
  end

  // slot steps
  // Every sample owns four cycles: the table is read for cosine and sine of
  // context 0 in steps 1 and 2 and of context 1 in steps 3 and 4.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step0 <= '0;
      step1 <= '0;
    end else begin
      step0 <= {step0[1] & ctx_active[0], run[0]};
      step1 <= {step1[3:1] & {3{ctx_active[1]}}, run[1]};
    end
  end

  // sine table lookup
  assign lookup_valid = step0[1] | step0[2] | step1[3] | step1[4];
  assign lookup_ctx = step1[3] | step1[4];
  assign lookup_sine = step0[2] | step1[4];
  assign lookup_phase = table_phase[lookup_ctx];
  assign quadrant = lookup_phase[9:8] + {1'b0, ~lookup_sine};
  assign table_index = quadrant[0] ? ~lookup_phase[7:0] : lookup_phase[7:0];

  aclr_sine_table u_table (
    .index (table_index),
    .value (table_value)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      magnitude_valid <= 1'b0;
    end else begin
      magnitude_valid <= lookup_valid & ctx_active[lookup_ctx];
    end
  end

  always_ff @(posedge clk) begin
    if (lookup_valid) begin
      magnitude_ctx <= lookup_ctx;
      magnitude_sine <= lookup_sine;
      magnitude_negative <= quadrant[1];
      magnitude <= table_value;
    end
  end

  // coefficient sign
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      coefficient_valid <= 1'b0;
    end else begin
      coefficient_valid <= magnitude_valid & ctx_active[magnitude_ctx];
    end
  end

  always_ff @(posedge clk) begin
    if (magnitude_valid) begin
      coefficient_ctx <= magnitude_ctx;
      coefficient_sine <= magnitude_sine;
      coefficient <= magnitude_negative ? -$signed({1'b0, magnitude}) : $signed({1'b0, magnitude});
    end
  end

  // sample hold
  // The sample is copied in step 2 because the multipliers use it up to
  // step 6, after the next sample has replaced the pin register.
  always_ff @(posedge clk) begin
    if (step0[2] | step1[2]) begin
      sample_i <= smp_data[15:0];
      sample_q <= smp_data[31:16];
      sample_index <= smp_index;
    end
  end

  // partial products
  // Multiplier a takes I and b takes Q. Both operands of each 16 x 16
  // product are split at bit 8, and the four 8 x 8 products are added in the
  // next stage. Signed high bytes and unsigned low bytes keep every partial
  // within 16 bits.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      partial_valid <= 1'b0;
    end else begin
      partial_valid <= coefficient_valid & ctx_active[coefficient_ctx];
    end
  end

  always_ff @(posedge clk) begin
    if (coefficient_valid) begin
      partial_ctx <= coefficient_ctx;
      partial_sine <= coefficient_sine;
      partial_index <= sample_index;
      partial[0][0] <= $signed(sample_i[15:8]) * $signed(coefficient[15:8]);
      partial[0][1] <= $signed(sample_i[15:8]) * $signed({1'b0, coefficient[7:0]});
      partial[0][2] <= $signed({1'b0, sample_i[7:0]}) * $signed(coefficient[15:8]);
      partial[0][3] <= 16'(sample_i[7:0] * coefficient[7:0]);
      partial[1][0] <= $signed(sample_q[15:8]) * $signed(coefficient[15:8]);
      partial[1][1] <= $signed(sample_q[15:8]) * $signed({1'b0, coefficient[7:0]});
      partial[1][2] <= $signed({1'b0, sample_q[7:0]}) * $signed(coefficient[15:8]);
      partial[1][3] <= 16'(sample_q[7:0] * coefficient[7:0]);
    end
  end

  // products
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= partial_valid & ctx_active[partial_ctx];
    end
  end

  always_ff @(posedge clk) begin
    if (partial_valid) begin
      product_ctx <= partial_ctx;
      product_sine <= partial_sine;
      product_index <= partial_index;
      product_a <= (32'(partial[0][0]) <<< 16) + (32'(partial[0][1]) <<< 8) + (32'(partial[0][2]) <<< 8) + 32'($unsigned(partial[0][3]));
      product_b <= (32'(partial[1][0]) <<< 16) + (32'(partial[1][1]) <<< 8) + (32'(partial[1][2]) <<< 8) + 32'($unsigned(partial[1][3]));
    end
  end

  // cosine products wait for the sine products
  always_ff @(posedge clk) begin
    if (product_valid & ~product_sine) begin
      cosine_index <= product_index;
      cosine_a <= product_a;
      cosine_b <= product_b;
    end
  end

  // rotate and round
  assign sum_i = cosine_a + product_b + 32'sd16384;
  assign sum_q = cosine_b - product_a + 32'sd16384;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mix_valid <= 1'b0;
    end else begin
      mix_valid <= product_valid & product_sine & ctx_active[product_ctx];
    end
  end

  always_ff @(posedge clk) begin
    if (product_valid & product_sine) begin
      mix_ctx <= product_ctx;
      mix_index <= cosine_index;
      mix_i <= sum_i[31:15];
      mix_q <= sum_q[31:15];
    end
  end

endmodule
