// ----------------------------------------------------------------------------
// lockstep_bench.sv  Bench run beside a copy with the root gate open
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module root_gate_lockstep;

  localparam int MACROS = 12;

  // --------------------------------------------------------------------------
  // Bench and reference copy
  // --------------------------------------------------------------------------

  srstrack_tb bench ();

  logic         reference_ingress_tready;
  logic         reference_egress_tvalid;
  logic [255:0] reference_egress_tdata;
  logic         reference_egress_tlast;
  logic         reference_ahb_hreadyout;
  logic         reference_ahb_hresp;
  logic  [31:0] reference_ahb_hrdata;
  logic  [15:0] reference_scan_out;

  // The copy takes the bench's inputs, HREADY included, so that both
  // copies see the same bus even where their HREADYOUT would differ.
  srstrack reference (
    .core_clk       (bench.bus.core_clk),
    .core_rst_n     (bench.bus.core_rst_n),
    .ingress_tvalid (bench.bus.ingress_tvalid),
    .ingress_tready (reference_ingress_tready),
    .ingress_tdata  (bench.bus.ingress_tdata),
    .egress_tvalid  (reference_egress_tvalid),
    .egress_tready  (bench.bus.egress_tready),
    .egress_tdata   (reference_egress_tdata),
    .egress_tlast   (reference_egress_tlast),
    .slot_strobe    (bench.bus.slot_strobe),
    .ahb_hclk       (bench.bus.ahb_hclk),
    .ahb_hresetn    (bench.bus.ahb_hresetn),
    .ahb_hsel       (bench.bus.ahb_hsel),
    .ahb_haddr      (bench.bus.ahb_haddr),
    .ahb_htrans     (bench.bus.ahb_htrans),
    .ahb_hwrite     (bench.bus.ahb_hwrite),
    .ahb_hsize      (bench.bus.ahb_hsize),
    .ahb_hwdata     (bench.bus.ahb_hwdata),
    .ahb_hready     (bench.ahb_hreadyout),
    .ahb_hreadyout  (reference_ahb_hreadyout),
    .ahb_hresp      (reference_ahb_hresp),
    .ahb_hrdata     (reference_ahb_hrdata),
    .scan_en        (1'b0),
    .scan_in        (16'h0000),
    .scan_out       (reference_scan_out)
  );

  initial force reference.core_clock_enable = 1'b1;

  // --------------------------------------------------------------------------
  // Ports
  // --------------------------------------------------------------------------

  lockstep_compare compare (
    .core_clk                 (bench.bus.core_clk),
    .ahb_hclk                 (bench.bus.ahb_hclk),
    .design_ingress_tready    (bench.ingress_tready),
    .design_egress_tvalid     (bench.egress_tvalid),
    .design_egress_tdata      (bench.egress_tdata),
    .design_egress_tlast      (bench.egress_tlast),
    .design_ahb_hreadyout     (bench.ahb_hreadyout),
    .design_ahb_hresp         (bench.ahb_hresp),
    .design_ahb_hrdata        (bench.ahb_hrdata),
    .design_scan_out          (bench.scan_out),
    .reference_ingress_tready (reference_ingress_tready),
    .reference_egress_tvalid  (reference_egress_tvalid),
    .reference_egress_tdata   (reference_egress_tdata),
    .reference_egress_tlast   (reference_egress_tlast),
    .reference_ahb_hreadyout  (reference_ahb_hreadyout),
    .reference_ahb_hresp      (reference_ahb_hresp),
    .reference_ahb_hrdata     (reference_ahb_hrdata),
    .reference_scan_out       (reference_scan_out)
  );

  // --------------------------------------------------------------------------
  // Gate of the design copy
  // --------------------------------------------------------------------------

  logic [MACROS-1:0] macro_clk;
  logic [MACROS-1:0] macro_ce;
  logic [MACROS-1:0] macro_we;
  logic        [7:0] macro_addr [MACROS];
  logic      [127:0] macro_wd   [MACROS];
  logic      [127:0] macro_rd   [MACROS];

`define SRAM_ROOT bench.dut
`include "sram_taps.svh"

  root_gate_monitor monitor (
    .core_clk      (bench.bus.core_clk),
    .ahb_hclk      (bench.bus.ahb_hclk),
    .core_rst_n    (bench.bus.core_rst_n),
    .enable        (bench.dut.core_clock_enable),
    .gated_clk     (bench.dut.core_gated_clk),
    .always_on_clk (bench.dut.core_always_on_clk),
    .macro_clk     (macro_clk),
    .slot_strobe   (bench.bus.slot_strobe),
    .egress_tvalid (bench.egress_tvalid),
    .egress_tready (bench.bus.egress_tready),
    .egress_tlast  (bench.egress_tlast)
  );

  // The forced enable must hold the copy's gate open at every edge. The
  // gated clock is read just after the edge, once it has followed.
  int reference_closed;

  always @(posedge bench.bus.core_clk) begin
    #0.05;
    if (reference.core_gated_clk !== 1'b1) reference_closed++;
  end

  // --------------------------------------------------------------------------
  // Memories and verdict
  // --------------------------------------------------------------------------

`define DESIGN_ROOT bench.dut
`define REFERENCE_ROOT reference
`include "memory_compare.svh"
`include "state_compare.svh"

  always @(posedge bench.bus.core_clk) compare_state(1'b0);
  always @(posedge bench.bus.ahb_hclk) compare_state(1'b1);

  final begin
    compare.print_ports();
    print_state();
    compare_memories();
    monitor.print_gate("LOCKSTEP");
    $display("LOCKSTEP reference gate closed at %0d edges", reference_closed);
    if (compare.mismatches == 0 && state_mismatches == 0 && memory_rows_differing == 0 && reference_closed == 0
        && compare.core_edges > 0 && monitor.unknown_enables == 0) begin
      $display("LOCKSTEP PASS");
    end else begin
      $display("LOCKSTEP FAIL: %0d port mismatches, %0d state mismatches, %0d memory rows, reference gate closed %0d times",
               compare.mismatches, state_mismatches, memory_rows_differing, reference_closed);
      $error("lockstep check failed");
    end
  end

endmodule
