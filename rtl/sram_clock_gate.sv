// ----------------------------------------------------------------------------
// sram_clock_gate.sv  Clock gate in front of one SRAM clock pin
// ----------------------------------------------------------------------------

module sram_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  // The gate stands in for the upper clock buffer of its macro's branch,
  // and the layout takes its SLVT twin, whose delay matches that buffer's.
  ICGx5_ASAP7_75t_L gate (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (test_enable),
    .GCLK (gated_clk)
  );

endmodule
