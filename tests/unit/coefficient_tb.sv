// ----------------------------------------------------------------------------
// coefficient_tb.sv  Unit testbench of the coefficient unit
// ----------------------------------------------------------------------------

module coefficient_tb;

  localparam int LATENCY = 9;
  localparam int RANDOM_OPERATIONS = 200000;
  localparam int BACK_TO_BACK_OPERATIONS = 50000;

  logic               clk = 1'b0;
  logic               rst_n = 1'b0;
  logic               in_valid = 1'b0;
  logic signed [27:0] in_ri = '0;
  logic signed [27:0] in_rq = '0;
  logic signed [27:0] in_p = '0;
  logic               out_valid;
  logic        [31:0] out_coef;

  coefficient dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (in_valid),
    .in_ri     (in_ri),
    .in_rq     (in_rq),
    .in_p      (in_p),
    .out_valid (out_valid),
    .out_coef  (out_coef)
  );

  always #0.5 clk = !clk;

  // --------------------------------------------------------------------------
  // Reference model
  // --------------------------------------------------------------------------

  localparam longint COSINE [8] = '{4096, 4057, 3979, 3862, 3708, 3518, 3294, 3039};
  localparam longint SINE   [8] = '{202, 602, 997, 1382, 1754, 2109, 2443, 2755};

  function automatic longint floor_divide(longint numerator, longint divisor);
    if (numerator >= 0) begin
      return numerator / divisor;
    end
    return -((-numerator + divisor - 1) / divisor);
  endfunction

  function automatic logic [31:0] expected_coefficient(longint ri, longint rq, longint p);
    longint magnitude_i;
    longint magnitude_q;
    longint u;
    longint v;
    longint projection;
    longint best;
    longint bound;
    longint divisor;
    longint ci;
    longint cq;
    if (p == 0) begin
      return {16'h7FFF, 16'h0000};
    end
    magnitude_i = ri < 0 ? -ri : ri;
    magnitude_q = rq < 0 ? -rq : rq;
    u = magnitude_i > magnitude_q ? magnitude_i : magnitude_q;
    v = magnitude_i > magnitude_q ? magnitude_q : magnitude_i;
    best = 0;
    for (int j = 0; j < 8; j++) begin
      projection = u * COSINE[j] + v * SINE[j];
      if (projection > best) begin
        best = projection;
      end
    end
    bound = best / 4096 + u / 4096 + 2;
    divisor = p > bound ? p : bound;
    ci = floor_divide(ri * 65536 + divisor, 2 * divisor);
    cq = floor_divide(rq * 65536 + divisor, 2 * divisor);
    return {ci[15:0], cq[15:0]};
  endfunction

  // --------------------------------------------------------------------------
  // Stimulus tasks
  // --------------------------------------------------------------------------

  function automatic longint random_magnitude(int bits);
    int width;
    width = $urandom_range(bits, 0);
    if (width == 0) begin
      return 0;
    end
    return longint'({$urandom, $urandom}) & ((64'd1 << width) - 1);
  endfunction

  function automatic longint random_signed(int bits);
    longint value;
    value = random_magnitude(bits);
    return $urandom_range(1, 0) == 1 ? -value : value;
  endfunction

  function automatic longint largest_projection(longint ri, longint rq);
    longint magnitude_i;
    longint magnitude_q;
    longint u;
    longint v;
    longint best;
    magnitude_i = ri < 0 ? -ri : ri;
    magnitude_q = rq < 0 ? -rq : rq;
    u = magnitude_i > magnitude_q ? magnitude_i : magnitude_q;
    v = magnitude_i > magnitude_q ? magnitude_q : magnitude_i;
    best = 0;
    for (int j = 0; j < 8; j++) begin
      if (u * COSINE[j] + v * SINE[j] > best) begin
        best = u * COSINE[j] + v * SINE[j];
      end
    end
    return best;
  endfunction

  function automatic longint bound_of(longint ri, longint rq);
    longint magnitude_i;
    longint magnitude_q;
    magnitude_i = ri < 0 ? -ri : ri;
    magnitude_q = rq < 0 ? -rq : rq;
    return largest_projection(ri, rq) / 4096 + (magnitude_i > magnitude_q ? magnitude_i : magnitude_q) / 4096 + 2;
  endfunction

  longint expected_queue [$];
  int     issue_cycle_queue [$];
  int     cycle = 0;
  int     errors = 0;
  int     checked = 0;
  bit     back_to_back = 1'b0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  task automatic issue(longint ri, longint rq, longint p);
    @(negedge clk);
    in_valid = 1'b1;
    in_ri    = 28'(ri);
    in_rq    = 28'(rq);
    in_p     = 28'(p);
    expected_queue.push_back(longint'(expected_coefficient(ri, rq, p)));
    issue_cycle_queue.push_back(cycle);
    @(negedge clk);
    in_valid = 1'b0;

    // The word is held for one operation interval only. Back to back, the
    // next operation takes its place at once.
    if (!back_to_back) begin
      @(negedge clk);
      in_ri = 28'($urandom);
      in_rq = 28'($urandom);
      in_p  = 28'($urandom);
      repeat ($urandom_range(3, 0) == 0 ? $urandom_range(3, 0) : 0) @(negedge clk);
    end
  endtask

  // --------------------------------------------------------------------------
  // Checker
  // --------------------------------------------------------------------------

  always @(posedge clk) begin
    if (rst_n && out_valid) begin
      if (expected_queue.size() == 0) begin
        $display("coefficient: unexpected out_valid in cycle %0d", cycle);
        errors++;
      end else begin
        if (cycle - issue_cycle_queue[0] != LATENCY) begin
          $display("coefficient: latency %0d, expected %0d", cycle - issue_cycle_queue[0], LATENCY);
          errors++;
        end
        if (out_coef !== 32'(expected_queue[0])) begin
          if (errors < 20) begin
            $display("coefficient: got %h expected %h", out_coef, 32'(expected_queue[0]));
          end
          errors++;
        end
        void'(expected_queue.pop_front());
        void'(issue_cycle_queue.pop_front());
        checked++;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  longint p;
  longint r;
  longint ri;
  longint rq;
  longint b;
  longint larger;
  longint smaller;
  longint best;

  initial begin
    repeat (4) @(negedge clk);
    rst_n = 1'b1;

    // Corners
    issue(0, 0, 0);
    issue(12345, -678, 0);
    issue(0, 0, 1);
    issue(0, 0, 64'd1 << 26);
    issue(64'd1 << 26, 0, 64'd1 << 26);
    issue(-(64'd1 << 26), 0, 64'd1 << 26);
    issue(0, -(64'd1 << 26), 64'd1 << 26);
    issue((64'd1 << 26) - 1, 0, 64'd1 << 26);
    issue(-(64'd1 << 26), -(64'd1 << 26), 64'd1 << 26);
    issue(64'd1 << 26, 64'd1 << 26, 64'd1 << 26);
    issue(-(64'd1 << 27), -(64'd1 << 27), (64'd1 << 27) - 1);
    issue((64'd1 << 27) - 1, -(64'd1 << 27), 1);
    issue(1, -1, 1);
    issue(-1, 0, 3);
    issue(2, -2, 4);

    // Magnitude equal to P, just below it, and at 45 degrees
    for (int i = 0; i < 2000; i++) begin
      p = random_magnitude(27) + 1;
      issue($urandom_range(1, 0) == 1 ? p : -p, 0, p);
      issue(0, $urandom_range(1, 0) == 1 ? p - 1 : 1 - p, p);
      r = longint'(real'(p) * 0.7071);
      issue($urandom_range(1, 0) == 1 ? r : -r, $urandom_range(1, 0) == 1 ? r : -r, p);
      r = longint'(real'(p) * (0.99 + 0.0001 * $urandom_range(100, 0)));
      issue(random_signed(1) >= 0 ? r : -r, random_signed(20), p);
    end

    // Exact halves with a power-of-two divisor
    for (int i = 0; i < 2000; i++) begin
      p = 64'd1 << $urandom_range(26, 14);
      issue(random_signed(20) * 2, random_signed(20) * 2, p);
    end

    // Largest projection on a multiple of 4096, or one below it, with the
    // bound as D, at P and with P just above it. The magnitudes are small
    // enough that a bound one off shows in the coefficient.
    for (int i = 0; i < 2000;) begin
      larger = longint'($urandom_range(1 << 15, 1 << 12));
      smaller = longint'(real'(larger) * real'($urandom_range(1000, 0)) / 1000.0);
      ri = $urandom_range(1, 0) == 1 ? larger : smaller;
      rq = ri == larger ? smaller : larger;
      ri = $urandom_range(1, 0) == 1 ? -ri : ri;
      rq = $urandom_range(1, 0) == 1 ? -rq : rq;
      best = largest_projection(ri, rq);
      if (best % 4096 == 0 || best % 4096 == 4095) begin
        b = bound_of(ri, rq);
        issue(ri, rq, 1);
        issue(ri, rq, b);
        issue(ri, rq, b + 1);
        i++;
      end
    end

    // P just below, at and just above the bound
    for (int i = 0; i < 2000; i++) begin
      ri = random_signed(26);
      rq = random_signed(26);
      b = bound_of(ri, rq);
      issue(ri, rq, b - 1);
      issue(ri, rq, b);
      issue(ri, rq, b + 1);
    end

    // Random
    for (int i = 0; i < RANDOM_OPERATIONS; i++) begin
      issue(random_signed(27), random_signed(27), random_magnitude(27));
    end

    // Operations every second cycle
    back_to_back = 1'b1;
    for (int i = 0; i < BACK_TO_BACK_OPERATIONS; i++) begin
      issue(random_signed(27), random_signed(27), random_magnitude(27));
    end
    back_to_back = 1'b0;

    repeat (LATENCY + 4) @(negedge clk);
    if (expected_queue.size() != 0) begin
      $display("coefficient: %0d results missing", expected_queue.size());
      errors++;
    end
    $display("coefficient: %0d results checked, %0d errors", checked, errors);
    if (errors == 0) begin
      $display("UNIT PASS");
    end else begin
      $display("UNIT FAIL");
    end
    $finish;
  end

endmodule
