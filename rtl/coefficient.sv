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
  // Division steps and compressor
  // --------------------------------------------------------------------------

  // Digits are {plus, minus}, so 2'b10 is +1, 2'b00 is 0 and 2'b01 is -1.
  localparam logic [1:0] PLUS = 2'b10;

  // Digit from the top four bits of the sum and carry words: +1 for an
  // estimate of zero or more, 0 at -1/2 and -1 below. With D in [2^27, 2^28)
  // the remainder stays in [-D, D).
  function automatic logic [1:0] select_digit(
    input logic [3:0] sum_top,
    input logic [3:0] carry_top
  );
    logic [3:0] estimate;
    estimate = sum_top + carry_top;
    return {!estimate[3], estimate[3] && (sum_top ^ carry_top) != 4'hF};
  endfunction

  // Digit for the remainder after a step, from bits 28 to 24 before it
  function automatic logic [1:0] digit_after(
    input logic [4:0] sum_bits,
    input logic [4:0] carry_bits,
    input logic [4:0] addend_bits
  );
    logic [3:0] sum_top;
    logic [3:0] carry_top;
    sum_top = sum_bits[4:1] ^ carry_bits[4:1] ^ addend_bits[4:1];
    carry_top = (sum_bits[3:0] & carry_bits[3:0]) | (sum_bits[3:0] & addend_bits[3:0]) | (carry_bits[3:0] & addend_bits[3:0]);
    return select_digit(sum_top, carry_top);
  endfunction

  // Radix-2 step on a carry-save remainder {sum, carry}, with the next
  // dividend bit shifted in
  function automatic logic [59:0] divide_step(
    input logic [59:0] remainder,
    input logic  [1:0] digit,
    input logic        dividend_bit,
    input logic [27:0] divisor
  );
    logic [29:0] sum_word;
    logic [29:0] carry_word;
    logic [29:0] addend;
    logic [29:0] majority;
    sum_word = {remainder[58:30], dividend_bit};
    carry_word = {remainder[28:0], digit[1]};
    addend = digit[1] ? ~{2'b00, divisor} : (digit[0] ? {2'b00, divisor} : 30'd0);
    majority = (sum_word & carry_word) | (sum_word & addend) | (carry_word & addend);
    return {sum_word ^ carry_word ^ addend, majority[28:0], 1'b0};
  endfunction

  // Next digit, chosen for each digit of this step and picked by it
  function automatic logic [1:0] next_digit(
    input logic [59:0] remainder,
    input logic  [1:0] digit,
    input logic [27:0] divisor
  );
    logic [1:0] after_plus;
    logic [1:0] after_zero;
    logic [1:0] after_minus;
    after_plus  = digit_after(remainder[58:54], remainder[28:24], {2'b11, ~divisor[27:25]});
    after_zero  = digit_after(remainder[58:54], remainder[28:24], 5'd0);
    after_minus = digit_after(remainder[58:54], remainder[28:24], {2'b00, divisor[27:25]});
    return digit[1] ? after_plus : (digit[0] ? after_minus : after_zero);
  endfunction

  // Quotient Q and Q - 1, each 16 bits, after one more digit
  function automatic logic [31:0] append_digit(
    input logic [31:0] quotients,
    input logic  [1:0] digit
  );
    logic [15:0] quotient;
    logic [15:0] quotient_less;
    quotient = digit[0] ? {quotients[14:0], 1'b1} : {quotients[30:16], digit[1]};
    quotient_less = digit[1] ? {quotients[30:16], 1'b0} : {quotients[14:0], !digit[0]};
    return {quotient, quotient_less};
  endfunction

  // Three steps, with the digit of the first given and the one after the
  // last chosen. The result is {remainder, digit, Q, Q - 1}.
  function automatic logic [93:0] divide_three(
    input logic [59:0] remainder,
    input logic  [1:0] digit,
    input logic [31:0] quotients,
    input logic  [2:0] dividend_bits,
    input logic [27:0] divisor
  );
    logic [59:0] partial;
    logic  [1:0] current;
    logic [31:0] running;
    logic  [1:0] following;
    partial = remainder;
    current = digit;
    running = quotients;
    for (int k = 0; k < 3; k++) begin
      following = next_digit(partial, current, divisor);
      running = append_digit(running, current);
      partial = divide_step(partial, current, dividend_bits[2 - k], divisor);
      current = following;
    end
    return {partial, current, running};
  endfunction

  // 4:2 compressor on 40-bit words, {sum, carry}
  function automatic logic [79:0] compress(
    input logic [39:0] first,
    input logic [39:0] second,
    input logic [39:0] third,
    input logic [39:0] fourth
  );
    logic [39:0] across;
    logic [39:0] carry_in;
    logic [39:0] parity;
    logic [39:0] carry;
    across = (first & second) | (first & third) | (second & third);
    carry_in = {across[38:0], 1'b0};
    parity = (first ^ second) ^ (third ^ fourth);
    carry = (parity & carry_in) | (~parity & fourth);
    return {parity ^ carry_in, carry[38:0], 1'b0};
  endfunction

  // --------------------------------------------------------------------------
  // Stage valid bits
  // --------------------------------------------------------------------------

  logic [12:5] stage_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
      out_valid   <= 1'b0;
    end else begin
      stage_valid <= {stage_valid[11:5], in_valid};
      out_valid   <= stage_valid[12];
    end
  end

  // --------------------------------------------------------------------------
  // Cycle 4: magnitudes, scale and sort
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

  // The scale puts the leading one of max(P, |RI|, |RQ|) at bit 25 or 26.
  // It is counted from the flipped words, which can be one short of a
  // magnitude, so D lies in [2^25, 2^28) and cycle 7 shifts it by up to two
  // more places. The bound can be formed from scaled words, because both
  // of its floors fall on multiples of the scale.
  logic [27:0] leading;
  logic [25:0] leading_top;
  logic  [4:0] scale;

  assign leading = flipped_i | flipped_q | in_p;
  assign leading_top = {|leading[27:25], leading[24:0]};

  always_comb begin
    scale = 5'd25;
    for (int b = 0; b < 26; b++) begin
      if (leading_top[b]) begin
        scale = 5'(25 - b);
      end
    end
  end

  logic [27:0] scaled_i;
  logic [27:0] scaled_q;

  assign scaled_i = magnitude_i << scale;
  assign scaled_q = magnitude_q << scale;

  logic [27:0] larger_5;
  logic [27:0] smaller_5;
  logic [27:0] power_5;
  logic  [4:0] scale_5;
  logic        i_larger_5;
  logic        negative_i_5;
  logic        negative_q_5;
  logic        power_zero_5;

  always_ff @(posedge clk) begin
    if (in_valid) begin
      larger_5     <= i_larger ? scaled_i : scaled_q;
      smaller_5    <= i_larger ? scaled_q : scaled_i;
      power_5      <= in_p << scale;
      scale_5      <= scale;
      i_larger_5   <= i_larger;
      negative_i_5 <= in_ri[27];
      negative_q_5 <= in_rq[27];
      power_zero_5 <= in_p == '0;
    end
  end

  // --------------------------------------------------------------------------
  // Cycle 5: projection steps and base
  // --------------------------------------------------------------------------

  // Projection j is the base plus steps 1 to j. The steps fall with j, so
  // the largest projection is the base plus every positive step. Each step
  // is a sum of shifted words, in canonic signed digits, compressed by hand
  // into one carry chain. A subtracted word enters inverted, and the ones
  // that complete the negations sit in the low bits of the first word.
  logic [39:0] u;
  logic [39:0] v;
  logic [39:0] step_term [1:7][8];
  logic [79:0] step_level_1 [1:7][2];
  logic [79:0] step_level_2 [1:7];
  logic [37:0] projection_step [1:7];

  assign u = 40'(larger_5);
  assign v = 40'(smaller_5);

  always_comb begin
    // v * 400 - u * 39
    step_term[1][0] = (v << 9) | 40'd3;
    step_term[1][1] = ~(v << 7);
    step_term[1][2] = v << 4;
    step_term[1][3] = ~(u << 5);
    step_term[1][4] = ~(u << 3);
    step_term[1][5] = u;
    step_term[1][6] = 40'd0;
    step_term[1][7] = 40'd0;

    // v * 395 - u * 78
    step_term[2][0] = (v << 9) | 40'd5;
    step_term[2][1] = ~(v << 7);
    step_term[2][2] = v << 4;
    step_term[2][3] = ~(v << 2);
    step_term[2][4] = ~v;
    step_term[2][5] = ~(u << 6);
    step_term[2][6] = ~(u << 4);
    step_term[2][7] = u << 1;

    // v * 385 - u * 117
    step_term[3][0] = (v << 8) | 40'd1;
    step_term[3][1] = v << 7;
    step_term[3][2] = v;
    step_term[3][3] = ~(u << 7);
    step_term[3][4] = u << 3;
    step_term[3][5] = u << 1;
    step_term[3][6] = u;
    step_term[3][7] = 40'd0;

    // v * 372 - u * 154
    step_term[4][0] = (v << 8) | 40'd4;
    step_term[4][1] = v << 7;
    step_term[4][2] = ~(v << 4);
    step_term[4][3] = v << 2;
    step_term[4][4] = ~(u << 7);
    step_term[4][5] = ~(u << 5);
    step_term[4][6] = u << 3;
    step_term[4][7] = ~(u << 1);

    // v * 355 - u * 190
    step_term[5][0] = (v << 8) | 40'd3;
    step_term[5][1] = v << 7;
    step_term[5][2] = ~(v << 5);
    step_term[5][3] = v << 2;
    step_term[5][4] = ~v;
    step_term[5][5] = ~(u << 8);
    step_term[5][6] = u << 6;
    step_term[5][7] = u << 1;

    // v * 334 - u * 224
    step_term[6][0] = (v << 8) | 40'd2;
    step_term[6][1] = v << 6;
    step_term[6][2] = v << 4;
    step_term[6][3] = ~(v << 1);
    step_term[6][4] = ~(u << 8);
    step_term[6][5] = u << 5;
    step_term[6][6] = 40'd0;
    step_term[6][7] = 40'd0;

    // v * 312 - u * 255
    step_term[7][0] = (v << 8) | 40'd2;
    step_term[7][1] = v << 6;
    step_term[7][2] = ~(v << 3);
    step_term[7][3] = ~(u << 8);
    step_term[7][4] = u;
    step_term[7][5] = 40'd0;
    step_term[7][6] = 40'd0;
    step_term[7][7] = 40'd0;
  end

  always_comb begin
    for (int j = 1; j < 8; j++) begin
      step_level_1[j][0] = compress(step_term[j][0], step_term[j][1], step_term[j][2], step_term[j][3]);
      step_level_1[j][1] = compress(step_term[j][4], step_term[j][5], step_term[j][6], step_term[j][7]);
      step_level_2[j] = compress(step_level_1[j][0][79:40], step_level_1[j][0][39:0], step_level_1[j][1][79:40], step_level_1[j][1][39:0]);
      projection_step[j] = 38'(step_level_2[j][79:40] + step_level_2[j][39:0]);
    end
  end

  // Base u * 4096 + v * 202 with floor(u / 4096) * 4096 + 8192, scaled
  logic [27:0] floor_mask;
  logic [39:0] floor_term;
  logic [79:0] base_level_1 [2];
  logic [79:0] base_level_2;
  logic [39:0] base;

  assign floor_mask = 28'hFFFFFFF << (6'd12 + 6'(scale_5));
  assign floor_term = 40'(larger_5 & floor_mask);
  assign base_level_1[0] = compress(u << 12, v << 7, v << 6, v << 3);
  assign base_level_1[1] = compress(v << 1, floor_term, 40'd1 << (6'd13 + 6'(scale_5)), 40'd0);
  assign base_level_2 = compress(base_level_1[0][79:40], base_level_1[0][39:0], base_level_1[1][79:40], base_level_1[1][39:0]);
  assign base = base_level_2[79:40] + base_level_2[39:0];

  logic [37:0] projection_step_6 [1:7];
  logic [39:0] base_6;
  logic [27:0] power_6;
  logic  [4:0] scale_6;
  logic [27:0] magnitude_i_6;
  logic [27:0] magnitude_q_6;
  logic        negative_i_6;
  logic        negative_q_6;
  logic        power_zero_6;

  always_ff @(posedge clk) begin
    if (stage_valid[5]) begin
      projection_step_6 <= projection_step;
      base_6            <= base;
      power_6           <= power_5;
      scale_6           <= scale_5;
      magnitude_i_6     <= i_larger_5 ? larger_5 : smaller_5;
      magnitude_q_6     <= i_larger_5 ? smaller_5 : larger_5;
      negative_i_6      <= negative_i_5;
      negative_q_6      <= negative_q_5;
      power_zero_6      <= power_zero_5;
    end
  end

  // --------------------------------------------------------------------------
  // Cycle 6: bound
  // --------------------------------------------------------------------------

  // The base and the positive steps are compressed by hand in two levels of
  // 4:2 compressors, which are shallower than the adder tree of a plain sum.
  logic [39:0] term [8];
  logic [79:0] level_1 [2];
  logic [79:0] level_2;
  logic [39:0] bound_sum;

  always_comb begin
    term[0] = base_6;
    for (int j = 1; j < 8; j++) begin
      term[j] = 40'(projection_step_6[j][36:0] & {37{!projection_step_6[j][37]}});
    end
  end

  assign level_1[0] = compress(term[0], term[1], term[2], term[3]);
  assign level_1[1] = compress(term[4], term[5], term[6], term[7]);
  assign level_2 = compress(level_1[0][79:40], level_1[0][39:0], level_1[1][79:40], level_1[1][39:0]);
  assign bound_sum = level_2[79:40] + level_2[39:0];

  logic [27:0] bound_7;
  logic [27:0] power_7;
  logic  [4:0] scale_7;
  logic [27:0] magnitude_i_7;
  logic [27:0] magnitude_q_7;
  logic        negative_i_7;
  logic        negative_q_7;
  logic        power_zero_7;

  always_ff @(posedge clk) begin
    if (stage_valid[6]) begin
      bound_7       <= bound_sum[39:12];
      power_7       <= power_6;
      scale_7       <= scale_6;
      magnitude_i_7 <= magnitude_i_6;
      magnitude_q_7 <= magnitude_q_6;
      negative_i_7  <= negative_i_6;
      negative_q_7  <= negative_q_6;
      power_zero_7  <= power_zero_6;
    end
  end

  // --------------------------------------------------------------------------
  // Cycle 7: divisor and first step
  // --------------------------------------------------------------------------

  // Bits of the bound below the scale are cleared, because its floor falls on
  // a multiple of the scale.
  logic [27:0] bound;
  logic        bound_larger;
  logic  [1:0] bound_shift;
  logic  [1:0] power_shift;
  logic  [1:0] divisor_shift;
  logic [27:0] divisor;

  assign bound = bound_7 & (28'hFFFFFFF << scale_7);
  assign bound_larger = bound > power_7;
  assign bound_shift = bound[27] ? 2'd0 : (bound[26] ? 2'd1 : 2'd2);
  assign power_shift = power_7[27] ? 2'd0 : (power_7[26] ? 2'd1 : 2'd2);
  assign divisor_shift = bound_larger ? bound_shift : power_shift;
  assign divisor = bound_larger ? bound << bound_shift : power_7 << power_shift;

  // Index 0 of the arrays below is the I part and index 1 the Q part.
  logic  [1:0] negative_7;
  logic [27:0] magnitude_7 [2];

  assign negative_7 = {negative_q_7, negative_i_7};
  assign magnitude_7[0] = magnitude_i_7;
  assign magnitude_7[1] = magnitude_q_7;

  // The dividend is |R| * 2^15 + floor(D / 2) for R >= 0 and
  // |R| * 2^15 - floor(D / 2) - 1 for R < 0, whose quotient is the
  // complement of the result. Bits 27 to 16 of the offset enter the first
  // remainder and bits 15 to 1 enter one per step.
  logic [27:0] dividend [2];
  logic [59:0] start [2];
  logic  [1:0] first_digit [2];

  always_comb begin
    for (int part = 0; part < 2; part++) begin
      dividend[part] = magnitude_7[part] << divisor_shift;
      start[part] = {2'b00, dividend[part], {18{negative_7[part]}}, divisor[27:16] ^ {12{negative_7[part]}}};

      // A positive offset always takes +1 first. A negative one takes 2^27
      // from the estimate, so the first digit is 0 below 2^26.
      first_digit[part] = (!negative_7[part] || dividend[part][27:26] != 2'd0) ? PLUS : 2'b00;
    end
  end

  // --------------------------------------------------------------------------
  // Cycles 8 and 9: digits 2 to 7
  // --------------------------------------------------------------------------

  // Cycles 8 and 9 share one unit of three steps per part, and so do cycles
  // 10 and 11. A unit runs twice on an operation and reloads its own
  // registers after the first pass. This holds because a new operation
  // comes at most every second cycle.
  logic [27:0] divisor_8;
  logic  [1:0] negative_8;
  logic        power_zero_8;
  logic [59:0] remainder_8 [2];
  logic  [1:0] digit_8 [2];
  logic  [7:0] quotient_8 [2];
  logic  [7:0] quotient_less_8 [2];
  logic [93:0] steps_8 [2];

  always_comb begin
    for (int part = 0; part < 2; part++) begin
      steps_8[part] = divide_three(remainder_8[part], digit_8[part], {16'(signed'(quotient_8[part])), 16'(signed'(quotient_less_8[part]))}, (stage_valid[9] ? divisor_8[11:9] : divisor_8[14:12]) ^ {3{negative_8[part]}}, divisor_8);
    end
  end

  always_ff @(posedge clk) begin
    if (stage_valid[7]) begin
      divisor_8    <= divisor;
      negative_8   <= negative_7;
      power_zero_8 <= power_zero_7;
    end
  end

  always_ff @(posedge clk) begin
    if (stage_valid[7]) begin
      for (int part = 0; part < 2; part++) begin
        remainder_8[part]     <= divide_step(start[part], first_digit[part], divisor[15] ^ negative_7[part], divisor);
        digit_8[part]         <= next_digit(start[part], first_digit[part], divisor);
        quotient_8[part]      <= {7'd0, first_digit[part][1]};
        quotient_less_8[part] <= {8{!first_digit[part][1]}};
      end
    end else if (stage_valid[8]) begin
      for (int part = 0; part < 2; part++) begin
        remainder_8[part]     <= steps_8[part][93:34];
        digit_8[part]         <= steps_8[part][33:32];
        quotient_8[part]      <= steps_8[part][23:16];
        quotient_less_8[part] <= steps_8[part][7:0];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Cycles 10 and 11: digits 8 to 13
  // --------------------------------------------------------------------------

  logic [27:0] divisor_10;
  logic  [1:0] negative_10;
  logic        power_zero_10;
  logic [59:0] remainder_10 [2];
  logic  [1:0] digit_10 [2];
  logic [13:0] quotient_10 [2];
  logic [13:0] quotient_less_10 [2];
  logic [93:0] steps_10 [2];

  always_comb begin
    for (int part = 0; part < 2; part++) begin
      steps_10[part] = divide_three(remainder_10[part], digit_10[part], {16'(signed'(quotient_10[part])), 16'(signed'(quotient_less_10[part]))}, (stage_valid[11] ? divisor_10[5:3] : divisor_10[8:6]) ^ {3{negative_10[part]}}, divisor_10);
    end
  end

  always_ff @(posedge clk) begin
    if (stage_valid[9]) begin
      divisor_10    <= divisor_8;
      negative_10   <= negative_8;
      power_zero_10 <= power_zero_8;
    end
  end

  always_ff @(posedge clk) begin
    if (stage_valid[9]) begin
      for (int part = 0; part < 2; part++) begin
        remainder_10[part]     <= steps_8[part][93:34];
        digit_10[part]         <= steps_8[part][33:32];
        quotient_10[part]      <= 14'(signed'(steps_8[part][23:16]));
        quotient_less_10[part] <= 14'(signed'(steps_8[part][7:0]));
      end
    end else if (stage_valid[10]) begin
      for (int part = 0; part < 2; part++) begin
        remainder_10[part]     <= steps_10[part][93:34];
        digit_10[part]         <= steps_10[part][33:32];
        quotient_10[part]      <= steps_10[part][29:16];
        quotient_less_10[part] <= steps_10[part][13:0];
      end
    end
  end

  logic [27:0] divisor_12;
  logic  [1:0] negative_12;
  logic        power_zero_12;
  logic [59:0] remainder_12 [2];
  logic  [1:0] digit_12 [2];
  logic [13:0] quotient_12 [2];
  logic [13:0] quotient_less_12 [2];

  always_ff @(posedge clk) begin
    if (stage_valid[11]) begin
      divisor_12    <= divisor_10;
      negative_12   <= negative_10;
      power_zero_12 <= power_zero_10;
      for (int part = 0; part < 2; part++) begin
        remainder_12[part]     <= steps_10[part][93:34];
        digit_12[part]         <= steps_10[part][33:32];
        quotient_12[part]      <= steps_10[part][29:16];
        quotient_less_12[part] <= steps_10[part][13:0];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Cycle 12: digits 14 and 15, sign of the last remainder
  // --------------------------------------------------------------------------

  // The last remainder is 4 * R13 + 2 * b14 + b15 - (2 * q14 + q15) * D.
  // Its sign is formed for each of the three last digits as one sum of four
  // words and picked by the digit, so that the carry chains run beside the
  // digit selection. The ones that complete the negations of D enter at the
  // bottom of the carry word.
  logic  [1:0] digit_15 [2];
  logic [31:0] quotients_14 [2];
  logic [31:0] quotients_15 [2];
  logic [29:0] last_sum_word [2];
  logic [29:0] last_twice [2];
  logic [29:0] last_sum [2][3];
  logic  [1:0] below;
  logic [15:0] coefficient_part [2];

  always_comb begin
    for (int part = 0; part < 2; part++) begin
      digit_15[part] = next_digit(remainder_12[part], digit_12[part], divisor_12);
      quotients_14[part] = append_digit({16'(signed'(quotient_12[part])), 16'(signed'(quotient_less_12[part]))}, digit_12[part]);

      last_sum_word[part] = {remainder_12[part][57:30], divisor_12[2:1] ^ {2{negative_12[part]}}};
      last_twice[part] = digit_12[part][1] ? ~{1'b0, divisor_12, 1'b0} : (digit_12[part][0] ? {1'b0, divisor_12, 1'b0} : 30'd0);
      last_sum[part][0] = last_sum_word[part] + {remainder_12[part][27:0], digit_12[part][1], !digit_12[part][1]} + last_twice[part] + ~{2'b00, divisor_12};
      last_sum[part][1] = last_sum_word[part] + {remainder_12[part][27:0], 1'b0, digit_12[part][1]} + last_twice[part];
      last_sum[part][2] = last_sum_word[part] + {remainder_12[part][27:0], 1'b0, digit_12[part][1]} + last_twice[part] + {2'b00, divisor_12};
      if (digit_15[part][1]) begin
        below[part] = last_sum[part][0][29];
      end else if (digit_15[part][0]) begin
        below[part] = last_sum[part][2][29];
      end else begin
        below[part] = last_sum[part][1][29];
      end

      quotients_15[part] = append_digit(quotients_14[part], digit_15[part]);
      coefficient_part[part] = (below[part] ? quotients_15[part][15:0] : quotients_15[part][31:16]) ^ {16{negative_12[part]}};
    end
  end

  always_ff @(posedge clk) begin
    if (stage_valid[12]) begin
      out_coef <= power_zero_12 ? {16'h7FFF, 16'h0000} : {coefficient_part[0], coefficient_part[1]};
    end
  end

endmodule
