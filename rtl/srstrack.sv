// ----------------------------------------------------------------------------
// srstrack.sv  SRS channel-tracking interpolator top level
// ----------------------------------------------------------------------------

module srstrack #(
  parameter int LANES = 4
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         ingress_tvalid,
  output logic         ingress_tready,
  input  logic [255:0] ingress_tdata,
  output logic         egress_tvalid,
  input  logic         egress_tready,
  output logic [255:0] egress_tdata,
  output logic         egress_tlast,
  input  logic         slot_strobe,
  input  logic         ahb_hclk,
  input  logic         ahb_hresetn,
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
  input  logic         scan_en,
  input  logic  [15:0] scan_in,
  output logic  [15:0] scan_out
);

  // --------------------------------------------------------------------------
  // Sizes
  // --------------------------------------------------------------------------

  // Operations issue every N = 8 / LANES cycles and write back in cycle 14,
  // an even cycle at both lane counts. An operation holds one slot from issue
  // until the slot in which it writes back, which begins in cycle 13.
  localparam int OPERATION_CYCLES = 8 / LANES;
  localparam int WRITEBACK_CYCLE  = 14;
  localparam int SLOTS            = (WRITEBACK_CYCLE - 2) / OPERATION_CYCLES + 1;

  // Scan chains are stitched in the layout
  assign scan_out = 16'd0;

  // --------------------------------------------------------------------------
  // Core clock branches
  // --------------------------------------------------------------------------

  // The root gate stops the core tree while the block is quiet. The
  // always-on branch starts with a buffer of the gate's delay, so that both
  // branches can be balanced. A gate held open there would pass only the
  // falling edge in a stock timer, which drops a gate's rising arc once it
  // knows the enable to be high.
  logic core_clock_enable;
  logic core_gated_clk;
  logic core_always_on_clk;

  clock_gate core_clock_gate (
    .clk         (core_clk),
    .enable      (core_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (core_gated_clk)
  );

  clock_buffer always_on_head (
    .clk          (core_clk),
    .buffered_clk (core_always_on_clk)
  );

  // --------------------------------------------------------------------------
  // Ingress
  // --------------------------------------------------------------------------

  logic         ingress_open_next;
  logic   [9:0] slot_counter;
  logic         issue_sound;
  logic         estimate_valid;
  logic [191:0] estimate_samples;
  logic   [9:0] estimate_entry;
  logic   [9:0] estimate_tag;
  logic         ingress_holding;
  logic         ingress_occupied;
  logic         ingress_drop;

  ingress ingress (
    .always_on_clk    (core_always_on_clk),
    .clk              (core_gated_clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .ingress_tvalid   (ingress_tvalid),
    .ingress_tready   (ingress_tready),
    .ingress_tdata    (ingress_tdata),
    .slot_counter     (slot_counter),
    .open_next        (ingress_open_next),
    .issue_sound      (issue_sound),
    .estimate_valid   (estimate_valid),
    .estimate_samples (estimate_samples),
    .estimate_entry   (estimate_entry),
    .estimate_tag     (estimate_tag),
    .holding          (ingress_holding),
    .occupied         (ingress_occupied),
    .drop             (ingress_drop)
  );

  // --------------------------------------------------------------------------
  // Sequencer
  // --------------------------------------------------------------------------

  logic                  control_received;
  logic                  control_enable;
  logic            [3:0] control_k;
  logic                  control_load_request;
  logic            [9:0] control_load_value;
  logic                  control_overrun_clear;
  logic                  fabric_reset_seen;
  logic                  estimate_hit;
  logic                  readback_pending;
  logic            [9:0] readback_entry;
  logic                  readback_hit;
  logic                  any_in_flight;
  logic                  egress_credit;
  logic                  phase_writeback;
  logic                  strobe_captured;
  logic                  readback_ready;
  logic                  issue_valid;
  logic                  issue_candidate;
  logic                  table_shift;
  logic            [3:0] issue_bank;
  logic                  issue_walk;
  logic                  issue_readback;
  logic            [9:0] issue_entry;
  logic      [SLOTS-1:0] issue_index;
  logic                  record_estimate_load;
  logic                  record_tag_load;
  logic            [9:0] record_tag;
  logic                  sweeping;
  logic            [7:0] sweep_row;
  logic            [3:0] k_active;
  logic                  status_busy;
  logic                  status_overrun;
  logic           [15:0] status_dropped;
  logic           [15:0] status_walks;

  sequencer #(
    .OPERATION_CYCLES (OPERATION_CYCLES),
    .SLOTS            (SLOTS)
  ) sequencer (
    .always_on_clk         (core_always_on_clk),
    .clk                   (core_gated_clk),
    .rst_n                 (core_rst_n),
    .slot_strobe           (slot_strobe),
    .control_received      (control_received),
    .control_enable        (control_enable),
    .control_k             (control_k),
    .control_load_request  (control_load_request),
    .control_load_value    (control_load_value),
    .control_overrun_clear (control_overrun_clear),
    .fabric_reset          (fabric_reset_seen),
    .estimate_valid        (estimate_valid),
    .estimate_entry        (estimate_entry),
    .estimate_tag          (estimate_tag),
    .estimate_hit          (estimate_hit),
    .ingress_holding       (ingress_holding),
    .ingress_drop          (ingress_drop),
    .readback_pending      (readback_pending),
    .readback_entry        (readback_entry),
    .readback_hit          (readback_hit),
    .any_in_flight         (any_in_flight),
    .egress_credit         (egress_credit),
    .phase_writeback       (phase_writeback),
    .strobe_captured       (strobe_captured),
    .readback_ready        (readback_ready),
    .issue_valid           (issue_valid),
    .issue_candidate       (issue_candidate),
    .table_shift           (table_shift),
    .issue_bank            (issue_bank),
    .issue_sound           (issue_sound),
    .issue_walk            (issue_walk),
    .issue_readback        (issue_readback),
    .issue_entry           (issue_entry),
    .issue_index           (issue_index),
    .record_estimate_load  (record_estimate_load),
    .record_tag_load       (record_tag_load),
    .record_tag            (record_tag),
    .ingress_open_next     (ingress_open_next),
    .slot_counter          (slot_counter),
    .sweeping              (sweeping),
    .sweep_row             (sweep_row),
    .k_active              (k_active),
    .status_busy           (status_busy),
    .status_overrun        (status_overrun),
    .status_dropped        (status_dropped),
    .status_walks          (status_walks)
  );

  // --------------------------------------------------------------------------
  // Scoreboard
  // --------------------------------------------------------------------------

  logic            [3:0] read_bank;
  logic            [7:0] read_row;
  logic                  first_sound;
  logic                  first_walk;
  logic            [1:0] first_bank;
  logic      [SLOTS-1:0] first_index;
  logic                  writeback_valid;
  logic                  writeback_sound;
  logic                  writeback_walk;
  logic            [9:0] writeback_entry;
  logic      [SLOTS-1:0] writeback_index;

  scoreboard #(
    .SLOTS (SLOTS)
  ) scoreboard (
    .clk             (core_gated_clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .phase_writeback (phase_writeback),
    .issue_candidate (issue_candidate),
    .table_shift     (table_shift),
    .issue_bank      (issue_bank),
    .issue_valid     (issue_valid),
    .issue_sound     (issue_sound),
    .issue_walk      (issue_walk),
    .issue_entry     (issue_entry),
    .issue_index     (issue_index),
    .estimate_entry  (estimate_entry),
    .readback_entry  (readback_entry),
    .estimate_hit    (estimate_hit),
    .readback_hit    (readback_hit),
    .any_in_flight   (any_in_flight),
    .read_bank       (read_bank),
    .read_row        (read_row),
    .first_sound     (first_sound),
    .first_walk      (first_walk),
    .first_bank      (first_bank),
    .first_index     (first_index),
    .writeback_valid (writeback_valid),
    .writeback_sound (writeback_sound),
    .writeback_walk  (writeback_walk),
    .writeback_entry (writeback_entry),
    .writeback_index (writeback_index)
  );

  // --------------------------------------------------------------------------
  // Operation records
  // --------------------------------------------------------------------------

  logic                  park_load;
  logic      [SLOTS-1:0] park_index;
  logic                  park_walk;
  logic           [94:0] park_fields;
  logic           [31:0] park_coefficient;
  logic                  park_sounded;
  logic      [SLOTS-1:0] lane_index;
  logic          [191:0] lane_samples;
  logic          [191:0] writeback_samples;
  logic           [31:0] writeback_coefficient;
  logic            [9:0] writeback_tag;
  logic                  writeback_sounded;

  estimate_buffer #(
    .SLOTS (SLOTS)
  ) estimate_buffer (
    .clk                   (core_gated_clk),
    .scan_en               (scan_en),
    .issue_index           (issue_index),
    .estimate_load         (record_estimate_load),
    .estimate_samples      (estimate_samples),
    .tag_load              (record_tag_load),
    .tag                   (record_tag),
    .park_load             (park_load),
    .park_index            (park_index),
    .park_walk             (park_walk),
    .park_fields           (park_fields),
    .park_coefficient      (park_coefficient),
    .park_sounded          (park_sounded),
    .lane_index            (lane_index),
    .lane_samples          (lane_samples),
    .writeback_index       (writeback_index),
    .writeback_samples     (writeback_samples),
    .writeback_coefficient (writeback_coefficient),
    .writeback_tag         (writeback_tag),
    .writeback_sounded     (writeback_sounded)
  );

  // --------------------------------------------------------------------------
  // Banks
  // --------------------------------------------------------------------------

  logic   [3:0] write_state_next;
  logic   [3:0] write_accumulator_next;
  logic   [7:0] write_row_next;
  logic [319:0] write_word_next;
  logic [319:0] capture [4];
  logic   [3:0] bank_writing;

  for (genvar b = 0; b < 4; b++) begin : gen_bank
    bank bank (
      .clk                    (core_gated_clk),
      .rst_n                  (core_rst_n),
      .scan_en                (scan_en),
      .read_enable            (read_bank[b]),
      .read_row               (read_row),
      .write_state_next       (write_state_next[b]),
      .write_accumulator_next (write_accumulator_next[b]),
      .write_row_next         (write_row_next),
      .write_word_next        (write_word_next),
      .capture                (capture[b]),
      .writing                (bank_writing[b])
    );
  end

  // --------------------------------------------------------------------------
  // Crossbar
  // --------------------------------------------------------------------------

  logic          [LANES-1:0] lane_valid;
  logic          [LANES-1:0] lane_advance;
  logic       [LANES*24-1:0] lane_old;
  logic       [LANES*24-1:0] lane_new;
  logic       [LANES*32-1:0] lane_coefficient;
  logic                      accumulator_valid;
  logic                      coefficient_valid;
  logic                      accumulator_sound;
  logic                [3:0] accumulator_k;
  logic signed        [27:0] accumulator_ri;
  logic signed        [27:0] accumulator_rq;
  logic signed        [27:0] accumulator_p;
  logic                      readback_capture;
  logic              [319:0] readback_word;
  logic          [LANES-1:0] product_valid;
  logic signed [LANES*25-1:0] product_corr_i;
  logic signed [LANES*25-1:0] product_corr_q;
  logic       [LANES*24-1:0] product_power;
  logic          [LANES-1:0] lane_out_valid;
  logic       [LANES*24-1:0] lane_out_samples;
  logic                      updated_valid;
  logic signed        [27:0] updated_ri;
  logic signed        [27:0] updated_rq;
  logic signed        [27:0] updated_p;
  logic                      new_coefficient_valid;
  logic               [31:0] new_coefficient;
  logic                      egress_push;
  logic              [243:0] egress_word;
  logic                      egress_last;

  crossbar #(
    .LANES (LANES),
    .SLOTS (SLOTS)
  ) crossbar (
    .clk                    (core_gated_clk),
    .rst_n                  (core_rst_n),
    .scan_en                (scan_en),
    .read_bank              (read_bank),
    .first_sound            (first_sound),
    .first_walk             (first_walk),
    .first_bank             (first_bank),
    .first_index            (first_index),
    .capture                (capture),
    .k_active               (k_active),
    .lane_index             (lane_index),
    .lane_samples           (lane_samples),
    .lane_valid             (lane_valid),
    .lane_advance           (lane_advance),
    .lane_old               (lane_old),
    .lane_new               (lane_new),
    .lane_coefficient       (lane_coefficient),
    .accumulator_valid      (accumulator_valid),
    .coefficient_valid      (coefficient_valid),
    .accumulator_sound      (accumulator_sound),
    .accumulator_k          (accumulator_k),
    .accumulator_ri         (accumulator_ri),
    .accumulator_rq         (accumulator_rq),
    .accumulator_p          (accumulator_p),
    .park_load              (park_load),
    .park_index             (park_index),
    .park_walk              (park_walk),
    .park_fields            (park_fields),
    .park_coefficient       (park_coefficient),
    .park_sounded           (park_sounded),
    .readback_capture       (readback_capture),
    .readback_word          (readback_word),
    .lane_out_valid         (lane_out_valid[0]),
    .lane_out_samples       (lane_out_samples),
    .updated_valid          (updated_valid),
    .updated_ri             (updated_ri),
    .updated_rq             (updated_rq),
    .updated_p              (updated_p),
    .new_coefficient_valid  (new_coefficient_valid),
    .new_coefficient        (new_coefficient),
    .writeback_valid        (writeback_valid),
    .writeback_sound        (writeback_sound),
    .writeback_walk         (writeback_walk),
    .writeback_entry        (writeback_entry),
    .writeback_samples      (writeback_samples),
    .writeback_coefficient  (writeback_coefficient),
    .writeback_tag          (writeback_tag),
    .writeback_sounded      (writeback_sounded),
    .sweeping               (sweeping),
    .sweep_row              (sweep_row),
    .write_state_next       (write_state_next),
    .write_accumulator_next (write_accumulator_next),
    .write_row_next         (write_row_next),
    .write_word_next        (write_word_next),
    .egress_push            (egress_push),
    .egress_word            (egress_word),
    .egress_last            (egress_last)
  );

  // --------------------------------------------------------------------------
  // Datapath
  // --------------------------------------------------------------------------

  for (genvar l = 0; l < LANES; l++) begin : gen_lane
    lane lane (
      .clk         (core_gated_clk),
      .in_valid    (lane_valid[l]),
      .in_advance  (lane_advance[l]),
      .in_old      (lane_old[l*24 +: 24]),
      .in_new      (lane_new[l*24 +: 24]),
      .in_coef     (lane_coefficient[l*32 +: 32]),
      .prod_valid  (product_valid[l]),
      .prod_corr_i (product_corr_i[l*25 +: 25]),
      .prod_corr_q (product_corr_q[l*25 +: 25]),
      .prod_power  (product_power[l*24 +: 24]),
      .out_valid   (lane_out_valid[l]),
      .out_sample  (lane_out_samples[l*24 +: 24])
    );
  end

  accumulator #(
    .LANES (LANES)
  ) accumulator (
    .clk         (core_gated_clk),
    .rst_n       (core_rst_n),
    .in_valid    (accumulator_valid),
    .in_sound    (accumulator_sound),
    .in_k        (accumulator_k),
    .in_ri       (accumulator_ri),
    .in_rq       (accumulator_rq),
    .in_p        (accumulator_p),
    .prod_valid  (product_valid),
    .prod_corr_i (product_corr_i),
    .prod_corr_q (product_corr_q),
    .prod_power  (product_power),
    .out_valid   (updated_valid),
    .out_ri      (updated_ri),
    .out_rq      (updated_rq),
    .out_p       (updated_p)
  );

  coefficient coefficient (
    .clk       (core_gated_clk),
    .rst_n     (core_rst_n),
    .in_valid  (coefficient_valid),
    .in_ri     (accumulator_ri),
    .in_rq     (accumulator_rq),
    .in_p      (accumulator_p),
    .out_valid (new_coefficient_valid),
    .out_coef  (new_coefficient)
  );

  // --------------------------------------------------------------------------
  // Egress
  // --------------------------------------------------------------------------

  logic egress_holding;

  egress egress (
    .clk           (core_gated_clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .issue_walk    (issue_walk),
    .credit        (egress_credit),
    .push          (egress_push),
    .push_word     (egress_word),
    .push_last     (egress_last),
    .egress_tvalid (egress_tvalid),
    .egress_tready (egress_tready),
    .egress_tdata  (egress_tdata),
    .egress_tlast  (egress_tlast),
    .holding       (egress_holding)
  );

  // --------------------------------------------------------------------------
  // Fabric side and crossings
  // --------------------------------------------------------------------------

  logic         fabric_control_send;
  logic         fabric_control_enable;
  logic   [3:0] fabric_control_k;
  logic         fabric_control_load_request;
  logic   [9:0] fabric_control_load_value;
  logic         fabric_control_overrun_clear;
  logic         fabric_readback_start;
  logic   [9:0] fabric_readback_entry;
  logic         fabric_core_reset;
  logic         fabric_readback_busy;
  logic         fabric_readback_arrived;
  logic         fabric_status_busy;
  logic         fabric_status_clearing;
  logic         fabric_status_overrun;
  logic   [9:0] fabric_status_slot;
  logic  [15:0] fabric_status_dropped;
  logic  [15:0] fabric_status_walks;

  ahb_regs ahb_regs (
    .ahb_hclk              (ahb_hclk),
    .ahb_hresetn           (ahb_hresetn),
    .scan_en               (scan_en),
    .ahb_hsel              (ahb_hsel),
    .ahb_haddr             (ahb_haddr),
    .ahb_htrans            (ahb_htrans),
    .ahb_hwrite            (ahb_hwrite),
    .ahb_hsize             (ahb_hsize),
    .ahb_hwdata            (ahb_hwdata),
    .ahb_hready            (ahb_hready),
    .ahb_hreadyout         (ahb_hreadyout),
    .ahb_hresp             (ahb_hresp),
    .ahb_hrdata            (ahb_hrdata),
    .control_send          (fabric_control_send),
    .control_enable        (fabric_control_enable),
    .control_k             (fabric_control_k),
    .control_load_request  (fabric_control_load_request),
    .control_load_value    (fabric_control_load_value),
    .control_overrun_clear (fabric_control_overrun_clear),
    .readback_start        (fabric_readback_start),
    .readback_start_entry  (fabric_readback_entry),
    .core_reset            (fabric_core_reset),
    .readback_busy         (fabric_readback_busy),
    .readback_arrived      (fabric_readback_arrived),
    .readback_word         (readback_word),
    .status_busy           (fabric_status_busy),
    .status_clearing       (fabric_status_clearing),
    .status_overrun        (fabric_status_overrun),
    .status_slot           (fabric_status_slot),
    .status_dropped        (fabric_status_dropped),
    .status_walks          (fabric_status_walks)
  );

  logic core_wake;
  logic core_readback_open;

  cdc cdc (
    .core_always_on_clk         (core_always_on_clk),
    .core_clk                   (core_gated_clk),
    .core_rst_n                 (core_rst_n),
    .ahb_hclk                   (ahb_hclk),
    .ahb_hresetn                (ahb_hresetn),
    .scan_en                    (scan_en),
    .control_send               (fabric_control_send),
    .control_enable             (fabric_control_enable),
    .control_k                  (fabric_control_k),
    .control_load_request       (fabric_control_load_request),
    .control_load_value         (fabric_control_load_value),
    .control_overrun_clear      (fabric_control_overrun_clear),
    .readback_start             (fabric_readback_start),
    .readback_start_entry       (fabric_readback_entry),
    .core_reset                 (fabric_core_reset),
    .readback_busy              (fabric_readback_busy),
    .readback_arrived           (fabric_readback_arrived),
    .status_busy                (fabric_status_busy),
    .status_clearing            (fabric_status_clearing),
    .status_overrun             (fabric_status_overrun),
    .status_slot                (fabric_status_slot),
    .status_dropped             (fabric_status_dropped),
    .status_walks               (fabric_status_walks),
    .core_control_received      (control_received),
    .core_control_enable        (control_enable),
    .core_control_k             (control_k),
    .core_control_load_request  (control_load_request),
    .core_control_load_value    (control_load_value),
    .core_control_overrun_clear (control_overrun_clear),
    .core_readback_pending      (readback_pending),
    .core_readback_entry        (readback_entry),
    .core_readback_issued       (issue_readback),
    .core_readback_capture      (readback_capture),
    .core_status_busy           (status_busy),
    .core_status_clearing       (sweeping),
    .core_status_overrun        (status_overrun),
    .core_status_slot           (slot_counter),
    .core_status_dropped        (status_dropped),
    .core_status_walks          (status_walks),
    .core_fabric_reset          (fabric_reset_seen),
    .core_wake                  (core_wake),
    .core_readback_open         (core_readback_open)
  );

  // --------------------------------------------------------------------------
  // Root gate enable
  // --------------------------------------------------------------------------

  clock_control clock_control (
    .clk              (core_always_on_clk),
    .rst_n            (core_rst_n),
    .skid_occupied    (ingress_occupied),
    .skid_dropped     (ingress_drop),
    .strobe_captured  (strobe_captured),
    .crossing_wake    (core_wake),
    .sequencer_busy   (status_busy),
    .readback_ready   (readback_ready),
    .any_in_flight    (any_in_flight),
    .estimate_valid   (estimate_valid),
    .bank_writing     (bank_writing != 4'd0),
    .egress_holding   (egress_holding),
    .control_received (control_received),
    .readback_open    (core_readback_open),
    .enable           (core_clock_enable)
  );

endmodule
