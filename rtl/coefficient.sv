// ----------------------------------------------------------------------------
// coefficient.sv  Coefficient from the accumulators, bound and divider
// ----------------------------------------------------------------------------

module coefficient (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               in_valid,
  input  logic signed [27:0] in_ri,
  input  logic signed [27:0] in_rq,
  input  logic signed [27:0] in_p,
  output logic               out_valid,
  output logic        [31:0] out_coef
);

  // --------------------------------------------------------------------------
  // Constants and division steps
  // --------------------------------------------------------------------------

  localparam int unsigned COSINE [8] = '{4096, 4057, 3979, 3862, 3708, 3518, 3294, 3039};
  localparam int unsigned SINE   [8] = '{202, 602, 997, 1382, 1754, 2109, 2443, 2755};

  // Radix-8 step, odd multiples formed inside the trials
  function automatic logic [30:0] divide_radix8(
    input logic signed [32:0] numerator,
    input logic        [27:0] divisor
  );
    logic signed [32:0] trial [1:7];
    logic        [27:0] remainder;
    logic         [2:0] digit;
    for (int k = 1; k < 8; k++) begin
      trial[k] = numerator - 33'(k) * 33'(divisor);
    end
    remainder = numerator[27:0];
    digit = 3'd0;
    for (int k = 1; k < 8; k++) begin
      if (!trial[k][32]) begin
        remainder = trial[k][27:0];
        digit = 3'(k);
      end
    end
    return {remainder, digit};
  endfunction

  // Radix-16 step against stored multiples
  function automatic logic [31:0] divide_radix16(
    input logic [31:0] numerator,
    input logic [31:0] multiple [1:15]
  );
    logic signed [32:0] trial [1:15];
    logic        [27:0] remainder;
    logic         [3:0] digit;
    for (int k = 1; k < 16; k++) begin
      trial[k] = {1'b0, numerator} - {1'b0, multiple[k]};
    end
    remainder = numerator[27:0];
    digit = 4'd0;
    for (int k = 1; k < 16; k++) begin
      if (!trial[k][32]) begin
        remainder = trial[k][27:0];
        digit = 4'(k);
      end
    end
    return {remainder, digit};
  endfunction

  // --------------------------------------------------------------------------
  // Stage valid bits
  // --------------------------------------------------------------------------

  logic [10:5] stage_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
      out_valid   <= 1'b0;
    end else begin
      stage_valid <= {stage_valid[9:5], in_valid};
      out_valid   <= stage_valid[10];
    end
  end

  // --------------------------------------------------------------------------
  // Cycle 4: magnitudes, larger and smaller
  // --------------------------------------------------------------------------

  logic        [27:0] flipped_i;
  logic        [27:0] flipped_q;
  logic        [27:0] magnitude_i;
  logic        [27:0] magnitude_q;
  logic signed [29:0] magnitude_difference;
  logic               i_larger;

  assign flipped_i = in_ri ^ {28{in_ri[27]}};
  assign flipped_q = in_rq ^ {28{in_rq[27]}};
  assign magnitude_i = flipped_i + 28'(in_ri[27]);
  assign magnitude_q = flipped_q + 28'(in_rq[27]);

  // Compared from the flipped words so that the compare runs beside the negation
  assign magnitude_difference = 30'(flipped_i) + 30'(in_ri[27]) - 30'(flipped_q) - 30'(in_rq[27]);
  assign i_larger = !magnitude_difference[29];

  logic [27:0] larger_5;
  logic [27:0] smaller_5;
  logic [27:0] power_5;
  logic        i_larger_5;
  logic        negative_i_5;
  logic        negative_q_5;

  always_ff @(posedge clk) begin
    if (in_valid) begin
      larger_5     <= i_larger ? magnitude_i : magnitude_q;
      smaller_5    <= i_larger ? magnitude_q : magnitude_i;
      power_5      <= in_p;
      i_larger_5   <= i_larger;
      negative_i_5 <= in_ri[27];
      negative_q_5 <= in_rq[27];
    end
  end

  // --------------------------------------------------------------------------
  // Cycle 5: projections and numerators for D = P
  // --------------------------------------------------------------------------

  // Each projection also carries floor(u / 4096) + 2, so that its top bits
  // are a candidate for B as they stand.
  logic [41:0] projection [8];
  logic  [7:1] rising;

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      projection[j] = 42'(larger_5) * 42'(COSINE[j]) + 42'(smaller_5) * 42'(SINE[j])
                    + 42'({larger_5[27:12], 12'd0}) + 42'd8192;
    end
  end

  // Neighbouring projections are compared straight from u and v. The
  // thresholds v/u rise with j, so the compares form a thermometer code.
  always_comb begin
    for (int j = 1; j < 8; j++) begin
      rising[j] = 38'(smaller_5) * 38'(SINE[j] - SINE[j - 1]) >= 38'(larger_5) * 38'(COSINE[j - 1] - COSINE[j]);
    end
  end

  logic        [27:0] numerator_magnitude_i;
  logic        [27:0] numerator_magnitude_q;
  logic signed [32:0] power_numerator_i;
  logic signed [32:0] power_numerator_q;

  assign numerator_magnitude_i = i_larger_5 ? larger_5 : smaller_5;
  assign numerator_magnitude_q = i_larger_5 ? smaller_5 : larger_5;
  assign power_numerator_i = 33'({numerator_magnitude_i, 3'd0}) + 33'(signed'({negative_i_5, power_5[27:13] ^ {15{negative_i_5}}}));
  assign power_numerator_q = 33'({numerator_magnitude_q, 3'd0}) + 33'(signed'({negative_q_5, power_5[27:13] ^ {15{negative_q_5}}}));

  logic        [27:0] bound_candidate [8];
  logic         [7:1] rising_6;
  logic        [27:0] magnitude_i_6;
  logic        [27:0] magnitude_q_6;
  logic        [27:0] power_6;
  logic signed [32:0] power_numerator_i_6;
  logic signed [32:0] power_numerator_q_6;
  logic               negative_i_6;
  logic               negative_q_6;

  always_ff @(posedge clk) begin
    if (stage_valid[5]) begin
      for (int j = 0; j < 8; j++) begin
        bound_candidate[j] <= projection[j][39:12];
      end
      rising_6            <= rising;
      magnitude_i_6       <= numerator_magnitude_i;
      magnitude_q_6       <= numerator_magnitude_q;
      power_6             <= power_5;
      power_numerator_i_6 <= power_numerator_i;
      power_numerator_q_6 <= power_numerator_q;
      negative_i_6        <= negative_i_5;
      negative_q_6        <= negative_q_5;
    end
  end

  // --------------------------------------------------------------------------
  // Cycle 6: bound, divisor and first numerators
  // --------------------------------------------------------------------------

  logic        [27:0] bound;
  logic               power_below;
  logic signed [32:0] bound_numerator_i;
  logic signed [32:0] bound_numerator_q;

  always_comb begin
    bound = '0;
    power_below = 1'b0;
    for (int j = 0; j < 8; j++) begin
      if ((j == 0 || rising_6[j]) && (j == 7 || !rising_6[j + 1])) begin
        bound = bound | bound_candidate[j];
      end
      power_below = power_below | (power_6 < bound_candidate[j]);
    end
  end

  assign bound_numerator_i = 33'({magnitude_i_6, 3'd0}) + 33'(signed'({negative_i_6, bound[27:13] ^ {15{negative_i_6}}}));
  assign bound_numerator_q = 33'({magnitude_q_6, 3'd0}) + 33'(signed'({negative_q_6, bound[27:13] ^ {15{negative_q_6}}}));

  logic        [27:0] divisor_7;
  logic signed [32:0] numerator_i_7;
  logic signed [32:0] numerator_q_7;
  logic               negative_i_7;
  logic               negative_q_7;
  logic               power_zero_7;

  always_ff @(posedge clk) begin
    if (stage_valid[6]) begin
      divisor_7     <= power_below ? bound : power_6;
      numerator_i_7 <= power_below ? bound_numerator_i : power_numerator_i_6;
      numerator_q_7 <= power_below ? bound_numerator_q : power_numerator_q_6;
      negative_i_7  <= negative_i_6;
      negative_q_7  <= negative_q_6;
      power_zero_7  <= power_6 == '0;
    end
  end

  // --------------------------------------------------------------------------
  // Cycle 7: quotient bits 14 to 12 and the divisor multiples
  // --------------------------------------------------------------------------

  // The numerator is R * 2^16 + D for R >= 0 and |R| * 2^16 - D - 1 for R < 0,
  // whose quotient is the magnitude minus one, so its complement is the
  // result. Bits 12 to 1 of the offset enter the later steps.
  logic [30:0] step_i_7;
  logic [30:0] step_q_7;
  logic [31:0] multiple_7 [1:15];

  assign step_i_7 = divide_radix8(numerator_i_7, divisor_7);
  assign step_q_7 = divide_radix8(numerator_q_7, divisor_7);

  always_comb begin
    for (int k = 1; k < 16; k++) begin
      multiple_7[k] = 32'(k) * 32'(divisor_7);
    end
  end

  logic [31:0] multiple_8 [1:15];
  logic [12:1] offset_i_8;
  logic [12:1] offset_q_8;
  logic [27:0] remainder_i_8;
  logic [27:0] remainder_q_8;
  logic [14:8] quotient_i_8;
  logic [14:8] quotient_q_8;
  logic        negative_i_8;
  logic        negative_q_8;
  logic        below_zero_i_8;
  logic        below_zero_q_8;
  logic        power_zero_8;

  // One radix-16 unit per part serves cycles 8 and 9, because a new
  // operation comes at most every second cycle.
  logic [31:0] step_i_8;
  logic [31:0] step_q_8;

  always_ff @(posedge clk) begin
    if (stage_valid[7]) begin
      multiple_8     <= multiple_7;
      offset_i_8     <= divisor_7[12:1] ^ {12{negative_i_7}};
      offset_q_8     <= divisor_7[12:1] ^ {12{negative_q_7}};
      negative_i_8   <= negative_i_7;
      negative_q_8   <= negative_q_7;
      below_zero_i_8 <= numerator_i_7[32];
      below_zero_q_8 <= numerator_q_7[32];
      power_zero_8   <= power_zero_7;
    end
  end

  always_ff @(posedge clk) begin
    if (stage_valid[7]) begin
      remainder_i_8 <= step_i_7[30:3];
      remainder_q_8 <= step_q_7[30:3];
      quotient_i_8  <= {step_i_7[2:0], 4'd0};
      quotient_q_8  <= {step_q_7[2:0], 4'd0};
    end else if (stage_valid[8]) begin
      remainder_i_8 <= step_i_8[31:4];
      remainder_q_8 <= step_q_8[31:4];
      quotient_i_8  <= {quotient_i_8[14:12], step_i_8[3:0]};
      quotient_q_8  <= {quotient_q_8[14:12], step_q_8[3:0]};
    end
  end

  // --------------------------------------------------------------------------
  // Cycles 8 and 9: quotient bits 11 to 4
  // --------------------------------------------------------------------------

  logic  [3:0] numerator_bits_i_8;
  logic  [3:0] numerator_bits_q_8;

  assign numerator_bits_i_8 = stage_valid[9] ? offset_i_8[8:5] : offset_i_8[12:9];
  assign numerator_bits_q_8 = stage_valid[9] ? offset_q_8[8:5] : offset_q_8[12:9];

  assign step_i_8 = divide_radix16({remainder_i_8, numerator_bits_i_8}, multiple_8);
  assign step_q_8 = divide_radix16({remainder_q_8, numerator_bits_q_8}, multiple_8);

  logic [31:0] multiple_10 [1:15];
  logic  [4:1] offset_i_10;
  logic  [4:1] offset_q_10;
  logic [27:0] remainder_i_10;
  logic [27:0] remainder_q_10;
  logic [14:4] quotient_i_10;
  logic [14:4] quotient_q_10;
  logic        negative_i_10;
  logic        negative_q_10;
  logic        below_zero_i_10;
  logic        below_zero_q_10;
  logic        power_zero_10;

  always_ff @(posedge clk) begin
    if (stage_valid[9]) begin
      multiple_10     <= multiple_8;
      offset_i_10     <= offset_i_8[4:1];
      offset_q_10     <= offset_q_8[4:1];
      remainder_i_10  <= step_i_8[31:4];
      remainder_q_10  <= step_q_8[31:4];
      quotient_i_10   <= {quotient_i_8[14:8], step_i_8[3:0]};
      quotient_q_10   <= {quotient_q_8[14:8], step_q_8[3:0]};
      negative_i_10   <= negative_i_8;
      negative_q_10   <= negative_q_8;
      below_zero_i_10 <= below_zero_i_8;
      below_zero_q_10 <= below_zero_q_8;
      power_zero_10   <= power_zero_8;
    end
  end

  // --------------------------------------------------------------------------
  // Cycle 10: quotient bits 3 to 0 and sign
  // --------------------------------------------------------------------------

  logic [31:0] step_i_10;
  logic [31:0] step_q_10;
  logic [15:0] coefficient_i;
  logic [15:0] coefficient_q;

  assign step_i_10 = divide_radix16({remainder_i_10, offset_i_10}, multiple_10);
  assign step_q_10 = divide_radix16({remainder_q_10, offset_q_10}, multiple_10);

  assign coefficient_i = below_zero_i_10 ? 16'd0 : {1'b0, quotient_i_10, step_i_10[3:0]} ^ {16{negative_i_10}};
  assign coefficient_q = below_zero_q_10 ? 16'd0 : {1'b0, quotient_q_10, step_q_10[3:0]} ^ {16{negative_q_10}};

  always_ff @(posedge clk) begin
    if (stage_valid[10]) begin
      out_coef <= power_zero_10 ? {16'h7FFF, 16'h0000} : {coefficient_i, coefficient_q};
    end
  end

endmodule
