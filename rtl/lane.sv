// ----------------------------------------------------------------------------
// lane.sv  Complex multiply lane for one antenna a cycle
// ----------------------------------------------------------------------------

module lane (
  input  logic               clk,
  input  logic               in_valid,
  input  logic               in_advance,
  input  logic        [23:0] in_old,
  input  logic        [23:0] in_new,
  input  logic        [31:0] in_coef,
  output logic               prod_valid,
  output logic signed [24:0] prod_corr_i,
  output logic signed [24:0] prod_corr_q,
  output logic        [23:0] prod_power,
  output logic               out_valid,
  output logic        [23:0] out_sample
);

  // --------------------------------------------------------------------------
  // Stage valid bits
  // --------------------------------------------------------------------------

  // The valid bits have no reset, because they empty themselves within four
  // cycles of in_valid going low.
  logic valid_5;
  logic valid_6;

  always_ff @(posedge clk) begin
    valid_5    <= in_valid;
    valid_6    <= valid_5;
    prod_valid <= valid_6;
    out_valid  <= prod_valid;
  end

  // --------------------------------------------------------------------------
  // Cycle 4: half products
  // --------------------------------------------------------------------------

  // Each product is split at bit 6 of the sample operand. The upper half is
  // signed and the lower half unsigned.
  logic signed [11:0] old_i;
  logic signed [11:0] old_q;
  logic signed [11:0] new_i;
  logic signed [11:0] new_q;
  logic signed  [5:0] old_i_high;
  logic signed  [5:0] old_q_high;
  logic signed  [6:0] old_i_low;
  logic signed  [6:0] old_q_low;

  assign old_i = in_old[23:12];
  assign old_q = in_old[11:0];
  assign new_i = in_new[23:12];
  assign new_q = in_new[11:0];
  assign old_i_high = in_old[23:18];
  assign old_q_high = in_old[11:6];
  assign old_i_low = {1'b0, in_old[17:12]};
  assign old_q_low = {1'b0, in_old[5:0]};

  // Without an advance the coefficient is 1 - 2^-15, which returns every
  // sample exactly after rounding, so the old sample needs no delay line.
  logic signed [15:0] coef_i;
  logic signed [15:0] coef_q;

  assign coef_i = in_advance ? in_coef[31:16] : 16'h7FFF;
  assign coef_q = in_advance ? in_coef[15:0] : 16'h0000;

  logic signed [18:0] corr_i_high;
  logic signed [18:0] corr_i_low;
  logic signed [18:0] corr_q_high;
  logic signed [18:0] corr_q_low;
  logic signed [18:0] power_high;
  logic signed [18:0] power_low;
  logic signed [22:0] advance_i_high;
  logic signed [22:0] advance_i_low;
  logic signed [22:0] advance_q_high;
  logic signed [22:0] advance_q_low;

  always_ff @(posedge clk) begin
    if (in_valid) begin
      corr_i_high    <= 19'(new_i) * 19'(old_i_high) + 19'(new_q) * 19'(old_q_high);
      corr_i_low     <= 19'(new_i) * 19'(old_i_low) + 19'(new_q) * 19'(old_q_low);
      corr_q_high    <= 19'(new_q) * 19'(old_i_high) - 19'(new_i) * 19'(old_q_high);
      corr_q_low     <= 19'(new_q) * 19'(old_i_low) - 19'(new_i) * 19'(old_q_low);
      power_high     <= 19'(old_i) * 19'(old_i_high) + 19'(old_q) * 19'(old_q_high);
      power_low      <= 19'(old_i) * 19'(old_i_low) + 19'(old_q) * 19'(old_q_low);
      advance_i_high <= 23'(coef_i) * 23'(old_i_high) - 23'(coef_q) * 23'(old_q_high);
      advance_i_low  <= 23'(coef_i) * 23'(old_i_low) - 23'(coef_q) * 23'(old_q_low);
      advance_q_high <= 23'(coef_i) * 23'(old_q_high) + 23'(coef_q) * 23'(old_i_high);
      advance_q_low  <= 23'(coef_i) * 23'(old_q_low) + 23'(coef_q) * 23'(old_i_low);
    end
  end

  // --------------------------------------------------------------------------
  // Cycle 5: whole products, advance rounded
  // --------------------------------------------------------------------------

  logic signed [24:0] corr_i_5;
  logic signed [24:0] corr_q_5;
  logic        [23:0] power_5;
  logic signed [13:0] advance_i_5;
  logic signed [13:0] advance_q_5;
  logic signed [28:0] advance_i_sum;
  logic signed [28:0] advance_q_sum;

  assign advance_i_sum = 29'(advance_i_high) * 29'sd64 + 29'(advance_i_low) + 29'sd16384;
  assign advance_q_sum = 29'(advance_q_high) * 29'sd64 + 29'(advance_q_low) + 29'sd16384;

  always_ff @(posedge clk) begin
    if (valid_5) begin
      corr_i_5    <= 25'(corr_i_high) * 25'sd64 + 25'(corr_i_low);
      corr_q_5    <= 25'(corr_q_high) * 25'sd64 + 25'(corr_q_low);
      power_5     <= 24'(power_high) * 24'd64 + 24'(power_low);
      advance_i_5 <= advance_i_sum[28:15];
      advance_q_5 <= advance_q_sum[28:15];
    end
  end

  // --------------------------------------------------------------------------
  // Cycle 6: products out, advance held
  // --------------------------------------------------------------------------

  logic signed [13:0] advance_i_6;
  logic signed [13:0] advance_q_6;

  always_ff @(posedge clk) begin
    if (valid_6) begin
      prod_corr_i <= corr_i_5;
      prod_corr_q <= corr_q_5;
      prod_power  <= power_5;
      advance_i_6 <= advance_i_5;
      advance_q_6 <= advance_q_5;
    end
  end

  // --------------------------------------------------------------------------
  // Cycle 7: saturation
  // --------------------------------------------------------------------------

  function automatic logic [11:0] saturate(input logic signed [13:0] value);
    if (value > 14'sd2047) begin
      return 12'h7FF;
    end
    if (value < -14'sd2048) begin
      return 12'h800;
    end
    return value[11:0];
  endfunction

  always_ff @(posedge clk) begin
    if (prod_valid) begin
      out_sample <= {saturate(advance_i_6), saturate(advance_q_6)};
    end
  end

endmodule
