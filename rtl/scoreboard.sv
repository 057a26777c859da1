// ----------------------------------------------------------------------------
// scoreboard.sv  Issue register and in-flight entry table
// ----------------------------------------------------------------------------

module scoreboard #(
  parameter int SLOTS = 6
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic                  phase_writeback,

  input  logic                  issue_candidate,
  input  logic                  table_shift,
  input  logic                  issue_valid,
  input  logic            [3:0] issue_bank,
  input  logic                  issue_sound,
  input  logic                  issue_walk,
  input  logic            [9:0] issue_entry,
  input  logic      [SLOTS-1:0] issue_index,

  input  logic            [9:0] estimate_entry,
  input  logic            [9:0] readback_entry,
  output logic                  estimate_hit,
  output logic                  readback_hit,
  output logic                  any_in_flight,

  output logic            [3:0] read_bank,
  output logic            [7:0] read_row,

  output logic                  first_sound,
  output logic                  first_walk,
  output logic            [1:0] first_bank,
  output logic      [SLOTS-1:0] first_index,

  output logic                  writeback_valid,
  output logic                  writeback_sound,
  output logic                  writeback_walk,
  output logic            [9:0] writeback_entry,
  output logic      [SLOTS-1:0] writeback_index
);

  // --------------------------------------------------------------------------
  // Issue register
  // --------------------------------------------------------------------------

  logic issue_clk;

  clock_gate issue_gate (
    .clk         (clk),
    .enable      (issue_candidate),
    .test_enable (scan_en),
    .gated_clk   (issue_clk)
  );

  always_ff @(posedge issue_clk) begin
    read_row <= issue_entry[7:0];
  end

  // Bank selects drive the macro enables directly, so they are cleared
  // in every cycle without an issue.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_bank <= 4'd0;
    end else begin
      read_bank <= issue_bank;
    end
  end

  // --------------------------------------------------------------------------
  // Slot table
  // --------------------------------------------------------------------------

  logic                  slot_clk;
  logic [SLOTS-1:0]      slot_valid;
  logic                  slot_sound [SLOTS];
  logic                  slot_walk  [SLOTS];
  logic            [9:0] slot_entry [SLOTS];
  logic      [SLOTS-1:0] slot_index [SLOTS];

  assign any_in_flight = (slot_valid != '0);

  clock_gate slot_gate (
    .clk         (clk),
    .enable      (table_shift),
    .test_enable (scan_en),
    .gated_clk   (slot_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid <= '0;
    end else if (table_shift) begin
      slot_valid <= {slot_valid[SLOTS-2:0], issue_valid};
    end
  end

  always_ff @(posedge slot_clk) begin
    slot_sound[0] <= issue_sound;
    slot_walk[0]  <= issue_walk;
    slot_entry[0] <= issue_entry;
    slot_index[0] <= issue_index;
    for (int j = 1; j < SLOTS; j++) begin
      slot_sound[j] <= slot_sound[j-1];
      slot_walk[j]  <= slot_walk[j-1];
      slot_entry[j] <= slot_entry[j-1];
      slot_index[j] <= slot_index[j-1];
    end
  end

  // --------------------------------------------------------------------------
  // Hold-off compare
  // --------------------------------------------------------------------------

  // The last slot holds the operation that writes back in this issue cycle,
  // which a new read may follow, so it is left out of the compare.
  always_comb begin
    estimate_hit = 1'b0;
    readback_hit = 1'b0;
    for (int j = 0; j < SLOTS - 1; j++) begin
      if (slot_valid[j] && (slot_sound[j] || slot_walk[j])) begin
        if (slot_entry[j] == estimate_entry) begin
          estimate_hit = 1'b1;
        end
        if (slot_entry[j] == readback_entry) begin
          readback_hit = 1'b1;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Stage taps
  // --------------------------------------------------------------------------

  assign first_sound = slot_sound[0];
  assign first_walk  = slot_walk[0];
  assign first_bank  = slot_entry[0][9:8];
  assign first_index = slot_index[0];

  assign writeback_valid = slot_valid[SLOTS-1] && phase_writeback;
  assign writeback_sound = slot_sound[SLOTS-1];
  assign writeback_walk  = slot_walk[SLOTS-1];
  assign writeback_entry = slot_entry[SLOTS-1];
  assign writeback_index = slot_index[SLOTS-1];

endmodule
