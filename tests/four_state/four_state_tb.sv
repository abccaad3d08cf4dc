`timescale 1ns/1ps

module four_state_tb;

  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic jtag_tck = 1'b0;
  logic rst_n = 1'b0;
  logic reg_rst_n = 1'b0;
  logic jtag_trst_n = 1'b0;
  logic reg_req = 1'b0;
  logic reg_we = 1'b0;
  logic [11:0] reg_addr = 12'h0;
  wire m_axis_tvalid;
  wire m_axis_tlast;
  wire reg_ack;
  wire reg_err;
  wire [31:0] reg_rdata;
  wire jtag_tdo;

  always #3.57 clk = ~clk;
  always #10 reg_clk = ~reg_clk;
  always #25 jtag_tck = ~jtag_tck;

  aclr_engine dut (
    .clk(clk),
    .rst_n(rst_n),
    .s_axis_tdata(32'h0),
    .s_axis_tvalid(1'b0),
    .trigger(1'b0),
    .m_axis_tdata(),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tid(),
    .m_axis_tready(1'b1),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(32'h0),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .reg_err(reg_err),
    .jtag_tck(jtag_tck),
    .jtag_trst_n(jtag_trst_n),
    .jtag_tms(1'b0),
    .jtag_tdi(1'b0),
    .jtag_tdo(jtag_tdo),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(20'h0),
    .scan_out()
  );

  // control outputs
  // The slices' outputs are read through the top's instances of the slice.
  localparam int OUTPUTS = 28;
  logic [OUTPUTS-1:0] unknown;
  string names [OUTPUTS];
  int samples [OUTPUTS];
  int misses [OUTPUTS];
  real first_miss [OUTPUTS];
  logic checking = 1'b0;

  assign unknown[0] = $isunknown(m_axis_tvalid);
  assign unknown[1] = $isunknown(m_axis_tlast);
  assign unknown[2] = $isunknown(reg_ack);
  assign unknown[3] = $isunknown(reg_err);
  assign unknown[4] = $isunknown(jtag_tdo);
  assign unknown[5] = $isunknown(dut.u_slice0.cfg_ack);
  assign unknown[6] = $isunknown(dut.u_slice0.cfg_err);
  assign unknown[7] = $isunknown(dut.u_slice0.trc_valid);
  assign unknown[8] = $isunknown(dut.u_slice0.trc_busy);
  assign unknown[9] = $isunknown({dut.u_slice0.bist_done, dut.u_slice0.bist_fail});
  assign unknown[10] = $isunknown(dut.u_slice1.cfg_ack);
  assign unknown[11] = $isunknown(dut.u_slice1.cfg_err);
  assign unknown[12] = $isunknown(dut.u_slice1.trc_valid);
  assign unknown[13] = $isunknown(dut.u_slice1.trc_busy);
  assign unknown[14] = $isunknown({dut.u_slice1.bist_done, dut.u_slice1.bist_fail});
  assign unknown[15] = $isunknown(dut.u_slice2.cfg_ack);
  assign unknown[16] = $isunknown(dut.u_slice2.cfg_err);
  assign unknown[17] = $isunknown(dut.u_slice2.trc_valid);
  assign unknown[18] = $isunknown(dut.u_slice2.trc_busy);
  assign unknown[19] = $isunknown({dut.u_slice2.bist_done, dut.u_slice2.bist_fail});
  assign unknown[20] = $isunknown(dut.u_slice3.cfg_ack);
  assign unknown[21] = $isunknown(dut.u_slice3.cfg_err);
  assign unknown[22] = $isunknown(dut.u_slice3.trc_valid);
  assign unknown[23] = $isunknown(dut.u_slice3.trc_busy);
  assign unknown[24] = $isunknown({dut.u_slice3.bist_done, dut.u_slice3.bist_fail});
  assign unknown[25] = reg_ack === 1'b1 && $isunknown(reg_rdata);
  assign unknown[26] = $isunknown(dut.u_slice0.cfg_ack === 1'b1 ? dut.u_slice0.cfg_rdata : 32'h0);
  assign unknown[27] = $isunknown(dut.u_slice0.trc_valid === 1'b1 ? dut.u_slice0.trc_data : 64'h0);

  initial begin
    names = '{"m_axis_tvalid", "m_axis_tlast", "reg_ack", "reg_err", "jtag_tdo",
              "u_slice0.cfg_ack", "u_slice0.cfg_err", "u_slice0.trc_valid", "u_slice0.trc_busy", "u_slice0.bist_flags",
              "u_slice1.cfg_ack", "u_slice1.cfg_err", "u_slice1.trc_valid", "u_slice1.trc_busy", "u_slice1.bist_flags",
              "u_slice2.cfg_ack", "u_slice2.cfg_err", "u_slice2.trc_valid", "u_slice2.trc_busy", "u_slice2.bist_flags",
              "u_slice3.cfg_ack", "u_slice3.cfg_err", "u_slice3.trc_valid", "u_slice3.trc_busy", "u_slice3.bist_flags",
              "reg_rdata_with_ack", "u_slice0.cfg_rdata_with_ack", "u_slice0.trc_data_with_valid"};
    for (int index = 0; index < OUTPUTS; index++) begin
      samples[index] = 0;
      misses[index] = 0;
    end
  end

  // every output is sampled at every core clock edge once checking starts
  always @(posedge clk) begin
    if (checking) begin
      for (int index = 0; index < OUTPUTS; index++) begin
        samples[index]++;
        if (unknown[index]) begin
          if (misses[index] == 0) first_miss[index] = $realtime;
          misses[index]++;
        end
      end
    end
  end

  task automatic register_read(input logic [11:0] address);
    @(posedge reg_clk);
    reg_addr <= address;
    reg_we <= 1'b0;
    reg_req <= 1'b1;
    for (int cycle = 0; cycle < 200 && reg_ack !== 1'b1; cycle++) @(posedge reg_clk);
    $display("READ %h %b %h %b", address, reg_ack, reg_rdata, reg_err);
    reg_req <= 1'b0;
    for (int cycle = 0; cycle < 200 && reg_ack !== 1'b0; cycle++) @(posedge reg_clk);
  endtask

  // The resets are asserted from time zero with every flop unknown, and the
  // checks start two cycles of the slowest clock after the last release, once
  // both reset synchronisers have passed it on.
  initial begin
    repeat (4) @(posedge jtag_tck);
    jtag_trst_n = 1'b1;
    #7 reg_rst_n = 1'b1;
    #11 rst_n = 1'b1;
    repeat (2) @(posedge jtag_tck);
    checking = 1'b1;
    repeat (64) @(posedge clk);
    register_read(12'h800);
    register_read(12'h103);
    register_read(12'h7FF);
    repeat (400) @(posedge clk);
    checking = 1'b0;
    for (int index = 0; index < OUTPUTS; index++)
      $display("OUTPUT %s %0d %0d %0.3f", names[index], samples[index], misses[index],
               misses[index] > 0 ? first_miss[index] : 0.0);
    $finish;
  end

endmodule
