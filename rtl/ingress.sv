// ----------------------------------------------------------------------------
// ingress.sv  Estimate stream slave, skid buffer and ingress register
// ----------------------------------------------------------------------------

module ingress (
  input  logic         always_on_clk,
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         ingress_tvalid,
  output logic         ingress_tready,
  input  logic [255:0] ingress_tdata,

  input  logic   [9:0] slot_counter,
  input  logic         open_next,
  input  logic         issue_sound,

  output logic         estimate_valid,
  output logic [191:0] estimate_samples,
  output logic   [9:0] estimate_entry,
  output logic   [9:0] estimate_tag,
  output logic         holding,
  output logic         occupied,
  output logic         drop
);

  // --------------------------------------------------------------------------
  // Acceptance
  // --------------------------------------------------------------------------

  // Every accepted beat enters the skid buffer with the result of its slot
  // check, and a stale beat is discarded at the head. The port data then
  // reaches no control register, only the data and check flops.
  logic       ready_register;
  logic       accept;
  logic       pop;
  logic       pop_stale;
  logic       pop_load;
  logic [1:0] count;
  logic [1:0] count_after_pop;
  logic       write_pointer;
  logic       read_pointer;
  logic       head_match;

  assign ingress_tready  = ready_register && rst_n;
  assign accept          = ingress_tvalid && ingress_tready;
  assign pop_stale       = (count != 2'd0) && !head_match;
  assign pop_load        = (count != 2'd0) && head_match && !estimate_valid;
  assign pop             = pop_stale || pop_load;
  assign count_after_pop = count - {1'b0, pop};

  // The acceptance logic and the skid buffer are always clocked, so a beat
  // is taken while the root gate is closed and opens it.
  always_ff @(posedge always_on_clk) begin
    if (!rst_n) begin
      ready_register <= 1'b0;
      count          <= 2'd0;
      write_pointer  <= 1'b0;
      read_pointer   <= 1'b0;
      drop           <= 1'b0;
    end else begin
      if (accept) begin
        ready_register <= open_next && (count_after_pop == 2'd0);
        count          <= count_after_pop + 2'd1;
        write_pointer  <= !write_pointer;
      end else begin
        ready_register <= open_next && (count_after_pop != 2'd2);
        count          <= count_after_pop;
      end
      drop <= pop_stale;
      if (pop) begin
        read_pointer <= !read_pointer;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Skid buffer
  // --------------------------------------------------------------------------

  logic         skid_clk [2];
  logic [212:0] skid_data [2];

  for (genvar e = 0; e < 2; e++) begin : gen_skid
    logic [212:0] entry_data;

    clock_gate skid_gate (
      .clk         (always_on_clk),
      .enable      (accept && (write_pointer == 1'(e))),
      .test_enable (scan_en),
      .gated_clk   (skid_clk[e])
    );

    always_ff @(posedge skid_clk[e]) begin
      entry_data <= {ingress_tdata[211:202] == slot_counter, ingress_tdata[211:0]};
    end

    assign skid_data[e] = entry_data;
  end

  assign head_match = skid_data[read_pointer][212];

  // --------------------------------------------------------------------------
  // Ingress register
  // --------------------------------------------------------------------------

  logic estimate_clk;

  clock_gate estimate_gate (
    .clk         (clk),
    .enable      (pop_load),
    .test_enable (scan_en),
    .gated_clk   (estimate_clk)
  );

  // A copy of the read pointer drives the 212 data selects, which keeps
  // their load off the pop and ready logic.
  logic read_pointer_copy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer_copy <= 1'b0;
    end else if (pop) begin
      read_pointer_copy <= !read_pointer_copy;
    end
  end

  always_ff @(posedge estimate_clk) begin
    estimate_samples <= skid_data[read_pointer_copy][191:0];
    estimate_entry   <= skid_data[read_pointer_copy][201:192];
    estimate_tag     <= skid_data[read_pointer_copy][211:202];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      estimate_valid <= 1'b0;
    end else if (pop_load) begin
      estimate_valid <= 1'b1;
    end else if (issue_sound) begin
      estimate_valid <= 1'b0;
    end
  end

  assign occupied = (count != 2'd0);
  assign holding  = estimate_valid || occupied;

endmodule
