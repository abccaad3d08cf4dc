`timescale 1ns/1ps

module scan_shift_tb;

  logic clock = 1'b0;
  logic [19:0] scan_in = '0;
  wire [19:0] scan_out;
  int cycles;
  int reads;
  logic [15:0] states [20];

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

  `include "scan_flops.svh"

  function automatic logic [15:0] advance(logic [15:0] state);
    return {1'b0, state[15:1]} ^ (state[0] ? 16'hB400 : 16'h0);
  endfunction

  // Each line holds the bits shifted in at one rising edge and the chain
  // outputs sampled just before it. The input changes a quarter period after
  // the rising edge, so the falling-edge flops see the same bit. Each chain
  // takes its bits from a 16-bit maximal LFSR, started 3,000 steps after the
  // previous chain. Every 16-bit window comes once in the 65,535-bit period,
  // so a chain's delay is never ambiguous, and two flops at different depths
  // of a chain differ in at least one of the last 16 reads of every flop.
  initial begin
    if (!$value$plusargs("cycles=%d", cycles)) cycles = 2000;
    if (!$value$plusargs("reads=%d", reads)) reads = 16;
    states[0] = 16'hACE1;
    for (int chain = 1; chain < 20; chain++) begin
      states[chain] = states[chain - 1];
      repeat (3000) states[chain] = advance(states[chain]);
    end
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(posedge clock);
      #10;
      for (int chain = 0; chain < 20; chain++) begin
        scan_in[chain] = states[chain][0];
        states[chain] = advance(states[chain]);
      end
      #28;
      $display("SHIFT %b %b", scan_in, scan_out);
      if (cycle >= cycles - reads) read_flops(cycle);
    end
    $display("SHIFT END");
    $finish;
  end

endmodule
