// ----------------------------------------------------------------------------
// srstrack_tb.sv  Self-checking top-level testbench of the tracker
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

interface srstrack_tb_bus;
  logic         core_clk;
  logic         core_rst_n;
  logic         ingress_tvalid;
  logic [255:0] ingress_tdata;
  logic         egress_tready;
  logic         slot_strobe;
  logic         ahb_hclk;
  logic         ahb_hclk_hold;
  logic         ahb_hresetn;
  logic         ahb_hsel;
  logic [11:0]  ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic         ahb_hwrite;
  logic [2:0]   ahb_hsize;
  logic [31:0]  ahb_hwdata;
endinterface

module srstrack_tb;

  import srstrack_model_pkg::*;

  // --------------------------------------------------------------------------
  // Design
  // --------------------------------------------------------------------------

  srstrack_tb_bus bus ();

  // Outputs stay outside the interface, whose members the simulator would
  // otherwise re-evaluate without end.
  logic         ingress_tready;
  logic         egress_tvalid;
  logic [255:0] egress_tdata;
  logic         egress_tlast;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [31:0]  ahb_hrdata;
  logic [15:0]  scan_out;

  // A plusarg cannot set a parameter, so the lane count is a build define.
`ifdef SRSTRACK_LANES
  localparam int Lanes = `SRSTRACK_LANES;

  srstrack #(.LANES(Lanes)) dut (
`else
  localparam int Lanes = 4;

  srstrack dut (
`endif
    .core_clk       (bus.core_clk),
    .core_rst_n     (bus.core_rst_n),
    .ingress_tvalid (bus.ingress_tvalid),
    .ingress_tready (ingress_tready),
    .ingress_tdata  (bus.ingress_tdata),
    .egress_tvalid  (egress_tvalid),
    .egress_tready  (bus.egress_tready),
    .egress_tdata   (egress_tdata),
    .egress_tlast   (egress_tlast),
    .slot_strobe    (bus.slot_strobe),
    .ahb_hclk       (bus.ahb_hclk),
    .ahb_hresetn    (bus.ahb_hresetn),
    .ahb_hsel       (bus.ahb_hsel),
    .ahb_haddr      (bus.ahb_haddr),
    .ahb_htrans     (bus.ahb_htrans),
    .ahb_hwrite     (bus.ahb_hwrite),
    .ahb_hsize      (bus.ahb_hsize),
    .ahb_hwdata     (bus.ahb_hwdata),
    .ahb_hready     (ahb_hreadyout),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hresp      (ahb_hresp),
    .ahb_hrdata     (ahb_hrdata),
    .scan_en        (1'b0),
    .scan_in        (16'h0000),
    .scan_out       (scan_out)
  );

  // --------------------------------------------------------------------------
  // Bench
  // --------------------------------------------------------------------------

  class srstrack_bench;

    virtual srstrack_tb_bus bus;

    // ------------------------------------------------------------------------
    // Constants
    // ------------------------------------------------------------------------

    localparam real CoreDriveDelay = 0.1;
    localparam real AhbResetDelay  = 0.2;
    localparam real AhbDriveDelay  = 0.3;
    localparam real Forever        = 1.0e15;

    // Eight fabric cycles of crossing plus the core's own capture. Control
    // writes and strobes closer than this have no defined order, so the bench
    // refuses to make them outside the load race, which accepts either order.
    localparam real ControlReach = 24.0;

    // STATUS and COUNTS refresh within 16 fabric cycles, so a field is
    // compared only once its value has stood this long.
    localparam real StatusSettle = 100.0;

    // A sounding issues at most this many core cycles after its acceptance.
    localparam int SoundingSlack = 100;

    localparam int SweepCycles    = 256;
    localparam int IssueInterval  = 8 / Lanes;
    localparam int EgressDepth    = 8;

    // A repeat issues at the first issue phase from the write-back in cycle 14.
    localparam int RepeatInterval = (14 + IssueInterval - 1) / IssueInterval * IssueInterval;

    // Both limits are given for four lanes and scale with the issue interval.
    localparam int WalkLimit    = 2080 * IssueInterval / 2;
    localparam int IngressLimit = 2080 * IssueInterval / 2;

    localparam logic [11:0] AddressControl  = 12'h000;
    localparam logic [11:0] AddressSlotLoad = 12'h004;
    localparam logic [11:0] AddressStatus   = 12'h008;
    localparam logic [11:0] AddressCounts   = 12'h00C;
    localparam logic [11:0] AddressEntry    = 12'h010;
    localparam logic [11:0] AddressData     = 12'h020;

    // ------------------------------------------------------------------------
    // Run settings and random numbers
    // ------------------------------------------------------------------------

    string           test_name;
    int              seed;
    real             period_ns;
    int              period_ps;
    real             core_period;
    longint unsigned random_state;

    function int unsigned random_word();
      random_state = random_state ^ (random_state << 13);
      random_state = random_state ^ (random_state >> 7);
      random_state = random_state ^ (random_state << 17);
      return random_state[47:16];
    endfunction

    function int random_below(int limit);
      return int'(random_word() % limit);
    endfunction

    function int random_range(int low, int high);
      return low + random_below(high - low + 1);
    endfunction

    function new(virtual srstrack_tb_bus bus);
      this.bus = bus;
      if (!$value$plusargs("test=%s", test_name)) begin
        test_name = "workload";
      end
      if (!$value$plusargs("seed=%d", seed)) begin
        seed = 1;
      end
      if (!$value$plusargs("period_ns=%f", period_ns)) begin
        period_ns = 0.709;
      end
      period_ps    = int'(period_ns * 1000.0);
      core_period  = period_ps / 1000.0;
      random_state = 64'h9E37_79B9_7F4A_7C15 ^ longint'(seed) * 64'h0000_0100_0000_01B3;
      repeat (4) void'(random_word());
    endfunction

    // ------------------------------------------------------------------------
    // Failures and watchdog
    // ------------------------------------------------------------------------

    int  failures;
    int  core_cycle;
    real deadline = 100000.0;

    function void fail(string message);
      failures++;
      if (failures <= 12) begin
        $display("BENCH FAIL: %s (core cycle %0d, %0.3f ns)", message, core_cycle, $realtime);
      end
      if (failures == 12) begin
        $display("BENCH FAIL: too many errors, run stopped");
        $finish;
      end
    endfunction

    task run_watchdog();
      #1;
      forever begin
        #1000;
        if ($realtime > deadline) begin
          fail($sformatf("watchdog: test %s still running at %0.0f ns", test_name, $realtime));
          $finish;
        end
      end
    endtask

    // ------------------------------------------------------------------------
    // Bench state
    // ------------------------------------------------------------------------

    srstrack_model model = new();

    typedef struct {
      state_t            state;
      accumulator_word_t accumulator;
      real               start;
      real               finish;
    } version_t;

    // contents each entry may show to a read-back, with the time span of each
    version_t versions [Entries][$];
    int       walk_before [Entries];
    int       walk_after  [Entries];

    word_t    expected_beats [$];

    // core reset
    bit  core_in_reset = 1'b1;
    bit  core_reset_applied;
    int  reset_release_cycle = -100000;
    real reset_release_time  = -1.0e9;
    real core_reset_time     = -1.0e9;
    int  core_resets;

    // strobes and walks
    bit         strobe_pending;
    bit         strobe_closes;
    int         strobe_cycle;
    real        strobe_time;
    int         last_closing_cycle = -100000;
    real        last_closing_time  = -1.0e9;
    bit         walk_active;
    bit         walk_output_seen;
    bit         walk_clean;
    int         walk_beats;
    int         walk_strobe_cycle;
    int         walk_end_cycle = -100000;
    real        walk_end_time  = -1.0e9;
    int         last_walk_cycles;
    bit         last_walk_clean;
    bit         drain_no_walk;
    logic [9:0] walk_closed_slot;

    // control as seen by the core
    bit         active_enable  = 1'b1;
    int         active_k;
    bit         pending_enable = 1'b1;
    int         pending_k;
    int         enable_effective_cycle;
    real        last_control_time = -1.0e9;
    bit         load_pending;
    logic [9:0] load_value;
    real        load_time = -1.0e9;
    bit         overrun;
    real        overrun_changed = -1.0e9;
    real        overrun_clear_time = -1.0e9;
    real        counter_changed = -1.0e9;
    real        dropped_changed = -1.0e9;

    // registers as software wrote them
    bit          ahb_in_reset;
    bit          ahb_reset_applied;
    real         ahb_release_time = -1.0e9;
    bit          reg_enable = 1'b1;
    int          reg_k;
    logic [9:0]  reg_slot_load;
    logic [31:0] rb_data_shadow [10];
    bit          rb_active;
    int          rb_entry;
    real         rb_written;
    version_t    rb_abandoned [$];

    // ingress bookkeeping
    int  accepted_total;
    int  applied_total;
    int  accept_log [$];
    real accept_time_log [$];

    // totals for the summary line
    int accepted_on_strobe_edge;
    int accepted_after_strobe_edge;
    int words_checked;
    int read_backs;

    // monitor flags for the drivers
    bit  ingress_accepted_now;
    real last_core_edge;

    // egress protocol
    bit           previous_valid;
    bit           previous_ready;
    logic [255:0] previous_data;
    logic         previous_last;

    // ------------------------------------------------------------------------
    // Versions for read-back
    // ------------------------------------------------------------------------

    function void add_version(int entry, real start);
      version_t item;
      item.state       = model.state[entry];
      item.accumulator = model.accumulator_word(entry);
      item.start       = start;
      item.finish      = Forever;
      versions[entry].push_back(item);
    endfunction

    function void cleared_versions(real start);
      for (int entry = 0; entry < Entries; entry++) begin
        versions[entry].delete();
        add_version(entry, start);
      end
    endfunction

    function void sounding_version(int entry);
      int  last;
      real limit;
      last  = versions[entry].size() - 1;
      limit = $realtime + SoundingSlack * core_period;
      if (last >= 0 && versions[entry][last].finish > limit) begin
        versions[entry][last].finish = limit;
      end
      add_version(entry, $realtime);
    endfunction

    // ------------------------------------------------------------------------
    // Core activity
    // ------------------------------------------------------------------------

    typedef enum int {CoreIdle, CoreBusy, CoreUndetermined} activity_t;

    // What the core is doing for a strobe sampled now. A strobe in an
    // undetermined span could close a slot or overrun, and is refused.
    function activity_t core_activity();
      int since_release;
      if (core_in_reset) begin
        return CoreUndetermined;
      end
      since_release = core_cycle - reset_release_cycle;
      if (since_release < SweepCycles - 6) begin
        return CoreBusy;
      end
      if (since_release < SweepCycles + 44) begin
        return CoreUndetermined;
      end
      if (strobe_pending || core_cycle - last_closing_cycle <= 3) begin
        return CoreUndetermined;
      end
      if (walk_active) begin
        return (walk_beats < Entries - EgressDepth) ? CoreBusy : CoreUndetermined;
      end
      if (drain_no_walk && core_cycle - last_closing_cycle < 100) begin
        return CoreUndetermined;
      end
      if (core_cycle - walk_end_cycle < 16) begin
        return CoreUndetermined;
      end
      return CoreIdle;
    endfunction

    // between a closing strobe and the end of its drain
    function bit in_drain_window();
      if (core_in_reset) begin
        return 1'b0;
      end
      if (strobe_pending && strobe_closes) begin
        return 1'b1;
      end
      if (walk_active && !walk_output_seen) begin
        return 1'b1;
      end
      return drain_no_walk && core_cycle - last_closing_cycle < 100;
    endfunction

    function bit settled_idle();
      real now;
      now = $realtime;
      return core_activity() == CoreIdle && now - walk_end_time > StatusSettle
          && now - last_closing_time > StatusSettle + 100 * core_period
          && now - reset_release_time > StatusSettle + (SweepCycles + 44) * core_period;
    endfunction

    // ------------------------------------------------------------------------
    // Control word as it reaches the core
    // ------------------------------------------------------------------------

    function void control_sent(real sent);
      real cycles_since;
      pending_enable    = reg_enable;
      pending_k         = reg_k;
      last_control_time = sent;
      if (core_in_reset) begin
        return;
      end
      cycles_since = (sent - reset_release_time) / core_period;
      if (cycles_since + ControlReach / core_period < SweepCycles - 6) begin
        active_enable          = pending_enable;
        active_k               = pending_k;
        enable_effective_cycle = core_cycle;
        model.set_forget_shift(active_k);
        return;
      end
      if (cycles_since < SweepCycles + 44) begin
        fail("stimulus: control word near the end of the clearing sweep");
        return;
      end
      if (in_drain_window()) begin
        fail("stimulus: control word during a drain");
      end
    endfunction

    // ------------------------------------------------------------------------
    // Core monitor
    // ------------------------------------------------------------------------

    function string beat_difference(word_t expected, word_t got);
      string text;
      text = "";
      if (expected[191:0] !== got[191:0]) begin
        for (int antenna = 0; antenna < Antennas; antenna++) begin
          if (expected[24 * antenna +: 24] !== got[24 * antenna +: 24]) begin
            text = {text, $sformatf(" antenna %0d state expected %h got %h;", antenna,
                                    expected[24 * antenna +: 24], got[24 * antenna +: 24])};
          end
        end
      end
      if (expected[223:208] !== got[223:208]) begin
        text = {text, $sformatf(" CI expected %h got %h;", expected[223:208], got[223:208])};
      end
      if (expected[207:192] !== got[207:192]) begin
        text = {text, $sformatf(" CQ expected %h got %h;", expected[207:192], got[207:192])};
      end
      if (expected[233:224] !== got[233:224]) begin
        text = {text, $sformatf(" index expected %0d got %0d;", expected[233:224], got[233:224])};
      end
      if (expected[243:234] !== got[243:234]) begin
        text = {text, $sformatf(" slot expected %0d got %0d;", expected[243:234], got[243:234])};
      end
      if (expected[255:244] !== got[255:244]) begin
        text = {text, $sformatf(" bits 255:244 expected 0 got %h;", got[255:244])};
      end
      return text;
    endfunction

    function void enter_core_reset();
      rb_abandoned.delete();
      if (rb_active) begin
        for (int index = 0; index < versions[rb_entry].size(); index++) begin
          if (versions[rb_entry][index].finish >= rb_written) begin
            rb_abandoned.push_back(versions[rb_entry][index]);
          end
        end
      end
      core_in_reset  = 1'b1;
      core_reset_time = $realtime;
      core_resets++;
      model.reset();
      expected_beats.delete();
      walk_active    = 1'b0;
      drain_no_walk  = 1'b0;
      strobe_pending = 1'b0;
      load_pending   = 1'b0;
      overrun        = 1'b0;
      overrun_changed = $realtime;
      counter_changed = $realtime;
      dropped_changed = $realtime;
      walk_end_time   = $realtime;
      for (int entry = 0; entry < Entries; entry++) begin
        versions[entry].delete();
      end
    endfunction

    function void leave_core_reset();
      core_in_reset       = 1'b0;
      reset_release_cycle = core_cycle;
      reset_release_time  = $realtime;
      cleared_versions($realtime);
      active_enable          = reg_enable;
      active_k               = reg_k;
      pending_enable         = reg_enable;
      pending_k              = reg_k;
      enable_effective_cycle = core_cycle;
      model.set_forget_shift(active_k);
    endfunction

    function void check_egress_protocol();
      if (previous_valid && !previous_ready) begin
        if (egress_tvalid !== 1'b1) begin
          fail("egress_tvalid fell before its word was accepted");
        end else if (egress_tdata !== previous_data || egress_tlast !== previous_last) begin
          fail($sformatf("egress word changed while egress_tready was low: was %h last %b, now %h last %b",
                         previous_data, previous_last, egress_tdata, egress_tlast));
        end
      end
      previous_valid = egress_tvalid;
      previous_ready = bus.egress_tready;
      previous_data  = egress_tdata;
      previous_last  = egress_tlast;
    endfunction

    function void take_beat();
      word_t expected;
      int    entry;
      if (expected_beats.size() == 0) begin
        fail($sformatf("egress word %h accepted with no walk under way", egress_tdata));
        return;
      end
      expected = expected_beats.pop_front();
      entry    = int'(expected[233:224]);
      if (egress_tdata !== expected || egress_tlast !== (entry == Entries - 1)) begin
        fail($sformatf("egress mismatch at entry %0d of the walk closing slot %0d:%s%s expected %h got %h",
                       entry, expected[243:234], beat_difference(expected, egress_tdata),
                       (egress_tlast !== (entry == Entries - 1)) ?
                         $sformatf(" TLAST expected %b got %b;", entry == Entries - 1, egress_tlast) : "",
                       expected, egress_tdata));
      end
      walk_beats++;
      words_checked++;
      versions[entry][walk_before[entry]].finish = $realtime;
      if (entry + EgressDepth < Entries) begin
        versions[entry + EgressDepth][walk_after[entry + EgressDepth]].start = $realtime;
      end
      if (entry == Entries - 1) begin
        walk_active      = 1'b0;
        walk_end_cycle   = core_cycle;
        walk_end_time    = $realtime;
        last_walk_cycles = core_cycle - walk_strobe_cycle;
        last_walk_clean  = walk_clean;
      end
    endfunction

    function void check_ingress_ready();
      if (ingress_tready !== 1'b1) begin
        return;
      end
      if (core_cycle - reset_release_cycle < SweepCycles) begin
        fail("ingress_tready high during the clearing sweep");
      end else if (walk_active && core_cycle > last_closing_cycle && walk_beats < Entries - EgressDepth) begin
        fail($sformatf("ingress_tready high during the walk, %0d words out", walk_beats));
      end else if (!active_enable && core_cycle > enable_effective_cycle) begin
        fail("ingress_tready high while ENABLE is clear");
      end
    endfunction

    function void take_estimate();
      word_t estimate;
      int    entry;
      estimate = bus.ingress_tdata;
      entry    = estimate_entry(estimate);
      accepted_total++;
      if (bus.slot_strobe) begin
        accepted_on_strobe_edge++;
      end
      if (strobe_pending) begin
        accepted_after_strobe_edge++;
      end
      accept_log.push_back(core_cycle);
      accept_time_log.push_back($realtime);
      if (model.accept(estimate)) begin
        applied_total++;
        sounding_version(entry);
      end else begin
        dropped_changed = $realtime;
      end
    endfunction

    function void start_walk(logic [9:0] closed_slot);
      word_t beats [$];
      for (int entry = 0; entry < Entries; entry++) begin
        walk_before[entry] = versions[entry].size() - 1;
      end
      model.walk(closed_slot, beats);
      for (int entry = 0; entry < Entries; entry++) begin
        add_version(entry, (entry < EgressDepth) ? $realtime : Forever);
        walk_after[entry] = versions[entry].size() - 1;
        expected_beats.push_back(beats[entry]);
      end
      walk_closed_slot = closed_slot;
      walk_active      = 1'b1;
      walk_output_seen = 1'b0;
      walk_beats       = 0;
      walk_strobe_cycle = strobe_cycle;
    endfunction

    function void apply_strobe();
      logic [9:0] closed_slot;
      closed_slot = model.slot_counter;
      model.advance_counter(load_pending, load_value);
      load_pending    = 1'b0;
      counter_changed = $realtime;
      strobe_pending  = 1'b0;
      if (!strobe_closes) begin
        overrun         = 1'b1;
        overrun_changed = $realtime;
        return;
      end
      last_closing_cycle = core_cycle;
      last_closing_time  = $realtime;
      active_enable          = pending_enable;
      active_k               = pending_k;
      enable_effective_cycle = core_cycle;
      model.set_forget_shift(active_k);
      drain_no_walk = !active_enable;
      if (active_enable) begin
        start_walk(closed_slot);
      end
    endfunction

    function void capture_strobe();
      activity_t activity;
      activity = core_activity();
      if (activity == CoreUndetermined) begin
        fail("stimulus: strobe while the core state is undetermined");
      end
      strobe_pending = 1'b1;
      strobe_closes  = (activity == CoreIdle);
      strobe_cycle   = core_cycle;
      strobe_time    = $realtime;
      walk_clean     = 1'b1;
      if (load_pending && $realtime - load_time < ControlReach) begin
        fail("stimulus: counter load too close to a strobe");
      end
      if (strobe_closes && $realtime - last_control_time < ControlReach) begin
        fail("stimulus: control word too close to a closing strobe");
      end
      if (!strobe_closes && $realtime - overrun_clear_time < ControlReach) begin
        fail("stimulus: OVERRUN clear too close to an overrun");
      end
    endfunction

    // DUT outputs as sampled at the edge
    logic         ingress_tready;
    logic         egress_tvalid;
    logic [255:0] egress_tdata;
    logic         egress_tlast;

    function void core_edge(logic ready, logic valid, logic [255:0] data, logic last);
      ingress_tready = ready;
      egress_tvalid  = valid;
      egress_tdata   = data;
      egress_tlast   = last;
      core_cycle++;
      last_core_edge       = $realtime;
      ingress_accepted_now = 1'b0;

      if (core_reset_applied) begin
        if ($isunknown(ingress_tready)) begin
          fail("ingress_tready is unknown");
        end
        if ($isunknown(egress_tvalid)) begin
          fail("egress_tvalid is unknown");
        end
      end

      if (bus.core_rst_n !== 1'b1) begin
        if (core_reset_applied && ingress_tready !== 1'b0) begin
          fail("ingress_tready not low during core reset");
        end
        if (core_reset_applied && egress_tvalid !== 1'b0) begin
          fail("egress_tvalid not low during core reset");
        end
        core_reset_applied = 1'b1;
        if (!core_in_reset) begin
          enter_core_reset();
        end
        previous_valid = 1'b0;
      end else begin
        if (core_in_reset) begin
          leave_core_reset();
        end

        check_egress_protocol();
        if (egress_tvalid === 1'b1 && walk_active) begin
          walk_output_seen = 1'b1;
        end
        if ((walk_active || strobe_pending) && (bus.ingress_tvalid || !bus.egress_tready)) begin
          walk_clean = 1'b0;
        end
        if (egress_tvalid === 1'b1 && bus.egress_tready) begin
          take_beat();
        end else if (egress_tvalid === 1'b1 && expected_beats.size() == 0) begin
          fail("egress_tvalid high with no walk under way");
        end

        check_ingress_ready();
        if (bus.ingress_tvalid && ingress_tready === 1'b1) begin
          ingress_accepted_now = 1'b1;
          take_estimate();
        end

        if (strobe_pending) begin
          apply_strobe();
        end
        if (bus.slot_strobe) begin
          capture_strobe();
        end
      end
    endfunction

    // ------------------------------------------------------------------------
    // Ingress source and egress sink
    // ------------------------------------------------------------------------

    word_t source_queue [$];
    bit    source_current [$];
    int    source_gap_percent;
    int    sink_ready_percent = 100;
    bit    sink_hold;

    task run_source();
      bus.ingress_tvalid = 1'b0;
      bus.ingress_tdata  = '0;
      forever begin
        @(posedge bus.core_clk);
        #(CoreDriveDelay);
        if (bus.ingress_tvalid && ingress_accepted_now) begin
          bus.ingress_tvalid = 1'b0;
        end
        if (!bus.ingress_tvalid && source_queue.size() > 0 && random_below(100) >= source_gap_percent) begin
          bus.ingress_tdata  = source_queue.pop_front();
          if (source_current.pop_front()) begin
            bus.ingress_tdata[211:202] = model.slot_counter;
          end
          bus.ingress_tvalid = 1'b1;
        end
      end
    endtask

    task run_sink();
      bus.egress_tready = 1'b1;
      forever begin
        @(posedge bus.core_clk);
        #(CoreDriveDelay);
        bus.egress_tready = !sink_hold && (sink_ready_percent >= 100 || random_below(100) < sink_ready_percent);
      end
    endtask

    // ------------------------------------------------------------------------
    // AHB-Lite master
    // ------------------------------------------------------------------------

    typedef struct {
      bit          write;
      logic [11:0] address;
      logic [2:0]  size;
      logic [31:0] data;
      int          id;
    } ahb_request_t;

    typedef struct {
      bit          done;
      bit          error;
      bit          lost;
      logic [31:0] data;
      real         finished;
    } ahb_result_t;

    ahb_request_t ahb_requests [$];
    ahb_result_t  ahb_results  [int];
    int           ahb_next_id;

    function void ahb_finish(int id, bit error, logic [31:0] data, bit lost);
      ahb_result_t result;
      result.done     = 1'b1;
      result.error    = error;
      result.lost     = lost;
      result.data     = data;
      result.finished = $realtime;
      ahb_results[id] = result;
    endfunction

    function void enter_ahb_reset();
      ahb_in_reset  = 1'b1;
      reg_enable    = 1'b1;
      reg_k         = 0;
      reg_slot_load = '0;
      rb_active     = 1'b0;
      for (int index = 0; index < 10; index++) begin
        rb_data_shadow[index] = '0;
      end
      if (load_pending) begin
        fail("stimulus: fabric reset with a counter load pending");
      end
    endfunction

    function void leave_ahb_reset();
      ahb_in_reset     = 1'b0;
      ahb_release_time = $realtime;
      control_sent($realtime + 4.0);
    endfunction

    // master state between the edge and the drive after it
    ahb_request_t address_phase;
    ahb_request_t data_phase;
    bit           address_valid;
    bit           data_valid;
    bit           error_started;
    int           ahb_reset_edges;

    function void ahb_edge(logic ready_sampled, logic response_sampled, logic [31:0] data_sampled);
      if (ahb_reset_applied && ($isunknown(ready_sampled) || $isunknown(response_sampled))) begin
        fail("ahb_hreadyout or ahb_hresp is unknown");
      end

      // HREADYOUT and HRESP are registers that the first reset edge sets, so
      // they are judged from the next edge until the first one after it.
      if (ahb_reset_edges > 0 && (ready_sampled !== 1'b1 || response_sampled !== 1'b0)) begin
        fail($sformatf("during fabric reset HREADYOUT is %b and HRESP is %b", ready_sampled, response_sampled));
      end
      ahb_reset_edges = (bus.ahb_hresetn !== 1'b1) ? ahb_reset_edges + 1 : 0;

      if (bus.ahb_hresetn !== 1'b1) begin
        ahb_reset_applied = 1'b1;
        if (!ahb_in_reset) begin
          enter_ahb_reset();
        end
        if (address_valid) begin
          ahb_finish(address_phase.id, 1'b0, '0, 1'b1);
        end
        if (data_valid) begin
          ahb_finish(data_phase.id, 1'b0, '0, 1'b1);
        end
        address_valid = 1'b0;
        data_valid    = 1'b0;
        error_started = 1'b0;
        return;
      end

      if (ahb_in_reset) begin
        leave_ahb_reset();
      end
      if (data_valid) begin
        if (!ready_sampled) begin
          if (!response_sampled) begin
            fail($sformatf("wait state on an OKAY response at address %h", data_phase.address));
          end else if (error_started) begin
            fail("ERROR response longer than two cycles");
          end
          error_started = response_sampled;
        end else begin
          if (response_sampled && !error_started) begin
            fail($sformatf("ERROR response at address %h without its first cycle", data_phase.address));
          end
          if (!response_sampled && error_started) begin
            fail("ERROR response ended with OKAY");
          end
          ahb_finish(data_phase.id, response_sampled, data_sampled, 1'b0);
          error_started = 1'b0;
          data_valid    = address_valid;
          data_phase    = address_phase;
          address_valid = 1'b0;
        end
      end else begin
        if (!ready_sampled) begin
          fail("HREADYOUT low with no transfer");
        end
        data_valid    = address_valid;
        data_phase    = address_phase;
        address_valid = 1'b0;
      end
    endfunction

    task run_ahb_master();
      bus.ahb_hsel   = 1'b0;
      bus.ahb_htrans = 2'b00;
      bus.ahb_haddr  = '0;
      bus.ahb_hwrite = 1'b0;
      bus.ahb_hsize  = 3'd2;
      bus.ahb_hwdata = '0;

      forever begin
        @(posedge bus.ahb_hclk);
        #(AhbDriveDelay);
        if (!bus.ahb_hresetn) begin
          if (address_valid) begin
            ahb_finish(address_phase.id, 1'b0, '0, 1'b1);
          end
          if (data_valid) begin
            ahb_finish(data_phase.id, 1'b0, '0, 1'b1);
          end
          address_valid = 1'b0;
          data_valid    = 1'b0;
        end else if (!address_valid && ahb_requests.size() > 0) begin
          address_phase = ahb_requests.pop_front();
          address_valid = 1'b1;
        end
        bus.ahb_hsel   = address_valid;
        bus.ahb_htrans = address_valid ? 2'b10 : 2'b00;
        bus.ahb_haddr  = address_valid ? address_phase.address : '0;
        bus.ahb_hwrite = address_valid && address_phase.write;
        bus.ahb_hsize  = address_valid ? address_phase.size : 3'd2;
        bus.ahb_hwdata = (data_valid && data_phase.write) ? data_phase.data : '0;
      end
    endtask

    function int ahb_post(bit write, logic [11:0] address, logic [31:0] data, logic [2:0] size);
      ahb_request_t request;
      request.write   = write;
      request.address = address;
      request.size    = size;
      request.data    = data;
      request.id      = ahb_next_id++;
      ahb_requests.push_back(request);
      return request.id;
    endfunction

    task ahb_wait(int id, output ahb_result_t result);
      int waited;
      waited = 0;
      while (!ahb_results.exists(id)) begin
        @(posedge bus.ahb_hclk);
        waited++;
        if (waited > 2000) begin
          fail("AHB transfer never completed");
          result.done = 1'b0;
          result.lost = 1'b1;
          return;
        end
      end
      result = ahb_results[id];
      ahb_results.delete(id);
    endtask

    task ahb_access(bit write, logic [11:0] address, logic [31:0] data, logic [2:0] size,
                              output ahb_result_t result);
      ahb_wait(ahb_post(write, address, data, size), result);
    endtask

    task ahb_write(logic [11:0] address, logic [31:0] data);
      ahb_result_t result;
      ahb_access(1'b1, address, data, 3'd2, result);
      if (result.lost) begin
        fail($sformatf("write of %h to %h lost", data, address));
      end else if (result.error) begin
        fail($sformatf("write of %h to %h got ERROR", data, address));
      end
    endtask

    task ahb_read(logic [11:0] address, output logic [31:0] data);
      ahb_result_t result;
      ahb_access(1'b0, address, '0, 3'd2, result);
      if (result.lost) begin
        fail($sformatf("read of %h lost", address));
      end else if (result.error) begin
        fail($sformatf("read of %h got ERROR", address));
      end
      data = result.data;
    endtask

    task ahb_expect_error(bit write, logic [11:0] address, logic [31:0] data, logic [2:0] size);
      ahb_result_t result;
      ahb_access(write, address, data, size, result);
      if (!result.error) begin
        fail($sformatf("%s of %h with HSIZE %0d: OKAY, expected ERROR", write ? "write" : "read", address, size));
      end
    endtask

    task ahb_idle(int cycles);
      repeat (cycles) @(posedge bus.ahb_hclk);
      #(AhbDriveDelay);
    endtask

    // ------------------------------------------------------------------------
    // Registers
    // ------------------------------------------------------------------------

    task write_control(bit enable, int k_written);
      ahb_write(AddressControl, {24'h0, k_written[3:0], 3'b000, enable});
      reg_enable = enable;
      reg_k      = (k_written > 8) ? 8 : k_written;
      control_sent($realtime);
    endtask

    task write_slot_load(logic [9:0] value);
      if (core_in_reset) begin
        fail("stimulus: counter load during core reset");
      end
      ahb_write(AddressSlotLoad, {22'h0, value});
      reg_slot_load = value;
      load_pending  = 1'b1;
      load_value    = value;
      load_time     = $realtime;
      control_sent($realtime);
    endtask

    task clear_overrun();
      ahb_write(AddressStatus, 32'h0000_0004);
      overrun            = 1'b0;
      overrun_clear_time = $realtime;
      overrun_changed    = $realtime + ControlReach;
    endtask

    // SLOT_LOAD and CTRL in consecutive data phases
    task write_load_then_control(logic [9:0] value);
      ahb_result_t result;
      int          load_id;
      int          control_id;
      load_id    = ahb_post(1'b1, AddressSlotLoad, {22'h0, value}, 3'd2);
      control_id = ahb_post(1'b1, AddressControl, {24'h0, reg_k[3:0], 3'b000, reg_enable}, 3'd2);
      ahb_wait(load_id, result);
      if (result.lost || result.error) begin
        fail("SLOT_LOAD write ahead of a CTRL write not taken");
      end
      ahb_wait(control_id, result);
      if (result.lost || result.error) begin
        fail("CTRL write behind a SLOT_LOAD write not taken");
      end
      reg_slot_load = value;
      load_pending  = 1'b1;
      load_value    = value;
      load_time     = $realtime;
      control_sent($realtime);
    endtask

    task check_control(string where);
      logic [31:0] value;
      ahb_read(AddressControl, value);
      if (value[0] !== reg_enable || value[7:4] !== reg_k[3:0]) begin
        fail($sformatf("%s: CTRL reads %h, expected ENABLE %0d K %0d", where, value, reg_enable, reg_k));
      end
      ahb_read(AddressSlotLoad, value);
      if (value[9:0] !== reg_slot_load) begin
        fail($sformatf("%s: SLOT_LOAD reads %h, expected %h", where, value, reg_slot_load));
      end
    endtask

    task check_status(string where);
      logic [31:0] value;
      real         now;
      ahb_read(AddressStatus, value);
      now = $realtime;
      if (core_in_reset) begin
        return;
      end
      if (now - counter_changed > StatusSettle && value[25:16] !== model.slot_counter) begin
        fail($sformatf("%s: STATUS.SLOT reads %0d, expected %0d", where, value[25:16], model.slot_counter));
      end
      if (now - overrun_changed > StatusSettle && value[2] !== overrun) begin
        fail($sformatf("%s: STATUS.OVERRUN reads %0d, expected %0d", where, value[2], overrun));
      end
      if (settled_idle() && value[1:0] !== 2'b00) begin
        fail($sformatf("%s: STATUS reads %h with the core idle, BUSY and CLEARING expected clear", where, value));
      end
      if (walk_active && walk_beats < Entries - 2 * EgressDepth && now - last_closing_time > StatusSettle
          && value[0] !== 1'b1) begin
        fail($sformatf("%s: STATUS.BUSY clear during a walk", where));
      end
      if (now - core_reset_time > StatusSettle && now - reset_release_time > StatusSettle && value[3] !== 1'b0) begin
        fail($sformatf("%s: STATUS.CORE_RESET set with the core out of reset", where));
      end
      if (!rb_active && value[4] !== 1'b0) begin
        fail($sformatf("%s: STATUS.RB_BUSY set with no read-back", where));
      end
    endtask

    task check_counts(string where);
      logic [31:0] value;
      real         now;
      ahb_read(AddressCounts, value);
      now = $realtime;
      if (core_in_reset) begin
        return;
      end
      if (now - dropped_changed > StatusSettle && value[15:0] !== model.dropped[15:0]) begin
        fail($sformatf("%s: DROPPED reads %0d, expected %0d", where, value[15:0], model.dropped));
      end
      if (!walk_active && !strobe_pending && now - walk_end_time > StatusSettle
          && now - last_closing_time > StatusSettle && value[31:16] !== model.walks[15:0]) begin
        fail($sformatf("%s: WALKS reads %0d, expected %0d", where, value[31:16], model.walks));
      end
    endtask

    task settle_and_check(string where);
      real settled;
      settled = $realtime + StatusSettle + 10.0;
      while ($realtime < settled) begin
        @(posedge bus.core_clk);
      end
      #(CoreDriveDelay);
      check_status(where);
      check_counts(where);
    endtask

    // ------------------------------------------------------------------------
    // Read-back
    // ------------------------------------------------------------------------

    function string accumulator_text(accumulator_word_t word);
      return $sformatf("SOUNDED %0d SEEN %0d SLOT %0d CI %h CQ %h P %h RI %h RQ %h", word[127], word[126],
                       word[125:116], word[115:100], word[99:84], word[83:56], word[55:28], word[27:0]);
    endfunction

    function void check_read_back(int entry, real written, real done, logic [319:0] data, string where);
      int candidates;
      int nearest;
      for (int index = 0; index < versions[entry].size(); index++) begin
        if (versions[entry][index].start <= done && versions[entry][index].finish >= written) begin
          if (data === {versions[entry][index].accumulator, versions[entry][index].state}) begin
            read_backs++;
            return;
          end
          candidates++;
          nearest = index;
        end
      end
      if (candidates == 0) begin
        fail($sformatf("%s: read-back of entry %0d, no contents expected in its window", where, entry));
        return;
      end
      fail($sformatf("%s: read-back of entry %0d matches none of %0d allowed contents; got state %h %s; expected state %h %s",
                     where, entry, candidates, data[191:0], accumulator_text(data[319:192]),
                     versions[entry][nearest].state, accumulator_text(versions[entry][nearest].accumulator)));
    endfunction

    task wait_read_back(output real done);
      logic [31:0] value;
      int          polls;
      polls = 0;
      do begin
        ahb_read(AddressStatus, value);
        polls++;
      end while (value[4] && polls < 400);
      if (value[4]) begin
        fail("RB_BUSY never cleared");
      end
      done      = $realtime;
      rb_active = 1'b0;
    endtask

    task read_data(output logic [319:0] data);
      logic [31:0] value;
      for (int index = 0; index < 10; index++) begin
        ahb_read(AddressData + 12'(4 * index), value);
        data[32 * index +: 32] = value;
      end
    endtask

    // After a read-back abandoned at core reset, RB_DATA holds its old
    // contents or the whole result.
    function void check_abandoned(logic [319:0] data, string where);
      logic [319:0] old_data;
      for (int index = 0; index < 10; index++) begin
        old_data[32 * index +: 32] = rb_data_shadow[index];
      end
      if (data === old_data) begin
        return;
      end
      for (int index = 0; index < rb_abandoned.size(); index++) begin
        if (data === {rb_abandoned[index].accumulator, rb_abandoned[index].state}) begin
          for (int word = 0; word < 10; word++) begin
            rb_data_shadow[word] = data[32 * word +: 32];
          end
          return;
        end
      end
      fail($sformatf("%s: RB_DATA reads %h after a read-back abandoned at core reset, expected the old contents %h or the entry",
                     where, data, old_data));
    endfunction

    task read_back(int entry, string where);
      logic [319:0] data;
      logic [31:0]  value;
      real          written;
      real          done;
      int           resets;
      resets = core_resets;
      ahb_write(AddressEntry, 32'(entry));
      written    = $realtime;
      rb_active  = 1'b1;
      rb_entry   = entry;
      rb_written = written;
      wait_read_back(done);
      ahb_read(AddressEntry, value);
      if (value[9:0] !== entry[9:0]) begin
        fail($sformatf("%s: RB_ENTRY reads %0d, expected %0d", where, value[9:0], entry));
      end
      read_data(data);
      if (core_resets != resets) begin
        check_abandoned(data, where);
        return;
      end
      check_read_back(entry, written, done, data, where);
      for (int index = 0; index < 10; index++) begin
        rb_data_shadow[index] = data[32 * index +: 32];
      end
    endtask

    // ------------------------------------------------------------------------
    // Stimulus
    // ------------------------------------------------------------------------

    task core_step(int count = 1);
      repeat (count) begin
        @(posedge bus.core_clk);
      end
      #(CoreDriveDelay);
    endtask

    function state_t random_samples(int style);
      state_t samples;
      longint value_i;
      longint value_q;
      samples = '0;
      for (int antenna = 0; antenna < Antennas; antenna++) begin
        case (style)
          1: begin
            value_i = (random_below(2) == 1) ? 2047 : -2048;
            value_q = (random_below(2) == 1) ? 2047 : -2048;
            if (random_below(4) == 0) begin
              value_i = random_range(-3, 3);
            end
          end
          2: begin
            value_i = random_range(-24, 24);
            value_q = random_range(-24, 24);
          end
          default: begin
            value_i = random_range(-2048, 2047);
            value_q = random_range(-2048, 2047);
          end
        endcase
        samples = put_sample(samples, antenna, value_i, value_q);
      end
      return samples;
    endfunction

    // the previous state turned and scaled a little, with noise, as a channel moves
    function state_t related_samples(state_t previous);
      state_t samples;
      longint value_i;
      longint value_q;
      samples = advance(previous, 16'(random_range(-23000, 23000)), 16'(random_range(-23000, 23000)));
      for (int antenna = 0; antenna < Antennas; antenna++) begin
        value_i = saturate(sample_i(samples, antenna) + random_range(-6, 6), 12);
        value_q = saturate(sample_q(samples, antenna) + random_range(-6, 6), 12);
        samples = put_sample(samples, antenna, value_i, value_q);
      end
      return samples;
    endfunction

    function state_t mixed_samples(int entry);
      int choice;
      choice = random_below(10);
      if (choice < 4) begin
        return related_samples(model.state[entry]);
      end
      if (choice < 8) begin
        return random_samples(0);
      end
      return random_samples(choice - 7);
    endfunction

    function word_t make_estimate(int entry, logic [9:0] tag, state_t samples);
      word_t estimate;
      estimate[191:0]   = samples;
      estimate[201:192] = entry[9:0];
      estimate[211:202] = tag;
      estimate[255:212] = {random_word(), 12'(random_word())};
      return estimate;
    endfunction

    // A current estimate takes its tag from the counter when it is offered,
    // as the estimator would for the slot under way.
    function void post_estimate(int entry, logic [9:0] tag, state_t samples, bit current = 1'b0);
      source_queue.push_back(make_estimate(entry, tag, samples));
      source_current.push_back(current);
    endfunction

    function void post_random_estimates(int count, int hot_percent, bit current = 1'b0);
      int entry;
      for (int index = 0; index < count; index++) begin
        entry = (random_below(100) < hot_percent) ? random_below(8) * 37 : random_below(Entries);
        post_estimate(entry, model.slot_counter, mixed_samples(entry), current);
      end
    endfunction

    function void post_permutation(logic [9:0] tag);
      int order [Entries];
      int swap;
      int other;
      for (int entry = 0; entry < Entries; entry++) begin
        order[entry] = entry;
      end
      for (int index = Entries - 1; index > 0; index--) begin
        other        = random_below(index + 1);
        swap         = order[index];
        order[index] = order[other];
        order[other] = swap;
      end
      for (int index = 0; index < Entries; index++) begin
        post_estimate(order[index], tag, mixed_samples(order[index]));
      end
    endfunction

    function bit source_empty();
      return source_queue.size() == 0 && !bus.ingress_tvalid;
    endfunction

    task wait_source_empty(int limit, string where);
      int waited;
      waited = 0;
      while (!source_empty()) begin
        core_step();
        waited++;
        if (waited > limit) begin
          fail($sformatf("%s: %0d estimates still waiting after %0d cycles", where, source_queue.size(), limit));
          source_queue.delete();
          source_current.delete();
          return;
        end
      end
    endtask

    task wait_accepted(int count, int limit, string where);
      int waited;
      waited = 0;
      while (accepted_total < count) begin
        core_step();
        waited++;
        if (waited > limit) begin
          fail($sformatf("%s: %0d of %0d estimates accepted after %0d cycles", where, accepted_total, count, limit));
          return;
        end
      end
    endtask

    task strobe();
      core_step();
      bus.slot_strobe = 1'b1;
      core_step();
      bus.slot_strobe = 1'b0;
      core_step();
    endtask

    task wait_walk(int limit, string where);
      int waited;
      waited = 0;
      while (walk_active || strobe_pending) begin
        core_step();
        waited++;
        if (waited > limit) begin
          fail($sformatf("%s: walk of slot %0d not finished after %0d cycles, %0d words out", where, walk_closed_slot,
                         limit, walk_beats));
          return;
        end
      end
    endtask

    // strobe once the core is idle and any control word has landed
    task closing_strobe(string where);
      int waited;
      waited = 0;
      while (core_activity() != CoreIdle || $realtime - last_control_time < ControlReach + 2.0
             || (load_pending && $realtime - load_time < ControlReach + 2.0)) begin
        core_step();
        waited++;
        if (waited > 20000) begin
          fail($sformatf("%s: core never idle for a strobe", where));
          return;
        end
      end
      strobe();
      if (!(walk_active || drain_no_walk)) begin
        fail($sformatf("%s: strobe did not close a slot", where));
      end
    endtask

    task walk_slot(string where, int limit = 6000);
      closing_strobe(where);
      wait_walk(limit, where);
    endtask

    task overrun_strobe(string where);
      if (core_activity() != CoreBusy || (walk_active && walk_beats > Entries - 3 * EgressDepth)) begin
        fail($sformatf("stimulus: %s: core not busy for an overrun", where));
      end
      strobe();
      if (!overrun) begin
        fail($sformatf("%s: strobe during a walk was not taken as an overrun", where));
      end
    endtask

    // stall the walk at its first words so that every strobe overruns
    task hold_walk(string where);
      sink_hold = 1'b1;
      closing_strobe(where);
      while (!walk_output_seen) begin
        core_step();
      end
    endtask

    // A fabric edge that follows a core edge by phase to phase + width, so
    // that writes can be placed anywhere in the core period.
    task fabric_edge_at(real phase, real width);
      real offset;
      do begin
        @(posedge bus.ahb_hclk);
        offset = $realtime - last_core_edge;
      end while (offset < phase || offset >= phase + width);
    endtask

    // A load written this close to a strobe may land at that strobe or at the
    // next one. Nothing else is allowed, so the bench reads the counter after
    // both and follows it.
    task race_load(logic [9:0] value, real phase, int delay);
      logic [31:0] status;
      real         written;
      real         settled;
      string       where;
      where = $sformatf("counter load %0d core cycles before a strobe", delay);
      fabric_edge_at(phase, core_period / 8.0);
      ahb_write(AddressSlotLoad, {22'h0, value});
      written       = $realtime;
      reg_slot_load = value;
      control_sent(written);
      core_step(delay);
      overrun_strobe(where);
      while ($realtime - written < 2.0 * ControlReach) begin
        core_step();
      end
      overrun_strobe(where);
      settled = $realtime + StatusSettle + 10.0;
      while ($realtime < settled) begin
        core_step();
      end
      ahb_read(AddressStatus, status);
      if (status[25:16] !== value && status[25:16] !== value + 10'd1) begin
        fail($sformatf("%s: STATUS.SLOT reads %0d after two strobes, expected %0d or %0d", where, status[25:16],
                       value, value + 10'd1));
      end else if (delay * core_period >= ControlReach && status[25:16] !== value + 10'd1) begin
        fail($sformatf("%s: load missed the first strobe", where));
      end
      model.slot_counter = status[25:16];
    endtask

    // Strobes come every spacing cycles, so STATUS.SLOT has to keep following
    // the counter. A copy older than StatusSettle is a missed refresh.
    task status_under_strobes(real length, int spacing);
      logic [31:0] status;
      int          behind;
      real         started;
      bit          driving;
      int          checked;
      core_step();
      started = $realtime;
      driving = 1'b1;
      checked = 0;
      fork
        begin
          while ($realtime - started < length) begin
            bus.slot_strobe = 1'b1;
            core_step();
            if (spacing > 1) begin
              bus.slot_strobe = 1'b0;
              core_step(spacing - 1);
            end
          end
          bus.slot_strobe = 1'b0;
          driving = 1'b0;
        end
      join_none

      while (driving) begin
        ahb_read(AddressStatus, status);
        if (driving && $realtime - started > StatusSettle) begin
          behind = int'(10'(model.slot_counter - status[25:16]));
          if ((behind - 1) * spacing * core_period > StatusSettle) begin
            fail($sformatf("STATUS.SLOT reads %0d with a strobe every %0d cycles, %0d strobes behind the counter",
                           status[25:16], spacing, behind));
          end
          checked++;
        end
      end
      core_step(2);
      if (checked == 0) begin
        fail("bench: STATUS never read under repeated strobes");
      end
    endtask

    task core_reset(int cycles);
      core_step();
      bus.core_rst_n = 1'b0;
      core_step(cycles);
      bus.core_rst_n = 1'b1;
    endtask

    task ahb_reset(int cycles);
      @(posedge bus.ahb_hclk);
      #(AhbResetDelay);
      bus.ahb_hresetn = 1'b0;
      repeat (cycles) @(posedge bus.ahb_hclk);
      #(AhbResetDelay);
      bus.ahb_hresetn = 1'b1;
    endtask

    task wait_sweep();
      while (core_in_reset || core_cycle - reset_release_cycle < SweepCycles + 50) begin
        core_step();
      end
    endtask

    // both resets from time zero, then optionally a control word during the sweep
    task start_up(bit set_control = 1'b0, bit enable = 1'b1, int k_written = 0);
      core_step(20);
      @(posedge bus.ahb_hclk);
      #(AhbResetDelay);
      bus.ahb_hresetn = 1'b1;
      core_step();
      bus.core_rst_n = 1'b1;
      core_step(4);
      if (set_control) begin
        write_control(enable, k_written);
      end
      wait_sweep();
    endtask

    // one slot of estimates, then its walk
    task slot_of(int count, int hot_percent, string where);
      post_random_estimates(count, hot_percent);
      wait_source_empty(count * 40 + 2000, where);
      walk_slot(where, 12000);
    endtask

    // ------------------------------------------------------------------------
    // Test: sustained workload with throughput and power windows
    // ------------------------------------------------------------------------

    task test_workload();
      int ingress_worst;
      int walk_worst;
      int walks_measured;
      int ingress;
      int load_start;
      int load_end;
      int idle_start;
      int idle_end;

      deadline = 85000 * core_period;
      start_up();

      accept_log.delete();
      accept_time_log.delete();
      post_permutation(model.slot_counter);
      for (int slot_index = 0; slot_index < 4; slot_index++) begin
        wait_accepted(accepted_total - accept_log.size() + Entries, 8000, "workload ingress");
        ingress = accept_log[Entries - 1] - accept_log[0] + 1;
        if (ingress > ingress_worst) begin
          ingress_worst = ingress;
        end
        if (slot_index == 3) begin
          load_start = int'($floor(accept_time_log[0]));
        end

        closing_strobe("workload");
        if (slot_index == 1) begin
          core_step(2);
          accept_log.delete();
          accept_time_log.delete();
          post_permutation(model.slot_counter);
        end
        wait_walk(6000, "workload walk");
        if (slot_index != 1) begin
          if (!last_walk_clean) begin
            fail("workload: measured walk had other traffic");
          end
          walks_measured++;
          if (last_walk_cycles > walk_worst) begin
            walk_worst = last_walk_cycles;
          end
        end
        if (slot_index == 3) begin
          load_end = int'($floor(walk_end_time));
        end
        if (slot_index == 0 || slot_index == 2) begin
          accept_log.delete();
          accept_time_log.delete();
          post_permutation(model.slot_counter);
        end
      end

      core_step(100);
      idle_start = int'($ceil($realtime));
      core_step(3200);
      idle_end = int'($floor($realtime));

      settle_and_check("workload end");
      for (int index = 0; index < 4; index++) begin
        read_back(random_below(Entries), "workload");
      end

      // The throughput goals and the power windows are for four lanes only.
      if (Lanes == 4) begin
        $display("FIGURE ingress_cycles %0d", ingress_worst);
        $display("FIGURE walk_cycles %0d", walk_worst);
        $display("FIGURE load_start_ns %0d", load_start);
        $display("FIGURE load_end_ns %0d", load_end);
        $display("FIGURE idle_start_ns %0d", idle_start);
        $display("FIGURE idle_end_ns %0d", idle_end);
      end else begin
        $display("FIGURE ingress_cycles_%0d_lanes %0d", Lanes, ingress_worst);
        $display("FIGURE walk_cycles_%0d_lanes %0d", Lanes, walk_worst);
      end
      if (ingress_worst > IngressLimit) begin
        fail($sformatf("1,024 distinct estimates took %0d cycles, limit %0d", ingress_worst, IngressLimit));
      end
      if (walks_measured == 0) begin
        fail("no walk measured");
      end else if (walk_worst > WalkLimit) begin
        fail($sformatf("walk took %0d cycles, limit %0d", walk_worst, WalkLimit));
      end
    endtask

    // ------------------------------------------------------------------------
    // Test: egress back-pressure and overrun
    // ------------------------------------------------------------------------

    task test_backpressure();
      int          dropped_before;
      int          applied_before;
      logic [31:0] value;

      deadline = 113000 * core_period;
      start_up(1'b1, 1'b1, 2);

      sink_ready_percent = 50;
      slot_of(400, 30, "random back-pressure");

      sink_ready_percent = 15;
      source_gap_percent = 30;
      slot_of(250, 20, "heavy back-pressure");
      source_gap_percent = 0;
      sink_ready_percent = 100;

      // held low across two strobes
      post_random_estimates(200, 20);
      wait_source_empty(8000, "before held walk");
      sink_hold = 1'b1;
      closing_strobe("held walk");
      core_step(300);
      if (walk_beats != 0) begin
        fail("egress words accepted while egress_tready was held low");
      end
      check_status("held walk");
      overrun_strobe("held walk, second strobe");
      core_step(150);
      check_status("held walk, after overrun");

      dropped_before = model.dropped;
      applied_before = applied_total;
      post_random_estimates(120, 10);
      core_step(200);
      sink_ready_percent = 60;
      sink_hold = 1'b0;
      wait_walk(12000, "held walk release");
      wait_source_empty(8000, "estimates after overrun");
      if (model.dropped != dropped_before || applied_total - applied_before != 120) begin
        fail($sformatf("estimates tagged with the advanced counter: %0d applied, %0d dropped, expected 120 and 0",
                       applied_total - applied_before, model.dropped - dropped_before));
      end
      settle_and_check("after overrun");
      ahb_read(AddressStatus, value);
      if (value[2] !== 1'b1) begin
        fail("OVERRUN not set after a strobe during a held walk");
      end
      clear_overrun();
      walk_slot("slot after overrun", 12000);
      settle_and_check("after OVERRUN clear");

      // ready pulses on alternate cycles
      sink_ready_percent = 50;
      slot_of(100, 0, "alternate back-pressure");
      sink_ready_percent = 100;
      read_back(37, "back-pressure");
      settle_and_check("back-pressure end");
    endtask

    // ------------------------------------------------------------------------
    // Fixed latencies at the ports
    // ------------------------------------------------------------------------

    // Beats of a trial are driven after the source's own step, which drops
    // ingress_tvalid once a beat is taken, so that back-to-back beats hold.
    localparam real TrialDriveDelay = 2.0 * CoreDriveDelay;
    localparam int  TrialFillers    = 8;
    localparam int  TrialOffsets    = RepeatInterval / IssueInterval + 2;

    int trial_entry;

    task trial_step();
      @(posedge bus.core_clk);
      #(TrialDriveDelay);
    endtask

    // offer one beat until it is taken and return the edge that took it
    task trial_beat(int entry, output int taken, input string where);
      int waited;
      bus.ingress_tdata  = make_estimate(entry, model.slot_counter, random_samples(0));
      bus.ingress_tvalid = 1'b1;
      waited = 0;
      do begin
        trial_step();
        waited++;
      end while (!ingress_accepted_now && waited < 200);
      bus.ingress_tvalid = 1'b0;
      taken = core_cycle;
      if (!ingress_accepted_now) begin
        fail($sformatf("%s: estimate for entry %0d never taken", where, entry));
      end
    endtask

    // A first estimate is taken at an edge whose count is phase modulo the
    // issue interval, and a second one offset edges later, with fillers for
    // other entries behind it. Once the fillers fill the skid buffer, each is
    // taken a fixed time after an issue, so the last one's edge moves by
    // exactly the second estimate's hold-off.
    task offset_trial(bit same_entry, int offset, int phase, output int tail);
      int    first_entry;
      int    second_entry;
      int    first_taken;
      int    second_taken;
      int    taken;
      string where;

      first_entry  = trial_entry;
      second_entry = same_entry ? first_entry : first_entry + 1;
      where = $sformatf("hold-off trial, offset %0d, phase %0d, %s entry", offset, phase,
                        same_entry ? "same" : "other");

      // idle block, first edge on the phase
      repeat (40) trial_step();
      while ((core_cycle + 1) % IssueInterval != phase) begin
        trial_step();
      end

      trial_beat(first_entry, first_taken, where);
      repeat (offset - 1) trial_step();
      trial_beat(second_entry, second_taken, where);
      if (second_taken != first_taken + offset) begin
        fail($sformatf("stimulus: %s: second estimate taken %0d edges after the first", where,
                       second_taken - first_taken));
      end
      for (int index = 0; index < TrialFillers; index++) begin
        trial_beat(first_entry + 2 + index, taken, where);
      end
      tail = taken - second_taken;
      trial_entry += TrialFillers + 2;
    endtask

    // Offsets are whole issue intervals, so that both estimates meet the
    // issue phase alike. The window is the first offset at which an estimate
    // for the same entry is not held. A held one issues a fixed number of
    // cycles after the first, which equals the window when hold-off is decided
    // in the cycle that the entry's write-back frees it.
    task measure_fixed_latencies();
      int    hold [TrialOffsets];
      int    tail_same;
      int    tail_other;
      int    offset;
      int    window;
      int    issue_lag;
      int    writeback_worst;
      int    decision_worst;
      int    first_entry;
      string profile;

      trial_entry = 2 * random_below(64);
      first_entry = trial_entry;
      writeback_worst = 0;
      decision_worst  = 0;

      for (int phase = 0; phase < IssueInterval; phase++) begin
        profile = "";
        for (int step = 0; step < TrialOffsets; step++) begin
          offset = (step + 1) * IssueInterval;
          offset_trial(1'b0, offset, phase, tail_other);
          offset_trial(1'b1, offset, phase, tail_same);
          hold[step] = tail_same - tail_other;
          profile = {profile, $sformatf(" %0d:%0d", offset, hold[step])};
        end
        $display("hold-off by offset at phase %0d (offset:cycles held):%s", phase, profile);

        // window and issue lag
        window    = 0;
        issue_lag = -1;
        for (int step = 0; step < TrialOffsets; step++) begin
          offset = (step + 1) * IssueInterval;
          if (hold[step] < 0) begin
            fail($sformatf("hold-off trial at phase %0d, offset %0d: the same entry went %0d cycles ahead of another",
                           phase, offset, -hold[step]));
          end else if (hold[step] == 0) begin
            if (window == 0) begin
              window = offset;
            end
          end else if (window != 0) begin
            fail($sformatf("hold-off trial at phase %0d: held %0d cycles at offset %0d, after none at offset %0d",
                           phase, hold[step], offset, window));
          end else if (issue_lag < 0) begin
            issue_lag = offset + hold[step];
          end else if (offset + hold[step] != issue_lag) begin
            fail($sformatf("hold-off trial at phase %0d: held estimate issues %0d cycles after the first at offset %0d, %0d before",
                           phase, offset + hold[step], offset, issue_lag));
          end
        end
        if (window == 0 || issue_lag < 0) begin
          fail($sformatf("hold-off trial at phase %0d: no window found (%s)", phase, profile));
        end else begin
          if (window > writeback_worst) begin
            writeback_worst = window;
          end
          if (issue_lag - window > decision_worst) begin
            decision_worst = issue_lag - window;
          end
        end
      end

      if (Lanes == 4) begin
        $display("FIGURE holdoff_decision_cycles %0d", decision_worst);
        $display("FIGURE writeback_cycles %0d", writeback_worst);
      end else begin
        $display("FIGURE holdoff_decision_cycles_%0d_lanes %0d", Lanes, decision_worst);
        $display("FIGURE writeback_cycles_%0d_lanes %0d", Lanes, writeback_worst);
      end
      if (decision_worst != 0) begin
        fail($sformatf("hold-off decided %0d cycles after the write-back that frees the entry, expected in that cycle",
                       decision_worst));
      end
      if (writeback_worst > RepeatInterval) begin
        fail($sformatf("read to write-back takes up to %0d cycles, limit %0d", writeback_worst, RepeatInterval));
      end

      // each pair of the same entry applied in order
      for (int entry = first_entry; entry < trial_entry; entry += TrialFillers + 2) begin
        if ((entry - first_entry) / (TrialFillers + 2) % 2 == 1) begin
          read_back(entry, "hold-off trial");
        end
      end
    endtask

    // ------------------------------------------------------------------------
    // Test: hold-off of repeated entries
    // ------------------------------------------------------------------------

    task test_holdoff();
      string gaps;
      int entry;
      int other;
      int gap;
      int hot [8];

      deadline = 85000 * core_period;
      start_up(1'b1, 1'b1, 3);

      measure_fixed_latencies();

      // one entry back to back
      entry = random_below(Entries);
      accept_log.delete();
      for (int index = 0; index < 40; index++) begin
        post_estimate(entry, model.slot_counter, random_samples(index % 3));
      end
      wait_source_empty(2000, "single entry stream");
      gaps = "";
      for (int index = 1; index < accept_log.size(); index++) begin
        gaps = {gaps, $sformatf(" %0d", accept_log[index] - accept_log[index - 1])};
      end
      for (int index = 7; index < accept_log.size(); index++) begin
        gap = accept_log[index] - accept_log[index - 1];
        if (gap != RepeatInterval) begin
          fail($sformatf("repeated estimates of entry %0d: beats %0d and %0d accepted %0d cycles apart, expected %0d (gaps:%s)",
                         entry, index - 1, index, gap, RepeatInterval, gaps));
          break;
        end
      end
      read_back(entry, "single entry stream");

      // two entries in turn
      other = (entry + 1 + random_below(Entries - 1)) % Entries;
      for (int index = 0; index < 30; index++) begin
        post_estimate((index % 2 == 0) ? entry : other, model.slot_counter, mixed_samples(entry));
      end
      wait_source_empty(2000, "alternating entries");
      read_back(other, "alternating entries");

      // repeats among distinct entries
      for (int index = 0; index < 8; index++) begin
        hot[index] = random_below(Entries);
      end
      source_gap_percent = 20;
      for (int index = 0; index < 300; index++) begin
        if (random_below(2) == 0) begin
          post_estimate(hot[random_below(8)], model.slot_counter, random_samples(random_below(3)));
        end else begin
          post_random_estimates(1, 0);
        end
      end
      wait_source_empty(12000, "mixed repeats");
      source_gap_percent = 0;
      for (int index = 0; index < 8; index++) begin
        read_back(hot[index], "mixed repeats");
      end
      sink_ready_percent = 70;
      walk_slot("hold-off walk");
      sink_ready_percent = 100;

      // strobe while repeats are held off
      entry = random_below(Entries);
      accept_log.delete();
      for (int index = 0; index < 12; index++) begin
        post_estimate(entry, model.slot_counter, random_samples(0));
      end
      wait_accepted(accepted_total - accept_log.size() + 5, 500, "held repeats");
      strobe();
      wait_walk(6000, "walk after held repeats");
      wait_source_empty(2000, "held repeats after walk");
      read_back(entry, "held repeats");

      slot_of(200, 60, "repeats in a new slot");
      settle_and_check("hold-off end");
    endtask

    // ------------------------------------------------------------------------
    // Test: stale tags and strobes in mid-burst
    // ------------------------------------------------------------------------

    task test_stale();
      int         entry;
      logic [9:0] tag;

      deadline = 127000 * core_period;
      start_up();

      for (int index = 0; index < 200; index++) begin
        entry = random_below(Entries);
        case (random_below(5))
          0: tag = model.slot_counter - 10'd1;
          1: tag = model.slot_counter + 10'd1;
          2: tag = 10'(random_word());
          default: tag = model.slot_counter;
        endcase
        post_estimate(entry, tag, mixed_samples(entry));
      end
      wait_source_empty(8000, "stale tags");
      settle_and_check("stale tags");
      walk_slot("stale tags walk");

      for (int round = 0; round < 5; round++) begin
        post_random_estimates(300, 10 * round);
        core_step(random_range(20, 300));
        closing_strobe("strobe in mid-burst");
        wait_walk(6000, "walk after mid-burst strobe");
        wait_source_empty(8000, "stale remainder");
        settle_and_check("mid-burst strobe");
      end

      // DROPPED saturates
      for (int index = 0; index < DroppedMax + 40 - model.dropped; index++) begin
        post_estimate(random_below(Entries), model.slot_counter + 10'd3, '0);
      end
      wait_source_empty(80000, "dropped saturation");
      settle_and_check("dropped saturation");
      slot_of(20, 0, "after saturation");
    endtask

    // ------------------------------------------------------------------------
    // Test: read-back
    // ------------------------------------------------------------------------

    task test_readback();
      int           entry;
      int           first;
      ahb_result_t  result;
      logic [31:0]  value;
      logic [319:0] data;
      real          written;
      real          done;

      deadline = 85000 * core_period;
      start_up(1'b1, 1'b1, 1);
      slot_of(500, 10, "read-back traffic");
      slot_of(200, 10, "read-back traffic");

      for (int index = 0; index < 12; index++) begin
        read_back(random_below(Entries), "idle read-back");
      end

      // read-back racing a sounding of the same entry
      for (int offset = 0; offset < 14; offset++) begin
        entry = random_below(Entries);
        fork
          begin
            core_step(offset);
            post_estimate(entry, model.slot_counter, random_samples(0));
          end
          begin
            read_back(entry, $sformatf("read-back racing a sounding, offset %0d", offset));
          end
        join
        wait_source_empty(200, "race");
        core_step(30);
        read_back(entry, "after the race");
      end

      // read-back racing a held stream of one entry
      entry = random_below(Entries);
      for (int index = 0; index < 10; index++) begin
        post_estimate(entry, model.slot_counter, random_samples(0));
      end
      core_step(8);
      read_back(entry, "read-back among held repeats");
      wait_source_empty(400, "held repeats");
      read_back(entry, "after held repeats");

      // read-back during a walk
      sink_hold = 1'b1;
      closing_strobe("read-back walk");
      core_step(200);
      read_back(2, "read-back during a held walk, near the walk");
      read_back(300, "read-back during a held walk, ahead of it");
      sink_ready_percent = 30;
      sink_hold = 1'b0;
      while (walk_active && walk_beats < 500) begin
        core_step();
      end
      read_back(walk_beats + 2, "read-back at the walk");
      read_back(100, "read-back behind the walk");
      read_back(900, "read-back ahead of the walk");
      wait_walk(12000, "read-back walk");
      sink_ready_percent = 100;
      read_back(walk_beats - 1, "read-back after the walk");

      // ERROR while RB_BUSY
      entry = random_below(Entries);
      first = (entry + 512) % Entries;
      ahb_write(AddressEntry, 32'(first));
      written   = $realtime;
      rb_active = 1'b1;
      ahb_access(1'b1, AddressEntry, 32'(entry), 3'd2, result);
      if (!result.error) begin
        fail("RB_ENTRY write while RB_BUSY got OKAY, expected ERROR");
      end
      wait_read_back(done);
      ahb_read(AddressEntry, value);
      if (value[9:0] !== first[9:0]) begin
        fail($sformatf("RB_ENTRY reads %0d after a refused write, expected %0d", value[9:0], first));
      end
      read_data(data);
      check_read_back(first, written, done, data, "read-back with a refused second write");
      for (int index = 0; index < 10; index++) begin
        rb_data_shadow[index] = data[32 * index +: 32];
      end

      slot_of(50, 0, "after read-backs");
      settle_and_check("read-back end");
    endtask

    // ------------------------------------------------------------------------
    // Test: control and registers
    // ------------------------------------------------------------------------

    task test_control();
      logic [31:0]  value;
      logic [11:0]  unmapped [8];
      int           accepted_before;
      int           walks_before;

      deadline = 127000 * core_period;
      start_up();

      // defaults
      check_control("defaults");
      ahb_read(AddressControl, value);
      if (value[0] !== 1'b1 || value[7:4] !== 4'd0) begin
        fail($sformatf("CTRL resets to %h, expected ENABLE 1 and K 0", value));
      end
      settle_and_check("defaults");

      // unmapped addresses and sizes
      unmapped = '{12'h014, 12'h018, 12'h01C, 12'h048, 12'h04C, 12'h100, 12'h800, 12'hFFC};
      for (int index = 0; index < 8; index++) begin
        ahb_read(unmapped[index], value);
        if (value !== 32'h0) begin
          fail($sformatf("unmapped address %h reads %h", unmapped[index], value));
        end
        ahb_write(unmapped[index], 32'hFFFF_FFFF);
        ahb_read(unmapped[index], value);
        if (value !== 32'h0) begin
          fail($sformatf("unmapped address %h reads %h after a write", unmapped[index], value));
        end
      end
      check_control("after unmapped writes");
      ahb_expect_error(1'b0, AddressControl, '0, 3'd0);
      ahb_expect_error(1'b1, AddressControl, 32'h0000_0050, 3'd0);
      ahb_expect_error(1'b1, AddressControl, 32'h0000_0050, 3'd1);
      ahb_expect_error(1'b0, AddressStatus, '0, 3'd1);
      ahb_expect_error(1'b1, AddressSlotLoad, 32'h0000_0123, 3'd3);
      ahb_expect_error(1'b1, AddressEntry, 32'h0000_0010, 3'd0);
      ahb_expect_error(1'b0, AddressStatus + 12'd2, '0, 3'd2);
      ahb_expect_error(1'b1, AddressControl + 12'd1, 32'h0000_0050, 3'd2);
      ahb_expect_error(1'b1, AddressSlotLoad + 12'd3, 32'h0000_0123, 3'd2);
      check_control("after refused accesses");
      settle_and_check("after refused accesses");

      // K clamp
      write_control(1'b1, 13);
      check_control("K written as 13");
      write_control(1'b1, 15);
      check_control("K written as 15");
      write_control(1'b1, 8);
      check_control("K written as 8");
      write_control(1'b1, 0);

      // K change between strobes
      slot_of(150, 20, "K 0 slot");
      post_random_estimates(150, 20);
      wait_source_empty(6000, "K 0 first half");
      write_control(1'b1, 5);
      post_random_estimates(150, 20);
      wait_source_empty(6000, "K 0 second half");
      walk_slot("K change");
      slot_of(300, 40, "K 5 slot");
      write_control(1'b1, 12);
      walk_slot("K 12 pending");
      slot_of(300, 40, "K 8 slot");

      // control write with traffic up to the strobe
      post_random_estimates(400, 20);
      core_step(30);
      write_control(1'b1, 2);
      while ($realtime - last_control_time < ControlReach + 2.0) begin
        core_step();
      end
      strobe();
      wait_walk(6000, "control write into the strobe");
      wait_source_empty(6000, "control write remainder");
      slot_of(200, 30, "K 2 slot");
      check_control("K 2");

      // ENABLE cleared and set
      post_random_estimates(100, 0);
      wait_source_empty(4000, "before ENABLE clear");
      write_control(1'b0, 2);
      post_random_estimates(50, 0);
      wait_source_empty(4000, "after ENABLE write");
      walks_before = model.walks;
      closing_strobe("ENABLE clear");
      post_random_estimates(20, 0);
      accepted_before = accepted_total;
      core_step(600);
      if (accepted_total != accepted_before) begin
        fail("estimates accepted with ENABLE clear");
      end
      if (model.walks != walks_before) begin
        fail("bench: walk expected with ENABLE clear");
      end
      settle_and_check("ENABLE clear");
      closing_strobe("ENABLE clear, second strobe");
      core_step(300);
      write_control(1'b1, 2);
      core_step(100);
      if (accepted_total != accepted_before) begin
        fail("estimates accepted before ENABLE took effect");
      end
      walk_slot("ENABLE set");
      wait_source_empty(2000, "after ENABLE set");
      slot_of(100, 0, "after ENABLE set");

      // counter load
      write_slot_load(10'h2A5);
      check_control("SLOT_LOAD written");
      slot_of(60, 0, "counter load");
      if (model.slot_counter != 10'h2A5) begin
        fail("bench: counter load not modelled");
      end
      settle_and_check("after counter load");
      write_slot_load(10'h100);
      write_slot_load(10'h3FF);
      slot_of(60, 0, "two counter loads");
      slot_of(60, 0, "counter wraps");
      closing_strobe("load during a walk");
      core_step(50);
      write_slot_load(10'h155);
      wait_walk(6000, "load during a walk");
      slot_of(60, 0, "load after a walk");
      settle_and_check("counter loads");

      // load and CTRL back to back
      hold_walk("back-to-back writes");
      for (int trial = 0; trial < 12; trial++) begin
        fabric_edge_at(trial * core_period / 12.0, core_period / 12.0);
        write_load_then_control(10'(10'h2C3 + 10'h51 * trial));
        while ($realtime - load_time < ControlReach + 2.0) begin
          core_step();
        end
        overrun_strobe("load and CTRL back to back");
        settle_and_check($sformatf("load and CTRL back to back, trial %0d", trial));
      end

      // load racing a strobe
      for (int trial = 0; trial < 26; trial++) begin
        race_load(10'(10'h0A7 + 10'h3B * trial), (trial / 13) * core_period / 2.0,
                  (trial % 13 == 12) ? 36 : trial % 13);
      end
      // STATUS under repeated strobes
      status_under_strobes(2000.0, 1);
      status_under_strobes(2000.0, 3);

      sink_hold = 1'b0;
      wait_walk(6000, "held walk");
      settle_and_check("after load races");

      // OVERRUN set and cleared
      closing_strobe("overrun walk");
      core_step(300);
      overrun_strobe("overrun");
      wait_walk(6000, "overrun walk");
      settle_and_check("OVERRUN set");
      ahb_write(AddressStatus, 32'h0000_0000);
      settle_and_check("STATUS written with zero");
      clear_overrun();
      settle_and_check("OVERRUN cleared");
      slot_of(60, 0, "control end");
      settle_and_check("control end");
    endtask

    task abandoned_read_back(int entry);
      logic [319:0] data;
      real          done;
      int           id;
      id = ahb_post(1'b1, AddressEntry, 32'(entry), 3'd2);
      while (!ahb_results.exists(id)) begin
        core_step();
      end
      ahb_results.delete(id);
      rb_active      = 1'b1;
      rb_entry       = entry;
      rb_written     = $realtime;
      bus.core_rst_n = 1'b0;
      core_step(16);
      bus.core_rst_n = 1'b1;
      wait_read_back(done);
      read_data(data);
      check_abandoned(data, "read-back abandoned at core reset");
    endtask

    // ------------------------------------------------------------------------
    // Core reset across a read-back's return
    // ------------------------------------------------------------------------

    localparam real FabricPeriod = 2.0;

    // A write posted at a fabric edge ends two fabric cycles later.
    localparam real WriteLength = 2.0 * FabricPeriod;

    localparam int ReturnPhases     = 4;
    localparam int ReturnFirstDelay = 6;
    localparam int ReturnLastDelay  = 24;

    // One trial of the sweep. STATUS is read in every fabric cycle from the
    // RB_ENTRY write on, so that RB_BUSY and CORE_RESET are seen as they
    // change. The entry is sounded first, so that its contents differ from
    // what RB_DATA holds.
    task reset_across_return(int entry, real phase, int parity, int delay, output bit complete, output bit taken);
      ahb_result_t  result;
      ahb_result_t  refused;
      ahb_result_t  polls [$];
      int           poll_ids [$];
      int           write_id;
      bit           polling;
      bit           reset_seen;
      bit           returned;
      real          written;
      real          asserted;
      real          seen_at;
      real          offset;
      int           ends;
      logic [31:0]  value;
      logic [319:0] old_data;
      logic [319:0] data;
      logic [319:0] data_later;
      string        where;

      where = $sformatf("core reset from core edge %0d after an RB_ENTRY write, phase %0.3f ns, parity %0d", delay,
                        phase, parity);
      returned = 1'b0;
      complete = 1'b0;

      // sounding
      post_estimate(entry, model.slot_counter, random_samples(0));
      wait_source_empty(200, where);
      core_step(40);
      for (int index = 0; index < 10; index++) begin
        old_data[32 * index +: 32] = rb_data_shadow[index];
      end

      // write, reset and STATUS polls
      do begin
        @(posedge bus.ahb_hclk);
        offset = $realtime + WriteLength - last_core_edge;
        ends   = core_cycle + int'($floor(offset / core_period)) - reset_release_cycle;
        offset = offset - core_period * $floor(offset / core_period);
      end while (offset < phase || offset >= phase + core_period / 8.0 || ends % IssueInterval != parity);
      write_id   = ahb_post(1'b1, AddressEntry, 32'(entry), 3'd2);
      polling    = 1'b1;
      reset_seen = 1'b0;
      fork
        begin
          while (polling || poll_ids.size() > 0) begin
            @(posedge bus.ahb_hclk);
            #(AhbDriveDelay / 2.0);
            while (poll_ids.size() > 0 && ahb_results.exists(poll_ids[0])) begin
              polls.push_back(ahb_results[poll_ids[0]]);
              ahb_results.delete(poll_ids.pop_front());
              reset_seen |= (polls[$].data[3] === 1'b1);
            end
            if (polling && ahb_requests.size() == 0) begin
              poll_ids.push_back(ahb_post(1'b0, AddressStatus, '0, 3'd2));
            end
          end
        end
        begin
          while (!ahb_results.exists(write_id)) begin
            core_step();
          end
          result = ahb_results[write_id];
          ahb_results.delete(write_id);
          if (result.error || result.lost) begin
            fail($sformatf("%s: RB_ENTRY write not taken", where));
          end
          written    = result.finished;
          rb_active  = 1'b1;
          rb_entry   = entry;
          rb_written = written;
          core_step(delay - 1 - ((last_core_edge > written) ? 1 : 0));
          bus.core_rst_n = 1'b0;
          asserted = last_core_edge + core_period;
          fork
            begin
              core_step(16);
              bus.core_rst_n = 1'b1;
            end
            begin
              for (int cycle = 0; cycle < 8 && !reset_seen; cycle++) begin
                @(posedge bus.ahb_hclk);
                #(AhbDriveDelay);
              end
              ahb_access(1'b1, AddressEntry, 32'((entry + 1) % Entries), 3'd2, refused);
            end
          join
          ahb_idle(12);
          polling = 1'b0;
        end
      join

      // STATUS as polled
      seen_at = -1.0;
      foreach (polls[index]) begin
        if (polls[index].error || polls[index].lost) begin
          fail($sformatf("%s: STATUS read got %s", where, polls[index].lost ? "lost" : "ERROR"));
        end else if (seen_at < 0.0 && polls[index].data[3] === 1'b1) begin
          seen_at = polls[index].finished;
        end else if (seen_at >= 0.0 && polls[index].data[4] !== 1'b0) begin
          fail($sformatf("%s: STATUS reads %h %0.3f ns after CORE_RESET was seen, RB_BUSY expected clear", where,
                         polls[index].data, polls[index].finished - seen_at));
        end else if (seen_at < 0.0 && polls[index].data[4] === 1'b0) begin
          returned = 1'b1;
          complete |= (polls[index].finished <= asserted);
        end
      end
      if (seen_at < 0.0) begin
        fail($sformatf("%s: STATUS.CORE_RESET never read as set", where));
      end else if (seen_at > asserted + 3.0 * FabricPeriod + 0.001) begin
        fail($sformatf("%s: STATUS.CORE_RESET first read as set %0.3f ns after the reset edge, %s", where,
                       seen_at - asserted, "within three fabric cycles expected"));
      end

      // RB_ENTRY write while CORE_RESET is set
      if (!refused.error) begin
        fail($sformatf("%s: RB_ENTRY write with CORE_RESET set got OKAY, expected ERROR", where));
      end
      ahb_read(AddressEntry, value);
      if (value[9:0] !== entry[9:0]) begin
        fail($sformatf("%s: RB_ENTRY reads %0d, expected %0d", where, value[9:0], entry));
      end

      // RB_DATA, then again after the sweep
      read_data(data);
      check_abandoned(data, where);
      rb_active = 1'b0;
      taken     = (data !== old_data);
      if (returned && !taken) begin
        fail($sformatf("%s: RB_BUSY cleared before CORE_RESET, yet RB_DATA holds its old contents", where));
      end
      wait_sweep();
      read_data(data_later);
      if (data_later !== data) begin
        fail($sformatf("%s: RB_DATA changed after the reset, from %h to %h", where, data, data_later));
      end

      // state after the reset
      settle_and_check(where);
      check_control(where);
      read_back(entry, where);
    endtask

    // The end of the write is placed at four phases against the core clock
    // and at each issue phase. For each placement the reset start steps one
    // cycle at a time, from before the request reaches the core until the
    // fabric has taken the result ahead of the reset edge.
    task sweep_reset_across_return();
      bit  complete;
      bit  taken;
      int  first_taken;
      int  last_delay;
      real phase;

      for (int phase_index = 0; phase_index < ReturnPhases; phase_index++) begin
        phase = (phase_index + 0.25) * core_period / ReturnPhases;
        for (int parity = 0; parity < IssueInterval; parity++) begin
          first_taken = -1;
          complete    = 1'b0;
          for (last_delay = ReturnFirstDelay; !complete && last_delay <= ReturnLastDelay; last_delay++) begin
            reset_across_return(random_below(Entries), phase, parity, last_delay, complete, taken);
            if (taken && first_taken < 0) begin
              first_taken = last_delay;
            end
          end
          if (first_taken == ReturnFirstDelay) begin
            fail($sformatf("stimulus: no core reset ahead of the read-back at phase %0.3f ns, parity %0d", phase,
                           parity));
          end
          if (!complete) begin
            fail($sformatf("stimulus: no core reset after the read-back's return at phase %0.3f ns, parity %0d", phase,
                           parity));
          end
          $display("core reset over a read-back at phase %0.3f ns, parity %0d: %s%0d, %s%0d", phase, parity,
                   "result kept from core edge ", first_taken, "read-back complete by core edge ", last_delay - 1);
        end
      end
    endtask

    // ------------------------------------------------------------------------
    // Test: core reset alone
    // ------------------------------------------------------------------------

    task test_core_reset();
      logic [31:0] value;
      ahb_result_t result;
      ahb_result_t first_result;
      bit          seen;
      real         asserted;
      int          accepted_before;
      int          entry_id;
      int          status_id;

      deadline = 90000 * IssueInterval * core_period;
      start_up(1'b1, 1'b1, 4);
      slot_of(300, 10, "before core reset");
      read_back(5, "before core reset");

      // in mid-ingress, with fabric accesses during the reset
      post_random_estimates(400, 10);
      wait_accepted(accepted_total + 150, 4000, "core reset traffic");
      fork
        begin
          core_reset(16);
          bus.slot_strobe = 1'b1;
          if (!bus.ingress_tvalid) begin
            fail("stimulus: no estimate offered in the first cycle after core reset");
          end
          core_step();
          bus.slot_strobe = 1'b0;
        end
        begin
          wait (bus.core_rst_n === 1'b0);
          wait (bus.core_rst_n === 1'b1);
          ahb_access(1'b0, AddressControl, '0, 3'd2, first_result);
          if (first_result.error || first_result.data[0] !== reg_enable || first_result.data[7:4] !== reg_k[3:0]) begin
            fail($sformatf("CTRL read just after core reset: %s, data %h",
                           first_result.error ? "ERROR" : "OKAY", first_result.data));
          end
        end
        begin
          asserted = $realtime + CoreDriveDelay + core_period;
          while ($realtime < asserted + 4.5) begin
            @(posedge bus.ahb_hclk);
          end
          #(AhbResetDelay);
          entry_id  = ahb_post(1'b1, AddressEntry, 32'd77, 3'd2);
          status_id = ahb_post(1'b0, AddressStatus, '0, 3'd2);
          ahb_wait(entry_id, result);
          if (!result.error) begin
            fail("RB_ENTRY write during core reset got OKAY, expected ERROR");
          end
          ahb_wait(status_id, result);
          seen = result.data[3];
          while (!seen && $realtime < asserted + 16.0) begin
            ahb_read(AddressStatus, value);
            seen = value[3];
          end
          if (!seen) begin
            fail("STATUS.CORE_RESET never seen during a core reset");
          end
        end
      join
      core_step(2);
      if (model.slot_counter != 10'd1 || !overrun) begin
        fail("bench: strobe in the first cycle after core reset not modelled as an overrun");
      end

      // STATUS and a read-back during the sweep
      while ($realtime < reset_release_time + 100.0) begin
        core_step();
      end
      ahb_read(AddressStatus, value);
      if (value[1:0] !== 2'b11) begin
        fail($sformatf("STATUS reads %h in the middle of the clearing sweep, BUSY and CLEARING expected", value));
      end
      read_back(5, "read-back during the sweep");
      if ($realtime - reset_release_time < SweepCycles * core_period) begin
        fail("read-back during the sweep finished before the sweep ended");
      end
      wait_sweep();
      wait_source_empty(4000, "stale beats after core reset");
      for (int index = 0; index < 6; index++) begin
        read_back(random_below(Entries), "after core reset");
      end
      settle_and_check("after core reset");
      check_control("after core reset");
      slot_of(300, 20, "K 4 kept over core reset");

      // read-back abandoned, reset during a walk
      sink_ready_percent = 40;
      closing_strobe("walk before core reset");
      while (walk_beats < 300) begin
        core_step();
      end
      abandoned_read_back(600);
      sink_ready_percent = 100;
      wait_sweep();
      settle_and_check("after reset during a walk");

      // reset in each cycle of a read-back's return
      sweep_reset_across_return();

      // ENABLE and K left by software take effect in the sweep
      post_random_estimates(100, 0);
      wait_source_empty(4000, "before second reset");
      write_control(1'b0, 6);
      core_step(40);
      core_reset(16);
      wait_sweep();
      post_random_estimates(30, 0);
      accepted_before = accepted_total;
      core_step(400);
      if (accepted_total != accepted_before) begin
        fail("estimates accepted after core reset with ENABLE clear");
      end
      write_control(1'b1, 6);
      walk_slot("ENABLE set after core reset");
      wait_source_empty(3000, "after ENABLE set");
      slot_of(300, 20, "K 6 after core reset");
      read_back(random_below(Entries), "end of core reset test");
      settle_and_check("core reset end");
    endtask

    // ------------------------------------------------------------------------
    // Test: fabric reset alone
    // ------------------------------------------------------------------------

    // Requests still queued are dropped, so that the access given here is the
    // one made in the first cycle after the reset ends.
    task fabric_reset_then(int cycles, bit write, logic [11:0] address, logic [31:0] data,
                                     output ahb_result_t result);
      @(posedge bus.ahb_hclk);
      #(AhbResetDelay);
      bus.ahb_hresetn = 1'b0;
      repeat (cycles) @(posedge bus.ahb_hclk);
      while (ahb_requests.size() > 0) begin
        ahb_finish(ahb_requests.pop_front().id, 1'b0, '0, 1'b1);
      end
      #(AhbResetDelay);
      bus.ahb_hresetn = 1'b1;
      ahb_access(write, address, data, 3'd2, result);
      if (result.lost || result.error) begin
        fail($sformatf("access to %h in the first cycle after fabric reset: %s", address,
                       result.lost ? "lost" : "ERROR"));
      end
    endtask

    task check_register_defaults(string where);
      logic [31:0]  value;
      logic [319:0] data;
      check_control(where);
      ahb_read(AddressEntry, value);
      if (value[9:0] !== 10'd0) begin
        fail($sformatf("%s: RB_ENTRY reads %0d, expected 0", where, value[9:0]));
      end
      read_data(data);
      if (data !== '0) begin
        fail($sformatf("%s: RB_DATA reads %h, expected zero", where, data));
      end
    endtask

    task test_fabric_reset();
      ahb_result_t result;
      logic [31:0] value;
      int          id;
      int          entry;

      deadline = 170000 * core_period;
      start_up(1'b1, 1'b1, 5);
      slot_of(200, 10, "before fabric reset");
      read_back(9, "before fabric reset");

      // in mid-traffic, with reads in flight
      post_random_estimates(400, 10);
      sink_ready_percent = 70;
      wait_accepted(accepted_total + 100, 4000, "fabric reset traffic");
      for (int index = 0; index < 6; index++) begin
        void'(ahb_post(1'b0, AddressStatus, '0, 3'd2));
      end
      ahb_idle(3);
      fabric_reset_then(4, 1'b0, AddressControl, '0, result);
      if (result.data[0] !== 1'b1 || result.data[7:4] !== 4'd0) begin
        fail($sformatf("CTRL reads %h in the first cycle after fabric reset, expected the default", result.data));
      end
      check_register_defaults("after fabric reset");
      wait_source_empty(6000, "traffic over fabric reset");
      sink_ready_percent = 100;
      walk_slot("first walk after fabric reset");
      slot_of(200, 20, "K 0 after fabric reset");
      settle_and_check("after fabric reset");

      // a write in the first cycle
      fabric_reset_then(4, 1'b1, AddressControl, 32'h0000_0031, result);
      reg_k = 3;
      control_sent(result.finished);
      check_control("write in the first cycle");
      walk_slot("after first-cycle write");
      slot_of(150, 20, "K 3 after fabric reset");

      // reset over each cycle of a control write's crossing
      for (int offset = 0; offset < 10; offset++) begin
        id = ahb_post(1'b1, AddressControl, {24'h0, 4'(offset % 7 + 1), 3'b000, 1'(offset % 2)}, 3'd2);
        while (!ahb_results.exists(id)) begin
          @(posedge bus.ahb_hclk);
        end
        ahb_results.delete(id);
        reg_enable = offset % 2;
        reg_k      = offset % 7 + 1;
        control_sent($realtime);
        repeat (offset) @(posedge bus.ahb_hclk);
        fabric_reset_then(4, 1'b0, AddressControl, '0, result);
        if (result.data[0] !== 1'b1 || result.data[7:4] !== 4'd0) begin
          fail($sformatf("CTRL reads %h after fabric reset %0d cycles into a control write", result.data, offset));
        end
        post_random_estimates(20, 0);
        wait_source_empty(400, "control crossing");
        walk_slot($sformatf("walk after fabric reset %0d cycles into a control write", offset));
        post_random_estimates(20, 0);
        wait_source_empty(400, "control crossing, K 0");
      end
      walk_slot("end of control crossing");

      // reset over each cycle of a read-back
      for (int offset = 0; offset < 10; offset++) begin
        entry = random_below(Entries);
        id = ahb_post(1'b1, AddressEntry, 32'(entry), 3'd2);
        while (!ahb_results.exists(id)) begin
          @(posedge bus.ahb_hclk);
        end
        ahb_results.delete(id);
        rb_active = 1'b1;
        repeat (offset) @(posedge bus.ahb_hclk);
        fabric_reset_then(4, 1'b0, AddressStatus, '0, result);
        if (result.data[4] !== 1'b0) begin
          fail($sformatf("RB_BUSY set after fabric reset %0d cycles into a read-back", offset));
        end
        check_register_defaults($sformatf("fabric reset %0d cycles into a read-back", offset));
        ahb_idle(40);
        check_register_defaults($sformatf("40 cycles after fabric reset %0d cycles into a read-back", offset));
        read_back(entry, "read-back after fabric reset");
      end
      settle_and_check("fabric reset end");
    endtask

    // ------------------------------------------------------------------------
    // Test: both resets from random traffic
    // ------------------------------------------------------------------------

    task random_traffic(int cycles);
      int finish;
      int entry;
      finish = core_cycle + cycles;
      while (core_cycle < finish) begin
        case (random_below(10))
          0, 1: post_random_estimates(random_range(1, 40), random_below(60), random_below(8) != 0);
          2: begin
            entry = random_below(Entries);
            post_estimate(entry, model.slot_counter + 10'(random_range(1, 3)), random_samples(0));
          end
          3: sink_ready_percent = (random_below(3) == 0) ? 100 : random_range(20, 100);
          4: source_gap_percent = (random_below(3) == 0) ? 0 : random_below(60);
          5: begin
            if (core_activity() == CoreIdle && $realtime - last_control_time > ControlReach + 2.0
                && core_cycle - walk_end_cycle > 400) begin
              strobe();
            end else if (core_activity() == CoreBusy && walk_active && walk_beats < 900
                         && $realtime - overrun_clear_time > ControlReach + 2.0 && random_below(3) == 0) begin
              strobe();
            end
          end
          6: begin
            if (random_below(2) == 0) begin
              check_status("random traffic");
            end else begin
              check_counts("random traffic");
            end
          end
          7: begin
            if (!core_in_reset) begin
              read_back(random_below(Entries), "random traffic");
            end
          end
          8: begin
            if (!in_drain_window() && !strobe_pending) begin
              if (random_below(4) == 0) begin
                clear_overrun();
              end else begin
                write_control(1'b1, random_below(10));
              end
            end
          end
          default: core_step(random_range(1, 200));
        endcase
      end
    endtask

    task test_both_resets();
      real offset;
      bit  core_first;

      deadline = 170000 * core_period;
      start_up();
      for (int round = 0; round < 4; round++) begin
        random_traffic(random_range(800, 3000));
        while (in_drain_window() || strobe_pending) begin
          core_step();
        end
        for (int index = 0; index < 3; index++) begin
          void'(ahb_post(1'b0, AddressCounts, '0, 3'd2));
        end
        offset     = random_range(0, 6000) / 1000.0;
        core_first = random_below(2);
        fork
          begin
            if (!core_first) begin
              #(offset);
            end
            core_reset(16);
          end
          begin
            if (core_first) begin
              #(offset);
            end
            ahb_reset(4);
            while (ahb_requests.size() > 0) begin
              ahb_finish(ahb_requests.pop_front().id, 1'b0, '0, 1'b1);
            end
          end
        join
        wait_sweep();
        sink_ready_percent = 100;
        source_gap_percent = 0;
        wait_source_empty(6000, "after both resets");
        check_register_defaults($sformatf("both resets, round %0d", round));
        for (int index = 0; index < 3; index++) begin
          read_back(random_below(Entries), "after both resets");
        end
        settle_and_check("after both resets");
        slot_of(200, 20, "full function after both resets");
        read_back(random_below(Entries), "after both resets and a walk");
      end
      settle_and_check("both resets end");
    endtask

    // ------------------------------------------------------------------------
    // Test: arithmetic limits
    // ------------------------------------------------------------------------

    function state_t scaled(state_t samples, logic [15:0] factor_i, logic [15:0] factor_q);
      return advance(samples, factor_i, factor_q);
    endfunction

    function state_t negated(state_t samples);
      state_t result;
      result = samples;
      for (int antenna = 0; antenna < Antennas; antenna++) begin
        result = put_sample(result, antenna, saturate(-sample_i(samples, antenna), 12),
                            saturate(-sample_q(samples, antenna), 12));
      end
      return result;
    endfunction

    function state_t doubled(state_t samples);
      state_t result;
      result = samples;
      for (int antenna = 0; antenna < Antennas; antenna++) begin
        result = put_sample(result, antenna, saturate(2 * sample_i(samples, antenna), 12),
                            saturate(2 * sample_q(samples, antenna), 12));
      end
      return result;
    endfunction

    function state_t filled(longint value_i, longint value_q);
      state_t result;
      result = '0;
      for (int antenna = 0; antenna < Antennas; antenna++) begin
        result = put_sample(result, antenna, value_i, value_q);
      end
      return result;
    endfunction

    localparam int LimitBase = 100;
    localparam int LimitCases = 14;
    localparam int HopBase = 200;
    localparam int HopCount = 16;
    localparam int FillerBase = 300;

    // second estimate of each limit case, from the state the first one left
    function state_t limit_follow_up(int index, state_t previous);
      case (index)
        0: return previous;
        1: return scaled(previous, 16'd32700, 16'd0);
        2: return scaled(previous, 16'd23170, 16'd23170);
        3: return negated(previous);
        4: return doubled(previous);
        5: return scaled(previous, 16'd32767, 16'd32767);
        6: return filled(-2048, -2048);
        7: return filled(2047, 2047);
        8: return previous;
        9: return negated(previous);
        10: return random_samples(0);
        11: return scaled(previous, 16'd0, 16'd32767);
        12: return scaled(previous, 16'h8001, 16'd0);
        default: return filled(2047, -2048);
      endcase
    endfunction

    function state_t limit_first(int index);
      case (index)
        3, 5, 13: return random_samples(1);
        4: return scaled(random_samples(0), 16'd16384, 16'd0);
        6: return filled(-2048, -2048);
        7: return filled(2047, 2047);
        8: return filled(2047, -2048);
        10: return random_samples(2);
        default: return random_samples(0);
      endcase
    endfunction

    // other entries, clear of the directed ones
    function void post_filler(int count);
      int entry;
      for (int index = 0; index < count; index++) begin
        entry = random_range(FillerBase, Entries - 1);
        post_estimate(entry, model.slot_counter, mixed_samples(entry));
      end
    endfunction

    // the stimulus must reach the case it was written for
    function void reached(bit condition, string name);
      if (!condition) begin
        fail($sformatf("stimulus: limit case not reached: %s", name));
      end
    endfunction

    task test_limits();
      int entry;

      deadline = 127000 * core_period;
      start_up(1'b1, 1'b1, 0);

      // first estimates on cleared entries leave P at zero
      for (int index = 0; index < LimitCases; index++) begin
        post_estimate(LimitBase + index, model.slot_counter, limit_first(index));
      end
      post_estimate(LimitBase + LimitCases, model.slot_counter, random_samples(0));
      post_filler(100);
      wait_source_empty(2000, "limit cases, first estimates");
      walk_slot("limit cases, P zero");
      for (int index = 0; index < LimitCases; index++) begin
        reached(model.power[LimitBase + index] == 0 && model.coefficient_i[LimitBase + index] == CoefficientOne,
                $sformatf("limit case %0d with P zero", index));
      end

      // second estimates set |R| against P
      for (int index = 0; index < LimitCases; index++) begin
        entry = LimitBase + index;
        post_estimate(entry, model.slot_counter, limit_follow_up(index, model.state[entry]));
      end
      for (int index = 0; index < 60; index++) begin
        entry = random_range(FillerBase, Entries - 1);
        post_estimate(entry, model.slot_counter, random_samples(1));
      end
      wait_source_empty(3000, "limit cases, second estimates");
      write_control(1'b1, 8);
      walk_slot("limit cases, coefficients");
      reached(model.correlation_i[LimitBase] == model.power[LimitBase] && model.correlation_q[LimitBase] == 0
              && model.power[LimitBase] > 0, "R equal to P");
      reached(model.correlation_i[LimitBase + 1] < model.power[LimitBase + 1]
              && model.correlation_i[LimitBase + 1] > model.power[LimitBase + 1] * 99 / 100, "R just below P");
      reached(magnitude(model.correlation_i[LimitBase + 2] - model.correlation_q[LimitBase + 2])
              < model.power[LimitBase + 2] / 100, "R at 45 degrees");
      reached(model.correlation_i[LimitBase + 3] < 0, "R against P");
      reached(model.correlation_i[LimitBase + 4] > model.power[LimitBase + 4], "R above P");
      reached(model.power[LimitBase + 6] == 64'd1 << 26, "P at its largest");
      reached($signed(model.coefficient_i[LimitBase]) > 32700 && $signed(model.coefficient_i[LimitBase]) < 32767,
              "coefficient clipped below one");

      // frequency hopping, with K 8 then K 0
      for (int slot_index = 0; slot_index < 8; slot_index++) begin
        for (int index = 0; index < HopCount; index++) begin
          entry = HopBase + index;
          if (slot_index % 4 == index % 4) begin
            post_estimate(entry, model.slot_counter, related_samples(model.state[entry]));
          end
        end
        if (slot_index == 0) begin
          // P stays zero under K 8 while RI moves
          entry = LimitBase + LimitCases + 1;
          post_estimate(entry, model.slot_counter, put_sample('0, 0, 1, 0));
          post_estimate(entry, model.slot_counter, put_sample('0, 0, 2047, 0));
        end
        for (int index = 0; index < LimitCases; index++) begin
          if (slot_index % 4 == 3 && index % 2 == 0) begin
            entry = LimitBase + index;
            post_estimate(entry, model.slot_counter, limit_follow_up(index, model.state[entry]));
          end
        end
        post_filler(40);
        wait_source_empty(3000, "hopping estimates");
        if (slot_index == 4) begin
          write_control(1'b1, 0);
        end
        walk_slot($sformatf("hopping slot %0d", slot_index));
        if (slot_index == 0) begin
          entry = LimitBase + LimitCases + 1;
          reached(model.power[entry] == 0 && model.correlation_i[entry] != 0
                  && model.coefficient_i[entry] == CoefficientOne, "P zero with R not zero");
        end
      end
      for (int index = 0; index < 4; index++) begin
        read_back(LimitBase + index * 3, "limit cases");
        read_back(HopBase + index, "hopping entries");
      end
      settle_and_check("limits end");
    endtask

    // ------------------------------------------------------------------------
    // Test: mixed random traffic
    // ------------------------------------------------------------------------

    task test_mixed();
      deadline = 127000 * core_period;
      start_up(1'b1, 1'b1, random_below(9));
      random_traffic(30000);
      sink_ready_percent = 100;
      source_gap_percent = 0;
      wait_source_empty(30000, "mixed end");
      wait_walk(12000, "mixed end");
      walk_slot("mixed final walk");
      settle_and_check("mixed end");
    endtask

    // ------------------------------------------------------------------------
    // Test: fabric clock stopped while the core runs
    // ------------------------------------------------------------------------

    localparam int StatusRefreshCycles = 16;

    task stop_fabric_clock(string where);
      if (ahb_requests.size() != 0 || address_valid || data_valid) begin
        fail($sformatf("stimulus: %s: fabric clock stopped during a transfer", where));
      end
      bus.ahb_hclk_hold = 1'b1;
      core_step(4);
    endtask

    // The data phases sample STATUS after the refresh bound and COUNTS one
    // fabric cycle later. The core is idle and stays as it was at the restart.
    task restart_and_check(string where);
      ahb_result_t status;
      ahb_result_t counts;
      int          status_id;
      int          counts_id;
      logic [31:0] expected_status;
      logic [31:0] expected_counts;

      expected_status = {6'h00, model.slot_counter, 11'h000, 1'b0, 1'b0, overrun, 1'b0, 1'b0};
      expected_counts = {16'(model.walks), 16'(model.dropped)};

      bus.ahb_hclk_hold = 1'b0;
      repeat (StatusRefreshCycles - 1) @(posedge bus.ahb_hclk);
      status_id = ahb_post(1'b0, AddressStatus, '0, 3'd2);
      counts_id = ahb_post(1'b0, AddressCounts, '0, 3'd2);
      ahb_wait(status_id, status);
      ahb_wait(counts_id, counts);

      if (status.error || status.lost || counts.error || counts.lost) begin
        fail($sformatf("%s: STATUS or COUNTS read not answered OKAY after the restart", where));
      end
      if (status.data !== expected_status) begin
        fail($sformatf("%s: STATUS reads %h %0d fabric cycles after the restart, expected %h (SLOT %0d, OVERRUN %0d)",
                       where, status.data, StatusRefreshCycles, expected_status, model.slot_counter, overrun));
      end
      if (counts.data !== expected_counts) begin
        fail($sformatf("%s: COUNTS reads WALKS %0d DROPPED %0d %0d fabric cycles after the restart, expected %0d and %0d",
                       where, counts.data[31:16], counts.data[15:0], StatusRefreshCycles, expected_counts[31:16],
                       expected_counts[15:0]));
      end
    endtask

    task test_fabric_clock_stop();
      logic [9:0] slot;

      deadline = 90000 * core_period;
      start_up(1'b1, 1'b1, 2);
      slot_of(200, 20, "before the fabric clock stops");
      while (model.walks % 16 >= 8) begin
        slot_of(20, 0, "walk count with bit 3 clear");
      end
      settle_and_check("before the fabric clock stops");

      // eight walks that move WALKS alone
      // The counter load brings SLOT back to its value at the stop, so the
      // core ends as it was then except for bit 3 of WALKS. A status word
      // taken before the stop differs from the final state in that bit alone.
      slot = model.slot_counter;
      write_slot_load(slot - 10'd7);
      ahb_idle(12);
      stop_fabric_clock("walks alone");
      for (int walk = 0; walk < 8; walk++) begin
        slot_of(60, 20, $sformatf("walk %0d with the fabric clock stopped", walk));
      end
      if (model.slot_counter != slot) begin
        fail("bench: counter not back at its value before the stop");
      end
      core_step(20);
      restart_and_check("eight walks with the fabric clock stopped");
      settle_and_check("after the first restart");
      read_back(random_below(Entries), "after the first restart");

      // traffic, stale tags, back-pressure and an overrun
      stop_fabric_clock("traffic");
      sink_ready_percent = 70;
      for (int walk = 0; walk < 8; walk++) begin
        post_random_estimates(80, 20);
        for (int index = 0; index < 4; index++) begin
          post_estimate(random_below(Entries), model.slot_counter + 10'(random_range(1, 3)), random_samples(0));
        end
        wait_source_empty(4000, "traffic with the fabric clock stopped");
        if (walk == 4) begin
          sink_hold = 1'b1;
          closing_strobe("held walk with the fabric clock stopped");
          core_step(300);
          overrun_strobe("held walk with the fabric clock stopped");
          sink_hold = 1'b0;
          wait_walk(12000, "held walk with the fabric clock stopped");
        end else begin
          walk_slot($sformatf("walk %0d under traffic with the fabric clock stopped", walk), 12000);
        end
      end
      sink_ready_percent = 100;
      core_step(20);
      restart_and_check("traffic with the fabric clock stopped");

      // normal service after the restart
      clear_overrun();
      settle_and_check("OVERRUN cleared after the restart");
      slot_of(100, 20, "after the second restart");
      read_back(random_below(Entries), "after the second restart");
      settle_and_check("fabric clock stop end");
    endtask

    // ------------------------------------------------------------------------
    // Test selection
    // ------------------------------------------------------------------------

    task run();
      case (test_name)
        "workload":          test_workload();
        "backpressure":      test_backpressure();
        "holdoff":           test_holdoff();
        "stale":             test_stale();
        "readback":          test_readback();
        "control":           test_control();
        "core_reset":        test_core_reset();
        "fabric_reset":      test_fabric_reset();
        "both_resets":       test_both_resets();
        "limits":            test_limits();
        "mixed":             test_mixed();
        "fabric_clock_stop": test_fabric_clock_stop();
        default:             fail($sformatf("unknown test %s", test_name));
      endcase
      core_step(20);
      if (expected_beats.size() != 0) begin
        fail($sformatf("%0d egress words of a walk never arrived", expected_beats.size()));
      end
      $display("%s: %0d estimates accepted (%0d at a strobe edge, %0d at the edge after), %0d applied, %0d dropped",
               test_name, accepted_total, accepted_on_strobe_edge, accepted_after_strobe_edge, applied_total, model.dropped);
      $display("%s: %0d egress words and %0d read-backs checked, %0d ns", test_name, words_checked, read_backs,
               int'($realtime));
      if (failures == 0) begin
        $display("BENCH PASS");
      end else begin
        $display("BENCH FAIL: %0d errors in test %s", failures, test_name);
      end
      $finish;
    endtask

  endclass

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------

  real clock_period_ns;
  int  clock_period_ps;

  initial begin
    if (!$value$plusargs("period_ns=%f", clock_period_ns)) begin
      clock_period_ns = 0.709;
    end
    clock_period_ps = int'(clock_period_ns * 1000.0);
    bus.core_clk = 1'b0;
    #1;
    forever begin
      bus.core_clk = 1'b1;
      #((clock_period_ps / 2) / 1000.0);
      bus.core_clk = 1'b0;
      #((clock_period_ps - clock_period_ps / 2) / 1000.0);
    end
  end

  // asynchronous, at a phase off both periods, held low on request
  initial begin
    bus.ahb_hclk = 1'b0;
    #0.37;
    forever begin
      bus.ahb_hclk = !bus.ahb_hclk_hold;
      #1.0;
      bus.ahb_hclk = 1'b0;
      #1.0;
    end
  end

  // --------------------------------------------------------------------------
  // Run
  // --------------------------------------------------------------------------

  srstrack_bench bench;

  initial begin
    bus.slot_strobe   = 1'b0;
    bus.core_rst_n    = 1'b0;
    bus.ahb_hresetn   = 1'b0;
    bus.ahb_hclk_hold = 1'b0;
    bench = new(bus);
    fork
      bench.run_watchdog();
      bench.run_source();
      bench.run_sink();
      bench.run_ahb_master();
    join_none
    #0.5;
    bench.run();
  end

  always @(posedge bus.core_clk) begin
    if (bench != null) begin
      bench.core_edge(ingress_tready, egress_tvalid, egress_tdata, egress_tlast);
    end
  end

  always @(posedge bus.ahb_hclk) begin
    if (bench != null) begin
      bench.ahb_edge(ahb_hreadyout, ahb_hresp, ahb_hrdata);
    end
  end

endmodule
