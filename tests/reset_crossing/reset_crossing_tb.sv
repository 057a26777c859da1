// ----------------------------------------------------------------------------
// reset_crossing_tb.sv  Resets against a stopped or slow fabric clock
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module reset_crossing;

  import srstrack_model_pkg::*;

  // Running ahb_hclk cycles from the restart to the re-sent control word,
  // also set by +resend_bound=N
  parameter int RESEND_BOUND = 16;

  localparam real CORE_START     = 1.0;
  localparam real AHB_START      = 0.37;
  localparam int  CORE_PERIOD_PS = 709;

  localparam int  CORE_RESET_CYCLES    = 16;
  localparam int  AHB_RESET_CYCLES     = 4;
  localparam int  START_RESET_CYCLES   = 40;
  localparam int  STOPPED_RESET_CYCLES = 20;
  localparam int  RESET_DELAY_CYCLES   = 30;
  localparam int  SWEEP_CYCLES         = 256;
  localparam int  WALK_LIMIT           = 2080;
  localparam int  WORD_SPACING         = 12;
  localparam int  LOAD_SETTLE          = 30;
  localparam int  STATUS_SETTLE        = 20;
  localparam int  POLL_CYCLES          = 40;
  localparam int  SOUNDING_SETTLE      = 300;
  localparam int  CLOSED_CYCLES        = 300;
  localparam int  OPEN_MARGIN          = 4;
  localparam int  QUIET_CYCLES         = 8;
  localparam int  CLOSE_MARGIN         = 8;
  localparam real STOP_LENGTH          = 4000.0;
  localparam real FAST_LOW             = 1.0;
  localparam real SLOW_LOW             = 5.0;
  localparam int  SLOW_BEFORE          = 3;
  localparam int  SLOW_AFTER           = 10;
  localparam int  PHASE_STEPS          = 8;
  localparam int  PHASE_WINDOW         = 130;
  localparam int  CASES                = 41;

  localparam logic [11:0] CTRL_ADDRESS      = 12'h000;
  localparam logic [11:0] SLOT_LOAD_ADDRESS = 12'h004;
  localparam logic [11:0] STATUS_ADDRESS    = 12'h008;
  localparam logic [11:0] COUNTS_ADDRESS    = 12'h00C;
  localparam logic [11:0] ENTRY_ADDRESS     = 12'h010;
  localparam logic [11:0] DATA_ADDRESS      = 12'h020;

  localparam int OPEN_ENTRY  = 44;
  localparam int KEPT_ENTRY  = 45;
  localparam int FRESH_ENTRY = 300;

  // --------------------------------------------------------------------------
  // Ports
  // --------------------------------------------------------------------------

  logic         core_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         ingress_tvalid = 1'b0;
  logic [255:0] ingress_tdata = '0;
  logic         egress_tready = 1'b1;
  logic         slot_strobe = 1'b0;
  logic         ahb_hclk = 1'b0;
  logic         ahb_hresetn = 1'b0;
  logic         ahb_hsel = 1'b0;
  logic  [11:0] ahb_haddr = '0;
  logic   [1:0] ahb_htrans = 2'b00;
  logic         ahb_hwrite = 1'b0;
  logic   [2:0] ahb_hsize = 3'b010;
  logic  [31:0] ahb_hwdata = '0;

  logic         ingress_tready;
  logic         egress_tvalid;
  logic [255:0] egress_tdata;
  logic         egress_tlast;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic  [31:0] ahb_hrdata;
  logic  [15:0] scan_out;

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
    .ahb_hready     (ahb_hreadyout),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hresp      (ahb_hresp),
    .ahb_hrdata     (ahb_hrdata),
    .scan_en        (1'b0),
    .scan_in        (16'h0000),
    .scan_out       (scan_out)
  );

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------

  initial begin
    #(CORE_START);
    forever begin
      core_clk = 1'b1;
      #0.354;
      core_clk = 1'b0;
      #0.355;
    end
  end

  // One turn per fabric cycle. A stopped cycle keeps the clock low but
  // still marks the instant at which it would have risen.
  bit   ahb_stopped = 1'b0;
  real  ahb_low     = FAST_LOW;
  int   ahb_edges;
  event ahb_tick;

  initial begin
    #(AHB_START);
    forever begin
      ->ahb_tick;
      if (!ahb_stopped) ahb_hclk = 1'b1;
      #1.0;
      ahb_hclk = 1'b0;
      #(ahb_low);
    end
  end

  always @(posedge ahb_hclk) ahb_edges++;

  // --------------------------------------------------------------------------
  // Core edge bookkeeping
  // --------------------------------------------------------------------------

  srstrack_model model;
  word_t         expected_beats [$];

  int core_cycle;
  int accepted;
  bit accepted_applied;
  int walk_errors;
  int unexpected_beats;

  // first control word at the core and first rise of ingress_tready after
  // a core reset, in fabric edges and core cycles
  int arrival_edges;
  int arrival_cycle;
  bit arrival_stopped;
  int ready_edges;
  int ready_cycle;
  bit ready_stopped;

  // root gate, sampled as its latch holds the enable just before the edge
  bit gate_watch;
  int gate_edges;
  int gate_closed_edges;
  int gate_first_closed;
  int gated_clock_edges;

  always @(posedge core_clk) begin
    core_cycle++;

    if (gate_watch) begin
      gate_edges++;
      if (dut.core_clock_enable === 1'b0) begin
        gate_closed_edges++;
        if (gate_first_closed < 0) gate_first_closed = core_cycle;
      end
    end

    if (dut.control_received === 1'b1 && arrival_edges < 0) begin
      arrival_edges   = ahb_edges;
      arrival_cycle   = core_cycle;
      arrival_stopped = ahb_stopped;
    end
    if (ingress_tready === 1'b1 && ready_edges < 0) begin
      ready_edges   = ahb_edges;
      ready_cycle   = core_cycle;
      ready_stopped = ahb_stopped;
    end

    if (egress_tvalid === 1'b1 && egress_tready === 1'b1) begin
      if (expected_beats.size() == 0) begin
        unexpected_beats++;
        if (unexpected_beats <= 5) begin
          $display("RESET ERROR: %0.3f ns: beat of entry %0d with no walk expected", $realtime,
                   egress_tdata[233:224]);
        end
      end else begin
        word_t expected;
        expected = expected_beats.pop_front();
        if (egress_tdata !== expected || egress_tlast !== (expected[233:224] == 10'd1023)) begin
          walk_errors++;
          if (walk_errors <= 5) begin
            $display("RESET ERROR: %0.3f ns: entry %0d of the walk: got %h last %b, expected %h", $realtime,
                     expected[233:224], egress_tdata, egress_tlast, expected);
          end
        end
      end
    end

    if (ingress_tvalid === 1'b1 && ingress_tready === 1'b1) begin
      accepted++;
      accepted_applied = model.accept(ingress_tdata);
      #0.05;
      ingress_tvalid = 1'b0;
    end
  end

  always @(posedge dut.core_gated_clk) if (gate_watch) gated_clock_edges++;

  // --------------------------------------------------------------------------
  // Steps
  // --------------------------------------------------------------------------

  task automatic core_step(int count = 1);
    repeat (count) @(posedge core_clk);
    #0.1;
  endtask

  task automatic fabric_step(int count);
    repeat (count) @(posedge ahb_hclk);
    #0.3;
  endtask

  // Bus stimulus changes 0.3 ns after the instant of a fabric edge, which
  // keeps it clear of the edges in every clock mode.
  task automatic fabric_align();
    @(ahb_tick);
    #0.3;
  endtask

  function automatic longint now_ps();
    return longint'($realtime * 1000.0 + 0.5);
  endfunction

  // ps after the last core edge, offset_ps from now
  function automatic int core_phase(longint offset_ps = 0);
    return int'((now_ps() + offset_ps - longint'(CORE_START * 1000.0)) % CORE_PERIOD_PS);
  endfunction

  function automatic bit in_window(int phase, int low);
    return ((phase - low + CORE_PERIOD_PS) % CORE_PERIOD_PS) < PHASE_WINDOW;
  endfunction

  // --------------------------------------------------------------------------
  // Bus
  // --------------------------------------------------------------------------

  // The address phase is driven at once. Returns 0.3 ns after the edge that
  // ends the data phase.
  task automatic ahb_transfer(bit write, logic [11:0] address, logic [31:0] data, output logic [31:0] read_data,
                              output bit okay);
    ahb_hsel   = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr  = address;
    ahb_hwrite = write;
    ahb_hsize  = 3'b010;
    do @(posedge ahb_hclk); while (ahb_hreadyout !== 1'b1);
    #0.3;
    ahb_hsel   = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = data;
    do @(posedge ahb_hclk); while (ahb_hreadyout !== 1'b1);
    read_data = ahb_hrdata;
    okay      = ahb_hresp === 1'b0 && !$isunknown(ahb_hrdata);
    #0.3;
  endtask

  task automatic ahb_write(logic [11:0] address, logic [31:0] data, output bit okay);
    logic [31:0] ignored;
    fabric_align();
    ahb_transfer(1'b1, address, data, ignored, okay);
  endtask

  task automatic ahb_read(logic [11:0] address, output logic [31:0] data, output bit okay);
    fabric_align();
    ahb_transfer(1'b0, address, '0, data, okay);
  endtask

  // STATUS in every fabric cycle, from an address phase driven at once.
  // With restart set, a stopped clock runs again behind that address phase.
  logic [31:0] polled [$];
  int          restart_edges;
  int          restart_phase;

  task automatic poll_status(int count, bit restart);
    polled.delete();
    ahb_hsel   = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr  = STATUS_ADDRESS;
    ahb_hwrite = 1'b0;
    if (restart) begin
      restart_edges = ahb_edges;
      ahb_stopped   = 1'b0;
    end
    @(posedge ahb_hclk);
    for (int index = 0; index < count; index++) begin
      #0.3;
      if (index == count - 1) begin
        ahb_hsel   = 1'b0;
        ahb_htrans = 2'b00;
      end
      @(posedge ahb_hclk);
      polled.push_back((ahb_hresp === 1'b0) ? ahb_hrdata : 'x);
    end
    #0.3;
  endtask

  // --------------------------------------------------------------------------
  // Registers as written
  // --------------------------------------------------------------------------

  logic [31:0] control_value;
  bit          load_pending;
  logic  [9:0] load_value;
  bit          enable_active;
  int          words;
  int          entry_writes;

  // Writes 12 cycles apart each send a word of their own.
  task automatic write_control(logic [31:0] value);
    bit okay;
    ahb_write(CTRL_ADDRESS, value, okay);
    control_value = value;
    words++;
    fabric_step(WORD_SPACING);
  endtask

  task automatic write_slot_load(logic [9:0] value);
    bit okay;
    ahb_write(SLOT_LOAD_ADDRESS, 32'(value), okay);
    load_pending = 1'b1;
    load_value   = value;
    words++;
    fabric_step(WORD_SPACING);
  endtask

  function automatic int control_k(logic [31:0] value);
    return (value[7:4] > 4'd8) ? 8 : int'(value[7:4]);
  endfunction

  // --------------------------------------------------------------------------
  // Read-back
  // --------------------------------------------------------------------------

  task automatic read_data(output logic [319:0] data, output bit okay);
    logic [31:0] word;
    bit          word_okay;
    okay = 1'b1;
    for (int index = 0; index < 10; index++) begin
      ahb_read(DATA_ADDRESS + 12'(4 * index), word, word_okay);
      okay &= word_okay;
      data[index*32 +: 32] = word;
    end
  endtask

  task automatic read_back(int entry, output logic [319:0] data, output bit okay);
    logic [31:0] status;
    bit          word_okay;
    int          polls;

    ahb_write(ENTRY_ADDRESS, 32'(entry), okay);
    entry_writes++;
    polls = 0;
    do begin
      ahb_read(STATUS_ADDRESS, status, word_okay);
      okay &= word_okay;
      polls++;
    end while (status[4] !== 1'b0 && polls < 200);
    if (status[4] !== 1'b0) okay = 1'b0;
    read_data(data, word_okay);
    okay &= word_okay;
  endtask

  function automatic logic [319:0] expected_entry(int entry);
    return {model.accumulator_word(entry), model.state[entry]};
  endfunction

  function automatic string accumulators(logic [319:0] data);
    logic signed [27:0] correlation_i;
    logic signed [27:0] correlation_q;
    logic signed [27:0] power;
    correlation_q = data[192 +: 28];
    correlation_i = data[220 +: 28];
    power         = data[248 +: 28];
    return $sformatf("RI %0d RQ %0d P %0d", correlation_i, correlation_q, power);
  endfunction

  // --------------------------------------------------------------------------
  // Stream
  // --------------------------------------------------------------------------

  longint unsigned random_state;

  function automatic int unsigned random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[47:16];
  endfunction

  function automatic state_t random_samples();
    state_t samples;
    for (int word = 0; word < 6; word++) samples[word*32 +: 32] = random_word();
    return samples;
  endfunction

  function automatic word_t make_beat(int entry, logic [9:0] tag, state_t samples);
    word_t beat;
    beat          = '0;
    beat[191:0]   = samples;
    beat[201:192] = entry[9:0];
    beat[211:202] = tag;
    return beat;
  endfunction

  // an estimate tagged with the counter, offered until taken
  task automatic sound(int entry, output bit taken);
    int previous;
    int waited;
    core_step();
    previous       = accepted;
    ingress_tdata  = make_beat(entry, model.slot_counter, random_samples());
    ingress_tvalid = 1'b1;
    waited = 0;
    while (accepted == previous && waited < 400) begin
      core_step();
      waited++;
    end
    taken          = accepted != previous && accepted_applied;
    ingress_tvalid = 1'b0;
  endtask

  // A strobe into an idle core closes the slot, and the latest control word
  // takes effect at the end of the drain.
  task automatic strobe(bit idle);
    logic [9:0] closed;
    closed = model.slot_counter;
    model.advance_counter(load_pending, load_value);
    load_pending = 1'b0;
    if (idle) begin
      enable_active = control_value[0];
      model.set_forget_shift(control_k(control_value));
      if (enable_active) model.walk(closed, expected_beats);
    end
    core_step();
    slot_strobe = 1'b1;
    core_step();
    slot_strobe = 1'b0;
  endtask

  task automatic wait_walk(output bit done);
    int waited;
    waited = 0;
    while (expected_beats.size() > 0 && waited < WALK_LIMIT + 200) begin
      core_step();
      waited++;
    end
    done = expected_beats.size() == 0;
    expected_beats.delete();
  endtask

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  int release_cycle;
  int release_edges;

  // The core reset outlasts the fabric reset, so the fabric sends its word
  // once, after both.
  task automatic both_resets();
    fork
      begin
        core_step();
        core_rst_n = 1'b0;
        repeat (START_RESET_CYCLES) @(posedge core_clk);
        #0.1;
        core_rst_n = 1'b1;
      end
      begin
        fabric_align();
        ahb_hresetn = 1'b0;
        repeat (AHB_RESET_CYCLES) @(posedge ahb_hclk);
        #0.3;
        ahb_hresetn = 1'b1;
      end
    join
    model.reset();
    expected_beats.delete();
    control_value = 32'h0000_0001;
    enable_active = 1'b1;
    load_pending  = 1'b0;
    words         = 1;
    entry_writes  = 0;
    core_step(SWEEP_CYCLES + 20);
    fabric_step(WORD_SPACING);
  endtask

  task automatic fabric_reset();
    fabric_align();
    ahb_hresetn = 1'b0;
    repeat (AHB_RESET_CYCLES) @(posedge ahb_hclk);
    #0.3;
    ahb_hresetn   = 1'b1;
    control_value = 32'h0000_0001;
    load_pending  = 1'b0;
    words         = 1;
    entry_writes  = 0;
  endtask

  task automatic start_core_reset();
    core_rst_n    = 1'b0;
    arrival_edges = -1;
    ready_edges   = -1;
  endtask

  // The model clears the entries and the counter, and takes the ENABLE and
  // K of CTRL, which the re-sent word makes active at once.
  task automatic end_core_reset();
    core_rst_n    = 1'b1;
    release_cycle = core_cycle + 1;
    release_edges = ahb_edges;
    model.reset();
    model.set_forget_shift(control_k(control_value));
    enable_active = control_value[0];
    load_pending  = 1'b0;
    expected_beats.delete();
  endtask

  // ahb_hclk is held low from the end of the RB_ENTRY write's data phase,
  // or from an aligned instant, until the sweep is long over. It runs again
  // at the first fabric instant in the core phase window from restart_low,
  // or at once for a negative restart_low.
  task automatic stopped_reset(bit with_entry_write, int restart_low, output bit entry_okay);
    real stopped_at;
    int  tries;

    entry_okay = 1'b1;
    if (with_entry_write) begin
      ahb_write(ENTRY_ADDRESS, 32'(OPEN_ENTRY), entry_okay);
      entry_writes++;
    end else begin
      fabric_align();
    end
    ahb_stopped = 1'b1;
    stopped_at  = $realtime;

    core_step(RESET_DELAY_CYCLES);
    start_core_reset();
    repeat (STOPPED_RESET_CYCLES) @(posedge core_clk);
    #0.1;
    end_core_reset();

    while ($realtime < stopped_at + STOP_LENGTH) core_step();
    tries = 0;
    do begin
      @(ahb_tick);
      tries++;
    end while (restart_low >= 0 && !in_window(core_phase(), restart_low) && tries < 100);
    restart_phase = core_phase();
    #0.3;
    poll_status(POLL_CYCLES, 1'b1);
  endtask

  // Cycles of 6 ns, 5 ns of them low, from a fabric edge S0, with the
  // RB_ENTRY write's data phase ending at S2. The reset falls fall_delay
  // after S3 and lasts the 16-cycle minimum. S0 is taken so that S3 lies
  // in the core phase window from s3_low.
  //
  // The matrix cases let the reset fall 20 ps after S3, with S3 60 to 190 ps
  // after a core edge. The reset then ends before S5, the first edge at
  // which the fabric can see it, and the core samples the fabric's toggles
  // once before S5. A core half that leaves reset on its own takes a word
  // from before the reset there.
  task automatic slow_reset(bit with_entry_write, real fall_delay, int s3_low, output bit entry_okay);
    logic [31:0] ignored;
    int          tries;
    int          start_edges;
    real         delay;

    entry_okay = 1'b1;
    tries      = 0;
    do begin
      @(ahb_tick);
      tries++;
    end while (!in_window(core_phase(6000 * SLOW_BEFORE), s3_low) && tries < 100);
    restart_phase = core_phase(6000 * SLOW_BEFORE);
    #0.3;
    start_edges = ahb_edges;
    ahb_low     = SLOW_LOW;
    if (with_entry_write) begin
      ahb_transfer(1'b1, ENTRY_ADDRESS, 32'(OPEN_ENTRY), ignored, entry_okay);
      entry_writes++;
    end
    wait (ahb_edges == start_edges + SLOW_BEFORE);

    // fall clear of the core edges
    delay = fall_delay;
    if (core_phase(longint'(delay * 1000.0)) < 30 || core_phase(longint'(delay * 1000.0)) > CORE_PERIOD_PS - 30) begin
      delay = delay + 0.06;
    end

    fork
      begin
        #(delay);
        start_core_reset();
        repeat (CORE_RESET_CYCLES) @(posedge core_clk);
        #0.1;
        end_core_reset();
      end
      begin
        wait (ahb_edges == start_edges + SLOW_BEFORE + SLOW_AFTER);
        #0.3;
        ahb_low = FAST_LOW;
      end
      begin
        #0.3;
        poll_status(POLL_CYCLES, 1'b0);
      end
    join

    while (core_cycle < release_cycle + SWEEP_CYCLES + 10) core_step();
    fabric_step(STATUS_SETTLE);
  endtask

  // --------------------------------------------------------------------------
  // Case bookkeeping
  // --------------------------------------------------------------------------

  string problems [string];
  string problem_prefix;
  int    walk_errors_start;
  int    unexpected_start;
  int    cases_run;
  int    cases_failed;
  int    worst_stopped    = -1;
  int    worst_slow       = -1;
  int    worst_slow_ready = -1;
  int    resend_bound;

  task automatic scenario_start();
    problems.delete();
    problem_prefix    = "";
    walk_errors_start = walk_errors;
    unexpected_start  = unexpected_beats;
  endtask

  function automatic void expect_true(string check, bit condition, string text);
    if (condition) return;
    text = {problem_prefix, text};
    if (!problems.exists(check)) begin
      problems[check] = text;
    end else begin
      problems[check] = {problems[check], "; ", text};
    end
  endfunction

  function automatic void walk_problems(string check);
    expect_true(check, walk_errors == walk_errors_start,
                $sformatf("%0d walk beats differ from the model", walk_errors - walk_errors_start));
    expect_true(check, unexpected_beats == unexpected_start,
                $sformatf("%0d egress beats with no walk expected", unexpected_beats - unexpected_start));
    walk_errors_start = walk_errors;
    unexpected_start  = unexpected_beats;
  endfunction

  function automatic void case_end(string scenario, string check, string detail);
    cases_run++;
    if (!problems.exists(check)) begin
      $display("RESET CASE %s %s: PASS %s", scenario, check, detail);
    end else begin
      cases_failed++;
      $display("RESET CASE %s %s: FAIL %s", scenario, check, problems[check]);
    end
  endfunction

  // --------------------------------------------------------------------------
  // Re-sent word and CORE_RESET
  // --------------------------------------------------------------------------

  // Cycles count from the first fabric edge after the restart, or with the
  // slow clock from the first edge after core_rst_n rises. ingress_tready is
  // then held by the sweep, so the word's arrival at the core is bounded
  // instead.
  function automatic string check_resend(string scenario, bit slow, string check);
    int base;
    int word_cycles;
    int ready_cycles;
    int seen_at;
    int sweep_end;
    int open_by;

    base    = slow ? release_edges : restart_edges;
    seen_at = -1;
    foreach (polled[index]) begin
      if (seen_at < 0 && polled[index][3] === 1'b1) seen_at = index;
    end
    expect_true(check, seen_at >= 0, "STATUS.CORE_RESET never read as set");
    expect_true(check, polled[$][3] === 1'b0 && polled[$][4] === 1'b0,
                $sformatf("STATUS reads %h after the polls, CORE_RESET and RB_BUSY clear expected", polled[$]));

    expect_true(check, arrival_edges >= 0, "no control word reached the core after the reset");
    expect_true(check, slow || arrival_edges < 0 || !arrival_stopped,
                "a control word reached the core while ahb_hclk was stopped");
    expect_true(check, slow || ready_edges < 0 || !ready_stopped,
                $sformatf("ingress_tready rose while ahb_hclk was stopped, %0d cycles after core_rst_n rose",
                          ready_cycle - release_cycle));
    expect_true(check, ready_edges >= 0, "ingress_tready never rose after the reset");

    word_cycles  = (arrival_edges >= 0) ? arrival_edges - base : -1;
    ready_cycles = (ready_edges >= 0) ? ready_edges - base : -1;
    sweep_end    = release_cycle + SWEEP_CYCLES;

    if (slow) begin
      expect_true(check, word_cycles >= 0 && word_cycles <= resend_bound,
                  $sformatf("word at the core %0d running ahb_hclk cycles after the reset, bound %0d", word_cycles,
                            resend_bound));
      open_by = ((arrival_cycle > sweep_end) ? arrival_cycle : sweep_end) + OPEN_MARGIN;
      expect_true(check, ready_edges < 0 || (ready_cycle >= sweep_end && ready_cycle <= open_by),
                  $sformatf("ingress_tready rose %0d core cycles after core_rst_n, the sweep takes %0d",
                            ready_cycle - release_cycle, SWEEP_CYCLES));
      if (word_cycles > worst_slow) worst_slow = word_cycles;
      if (ready_cycles > worst_slow_ready) worst_slow_ready = ready_cycles;
    end else begin
      expect_true(check, ready_cycles >= 1 && ready_cycles <= resend_bound,
                  $sformatf("ingress_tready rose %0d running ahb_hclk cycles after the restart, bound %0d",
                            ready_cycles, resend_bound));
      if (!ready_stopped && ready_cycles > worst_stopped) worst_stopped = ready_cycles;
    end

    $display("RESET FIGURE %s: word at the core after %0d, ingress_tready after %0d running ahb_hclk cycles %s %0d ps",
             scenario, word_cycles, ready_cycles, slow ? "from core_rst_n rising, S3 at" : "from the restart at",
             restart_phase);
    return $sformatf("CORE_RESET read set at poll %0d, word after %0d cycles, ingress_tready after %0d", seen_at,
                     word_cycles, ready_cycles);
  endfunction

  // --------------------------------------------------------------------------
  // Core reset with a control word and a read-back in the crossing
  // --------------------------------------------------------------------------

  // The last control word carries a counter load, and the RB_ENTRY write
  // of entry 44 is the last access before the reset. Entry 45 was read back
  // before it, so RB_DATA may hold entry 45 or the whole result for 44.
  task automatic case_core_reset(bit slow, bit words_odd, bit writes_odd, logic [9:0] load);
    string        scenario;
    string        resend_detail;
    string        readback_detail;
    bit           okay;
    bit           done;
    bit           taken;
    logic [31:0]  value;
    logic [319:0] data;
    logic [319:0] kept;
    logic [319:0] open_before;
    logic [319:0] expected;

    scenario = $sformatf("%s_words_%s_writes_%s", slow ? "slow" : "stopped", words_odd ? "odd" : "even",
                         writes_odd ? "odd" : "even");
    both_resets();
    scenario_start();

    // K 6 and the load, active after a strobe and its walk
    if (!words_odd) write_control(32'h0000_0031);
    write_control(32'h0000_0061);
    write_slot_load(load);
    expect_true("counter", (words % 2) == int'(words_odd), $sformatf("stimulus: %0d control words", words));
    strobe(1'b1);
    wait_walk(done);
    expect_true("counter", done, "walk before the reset not complete");
    walk_problems("counter");
    fabric_step(STATUS_SETTLE);
    ahb_read(STATUS_ADDRESS, value, okay);
    expect_true("counter", okay && value[25:16] === load,
                $sformatf("SLOT reads %0d before the reset, expected %0d", value[25:16], load));

    // entries 44 and 45
    sound(OPEN_ENTRY, taken);
    expect_true("readback", taken, "estimate for entry 44 not taken");
    sound(KEPT_ENTRY, taken);
    expect_true("readback", taken, "estimate for entry 45 not taken");
    core_step(40);
    repeat (writes_odd ? 2 : 1) begin
      read_back(KEPT_ENTRY, data, okay);
      expect_true("readback", okay && data === expected_entry(KEPT_ENTRY),
                  $sformatf("entry 45 reads %h before the reset, expected %h", data, expected_entry(KEPT_ENTRY)));
    end
    kept        = expected_entry(KEPT_ENTRY);
    open_before = expected_entry(OPEN_ENTRY);

    // reset
    if (slow) begin
      slow_reset(1'b1, 0.02, 60, okay);
    end else begin
      stopped_reset(1'b1, -1, okay);
    end
    expect_true("readback", okay, "RB_ENTRY write before the reset not answered OKAY");
    expect_true("readback", (entry_writes % 2) == int'(writes_odd),
                $sformatf("stimulus: %0d RB_ENTRY writes", entry_writes));
    resend_detail = check_resend(scenario, slow, "resend");

    // CTRL and RB_DATA
    ahb_read(CTRL_ADDRESS, value, okay);
    expect_true("forget_shift", okay && value === control_value,
                $sformatf("CTRL reads %h after the reset, expected %h", value, control_value));
    read_data(data, okay);
    expect_true("readback", okay, "RB_DATA read not answered OKAY");
    if (data === kept) begin
      readback_detail = "RB_DATA kept entry 45";
    end else if (data === open_before) begin
      readback_detail = "RB_DATA holds entry 44 from before the reset";
    end else begin
      readback_detail = "";
      expect_true("readback", 1'b0,
                  $sformatf("RB_DATA holds %h, neither entry 45 nor entry 44 from before the reset%s", data,
                            (data === expected_entry(OPEN_ENTRY)) ? " but entry 44 as swept" : ""));
    end

    // counter after a strobe and its walk
    fabric_step(WORD_SPACING);
    strobe(1'b1);
    wait_walk(done);
    expect_true("counter", done, "walk after the reset not complete");
    walk_problems("counter");
    fabric_step(STATUS_SETTLE);
    ahb_read(STATUS_ADDRESS, value, okay);
    expect_true("counter", okay && value[25:16] === model.slot_counter,
                $sformatf("SLOT reads %0d after the strobe, expected %0d", value[25:16], model.slot_counter));

    read_data(expected, okay);
    expect_true("readback", okay && expected === data, "RB_DATA changed after the restart");

    // The estimates are tagged with the counter as read, so that a wrong
    // counter fails only the counter check.
    model.slot_counter = value[25:16];
    repeat (3) begin
      sound(FRESH_ENTRY, taken);
      expect_true("forget_shift", taken, "estimate after the reset not taken");
    end
    core_step(SOUNDING_SETTLE);
    read_back(FRESH_ENTRY, data, okay);
    expected = expected_entry(FRESH_ENTRY);
    expect_true("forget_shift", okay && data === expected,
                $sformatf("entry %0d reads %s, expected %s of K %0d", FRESH_ENTRY, accumulators(data),
                          accumulators(expected), control_k(control_value)));
    walk_problems("forget_shift");

    case_end(scenario, "resend", resend_detail);
    case_end(scenario, "forget_shift",
             $sformatf("CTRL %h, %s of K %0d", control_value, accumulators(data), control_k(control_value)));
    case_end(scenario, "counter", $sformatf("SLOT %0d after the load of %0d and the reset", value[25:16], load));
    case_end(scenario, "readback", readback_detail);
  endtask

  // --------------------------------------------------------------------------
  // ENABLE 0 made active before the reset
  // --------------------------------------------------------------------------

  task automatic case_enable_off(bit slow, bit words_odd);
    string       scenario;
    bit          okay;
    logic [31:0] value;

    scenario = $sformatf("%s_words_%s", slow ? "slow" : "stopped", words_odd ? "odd" : "even");
    both_resets();
    scenario_start();
    if (words_odd) write_control(32'h0000_0030);
    write_control(32'h0000_0020);
    expect_true("enable_off", (words % 2) == int'(words_odd), $sformatf("stimulus: %0d control words", words));
    strobe(1'b1);
    core_step(100);
    expect_true("enable_off", ingress_tready === 1'b0, "ingress_tready high before the reset with ENABLE 0");

    if (slow) begin
      slow_reset(1'b0, 0.02, 60, okay);
    end else begin
      stopped_reset(1'b0, -1, okay);
    end

    ahb_read(CTRL_ADDRESS, value, okay);
    expect_true("enable_off", okay && value === control_value,
                $sformatf("CTRL reads %h after the reset, expected %h", value, control_value));
    fabric_step(WORD_SPACING);
    strobe(1'b1);
    core_step(CLOSED_CYCLES);
    expect_true("enable_off", ready_edges < 0,
                $sformatf("ingress_tready rose %0d core cycles after core_rst_n rose", ready_cycle - release_cycle));
    walk_problems("enable_off");
    fabric_step(STATUS_SETTLE);
    ahb_read(COUNTS_ADDRESS, value, okay);
    expect_true("enable_off", okay && value[31:16] === 16'd0,
                $sformatf("WALKS reads %0d after the reset", value[31:16]));
    case_end(scenario, "enable_off", "no walk and the port closed after the reset and a strobe");
  endtask

  // --------------------------------------------------------------------------
  // Core reset seen by the fabric, which stops before it sees the end
  // --------------------------------------------------------------------------

  // ahb_hclk runs at 6 ns cycles until STATUS reads CORE_RESET, and stops
  // behind that read while core_rst_n is still low. The fabric's answer then
  // stays asserted for the whole stop, and the root gate must still close
  // once the sweep has ended and the core has been quiet for eight cycles.
  task automatic case_seen_then_stopped();
    string       scenario;
    string       detail;
    logic [31:0] value;
    bit          okay;
    real         stopped_at;
    int          polls;
    int          window_start;
    int          window_edges;
    int          window_closed;
    int          window_gated;

    scenario = "seen_then_stopped";
    both_resets();
    scenario_start();
    write_control(32'h0000_0061);

    fabric_align();
    ahb_low = SLOW_LOW;
    core_step();
    start_core_reset();
    polls = 0;
    do begin
      ahb_read(STATUS_ADDRESS, value, okay);
      polls++;
    end while (value[3] !== 1'b1 && polls < 20);
    expect_true("resend", value[3] === 1'b1, "STATUS.CORE_RESET not read as set at 6 ns cycles");
    ahb_stopped = 1'b1;
    ahb_low     = FAST_LOW;
    stopped_at  = $realtime;
    core_step(STOPPED_RESET_CYCLES);
    end_core_reset();

    // Root gate from the end of the sweep to the restart. The window opens
    // eight cycles after the earliest closing, as slack for the sweep's end.
    gate_first_closed = -1;
    gate_watch        = 1'b1;
    window_start      = SWEEP_CYCLES + QUIET_CYCLES + CLOSE_MARGIN;
    while (core_cycle < release_cycle + window_start) core_step();
    window_edges  = gate_edges;
    window_closed = gate_closed_edges;
    window_gated  = gated_clock_edges;
    while ($realtime < stopped_at + STOP_LENGTH) core_step();
    gate_watch    = 1'b0;
    window_edges  = gate_edges - window_edges;
    window_closed = gate_closed_edges - window_closed;
    window_gated  = gated_clock_edges - window_gated;
    expect_true("root_gate", window_edges > 0 && window_closed == window_edges && window_gated == 0,
                $sformatf("root gate closed at %0d of %0d core edges of the stop from core cycle %0d, %0d gated edges",
                          window_closed, window_edges, window_start, window_gated));
    expect_true("root_gate", dut.core_clock_enable === 1'b0,
                $sformatf("root gate enable %b at the restart", dut.core_clock_enable));

    @(ahb_tick);
    restart_phase = core_phase();
    #0.3;
    poll_status(POLL_CYCLES, 1'b1);
    detail = check_resend(scenario, 1'b0, "resend");
    ahb_read(CTRL_ADDRESS, value, okay);
    expect_true("resend", okay && value === control_value,
                $sformatf("CTRL reads %h after the reset, expected %h", value, control_value));
    walk_problems("resend");
    case_end(scenario, "resend", detail);
    case_end(scenario, "root_gate",
             $sformatf("closed at %0d of %0d core edges of the stop from core cycle %0d, first at %0d, %0d gated edges",
                       window_closed, window_edges, window_start, gate_first_closed - release_cycle, window_gated));
  endtask

  // --------------------------------------------------------------------------
  // Re-sent word over the phases of the reset
  // --------------------------------------------------------------------------

  // Stopped: the restart steps through the core cycle. Slow: S3 steps
  // through the core cycle and the fall through the 6 ns cycle, so that
  // the reset ends before, at and after the fabric has seen it.
  task automatic case_resend_phases(bit slow);
    string scenario;
    string detail;
    bit    okay;
    int    least;
    int    most;
    int    cycles;

    scenario = slow ? "slow" : "stopped";
    least    = 1000;
    most     = -1;
    scenario_start();
    for (int step = 0; step < PHASE_STEPS; step++) begin
      both_resets();
      write_control(32'h0000_0061);
      if (slow) begin
        slow_reset(1'b0, 0.02 + 0.75 * step, (CORE_PERIOD_PS * step) / PHASE_STEPS, okay);
      end else begin
        stopped_reset(1'b0, (CORE_PERIOD_PS * step) / PHASE_STEPS, okay);
      end
      problem_prefix = $sformatf("phase %0d: ", step);
      detail = check_resend($sformatf("%s_phase_%0d", scenario, step), slow, "resend_phases");
      problem_prefix = "";
      cycles = slow ? arrival_edges - release_edges : ready_edges - restart_edges;
      if (cycles < least) least = cycles;
      if (cycles > most) most = cycles;
    end
    case_end(scenario, "resend_phases", $sformatf("%0d phases, %s %0d to %0d running ahb_hclk cycles", PHASE_STEPS,
                                                  slow ? "word at the core after" : "ingress_tready after", least,
                                                  most));
  endtask

  // --------------------------------------------------------------------------
  // Counter load received before a fabric reset
  // --------------------------------------------------------------------------

  // K 6 is active, and a word with K 3 and a load of 600 has reached the
  // core when the fabric reset comes. K 6 must hold until the word sent
  // again (ENABLE 1, K 0) takes effect at the strobe.
  task automatic case_fabric_reset();
    bit           okay;
    bit           done;
    bit           taken;
    logic [31:0]  value;
    logic [31:0]  slot_load;
    logic [319:0] data;
    logic [319:0] expected;

    both_resets();
    scenario_start();
    write_control(32'h0000_0061);
    strobe(1'b1);
    wait_walk(done);
    expect_true("load_dropped", done, "walk before the fabric reset not complete");

    write_control(32'h0000_0031);
    ahb_write(SLOT_LOAD_ADDRESS, 32'd600, okay);
    fabric_step(LOAD_SETTLE);
    fabric_reset();
    fabric_step(STATUS_SETTLE);

    // K 6 still active
    repeat (3) begin
      sound(FRESH_ENTRY, taken);
      expect_true("load_dropped", taken, "estimate after the fabric reset not taken");
    end
    core_step(SOUNDING_SETTLE);
    read_back(FRESH_ENTRY, data, okay);
    expected = expected_entry(FRESH_ENTRY);
    expect_true("load_dropped", okay && data === expected,
                $sformatf("entry %0d reads %s, expected %s of K 6", FRESH_ENTRY, accumulators(data),
                          accumulators(expected)));

    // counter
    strobe(1'b1);
    wait_walk(done);
    expect_true("load_dropped", done, "walk after the fabric reset not complete");
    walk_problems("load_dropped");
    fabric_step(STATUS_SETTLE);
    ahb_read(STATUS_ADDRESS, value, okay);
    ahb_read(SLOT_LOAD_ADDRESS, slot_load, okay);
    expect_true("load_dropped", value[25:16] === model.slot_counter,
                $sformatf("SLOT reads %0d after the strobe while SLOT_LOAD reads %0d, expected %0d", value[25:16],
                          slot_load[9:0], model.slot_counter));
    expect_true("load_dropped", slot_load === 32'd0, $sformatf("SLOT_LOAD reads %0d", slot_load));
    ahb_read(CTRL_ADDRESS, value, okay);
    expect_true("load_dropped", value === 32'h0000_0001, $sformatf("CTRL reads %h after the fabric reset", value));
    case_end("fabric_reset", "load_dropped", $sformatf("SLOT %0d after the strobe, K 6 kept until it",
                                                       model.slot_counter));
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  initial begin
    int seed;

    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("resend_bound=%d", resend_bound)) resend_bound = RESEND_BOUND;
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ longint'(seed) * 64'h0000_0100_0000_01B3;
    repeat (4) void'(random_word());
    model = new();

    // clock mode, parity of control words, parity of RB_ENTRY writes
    for (int index = 0; index < 8; index++) begin
      case_core_reset(index[2], index[1], index[0], 10'(500 + 37 * index));
    end
    for (int index = 0; index < 4; index++) begin
      case_enable_off(index[1], index[0]);
    end
    case_seen_then_stopped();
    case_resend_phases(1'b0);
    case_resend_phases(1'b1);
    case_fabric_reset();

    $display("RESET FIGURE worst: ingress_tready %0d running ahb_hclk cycles after a stopped clock's restart",
             worst_stopped);
    $display("RESET FIGURE worst: word at the core %0d running ahb_hclk cycles after a reset at 6 ns, %s %0d",
             worst_slow, "ingress_tready held by the sweep until", worst_slow_ready);
    $finish;
  end

  initial begin
    #200000;
    $display("RESET ERROR: watchdog at %0.3f ns, %0d cases run", $realtime, cases_run);
    cases_failed++;
    $finish;
  end

  // --------------------------------------------------------------------------
  // Verdict
  // --------------------------------------------------------------------------

  final begin
    if (cases_failed == 0 && cases_run == CASES) begin
      $display("RESET CROSSING PASS: %0d cases, bound %0d cycles", cases_run, resend_bound);
    end else begin
      $display("RESET CROSSING FAIL: %0d of %0d cases failed, %0d expected", cases_failed, cases_run, CASES);
      $error("reset crossing check failed");
    end
  end

endmodule
