// ----------------------------------------------------------------------------
// wake_tb.sv  Directed wake cases of the root gate, in lockstep
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module root_gate_wake;

  import srstrack_model_pkg::*;

  localparam int MACROS = 12;

  localparam real CORE_START  = 1.0;
  localparam real AHB_START   = 0.37;
  localparam int  CORE_PERIOD_PS = 709;
  localparam int  AHB_PERIOD_PS  = 2000;

  // minimum reset lengths of the interface
  localparam int CORE_RESET_CYCLES = 16;
  localparam int AHB_RESET_CYCLES  = 4;

  localparam int IDLE_CYCLES     = 20;
  localparam int SWEEP_CYCLES    = 256;
  localparam int WALK_LIMIT      = 2080;
  localparam int WRITEBACK_CYCLES = 14;
  localparam int STATUS_SETTLE   = 40;

  localparam logic [11:0] CTRL_ADDRESS     = 12'h000;
  localparam logic [11:0] STATUS_ADDRESS   = 12'h008;
  localparam logic [11:0] COUNTS_ADDRESS   = 12'h00C;
  localparam logic [11:0] ENTRY_ADDRESS    = 12'h010;
  localparam logic [11:0] DATA_ADDRESS     = 12'h020;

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
  logic         ahb_hold = 1'b0;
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

  logic         reference_ingress_tready;
  logic         reference_egress_tvalid;
  logic [255:0] reference_egress_tdata;
  logic         reference_egress_tlast;
  logic         reference_ahb_hreadyout;
  logic         reference_ahb_hresp;
  logic  [31:0] reference_ahb_hrdata;
  logic  [15:0] reference_scan_out;

  // --------------------------------------------------------------------------
  // Design and reference copy
  // --------------------------------------------------------------------------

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

  srstrack reference (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .ingress_tvalid (ingress_tvalid),
    .ingress_tready (reference_ingress_tready),
    .ingress_tdata  (ingress_tdata),
    .egress_tvalid  (reference_egress_tvalid),
    .egress_tready  (egress_tready),
    .egress_tdata   (reference_egress_tdata),
    .egress_tlast   (reference_egress_tlast),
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
    .ahb_hreadyout  (reference_ahb_hreadyout),
    .ahb_hresp      (reference_ahb_hresp),
    .ahb_hrdata     (reference_ahb_hrdata),
    .scan_en        (1'b0),
    .scan_in        (16'h0000),
    .scan_out       (reference_scan_out)
  );

  initial force reference.core_clock_enable = 1'b1;

  lockstep_compare compare (
    .core_clk                 (core_clk),
    .ahb_hclk                 (ahb_hclk),
    .design_ingress_tready    (ingress_tready),
    .design_egress_tvalid     (egress_tvalid),
    .design_egress_tdata      (egress_tdata),
    .design_egress_tlast      (egress_tlast),
    .design_ahb_hreadyout     (ahb_hreadyout),
    .design_ahb_hresp         (ahb_hresp),
    .design_ahb_hrdata        (ahb_hrdata),
    .design_scan_out          (scan_out),
    .reference_ingress_tready (reference_ingress_tready),
    .reference_egress_tvalid  (reference_egress_tvalid),
    .reference_egress_tdata   (reference_egress_tdata),
    .reference_egress_tlast   (reference_egress_tlast),
    .reference_ahb_hreadyout  (reference_ahb_hreadyout),
    .reference_ahb_hresp      (reference_ahb_hresp),
    .reference_ahb_hrdata     (reference_ahb_hrdata),
    .reference_scan_out       (reference_scan_out)
  );

  // --------------------------------------------------------------------------
  // Clocks and gate monitor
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

  // held low while ahb_hold is set
  initial begin
    #(AHB_START);
    forever begin
      ahb_hclk = !ahb_hold;
      #1.0;
      ahb_hclk = 1'b0;
      #1.0;
    end
  end

  logic [MACROS-1:0] macro_clk;
  logic [MACROS-1:0] macro_ce;
  logic [MACROS-1:0] macro_we;
  logic        [7:0] macro_addr [MACROS];
  logic      [127:0] macro_wd   [MACROS];
  logic      [127:0] macro_rd   [MACROS];

`define SRAM_ROOT dut
`include "sram_taps.svh"

  root_gate_monitor monitor (
    .core_clk      (core_clk),
    .ahb_hclk      (ahb_hclk),
    .core_rst_n    (core_rst_n),
    .enable        (dut.core_clock_enable),
    .gated_clk     (dut.core_gated_clk),
    .always_on_clk (dut.core_always_on_clk),
    .macro_clk     (macro_clk),
    .slot_strobe   (slot_strobe),
    .egress_tvalid (egress_tvalid),
    .egress_tready (egress_tready),
    .egress_tlast  (egress_tlast)
  );

  int reference_closed;

  always @(posedge core_clk) begin
    #0.05;
    if (reference.core_gated_clk !== 1'b1) reference_closed++;
  end

`define DESIGN_ROOT dut
`define REFERENCE_ROOT reference
`include "memory_compare.svh"
`include "state_compare.svh"

  always @(posedge core_clk) compare_state(1'b0);
  always @(posedge ahb_hclk) compare_state(1'b1);

  // --------------------------------------------------------------------------
  // Core edge bookkeeping
  // --------------------------------------------------------------------------

  srstrack_model model;
  word_t         expected_beats [$];

  int  core_cycle;
  int  closed_run;
  bit  gate_open;
  int  accepted;
  int  accepted_cycle;
  bit  accepted_applied;
  int  strobe_cycle;
  int  walk_end_cycle;
  int  walk_beats;
  int  walk_errors;
  int  control_arrivals;

  // Values are read as they stand before the edge. Tasks read these counts
  // only after a short delay, once this block has run for the edge.
  always @(posedge core_clk) begin
    core_cycle++;
    gate_open = dut.core_clock_enable === 1'b1;
    closed_run = (dut.core_clock_enable === 1'b0) ? closed_run + 1 : 0;
    if (dut.control_received === 1'b1) control_arrivals++;

    if (slot_strobe === 1'b1) strobe_cycle = core_cycle;

    if (egress_tvalid === 1'b1 && egress_tready === 1'b1) begin
      walk_beats++;
      if (expected_beats.size() == 0) begin
        walk_errors++;
        $display("WAKE ERROR: %0.3f ns: egress beat %h with no walk expected", $realtime, egress_tdata);
      end else begin
        word_t expected;
        expected = expected_beats.pop_front();
        if (egress_tdata !== expected || egress_tlast !== (expected[233:224] == 10'd1023)) begin
          walk_errors++;
          if (walk_errors <= 10) begin
            $display("WAKE ERROR: %0.3f ns: entry %0d of the walk: got %h last %b, expected %h", $realtime,
                     expected[233:224], egress_tdata, egress_tlast, expected);
          end
        end
      end
      if (egress_tlast === 1'b1) walk_end_cycle = core_cycle;
    end

    if (ingress_tvalid === 1'b1 && ingress_tready === 1'b1) begin
      accepted++;
      accepted_cycle   = core_cycle;
      accepted_applied = model.accept(ingress_tdata);
      #0.05;
      ingress_tvalid = 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Waits
  // --------------------------------------------------------------------------

  // Stimulus never changes within 20 ps of a rising edge of either clock,
  // so that no input races its sampling edge.
  task automatic clear_of_edges();
    int now_ps;
    int core_phase;
    int fabric_phase;
    now_ps       = int'($realtime * 1000.0);
    core_phase   = (now_ps - int'(CORE_START * 1000.0)) % CORE_PERIOD_PS;
    fabric_phase = (now_ps - int'(AHB_START * 1000.0)) % AHB_PERIOD_PS;
    if (core_phase < 20 || core_phase > CORE_PERIOD_PS - 20 || fabric_phase < 20
        || fabric_phase > AHB_PERIOD_PS - 20) begin
      #0.04;
    end
  endtask

  task automatic core_step(int count = 1);
    repeat (count) @(posedge core_clk);
    #0.1;
  endtask

  // Waits until the gate has been closed at the given number of edges in a
  // row. Returns 0 at the limit.
  task automatic wait_idle(output bit reached, input int cycles = IDLE_CYCLES, input int limit = 20000);
    int waited;
    waited  = 0;
    reached = 1'b0;
    while (waited < limit) begin
      core_step();
      waited++;
      if (closed_run >= cycles) begin
        reached = 1'b1;
        return;
      end
    end
  endtask

  // Waits for the cycle in which the gate closes: the edge just passed was
  // open and the enable now reads low, so the next edge is the first closed
  // one. Returns 100 ps after that edge, the time at which stimulus for the
  // first closed edge is driven, or at once if the current cycle is one.
  task automatic wait_closing(output bit reached, input int limit = 20000);
    int waited;
    waited  = 0;
    reached = gate_open && dut.core_clock_enable === 1'b0;
    while (!reached && waited < limit) begin
      @(posedge core_clk);
      #0.06;
      waited++;
      reached = gate_open && dut.core_clock_enable === 1'b0;
      #0.04;
    end
  endtask

  // cycles from now until the first open edge, or -1 within the limit
  task automatic wait_open(output int cycles, input int limit = 200);
    cycles = -1;
    for (int waited = 1; waited <= limit; waited++) begin
      core_step();
      if (gate_open) begin
        cycles = waited;
        return;
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // Stream stimulus
  // --------------------------------------------------------------------------

  longint unsigned random_state;
  int              next_entry;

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

  // Every beat goes to an entry not sounded before, so the forgetting
  // shift never changes a result.
  function automatic int fresh_entry();
    next_entry = (next_entry + 37) % Entries;
    return next_entry;
  endfunction

  function automatic word_t make_beat(int entry, logic [9:0] tag, state_t samples);
    word_t beat;
    beat          = '0;
    beat[191:0]   = samples;
    beat[201:192] = entry[9:0];
    beat[211:202] = tag;
    return beat;
  endfunction

  // The beat is offered at once, for the next edge.
  task automatic offer_beat(word_t beat);
    clear_of_edges();
    ingress_tdata  = beat;
    ingress_tvalid = 1'b1;
  endtask

  task automatic wait_accepted(output int cycles, input int limit = 100);
    int previous;
    previous = accepted;
    cycles = -1;
    for (int waited = 1; waited <= limit; waited++) begin
      core_step();
      if (accepted != previous) begin
        cycles = waited;
        return;
      end
    end
  endtask

  // A strobe into an idle core closes the slot and starts a walk, whose
  // words the model gives.
  task automatic strobe();
    logic [9:0] closed_slot;
    clear_of_edges();
    closed_slot = model.slot_counter;
    model.advance_counter(1'b0, '0);
    model.walk(closed_slot, expected_beats);
    slot_strobe = 1'b1;
    core_step();
    slot_strobe = 1'b0;
  endtask

  // cycles from the strobe edge to the TLAST beat, or -1
  task automatic wait_walk(output int cycles, input int limit = 4000);
    int previous;
    previous = walk_end_cycle;
    cycles = -1;
    repeat (limit) begin
      core_step();
      if (walk_end_cycle != previous) begin
        cycles = walk_end_cycle - strobe_cycle;
        return;
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // Bus
  // --------------------------------------------------------------------------

  // The address phase is driven at once, so that a caller can place it in
  // a given fabric cycle. The data phase follows after the address edge.
  task automatic ahb_transfer(bit write, logic [11:0] address, logic [31:0] data, output logic [31:0] read_data,
                              output bit okay);
    clear_of_edges();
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
    ahb_transfer(1'b1, address, data, ignored, okay);
  endtask

  task automatic ahb_read(logic [11:0] address, output logic [31:0] data, output bit okay);
    ahb_transfer(1'b0, address, '0, data, okay);
  endtask

  task automatic fabric_step(int count);
    repeat (count) @(posedge ahb_hclk);
    #0.3;
  endtask

  // Read-back of one entry: the write starts it, STATUS shows RB_BUSY until
  // the words have arrived, and the ten data words then hold them.
  task automatic read_back_data(output logic [319:0] data, output bit okay);
    logic [31:0] status;
    logic [31:0] word;
    bit          word_okay;
    int          polls;

    okay  = 1'b1;
    polls = 0;
    do begin
      ahb_read(STATUS_ADDRESS, status, word_okay);
      okay &= word_okay;
      polls++;
    end while (status[4] !== 1'b0 && polls < 200);
    if (status[4] !== 1'b0) okay = 1'b0;
    for (int index = 0; index < 10; index++) begin
      ahb_read(DATA_ADDRESS + 12'(4 * index), word, word_okay);
      okay &= word_okay;
      data[index*32 +: 32] = word;
    end
  endtask

  function automatic logic [319:0] expected_entry(int entry);
    return {model.accumulator_word(entry), model.state[entry]};
  endfunction

  // --------------------------------------------------------------------------
  // Case bookkeeping
  // --------------------------------------------------------------------------

  int    case_mismatches;
  int    case_errors;
  int    case_walk_errors;
  string case_problems;
  int    cases_run;
  int    cases_failed;
  logic [31:0] control_value;

  task automatic case_start();
    case_mismatches  = compare.mismatches + state_mismatches;
    case_errors      = monitor.errors;
    case_walk_errors = walk_errors;
    case_problems    = "";
  endtask

  function automatic void problem(string text);
    case_problems = {case_problems, case_problems == "" ? "" : "; ", text};
  endfunction

  function automatic void expect_true(bit condition, string text);
    if (!condition) problem(text);
  endfunction

  function automatic void case_end(string name, string detail);
    if (compare.mismatches + state_mismatches != case_mismatches) begin
      problem($sformatf("%0d lockstep mismatches", compare.mismatches + state_mismatches - case_mismatches));
    end
    if (monitor.errors != case_errors) problem($sformatf("%0d gate monitor errors", monitor.errors - case_errors));
    if (walk_errors != case_walk_errors) problem($sformatf("%0d egress errors", walk_errors - case_walk_errors));
    cases_run++;
    if (case_problems == "") begin
      $display("WAKE CASE %s: PASS %s", name, detail);
    end else begin
      cases_failed++;
      $display("WAKE CASE %s: FAIL %s", name, case_problems);
    end
  endfunction

  task automatic idle_before();
    bit reached;
    wait_idle(reached);
    expect_true(reached, $sformatf("gate not closed for %0d cycles before the case", IDLE_CYCLES));
  endtask

  // The access after a case: a beat offered and a CTRL read started in the
  // first cycle after the case ends. The beat must be taken and the read
  // answered with the register's value.
  task automatic access_after(string where, bit beat_expected = 1'b1, int accept_limit = 4);
    int          cycles;
    logic [31:0] data;
    bit          okay;
    word_t       beat;

    beat = make_beat(fresh_entry(), model.slot_counter, random_samples());
    offer_beat(beat);
    fork
      ahb_read(CTRL_ADDRESS, data, okay);
      wait_accepted(cycles, 400);
    join
    expect_true(okay && data === control_value,
                $sformatf("CTRL read %s reads %h, expected %h", where, data, control_value));
    expect_true(cycles >= 1 && cycles <= accept_limit,
                $sformatf("beat %s taken after %0d cycles, limit %0d", where, cycles, accept_limit));
    expect_true(accepted_applied, $sformatf("beat %s not applied", where));
  endtask

  // --------------------------------------------------------------------------
  // Cases without reset
  // --------------------------------------------------------------------------

  int first_entry;

  // A lone beat moves into the ingress register at the edge that it opens,
  // and the gate must stay open until its write-back.
  task automatic case_estimate();
    int cycles;
    int opened;
    int open_start;
    int open_cycles;
    bit reached;
    bit held;

    case_start();
    idle_before();
    first_entry = fresh_entry();
    offer_beat(make_beat(first_entry, model.slot_counter, random_samples()));
    wait_accepted(cycles, 1);
    expect_true(cycles == 1, "beat not taken at the first closed edge");
    expect_true(accepted_applied, "beat not applied by the model");
    wait_open(opened, 1);
    expect_true(opened == 1, "gate not open at the edge after the beat");
    open_start = core_cycle;
    wait_closing(reached);
    open_cycles = core_cycle - open_start + 1;
    held = dut.estimate_valid !== 1'b0 || dut.ingress_occupied !== 1'b0;
    expect_true(reached, "gate never closed again");
    expect_true(!held, "gate closing with the estimate still held");
    expect_true(open_cycles > WRITEBACK_CYCLES, $sformatf("gate open only %0d cycles", open_cycles));
    access_after("after the estimate");
    case_end("estimate", $sformatf("beat taken at the closed edge, gate open %0d cycles", open_cycles));
  endtask

  task automatic case_estimate_readback();
    int          cycles;
    bit          reached;
    bit          okay;
    int          entry;
    logic [319:0] data;

    case_start();
    idle_before();
    entry = fresh_entry();
    offer_beat(make_beat(entry, model.slot_counter, random_samples()));
    wait_accepted(cycles, 1);
    expect_true(cycles == 1, "beat not taken at the first closed edge");
    ahb_write(ENTRY_ADDRESS, 32'(entry), okay);
    expect_true(okay, "RB_ENTRY write not answered OKAY");
    wait_closing(reached);
    expect_true(reached, "gate never closed again");
    access_after("after the read-back");
    read_back_data(data, okay);
    expect_true(okay, "read-back not answered or RB_BUSY stuck");
    expect_true(data === expected_entry(entry),
                $sformatf("entry %0d reads %h, expected %h", entry, data, expected_entry(entry)));
    case_end("estimate_readback", $sformatf("entry %0d read back as sounded", entry));
  endtask

  task automatic case_stale();
    int          cycles;
    int          opened;
    bit          reached;
    bit          okay;
    logic [31:0] counts;

    case_start();
    idle_before();
    offer_beat(make_beat(fresh_entry(), model.slot_counter + 10'd3, random_samples()));
    wait_accepted(cycles, 1);
    expect_true(cycles == 1, "stale beat not taken at the first closed edge");
    expect_true(!accepted_applied, "stale beat applied by the model");
    wait_open(opened, 2);
    expect_true(opened >= 1, "gate not opened by the stale beat");
    wait_closing(reached);
    expect_true(reached, "gate never closed again");
    access_after("after the stale beat");
    fabric_step(STATUS_SETTLE);
    ahb_read(COUNTS_ADDRESS, counts, okay);
    expect_true(okay && counts === {16'(model.walks), 16'(model.dropped)},
                $sformatf("COUNTS reads %h, expected WALKS %0d DROPPED %0d", counts, model.walks, model.dropped));
    case_end("stale", $sformatf("DROPPED %0d", counts[15:0]));
  endtask

  task automatic case_strobe();
    int cycles;
    bit reached;

    case_start();
    idle_before();
    strobe();
    wait_walk(cycles);
    expect_true(cycles > 0 && cycles <= WALK_LIMIT, $sformatf("walk took %0d cycles", cycles));
    expect_true(expected_beats.size() == 0, $sformatf("%0d walk beats missing", expected_beats.size()));
    wait_closing(reached);
    expect_true(reached, "gate never closed after the walk");
    access_after("after the walk");
    case_end("strobe", $sformatf("walk of 1,024 beats in %0d cycles", cycles));
  endtask

  task automatic case_control_write();
    int          arrivals;
    int          opened;
    bit          reached;
    bit          okay;

    case_start();
    idle_before();
    arrivals = control_arrivals;
    control_value = 32'h0000_0021;
    ahb_write(CTRL_ADDRESS, control_value, okay);
    expect_true(okay, "CTRL write not answered OKAY");
    wait_open(opened, 40);
    expect_true(opened > 0, "gate not opened by the control word");
    wait_closing(reached);
    expect_true(reached, "gate never closed again");
    expect_true(control_arrivals > arrivals, "control word never received by the core");
    access_after("after the control write");
    case_end("control_write", "word received, CTRL reads 0x21");
  endtask

  task automatic case_readback();
    bit           reached;
    bit           okay;
    logic [319:0] data;

    case_start();
    idle_before();
    ahb_write(ENTRY_ADDRESS, 32'(first_entry), okay);
    expect_true(okay, "RB_ENTRY write not answered OKAY");
    wait_closing(reached);
    expect_true(reached, "gate never closed again");
    access_after("after the read-back");
    read_back_data(data, okay);
    expect_true(okay, "read-back not answered or RB_BUSY stuck");
    expect_true(data === expected_entry(first_entry),
                $sformatf("entry %0d reads %h, expected %h", first_entry, data, expected_entry(first_entry)));
    case_end("readback", $sformatf("entry %0d read back after the walk", first_entry));
  endtask

  // --------------------------------------------------------------------------
  // Reset cases
  // --------------------------------------------------------------------------

  // Brings the gate to the cycle in which it closes, after a beat.
  task automatic to_closing(string where);
    int cycles;
    bit reached;
    offer_beat(make_beat(fresh_entry(), model.slot_counter, random_samples()));
    wait_accepted(cycles, 4);
    wait_closing(reached);
    expect_true(reached, $sformatf("gate never closed before %s", where));
  endtask

  task automatic hold_core_reset();
    clear_of_edges();
    core_rst_n = 1'b0;
    model.reset();
    expected_beats.delete();
    repeat (CORE_RESET_CYCLES) @(posedge core_clk);
    #0.1;
    core_rst_n = 1'b1;
  endtask

  // The register keeps its reset value in the first cycle after the reset.
  task automatic hold_fabric_reset();
    clear_of_edges();
    ahb_hresetn = 1'b0;
    control_value = 32'h0000_0001;
    repeat (AHB_RESET_CYCLES) @(posedge ahb_hclk);
    #0.2;
    ahb_hresetn = 1'b1;
  endtask

  task automatic after_core_reset(string where);
    int          cycles;
    word_t       beat;
    logic [31:0] status;
    bit          okay;

    beat = make_beat(fresh_entry(), 10'd0, random_samples());
    offer_beat(beat);
    fork
      ahb_read(STATUS_ADDRESS, status, okay);
      wait_accepted(cycles, SWEEP_CYCLES + 60);
    join
    expect_true(okay, $sformatf("STATUS read %s not answered OKAY", where));
    expect_true(cycles > SWEEP_CYCLES && cycles <= SWEEP_CYCLES + 60,
                $sformatf("beat %s taken after %0d cycles, not just after the sweep", where, cycles));
    expect_true(accepted_applied, $sformatf("beat %s not applied", where));
  endtask

  task automatic after_fabric_reset(string where);
    int          cycles;
    logic [31:0] data;
    bit          okay;

    offer_beat(make_beat(fresh_entry(), model.slot_counter, random_samples()));
    fork
      ahb_read(CTRL_ADDRESS, data, okay);
      wait_accepted(cycles, 4);
    join
    expect_true(okay && data === 32'h0000_0001,
                $sformatf("CTRL read %s reads %h, expected the reset value 1", where, data));
    expect_true(cycles >= 1 && cycles <= 4, $sformatf("beat %s taken after %0d cycles", where, cycles));
    expect_true(accepted_applied, $sformatf("beat %s not applied", where));
  endtask

  task automatic check_counts(string where);
    logic [31:0] counts;
    bit          okay;
    bit          reached;
    wait_idle(reached);
    expect_true(reached, $sformatf("gate not closed %s", where));
    fabric_step(STATUS_SETTLE);
    ahb_read(COUNTS_ADDRESS, counts, okay);
    expect_true(okay && counts === {16'(model.walks), 16'(model.dropped)},
                $sformatf("COUNTS %s reads %h, expected WALKS %0d DROPPED %0d", where, counts, model.walks,
                          model.dropped));
  endtask

  // closing selects the cycle in which the gate closes, else the reset
  // comes after the idle stretch.
  task automatic case_core_reset(bit closing);
    string name;
    int    opened;

    name = closing ? "core_reset_closing" : "core_reset_closed";
    case_start();
    idle_before();
    if (closing) to_closing(name);
    fork
      hold_core_reset();
      wait_open(opened, 1);
    join
    expect_true(opened == 1, "gate not open at the first edge in reset");
    after_core_reset("after the core reset");
    check_counts("after the core reset");
    case_end(name, "gate open at the reset edge, beat taken after the sweep, counts cleared");
  endtask

  task automatic case_fabric_reset(bit closing);
    string name;
    int    opened;

    name = closing ? "fabric_reset_closing" : "fabric_reset_closed";
    case_start();
    idle_before();
    if (closing) to_closing(name);
    fork
      hold_fabric_reset();
      wait_open(opened, 4);
    join
    expect_true(opened >= 1, "gate not opened by the fabric reset");
    after_fabric_reset("after the fabric reset");
    check_counts("after the fabric reset");
    case_end(name, $sformatf("gate open %0d cycles after the reset, CTRL at its reset value", opened));
  endtask

  // Each reset keeps its own minimum length, so the fabric reset ends first
  // and its access comes while the core is still in reset.
  task automatic case_both_resets(bit closing);
    string       name;
    int          opened;
    int          cycles;
    logic [31:0] data;
    bit          okay;

    name = closing ? "both_resets_closing" : "both_resets_closed";
    case_start();
    idle_before();
    if (closing) to_closing(name);
    fork
      begin
        hold_core_reset();
        offer_beat(make_beat(fresh_entry(), 10'd0, random_samples()));
        wait_accepted(cycles, SWEEP_CYCLES + 60);
      end
      begin
        hold_fabric_reset();
        ahb_read(CTRL_ADDRESS, data, okay);
      end
      wait_open(opened, 1);
    join
    expect_true(opened == 1, "gate not open at the first edge in reset");
    expect_true(okay && data === 32'h0000_0001,
                $sformatf("CTRL read after the fabric reset reads %h, expected the reset value 1", data));
    expect_true(cycles > SWEEP_CYCLES && cycles <= SWEEP_CYCLES + 60,
                $sformatf("beat after both resets taken after %0d cycles, not just after the sweep", cycles));
    expect_true(accepted_applied, "beat after both resets not applied");
    check_counts("after both resets");
    case_end(name, "gate open at the reset edge, CTRL at its reset value, counts cleared");
  endtask

  // --------------------------------------------------------------------------
  // Walk with the fabric clock stopped
  // --------------------------------------------------------------------------

  // The status word changes with the walk and its handshake stays open
  // while ahb_hclk is stopped, which must not keep the gate open.
  task automatic case_fabric_stop_walk();
    int          cycles;
    int          stopped_closed;
    bit          reached;
    bit          okay;
    logic [31:0] status;
    logic [31:0] counts;
    logic [31:0] expected_status;

    case_start();
    idle_before();
    @(negedge ahb_hclk);
    ahb_hold = 1'b1;
    core_step(4);
    strobe();
    wait_walk(cycles);
    expect_true(cycles > 0 && cycles <= WALK_LIMIT, $sformatf("walk took %0d cycles", cycles));
    wait_closing(reached);
    expect_true(reached, "gate never closed after the walk with ahb_hclk stopped");
    stopped_closed = monitor.stop_closed_cycles;
    wait_idle(reached);
    expect_true(reached, "gate not closed for 20 cycles with ahb_hclk stopped");
    expect_true(monitor.stop_closed_cycles - stopped_closed >= IDLE_CYCLES, "closed cycles not seen while stopped");

    // the access after the case: the beat at once, the bus at the restart
    access_after_stop();

    fabric_step(STATUS_SETTLE);
    expected_status = {6'd0, model.slot_counter, 16'd0};
    ahb_read(STATUS_ADDRESS, status, okay);
    ahb_read(COUNTS_ADDRESS, counts, okay);
    expect_true(status === expected_status, $sformatf("STATUS reads %h after the restart, expected %h", status,
                                                      expected_status));
    expect_true(counts === {16'(model.walks), 16'(model.dropped)},
                $sformatf("COUNTS reads %h after the restart, expected WALKS %0d DROPPED %0d", counts, model.walks,
                          model.dropped));
    case_end("fabric_stop_walk", $sformatf("walk in %0d cycles, gate closed with ahb_hclk stopped", cycles));
  endtask

  task automatic access_after_stop();
    int          cycles;
    logic [31:0] data;
    bit          okay;

    offer_beat(make_beat(fresh_entry(), model.slot_counter, random_samples()));
    wait_accepted(cycles, 4);
    expect_true(cycles == 1, $sformatf("beat with ahb_hclk stopped taken after %0d cycles", cycles));
    expect_true(accepted_applied, "beat with ahb_hclk stopped not applied");
    wait_idle(okay);

    // The clock starts again with the address phase already on the bus.
    @(negedge core_clk);
    ahb_hold = 1'b0;
    ahb_read(CTRL_ADDRESS, data, okay);
    expect_true(okay && data === control_value, $sformatf("CTRL read at the restart reads %h", data));
  endtask

  // A last walk sends every entry, so the beats taken after each case are
  // checked against the model too.
  task automatic case_final_walk();
    int cycles;
    bit reached;

    case_start();
    idle_before();
    strobe();
    wait_walk(cycles);
    expect_true(cycles > 0 && cycles <= WALK_LIMIT, $sformatf("walk took %0d cycles", cycles));
    expect_true(expected_beats.size() == 0, $sformatf("%0d walk beats missing", expected_beats.size()));
    wait_idle(reached);
    expect_true(reached, "gate not closed after the last walk");
    case_end("final_walk", $sformatf("walk in %0d cycles, %0d beats checked in all", cycles, walk_beats));
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  initial begin
    int seed;

    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ longint'(seed) * 64'h0000_0100_0000_01B3;
    repeat (4) void'(random_word());
    next_entry    = seed % Entries;
    control_value = 32'h0000_0001;
    model         = new();

    // both resets from time zero, each at its minimum length
    fork
      begin
        repeat (CORE_RESET_CYCLES) @(posedge core_clk);
        #0.1;
        core_rst_n = 1'b1;
      end
      begin
        repeat (AHB_RESET_CYCLES) @(posedge ahb_hclk);
        #0.2;
        ahb_hresetn = 1'b1;
      end
    join
    core_step(SWEEP_CYCLES + 20);

    case_estimate();
    case_estimate_readback();
    case_stale();
    case_strobe();
    case_control_write();
    case_readback();
    case_core_reset(1'b0);
    case_core_reset(1'b1);
    case_fabric_reset(1'b0);
    case_fabric_reset(1'b1);
    case_both_resets(1'b0);
    case_both_resets(1'b1);
    case_fabric_stop_walk();

    case_final_walk();
    $finish;
  end

  initial begin
    #200000;
    $display("WAKE ERROR: watchdog at %0.3f ns, %0d cases run", $realtime, cases_run);
    cases_failed++;
    $finish;
  end

  // --------------------------------------------------------------------------
  // Verdict
  // --------------------------------------------------------------------------

  final begin
    string names [MACROS];
    bit    lockstep_passed;
    int    unclocked;

    for (int index = 0; index < MACROS; index++) names[index] = sram_name(index);
    compare.print_ports();
    print_state();
    compare_memories();
    monitor.print_gate("LOCKSTEP");
    $display("LOCKSTEP reference gate closed at %0d edges", reference_closed);
    lockstep_passed = compare.mismatches == 0 && state_mismatches == 0 && memory_rows_differing == 0
                      && reference_closed == 0;
    if (lockstep_passed) begin
      $display("LOCKSTEP PASS");
    end else begin
      $display("LOCKSTEP FAIL: %0d port mismatches, %0d state mismatches, %0d memory rows", compare.mismatches,
               state_mismatches, memory_rows_differing);
    end

    monitor.print_gate("WAKE");
    monitor.print_edges("WAKE", names);
    unclocked = 0;
    for (int index = 0; index < MACROS; index++) begin
      if (monitor.macro_edges_open[index] == 0) unclocked++;
    end
    if (lockstep_passed && cases_failed == 0 && cases_run == 14 && monitor.errors == 0 && unclocked == 0
        && monitor.closed_cycles > 0) begin
      $display("WAKE PASS");
    end else begin
      $display("WAKE FAIL: %0d of %0d cases failed, %0d gate monitor errors", cases_failed, cases_run, monitor.errors);
      $error("wake check failed");
    end
  end

endmodule
