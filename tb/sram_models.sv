`timescale 1ns/1ps

// One instance watches one port of one macro and reports into the bench's
// package sram_enables. The enables are sampled at the falling edge of the
// bench's core clock, which is never gated, so that an enable held while the
// slice clock is stopped counts as well. A BIST port also reports its BIST_EN,
// which may be high only while the memory BIST runs; a functional port ties
// bist_mode low.
module sram_enable_monitor (
  input logic memory_enable,
  input logic write_enable,
  input logic read_enable,
  input logic bist_mode
);

  logic enabled;

  initial sram_enables::ports++;

  always @(negedge sram_enables::clock) begin
    enabled = {memory_enable, write_enable, read_enable} !== 3'b000;
    if (enabled) sram_enables::enabled_cycles++;
    if (sram_enables::checking && (enabled || bist_mode !== 1'b0)) begin
      if (sram_enables::unexpected_cycles == 0)
        sram_enables::first_unexpected = $sformatf("%m MEN %b WEN %b REN %b BIST_EN %b at %0t",
                                                   memory_enable, write_enable, read_enable, bist_mode, $time);
      sram_enables::unexpected_cycles++;
    end
  end

endmodule

// One instance sits in each slice's coefficient macro, whose clock is the
// slice clock, and finds its slice in its own instance path.
module slice_clock_monitor (
  input logic clock,
  input logic memory_enable
);

  string path;
  int slice;

  initial begin
    path = $sformatf("%m");
    slice = -1;
    for (int i = 0; i + 7 < path.len() && slice < 0; i++) begin
      if (path.substr(i, i + 6) == "u_slice" && path[i+7] >= "0" && path[i+7] <= "3") slice = path[i+7] - "0";
    end
    if (slice >= 0) slice_clocks::monitors[slice]++;
  end

  always @(posedge clock) begin
    if (slice >= 0) slice_clocks::edges[slice]++;
  end

  // enables change after a rising edge, so the access they ask for is made at the next
  always @(negedge clock) begin
    if (slice >= 0 && memory_enable === 1'b1) slice_clocks::access_edge[slice] = slice_clocks::edges[slice] + 1;
  end

endmodule

// kit macros
// Each is the kit's functional model, its behavioural core alone, with a
// monitor on every port's functional and BIST enables. The coefficient macro
// also counts its slice's clock edges.
module RM_IHPSG13_1P_256x16_c2_bm_bist (
  input         A_CLK,
  input         A_MEN,
  input         A_WEN,
  input         A_REN,
  input  [7:0]  A_ADDR,
  input  [15:0] A_DIN,
  input         A_DLY,
  output [15:0] A_DOUT,
  input  [15:0] A_BM,
  input         A_BIST_CLK,
  input         A_BIST_EN,
  input         A_BIST_MEN,
  input         A_BIST_WEN,
  input         A_BIST_REN,
  input  [7:0]  A_BIST_ADDR,
  input  [15:0] A_BIST_DIN,
  input  [15:0] A_BIST_BM
);

  SRAM_1P_behavioral_bm_bist #(
    .P_DATA_WIDTH(16),
    .P_ADDR_WIDTH(8)
  ) i_SRAM_1P_behavioral_bm_bist (
    .A_CLK(A_CLK), .A_MEN(A_MEN), .A_WEN(A_WEN), .A_REN(A_REN), .A_ADDR(A_ADDR), .A_DLY(A_DLY),
    .A_DIN(A_DIN), .A_DOUT(A_DOUT), .A_BM(A_BM),
    .A_BIST_CLK(A_BIST_CLK), .A_BIST_EN(A_BIST_EN), .A_BIST_MEN(A_BIST_MEN), .A_BIST_WEN(A_BIST_WEN),
    .A_BIST_REN(A_BIST_REN), .A_BIST_ADDR(A_BIST_ADDR), .A_BIST_DIN(A_BIST_DIN), .A_BIST_BM(A_BIST_BM)
  );

  sram_enable_monitor port_a (.memory_enable(A_MEN), .write_enable(A_WEN), .read_enable(A_REN), .bist_mode(1'b0));
  sram_enable_monitor port_a_bist (.memory_enable(A_BIST_MEN), .write_enable(A_BIST_WEN), .read_enable(A_BIST_REN),
                                .bist_mode(A_BIST_EN));
  slice_clock_monitor slice_clock (.clock(A_CLK), .memory_enable(A_MEN));

endmodule

module RM_IHPSG13_1P_256x64_c2_bm_bist (
  input         A_CLK,
  input         A_MEN,
  input         A_WEN,
  input         A_REN,
  input  [7:0]  A_ADDR,
  input  [63:0] A_DIN,
  input         A_DLY,
  output [63:0] A_DOUT,
  input  [63:0] A_BM,
  input         A_BIST_CLK,
  input         A_BIST_EN,
  input         A_BIST_MEN,
  input         A_BIST_WEN,
  input         A_BIST_REN,
  input  [7:0]  A_BIST_ADDR,
  input  [63:0] A_BIST_DIN,
  input  [63:0] A_BIST_BM
);

  SRAM_1P_behavioral_bm_bist #(
    .P_DATA_WIDTH(64),
    .P_ADDR_WIDTH(8)
  ) i_SRAM_1P_behavioral_bm_bist (
    .A_CLK(A_CLK), .A_MEN(A_MEN), .A_WEN(A_WEN), .A_REN(A_REN), .A_ADDR(A_ADDR), .A_DLY(A_DLY),
    .A_DIN(A_DIN), .A_DOUT(A_DOUT), .A_BM(A_BM),
    .A_BIST_CLK(A_BIST_CLK), .A_BIST_EN(A_BIST_EN), .A_BIST_MEN(A_BIST_MEN), .A_BIST_WEN(A_BIST_WEN),
    .A_BIST_REN(A_BIST_REN), .A_BIST_ADDR(A_BIST_ADDR), .A_BIST_DIN(A_BIST_DIN), .A_BIST_BM(A_BIST_BM)
  );

  sram_enable_monitor port_a (.memory_enable(A_MEN), .write_enable(A_WEN), .read_enable(A_REN), .bist_mode(1'b0));
  sram_enable_monitor port_a_bist (.memory_enable(A_BIST_MEN), .write_enable(A_BIST_WEN), .read_enable(A_BIST_REN),
                                .bist_mode(A_BIST_EN));

endmodule

module RM_IHPSG13_2P_256x32_c2_bm_bist (
  input         A_CLK,
  input         A_MEN,
  input         A_WEN,
  input         A_REN,
  input  [7:0]  A_ADDR,
  input  [31:0] A_DIN,
  input         A_DLY,
  output [31:0] A_DOUT,
  input  [31:0] A_BM,
  input         A_BIST_CLK,
  input         A_BIST_EN,
  input         A_BIST_MEN,
  input         A_BIST_WEN,
  input         A_BIST_REN,
  input  [7:0]  A_BIST_ADDR,
  input  [31:0] A_BIST_DIN,
  input  [31:0] A_BIST_BM,
  input         B_CLK,
  input         B_MEN,
  input         B_WEN,
  input         B_REN,
  input  [7:0]  B_ADDR,
  input  [31:0] B_DIN,
  input         B_DLY,
  output [31:0] B_DOUT,
  input  [31:0] B_BM,
  input         B_BIST_CLK,
  input         B_BIST_EN,
  input         B_BIST_MEN,
  input         B_BIST_WEN,
  input         B_BIST_REN,
  input  [7:0]  B_BIST_ADDR,
  input  [31:0] B_BIST_DIN,
  input  [31:0] B_BIST_BM
);

  SRAM_2P_behavioral_bm_bist #(
    .P_DATA_WIDTH(32),
    .P_ADDR_WIDTH(8)
  ) i_SRAM_2P_behavioral_bm_bist (
    .A_CLK(A_CLK), .A_MEN(A_MEN), .A_WEN(A_WEN), .A_REN(A_REN), .A_ADDR(A_ADDR), .A_DLY(A_DLY),
    .A_DIN(A_DIN), .A_DOUT(A_DOUT), .A_BM(A_BM),
    .A_BIST_CLK(A_BIST_CLK), .A_BIST_EN(A_BIST_EN), .A_BIST_MEN(A_BIST_MEN), .A_BIST_WEN(A_BIST_WEN),
    .A_BIST_REN(A_BIST_REN), .A_BIST_ADDR(A_BIST_ADDR), .A_BIST_DIN(A_BIST_DIN), .A_BIST_BM(A_BIST_BM),
    .B_CLK(B_CLK), .B_MEN(B_MEN), .B_WEN(B_WEN), .B_REN(B_REN), .B_ADDR(B_ADDR), .B_DLY(B_DLY),
    .B_DIN(B_DIN), .B_DOUT(B_DOUT), .B_BM(B_BM),
    .B_BIST_CLK(B_BIST_CLK), .B_BIST_EN(B_BIST_EN), .B_BIST_MEN(B_BIST_MEN), .B_BIST_WEN(B_BIST_WEN),
    .B_BIST_REN(B_BIST_REN), .B_BIST_ADDR(B_BIST_ADDR), .B_BIST_DIN(B_BIST_DIN), .B_BIST_BM(B_BIST_BM)
  );

  sram_enable_monitor port_a (.memory_enable(A_MEN), .write_enable(A_WEN), .read_enable(A_REN), .bist_mode(1'b0));
  sram_enable_monitor port_a_bist (.memory_enable(A_BIST_MEN), .write_enable(A_BIST_WEN), .read_enable(A_BIST_REN),
                                .bist_mode(A_BIST_EN));
  sram_enable_monitor port_b (.memory_enable(B_MEN), .write_enable(B_WEN), .read_enable(B_REN), .bist_mode(1'b0));
  sram_enable_monitor port_b_bist (.memory_enable(B_BIST_MEN), .write_enable(B_BIST_WEN), .read_enable(B_BIST_REN),
                                .bist_mode(B_BIST_EN));

endmodule
