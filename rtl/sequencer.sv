// ----------------------------------------------------------------------------
// sequencer.sv  Slot counter, sweep, drain, walk and issue arbiter
// ----------------------------------------------------------------------------

module sequencer #(
  parameter int OPERATION_CYCLES = 2,
  parameter int SLOTS            = 6
) (
  input  logic                  always_on_clk,
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  slot_strobe,

  input  logic                  control_received,
  input  logic                  control_enable,
  input  logic            [3:0] control_k,
  input  logic                  control_load_request,
  input  logic            [9:0] control_load_value,
  input  logic                  control_overrun_clear,
  input  logic                  fabric_reset,

  input  logic                  estimate_valid,
  input  logic            [9:0] estimate_entry,
  input  logic            [9:0] estimate_tag,
  input  logic                  estimate_hit,
  input  logic                  ingress_holding,
  input  logic                  ingress_drop,

  input  logic                  readback_pending,
  input  logic            [9:0] readback_entry,
  input  logic                  readback_hit,

  input  logic                  any_in_flight,
  input  logic                  egress_credit,

  output logic                  phase_writeback,
  output logic                  strobe_captured,
  output logic                  readback_ready,

  output logic                  issue_valid,
  output logic                  issue_candidate,
  output logic                  table_shift,
  output logic            [3:0] issue_bank,
  output logic                  issue_sound,
  output logic                  issue_walk,
  output logic                  issue_readback,
  output logic            [9:0] issue_entry,
  output logic      [SLOTS-1:0] issue_index,

  output logic                  record_estimate_load,
  output logic                  record_tag_load,
  output logic            [9:0] record_tag,

  output logic                  ingress_open_next,
  output logic            [9:0] slot_counter,
  output logic                  sweeping,
  output logic            [7:0] sweep_row,
  output logic            [3:0] k_active,

  output logic                  status_busy,
  output logic                  status_overrun,
  output logic           [15:0] status_dropped,
  output logic           [15:0] status_walks
);

  localparam int PHASE_BITS = (OPERATION_CYCLES > 2) ? $clog2(OPERATION_CYCLES) : 1;

  // --------------------------------------------------------------------------
  // Operation phase
  // --------------------------------------------------------------------------

  logic [PHASE_BITS-1:0] phase;
  logic                  phase_issue;

  // The phase steps in every cycle, also while the root gate is closed, so
  // that operations keep their cycles across an idle stretch of any length.
  always_ff @(posedge always_on_clk) begin
    if (!rst_n) begin
      phase <= '0;
    end else if (phase == PHASE_BITS'(OPERATION_CYCLES - 1)) begin
      phase <= '0;
    end else begin
      phase <= phase + 1'b1;
    end
  end

  assign phase_issue     = (phase == '0);
  assign phase_writeback = (phase == PHASE_BITS'(1));

  // --------------------------------------------------------------------------
  // Strobe capture
  // --------------------------------------------------------------------------

  always_ff @(posedge always_on_clk) begin
    if (!rst_n) begin
      strobe_captured <= 1'b0;
    end else begin
      strobe_captured <= slot_strobe;
    end
  end

  // --------------------------------------------------------------------------
  // Issue arbitration
  // --------------------------------------------------------------------------

  logic       draining;
  logic       walking;
  logic [9:0] walk_entry;
  logic [9:0] closed_slot;
  logic       enable_active;
  logic       enable_shadow;
  logic [3:0] k_shadow;

  logic readback_select;

  // The slot table changes only at the end of an issue cycle, so the
  // read-back compare is taken one cycle ahead and registered. This keeps it
  // off the path into the walk counter and the egress credits. A copy of the
  // flag drives the entry select.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      readback_ready  <= 1'b0;
      readback_select <= 1'b0;
    end else begin
      readback_ready  <= readback_pending && !readback_hit && !sweeping;
      readback_select <= readback_pending && !readback_hit && !sweeping;
    end
  end

  // No estimate is held while walk operations remain, because the port is
  // closed from the strobe to the last walk issue.
  assign issue_readback  = phase_issue && readback_ready;
  assign issue_sound     = phase_issue && estimate_valid && !estimate_hit && !readback_ready;
  assign issue_walk      = phase_issue && walking && egress_credit && !readback_ready && !estimate_valid;
  assign issue_valid     = issue_readback || issue_sound || issue_walk;
  assign issue_candidate = phase_issue && (readback_ready || estimate_valid || walking);

  // The entry and bank are chosen before the hold-off compare is known. Only
  // the estimate term of the bank selects waits for it.
  logic [3:0] estimate_bank;
  logic [3:0] other_bank;

  always_comb begin
    if (readback_select) begin
      issue_entry = readback_entry;
    end else if (estimate_valid) begin
      issue_entry = estimate_entry;
    end else begin
      issue_entry = walk_entry;
    end
  end

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      estimate_bank[b] = phase_issue && estimate_valid && !readback_ready && (estimate_entry[9:8] == 2'(b));
      other_bank[b]    = (issue_readback && (readback_entry[9:8] == 2'(b)))
                         || (issue_walk && (walk_entry[9:8] == 2'(b)));
      issue_bank[b]    = other_bank[b] || (estimate_bank[b] && !estimate_hit);
    end
  end

  // An index is reused only SLOTS issues later, after its write-back, so the
  // free record can be loaded at every issue phase without waiting for the
  // hold-off compare.
  assign record_estimate_load = phase_issue && estimate_valid;
  assign record_tag_load      = phase_issue && (estimate_valid || walking);
  assign record_tag           = walking ? closed_slot : estimate_tag;

  // The index steps with every shift of the slot table, issue or not, so it
  // is reused only after the whole table has passed.
  assign table_shift = issue_candidate || (phase_issue && any_in_flight);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_index <= SLOTS'(1);
    end else if (table_shift) begin
      issue_index <= {issue_index[SLOTS-2:0], issue_index[SLOTS-1]};
    end
  end

  // --------------------------------------------------------------------------
  // Sweep, drain and walk states
  // --------------------------------------------------------------------------

  logic       idle;
  logic       control_wait;
  logic       control_wait_next;
  logic       closing;
  logic       drain_done;
  logic       walk_done;
  logic       enable_latest;
  logic [3:0] k_latest;
  logic       sweeping_next;
  logic       draining_next;
  logic       walking_next;
  logic       enable_active_next;
  logic [3:0] k_active_next;

  assign idle       = !sweeping && !draining && !walking;
  assign closing    = strobe_captured && idle && !control_wait;
  assign drain_done = draining && !ingress_holding && !any_in_flight;
  assign walk_done  = issue_walk && (walk_entry == 10'd1023);

  assign enable_latest = control_received ? control_enable : enable_shadow;
  assign k_latest      = control_received ? control_k : k_shadow;

  always_comb begin
    sweeping_next      = sweeping && (sweep_row != 8'd255);
    draining_next      = closing || (draining && !drain_done);
    walking_next       = (walking && !walk_done) || (drain_done && enable_latest);
    enable_active_next = enable_active;
    k_active_next      = k_active;
    if (drain_done || ((sweeping || control_wait) && control_received)) begin
      enable_active_next = enable_latest;
      k_active_next      = k_latest;
    end
  end

  // After core_rst_n the core waits for the control word that the fabric
  // side sends again, and takes it at once, so that it never runs with an
  // ENABLE or K that CTRL does not hold. The fabric reset ends the wait,
  // since CTRL then holds the values that core_rst_n gave.
  assign control_wait_next = control_wait && !control_received && !fabric_reset;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      control_wait <= 1'b1;
    end else begin
      control_wait <= control_wait_next;
    end
  end

  // The port stays closed for the cycle after the last walk issue, which
  // keeps the issue decision off the ready register.
  assign ingress_open_next = !sweeping_next && !draining_next && !walking && !(drain_done && enable_latest)
                             && !control_wait_next && enable_active_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweeping      <= 1'b1;
      sweep_row     <= 8'd0;
      draining      <= 1'b0;
      walking       <= 1'b0;
      enable_active <= 1'b1;
      k_active      <= 4'd0;
    end else begin
      sweeping      <= sweeping_next;
      draining      <= draining_next;
      walking       <= walking_next;
      enable_active <= enable_active_next;
      k_active      <= k_active_next;
      if (sweeping) begin
        sweep_row <= sweep_row + 1'b1;
      end
    end
  end

  // walk counter
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walk_entry <= 10'd0;
    end else if (issue_walk) begin
      walk_entry <= walk_entry + 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // Control word
  // --------------------------------------------------------------------------

  logic       load_pending;
  logic [9:0] load_value;

  // The fabric reset drops a word that has been received but has not taken
  // effect, its counter load included, so the core keeps its active ENABLE
  // and K until the word sent again takes effect.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable_shadow <= 1'b1;
      k_shadow      <= 4'd0;
    end else if (fabric_reset) begin
      enable_shadow <= enable_active_next;
      k_shadow      <= k_active_next;
    end else if (control_received) begin
      enable_shadow <= control_enable;
      k_shadow      <= control_k;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || fabric_reset) begin
      load_pending <= 1'b0;
    end else begin
      if (strobe_captured) begin
        load_pending <= 1'b0;
      end
      if (control_received && control_load_request) begin
        load_pending <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (control_received && control_load_request) begin
      load_value <= control_load_value;
    end
  end

  // --------------------------------------------------------------------------
  // Slot counter
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_counter <= 10'd0;
    end else if (strobe_captured) begin
      if (load_pending) begin
        slot_counter <= load_value;
      end else begin
        slot_counter <= slot_counter + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (closing) begin
      closed_slot <= slot_counter;
    end
  end

  // --------------------------------------------------------------------------
  // Status and counts
  // --------------------------------------------------------------------------

  assign status_busy = !idle;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status_overrun <= 1'b0;
    end else begin
      if (control_received && control_overrun_clear) begin
        status_overrun <= 1'b0;
      end
      if (strobe_captured && (!idle || control_wait)) begin
        status_overrun <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status_dropped <= 16'd0;
    end else if (ingress_drop && (status_dropped != 16'hFFFF)) begin
      status_dropped <= status_dropped + 1'b1;
    end
  end

  logic walk_finished;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walk_finished <= 1'b0;
      status_walks  <= 16'd0;
    end else begin
      walk_finished <= walk_done;
      if (walk_finished) begin
        status_walks <= status_walks + 1'b1;
      end
    end
  end

endmodule
