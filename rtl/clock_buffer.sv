// ----------------------------------------------------------------------------
// clock_buffer.sv  Clock buffer at the head of a branch
// ----------------------------------------------------------------------------

module clock_buffer (
  input  logic clk,
  output logic buffered_clk
);

  BUFx3_ASAP7_75t_L buffer (
    .A (clk),
    .Y (buffered_clk)
  );

endmodule
