// ----------------------------------------------------------------------------
// xcheck_tb.sv  Control outputs stay known after reset
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module xcheck_tb;

  localparam real CORE_PERIOD = 0.709;
  localparam real AHB_PERIOD  = 2.0;
  localparam int  CORE_RESET_CYCLES = 16;
  localparam int  AHB_RESET_CYCLES  = 4;
  localparam int  SWEEP_CYCLES      = 256;
  localparam int  WALK_CYCLES       = 300;
  localparam int  FULL_WALK_CYCLES  = 2200;

  localparam logic [11:0] CTRL_ADDRESS   = 12'h000;
  localparam logic [11:0] STATUS_ADDRESS = 12'h008;
  localparam logic [11:0] COUNTS_ADDRESS = 12'h00C;

  // --------------------------------------------------------------------------
  // Design
  // --------------------------------------------------------------------------

  logic         core_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         ingress_tvalid = 1'b0;
  wire          ingress_tready;
  logic [255:0] ingress_tdata = '0;
  wire          egress_tvalid;
  logic         egress_tready = 1'b1;
  wire  [255:0] egress_tdata;
  wire          egress_tlast;
  logic         slot_strobe = 1'b0;
  logic         ahb_hclk = 1'b0;
  logic         ahb_hresetn = 1'b0;
  logic         ahb_hsel = 1'b0;
  logic  [11:0] ahb_haddr = '0;
  logic   [1:0] ahb_htrans = 2'b00;
  logic         ahb_hwrite = 1'b0;
  logic   [2:0] ahb_hsize = 3'b010;
  logic  [31:0] ahb_hwdata = '0;
  wire          ahb_hreadyout;
  wire          ahb_hresp;
  wire   [31:0] ahb_hrdata;
  wire   [15:0] scan_out;

  // one slave on the bus, so its HREADYOUT is the bus HREADY
  wire ahb_hready = ahb_hreadyout;

  srstrack dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .ingress_tvalid (ingress_tvalid),
    .ingress_tready (ingress_tready),
    .ingress_tdata  (ingress_tdata),
    .egress_tvalid  (egress_tvalid),
    .egress_tready  (egress_tready),
    .egress_tdata   (egress_tdata),
    .egress_tlast   (egress_tlast),
    .slot_strobe    (slot_strobe),
    .ahb_hclk       (ahb_hclk),
    .ahb_hresetn    (ahb_hresetn),
    .ahb_hsel       (ahb_hsel),
    .ahb_haddr      (ahb_haddr),
    .ahb_htrans     (ahb_htrans),
    .ahb_hwrite     (ahb_hwrite),
    .ahb_hsize      (ahb_hsize),
    .ahb_hwdata     (ahb_hwdata),
    .ahb_hready     (ahb_hready),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hresp      (ahb_hresp),
    .ahb_hrdata     (ahb_hrdata),
    .scan_en        (1'b0),
    .scan_in        ('0),
    .scan_out       (scan_out)
  );

  always #(CORE_PERIOD / 2) core_clk = ~core_clk;

  // the fabric clock starts off the core clock's phase
  initial begin
    #0.3;
    forever #(AHB_PERIOD / 2) ahb_hclk = ~ahb_hclk;
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  // Each domain is checked from its second edge in reset, the first at which
  // the registers cleared by the first edge are sampled.
  int core_edges_in_reset;
  int ahb_edges_in_reset;
  int core_samples;
  int ahb_samples;
  int unknowns;

  initial begin
    $timeformat(-9, 3, " ns", 12);
    core_edges_in_reset = 0;
    ahb_edges_in_reset  = 0;
    core_samples        = 0;
    ahb_samples         = 0;
    unknowns            = 0;
  end

  task automatic report(string name, string value);
    if (unknowns < 20) $display("%t  %s is %s", $realtime, name, value);
    unknowns++;
  endtask

  always @(posedge core_clk) begin
    if (core_edges_in_reset >= 1) begin
      core_samples++;
      if ($isunknown(ingress_tready)) report("ingress_tready", $sformatf("%b", ingress_tready));
      if ($isunknown(egress_tvalid))  report("egress_tvalid", $sformatf("%b", egress_tvalid));
      if ($isunknown(egress_tlast))   report("egress_tlast", $sformatf("%b", egress_tlast));
      if ($isunknown(scan_out))       report("scan_out", $sformatf("%b", scan_out));

      // An unknown root gate enable would clock the gated tree with X.
      if ($isunknown(dut.core_clock_enable)) report("core_clock_enable", $sformatf("%b", dut.core_clock_enable));
    end
    if (!core_rst_n) core_edges_in_reset++;
  end

  always @(posedge ahb_hclk) begin
    if (ahb_edges_in_reset >= 1) begin
      ahb_samples++;
      if ($isunknown(ahb_hreadyout)) report("ahb_hreadyout", $sformatf("%b", ahb_hreadyout));
      if ($isunknown(ahb_hresp))     report("ahb_hresp", $sformatf("%b", ahb_hresp));
      if ($isunknown(scan_out))      report("scan_out", $sformatf("%b", scan_out));
    end
    if (!ahb_hresetn) ahb_edges_in_reset++;
  end

  // --------------------------------------------------------------------------
  // Bus
  // --------------------------------------------------------------------------

  // Inputs change at the falling edge of their clock. A single transfer is
  // an address phase and a data phase that ends when HREADYOUT is high.
  task automatic ahb_transfer(bit write, logic [11:0] address, logic [31:0] data,
                              output logic [31:0] read_data);
    @(negedge ahb_hclk);
    ahb_hsel   = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr  = address;
    ahb_hwrite = write;
    ahb_hsize  = 3'b010;
    do @(posedge ahb_hclk); while (ahb_hreadyout !== 1'b1);

    @(negedge ahb_hclk);
    ahb_hsel   = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = data;
    do @(posedge ahb_hclk); while (ahb_hreadyout !== 1'b1);
    read_data = ahb_hrdata;
    if (ahb_hresp !== 1'b0) $error("%s of 0x%03h answered ERROR", write ? "write" : "read", address);
  endtask

  task automatic ahb_read(logic [11:0] address);
    logic [31:0] data;
    ahb_transfer(1'b0, address, '0, data);
    $display("%t  read 0x%03h = 0x%08h", $realtime, address, data);
    if ($isunknown(data)) report("ahb_hrdata", $sformatf("%h", data));
  endtask

  task automatic ahb_write(logic [11:0] address, logic [31:0] data);
    logic [31:0] ignored;
    ahb_transfer(1'b1, address, data, ignored);
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  task automatic strobe();
    @(negedge core_clk);
    slot_strobe = 1'b1;
    @(negedge core_clk);
    slot_strobe = 1'b0;
  endtask

  initial begin
    int beats;

    fork
      begin
        repeat (CORE_RESET_CYCLES) @(posedge core_clk);
        @(negedge core_clk);
        core_rst_n = 1'b1;
      end
      begin
        repeat (AHB_RESET_CYCLES) @(posedge ahb_hclk);
        @(negedge ahb_hclk);
        ahb_hresetn = 1'b1;
      end
    join

    // Control registers are read before any write, so that one left
    // without reset shows on the read data.
    repeat (20) @(posedge core_clk);
    ahb_read(CTRL_ADDRESS);

    // a strobe during the clearing sweep sets OVERRUN and starts no walk
    strobe();
    ahb_read(STATUS_ADDRESS);

    // The first walk runs on the control values of the reset.
    repeat (SWEEP_CYCLES) @(posedge core_clk);
    strobe();
    beats = 0;
    repeat (FULL_WALK_CYCLES) begin
      @(posedge core_clk);
      if (egress_tvalid === 1'b1 && egress_tready) beats++;
    end
    ahb_read(STATUS_ADDRESS);
    ahb_read(COUNTS_ADDRESS);
    if (beats == 0) $error("the first walk sent no beat");

    // the second walk runs on written control values
    ahb_write(CTRL_ADDRESS, 32'h0000_0021);
    ahb_read(CTRL_ADDRESS);
    strobe();
    beats = 0;
    repeat (WALK_CYCLES) begin
      @(posedge core_clk);
      if (egress_tvalid === 1'b1 && egress_tready) beats++;
    end
    ahb_read(STATUS_ADDRESS);
    ahb_read(COUNTS_ADDRESS);

    $display("%0d core and %0d fabric samples, %0d egress beats, %0d unknown",
             core_samples, ahb_samples, beats, unknowns);
    if (beats == 0) $error("the walk sent no beat");
    if (unknowns == 0) begin
      $display("XCHECK PASS");
    end else begin
      $error("XCHECK FAIL");
    end
    $finish;
  end

endmodule
