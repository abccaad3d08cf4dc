module aclr_filter_context #(
  parameter int CONTEXT = 0,
  parameter int START_DELAY = 0,
  parameter int N_LANES = 4,
  parameter int TAPS = 32
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     active,
  input  logic                     cic_valid,
  input  logic [3:0]               cic_index,
  input  logic [15:0]              cic_i,
  input  logic [15:0]              cic_q,
  output logic                     dl_wen,
  output logic [7:0]               dl_waddr,
  output logic [31:0]              dl_wdata,
  output logic                     dl_ren,
  output logic [7:0]               dl_raddr,
  input  logic [31:0]              dl_rdata,
  output logic [N_LANES-1:0][31:0] lane_sample,
  output logic                     coef_request,
  output logic [4:0]               coef_tap,
  input  logic                     block_done,
  input  logic [N_LANES-1:0][17:0] result_i,
  input  logic [N_LANES-1:0][17:0] result_q,
  output logic                     release_valid,
  output logic [17:0]              release_i,
  output logic [17:0]              release_q
);

  localparam int CHAIN_LENGTH = 2 * N_LANES - 2;
  localparam int READ_COUNT = TAPS + CHAIN_LENGTH;
  localparam logic [3:0] TRIGGER_INDEX = 4'(15 + 8 * CONTEXT);
  localparam logic [5:0] LAST_READ = 6'(READ_COUNT - 1);
  localparam logic [5:0] FIRST_TAP_READ = 6'(CHAIN_LENGTH - 1);
  localparam logic [5:0] LAST_RELEASE = 6'(16 * (N_LANES - 1) + CONTEXT);

  logic                            write;
  logic                            trigger;
  logic [START_DELAY:0]            launch;
  logic                            launched;
  logic                            advance;
  logic [5:0]                      read_index;
  logic [1:0]                      read_returned;
  logic [CHAIN_LENGTH:1][31:0]     chain;
  logic [N_LANES-1:0][17:0]        held_i;
  logic [N_LANES-1:0][17:0]        held_q;
  logic                            pacing;
  logic [5:0]                      pace_count;

  // delay line write
  assign write = cic_valid & active;
  assign trigger = write & (cic_index == TRIGGER_INDEX);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dl_wen <= 1'b0;
      dl_waddr <= '0;
    end else begin
      dl_wen <= write;
      if (write) begin
        dl_waddr <= dl_waddr + 8'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (write) begin
      dl_wdata <= {cic_q, cic_i};
    end
  end

  // block launch
  // The launch waits START_DELAY cycles to cancel the gap between the two
  // contexts' CIC outputs, so that their blocks are exactly TAPS cycles apart.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      launch <= '0;
    end else if (!active) begin
      launch <= '0;
    end else begin
      launch <= (START_DELAY + 1)'({launch, trigger});
    end
  end

  assign launched = launch[START_DELAY] & active;

  // delay line reads, newest sample first
  assign advance = dl_ren & active & (read_index != LAST_READ);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dl_ren <= 1'b0;
      dl_raddr <= '0;
      read_index <= '0;
    end else begin
      dl_ren <= launched | advance;
      if (launched) begin
        dl_raddr <= dl_waddr;
        read_index <= '0;
      end else if (advance) begin
        dl_raddr <= dl_raddr - 8'd1;
        read_index <= read_index + 6'd1;
      end
    end
  end

  // tap reads run alongside reads 6 to 37
  assign coef_request = advance & (read_index >= FIRST_TAP_READ);
  assign coef_tap = 5'(read_index - FIRST_TAP_READ);

  // sample chain
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_returned <= '0;
    end else begin
      read_returned[0] <= dl_ren & active;
      read_returned[1] <= read_returned[0] & active;
    end
  end

  always_ff @(posedge clk) begin
    if (read_returned[1]) begin
      chain[1] <= dl_rdata;
      for (int position = 2; position <= CHAIN_LENGTH; position++) begin
        chain[position] <= chain[position - 1];
      end
    end
  end

  always_comb begin
    lane_sample[0] = dl_rdata;
    for (int lane = 1; lane < N_LANES; lane++) begin
      lane_sample[lane] = chain[2 * lane];
    end
  end

  // paced release
  always_ff @(posedge clk) begin
    if (block_done) begin
      held_i <= result_i;
      held_q <= result_q;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pacing <= 1'b0;
      pace_count <= '0;
    end else if (!active) begin
      pacing <= 1'b0;
    end else if (block_done) begin
      pacing <= 1'b1;
      pace_count <= '0;
    end else if (pacing) begin
      pacing <= (pace_count != LAST_RELEASE);
      pace_count <= pace_count + 6'd1;
    end
  end

  // Context 1 releases one cycle later in each 16-cycle slot, so that its
  // y(m) follows context 0's y(m) by exactly one cycle.
  assign release_valid = pacing & active & (pace_count[3:0] == 4'(CONTEXT));
  assign release_i = held_i[pace_count[5:4]];
  assign release_q = held_q[pace_count[5:4]];

endmodule
