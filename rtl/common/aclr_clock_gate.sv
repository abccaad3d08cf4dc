module aclr_clock_gate (
  input  logic CLK,
  input  logic GATE,
  input  logic SCE,
  output logic GCLK
);

  sg13g2_slgcp_1 u_cell (
    .GCLK (GCLK),
    .GATE (GATE),
    .CLK  (CLK),
    .SCE  (SCE)
  );

endmodule
