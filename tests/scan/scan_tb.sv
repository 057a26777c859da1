// ----------------------------------------------------------------------------
// scan_tb.sv  Shift check of every scan chain in the netlist
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module scan_tb;

  localparam int    CHAINS = 16;
  localparam int    MARKER = 16;
  localparam int    TAIL   = 32;
  localparam real   PERIOD = 10.0;
  localparam int    PASSES = 2;
  localparam real   LAGS  [PASSES] = '{0.0, PERIOD / 4};
  localparam string NAMES [PASSES] = '{"clocks together", "ahb_hclk late"};

  // --------------------------------------------------------------------------
  // Design
  // --------------------------------------------------------------------------

  logic              clock = 1'b0;
  logic              fabric_clock = 1'b0;
  real               fabric_lag = 0.0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  // Both clocks come from the tester clock, as in shift. The resets stay
  // inactive because no scan flop has a reset pin.
  srstrack dut (
    .core_clk       (clock),
    .core_rst_n     (1'b1),
    .ingress_tvalid (1'b0),
    .ingress_tready (),
    .ingress_tdata  ('0),
    .egress_tvalid  (),
    .egress_tready  (1'b0),
    .egress_tdata   (),
    .egress_tlast   (),
    .slot_strobe    (1'b0),
    .ahb_hclk       (fabric_clock),
    .ahb_hresetn    (1'b1),
    .ahb_hsel       (1'b0),
    .ahb_haddr      ('0),
    .ahb_htrans     ('0),
    .ahb_hwrite     (1'b0),
    .ahb_hsize      ('0),
    .ahb_hwdata     ('0),
    .ahb_hready     (1'b1),
    .ahb_hreadyout  (),
    .ahb_hresp      (),
    .ahb_hrdata     (),
    .scan_en        (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ahb_hclk follows the tester clock after fabric_lag, which stands in for
  // a fabric clock tree slower than the core one. Without a lag both ports
  // change in one step, as when they are wired together.
  always #(PERIOD / 2) begin
    clock = ~clock;
    if (fabric_lag == 0.0) fabric_clock = clock;
  end

  always @(clock) if (fabric_lag != 0.0) fabric_clock <= #(fabric_lag) clock;

  // --------------------------------------------------------------------------
  // Pattern
  // --------------------------------------------------------------------------

  // A marker that names the chain, then alternating bits. The marker tells
  // a chain one flop longer or shorter from one with the opposite parity,
  // which alternating bits alone cannot.
  function automatic logic pattern(int chain, int shift);
    logic [MARKER-1:0] marker;
    marker = {4'b1110, chain[3:0], 8'b00101101};
    if (shift <= MARKER) return marker[MARKER - shift];
    return shift[0];
  endfunction

  // --------------------------------------------------------------------------
  // Expected chains
  // --------------------------------------------------------------------------

  int length     [CHAINS];
  int inversions [CHAINS];
  int longest;

  initial begin
    string path;
    int    file;
    int    index;
    int    flops;
    int    inverted;

    if (!$value$plusargs("chains=%s", path)) $fatal(1, "no +chains=FILE");
    file = $fopen(path, "r");
    if (file == 0) $fatal(1, "cannot open %s", path);
    for (int chain = 0; chain < CHAINS; chain++) length[chain] = 0;
    while ($fscanf(file, "%d %d %d", index, flops, inverted) == 3) begin
      length[index]     = flops;
      inversions[index] = inverted;
    end
    $fclose(file);

    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (length[chain] == 0) $fatal(1, "chain %0d missing from %s", chain, path);
      if (length[chain] > longest) longest = length[chain];
    end
  end

  // --------------------------------------------------------------------------
  // Shift and compare
  // --------------------------------------------------------------------------

  int first_known [PASSES][CHAINS];
  int mismatches  [PASSES][CHAINS];
  int first_wrong [PASSES][CHAINS];

  // Inputs change and outputs are read at the falling edge, half a period
  // from the shifting edge.
  task automatic shift_pattern(int pass);
    int shifts;

    for (int chain = 0; chain < CHAINS; chain++) begin
      first_known[pass][chain] = 0;
      mismatches[pass][chain]  = 0;
      first_wrong[pass][chain] = 0;
    end

    shifts = longest + MARKER + TAIL;
    for (int chain = 0; chain < CHAINS; chain++) scan_in[chain] = pattern(chain, 1);

    for (int shift = 1; shift <= shifts; shift++) begin
      @(negedge clock);
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = pattern(chain, shift + 1);

        if (first_known[pass][chain] == 0 && !$isunknown(scan_out[chain])) first_known[pass][chain] = shift;

        if (shift >= length[chain] && shift < length[chain] + MARKER + TAIL) begin
          logic expected;
          expected = pattern(chain, shift - length[chain] + 1) ^ inversions[chain][0];
          if (scan_out[chain] !== expected) begin
            if (mismatches[pass][chain] == 0) first_wrong[pass][chain] = shift;
            mismatches[pass][chain]++;
          end
        end
      end
    end
  endtask

  // The second pass delays ahb_hclk by a quarter period. Chain 15 then
  // keeps its length only if its lockup latch holds the bit that crosses
  // from core_clk for half a cycle. Unknowns are shifted in first, so that
  // the pattern is known exactly when it reaches scan_out.
  initial begin
    int    failed;
    string problems;

    #1;
    for (int pass = 0; pass < PASSES; pass++) begin
      fabric_lag = LAGS[pass];
      if (pass > 0) begin
        scan_in = 'x;
        repeat (longest + 1) @(negedge clock);
      end
      shift_pattern(pass);
    end

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      problems = "";
      for (int pass = 0; pass < PASSES; pass++) begin
        if (first_known[pass][chain] != length[chain] || mismatches[pass][chain] != 0) begin
          problems = {problems, $sformatf("  %s: %s, %0d wrong from shift %0d", NAMES[pass],
                      first_known[pass][chain] == 0 ? "never known"
                                                    : $sformatf("known after %0d shifts", first_known[pass][chain]),
                      mismatches[pass][chain], first_wrong[pass][chain])};
        end
      end
      if (problems == "") begin
        $display("chain %2d  length %4d  inversions %4d  PASS", chain, length[chain], inversions[chain]);
      end else begin
        $display("chain %2d  length %4d  inversions %4d  FAIL%s", chain, length[chain], inversions[chain], problems);
        failed++;
      end
    end

    $display("%0d passed, %0d failed", CHAINS - failed, failed);
    if (failed != 0) $error("scan check failed");
    $finish;
  end

endmodule
