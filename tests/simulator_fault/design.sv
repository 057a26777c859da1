// ----------------------------------------------------------------------------
// design.sv  AHB-Lite size check with the decode read directly
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module srstrack #(
  parameter int LANES = 4
) (
  input  wire         core_clk,
  input  wire         core_rst_n,
  input  wire         ingress_tvalid,
  output wire         ingress_tready,
  input  wire [255:0] ingress_tdata,
  output wire         egress_tvalid,
  input  wire         egress_tready,
  output wire [255:0] egress_tdata,
  output wire         egress_tlast,
  input  wire         slot_strobe,
  input  wire         ahb_hclk,
  input  wire         ahb_hresetn,
  input  wire         ahb_hsel,
  input  wire  [11:0] ahb_haddr,
  input  wire   [1:0] ahb_htrans,
  input  wire         ahb_hwrite,
  input  wire   [2:0] ahb_hsize,
  input  wire  [31:0] ahb_hwdata,
  input  wire         ahb_hready,
  output wire         ahb_hreadyout,
  output wire         ahb_hresp,
  output wire  [31:0] ahb_hrdata,
  input  wire         scan_en,
  input  wire  [15:0] scan_in,
  output wire  [15:0] scan_out
);

  reg data_valid;
  reg error_first;
  reg error_second;

  // Decode of ports only, read by two register inputs, as in the release
  // 2.1 netlist
`ifdef DECODE_BEHIND_REGISTER
  wire size_error = ~ahb_hsize[1] | ahb_haddr[1] | ahb_hsize[0] | ahb_haddr[0] | ahb_hsize[2];
  wire blocked    = size_error | error_first;
  wire start      = ahb_hsel & ahb_htrans[1] & ahb_hready;
  wire accept     = start & ~blocked;
  wire refuse     = start & blocked & ~error_first;
`else
  wire size_error = ~ahb_hsize[1] | ahb_haddr[1] | ahb_hsize[0] | ahb_haddr[0] | ahb_hsize[2];
  wire start      = ahb_hsel & ahb_htrans[1] & ahb_hready;
  wire accept     = start & ~size_error;
  wire refuse     = start & size_error;
`endif

  always @(posedge ahb_hclk) data_valid   <= ahb_hresetn & accept;
  always @(posedge ahb_hclk) error_first  <= ahb_hresetn & refuse;
  always @(posedge ahb_hclk) error_second <= ahb_hresetn & error_first;

  assign ahb_hreadyout  = ~error_first;
  assign ahb_hresp      = error_first | error_second;
  assign ahb_hrdata     = {31'd0, data_valid};
  assign ingress_tready = 1'b0;
  assign egress_tvalid  = 1'b0;
  assign egress_tdata   = '0;
  assign egress_tlast   = 1'b0;
  assign scan_out       = '0;

endmodule
