module aclr_engine (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [31:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  input  logic        trigger,

  output logic [63:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  output logic        m_axis_tlast,
  output logic [2:0]  m_axis_tid,
  input  logic        m_axis_tready,

  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        reg_err,

  input  logic        jtag_tck,
  input  logic        jtag_trst_n,
  input  logic        jtag_tms,
  input  logic        jtag_tdi,
  output logic        jtag_tdo,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [19:0] scan_in,
  output logic [19:0] scan_out
);

  logic         core_rst_n;
  logic         port_rst_n;

  logic [3:0]   slice_clk;
  logic [3:0]   slice_clock_on;
  logic         sample_clk;
  logic         sample_busy;
  logic         sample_error;

  logic [3:0]   smp_valid;
  logic [127:0] smp_data;
  logic [15:0]  smp_index;

  logic         gate_start;
  logic         gate_open;
  logic [6:0]   gate_bin;
  logic         gate_bin_end;
  logic         gate_sweep_end;
  logic [7:0]   slice_gate_run;
  logic [3:0]   slice_gate_start;
  logic [3:0]   slice_gate_open;
  logic [27:0]  slice_gate_bin;
  logic [3:0]   slice_gate_bin_end;
  logic [3:0]   slice_gate_sweep_end;

  logic         access_req;
  logic         access_we;
  logic [11:0]  access_addr;
  logic [31:0]  access_wdata;
  logic         access_done;
  logic [31:0]  access_rdata;
  logic         access_err;

  logic         start_command;
  logic         abort_command;
  logic [7:0]   ctx_enable;
  logic [15:0]  gate_delay;
  logic [15:0]  bin_length;
  logic [6:0]   last_bin;
  logic [15:0]  sweep_count;
  logic [1:0]   measure_state;
  logic [7:0]   ctx_run;
  logic [15:0]  sweeps_done;
  logic         done_event;
  logic         trigger_ignored_event;

  logic [3:0]   cfg_clock_request;
  logic [3:0]   cfg_req;
  logic         cfg_we;
  logic [8:0]   cfg_addr;
  logic [31:0]  cfg_wdata;
  logic [3:0]   cfg_ack;
  logic [127:0] cfg_rdata;
  logic [3:0]   cfg_err;

  logic         drain_start;
  logic         drain_done;
  logic         collector_busy;
  logic [3:0]   trace_clock_request;
  logic [3:0]   trc_req;
  logic [7:0]   trc_addr;
  logic [3:0]   trc_valid;
  logic [255:0] trc_data;
  logic [3:0]   trc_busy;

  logic         mbist_update;
  logic [33:0]  mbist_capture;
  logic         bist_busy;
  logic         bist_start;
  logic [15:0]  bist_done_flags;
  logic [15:0]  bist_fail_flags;
  logic [15:0]  slice_bist_done;
  logic [15:0]  slice_bist_fail;

  // resets

  aclr_reset_sync u_core_reset (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .sync_rst_n (core_rst_n)
  );

  aclr_reset_sync u_port_reset (
    .clk        (reg_clk),
    .rst_n      (reg_rst_n),
    .test_mode  (test_mode),
    .sync_rst_n (port_rst_n)
  );

  // clock gates at the root

  aclr_clock_control u_clock_control (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .test_mode           (test_mode),
    .ctx_run             (ctx_run),
    .cfg_clock_request   (cfg_clock_request),
    .trace_clock_request (trace_clock_request),
    .trc_busy            (trc_busy),
    .bist_busy           (bist_busy),
    .sample_busy         (sample_busy),
    .slice_clk           (slice_clk),
    .slice_clock_on      (slice_clock_on),
    .sample_clk          (sample_clk)
  );

  // sample and gate distribution

  aclr_sample_dist u_sample_dist (
    .sample_clk    (sample_clk),
    .rst_n         (core_rst_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .ctx_run       (ctx_run),
    .smp_valid     (smp_valid),
    .smp_data      (smp_data),
    .smp_index     (smp_index),
    .sample_error  (sample_error),
    .sample_busy   (sample_busy)
  );

  aclr_sweep_timer u_sweep_timer (
    .clk                   (clk),
    .rst_n                 (core_rst_n),
    .trigger               (trigger),
    .start_command         (start_command),
    .abort_command         (abort_command),
    .ctx_enable            (ctx_enable),
    .gate_delay            (gate_delay),
    .bin_length            (bin_length),
    .last_bin              (last_bin),
    .sweep_count           (sweep_count),
    .measure_state         (measure_state),
    .ctx_run               (ctx_run),
    .sweeps_done           (sweeps_done),
    .done_event            (done_event),
    .trigger_ignored_event (trigger_ignored_event),
    .gate_start            (gate_start),
    .gate_open             (gate_open),
    .gate_bin              (gate_bin),
    .gate_bin_end          (gate_bin_end),
    .gate_sweep_end        (gate_sweep_end),
    .trc_busy              (trc_busy),
    .collector_busy        (collector_busy),
    .drain_start           (drain_start),
    .drain_done            (drain_done)
  );

  aclr_gate_dist u_gate_dist (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .ctx_run              (ctx_run),
    .gate_start           (gate_start),
    .gate_open            (gate_open),
    .gate_bin             (gate_bin),
    .gate_bin_end         (gate_bin_end),
    .gate_sweep_end       (gate_sweep_end),
    .slice_gate_run       (slice_gate_run),
    .slice_gate_start     (slice_gate_start),
    .slice_gate_open      (slice_gate_open),
    .slice_gate_bin       (slice_gate_bin),
    .slice_gate_bin_end   (slice_gate_bin_end),
    .slice_gate_sweep_end (slice_gate_sweep_end)
  );

  // register port

  aclr_reg_port u_reg_port (
    .reg_clk      (reg_clk),
    .reg_rst_n    (port_rst_n),
    .reg_req      (reg_req),
    .reg_we       (reg_we),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .reg_err      (reg_err),
    .clk          (clk),
    .rst_n        (core_rst_n),
    .access_req   (access_req),
    .access_we    (access_we),
    .access_addr  (access_addr),
    .access_wdata (access_wdata),
    .access_done  (access_done),
    .access_rdata (access_rdata),
    .access_err   (access_err)
  );

  aclr_global_regs u_global_regs (
    .clk                   (clk),
    .rst_n                 (core_rst_n),
    .access_req            (access_req),
    .access_we             (access_we),
    .access_addr           (access_addr),
    .access_wdata          (access_wdata),
    .access_done           (access_done),
    .access_rdata          (access_rdata),
    .access_err            (access_err),
    .start_command         (start_command),
    .abort_command         (abort_command),
    .ctx_enable            (ctx_enable),
    .gate_delay            (gate_delay),
    .bin_length            (bin_length),
    .last_bin              (last_bin),
    .sweep_count           (sweep_count),
    .measure_state         (measure_state),
    .ctx_run               (ctx_run),
    .sweeps_done           (sweeps_done),
    .done_event            (done_event),
    .trigger_ignored_event (trigger_ignored_event),
    .sample_error_event    (sample_error),
    .bist_busy             (bist_busy),
    .bist_done             (bist_done_flags),
    .bist_fail             (bist_fail_flags),
    .cfg_clock_request     (cfg_clock_request),
    .slice_clock_on        (slice_clock_on),
    .cfg_req               (cfg_req),
    .cfg_we                (cfg_we),
    .cfg_addr              (cfg_addr),
    .cfg_wdata             (cfg_wdata),
    .cfg_ack               (cfg_ack),
    .cfg_rdata             (cfg_rdata),
    .cfg_err               (cfg_err)
  );

  // result collector

  aclr_collector u_collector (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .drain_start         (drain_start),
    .abort_command       (abort_command),
    .ctx_run             (ctx_run),
    .last_bin            (last_bin),
    .drain_done          (drain_done),
    .busy                (collector_busy),
    .slice_clock_on      (slice_clock_on),
    .trace_clock_request (trace_clock_request),
    .trc_req             (trc_req),
    .trc_addr            (trc_addr),
    .trc_valid           (trc_valid),
    .trc_data            (trc_data),
    .m_axis_tvalid       (m_axis_tvalid),
    .m_axis_tdata        (m_axis_tdata),
    .m_axis_tlast        (m_axis_tlast),
    .m_axis_tid          (m_axis_tid),
    .m_axis_tready       (m_axis_tready)
  );

  // test access and memory BIST

  aclr_jtag_tap u_jtag_tap (
    .jtag_tck      (jtag_tck),
    .jtag_trst_n   (jtag_trst_n),
    .jtag_tms      (jtag_tms),
    .jtag_tdi      (jtag_tdi),
    .jtag_tdo      (jtag_tdo),
    .mbist_capture (mbist_capture),
    .mbist_update  (mbist_update)
  );

  aclr_mbist_ctrl u_mbist_ctrl (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .jtag_tck        (jtag_tck),
    .jtag_trst_n     (jtag_trst_n),
    .mbist_update    (mbist_update),
    .mbist_capture   (mbist_capture),
    .ctx_enable      (ctx_enable),
    .ctx_run         (ctx_run),
    .measure_state   (measure_state),
    .slice_clock_on  (slice_clock_on),
    .bist_busy       (bist_busy),
    .bist_start      (bist_start),
    .done_flags      (bist_done_flags),
    .fail_flags      (bist_fail_flags),
    .slice_bist_done (slice_bist_done),
    .slice_bist_fail (slice_bist_fail)
  );

  // slices

  aclr_slice u_slice0 (
    .clk            (slice_clk[0]),
    .rst_n          (core_rst_n),
    .smp_valid      (smp_valid[0]),
    .smp_data       (smp_data[31:0]),
    .smp_index      (smp_index[3:0]),
    .gate_run       (slice_gate_run[1:0]),
    .gate_start     (slice_gate_start[0]),
    .gate_open      (slice_gate_open[0]),
    .gate_bin       (slice_gate_bin[6:0]),
    .gate_bin_end   (slice_gate_bin_end[0]),
    .gate_sweep_end (slice_gate_sweep_end[0]),
    .cfg_req        (cfg_req[0]),
    .cfg_we         (cfg_we),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_ack        (cfg_ack[0]),
    .cfg_rdata      (cfg_rdata[31:0]),
    .cfg_err        (cfg_err[0]),
    .trc_req        (trc_req[0]),
    .trc_addr       (trc_addr),
    .trc_valid      (trc_valid[0]),
    .trc_data       (trc_data[63:0]),
    .trc_busy       (trc_busy[0]),
    .bist_start     (bist_start),
    .bist_done      (slice_bist_done[3:0]),
    .bist_fail      (slice_bist_fail[3:0]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[3:0]),
    .scan_out       (scan_out[3:0])
  );

  aclr_slice u_slice1 (
    .clk            (slice_clk[1]),
    .rst_n          (core_rst_n),
    .smp_valid      (smp_valid[1]),
    .smp_data       (smp_data[63:32]),
    .smp_index      (smp_index[7:4]),
    .gate_run       (slice_gate_run[3:2]),
    .gate_start     (slice_gate_start[1]),
    .gate_open      (slice_gate_open[1]),
    .gate_bin       (slice_gate_bin[13:7]),
    .gate_bin_end   (slice_gate_bin_end[1]),
    .gate_sweep_end (slice_gate_sweep_end[1]),
    .cfg_req        (cfg_req[1]),
    .cfg_we         (cfg_we),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_ack        (cfg_ack[1]),
    .cfg_rdata      (cfg_rdata[63:32]),
    .cfg_err        (cfg_err[1]),
    .trc_req        (trc_req[1]),
    .trc_addr       (trc_addr),
    .trc_valid      (trc_valid[1]),
    .trc_data       (trc_data[127:64]),
    .trc_busy       (trc_busy[1]),
    .bist_start     (bist_start),
    .bist_done      (slice_bist_done[7:4]),
    .bist_fail      (slice_bist_fail[7:4]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[7:4]),
    .scan_out       (scan_out[7:4])
  );

  aclr_slice u_slice2 (
    .clk            (slice_clk[2]),
    .rst_n          (core_rst_n),
    .smp_valid      (smp_valid[2]),
    .smp_data       (smp_data[95:64]),
    .smp_index      (smp_index[11:8]),
    .gate_run       (slice_gate_run[5:4]),
    .gate_start     (slice_gate_start[2]),
    .gate_open      (slice_gate_open[2]),
    .gate_bin       (slice_gate_bin[20:14]),
    .gate_bin_end   (slice_gate_bin_end[2]),
    .gate_sweep_end (slice_gate_sweep_end[2]),
    .cfg_req        (cfg_req[2]),
    .cfg_we         (cfg_we),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_ack        (cfg_ack[2]),
    .cfg_rdata      (cfg_rdata[95:64]),
    .cfg_err        (cfg_err[2]),
    .trc_req        (trc_req[2]),
    .trc_addr       (trc_addr),
    .trc_valid      (trc_valid[2]),
    .trc_data       (trc_data[191:128]),
    .trc_busy       (trc_busy[2]),
    .bist_start     (bist_start),
    .bist_done      (slice_bist_done[11:8]),
    .bist_fail      (slice_bist_fail[11:8]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[11:8]),
    .scan_out       (scan_out[11:8])
  );

  aclr_slice u_slice3 (
    .clk            (slice_clk[3]),
    .rst_n          (core_rst_n),
    .smp_valid      (smp_valid[3]),
    .smp_data       (smp_data[127:96]),
    .smp_index      (smp_index[15:12]),
    .gate_run       (slice_gate_run[7:6]),
    .gate_start     (slice_gate_start[3]),
    .gate_open      (slice_gate_open[3]),
    .gate_bin       (slice_gate_bin[27:21]),
    .gate_bin_end   (slice_gate_bin_end[3]),
    .gate_sweep_end (slice_gate_sweep_end[3]),
    .cfg_req        (cfg_req[3]),
    .cfg_we         (cfg_we),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_ack        (cfg_ack[3]),
    .cfg_rdata      (cfg_rdata[127:96]),
    .cfg_err        (cfg_err[3]),
    .trc_req        (trc_req[3]),
    .trc_addr       (trc_addr),
    .trc_valid      (trc_valid[3]),
    .trc_data       (trc_data[255:192]),
    .trc_busy       (trc_busy[3]),
    .bist_start     (bist_start),
    .bist_done      (slice_bist_done[15:12]),
    .bist_fail      (slice_bist_fail[15:12]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[15:12]),
    .scan_out       (scan_out[15:12])
  );

  // the flow stitches the top's own chains onto these
  assign scan_out[19:16] = 4'd0;

endmodule
