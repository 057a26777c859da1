// ----------------------------------------------------------------------------
// state_compare.svh  Named core state of two copies, edge by edge
// ----------------------------------------------------------------------------

// DESIGN_ROOT and REFERENCE_ROOT name the two instances. Every signal
// declared in the top level of srstrack is compared, clocks and the root
// gate enable aside. A register behind the closed gate that would have
// changed shows here first, often long before it reaches a port.
`define STATE_TAP(name) \
  if (`DESIGN_ROOT.name !== `REFERENCE_ROOT.name) \
    state_differ(clock_name, edge_number, `"name`", 512'(`DESIGN_ROOT.name), 512'(`REFERENCE_ROOT.name));

int state_core_edges;
int state_fabric_edges;
int state_mismatches;

function automatic void state_differ(string clock_name, int edge_number, string name, logic [511:0] design_value,
                                     logic [511:0] reference_value);
  state_mismatches++;
  if (state_mismatches <= 20) begin
    $display("LOCKSTEP ERROR: %0.3f ns, %s edge %0d, state %s: design %0h reference %0h", $realtime, clock_name,
             edge_number, name, design_value, reference_value);
  end
endfunction

function automatic void compare_state(bit fabric);
  string clock_name;
  int    edge_number;

  if (fabric) begin
    state_fabric_edges++;
    clock_name  = "ahb_hclk";
    edge_number = state_fabric_edges;
  end else begin
    state_core_edges++;
    clock_name  = "core_clk";
    edge_number = state_core_edges;
  end
  `STATE_TAP(ingress_open_next) `STATE_TAP(slot_counter) `STATE_TAP(issue_sound)
  `STATE_TAP(estimate_valid) `STATE_TAP(estimate_samples) `STATE_TAP(estimate_entry)
  `STATE_TAP(estimate_tag) `STATE_TAP(ingress_holding) `STATE_TAP(ingress_occupied)
  `STATE_TAP(ingress_drop) `STATE_TAP(control_received) `STATE_TAP(control_enable)
  `STATE_TAP(control_k) `STATE_TAP(control_load_request) `STATE_TAP(control_load_value)
  `STATE_TAP(control_overrun_clear) `STATE_TAP(estimate_hit) `STATE_TAP(readback_pending)
  `STATE_TAP(readback_entry) `STATE_TAP(readback_hit) `STATE_TAP(any_in_flight)
  `STATE_TAP(egress_credit) `STATE_TAP(phase_writeback) `STATE_TAP(strobe_captured)
  `STATE_TAP(readback_ready) `STATE_TAP(issue_valid) `STATE_TAP(issue_candidate)
  `STATE_TAP(table_shift) `STATE_TAP(issue_bank) `STATE_TAP(issue_walk)
  `STATE_TAP(issue_readback) `STATE_TAP(issue_entry) `STATE_TAP(issue_index)
  `STATE_TAP(record_estimate_load) `STATE_TAP(record_tag_load) `STATE_TAP(record_tag)
  `STATE_TAP(sweeping) `STATE_TAP(sweep_row) `STATE_TAP(k_active) `STATE_TAP(status_busy)
  `STATE_TAP(status_overrun) `STATE_TAP(status_dropped) `STATE_TAP(status_walks)
  `STATE_TAP(read_bank) `STATE_TAP(read_row) `STATE_TAP(first_sound) `STATE_TAP(first_walk)
  `STATE_TAP(first_bank) `STATE_TAP(first_index) `STATE_TAP(writeback_valid)
  `STATE_TAP(writeback_sound) `STATE_TAP(writeback_walk) `STATE_TAP(writeback_entry)
  `STATE_TAP(writeback_index) `STATE_TAP(park_load) `STATE_TAP(park_index) `STATE_TAP(park_walk)
  `STATE_TAP(park_fields) `STATE_TAP(park_coefficient) `STATE_TAP(park_sounded)
  `STATE_TAP(lane_index) `STATE_TAP(lane_samples) `STATE_TAP(writeback_samples)
  `STATE_TAP(writeback_coefficient) `STATE_TAP(writeback_tag) `STATE_TAP(writeback_sounded)
  `STATE_TAP(write_state_next) `STATE_TAP(write_accumulator_next) `STATE_TAP(write_row_next)
  `STATE_TAP(write_word_next) `STATE_TAP(capture[0]) `STATE_TAP(capture[1])
  `STATE_TAP(capture[2]) `STATE_TAP(capture[3]) `STATE_TAP(bank_writing) `STATE_TAP(lane_valid)
  `STATE_TAP(lane_advance) `STATE_TAP(lane_old) `STATE_TAP(lane_new) `STATE_TAP(lane_coefficient)
  `STATE_TAP(accumulator_valid) `STATE_TAP(coefficient_valid) `STATE_TAP(accumulator_sound)
  `STATE_TAP(accumulator_k) `STATE_TAP(accumulator_ri) `STATE_TAP(accumulator_rq)
  `STATE_TAP(accumulator_p) `STATE_TAP(readback_capture) `STATE_TAP(readback_word)
  `STATE_TAP(product_valid) `STATE_TAP(product_corr_i) `STATE_TAP(product_corr_q)
  `STATE_TAP(product_power) `STATE_TAP(lane_out_valid) `STATE_TAP(lane_out_samples)
  `STATE_TAP(updated_valid) `STATE_TAP(updated_ri) `STATE_TAP(updated_rq) `STATE_TAP(updated_p)
  `STATE_TAP(new_coefficient_valid) `STATE_TAP(new_coefficient) `STATE_TAP(egress_push)
  `STATE_TAP(egress_word) `STATE_TAP(egress_last) `STATE_TAP(egress_holding)
  `STATE_TAP(fabric_control_send) `STATE_TAP(fabric_control_enable) `STATE_TAP(fabric_control_k)
  `STATE_TAP(fabric_control_load_request) `STATE_TAP(fabric_control_load_value)
  `STATE_TAP(fabric_control_overrun_clear) `STATE_TAP(fabric_readback_start)
  `STATE_TAP(fabric_readback_entry) `STATE_TAP(fabric_core_reset)
  `STATE_TAP(fabric_readback_busy) `STATE_TAP(fabric_readback_arrived)
  `STATE_TAP(fabric_status_busy) `STATE_TAP(fabric_status_clearing)
  `STATE_TAP(fabric_status_overrun) `STATE_TAP(fabric_status_slot)
  `STATE_TAP(fabric_status_dropped) `STATE_TAP(fabric_status_walks) `STATE_TAP(core_wake)
  `STATE_TAP(core_readback_open)
endfunction

function automatic void print_state();
  $display("LOCKSTEP state: 124 signals, %0d core edges, %0d fabric edges, %0d mismatches", state_core_edges,
           state_fabric_edges, state_mismatches);
endfunction
