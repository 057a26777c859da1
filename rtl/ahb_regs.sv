// ----------------------------------------------------------------------------
// ahb_regs.sv  AHB-Lite register file on the fabric clock
// ----------------------------------------------------------------------------

module ahb_regs (
  input  logic         ahb_hclk,
  input  logic         ahb_hresetn,
  input  logic         scan_en,

  input  logic         ahb_hsel,
  input  logic  [11:0] ahb_haddr,
  input  logic   [1:0] ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic   [2:0] ahb_hsize,
  input  logic  [31:0] ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,
  output logic  [31:0] ahb_hrdata,

  output logic         control_send,
  output logic         control_enable,
  output logic   [3:0] control_k,
  output logic         control_load_request,
  output logic   [9:0] control_load_value,
  output logic         control_overrun_clear,
  output logic         readback_start,
  output logic   [9:0] readback_start_entry,

  input  logic         core_reset,
  input  logic         readback_busy,
  input  logic         readback_arrived,
  input  logic [319:0] readback_word,
  input  logic         status_busy,
  input  logic         status_clearing,
  input  logic         status_overrun,
  input  logic   [9:0] status_slot,
  input  logic  [15:0] status_dropped,
  input  logic  [15:0] status_walks
);

  // --------------------------------------------------------------------------
  // Register map (word addresses)
  // --------------------------------------------------------------------------

  localparam logic [9:0] CTRL_ADDRESS      = 10'h000;
  localparam logic [9:0] SLOT_LOAD_ADDRESS = 10'h001;
  localparam logic [9:0] STATUS_ADDRESS    = 10'h002;
  localparam logic [9:0] COUNTS_ADDRESS    = 10'h003;
  localparam logic [9:0] RB_ENTRY_ADDRESS  = 10'h004;
  localparam logic [9:0] RB_DATA_FIRST     = 10'h008;
  localparam logic [9:0] RB_DATA_LAST      = 10'h011;
  localparam logic [9:0] REVISION_ADDRESS  = 10'h03F;

  // major and minor number of the release
  localparam logic [7:0] REVISION          = 8'h23;

  // --------------------------------------------------------------------------
  // Address phase
  // --------------------------------------------------------------------------

  logic       transfer;
  logic       size_error;
  logic       readback_blocked;
  logic       error;
  logic       data_valid;
  logic       data_write;
  logic [9:0] data_address;
  logic       error_first;
  logic       error_second;
  logic       readback_write_open;

  assign transfer            = ahb_hsel && ahb_hready && ahb_htrans[1];
  assign size_error          = (ahb_hsize != 3'b010) || (ahb_haddr[1:0] != 2'b00);
  assign readback_write_open = data_valid && data_write && (data_address == RB_ENTRY_ADDRESS);
  assign readback_blocked    = ahb_hwrite && (ahb_haddr[11:2] == RB_ENTRY_ADDRESS)
                               && (readback_busy || core_reset || readback_write_open);
  assign error               = size_error || readback_blocked;

  always_ff @(posedge ahb_hclk) begin
    if (!ahb_hresetn) begin
      data_valid   <= 1'b0;
      data_write   <= 1'b0;
      data_address <= 10'd0;
      error_first  <= 1'b0;
      error_second <= 1'b0;
    end else begin
      data_valid   <= transfer && !error;
      error_first  <= transfer && error;
      error_second <= error_first;
      if (transfer) begin
        data_write   <= ahb_hwrite;
        data_address <= ahb_haddr[11:2];
      end
    end
  end

  // Both come straight from registers. ahb_hresetn clears them at its first
  // edge, and the port budgets leave no time for a path from input to output.
  assign ahb_hreadyout = !error_first;
  assign ahb_hresp     = error_first || error_second;

  // --------------------------------------------------------------------------
  // Writes
  // --------------------------------------------------------------------------

  logic       write_ctrl;
  logic       write_slot_load;
  logic       write_status;
  logic       write_readback;
  logic [9:0] slot_load_value;
  logic [9:0] readback_entry;

  assign write_ctrl      = data_valid && data_write && (data_address == CTRL_ADDRESS);
  assign write_slot_load = data_valid && data_write && (data_address == SLOT_LOAD_ADDRESS);
  assign write_status    = data_valid && data_write && (data_address == STATUS_ADDRESS) && ahb_hwdata[2];
  assign write_readback  = data_valid && data_write && (data_address == RB_ENTRY_ADDRESS);

  always_ff @(posedge ahb_hclk) begin
    if (!ahb_hresetn) begin
      control_enable     <= 1'b1;
      control_k          <= 4'd0;
      slot_load_value    <= 10'd0;
      readback_entry     <= 10'd0;
    end else begin
      if (write_ctrl) begin
        control_enable <= ahb_hwdata[0];
        control_k      <= (ahb_hwdata[7:4] > 4'd8) ? 4'd8 : ahb_hwdata[7:4];
      end
      if (write_slot_load) begin
        slot_load_value <= ahb_hwdata[9:0];
      end
      if (write_readback) begin
        readback_entry <= ahb_hwdata[9:0];
      end
    end
  end

  assign control_send          = write_ctrl || write_slot_load || write_status;
  assign control_load_request  = write_slot_load;
  assign control_load_value    = ahb_hwdata[9:0];
  assign control_overrun_clear = write_status;
  assign readback_start        = write_readback;
  assign readback_start_entry  = ahb_hwdata[9:0];

  // --------------------------------------------------------------------------
  // Read-back data
  // --------------------------------------------------------------------------

  logic         readback_data_clk;
  logic [319:0] readback_data;

  clock_gate readback_data_gate (
    .clk         (ahb_hclk),
    .enable      (readback_arrived || !ahb_hresetn),
    .test_enable (scan_en),
    .gated_clk   (readback_data_clk)
  );

  always_ff @(posedge readback_data_clk) begin
    if (!ahb_hresetn) begin
      readback_data <= '0;
    end else begin
      readback_data <= readback_word;
    end
  end

  // --------------------------------------------------------------------------
  // Reads
  // --------------------------------------------------------------------------

  logic [31:0] read_value;
  logic  [3:0] readback_word_index;
  logic [31:0] readback_word_value;

  // RB_DATA spans word addresses 8 to 17, so four bits wrap onto 0 to 9.
  // Indexes 10 to 15 name no word and select zero.
  assign readback_word_index = data_address[3:0] - 4'd8;

  always_comb begin
    readback_word_value = 32'd0;
    for (int w = 0; w < 10; w++) begin
      if (readback_word_index == 4'(w)) begin
        readback_word_value = readback_data[w*32 +: 32];
      end
    end
  end

  always_comb begin
    read_value = 32'd0;
    if (data_address == CTRL_ADDRESS) begin
      read_value = {24'd0, control_k, 3'd0, control_enable};
    end else if (data_address == SLOT_LOAD_ADDRESS) begin
      read_value = {22'd0, slot_load_value};
    end else if (data_address == STATUS_ADDRESS) begin
      read_value = {6'd0, status_slot, 11'd0, readback_busy, core_reset,
                    status_overrun, status_clearing, status_busy};
    end else if (data_address == COUNTS_ADDRESS) begin
      read_value = {status_walks, status_dropped};
    end else if (data_address == RB_ENTRY_ADDRESS) begin
      read_value = {22'd0, readback_entry};
    end else if ((data_address >= RB_DATA_FIRST) && (data_address <= RB_DATA_LAST)) begin
      read_value = readback_word_value;
    end else if (data_address == REVISION_ADDRESS) begin
      read_value = {24'd0, REVISION};
    end
  end

  assign ahb_hrdata = (data_valid && !data_write) ? read_value : 32'd0;

endmodule
