// Integrated clock gate wrapper around the kit's ICG cell.
module rrx_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,   // scan_en, so shift clocks every register
  output logic gated_clk
);

  ICGx2_ASAP7_75t_R u_icg (
    .GCLK (gated_clk),
    .ENA  (enable),
    .SE   (test_enable),
    .CLK  (clk)
  );

endmodule
