module aclr_cic (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [1:0]  ctx_active,
  input  logic [1:0]  ctx_start,
  input  logic        mix_valid,
  input  logic        mix_ctx,
  input  logic [3:0]  mix_index,
  input  logic [16:0] mix_i,
  input  logic [16:0] mix_q,
  output logic        cic_valid,
  output logic        cic_ctx,
  output logic [3:0]  cic_index,
  output logic [15:0] cic_i,
  output logic [15:0] cic_q
);

  // Stages 1 to 5 are the integrators and 6 to 10 the combs. Every stage
  // holds one adder shared by the four streams {context, component}, which
  // follow each other through the stages on consecutive cycles.
  localparam int STAGES = 10;

  logic               second_valid;
  logic               second_ctx;
  logic [3:0]         second_index;

  logic               entry_valid;
  logic               entry_ctx;
  logic               entry_q;
  logic [3:0]         entry_index;
  logic signed [21:0] entry_value;

  logic               stage_valid [1:STAGES];
  logic               stage_ctx [1:STAGES];
  logic               stage_q [1:STAGES];
  logic [3:0]         stage_index [1:STAGES];
  logic signed [21:0] stage_value [1:STAGES];
  logic signed [21:0] state [1:STAGES][4];

  logic signed [21:0] rounded;

  // component streams
  // The mixer holds both components for two cycles, so I enters with the
  // mixer's valid and Q one cycle later.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      second_valid <= 1'b0;
    end else begin
      second_valid <= mix_valid & ctx_active[mix_ctx];
    end
  end

  always_ff @(posedge clk) begin
    if (mix_valid) begin
      second_ctx <= mix_ctx;
      second_index <= mix_index;
    end
  end

  assign entry_valid = mix_valid | second_valid;
  assign entry_ctx = mix_valid ? mix_ctx : second_ctx;
  assign entry_q = ~mix_valid;
  assign entry_index = mix_valid ? mix_index : second_index;
  assign entry_value = mix_valid ? 22'($signed(mix_i)) : 22'($signed(mix_q));

  // integrators and combs
  for (genvar s = 1; s <= STAGES; s++) begin : g_stage
    logic               previous_valid;
    logic               previous_ctx;
    logic               previous_q;
    logic [3:0]         previous_index;
    logic signed [21:0] previous_value;
    logic               take;
    logic [1:0]         stream;
    logic signed [21:0] result;

    if (s == 1) begin : g_entry
      assign previous_valid = entry_valid;
      assign previous_ctx = entry_ctx;
      assign previous_q = entry_q;
      assign previous_index = entry_index;
      assign previous_value = entry_value;
    end else begin : g_chain
      assign previous_valid = stage_valid[s - 1];
      assign previous_ctx = stage_ctx[s - 1];
      assign previous_q = stage_q[s - 1];
      assign previous_index = stage_index[s - 1];
      assign previous_value = stage_value[s - 1];
    end

    if (s == STAGES / 2 + 1) begin : g_decimate
      assign take = previous_valid & previous_index[0];
    end else begin : g_follow
      assign take = previous_valid;
    end

    assign stream = {previous_ctx, previous_q};

    if (s <= STAGES / 2) begin : g_integrator
      assign result = state[s][stream] + previous_value;
    end else begin : g_comb
      assign result = previous_value - state[s][stream];
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        stage_valid[s] <= 1'b0;
      end else begin
        stage_valid[s] <= take & ctx_active[previous_ctx];
      end
    end

    always_ff @(posedge clk) begin
      if (take) begin
        stage_ctx[s] <= previous_ctx;
        stage_q[s] <= previous_q;
        stage_index[s] <= previous_index;
        stage_value[s] <= result;
      end
    end

    // A start clears the context's state, which also wins over a stale
    // update of the same stream in that cycle.
    for (genvar t = 0; t < 4; t++) begin : g_stream
      always_ff @(posedge clk) begin
        if (ctx_start[t / 2]) begin
          state[s][t] <= '0;
        end else if (take && stream == t) begin
          state[s][t] <= (s <= STAGES / 2) ? result : previous_value;
        end
      end
    end
  end

  // output scaling
  assign rounded = stage_value[STAGES] + 22'sd32;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cic_valid <= 1'b0;
    end else begin
      cic_valid <= stage_valid[STAGES] & stage_q[STAGES] & ctx_active[stage_ctx[STAGES]];
    end
  end

  always_ff @(posedge clk) begin
    if (stage_valid[STAGES] & ~stage_q[STAGES]) begin
      cic_i <= rounded[21:6];
    end
    if (stage_valid[STAGES] & stage_q[STAGES]) begin
      cic_ctx <= stage_ctx[STAGES];
      cic_index <= stage_index[STAGES];
      cic_q <= rounded[21:6];
    end
  end

endmodule
