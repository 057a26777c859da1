// ----------------------------------------------------------------------------
// root_gate_monitor.sv  Root gate state and clock edges behind it
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module root_gate_monitor #(
  parameter int MACROS = 12
) (
  input logic              core_clk,
  input logic              ahb_hclk,
  input logic              core_rst_n,
  input logic              enable,
  input logic              gated_clk,
  input logic              always_on_clk,
  input logic [MACROS-1:0] macro_clk,
  input logic              slot_strobe,
  input logic              egress_tvalid,
  input logic              egress_tready,
  input logic              egress_tlast
);

  // ahb_hclk counts as stopped once it has had no rising edge for one and a
  // half of its periods.
  localparam real FABRIC_STOP_NS = 3.0;

  // --------------------------------------------------------------------------
  // Edges in the current window
  // --------------------------------------------------------------------------

  // A window runs from one falling core_clk edge to the next, so that the
  // rising edge of the cycle and every gated copy of it fall in one window.
  int window_gated;
  int window_always_on;
  int window_macro   [MACROS];
  int unknown_clocks;

  always @(posedge gated_clk) begin
    if (gated_clk === 1'b1) window_gated++;
    else unknown_clocks++;
  end

  always @(posedge always_on_clk) begin
    if (always_on_clk === 1'b1) window_always_on++;
    else unknown_clocks++;
  end

  for (genvar index = 0; index < MACROS; index++) begin : gen_macro
    always @(posedge macro_clk[index]) begin
      if (macro_clk[index] === 1'b1) window_macro[index]++;
      else unknown_clocks++;
    end
  end

  // --------------------------------------------------------------------------
  // Counts
  // --------------------------------------------------------------------------

  int  cycles;
  int  closed_cycles;
  int  unknown_enables;
  int  stretches_odd;
  int  stretches_even;
  int  shortest_stretch;
  int  longest_stretch;
  int  stretch;
  int  gated_edges_closed;
  int  gated_edges_open;
  int  gated_missed;
  int  always_on_missed;
  int  macro_edges_closed [MACROS];
  int  macro_edges_open   [MACROS];
  int  clock_unknowns;
  int  errors;

  // fabric clock stops
  int  stops;
  int  stop_closed_cycles;
  int  stop_walks;
  int  stop_walks_then_closed;
  bit  stopped;
  bit  stop_strobe;
  bit  stop_walk;
  bit  stop_walk_closed;
  real last_fabric_edge;

  bit  checking;
  bit  in_reset;
  bit  due_valid;
  bit  due_closed;

  initial begin
    shortest_stretch = -1;
    last_fabric_edge = 0.0;
  end

  function automatic void report_error(string message);
    errors++;
    if (errors <= 20) begin
      $display("ROOT GATE ERROR: %0.3f ns: %s", $realtime, message);
    end
  endfunction

  function automatic void end_stretch();
    if (stretch == 0) return;
    if (stretch % 2 == 1) stretches_odd++;
    else stretches_even++;
    if (shortest_stretch < 0 || stretch < shortest_stretch) shortest_stretch = stretch;
    if (stretch > longest_stretch) longest_stretch = stretch;
    stretch = 0;
  endfunction

  function automatic void end_stop();
    if (stop_walk) stop_walks++;
    if (stop_walk_closed) stop_walks_then_closed++;
    stop_strobe      = 1'b0;
    stop_walk        = 1'b0;
    stop_walk_closed = 1'b0;
  endfunction

  always @(posedge ahb_hclk) begin
    if (stopped) begin
      end_stop();
      stopped = 1'b0;
    end
    last_fabric_edge = $realtime;
  end

  // --------------------------------------------------------------------------
  // Gate state at each rising core_clk edge
  // --------------------------------------------------------------------------

  // The gate's latch holds the enable as it stands just before the edge,
  // which is the value read here.
  always @(posedge core_clk) begin
    bit closed;

    // Checks start at the second edge in reset, once the gates' enables are
    // known, and the enable is forced open from the reset input.
    if (core_rst_n === 1'b0 && in_reset) checking = 1'b1;
    in_reset = core_rst_n === 1'b0;

    due_valid = checking;
    closed    = 1'b0;
    if (checking) begin
      cycles++;
      if (enable === 1'b0) begin
        closed = 1'b1;
        closed_cycles++;
        stretch++;
      end else begin
        if (enable !== 1'b1) begin
          unknown_enables++;
          report_error($sformatf("root gate enable is %b", enable));
        end
        end_stretch();
      end

      if (!stopped && $realtime - last_fabric_edge > FABRIC_STOP_NS) begin
        stopped = 1'b1;
        stops++;
      end
      if (stopped) begin
        if (closed) begin
          stop_closed_cycles++;
          if (stop_walk) stop_walk_closed = 1'b1;
        end
        if (slot_strobe === 1'b1) stop_strobe = 1'b1;
        if (stop_strobe && egress_tvalid === 1'b1 && egress_tready === 1'b1 && egress_tlast === 1'b1) begin
          stop_walk = 1'b1;
        end
      end
    end
    due_closed = closed;
  end

  // --------------------------------------------------------------------------
  // Window check
  // --------------------------------------------------------------------------

  always @(negedge core_clk) begin
    if (due_valid) begin
      if (window_always_on != 1) begin
        always_on_missed++;
        report_error($sformatf("%0d always-on clock edges in one core cycle", window_always_on));
      end
      if (unknown_clocks != 0) begin
        clock_unknowns++;
        report_error("unknown level on a watched clock");
      end
      if (due_closed) begin
        gated_edges_closed += window_gated;
        if (window_gated != 0) report_error("core_gated_clk edge with the root gate closed");
      end else begin
        gated_edges_open += window_gated;
        if (window_gated != 1) begin
          gated_missed++;
          report_error($sformatf("%0d core_gated_clk edges with the root gate open", window_gated));
        end
      end
      for (int index = 0; index < MACROS; index++) begin
        if (due_closed) begin
          macro_edges_closed[index] += window_macro[index];
          if (window_macro[index] != 0) report_error($sformatf("macro %0d clock edge with the root gate closed", index));
        end else begin
          macro_edges_open[index] += window_macro[index];
        end
      end
    end
    window_gated     = 0;
    window_always_on = 0;
    unknown_clocks   = 0;
    for (int index = 0; index < MACROS; index++) window_macro[index] = 0;
    due_valid = 1'b0;
  end

  // --------------------------------------------------------------------------
  // Report lines
  // --------------------------------------------------------------------------

  // A stretch or stop still open at the end of the run is left out of the
  // parity counts, since its length is cut short.
  function automatic void print_gate(string prefix);
    $display("%s gate: %0d cycles, %0d closed, %0d stretches, %0d odd, %0d even, shortest %0d, longest %0d, unknown %0d",
             prefix, cycles, closed_cycles, stretches_odd + stretches_even, stretches_odd, stretches_even,
             shortest_stretch < 0 ? 0 : shortest_stretch, longest_stretch, unknown_enables);
  endfunction

  function automatic void print_edges(string prefix, string names [MACROS]);
    if (stopped) end_stop();
    stopped = 1'b0;
    $display("%s clock core_gated_clk closed %0d open %0d", prefix, gated_edges_closed, gated_edges_open);
    for (int index = 0; index < MACROS; index++) begin
      $display("%s clock %s closed %0d open %0d", prefix, names[index], macro_edges_closed[index],
               macro_edges_open[index]);
    end
    $display("%s windows: %0d missed open, %0d always-on missed, %0d unknown clocks", prefix, gated_missed,
             always_on_missed, clock_unknowns);
    $display("%s fabric stops: %0d, %0d closed cycles stopped, %0d walks inside a stop, %0d closed after the walk",
             prefix, stops, stop_closed_cycles, stop_walks, stop_walks_then_closed);
  endfunction

endmodule
