// ----------------------------------------------------------------------------
// sram_clock_gate.sv  Clock gate in front of one SRAM clock pin
// ----------------------------------------------------------------------------

module sram_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  // The gate stands in for the upper clock buffer of its macro's branch.
  // The clock tree stage keeps this ICGx5 through the tree, and the route
  // stage gives the RVT twin to the gates of the SRAMs whose clock pin the
  // edge reaches before the earliest flip-flop, and to their leaf buffers.
  ICGx5_ASAP7_75t_L gate (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (test_enable),
    .GCLK (gated_clk)
  );

endmodule
