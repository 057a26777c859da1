// ----------------------------------------------------------------------------
// cdc.sv  Handshake crossings between fabric and core clocks
// ----------------------------------------------------------------------------

module cdc (
  input  logic         core_always_on_clk,
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         ahb_hclk,
  input  logic         ahb_hresetn,
  input  logic         scan_en,

  // fabric side
  input  logic         control_send,
  input  logic         control_enable,
  input  logic   [3:0] control_k,
  input  logic         control_load_request,
  input  logic   [9:0] control_load_value,
  input  logic         control_overrun_clear,
  input  logic         readback_start,
  input  logic   [9:0] readback_start_entry,
  output logic         core_reset,
  output logic         readback_busy,
  output logic         readback_arrived,
  output logic         status_busy,
  output logic         status_clearing,
  output logic         status_overrun,
  output logic   [9:0] status_slot,
  output logic  [15:0] status_dropped,
  output logic  [15:0] status_walks,

  // core side
  output logic         core_control_received,
  output logic         core_control_enable,
  output logic   [3:0] core_control_k,
  output logic         core_control_load_request,
  output logic   [9:0] core_control_load_value,
  output logic         core_control_overrun_clear,
  output logic         core_readback_pending,
  output logic   [9:0] core_readback_entry,
  input  logic         core_readback_issued,
  input  logic         core_readback_capture,
  input  logic         core_status_busy,
  input  logic         core_status_clearing,
  input  logic         core_status_overrun,
  input  logic   [9:0] core_status_slot,
  input  logic  [15:0] core_status_dropped,
  input  logic  [15:0] core_status_walks,
  output logic         core_fabric_reset,
  output logic         core_wake,
  output logic         core_readback_open
);

  // ==========================================================================
  // Resets across
  // ==========================================================================

  // Every crossing is a toggle request with its data held in a launch
  // register until the other side answers. Both halves of every crossing are
  // cleared together by either reset, and the core half leaves reset only
  // after the fabric half, so that neither half takes the other's clearing
  // for a transfer and no request from before a reset is taken after it.
  //
  // The fabric reset reaches the core half through a synchronizer on the
  // always-running core clock. A core reset is held on the core side as a
  // reset request until the fabric half has answered it, because ahb_hclk
  // may be stopped or slow while core_rst_n is low. The fabric half is
  // cleared while it sees the request, and its answer is the synchronized
  // request itself, which the core half also waits out. Each signal that
  // clears a half changes at least one source cycle before the toggle
  // registers that it clears, and both pass through synchronizers of the
  // same depth, so the clearing of a toggle is never taken for a transfer.

  logic core_reset_held;
  logic core_reset_request;
  logic core_reset_seen;
  logic fabric_answer_seen;
  logic fabric_seen_n;
  logic fabric_half_n;
  logic core_half_n;

  // Set by core_rst_n and cleared once the fabric half has answered, which
  // happens while core_rst_n is low unless ahb_hclk is stopped or slow.
  always_ff @(posedge core_always_on_clk) begin
    if (!core_rst_n) begin
      core_reset_held <= 1'b1;
    end else if (fabric_answer_seen) begin
      core_reset_held <= 1'b0;
    end
  end

  // The reset input itself is in the request, so the fabric half sees the
  // reset no later than the clearing of the core half's toggles.
  assign core_reset_request = !core_rst_n || core_reset_held;

  synchronizer core_reset_sync (
    .clk      (ahb_hclk),
    .rst_n    (1'b1),
    .data_in  (core_reset_request),
    .data_out (core_reset_seen)
  );

  synchronizer fabric_answer_sync (
    .clk      (core_always_on_clk),
    .rst_n    (1'b1),
    .data_in  (core_reset_seen),
    .data_out (fabric_answer_seen)
  );

  synchronizer fabric_reset_sync (
    .clk      (core_always_on_clk),
    .rst_n    (1'b1),
    .data_in  (ahb_hresetn),
    .data_out (fabric_seen_n)
  );

  assign fabric_half_n     = ahb_hresetn && !core_reset_seen;
  assign core_half_n       = core_rst_n && fabric_seen_n && !core_reset_held && !fabric_answer_seen;
  assign core_reset        = core_reset_seen;
  assign core_fabric_reset = !fabric_seen_n;

  // ==========================================================================
  // Control word, fabric to core
  // ==========================================================================

  // --------------------------------------------------------------------------
  // Fabric launch
  // --------------------------------------------------------------------------

  logic        control_request;
  logic        control_acknowledge;
  logic        control_acknowledge_seen;
  logic        control_open;
  logic        control_pending;
  logic        pending_load;
  logic  [9:0] pending_load_value;
  logic        pending_clear;
  logic        control_launch;
  logic        control_launch_clk;
  logic [16:0] control_word;

  synchronizer control_acknowledge_sync (
    .clk      (ahb_hclk),
    .rst_n    (fabric_half_n),
    .data_in  (control_acknowledge),
    .data_out (control_acknowledge_seen)
  );

  assign control_open   = (control_request != control_acknowledge_seen);
  assign control_launch = control_pending && !control_open;

  // A pending word is set by reset so that the whole word is sent again
  // when either reset ends.
  always_ff @(posedge ahb_hclk) begin
    if (!fabric_half_n) begin
      control_request    <= 1'b0;
      control_pending    <= 1'b1;
      pending_load       <= 1'b0;
      pending_load_value <= 10'd0;
      pending_clear      <= 1'b0;
    end else begin
      if (control_launch) begin
        control_request <= !control_request;
      end
      control_pending <= (control_pending && !control_launch) || control_send;
      pending_load    <= (pending_load && !control_launch) || (control_send && control_load_request);
      pending_clear   <= (pending_clear && !control_launch) || (control_send && control_overrun_clear);
      if (control_send && control_load_request) begin
        pending_load_value <= control_load_value;
      end
    end
  end

  clock_gate control_launch_gate (
    .clk         (ahb_hclk),
    .enable      (control_launch),
    .test_enable (scan_en),
    .gated_clk   (control_launch_clk)
  );

  always_ff @(posedge control_launch_clk) begin
    control_word <= {pending_clear, pending_load_value, pending_load, control_k, control_enable};
  end

  // --------------------------------------------------------------------------
  // Core receive
  // --------------------------------------------------------------------------

  logic control_request_seen;
  logic control_arrived;
  logic control_receive_clk;

  synchronizer control_request_sync (
    .clk      (core_always_on_clk),
    .rst_n    (core_half_n),
    .data_in  (control_request),
    .data_out (control_request_seen)
  );

  assign control_arrived = core_half_n && (control_request_seen != control_acknowledge);

  // The synchronizers and the acknowledge are always clocked, and a request
  // that they hold opens the root gate for the edge that takes it.
  always_ff @(posedge core_always_on_clk) begin
    if (!core_half_n) begin
      control_acknowledge <= 1'b0;
    end else begin
      control_acknowledge <= control_request_seen;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_half_n) begin
      core_control_received <= 1'b0;
    end else begin
      core_control_received <= control_arrived;
    end
  end

  clock_gate control_receive_gate (
    .clk         (core_clk),
    .enable      (control_arrived),
    .test_enable (scan_en),
    .gated_clk   (control_receive_clk)
  );

  always_ff @(posedge control_receive_clk) begin
    {core_control_overrun_clear, core_control_load_value, core_control_load_request,
     core_control_k, core_control_enable} <= control_word;
  end

  // ==========================================================================
  // Read-back, request to core and data to fabric
  // ==========================================================================

  // --------------------------------------------------------------------------
  // Fabric request
  // --------------------------------------------------------------------------

  logic       readback_request;
  logic       readback_response;
  logic       readback_response_seen;
  logic       readback_response_last;
  logic       readback_entry_clk;
  logic [9:0] readback_entry;

  synchronizer readback_response_sync (
    .clk      (ahb_hclk),
    .rst_n    (fabric_half_n),
    .data_in  (readback_response),
    .data_out (readback_response_seen)
  );

  assign readback_arrived = fabric_half_n && readback_busy
                            && (readback_response_seen != readback_response_last);

  always_ff @(posedge ahb_hclk) begin
    if (!fabric_half_n) begin
      readback_request       <= 1'b0;
      readback_response_last <= 1'b0;
      readback_busy          <= 1'b0;
    end else begin
      readback_response_last <= readback_response_seen;
      if (readback_start) begin
        readback_request <= !readback_request;
        readback_busy    <= 1'b1;
      end else if (readback_arrived) begin
        readback_busy <= 1'b0;
      end
    end
  end

  clock_gate readback_entry_gate (
    .clk         (ahb_hclk),
    .enable      (readback_start),
    .test_enable (scan_en),
    .gated_clk   (readback_entry_clk)
  );

  always_ff @(posedge readback_entry_clk) begin
    readback_entry <= readback_start_entry;
  end

  // --------------------------------------------------------------------------
  // Core answer
  // --------------------------------------------------------------------------

  logic readback_request_seen;
  logic readback_request_last;
  logic readback_new;
  logic readback_outstanding;
  logic core_readback_clk;

  synchronizer readback_request_sync (
    .clk      (core_always_on_clk),
    .rst_n    (core_half_n),
    .data_in  (readback_request),
    .data_out (readback_request_seen)
  );

  assign readback_new = core_half_n && (readback_request_seen != readback_request_last);

  // The answer toggles only for a request still open on this side, so an
  // operation that was in flight across a reset sends nothing.
  always_ff @(posedge core_always_on_clk) begin
    if (!core_half_n) begin
      readback_request_last <= 1'b0;
    end else begin
      readback_request_last <= readback_request_seen;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_half_n) begin
      core_readback_pending <= 1'b0;
      readback_outstanding  <= 1'b0;
      readback_response     <= 1'b0;
    end else begin
      if (readback_new) begin
        core_readback_pending <= 1'b1;
        readback_outstanding  <= 1'b1;
      end else begin
        if (core_readback_issued) begin
          core_readback_pending <= 1'b0;
        end
        if (core_readback_capture && readback_outstanding) begin
          readback_outstanding <= 1'b0;
          readback_response    <= !readback_response;
        end
      end
    end
  end

  assign core_readback_open = core_readback_pending || readback_outstanding;

  clock_gate core_readback_gate (
    .clk         (core_clk),
    .enable      (readback_new),
    .test_enable (scan_en),
    .gated_clk   (core_readback_clk)
  );

  always_ff @(posedge core_readback_clk) begin
    core_readback_entry <= readback_entry;
  end

  // ==========================================================================
  // Root gate wake
  // ==========================================================================

  // Only second synchronizer stages and core-side state form the wake term,
  // since a first stage may still be resolving when the gate's latch closes.
  // The fabric's answer wakes only as it arrives, which opens the gate long
  // enough to clear the gated registers of the core half. A held answer or
  // reset request does not keep the gate open, because ahb_hclk may stop
  // before the fabric sees the reset end.
  logic fabric_answer_last;

  always_ff @(posedge core_always_on_clk) begin
    fabric_answer_last <= fabric_answer_seen;
  end

  assign core_wake = !core_rst_n || !fabric_seen_n || (fabric_answer_seen && !fabric_answer_last)
                     || (control_request_seen != control_acknowledge)
                     || (readback_request_seen != readback_request_last);

  // ==========================================================================
  // Status, core to fabric
  // ==========================================================================

  // --------------------------------------------------------------------------
  // Core launch
  // --------------------------------------------------------------------------

  localparam int STATUS_BITS = 45;

  logic [STATUS_BITS-1:0] status_now;
  logic [STATUS_BITS-1:0] status_sent;
  logic                   status_request;
  logic                   status_acknowledge;
  logic                   status_acknowledge_seen;
  logic                   status_send;
  logic                   status_sent_clk;

  assign status_now = {core_status_walks, core_status_dropped, core_status_slot,
                       core_status_overrun, core_status_clearing, core_status_busy};

  synchronizer status_acknowledge_sync (
    .clk      (core_always_on_clk),
    .rst_n    (core_half_n),
    .data_in  (status_acknowledge),
    .data_out (status_acknowledge_seen)
  );

  // Status is sent only when it changes, so an idle core does not toggle.
  // The change is registered a cycle late, which the open request covers.
  // Reset marks it changed, so the first word after either reset is sent
  // whatever the launch register holds.
  // The launch side is always clocked, so a word that changed before the
  // root gate closed is still sent, and the handshake never holds it open.
  logic status_changed;

  always_ff @(posedge core_always_on_clk) begin
    if (!core_half_n) begin
      status_changed <= 1'b1;
    end else begin
      status_changed <= (status_now != status_sent);
    end
  end

  assign status_send = (status_request == status_acknowledge_seen) && status_changed;

  always_ff @(posedge core_always_on_clk) begin
    if (!core_half_n) begin
      status_request <= 1'b0;
    end else if (status_send) begin
      status_request <= !status_request;
    end
  end

  clock_gate status_sent_gate (
    .clk         (core_always_on_clk),
    .enable      (status_send),
    .test_enable (scan_en),
    .gated_clk   (status_sent_clk)
  );

  always_ff @(posedge status_sent_clk) begin
    status_sent <= status_now;
  end

  // --------------------------------------------------------------------------
  // Fabric copy
  // --------------------------------------------------------------------------

  logic                   status_request_seen;
  logic                   status_arrived;
  logic                   status_copy_clk;
  logic [STATUS_BITS-1:0] status_copy;

  synchronizer status_request_sync (
    .clk      (ahb_hclk),
    .rst_n    (fabric_half_n),
    .data_in  (status_request),
    .data_out (status_request_seen)
  );

  assign status_arrived = fabric_half_n && (status_request_seen != status_acknowledge);

  always_ff @(posedge ahb_hclk) begin
    if (!fabric_half_n) begin
      status_acknowledge <= 1'b0;
    end else begin
      status_acknowledge <= status_request_seen;
    end
  end

  clock_gate status_copy_gate (
    .clk         (ahb_hclk),
    .enable      (status_arrived || !fabric_half_n),
    .test_enable (scan_en),
    .gated_clk   (status_copy_clk)
  );

  always_ff @(posedge status_copy_clk) begin
    if (!fabric_half_n) begin
      status_copy <= '0;
    end else begin
      status_copy <= status_sent;
    end
  end

  assign {status_walks, status_dropped, status_slot,
          status_overrun, status_clearing, status_busy} = status_copy;

endmodule
