// ----------------------------------------------------------------------------
// clock_control.sv  Quiet detector and root clock gate enable
// ----------------------------------------------------------------------------

module clock_control (
  input  logic clk,
  input  logic rst_n,

  // wake terms, from the always-on set
  input  logic skid_occupied,
  input  logic skid_dropped,
  input  logic strobe_captured,
  input  logic crossing_wake,

  // work still held by the gated logic
  input  logic sequencer_busy,
  input  logic readback_ready,
  input  logic any_in_flight,
  input  logic estimate_valid,
  input  logic bank_writing,
  input  logic egress_holding,
  input  logic control_received,
  input  logic readback_open,

  output logic enable
);

  localparam int SETTLE_CYCLES = 8;

  // --------------------------------------------------------------------------
  // Terms
  // --------------------------------------------------------------------------

  logic wake;
  logic work;
  logic quiet_now;

  assign wake = skid_occupied || skid_dropped || strobe_captured || crossing_wake;

  assign work = sequencer_busy || readback_ready || any_in_flight || estimate_valid || bank_writing
                || egress_holding || control_received || readback_open;

  // Every wake term is also a term of quiet, so the count restarts at the
  // edge that the wake term opens and the gate stays open while the gated
  // logic takes the work over.
  assign quiet_now = !wake && !work;

  // --------------------------------------------------------------------------
  // Quiet count
  // --------------------------------------------------------------------------

  logic [2:0] quiet_cycles;
  logic       settled;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      quiet_cycles <= 3'd0;
      settled      <= 1'b0;
    end else if (!quiet_now) begin
      quiet_cycles <= 3'd0;
      settled      <= 1'b0;
    end else if (!settled) begin
      quiet_cycles <= quiet_cycles + 3'd1;
      settled      <= (quiet_cycles == 3'(SETTLE_CYCLES - 1));
    end
  end

  // --------------------------------------------------------------------------
  // Enable
  // --------------------------------------------------------------------------

  // The reset comes from the port, so that a synchronous reset reaches every
  // register at its first edge.
  assign enable = !rst_n || wake || !settled;

endmodule
