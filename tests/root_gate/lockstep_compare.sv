// ----------------------------------------------------------------------------
// lockstep_compare.sv  Output ports of two copies, edge by edge
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module lockstep_compare (
  input logic         core_clk,
  input logic         ahb_hclk,

  input logic         design_ingress_tready,
  input logic         design_egress_tvalid,
  input logic [255:0] design_egress_tdata,
  input logic         design_egress_tlast,
  input logic         design_ahb_hreadyout,
  input logic         design_ahb_hresp,
  input logic  [31:0] design_ahb_hrdata,
  input logic  [15:0] design_scan_out,

  input logic         reference_ingress_tready,
  input logic         reference_egress_tvalid,
  input logic [255:0] reference_egress_tdata,
  input logic         reference_egress_tlast,
  input logic         reference_ahb_hreadyout,
  input logic         reference_ahb_hresp,
  input logic  [31:0] reference_ahb_hrdata,
  input logic  [15:0] reference_scan_out
);

  int core_edges;
  int fabric_edges;
  int mismatches;

  // --------------------------------------------------------------------------
  // Compare
  // --------------------------------------------------------------------------

  function automatic void differ(string clock_name, int edge_number, string port, logic [255:0] design_value,
                                 logic [255:0] reference_value, int width);
    mismatches++;
    if (mismatches <= 20) begin
      $display("LOCKSTEP ERROR: %0.3f ns, %s edge %0d, %s: design %0h reference %0h", $realtime, clock_name,
               edge_number, port, design_value & ((256'd1 << width) - 1), reference_value & ((256'd1 << width) - 1));
    end
  endfunction

  // Every port is compared at the edges of both clocks, with four-state
  // equality, so an unknown on one side only is a mismatch.
  function automatic void compare_ports(string clock_name, int edge_number);
    if (design_ingress_tready !== reference_ingress_tready)
      differ(clock_name, edge_number, "ingress_tready", design_ingress_tready, reference_ingress_tready, 1);
    if (design_egress_tvalid !== reference_egress_tvalid)
      differ(clock_name, edge_number, "egress_tvalid", design_egress_tvalid, reference_egress_tvalid, 1);
    if (design_egress_tdata !== reference_egress_tdata)
      differ(clock_name, edge_number, "egress_tdata", design_egress_tdata, reference_egress_tdata, 256);
    if (design_egress_tlast !== reference_egress_tlast)
      differ(clock_name, edge_number, "egress_tlast", design_egress_tlast, reference_egress_tlast, 1);
    if (design_ahb_hreadyout !== reference_ahb_hreadyout)
      differ(clock_name, edge_number, "ahb_hreadyout", design_ahb_hreadyout, reference_ahb_hreadyout, 1);
    if (design_ahb_hresp !== reference_ahb_hresp)
      differ(clock_name, edge_number, "ahb_hresp", design_ahb_hresp, reference_ahb_hresp, 1);
    if (design_ahb_hrdata !== reference_ahb_hrdata)
      differ(clock_name, edge_number, "ahb_hrdata", design_ahb_hrdata, reference_ahb_hrdata, 32);
    if (design_scan_out !== reference_scan_out)
      differ(clock_name, edge_number, "scan_out", design_scan_out, reference_scan_out, 16);
  endfunction

  always @(posedge core_clk) begin
    core_edges++;
    compare_ports("core_clk", core_edges);
  end

  always @(posedge ahb_hclk) begin
    fabric_edges++;
    compare_ports("ahb_hclk", fabric_edges);
  end

  function automatic void print_ports();
    $display("LOCKSTEP ports: %0d core edges, %0d fabric edges, %0d mismatches", core_edges, fabric_edges,
             mismatches);
  endfunction

endmodule
