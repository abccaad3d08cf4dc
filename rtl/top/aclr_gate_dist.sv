module aclr_gate_dist (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [7:0]  ctx_run,
  input  logic        gate_start,
  input  logic        gate_open,
  input  logic [6:0]  gate_bin,
  input  logic        gate_bin_end,
  input  logic        gate_sweep_end,

  output logic [7:0]  slice_gate_run,
  output logic [3:0]  slice_gate_start,
  output logic [3:0]  slice_gate_open,
  output logic [27:0] slice_gate_bin,
  output logic [3:0]  slice_gate_bin_end,
  output logic [3:0]  slice_gate_sweep_end
);

  logic [10:0] timer;

  assign timer = {gate_start, gate_open, gate_bin, gate_bin_end, gate_sweep_end};

  // One register stage per slice, placed at its slice. Each copy compares
  // against its own value, which also keeps synthesis from merging the copies.
  for (genvar s = 0; s < 4; s++) begin : gen_slice
    logic [12:0] source;
    logic [12:0] stage;

    assign source = {ctx_run[2*s +: 2], timer};

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        stage <= '0;
      end else if (stage != source) begin
        stage <= source;
      end
    end

    assign slice_gate_run[2*s +: 2] = stage[12:11];
    assign slice_gate_start[s]      = stage[10];
    assign slice_gate_open[s]       = stage[9];
    assign slice_gate_bin[7*s +: 7] = stage[8:2];
    assign slice_gate_bin_end[s]    = stage[1];
    assign slice_gate_sweep_end[s]  = stage[0];
  end

endmodule
