// ----------------------------------------------------------------------------
// accumulator_tb.sv  Unit testbench of the accumulator at two and four lanes
// ----------------------------------------------------------------------------

module accumulator_tb;

  localparam int OPERATIONS = 40000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #0.5 clk = !clk;

  int cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // --------------------------------------------------------------------------
  // Reference model
  // --------------------------------------------------------------------------

  function automatic longint forget(longint accumulator, longint sum, int shift);
    longint difference;
    difference = sum - accumulator;
    if (shift == 0) begin
      return sum;
    end
    return accumulator + ((difference + (longint'(1) << (shift - 1))) >>> shift);
  endfunction

  function automatic longint random_accumulator();
    int bits;
    bits = $urandom_range(27, 0);
    case ($urandom_range(9, 0))
      0: return -(longint'(1) << 27);
      1: return (longint'(1) << 27) - 1;
      2: return longint'(1) << 26;
      3: return -(longint'(1) << 26);
      default: return $urandom_range(1, 0) == 1 ? longint'($urandom_range((1 << bits) - 1, 0)) : -longint'($urandom_range((1 << bits) - 1, 0));
    endcase
  endfunction

  // --------------------------------------------------------------------------
  // One harness for each lane count
  // --------------------------------------------------------------------------

  for (genvar g = 0; g < 2; g++) begin : harness

    localparam int LANES = g == 0 ? 4 : 2;
    localparam int CYCLES = 8 / LANES;

    logic                       in_valid;
    logic                       in_sound;
    logic                 [3:0] in_k;
    logic signed         [27:0] in_ri;
    logic signed         [27:0] in_rq;
    logic signed         [27:0] in_p;
    logic           [LANES-1:0] prod_valid;
    logic signed [LANES*25-1:0] prod_corr_i;
    logic signed [LANES*25-1:0] prod_corr_q;
    logic        [LANES*24-1:0] prod_power;
    logic                       out_valid;
    logic signed         [27:0] out_ri;
    logic signed         [27:0] out_rq;
    logic signed         [27:0] out_p;

    accumulator #(.LANES(LANES)) dut (
      .clk         (clk),
      .rst_n       (rst_n),
      .in_valid    (in_valid),
      .in_sound    (in_sound),
      .in_k        (in_k),
      .in_ri       (in_ri),
      .in_rq       (in_rq),
      .in_p        (in_p),
      .prod_valid  (prod_valid),
      .prod_corr_i (prod_corr_i),
      .prod_corr_q (prod_corr_q),
      .prod_power  (prod_power),
      .out_valid   (out_valid),
      .out_ri      (out_ri),
      .out_rq      (out_rq),
      .out_p       (out_p)
    );

    // Schedule of the inputs, by cycle
    typedef struct {
      logic        sound;
      logic  [3:0] k;
      longint      ri;
      longint      rq;
      longint      p;
    } word_t;

    typedef struct {
      logic signed [LANES*25-1:0] corr_i;
      logic signed [LANES*25-1:0] corr_q;
      logic        [LANES*24-1:0] power;
    } products_t;

    typedef struct {
      int     cycle;
      logic   sound;
      longint ri;
      longint rq;
      longint p;
    } result_t;

    bit        start_at [int];
    word_t     word_at [int];
    products_t products_at [int];
    result_t   result_queue [$];
    int        errors = 0;
    int        checked = 0;
    bit        done = 0;

    // Drive each cycle from the schedule, and junk where nothing is held
    always @(negedge clk) begin
      in_valid = start_at.exists(cycle);
      if (word_at.exists(cycle)) begin
        in_sound = word_at[cycle].sound;
        in_k     = word_at[cycle].k;
        in_ri    = 28'(word_at[cycle].ri);
        in_rq    = 28'(word_at[cycle].rq);
        in_p     = 28'(word_at[cycle].p);
      end else begin
        in_sound = 1'($urandom);
        in_k     = 4'($urandom);
        in_ri    = 28'($urandom);
        in_rq    = 28'($urandom);
        in_p     = 28'($urandom);
      end
      if (products_at.exists(cycle)) begin
        prod_valid  = '1;
        prod_corr_i = products_at[cycle].corr_i;
        prod_corr_q = products_at[cycle].corr_q;
        prod_power  = products_at[cycle].power;
      end else begin
        prod_valid = '0;
        for (int l = 0; l < LANES; l++) begin
          prod_corr_i[l*25 +: 25] = 25'($urandom);
          prod_corr_q[l*25 +: 25] = 25'($urandom);
          prod_power[l*24 +: 24]  = 24'($urandom);
        end
      end
    end

    // Plans one operation that starts (in_valid high) in the given cycle
    task automatic plan(int start, word_t word, int extreme);
      longint    sum_i;
      longint    sum_q;
      longint    sum_p;
      longint    old_i;
      longint    old_q;
      longint    new_i;
      longint    new_q;
      products_t products;
      result_t   result;
      sum_i = 0;
      sum_q = 0;
      sum_p = 0;
      for (int h = 0; h < CYCLES; h++) begin
        for (int l = 0; l < LANES; l++) begin
          case (extreme)
            1: begin
              old_i = -2048;
              old_q = -2048;
              new_i = -2048;
              new_q = -2048;
            end
            2: begin
              old_i = 2047;
              old_q = -2048;
              new_i = -2048;
              new_q = -2048;
            end
            3: begin
              old_i = -2048;
              old_q = -2048;
              new_i = 2047;
              new_q = 2047;
            end
            default: begin
              old_i = longint'(signed'(12'($urandom)));
              old_q = longint'(signed'(12'($urandom)));
              new_i = longint'(signed'(12'($urandom)));
              new_q = longint'(signed'(12'($urandom)));
            end
          endcase
          products.corr_i[l*25 +: 25] = 25'(new_i * old_i + new_q * old_q);
          products.corr_q[l*25 +: 25] = 25'(new_q * old_i - new_i * old_q);
          products.power[l*24 +: 24]  = 24'(old_i * old_i + old_q * old_q);
          sum_i += new_i * old_i + new_q * old_q;
          sum_q += new_q * old_i - new_i * old_q;
          sum_p += old_i * old_i + old_q * old_q;
        end
        products_at[start + 3 + h] = products;
      end
      start_at[start] = 1'b1;
      for (int h = 0; h < CYCLES; h++) begin
        word_at[start + h] = word;
      end
      result.cycle = start + 5 + CYCLES;
      result.sound = word.sound;
      result.ri    = forget(word.ri, sum_i, int'(word.k));
      result.rq    = forget(word.rq, sum_q, int'(word.k));
      result.p     = forget(word.p, sum_p, int'(word.k));
      result_queue.push_back(result);
    endtask

    always @(posedge clk) begin
      if (rst_n && out_valid) begin
        if (result_queue.size() == 0) begin
          $display("accumulator %0d lanes: unexpected out_valid in cycle %0d", LANES, cycle);
          errors++;
        end else begin
          if (cycle != result_queue[0].cycle) begin
            $display("accumulator %0d lanes: result in cycle %0d, expected %0d", LANES, cycle, result_queue[0].cycle);
            errors++;
          end
          if (result_queue[0].sound && (longint'(out_ri) != result_queue[0].ri
                                        || longint'(out_rq) != result_queue[0].rq
                                        || longint'(out_p) != result_queue[0].p)) begin
            if (errors < 20) begin
              $display("accumulator %0d lanes: %0d %0d %0d, expected %0d %0d %0d", LANES, out_ri, out_rq, out_p,
                       result_queue[0].ri, result_queue[0].rq, result_queue[0].p);
            end
            errors++;
          end
          void'(result_queue.pop_front());
          checked++;
        end
      end
    end

    initial begin
      word_t word;
      int    start;
      start = 20;
      for (int i = 0; i < OPERATIONS; i++) begin
        word.sound = i < 64 || $urandom_range(3, 0) != 0;
        word.k     = i < 64 ? 4'(i % 9) : 4'($urandom_range(8, 0));
        word.ri    = random_accumulator();
        word.rq    = random_accumulator();
        word.p     = random_accumulator();
        if (word.p < 0) begin
          word.p = -word.p - 1;
        end
        plan(start, word, i < 64 ? i % 4 : ($urandom_range(15, 0) == 0 ? $urandom_range(3, 1) : 0));
        start += CYCLES + ($urandom_range(3, 0) == 0 ? $urandom_range(5, 1) : 0);
      end
      wait (cycle > start + CYCLES + 10);
      if (result_queue.size() != 0) begin
        $display("accumulator %0d lanes: %0d results missing", LANES, result_queue.size());
        errors++;
      end
      $display("accumulator %0d lanes: %0d results checked, %0d errors", LANES, checked, errors);
      done = 1;
    end

  end

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  initial begin
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    wait (harness[0].done && harness[1].done);
    if (harness[0].errors == 0 && harness[1].errors == 0) begin
      $display("UNIT PASS");
    end else begin
      $display("UNIT FAIL");
    end
    $finish;
  end

endmodule
