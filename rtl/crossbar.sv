// ----------------------------------------------------------------------------
// crossbar.sv  Bank to lane selection and write-back assembly
// ----------------------------------------------------------------------------

module crossbar #(
  parameter int LANES = 4,
  parameter int SLOTS = 6
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,

  input  logic                [3:0] read_bank,
  input  logic                      first_sound,
  input  logic                      first_walk,
  input  logic                [1:0] first_bank,
  input  logic          [SLOTS-1:0] first_index,
  input  logic              [319:0] capture [4],
  input  logic                [3:0] k_active,

  output logic          [SLOTS-1:0] lane_index,
  input  logic              [191:0] lane_samples,

  output logic          [LANES-1:0] lane_valid,
  output logic          [LANES-1:0] lane_advance,
  output logic         [LANES*24-1:0] lane_old,
  output logic         [LANES*24-1:0] lane_new,
  output logic         [LANES*32-1:0] lane_coefficient,

  output logic                      accumulator_valid,
  output logic                      coefficient_valid,
  output logic                      accumulator_sound,
  output logic                [3:0] accumulator_k,
  output logic signed        [27:0] accumulator_ri,
  output logic signed        [27:0] accumulator_rq,
  output logic signed        [27:0] accumulator_p,

  output logic                      park_load,
  output logic          [SLOTS-1:0] park_index,
  output logic                      park_walk,
  output logic               [94:0] park_fields,
  output logic               [31:0] park_coefficient,
  output logic                      park_sounded,

  output logic                      readback_capture,
  output logic              [319:0] readback_word,

  input  logic                      lane_out_valid,
  input  logic       [LANES*24-1:0] lane_out_samples,
  input  logic                      updated_valid,
  input  logic signed        [27:0] updated_ri,
  input  logic signed        [27:0] updated_rq,
  input  logic signed        [27:0] updated_p,
  input  logic                      new_coefficient_valid,
  input  logic               [31:0] new_coefficient,

  input  logic                      writeback_valid,
  input  logic                      writeback_sound,
  input  logic                      writeback_walk,
  input  logic                [9:0] writeback_entry,
  input  logic              [191:0] writeback_samples,
  input  logic               [31:0] writeback_coefficient,
  input  logic                [9:0] writeback_tag,
  input  logic                      writeback_sounded,

  input  logic                      sweeping,
  input  logic                [7:0] sweep_row,

  output logic                [3:0] write_state_next,
  output logic                [3:0] write_accumulator_next,
  output logic                [7:0] write_row_next,
  output logic              [319:0] write_word_next,

  output logic                      egress_push,
  output logic              [243:0] egress_word,
  output logic                      egress_last
);

  localparam int OPERATION_CYCLES = 8 / LANES;
  localparam int GROUP_BITS       = (OPERATION_CYCLES > 2) ? $clog2(OPERATION_CYCLES) : 1;
  localparam int GROUP_WIDTH      = LANES * 24;

  // --------------------------------------------------------------------------
  // Read stage control
  // --------------------------------------------------------------------------

  logic                  read_valid;
  logic                  select_valid;
  logic [GROUP_BITS-1:0] select_group;
  logic                  select_clk;
  logic                  select_sound;
  logic                  select_walk;
  logic            [1:0] select_bank;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid   <= 1'b0;
      select_valid <= 1'b0;
      select_group <= '0;
    end else begin
      read_valid <= (read_bank != 4'd0);
      if (read_valid) begin
        select_valid <= 1'b1;
        select_group <= '0;
      end else if (select_group == GROUP_BITS'(OPERATION_CYCLES - 1)) begin
        select_valid <= 1'b0;
        select_group <= '0;
      end else if (select_valid) begin
        select_group <= select_group + 1'b1;
      end
    end
  end

  clock_gate select_gate (
    .clk         (clk),
    .enable      (read_valid),
    .test_enable (scan_en),
    .gated_clk   (select_clk)
  );

  always_ff @(posedge select_clk) begin
    select_sound <= first_sound;
    select_walk  <= first_walk;
    select_bank  <= first_bank;
    lane_index   <= first_index;
  end

  // --------------------------------------------------------------------------
  // Bank and group select
  // --------------------------------------------------------------------------

  logic [319:0]           selected;
  logic [191:0]           selected_state;
  logic [127:0]           selected_accumulator;
  logic [GROUP_WIDTH-1:0] old_group;
  logic [GROUP_WIDTH-1:0] new_group;
  logic                   datapath_op;
  logic                   first_group;

  assign selected             = capture[select_bank];
  assign selected_state       = selected[191:0];
  assign selected_accumulator = selected[319:192];
  assign old_group            = selected_state[select_group * GROUP_WIDTH +: GROUP_WIDTH];
  assign new_group            = lane_samples[select_group * GROUP_WIDTH +: GROUP_WIDTH];
  assign datapath_op          = select_valid && (select_sound || select_walk);
  assign first_group          = (select_group == '0);

  // --------------------------------------------------------------------------
  // Lane registers
  // --------------------------------------------------------------------------

  for (genvar l = 0; l < LANES; l++) begin : gen_lane_register
    logic        lane_clk;
    logic        advance;
    logic [23:0] old_sample;
    logic [23:0] new_sample;
    logic [31:0] stored_coefficient;

    clock_gate lane_gate (
      .clk         (clk),
      .enable      (datapath_op),
      .test_enable (scan_en),
      .gated_clk   (lane_clk)
    );

    always_ff @(posedge lane_clk) begin
      advance            <= select_walk && !selected_accumulator[127];
      old_sample         <= old_group[l*24 +: 24];
      new_sample         <= new_group[l*24 +: 24];
      stored_coefficient <= selected_accumulator[115:84];
    end

    assign lane_advance[l]              = advance;
    assign lane_old[l*24 +: 24]         = old_sample;
    assign lane_new[l*24 +: 24]         = new_sample;
    assign lane_coefficient[l*32 +: 32] = stored_coefficient;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        lane_valid[l] <= 1'b0;
      end else begin
        lane_valid[l] <= datapath_op;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Accumulator register
  // --------------------------------------------------------------------------

  logic accumulator_load;
  logic accumulator_clk;

  assign accumulator_load = datapath_op && first_group;

  clock_gate accumulator_gate (
    .clk         (clk),
    .enable      (accumulator_load),
    .test_enable (scan_en),
    .gated_clk   (accumulator_clk)
  );

  always_ff @(posedge accumulator_clk) begin
    accumulator_sound <= select_sound;
    accumulator_k     <= k_active;
    accumulator_ri    <= selected_accumulator[55:28];
    accumulator_rq    <= selected_accumulator[27:0];
    accumulator_p     <= selected_accumulator[83:56];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accumulator_valid <= 1'b0;
      coefficient_valid <= 1'b0;
    end else begin
      accumulator_valid <= accumulator_load;
      coefficient_valid <= accumulator_load && select_walk;
    end
  end

  // --------------------------------------------------------------------------
  // Record update
  // --------------------------------------------------------------------------

  assign park_load        = accumulator_load;
  assign park_index       = lane_index;
  assign park_walk        = select_walk;
  assign park_fields      = {selected_accumulator[126:116], selected_accumulator[83:0]};
  assign park_coefficient = selected_accumulator[115:84];
  assign park_sounded     = selected_accumulator[127];

  // --------------------------------------------------------------------------
  // Read-back register
  // --------------------------------------------------------------------------

  logic readback_clk;

  assign readback_capture = select_valid && first_group && !select_sound && !select_walk;

  clock_gate readback_gate (
    .clk         (clk),
    .enable      (readback_capture),
    .test_enable (scan_en),
    .gated_clk   (readback_clk)
  );

  always_ff @(posedge readback_clk) begin
    readback_word <= selected;
  end

  // --------------------------------------------------------------------------
  // Lane output collection
  // --------------------------------------------------------------------------

  logic [GROUP_BITS-1:0] collect_group;
  logic                  collect_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      collect_group <= '0;
    end else if (!lane_out_valid || (collect_group == GROUP_BITS'(OPERATION_CYCLES - 1))) begin
      collect_group <= '0;
    end else begin
      collect_group <= collect_group + 1'b1;
    end
  end

  assign collect_last = lane_out_valid && (collect_group == GROUP_BITS'(OPERATION_CYCLES - 1));

  // The lanes hold each group for one cycle only. Early groups wait in a
  // staging register and the last one completes the collected state.
  logic [(OPERATION_CYCLES-1)*GROUP_WIDTH-1:0] staged;

  for (genvar g = 0; g < OPERATION_CYCLES - 1; g++) begin : gen_staging
    logic                   staged_clk;
    logic [GROUP_WIDTH-1:0] group_samples;

    clock_gate staged_gate (
      .clk         (clk),
      .enable      (lane_out_valid && (collect_group == GROUP_BITS'(g))),
      .test_enable (scan_en),
      .gated_clk   (staged_clk)
    );

    always_ff @(posedge staged_clk) begin
      group_samples <= lane_out_samples;
    end

    assign staged[g*GROUP_WIDTH +: GROUP_WIDTH] = group_samples;
  end

  // --------------------------------------------------------------------------
  // Result queues
  // --------------------------------------------------------------------------

  // Lane, accumulator and coefficient results reach the write-back in cycle
  // 13 at the latest, the lane states up to two operations ahead of it and
  // the unit results up to one. They wait in a two-entry queue and in hold
  // registers, taken in operation order, and a unit result that arrives in
  // cycle 13 itself passes straight through. The write-back then does not
  // depend on the exact latency of each unit.
  logic         datapath_writeback;
  logic         walk_writeback;
  logic [191:0] collected;
  logic  [83:0] updated;
  logic  [31:0] coefficient_result;

  assign datapath_writeback = writeback_valid && (writeback_sound || writeback_walk);
  assign walk_writeback     = writeback_valid && writeback_walk;

  // lane state queue, filled by cycle 11 at either lane count
  logic         collected_write;
  logic         collected_read;
  logic [191:0] collected_entry [2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      collected_write <= 1'b0;
      collected_read  <= 1'b0;
    end else begin
      if (collect_last) begin
        collected_write <= !collected_write;
      end
      if (datapath_writeback) begin
        collected_read <= !collected_read;
      end
    end
  end

  for (genvar e = 0; e < 2; e++) begin : gen_queue
    logic         collected_clk;
    logic [191:0] collected_data;

    clock_gate collected_gate (
      .clk         (clk),
      .enable      (collect_last && (collected_write == 1'(e))),
      .test_enable (scan_en),
      .gated_clk   (collected_clk)
    );

    always_ff @(posedge collected_clk) begin
      collected_data <= {lane_out_samples, staged};
    end

    assign collected_entry[e] = collected_data;
  end

  assign collected = collected_entry[collected_read];

  // unit result hold registers
  logic        updated_held;
  logic        updated_load;
  logic        updated_clk;
  logic [83:0] updated_data;
  logic        coefficient_held;
  logic        coefficient_load;
  logic        coefficient_clk;
  logic [31:0] coefficient_data;

  assign updated_load     = updated_valid && (updated_held || !datapath_writeback);
  assign coefficient_load = new_coefficient_valid && (coefficient_held || !walk_writeback);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      updated_held     <= 1'b0;
      coefficient_held <= 1'b0;
    end else begin
      if (updated_load) begin
        updated_held <= 1'b1;
      end else if (datapath_writeback) begin
        updated_held <= 1'b0;
      end
      if (coefficient_load) begin
        coefficient_held <= 1'b1;
      end else if (walk_writeback) begin
        coefficient_held <= 1'b0;
      end
    end
  end

  clock_gate updated_gate (
    .clk         (clk),
    .enable      (updated_load),
    .test_enable (scan_en),
    .gated_clk   (updated_clk)
  );

  clock_gate coefficient_gate (
    .clk         (clk),
    .enable      (coefficient_load),
    .test_enable (scan_en),
    .gated_clk   (coefficient_clk)
  );

  always_ff @(posedge updated_clk) begin
    updated_data <= {updated_p, updated_ri, updated_rq};
  end

  always_ff @(posedge coefficient_clk) begin
    coefficient_data <= new_coefficient;
  end

  assign updated            = updated_held ? updated_data : {updated_p, updated_ri, updated_rq};
  assign coefficient_result = coefficient_held ? coefficient_data : new_coefficient;

  // --------------------------------------------------------------------------
  // Write-back assembly
  // --------------------------------------------------------------------------

  localparam logic [127:0] CLEARED_ACCUMULATOR = {12'd0, 16'h7FFF, 16'h0000, 84'd0};

  logic [191:0] state_word;
  logic [127:0] accumulator_word;
  logic         writes_state;
  logic         writes_accumulator;

  always_comb begin
    if (sweeping) begin
      state_word       = 192'd0;
      accumulator_word = CLEARED_ACCUMULATOR;
    end else if (writeback_sound) begin
      state_word       = writeback_samples;
      accumulator_word = {2'b11, writeback_tag, writeback_coefficient, updated};
    end else begin
      state_word       = collected;
      accumulator_word = {1'b0, writeback_samples[94:84], coefficient_result,
                          writeback_samples[83:0]};
    end
  end

  assign writes_state       = writeback_valid && (writeback_sound || (writeback_walk && !writeback_sounded));
  assign writes_accumulator = datapath_writeback;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      write_state_next[b]       = sweeping || (writes_state && (writeback_entry[9:8] == 2'(b)));
      write_accumulator_next[b] = sweeping || (writes_accumulator && (writeback_entry[9:8] == 2'(b)));
    end
  end

  assign write_row_next  = sweeping ? sweep_row : writeback_entry[7:0];
  assign write_word_next = {accumulator_word, state_word};

  // --------------------------------------------------------------------------
  // Egress word
  // --------------------------------------------------------------------------

  assign egress_push = walk_writeback;
  assign egress_word = {writeback_tag, writeback_entry, coefficient_result, collected};
  assign egress_last = (writeback_entry == 10'd1023);

endmodule
