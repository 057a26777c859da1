// ----------------------------------------------------------------------------
// egress.sv  Entry stream FIFO, credits and stream master
// ----------------------------------------------------------------------------

module egress (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         issue_walk,
  output logic         credit,

  input  logic         push,
  input  logic [243:0] push_word,
  input  logic         push_last,

  output logic         egress_tvalid,
  input  logic         egress_tready,
  output logic [255:0] egress_tdata,
  output logic         egress_tlast,

  output logic         holding
);

  localparam int DEPTH = 7;

  // --------------------------------------------------------------------------
  // Credits
  // --------------------------------------------------------------------------

  // Eight places in all, the output register included. A walk operation
  // takes its place at issue, so the FIFO never overflows.
  logic [3:0] credits;
  logic [3:0] credits_next;
  logic       head_valid;
  logic       give;

  assign give = egress_tready && head_valid;

  // Both the count and its nonzero flag are prepared for each case, so the
  // late issue and port inputs only select.
  logic credit_next;

  always_comb begin
    credits_next = credits;
    credit_next  = (credits != 4'd0);
    if (give && !issue_walk) begin
      credits_next = credits + 4'd1;
      credit_next  = 1'b1;
    end else if (issue_walk && !give) begin
      credits_next = credits - 4'd1;
      credit_next  = (credits != 4'd1);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= 4'd8;
      credit  <= 1'b1;
    end else begin
      credits <= credits_next;
      credit  <= credit_next;
    end
  end

  // --------------------------------------------------------------------------
  // Storage
  // --------------------------------------------------------------------------

  // Every word passes through the storage, so egress_tready reaches only the
  // read pointer, the output register and the credits. Each pointer carries
  // a lap bit above its index to tell a full store from an empty one.
  logic [3:0]   write_pointer;
  logic [3:0]   read_pointer;
  logic [3:0]   write_pointer_step;
  logic [3:0]   read_pointer_step;
  logic         stored_any;
  logic         head_free;
  logic         refill;
  logic [244:0] stored [DEPTH];

  assign stored_any = (write_pointer != read_pointer);
  assign head_free  = !head_valid || egress_tready;
  assign refill     = head_free && stored_any;

  always_comb begin
    if (write_pointer[2:0] == 3'(DEPTH - 1)) begin
      write_pointer_step = {!write_pointer[3], 3'd0};
    end else begin
      write_pointer_step = write_pointer + 4'd1;
    end
    if (read_pointer[2:0] == 3'(DEPTH - 1)) begin
      read_pointer_step = {!read_pointer[3], 3'd0};
    end else begin
      read_pointer_step = read_pointer + 4'd1;
    end
  end

  for (genvar e = 0; e < DEPTH; e++) begin : gen_entry
    logic         entry_clk;
    logic [244:0] entry_data;

    clock_gate entry_gate (
      .clk         (clk),
      .enable      (push && (write_pointer[2:0] == 3'(e))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_data <= {push_last, push_word};
    end

    assign stored[e] = entry_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 4'd0;
      read_pointer  <= 4'd0;
      head_valid    <= 1'b0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer_step;
      end
      if (refill) begin
        read_pointer <= read_pointer_step;
      end
      if (head_free) begin
        head_valid <= stored_any;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Output register
  // --------------------------------------------------------------------------

  logic         head_clk;
  logic [243:0] head_word;
  logic [244:0] head_entry;

  // Index 7 names no entry. It repeats entry 6, so that the select stays a
  // plain multiplexer tree, as small as one with a don't-care there.
  always_comb begin
    case (read_pointer[2:0])
      3'd0:    head_entry = stored[0];
      3'd1:    head_entry = stored[1];
      3'd2:    head_entry = stored[2];
      3'd3:    head_entry = stored[3];
      3'd4:    head_entry = stored[4];
      3'd5:    head_entry = stored[5];
      default: head_entry = stored[6];
    endcase
  end

  clock_gate head_gate (
    .clk         (clk),
    .enable      (refill),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_word <= head_entry[243:0];
  end

  // Copies of the valid and last bits serve the ports alone
  logic port_valid;
  logic port_last;
  logic stored_last;

  assign stored_last = head_entry[244];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
      port_last  <= 1'b0;
    end else if (head_free) begin
      port_valid <= stored_any;
      port_last  <= stored_any && stored_last;
    end
  end

  // A word reserved, stored or on the port
  assign holding = (credits != 4'd8) || port_valid;

  assign egress_tvalid = port_valid && rst_n;
  assign egress_tdata  = {12'd0, head_word};
  assign egress_tlast  = port_last;

endmodule
