// ----------------------------------------------------------------------------
// idle_edges_bench.sv  Clock edges behind the closed root gate, bench run
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module root_gate_idle_edges;

  localparam int MACROS = 12;

  srstrack_tb bench ();

  // --------------------------------------------------------------------------
  // Clocks of the design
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

  // --------------------------------------------------------------------------
  // Verdict
  // --------------------------------------------------------------------------

  final begin
    string names [MACROS];
    int    unclocked;

    for (int index = 0; index < MACROS; index++) names[index] = sram_name(index);
    monitor.print_gate("IDLE EDGES");
    monitor.print_edges("IDLE EDGES", names);

    // A macro that never sees an edge with the gate open is a probe that
    // reads the wrong net, which would pass every closed window.
    unclocked = 0;
    for (int index = 0; index < MACROS; index++) begin
      if (monitor.macro_edges_open[index] == 0) unclocked++;
    end
    if (monitor.errors == 0 && monitor.closed_cycles > 0 && monitor.gated_edges_open > 0 && unclocked == 0) begin
      $display("IDLE EDGES PASS");
    end else begin
      $display("IDLE EDGES FAIL: %0d errors, %0d closed cycles, %0d macros never clocked", monitor.errors,
               monitor.closed_cycles, unclocked);
      $error("idle edge check failed");
    end
  end

endmodule
