// ----------------------------------------------------------------------------
// sram_scan_tb.sv  SRAM clock edges in scan shift, netlist
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module sram_scan_tb;

  localparam int  MACROS = 12;
  localparam int  SHIFTS = 2000;
  localparam real PERIOD = 10.0;

  // --------------------------------------------------------------------------
  // Design
  // --------------------------------------------------------------------------

  logic        clock = 1'b0;
  logic [15:0] scan_in = '0;
  wire  [15:0] scan_out;

  // As in the chain check, both clocks come from the tester clock and the
  // resets stay inactive.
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
  // Macro clocks
  // --------------------------------------------------------------------------

  logic [MACROS-1:0] macro_clk;
  logic [MACROS-1:0] macro_ce;
  logic [MACROS-1:0] macro_we;
  logic        [7:0] macro_addr [MACROS];
  logic      [127:0] macro_wd   [MACROS];
  logic      [127:0] macro_rd   [MACROS];

`define SRAM_ROOT dut
`include "sram_taps.svh"

  int shifts;
  int edges   [MACROS];
  int unknown [MACROS];

  always @(posedge clock) begin
    shifts++;
  end

  for (genvar index = 0; index < MACROS; index++) begin : gen_edge
    always @(posedge macro_clk[index]) begin
      if (macro_clk[index] === 1'b1) begin
        edges[index]++;
      end else begin
        unknown[index]++;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Shift
  // --------------------------------------------------------------------------

  // Random data fills the chains, so that the flops behind each gate's
  // enable take both values while scan_en alone must keep the gate open.
  initial begin
    int failed;

    repeat (SHIFTS) begin
      @(negedge clock);
      scan_in = 16'($urandom);
    end
    @(negedge clock);

    failed = 0;
    $display("macro                          shifts    edges  unknown");
    for (int index = 0; index < MACROS; index++) begin
      show_macro(index, edges[index] == shifts && unknown[index] == 0);
      if (edges[index] != shifts || unknown[index] != 0) begin
        failed++;
      end
    end
    if (failed == 0) begin
      $display("SRAM SCAN PASS: 12 of 12 macros clocked in all %0d shift cycles", shifts);
    end else begin
      $display("SRAM SCAN FAIL: %0d of 12 macros missed shift cycles", failed);
      $error("SRAM scan check failed");
    end
    $finish;
  end

  function automatic void show_macro(int index, bit passed);
    $display("%s %8d %8d %8d  %s", sram_column(index), shifts, edges[index], unknown[index], passed ? "PASS" : "FAIL");
  endfunction

endmodule
