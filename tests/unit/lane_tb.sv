// ----------------------------------------------------------------------------
// lane_tb.sv  Unit testbench of the complex multiply lane
// ----------------------------------------------------------------------------

module lane_tb;

  localparam int PRODUCT_LATENCY = 3;
  localparam int SAMPLE_LATENCY = 4;
  localparam int RANDOM_CYCLES = 200000;

  logic               clk = 1'b0;
  logic               in_valid = 1'b0;
  logic               in_advance = 1'b0;
  logic        [23:0] in_old = '0;
  logic        [23:0] in_new = '0;
  logic        [31:0] in_coef = '0;
  logic               prod_valid;
  logic signed [24:0] prod_corr_i;
  logic signed [24:0] prod_corr_q;
  logic        [23:0] prod_power;
  logic               out_valid;
  logic        [23:0] out_sample;

  lane dut (
    .clk         (clk),
    .in_valid    (in_valid),
    .in_advance  (in_advance),
    .in_old      (in_old),
    .in_new      (in_new),
    .in_coef     (in_coef),
    .prod_valid  (prod_valid),
    .prod_corr_i (prod_corr_i),
    .prod_corr_q (prod_corr_q),
    .prod_power  (prod_power),
    .out_valid   (out_valid),
    .out_sample  (out_sample)
  );

  always #0.5 clk = !clk;

  // --------------------------------------------------------------------------
  // Reference model
  // --------------------------------------------------------------------------

  function automatic longint round_half_up(longint value, int shift);
    if (shift == 0) begin
      return value;
    end
    return (value + (longint'(1) << (shift - 1))) >>> shift;
  endfunction

  function automatic longint saturate(longint value, int bits);
    longint high;
    high = (longint'(1) << (bits - 1)) - 1;
    if (value > high) begin
      return high;
    end
    if (value < -high - 1) begin
      return -high - 1;
    end
    return value;
  endfunction

  function automatic longint part(logic [23:0] sample, bit upper);
    return upper ? longint'(signed'(sample[23:12])) : longint'(signed'(sample[11:0]));
  endfunction

  typedef struct {
    int     cycle;
    longint corr_i;
    longint corr_q;
    longint power;
  } product_t;

  typedef struct {
    int          cycle;
    logic [23:0] sample;
  } sample_t;

  product_t product_queue [$];
  sample_t  sample_queue [$];
  int       cycle = 0;
  int       errors = 0;
  int       products_checked = 0;
  int       samples_checked = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  task automatic apply(logic advance, logic [23:0] old_sample, logic [23:0] new_sample, logic [31:0] coefficient);
    longint   old_i;
    longint   old_q;
    longint   new_i;
    longint   new_q;
    longint   coef_i;
    longint   coef_q;
    product_t product;
    sample_t  expected;
    old_i  = part(old_sample, 1);
    old_q  = part(old_sample, 0);
    new_i  = part(new_sample, 1);
    new_q  = part(new_sample, 0);
    coef_i = longint'(signed'(coefficient[31:16]));
    coef_q = longint'(signed'(coefficient[15:0]));
    product.cycle  = cycle;
    product.corr_i = new_i * old_i + new_q * old_q;
    product.corr_q = new_q * old_i - new_i * old_q;
    product.power  = old_i * old_i + old_q * old_q;
    expected.cycle = cycle;
    if (advance) begin
      expected.sample[23:12] = 12'(saturate(round_half_up(coef_i * old_i - coef_q * old_q, 15), 12));
      expected.sample[11:0]  = 12'(saturate(round_half_up(coef_i * old_q + coef_q * old_i, 15), 12));
    end else begin
      expected.sample = old_sample;
    end
    product_queue.push_back(product);
    sample_queue.push_back(expected);
    in_valid   = 1'b1;
    in_advance = advance;
    in_old     = old_sample;
    in_new     = new_sample;
    in_coef    = coefficient;
    @(negedge clk);
    in_valid   = 1'b0;
    in_advance = 1'($urandom);
    in_old     = 24'($urandom);
    in_new     = 24'($urandom);
    in_coef    = $urandom;
  endtask

  // --------------------------------------------------------------------------
  // Checkers
  // --------------------------------------------------------------------------

  always @(posedge clk) begin
    if (prod_valid) begin
      if (product_queue.size() == 0) begin
        $display("lane: unexpected prod_valid in cycle %0d", cycle);
        errors++;
      end else begin
        if (cycle - product_queue[0].cycle != PRODUCT_LATENCY) begin
          $display("lane: product latency %0d", cycle - product_queue[0].cycle);
          errors++;
        end
        if (longint'(prod_corr_i) != product_queue[0].corr_i
            || longint'(prod_corr_q) != product_queue[0].corr_q
            || longint'(prod_power) != product_queue[0].power) begin
          if (errors < 20) begin
            $display("lane: products %0d %0d %0d, expected %0d %0d %0d", prod_corr_i, prod_corr_q, prod_power,
                     product_queue[0].corr_i, product_queue[0].corr_q, product_queue[0].power);
          end
          errors++;
        end
        void'(product_queue.pop_front());
        products_checked++;
      end
    end
    if (out_valid) begin
      if (sample_queue.size() == 0) begin
        $display("lane: unexpected out_valid in cycle %0d", cycle);
        errors++;
      end else begin
        if (cycle - sample_queue[0].cycle != SAMPLE_LATENCY) begin
          $display("lane: sample latency %0d", cycle - sample_queue[0].cycle);
          errors++;
        end
        if (out_sample !== sample_queue[0].sample) begin
          if (errors < 20) begin
            $display("lane: sample %h, expected %h", out_sample, sample_queue[0].sample);
          end
          errors++;
        end
        void'(sample_queue.pop_front());
        samples_checked++;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  localparam logic [11:0] CORNER_PARTS [6] = '{12'h800, 12'h7FF, 12'h000, 12'hFFF, 12'h001, 12'h801};
  localparam logic [15:0] CORNER_COEFS [7] = '{16'h8000, 16'h7FFF, 16'h0000, 16'hFFFF, 16'h0001, 16'h4000, 16'hC000};

  initial begin
    // Let the valid pipeline empty before checking
    repeat (SAMPLE_LATENCY + 2) @(negedge clk);

    // Corners, back to back
    foreach (CORNER_PARTS[a]) begin
      foreach (CORNER_PARTS[b]) begin
        foreach (CORNER_COEFS[c]) begin
          foreach (CORNER_COEFS[d]) begin
            apply(1'b1, {CORNER_PARTS[a], CORNER_PARTS[b]}, {CORNER_PARTS[b], CORNER_PARTS[a]},
                  {CORNER_COEFS[c], CORNER_COEFS[d]});
          end
        end
        apply(1'b0, {CORNER_PARTS[a], CORNER_PARTS[b]}, {CORNER_PARTS[a], CORNER_PARTS[b]}, $urandom);
      end
    end

    // Rounding ties: products of exactly 2^14 past a multiple of 2^15
    for (int i = 0; i < 2000; i++) begin
      apply(1'b1, {12'($urandom_range(2047, 0) * 2 + 1), 12'd0}, 24'($urandom), {16'h4000, 16'($urandom)});
    end

    // Random, with idle gaps
    for (int i = 0; i < RANDOM_CYCLES; i++) begin
      apply(1'($urandom), 24'($urandom), 24'($urandom), $urandom);
      if ($urandom_range(7, 0) == 0) begin
        repeat ($urandom_range(3, 1)) @(negedge clk);
      end
    end

    repeat (SAMPLE_LATENCY + 2) @(negedge clk);
    if (product_queue.size() != 0 || sample_queue.size() != 0) begin
      $display("lane: %0d products and %0d samples missing", product_queue.size(), sample_queue.size());
      errors++;
    end
    $display("lane: %0d products and %0d samples checked, %0d errors", products_checked, samples_checked, errors);
    if (errors == 0) begin
      $display("UNIT PASS");
    end else begin
      $display("UNIT FAIL");
    end
    $finish;
  end

endmodule
