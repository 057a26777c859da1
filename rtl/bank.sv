// ----------------------------------------------------------------------------
// bank.sv  One bank of state and accumulator macros
// ----------------------------------------------------------------------------

module bank (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         read_enable,
  input  logic   [7:0] read_row,

  input  logic         write_state_next,
  input  logic         write_accumulator_next,
  input  logic   [7:0] write_row_next,
  input  logic [319:0] write_word_next,

  output logic [319:0] capture,
  output logic         writing
);

  // --------------------------------------------------------------------------
  // Write register
  // --------------------------------------------------------------------------

  logic         write_clk;
  logic         write_state;
  logic         write_accumulator;
  logic   [7:0] write_row;
  logic [319:0] write_word;

  // Every state write comes with an accumulator write, so the accumulator
  // enable alone opens the gate and the state enable stays off its path.
  clock_gate write_gate (
    .clk         (clk),
    .enable      (write_accumulator_next),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_row  <= write_row_next;
    write_word <= write_word_next;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_state       <= 1'b0;
      write_accumulator <= 1'b0;
    end else begin
      write_state       <= write_state_next;
      write_accumulator <= write_accumulator_next;
    end
  end

  assign writing = write_state || write_accumulator;

  // --------------------------------------------------------------------------
  // Macros
  // --------------------------------------------------------------------------

  logic   [7:0] address;
  logic [127:0] state_low_data;
  logic  [63:0] state_high_data;
  logic [127:0] accumulator_data;

  assign address = (write_state || write_accumulator) ? write_row : read_row;

  // Chip enables
  logic state_enable;
  logic accumulator_enable;

  assign state_enable       = read_enable || write_state;
  assign accumulator_enable = read_enable || write_accumulator;

  // Each macro is clocked only in the cycles that access it. Its read port
  // holds the last word between accesses, and the capture register loads
  // only in the cycle after a read.
  logic state_low_clk;
  logic state_high_clk;
  logic accumulator_clk;

  sram_clock_gate state_low_gate (
    .clk         (clk),
    .enable      (state_enable),
    .test_enable (scan_en),
    .gated_clk   (state_low_clk)
  );

  sram_clock_gate state_high_gate (
    .clk         (clk),
    .enable      (state_enable),
    .test_enable (scan_en),
    .gated_clk   (state_high_clk)
  );

  sram_clock_gate accumulator_gate (
    .clk         (clk),
    .enable      (accumulator_enable),
    .test_enable (scan_en),
    .gated_clk   (accumulator_clk)
  );

  sram_256x128 state_low (
    .clk        (state_low_clk),
    .enable     (state_enable),
    .write      (write_state),
    .address    (address),
    .write_data (write_word[127:0]),
    .read_data  (state_low_data)
  );

  sram_256x64 state_high (
    .clk        (state_high_clk),
    .enable     (state_enable),
    .write      (write_state),
    .address    (address),
    .write_data (write_word[191:128]),
    .read_data  (state_high_data)
  );

  sram_256x128 accumulator (
    .clk        (accumulator_clk),
    .enable     (accumulator_enable),
    .write      (write_accumulator),
    .address    (address),
    .write_data (write_word[319:192]),
    .read_data  (accumulator_data)
  );

  // --------------------------------------------------------------------------
  // Capture register
  // --------------------------------------------------------------------------

  logic read_done;
  logic capture_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_done <= 1'b0;
    end else begin
      read_done <= read_enable;
    end
  end

  clock_gate capture_gate (
    .clk         (clk),
    .enable      (read_done),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    capture <= {accumulator_data, state_high_data, state_low_data};
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  read_write_apart: assert property (
    @(posedge clk) disable iff (!rst_n)
    !(read_enable && (write_state || write_accumulator))
  );

endmodule
