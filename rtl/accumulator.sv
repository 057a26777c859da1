// ----------------------------------------------------------------------------
// accumulator.sv  Entry sums and forgetting update of the accumulators
// ----------------------------------------------------------------------------

module accumulator #(
  parameter int LANES = 4
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       in_valid,
  input  logic                       in_sound,
  input  logic                 [3:0] in_k,
  input  logic signed         [27:0] in_ri,
  input  logic signed         [27:0] in_rq,
  input  logic signed         [27:0] in_p,
  input  logic           [LANES-1:0] prod_valid,
  input  logic signed [LANES*25-1:0] prod_corr_i,
  input  logic signed [LANES*25-1:0] prod_corr_q,
  input  logic        [LANES*24-1:0] prod_power,
  output logic                       out_valid,
  output logic signed         [27:0] out_ri,
  output logic signed         [27:0] out_rq,
  output logic signed         [27:0] out_p
);

  localparam int CYCLES = 8 / LANES;
  localparam int WIDTH = 38;

  // --------------------------------------------------------------------------
  // Stage valid bits
  // --------------------------------------------------------------------------

  // Bit X of each chain is high in cycle X of the operation. The sounding
  // chain enables the datapath, the other one marks every operation.
  logic [8+CYCLES:5] valid_stage;
  logic [8+CYCLES:5] sound_stage;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_stage <= '0;
      sound_stage <= '0;
      out_valid   <= 1'b0;
    end else begin
      valid_stage <= {valid_stage[7+CYCLES:5], in_valid};
      sound_stage <= {sound_stage[7+CYCLES:5], in_valid && in_sound};
      out_valid   <= valid_stage[8+CYCLES];
    end
  end

  logic first_products;
  logic summing;

  assign first_products = sound_stage[7];
  assign summing = prod_valid[0] && (|sound_stage[6+CYCLES:7]);

  // --------------------------------------------------------------------------
  // Cycle 5: starting values
  // --------------------------------------------------------------------------

  // The running sum starts at A * (2^k - 1) + 2^(k-1). Shifted right by k,
  // the finished sum is then A + rnd(x - A, k), so the forgetting update
  // needs no subtraction of its own. The start is kept as the two rows
  // A * 2^k + 2^(k-1) and ~A, whose missing 1 enters the final carry chain.
  logic        [WIDTH-1:0] start_ri;
  logic        [WIDTH-1:0] start_rq;
  logic        [WIDTH-1:0] start_p;
  logic signed      [27:0] start_minus_ri;
  logic signed      [27:0] start_minus_rq;
  logic signed      [27:0] start_minus_p;
  logic              [3:0] start_k;
  logic        [WIDTH-1:0] half;

  assign half = WIDTH'(1) << in_k >> 1;

  always_ff @(posedge clk) begin
    if (sound_stage[5]) begin
      start_ri       <= (WIDTH'(in_ri) << in_k) | half;
      start_rq       <= (WIDTH'(in_rq) << in_k) | half;
      start_p        <= (WIDTH'(in_p) << in_k) | half;
      start_minus_ri <= ~in_ri;
      start_minus_rq <= ~in_rq;
      start_minus_p  <= ~in_p;
      start_k        <= in_k;
    end
  end

  // --------------------------------------------------------------------------
  // Cycles 7 to 6+N: sums over lanes and cycles
  // --------------------------------------------------------------------------

  // The running sums stay in carry-save form, so that each cycle adds the
  // lane products without a carry chain.
  function automatic logic [2*WIDTH-1:0] add_three(
    input logic [WIDTH-1:0] first,
    input logic [WIDTH-1:0] second,
    input logic [WIDTH-1:0] third
  );
    logic [WIDTH-1:0] sum;
    logic [WIDTH-1:0] carry;
    sum = first ^ second ^ third;
    carry = ((first & second) | (first & third) | (second & third)) << 1;
    return {sum, carry};
  endfunction

  function automatic logic [2*WIDTH-1:0] add_lanes(
    input logic [WIDTH-1:0]      sum,
    input logic [WIDTH-1:0]      carry,
    input logic [LANES*WIDTH-1:0] products
  );
    logic [2*WIDTH-1:0] pair;
    pair = {sum, carry};
    for (int l = 0; l < LANES; l++) begin
      pair = add_three(pair[2*WIDTH-1:WIDTH], pair[WIDTH-1:0], products[l*WIDTH +: WIDTH]);
    end
    return pair;
  endfunction

  logic [LANES*WIDTH-1:0] lanes_i;
  logic [LANES*WIDTH-1:0] lanes_q;
  logic [LANES*WIDTH-1:0] lanes_p;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      lanes_i[l*WIDTH +: WIDTH] = WIDTH'(signed'(prod_corr_i[l*25 +: 25]));
      lanes_q[l*WIDTH +: WIDTH] = WIDTH'(signed'(prod_corr_q[l*25 +: 25]));
      lanes_p[l*WIDTH +: WIDTH] = WIDTH'(prod_power[l*24 +: 24]);
    end
  end

  logic [WIDTH-1:0] sum_ri;
  logic [WIDTH-1:0] sum_rq;
  logic [WIDTH-1:0] sum_p;
  logic [WIDTH-1:0] carry_ri;
  logic [WIDTH-1:0] carry_rq;
  logic [WIDTH-1:0] carry_p;
  logic       [3:0] sum_k;

  always_ff @(posedge clk) begin
    if (summing) begin
      if (first_products) begin
        {sum_ri, carry_ri} <= add_lanes(start_ri, WIDTH'(start_minus_ri), lanes_i);
        {sum_rq, carry_rq} <= add_lanes(start_rq, WIDTH'(start_minus_rq), lanes_q);
        {sum_p, carry_p}   <= add_lanes(start_p, WIDTH'(start_minus_p), lanes_p);
        sum_k              <= start_k;
      end else begin
        {sum_ri, carry_ri} <= add_lanes(sum_ri, carry_ri, lanes_i);
        {sum_rq, carry_rq} <= add_lanes(sum_rq, carry_rq, lanes_q);
        {sum_p, carry_p}   <= add_lanes(sum_p, carry_p, lanes_p);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Cycles 7+N and 8+N: carry and shift
  // --------------------------------------------------------------------------

  logic signed [WIDTH-1:0] total_ri;
  logic signed [WIDTH-1:0] total_rq;
  logic signed [WIDTH-1:0] total_p;
  logic              [3:0] total_k;

  always_ff @(posedge clk) begin
    if (sound_stage[7+CYCLES]) begin
      total_ri <= sum_ri + carry_ri + 1'b1;
      total_rq <= sum_rq + carry_rq + 1'b1;
      total_p  <= sum_p + carry_p + 1'b1;
      total_k  <= sum_k;
    end
  end

  always_ff @(posedge clk) begin
    if (sound_stage[8+CYCLES]) begin
      out_ri <= 28'(total_ri >>> total_k);
      out_rq <= 28'(total_rq >>> total_k);
      out_p  <= 28'(total_p >>> total_k);
    end
  end

endmodule
