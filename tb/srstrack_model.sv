// ----------------------------------------------------------------------------
// srstrack_model.sv  Bit-exact reference model of the tracker
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

package srstrack_model_pkg;

  // --------------------------------------------------------------------------
  // Sizes and formats
  // --------------------------------------------------------------------------

  localparam int Entries  = 1024;
  localparam int Antennas = 8;

  typedef logic [191:0] state_t;
  typedef logic [127:0] accumulator_word_t;
  typedef logic [255:0] word_t;

  localparam logic [15:0] CoefficientOne = 16'h7FFF;
  localparam int          DroppedMax     = 16'hFFFF;

  // 4096 cos and sin at (2j + 1) pi / 64, over cos(pi / 64), rounded up
  localparam longint BoundCos [8] = '{4096, 4057, 3979, 3862, 3708, 3518, 3294, 3039};
  localparam longint BoundSin [8] = '{ 202,  602,  997, 1382, 1754, 2109, 2443, 2755};

  // --------------------------------------------------------------------------
  // Arithmetic
  // --------------------------------------------------------------------------

  function automatic longint round_half_up(longint value, int shift);
    if (shift == 0) begin
      return value;
    end
    return (value + (longint'(1) <<< (shift - 1))) >>> shift;
  endfunction

  function automatic longint saturate(longint value, int width);
    longint high;
    longint low;
    high = (longint'(1) <<< (width - 1)) - 1;
    low  = -(longint'(1) <<< (width - 1));
    if (value > high) begin
      return high;
    end
    if (value < low) begin
      return low;
    end
    return value;
  endfunction

  // denominator is positive
  function automatic longint floor_divide(longint numerator, longint denominator);
    longint quotient;
    quotient = numerator / denominator;
    if ((numerator % denominator != 0) && (numerator < 0)) begin
      quotient = quotient - 1;
    end
    return quotient;
  endfunction

  function automatic longint magnitude(longint value);
    return (value < 0) ? -value : value;
  endfunction

  // --------------------------------------------------------------------------
  // Sample access
  // --------------------------------------------------------------------------

  function automatic longint sample_i(state_t state, int antenna);
    logic signed [11:0] part;
    part = state[24 * antenna + 12 +: 12];
    return longint'(part);
  endfunction

  function automatic longint sample_q(state_t state, int antenna);
    logic signed [11:0] part;
    part = state[24 * antenna +: 12];
    return longint'(part);
  endfunction

  function automatic state_t put_sample(state_t state, int antenna, longint value_i, longint value_q);
    logic [11:0] part_i;
    logic [11:0] part_q;
    state_t      result;
    part_i = value_i[11:0];
    part_q = value_q[11:0];
    result = state;
    result[24 * antenna + 12 +: 12] = part_i;
    result[24 * antenna +: 12]      = part_q;
    return result;
  endfunction

  // --------------------------------------------------------------------------
  // Coefficient from the accumulators
  // --------------------------------------------------------------------------

  // CI in the upper half, CQ in the lower
  function automatic logic [31:0] coefficient(longint correlation_i, longint correlation_q, longint power);
    longint larger;
    longint smaller;
    longint best;
    longint term;
    longint bound;
    longint divisor;
    longint part_i;
    longint part_q;

    if (power == 0) begin
      return {CoefficientOne, 16'h0000};
    end

    larger  = magnitude(correlation_i);
    smaller = magnitude(correlation_q);
    if (smaller > larger) begin
      larger  = magnitude(correlation_q);
      smaller = magnitude(correlation_i);
    end

    best = 0;
    for (int j = 0; j < 8; j++) begin
      term = larger * BoundCos[j] + smaller * BoundSin[j];
      if (term > best) begin
        best = term;
      end
    end
    bound   = best / 4096 + larger / 4096 + 2;
    divisor = (power > bound) ? power : bound;

    part_i = floor_divide(correlation_i * 65536 + divisor, 2 * divisor);
    part_q = floor_divide(correlation_q * 65536 + divisor, 2 * divisor);
    return {part_i[15:0], part_q[15:0]};
  endfunction

  // --------------------------------------------------------------------------
  // Advance by a coefficient
  // --------------------------------------------------------------------------

  function automatic state_t advance(state_t state, logic [15:0] coefficient_i, logic [15:0] coefficient_q);
    longint factor_i;
    longint factor_q;
    longint value_i;
    longint value_q;
    longint next_i;
    longint next_q;
    state_t result;

    factor_i = longint'($signed(coefficient_i));
    factor_q = longint'($signed(coefficient_q));
    result   = state;
    for (int antenna = 0; antenna < Antennas; antenna++) begin
      value_i = sample_i(state, antenna);
      value_q = sample_q(state, antenna);
      next_i  = saturate(round_half_up(factor_i * value_i - factor_q * value_q, 15), 12);
      next_q  = saturate(round_half_up(factor_i * value_q + factor_q * value_i, 15), 12);
      result  = put_sample(result, antenna, next_i, next_q);
    end
    return result;
  endfunction

  // --------------------------------------------------------------------------
  // Ingress and egress words
  // --------------------------------------------------------------------------

  function automatic int estimate_entry(word_t estimate);
    return int'(estimate[201:192]);
  endfunction

  function automatic logic [9:0] estimate_tag(word_t estimate);
    return estimate[211:202];
  endfunction

  function automatic word_t egress_word(state_t state, logic [31:0] coefficient_pair, int entry,
                                        logic [9:0] closed_slot);
    logic [9:0] index;
    index = entry[9:0];
    return {12'h000, closed_slot, index, coefficient_pair, state};
  endfunction

  // --------------------------------------------------------------------------
  // Tracker state
  // --------------------------------------------------------------------------

  class srstrack_model;

    state_t      state         [Entries];
    longint      correlation_i [Entries];
    longint      correlation_q [Entries];
    longint      power         [Entries];
    logic [15:0] coefficient_i [Entries];
    logic [15:0] coefficient_q [Entries];
    logic [9:0]  slot          [Entries];
    bit          seen          [Entries];
    bit          sounded       [Entries];

    logic [9:0]  slot_counter;
    int          forget_shift;
    int          dropped;
    int          walks;

    function new();
      reset();
    endfunction

    // contents written by the clearing sweep
    function void clear();
      for (int entry = 0; entry < Entries; entry++) begin
        state[entry]         = '0;
        correlation_i[entry] = 0;
        correlation_q[entry] = 0;
        power[entry]         = 0;
        coefficient_i[entry] = CoefficientOne;
        coefficient_q[entry] = 16'h0000;
        slot[entry]          = '0;
        seen[entry]          = 1'b0;
        sounded[entry]       = 1'b0;
      end
    endfunction

    function void reset();
      clear();
      slot_counter = '0;
      forget_shift = 0;
      dropped      = 0;
      walks        = 0;
    endfunction

    // K as stored by the register
    function void set_forget_shift(int value);
      forget_shift = (value > 8) ? 8 : value;
    endfunction

    function accumulator_word_t accumulator_word(int entry);
      logic [27:0] field_p;
      logic [27:0] field_ri;
      logic [27:0] field_rq;
      field_p  = power[entry][27:0];
      field_ri = correlation_i[entry][27:0];
      field_rq = correlation_q[entry][27:0];
      return {sounded[entry], seen[entry], slot[entry], coefficient_i[entry], coefficient_q[entry],
              field_p, field_ri, field_rq};
    endfunction

    // Slot counter at a strobe
    function void advance_counter(bit load, logic [9:0] value);
      slot_counter = load ? value : slot_counter + 10'd1;
    endfunction

    // Sounding
    function void sound(int entry, state_t samples, logic [9:0] tag);
      longint instant_i;
      longint instant_q;
      longint instant_p;
      longint old_i;
      longint old_q;
      longint new_i;
      longint new_q;

      instant_i = 0;
      instant_q = 0;
      instant_p = 0;
      for (int antenna = 0; antenna < Antennas; antenna++) begin
        old_i = sample_i(state[entry], antenna);
        old_q = sample_q(state[entry], antenna);
        new_i = sample_i(samples, antenna);
        new_q = sample_q(samples, antenna);
        instant_i += new_i * old_i + new_q * old_q;
        instant_q += new_q * old_i - new_i * old_q;
        instant_p += old_i * old_i + old_q * old_q;
      end

      correlation_i[entry] += round_half_up(instant_i - correlation_i[entry], forget_shift);
      correlation_q[entry] += round_half_up(instant_q - correlation_q[entry], forget_shift);
      power[entry]         += round_half_up(instant_p - power[entry], forget_shift);

      state[entry]   = samples;
      slot[entry]    = tag;
      seen[entry]    = 1'b1;
      sounded[entry] = 1'b1;
    endfunction

    // Tag check at acceptance, against the counter before the accepting edge.
    // Returns 1 when the estimate is applied.
    function bit accept(word_t estimate);
      if (estimate_tag(estimate) != slot_counter) begin
        if (dropped < DroppedMax) begin
          dropped++;
        end
        return 1'b0;
      end
      sound(estimate_entry(estimate), estimate[191:0], estimate_tag(estimate));
      return 1'b1;
    endfunction

    // One walk operation
    function word_t walk_entry(int entry, logic [9:0] closed_slot);
      logic [31:0] next_coefficient;
      next_coefficient = coefficient(correlation_i[entry], correlation_q[entry], power[entry]);
      if (!sounded[entry]) begin
        state[entry] = advance(state[entry], coefficient_i[entry], coefficient_q[entry]);
      end
      coefficient_i[entry] = next_coefficient[31:16];
      coefficient_q[entry] = next_coefficient[15:0];
      sounded[entry]       = 1'b0;
      return egress_word(state[entry], next_coefficient, entry, closed_slot);
    endfunction

    function void walk(logic [9:0] closed_slot, ref word_t beats[$]);
      for (int entry = 0; entry < Entries; entry++) begin
        beats.push_back(walk_entry(entry, closed_slot));
      end
      walks = (walks + 1) % 65536;
    endfunction

  endclass

endpackage
