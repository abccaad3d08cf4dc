`timescale 1ns/1ps

module scan_shift_tb;

  logic clock = 1'b0;
  logic [19:0] scan_in = '0;
  wire [19:0] scan_out;
  int cycles;
  logic [31:0] state = 32'h2545_F491;

  // every clock runs at the 40 ns scan rate, in phase
  always #20 clock = ~clock;

  aclr_engine dut (
    .clk(clock),
    .rst_n(1'b1),
    .s_axis_tdata(32'h0),
    .s_axis_tvalid(1'b0),
    .trigger(1'b0),
    .m_axis_tdata(),
    .m_axis_tvalid(),
    .m_axis_tlast(),
    .m_axis_tid(),
    .m_axis_tready(1'b0),
    .reg_clk(clock),
    .reg_rst_n(1'b1),
    .reg_req(1'b0),
    .reg_we(1'b0),
    .reg_addr(12'h0),
    .reg_wdata(32'h0),
    .reg_ack(),
    .reg_rdata(),
    .reg_err(),
    .jtag_tck(clock),
    .jtag_trst_n(1'b1),
    .jtag_tms(1'b1),
    .jtag_tdi(1'b0),
    .jtag_tdo(),
    .scan_en(1'b1),
    .test_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Each line holds the bits shifted in at one rising edge and the chain
  // outputs sampled just before it. The input changes a quarter period after
  // the rising edge, so the falling-edge flops see the same bit. The bits
  // come from a xorshift generator, because the low bits of $random repeat
  // after a few hundred draws and would make a chain's delay ambiguous.
  initial begin
    if (!$value$plusargs("cycles=%d", cycles)) cycles = 2000;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(posedge clock);
      #10;
      state = state ^ (state << 13);
      state = state ^ (state >> 17);
      state = state ^ (state << 5);
      scan_in = state[31:12];
      #28;
      $display("SHIFT %b %b", scan_in, scan_out);
    end
    $finish;
  end

endmodule
