module aclr_slice (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        smp_valid,
  input  logic [31:0] smp_data,
  input  logic [3:0]  smp_index,
  input  logic [1:0]  gate_run,
  input  logic        gate_start,
  input  logic        gate_open,
  input  logic [6:0]  gate_bin,
  input  logic        gate_bin_end,
  input  logic        gate_sweep_end,
  input  logic        cfg_req,
  input  logic        cfg_we,
  input  logic [8:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,
  output logic        cfg_err,
  input  logic        trc_req,
  input  logic [7:0]  trc_addr,
  output logic        trc_valid,
  output logic [63:0] trc_data,
  output logic        trc_busy,
  input  logic        bist_start,
  output logic [3:0]  bist_done,
  output logic [3:0]  bist_fail,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out
);

  // reset release
  // The slice releases its own reset tree one cycle after a register stage,
  // so the tree has a whole cycle from that register to every flop.
  logic core_rst_n;

  aclr_reset_sync u_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .sync_rst_n (core_rst_n)
  );


  logic        pin_smp_valid;
  logic [31:0] pin_smp_data;
  logic [3:0]  pin_smp_index;
  logic [1:0]  pin_gate_run;
  logic        pin_gate_start;
  logic        pin_gate_open;
  logic [6:0]  pin_gate_bin;
  logic        pin_gate_bin_end;
  logic        pin_gate_sweep_end;
  logic        pin_cfg_req;
  logic        pin_cfg_we;
  logic [8:0]  pin_cfg_addr;
  logic [31:0] pin_cfg_wdata;
  logic        pin_trc_req;
  logic [7:0]  pin_trc_addr;
  logic        pin_bist_start;

  logic [1:0]  ctx_active;
  logic [1:0]  ctx_start;
  logic [1:0]  ctx_settled;
  logic [31:0] freq0;
  logic [31:0] freq1;
  logic [1:0]  coef_set0;
  logic [1:0]  coef_set1;

  logic        mix_valid;
  logic        mix_ctx;
  logic [3:0]  mix_index;
  logic [16:0] mix_i;
  logic [16:0] mix_q;

  logic        cic_valid;
  logic        cic_ctx;
  logic [3:0]  cic_index;
  logic [15:0] cic_i;
  logic [15:0] cic_q;

  logic        dl0_wen;
  logic [7:0]  dl0_waddr;
  logic [31:0] dl0_wdata;
  logic        dl0_ren;
  logic [7:0]  dl0_raddr;
  logic [31:0] dl0_rdata;
  logic        dl1_wen;
  logic [7:0]  dl1_waddr;
  logic [31:0] dl1_wdata;
  logic        dl1_ren;
  logic [7:0]  dl1_raddr;
  logic [31:0] dl1_rdata;
  logic        filter_coef_ren;
  logic [7:0]  filter_coef_addr;
  logic        coef_ren;
  logic        coef_wen;
  logic [7:0]  coef_addr;
  logic [15:0] coef_wdata;
  logic [15:0] coef_rdata;

  logic        y_valid;
  logic        y_ctx;
  logic [17:0] y_i;
  logic [17:0] y_q;

  logic        trace_ren;
  logic        trace_wen;
  logic [7:0]  trace_addr;
  logic [63:0] trace_wdata;
  logic [63:0] trace_rdata;

  logic        bist_enable;
  logic        bist_port;
  logic [3:0]  bist_ren;
  logic [3:0]  bist_wen;
  logic [7:0]  bist_addr;
  logic        bist_data;
  logic [3:0]  bist_error;

  // pin registers
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      pin_smp_valid <= 1'b0;
      pin_gate_run <= 2'b00;
      pin_gate_start <= 1'b0;
      pin_gate_open <= 1'b0;
      pin_gate_bin_end <= 1'b0;
      pin_gate_sweep_end <= 1'b0;
      pin_cfg_req <= 1'b0;
      pin_trc_req <= 1'b0;
      pin_bist_start <= 1'b0;
    end else begin
      pin_smp_valid <= smp_valid;
      pin_gate_run <= gate_run;
      pin_gate_start <= gate_start;
      pin_gate_open <= gate_open;
      pin_gate_bin_end <= gate_bin_end;
      pin_gate_sweep_end <= gate_sweep_end;
      pin_cfg_req <= cfg_req;
      pin_trc_req <= trc_req;
      pin_bist_start <= bist_start;
    end
  end

  always_ff @(posedge clk) begin
    if (smp_valid) begin
      pin_smp_data <= smp_data;
      pin_smp_index <= smp_index;
    end
    if (gate_open) begin
      pin_gate_bin <= gate_bin;
    end
    if (cfg_req) begin
      pin_cfg_we <= cfg_we;
      pin_cfg_addr <= cfg_addr;
      pin_cfg_wdata <= cfg_wdata;
    end
    if (trc_req) begin
      pin_trc_addr <= trc_addr;
    end
  end

  // scan chains are stitched by the flow
  assign scan_out = 4'b0000;

  aclr_scheduler u_scheduler (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .smp_valid        (pin_smp_valid),
    .smp_index        (pin_smp_index),
    .gate_run         (pin_gate_run),
    .ctx_active       (ctx_active),
    .ctx_start        (ctx_start),
    .ctx_settled      (ctx_settled),
    .cfg_req          (pin_cfg_req),
    .cfg_we           (pin_cfg_we),
    .cfg_addr         (pin_cfg_addr),
    .cfg_wdata        (pin_cfg_wdata),
    .cfg_ack          (cfg_ack),
    .cfg_rdata        (cfg_rdata),
    .cfg_err          (cfg_err),
    .freq0            (freq0),
    .freq1            (freq1),
    .coef_set0        (coef_set0),
    .coef_set1        (coef_set1),
    .filter_coef_ren  (filter_coef_ren),
    .filter_coef_addr (filter_coef_addr),
    .coef_ren         (coef_ren),
    .coef_wen         (coef_wen),
    .coef_addr        (coef_addr),
    .coef_wdata       (coef_wdata),
    .coef_rdata       (coef_rdata)
  );

  aclr_nco_mixer u_nco_mixer (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .smp_valid  (pin_smp_valid),
    .smp_data   (pin_smp_data),
    .smp_index  (pin_smp_index),
    .ctx_active (ctx_active),
    .ctx_start  (ctx_start),
    .freq0      (freq0),
    .freq1      (freq1),
    .mix_valid  (mix_valid),
    .mix_ctx    (mix_ctx),
    .mix_index  (mix_index),
    .mix_i      (mix_i),
    .mix_q      (mix_q)
  );

  aclr_cic u_cic (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .ctx_active (ctx_active),
    .ctx_start  (ctx_start),
    .mix_valid  (mix_valid),
    .mix_ctx    (mix_ctx),
    .mix_index  (mix_index),
    .mix_i      (mix_i),
    .mix_q      (mix_q),
    .cic_valid  (cic_valid),
    .cic_ctx    (cic_ctx),
    .cic_index  (cic_index),
    .cic_i      (cic_i),
    .cic_q      (cic_q)
  );

  aclr_filter u_filter (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .ctx_active (ctx_active),
    .coef_set0  (coef_set0),
    .coef_set1  (coef_set1),
    .cic_valid  (cic_valid),
    .cic_ctx    (cic_ctx),
    .cic_index  (cic_index),
    .cic_i      (cic_i),
    .cic_q      (cic_q),
    .dl0_wen    (dl0_wen),
    .dl0_waddr  (dl0_waddr),
    .dl0_wdata  (dl0_wdata),
    .dl0_ren    (dl0_ren),
    .dl0_raddr  (dl0_raddr),
    .dl0_rdata  (dl0_rdata),
    .dl1_wen    (dl1_wen),
    .dl1_waddr  (dl1_waddr),
    .dl1_wdata  (dl1_wdata),
    .dl1_ren    (dl1_ren),
    .dl1_raddr  (dl1_raddr),
    .dl1_rdata  (dl1_rdata),
    .coef_ren   (filter_coef_ren),
    .coef_addr  (filter_coef_addr),
    .coef_rdata (coef_rdata),
    .y_valid    (y_valid),
    .y_ctx      (y_ctx),
    .y_i        (y_i),
    .y_q        (y_q)
  );

  aclr_detector u_detector (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .gate_run       (pin_gate_run),
    .ctx_active     (ctx_active),
    .ctx_start      (ctx_start),
    .ctx_settled    (ctx_settled),
    .gate_start     (pin_gate_start),
    .gate_open      (pin_gate_open),
    .gate_bin       (pin_gate_bin),
    .gate_bin_end   (pin_gate_bin_end),
    .gate_sweep_end (pin_gate_sweep_end),
    .y_valid        (y_valid),
    .y_ctx          (y_ctx),
    .y_i            (y_i),
    .y_q            (y_q),
    .trc_req        (pin_trc_req),
    .trc_addr       (pin_trc_addr),
    .trc_valid      (trc_valid),
    .trc_data       (trc_data),
    .trc_busy       (trc_busy),
    .trace_ren      (trace_ren),
    .trace_wen      (trace_wen),
    .trace_addr     (trace_addr),
    .trace_wdata    (trace_wdata),
    .trace_rdata    (trace_rdata)
  );

  aclr_slice_bist u_bist (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .bist_start  (pin_bist_start),
    .bist_enable (bist_enable),
    .bist_port   (bist_port),
    .bist_ren    (bist_ren),
    .bist_wen    (bist_wen),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_error  (bist_error),
    .bist_done   (bist_done),
    .bist_fail   (bist_fail)
  );

  // memories
  aclr_coef_ram u_coef_ram (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .ren         (coef_ren),
    .wen         (coef_wen),
    .addr        (coef_addr),
    .wdata       (coef_wdata),
    .rdata       (coef_rdata),
    .bist_enable (bist_enable),
    .bist_ren    (bist_ren[0]),
    .bist_wen    (bist_wen[0]),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_error  (bist_error[0])
  );

  aclr_delay_ram u_delay_ram0 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .wen         (dl0_wen),
    .waddr       (dl0_waddr),
    .wdata       (dl0_wdata),
    .ren         (dl0_ren),
    .raddr       (dl0_raddr),
    .rdata       (dl0_rdata),
    .bist_enable (bist_enable),
    .bist_port   (bist_port),
    .bist_ren    (bist_ren[1]),
    .bist_wen    (bist_wen[1]),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_error  (bist_error[1])
  );

  aclr_delay_ram u_delay_ram1 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .wen         (dl1_wen),
    .waddr       (dl1_waddr),
    .wdata       (dl1_wdata),
    .ren         (dl1_ren),
    .raddr       (dl1_raddr),
    .rdata       (dl1_rdata),
    .bist_enable (bist_enable),
    .bist_port   (bist_port),
    .bist_ren    (bist_ren[2]),
    .bist_wen    (bist_wen[2]),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_error  (bist_error[2])
  );

  aclr_trace_ram u_trace_ram (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .ren         (trace_ren),
    .wen         (trace_wen),
    .addr        (trace_addr),
    .wdata       (trace_wdata),
    .rdata       (trace_rdata),
    .bist_enable (bist_enable),
    .bist_ren    (bist_ren[3]),
    .bist_wen    (bist_wen[3]),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_error  (bist_error[3])
  );

endmodule
