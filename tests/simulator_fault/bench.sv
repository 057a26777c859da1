// ----------------------------------------------------------------------------
// bench.sv  One AHB-Lite word write through a virtual interface
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

interface bench_bus;
  logic        core_clk;
  logic        ahb_hclk;
  logic        ahb_hresetn;
  logic        ahb_hsel;
  logic [11:0] ahb_haddr;
  logic [1:0]  ahb_htrans;
  logic        ahb_hwrite;
  logic [2:0]  ahb_hsize;
  logic [31:0] ahb_hwdata;
endinterface

module bench;

  bench_bus bus ();

  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic [31:0] ahb_hrdata;

  srstrack dut (
    .core_clk       (bus.core_clk),
    .core_rst_n     (1'b0),
    .ingress_tvalid (1'b0),
    .ingress_tready (),
    .ingress_tdata  (256'd0),
    .egress_tvalid  (),
    .egress_tready  (1'b1),
    .egress_tdata   (),
    .egress_tlast   (),
    .slot_strobe    (1'b0),
    .ahb_hclk       (bus.ahb_hclk),
    .ahb_hresetn    (bus.ahb_hresetn),
    .ahb_hsel       (bus.ahb_hsel),
    .ahb_haddr      (bus.ahb_haddr),
    .ahb_htrans     (bus.ahb_htrans),
    .ahb_hwrite     (bus.ahb_hwrite),
    .ahb_hsize      (bus.ahb_hsize),
    .ahb_hwdata     (bus.ahb_hwdata),
    .ahb_hready     (ahb_hreadyout),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hresp      (ahb_hresp),
    .ahb_hrdata     (ahb_hrdata),
    .scan_en        (1'b0),
    .scan_in        (16'h0000),
    .scan_out       ()
  );

  // word write to address 000
  class master;
    virtual bench_bus bus;
    bit data_phase;
    bit done;
    bit error;

    function new(virtual bench_bus bus);
      this.bus = bus;
    endfunction

    task run();
      bus.ahb_hsel   = 1'b0;
      bus.ahb_htrans = 2'b00;
      bus.ahb_haddr  = '0;
      bus.ahb_hwrite = 1'b0;
      bus.ahb_hsize  = 3'd2;
      bus.ahb_hwdata = '0;
      repeat (4) @(posedge bus.ahb_hclk);
      #0.3;
      bus.ahb_hsel   = 1'b1;
      bus.ahb_htrans = 2'b10;
      bus.ahb_hwrite = 1'b1;
      @(posedge bus.ahb_hclk);
      #0.3;
      data_phase     = 1'b1;
      bus.ahb_hsel   = 1'b0;
      bus.ahb_htrans = 2'b00;
      bus.ahb_hwrite = 1'b0;
      bus.ahb_hwdata = 32'h1;
    endtask

    function void ahb_edge(logic ready_sampled, logic response_sampled);
      if (data_phase && ready_sampled) begin
        error      = response_sampled;
        done       = 1'b1;
        data_phase = 1'b0;
      end
    endfunction
  endclass

  // The core clock's half period is an expression of a variable, as when
  // the period comes from a plusarg. With constant delays the fault is gone.
  real core_period_ns;

  initial begin
    core_period_ns = 0.709;
    bus.core_clk = 1'b0;
    #1;
    forever begin
      bus.core_clk = 1'b1;
`ifdef CONSTANT_DELAY
      #0.3545;
`else
      #(core_period_ns / 2.0);
`endif
      bus.core_clk = 1'b0;
`ifdef CONSTANT_DELAY
      #0.3545;
`else
      #(core_period_ns / 2.0);
`endif
    end
  end

  initial begin
    bus.ahb_hclk = 1'b0;
    #0.37;
    forever begin
      bus.ahb_hclk = 1'b1;
      #1.0;
      bus.ahb_hclk = 1'b0;
      #1.0;
    end
  end

  master driver;

  initial begin
    bus.ahb_hresetn = 1'b0;
    driver = new(bus);
    #0.5;
    fork
      driver.run();
    join_none
    #3.0;
    bus.ahb_hresetn = 1'b1;
    wait (driver.done);
    if (driver.error) $display("RESULT ERROR: word write to address 000");
    else              $display("RESULT OKAY: word write to address 000");
    $finish;
  end

  always @(posedge bus.ahb_hclk) begin
    if (driver != null) begin
      driver.ahb_edge(ahb_hreadyout, ahb_hresp);
    end
  end

endmodule
