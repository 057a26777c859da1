// ----------------------------------------------------------------------------
// sram_clock_monitor.sv  SRAM clock edges against accesses, bench run
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module sram_clock_monitor;

  localparam int MACROS = 12;
  localparam int ROWS   = 256;

  // --------------------------------------------------------------------------
  // Bench
  // --------------------------------------------------------------------------

  srstrack_tb bench ();

  logic core_clk;
  logic core_rst_n;
  logic scan_en;

  assign core_clk   = bench.bus.core_clk;
  assign core_rst_n = bench.bus.core_rst_n;
  assign scan_en    = bench.dut.scan_en;

  // --------------------------------------------------------------------------
  // Macro pins
  // --------------------------------------------------------------------------

  logic [MACROS-1:0] macro_clk;
  logic [MACROS-1:0] macro_ce;
  logic [MACROS-1:0] macro_we;
  logic        [7:0] macro_addr [MACROS];
  logic      [127:0] macro_wd   [MACROS];
  logic      [127:0] macro_rd   [MACROS];

`define SRAM_ROOT bench.dut
`include "sram_taps.svh"

  // --------------------------------------------------------------------------
  // Edges
  // --------------------------------------------------------------------------

  // Edges are counted from one falling core_clk edge to the next, so the
  // rising edge of the cycle and its gated copies fall in one window.
  int window_edges   [MACROS];
  int unknown_clocks [MACROS];

  for (genvar index = 0; index < MACROS; index++) begin : gen_edge
    always @(posedge macro_clk[index]) begin
      if (macro_clk[index] === 1'b1) begin
        window_edges[index]++;
      end else begin
        unknown_clocks[index]++;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Counts
  // --------------------------------------------------------------------------

  int idle_limit;
  int cycles          [MACROS];
  int accesses        [MACROS];
  int edges           [MACROS];
  int edges_idle      [MACROS];
  int missed_edges    [MACROS];
  int extra_edges     [MACROS];
  int unknown_enables [MACROS];
  int data_checked    [MACROS];
  int data_wrong      [MACROS];
  int after_idle      [MACROS];
  int after_idle_bad  [MACROS];
  int after_reset     [MACROS];
  int after_reset_bad [MACROS];
  int idle_run        [MACROS];
  int longest_idle    [MACROS];
  bit reset_pending   [MACROS];
  int reset_releases;
  int errors;

  logic [127:0] shadow  [MACROS][ROWS];
  bit           written [MACROS][ROWS];

  // access sampled in the previous window, due at the rising edge inside it
  logic         due_ce    [MACROS];
  logic         due_we    [MACROS];
  logic   [7:0] due_addr  [MACROS];
  logic [127:0] due_wd    [MACROS];
  bit           due_scan;
  bit           due_reset;
  bit           due_checked;
  bit           checking;

  initial begin
    if (!$value$plusargs("idle_cycles=%d", idle_limit)) begin
      $fatal(1, "sram_clock_monitor: no +idle_cycles");
    end
  end

  function automatic void report_error(int index, string message);
    errors++;
    if (errors <= 20) begin
      $display("SRAM CLOCK ERROR: %s: %s (%0.3f ns)", sram_name(index), message, $realtime);
    end
  endfunction

  function automatic logic [127:0] width_mask(int index);
    return sram_width(index) == 128 ? '1 : 128'({64{1'b1}});
  endfunction

  // --------------------------------------------------------------------------
  // Window check
  // --------------------------------------------------------------------------

  always @(negedge core_clk) begin
    bit released;

    // A release is a window sampled in reset followed by one out of it.
    released = checking && due_reset && core_rst_n === 1'b1;
    if (released) begin
      reset_releases++;
    end

    for (int index = 0; index < MACROS; index++) begin
      if (due_checked) begin
        bit access;
        bit bad;

        access = due_ce[index] === 1'b1;
        bad    = 1'b0;
        cycles[index]++;
        edges[index] += window_edges[index];

        if (unknown_clocks[index] != 0) begin
          report_error(index, "unknown level on the clock pin");
          bad = 1'b1;
        end
        if (window_edges[index] > 1) begin
          report_error(index, $sformatf("%0d clock edges in one core cycle", window_edges[index]));
          extra_edges[index]++;
        end

        if (access) begin
          accesses[index]++;
          if (window_edges[index] == 0) begin
            report_error(index, "access without a clock edge");
            missed_edges[index]++;
            bad = 1'b1;
          end

          if (due_we[index] === 1'b1) begin
            shadow[index][due_addr[index]]  = due_wd[index] & width_mask(index);
            written[index][due_addr[index]] = 1'b1;
          end else if (due_we[index] === 1'b0) begin
            if (written[index][due_addr[index]]) begin
              data_checked[index]++;
              if ((macro_rd[index] & width_mask(index)) !== shadow[index][due_addr[index]]) begin
                report_error(index, $sformatf("row %0d read %h, last written %h", due_addr[index],
                                              macro_rd[index] & width_mask(index), shadow[index][due_addr[index]]));
                data_wrong[index]++;
                bad = 1'b1;
              end
            end
          end else begin
            report_error(index, "unknown write enable at an access");
            bad = 1'b1;
          end

          if (idle_run[index] >= idle_limit) begin
            after_idle[index]++;
            after_idle_bad[index] += bad;
          end
          if (reset_pending[index]) begin
            after_reset[index]++;
            after_reset_bad[index] += bad;
            reset_pending[index] = 1'b0;
          end
          idle_run[index] = 0;
        end else begin
          if (due_ce[index] !== 1'b0) begin
            report_error(index, "unknown chip enable");
            unknown_enables[index]++;
          end
          if (window_edges[index] != 0 && !due_scan) begin
            report_error(index, "clock edge without an access");
            edges_idle[index]++;
          end
          idle_run[index]++;
          if (idle_run[index] > longest_idle[index]) begin
            longest_idle[index] = idle_run[index];
          end
        end
      end
      if (released) begin
        reset_pending[index] = 1'b1;
      end
      window_edges[index]   = 0;
      unknown_clocks[index] = 0;
    end

    // Checks start one cycle into the first reset, once the flops are known.
    if (core_rst_n === 1'b0 && due_reset) begin
      checking = 1'b1;
    end

    due_scan    = scan_en === 1'b1;
    due_reset   = core_rst_n === 1'b0;
    due_checked = checking;
    for (int index = 0; index < MACROS; index++) begin
      due_ce[index]    = macro_ce[index];
      due_we[index]    = macro_we[index];
      due_addr[index]  = macro_addr[index];
      due_wd[index]    = macro_wd[index];
    end
  end

  // --------------------------------------------------------------------------
  // Report
  // --------------------------------------------------------------------------

  final begin
    int failed;

    $display("SRAM CLOCK idle gap %0d cycles, %0d core reset releases", idle_limit, reset_releases);
    $display("SRAM CLOCK macro                          cycles accesses    edges  no-access  no-edge  checked  wrong  longest-idle  after-idle  after-reset");
    failed = 0;
    for (int index = 0; index < MACROS; index++) begin
      $display("SRAM CLOCK %s %8d %8d %8d %10d %8d %8d %6d %13d %11d %12d",
               sram_column(index), cycles[index], accesses[index], edges[index], edges_idle[index],
               missed_edges[index], data_checked[index], data_wrong[index], longest_idle[index],
               after_idle[index], after_reset[index]);
      if (cycles[index] == 0 || accesses[index] == 0 || edges_idle[index] != 0 || missed_edges[index] != 0 ||
          extra_edges[index] != 0 || data_wrong[index] != 0 || unknown_enables[index] != 0 ||
          after_idle_bad[index] != 0 || after_reset_bad[index] != 0) begin
        failed++;
      end
    end
    if (failed == 0 && errors == 0) begin
      $display("SRAM CLOCK PASS: 12 macros clocked exactly in their accesses");
    end else begin
      $display("SRAM CLOCK FAIL: %0d of 12 macros, %0d errors", failed, errors);
      $error("SRAM clock check failed");
    end
  end

endmodule
