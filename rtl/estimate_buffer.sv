// ----------------------------------------------------------------------------
// estimate_buffer.sv  Per-operation records from issue to write-back
// ----------------------------------------------------------------------------

module estimate_buffer #(
  parameter int SLOTS = 6
) (
  input  logic                  clk,
  input  logic                  scan_en,

  input  logic      [SLOTS-1:0] issue_index,
  input  logic                  estimate_load,
  input  logic          [191:0] estimate_samples,
  input  logic                  tag_load,
  input  logic            [9:0] tag,

  input  logic                  park_load,
  input  logic      [SLOTS-1:0] park_index,
  input  logic                  park_walk,
  input  logic           [94:0] park_fields,
  input  logic           [31:0] park_coefficient,
  input  logic                  park_sounded,

  input  logic      [SLOTS-1:0] lane_index,
  output logic          [191:0] lane_samples,

  input  logic      [SLOTS-1:0] writeback_index,
  output logic          [191:0] writeback_samples,
  output logic           [31:0] writeback_coefficient,
  output logic            [9:0] writeback_tag,
  output logic                  writeback_sounded
);

  logic [191:0] samples     [SLOTS];
  logic  [31:0] coefficient [SLOTS];
  logic   [9:0] tags        [SLOTS];
  logic         sounded     [SLOTS];

  // --------------------------------------------------------------------------
  // Records
  // --------------------------------------------------------------------------

  // A walk never reads estimate samples, so its accumulator fields as read
  // (SEEN, SLOT, P, RI and RQ) are parked in the low sample bits instead.
  for (genvar i = 0; i < SLOTS; i++) begin : gen_record
    logic [191:0] record_samples;
    logic  [31:0] record_coefficient;
    logic   [9:0] record_tag;
    logic         record_sounded;
    logic         estimate_here;
    logic         park_here;
    logic         tag_here;
    logic         samples_clk;
    logic         tag_clk;
    logic         park_clk;

    assign estimate_here = estimate_load && issue_index[i];
    assign tag_here      = tag_load && issue_index[i];
    assign park_here     = park_load && park_index[i];

    clock_gate samples_gate (
      .clk         (clk),
      .enable      (estimate_here || (park_here && park_walk)),
      .test_enable (scan_en),
      .gated_clk   (samples_clk)
    );

    clock_gate tag_gate (
      .clk         (clk),
      .enable      (tag_here),
      .test_enable (scan_en),
      .gated_clk   (tag_clk)
    );

    clock_gate park_gate (
      .clk         (clk),
      .enable      (park_here),
      .test_enable (scan_en),
      .gated_clk   (park_clk)
    );

    always_ff @(posedge samples_clk) begin
      if (estimate_here) begin
        record_samples <= estimate_samples;
      end else begin
        record_samples[94:0] <= park_fields;
      end
    end

    always_ff @(posedge tag_clk) begin
      record_tag <= tag;
    end

    always_ff @(posedge park_clk) begin
      record_coefficient <= park_coefficient;
      record_sounded     <= park_sounded;
    end

    assign samples[i]     = record_samples;
    assign coefficient[i] = record_coefficient;
    assign tags[i]        = record_tag;
    assign sounded[i]     = record_sounded;
  end

  // --------------------------------------------------------------------------
  // Read ports
  // --------------------------------------------------------------------------

  // The indexes are one-hot, so each port is a flat AND-OR
  always_comb begin
    lane_samples          = '0;
    writeback_samples     = '0;
    writeback_coefficient = '0;
    writeback_tag         = '0;
    writeback_sounded     = 1'b0;
    for (int i = 0; i < SLOTS; i++) begin
      lane_samples          = lane_samples | (samples[i] & {192{lane_index[i]}});
      writeback_samples     = writeback_samples | (samples[i] & {192{writeback_index[i]}});
      writeback_coefficient = writeback_coefficient | (coefficient[i] & {32{writeback_index[i]}});
      writeback_tag         = writeback_tag | (tags[i] & {10{writeback_index[i]}});
      writeback_sounded     = writeback_sounded | (sounded[i] && writeback_index[i]);
    end
  end

endmodule
