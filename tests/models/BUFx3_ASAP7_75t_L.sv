// ----------------------------------------------------------------------------
// BUFx3_ASAP7_75t_L.sv  Simulation model of the always-on head buffer
// ----------------------------------------------------------------------------

module BUFx3_ASAP7_75t_L (
  input  logic A,
  output logic Y
);

  assign Y = A;

endmodule
