// ----------------------------------------------------------------------------
// scan_tb.sv  Shift check of every scan chain in the netlist
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module scan_tb;

  localparam int CHAINS = 16;
  localparam int MARKER = 16;
  localparam int TAIL   = 32;
  localparam real PERIOD = 10.0;

  // --------------------------------------------------------------------------
  // Design
  // --------------------------------------------------------------------------

  logic              clock = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  // Both clocks come from the tester clock. Chain 15 passes from core_clk
  // flops to ahb_hclk flops, and the netlist runs without delays, so the
  // crossing shifts as the rest does. The resets stay inactive because no
  // scan flop has a reset pin.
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
    .ahb_hclk       (clock),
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

  always #(PERIOD / 2) clock = ~clock;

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

  // Inputs change and outputs are read at the falling edge, half a period
  // from the shifting edge.
  int first_known [CHAINS];
  int mismatches  [CHAINS];
  int first_wrong [CHAINS];

  initial begin
    int shifts;
    int failed;

    for (int chain = 0; chain < CHAINS; chain++) begin
      first_known[chain] = 0;
      mismatches[chain]  = 0;
      first_wrong[chain] = 0;
    end

    #1;
    shifts = longest + MARKER + TAIL;
    for (int chain = 0; chain < CHAINS; chain++) scan_in[chain] = pattern(chain, 1);

    for (int shift = 1; shift <= shifts; shift++) begin
      @(negedge clock);
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = pattern(chain, shift + 1);

        if (first_known[chain] == 0 && !$isunknown(scan_out[chain])) first_known[chain] = shift;

        if (shift >= length[chain] && shift < length[chain] + MARKER + TAIL) begin
          logic expected;
          expected = pattern(chain, shift - length[chain] + 1) ^ inversions[chain][0];
          if (scan_out[chain] !== expected) begin
            if (mismatches[chain] == 0) first_wrong[chain] = shift;
            mismatches[chain]++;
          end
        end
      end
    end

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (first_known[chain] == length[chain] && mismatches[chain] == 0) begin
        $display("chain %2d  length %4d  inversions %4d  PASS", chain, length[chain], inversions[chain]);
      end else begin
        $display("chain %2d  length %4d  inversions %4d  FAIL  %s, %0d wrong from shift %0d",
                 chain, length[chain], inversions[chain],
                 first_known[chain] == 0 ? "never known" : $sformatf("known after %0d shifts", first_known[chain]),
                 mismatches[chain], first_wrong[chain]);
        failed++;
      end
    end

    $display("%0d passed, %0d failed", CHAINS - failed, failed);
    if (failed != 0) $error("scan check failed");
    $finish;
  end

endmodule
