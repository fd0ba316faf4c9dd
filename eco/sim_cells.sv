`timescale 1ns/1ps

// MACRO CLOCK GATE MODEL
// The kit has a Verilog model of the RVT clock gate only, so the LVT cell of
// sca_macro_clock_gate is mapped onto it, as the reset bench does for ICGx1.
module ICGx4_ASAP7_75t_L (
  input  wire CLK,
  input  wire ENA,
  input  wire SE,
  output wire GCLK
);

  ICGx4_ASAP7_75t_R u_cell (
    .GCLK (GCLK),
    .ENA  (ENA),
    .SE   (SE),
    .CLK  (CLK)
  );

endmodule
