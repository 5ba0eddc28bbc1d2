// Unit testbench for the clock crossing, with both resets at every phase

// Delays here follow the clock periods, which change between runs
// verilator lint_off ZERODLY
module otg_cdc_tb;

  import otg_pkg::*;

  //--------------------------------------------------------------------------
  // Clocks, with periods that the test changes between runs

  int clk_period = 741;
  int hclk_period = 2500;
  logic clk;
  logic hclk;

  initial begin
    clk = 1'b0;
    forever begin
      #(clk_period / 2) clk = 1'b1;
      #(clk_period - clk_period / 2) clk = 1'b0;
    end
  end

  initial begin
    hclk = 1'b0;
    #137;
    forever begin
      #(hclk_period / 2) hclk = 1'b1;
      #(hclk_period - hclk_period / 2) hclk = 1'b0;
    end
  end

  // Reset lengths, the specification's minimum unless given
  int core_reset_clk_cycles = 16;
  int core_reset_hclk_cycles = 4;
  int fabric_reset_clk_cycles = 16;
  int fabric_reset_hclk_cycles = 4;

  //--------------------------------------------------------------------------
  // Design under test

  logic              rst_n;
  logic              hresetn;
  logic              test_mode;
  logic              core_rst_n;
  otg_cfg_t          fab_cfg;
  logic              commit_request;
  logic              commit_busy;
  logic              core_in_reset;
  logic              core_cfg_loaded;
  otg_status_t       fabric_status;
  logic [EVENTS-1:0] fabric_events;
  logic              mb_requested;
  logic              mb_inject;
  logic [5:0]        mb_macro;
  logic              mbist_taken;
  logic              mbist_ended;
  logic              mbist_ended_aborted;
  logic [MACROS-1:0] fabric_mbist_fail;
  logic [15:0]       fabric_mbist_cycles;
  otg_cfg_t          core_cfg;
  logic              cfg_loaded;
  otg_status_t       core_status;
  logic              status_capture;
  logic [EVENTS-1:0] core_events;
  logic              mbist_start;
  logic              mbist_inject;
  logic [5:0]        mbist_inject_macro;
  logic              mbist_idle;
  logic              mbist_done;
  logic [MACROS-1:0] mbist_fail;
  logic [15:0]       mbist_cycles;

  otg_reset_sync u_core_reset (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_n)
  );

  otg_cdc dut (
    .clk                  (clk),
    .core_rst_n           (core_rst_n),
    .hclk                 (hclk),
    .hresetn              (hresetn),
    .test_mode            (test_mode),
    .fabric_cfg           (fab_cfg),
    .commit_request       (commit_request),
    .commit_busy          (commit_busy),
    .core_in_reset        (core_in_reset),
    .core_cfg_loaded      (core_cfg_loaded),
    .fabric_status        (fabric_status),
    .fabric_events        (fabric_events),
    .mbist_request        (mb_requested),
    .mbist_request_inject (mb_inject),
    .mbist_request_macro  (mb_macro),
    .mbist_taken          (mbist_taken),
    .mbist_ended          (mbist_ended),
    .mbist_ended_aborted  (mbist_ended_aborted),
    .fabric_mbist_fail    (fabric_mbist_fail),
    .fabric_mbist_cycles  (fabric_mbist_cycles),
    .core_cfg             (core_cfg),
    .cfg_loaded           (cfg_loaded),
    .core_status          (core_status),
    .status_capture       (status_capture),
    .core_events          (core_events),
    .mbist_start          (mbist_start),
    .mbist_inject         (mbist_inject),
    .mbist_inject_macro   (mbist_inject_macro),
    .mbist_idle           (mbist_idle),
    .mbist_done           (mbist_done),
    .mbist_fail           (mbist_fail),
    .mbist_cycles         (mbist_cycles)
  );

  //--------------------------------------------------------------------------
  // Checks

  int passed = 0;
  int failed = 0;

  function automatic void check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      if (failed <= 40) begin
        $display("%0t ERROR [clk %0d hclk %0d] %s", $time, clk_period, hclk_period, what);
      end
    end
  endfunction

  //--------------------------------------------------------------------------
  // Stimulus controls

  bit fabric_traffic;
  bit core_traffic;
  bit mbist_traffic;
  bit kick_fabric;
  bit kick_core;
  bit commit_now;
  int mbist_length_max = 150;
  int mbist_length_fixed = 0;

  // Times of the last reset assertions, for telling a late event from a
  // phantom one
  longint assert_time;
  longint core_fall_time;
  longint fabric_fall_time;

  // Monitor state, shared by the models and the checks
  logic              core_running;
  int                core_remaining;
  logic [MACROS-1:0] done_fail;
  logic [15:0]       done_cycles;
  longint            core_done_time;
  int                starts;
  int                test_id;
  int                take_test;
  logic [MACROS-1:0] result_fail [int];
  logic [15:0]       result_cycles [int];
  logic              taken_inject;
  logic [5:0]        taken_macro;

  otg_cfg_t launched_cfg;
  bit       take_seen;
  longint   launch_time;
  int       launches;

  int     credit [EVENTS];
  int     accepted_since_assert [EVENTS];
  longint last_accept [EVENTS];
  longint last_pulse [EVENTS];
  int     pulses_total;

  logic [31:0] last_capture_stamp;
  bit          capture_since_assert;
  logic [31:0] fabric_stamp;

  //--------------------------------------------------------------------------
  // Fabric side: what the register file does

  localparam otg_cfg_t CFG_RESET = '{
    frame_height:   13'd4320,
    diff_threshold: 12'd512,
    area_min:       15'd4,
    area_max:       15'd4096,
    size_max:       12'd256,
    gate_dist2:     32'd65536,
    size_weight:    8'd1,
    alpha:          8'd128,
    beta:           8'd64,
    miss_limit:     4'd3,
    phase_count:    3'd1,
    phase_step:     {MAX_PHASES{8'd128}}
  };

  function automatic otg_cfg_t random_cfg();
    otg_cfg_t value;
    for (int b = 0; b < $bits(value); b++) begin
      value[b] = 1'($urandom_range(0, 1));
    end
    return value;
  endfunction

  logic mb_busy;
  int   fabric_ends_normal;
  int   fabric_ends_aborted;

  always @(posedge hclk) begin
    if (!hresetn) begin
      fab_cfg <= CFG_RESET;
      commit_request <= 1'b0;
      mb_busy <= 1'b0;
      mb_requested <= 1'b0;
      mb_inject <= 1'b0;
      mb_macro <= '0;
    end else begin
      int action;
      bit write_allowed;
      bit start_now;
      action = fabric_traffic ? int'($urandom_range(0, 15)) : 15;
      start_now = (mbist_traffic && action == 7) || kick_fabric;
      // A set write cannot complete in the cycle of a COMMIT write
      write_allowed = !(commit_busy && !core_in_reset) && !commit_request;
      commit_request <= 1'b0;
      if (kick_fabric || commit_now) begin
        commit_request <= 1'b1;
      end else if (action < 5 && write_allowed) begin
        fab_cfg <= random_cfg();
      end else if (action == 5 || action == 6) begin
        commit_request <= 1'b1;
      end

      if (mb_busy && mbist_ended) begin
        mb_busy <= 1'b0;
        mb_requested <= 1'b0;
        if (mbist_ended_aborted) begin
          fabric_ends_aborted++;
          check(core_fall_time > launch_time, "self-test ended as aborted with no core reset");
        end else begin
          fabric_ends_normal++;
          check(core_done_time > launch_time, "self-test ended before the core finished it");
          check(result_fail.exists(take_test) && fabric_mbist_fail == result_fail[take_test] &&
                fabric_mbist_cycles == result_cycles[take_test],
                "self-test result is not that of the test the start ran");
        end
      end else if (mbist_taken) begin
        check(mb_requested, "self-test taken with no request");
        mb_requested <= 1'b0;
      end else if (!mb_busy && start_now) begin
        mb_busy <= 1'b1;
        mb_requested <= 1'b1;
        mb_inject <= 1'($urandom_range(0, 1));
        mb_macro <= 6'($urandom_range(0, 38));
      end
      check(!(mbist_ended && !mb_busy), "self-test end with no test running");
      check(fabric_events[EV_MBIST_DONE] == mbist_ended, "MBIST_DONE event apart from the end");
    end
    kick_fabric = 1'b0;
    commit_now = 1'b0;
  end

  //--------------------------------------------------------------------------
  // Core side: counters, events and the self-test controller

  logic [31:0] stamp;

  // Every field follows one stamp, so a copy taken from two different
  // moments shows up
  function automatic otg_status_t status_from_stamp(input logic [31:0] value);
    otg_status_t s;
    s.frames_in = value;
    s.frames_dropped = value * 3;
    s.lists_dropped = value * 5;
    s.label_overflows = value * 7;
    s.candidate_overflows = value * 11;
    s.track_overflows = value * 13;
    s.sets_out = value * 17;
    s.extra_beats = value * 19;
    s.assoc_cycles = value * 23;
    s.vector_latency = value * 29;
    s.live_tracks = 8'(value * 31);
    s.candidates = 9'(value * 37);
    return s;
  endfunction

  assign core_status = status_from_stamp(stamp);

  initial begin
    stamp = '0;
  end

  always @(posedge clk) begin
    stamp <= stamp + 1;
  end

  // The controller takes a start only when idle
  bit start_held;

  assign mbist_idle = !core_running;

  always @(posedge clk) begin
    if (!core_rst_n) begin
      start_held = 1'b0;
      status_capture <= 1'b0;
      core_events <= '0;
      core_running <= 1'b0;
      mbist_done <= 1'b0;
      mbist_fail <= 'x;
      mbist_cycles <= 'x;
    end else begin
      logic [EVENTS-1:0] next_events;
      next_events = '0;
      for (int i = 0; i < EVENTS; i++) begin
        next_events[i] = core_traffic && ($urandom_range(0, 11) == 0);
      end
      if (kick_core) begin
        next_events = '1;
      end
      status_capture <= (core_traffic && ($urandom_range(0, 23) == 0)) || kick_core;
      core_events <= next_events;

      mbist_done <= 1'b0;
      mbist_fail <= 'x;
      mbist_cycles <= 'x;
      // The request must still stand when the core takes it, and the start
      // carries its fields
      if (dut.core_link_rst_n && dut.mbist_take) begin
        check(mb_requested || ($time - fabric_fall_time <= longint'(clk_period)),
              "self-test taken with no request");
        taken_inject = mb_inject;
        taken_macro = mb_macro;
      end
      if (mbist_start) begin
        check(mbist_inject == taken_inject && mbist_inject_macro == taken_macro,
              "self-test started with other injection fields");
      end
      check(!start_held || mbist_start || !dut.core_link_rst_n,
            "self-test start dropped before the controller took it");
      start_held = mbist_start && !mbist_idle;
      // As in the controller, a start is taken only when idle, and the cycle
      // in which done is high is not idle. The crossing holds its start until
      // then, and the end it reports is that of the test taken here.
      if (mbist_start && mbist_idle) begin
        starts++;
        check(starts <= launches, "self-test started more often than requested");
        test_id++;
        take_test = test_id;
        core_running <= 1'b1;
        core_remaining <= (mbist_length_fixed != 0) ? mbist_length_fixed
                                                    : int'($urandom_range(1, mbist_length_max));
      end else if (core_running) begin
        if (core_remaining < 0) begin
          core_running <= 1'b0;
        end else if (core_remaining == 0) begin
          logic [MACROS-1:0] fail;
          logic [15:0]       cycles;
          for (int b = 0; b < MACROS; b++) begin
            fail[b] = ($urandom_range(0, 7) == 0);
          end
          cycles = 16'($urandom());
          core_remaining <= -1;
          mbist_done <= 1'b1;
          mbist_fail <= fail;
          mbist_cycles <= cycles;
          done_fail <= fail;
          done_cycles <= cycles;
          result_fail[test_id] = fail;
          result_cycles[test_id] = cycles;
          core_done_time <= $time;
        end else begin
          core_remaining <= core_remaining - 1;
        end
      end
    end
    kick_core = 1'b0;
  end

  //--------------------------------------------------------------------------
  // Configuration monitor: the core takes exactly the set that was launched

  always @(posedge hclk) begin
    if (dut.fabric_link_rst_n && dut.cfg_launch) begin
      launched_cfg = fab_cfg;
    end
    if (dut.fabric_link_rst_n && dut.mbist_launch) begin
      launches++;
      launch_time = $time;
    end
  end

  // The core half sees hresetn one clk edge late, so a copy may still be taken
  // at that edge, after the fabric's registers have gone to their reset values,
  // once clk is slower than about half of hclk's period. At the specified
  // clocks the copy taken there must be the one launched.
  bit take_in_fabric_reset;
  int takes_in_fabric_reset;
  int reset_sets_taken;

  always @(posedge clk) begin
    take_seen = core_rst_n && dut.core_link_rst_n && dut.cfg_take;
    take_in_fabric_reset = !hresetn && 2 * clk_period > hclk_period;
  end

  always @(negedge clk) begin
    if (take_seen && take_in_fabric_reset) begin
      takes_in_fabric_reset++;
      if (core_cfg != launched_cfg) begin
        reset_sets_taken++;
      end
      check(core_cfg == launched_cfg || core_cfg == CFG_RESET,
            "core took a set during hresetn that is neither the one launched nor the reset values");
      check(cfg_loaded, "cfg_loaded low after a copy");
    end else if (take_seen) begin
      check(core_cfg == launched_cfg, "core took a set other than the one launched");
      check(cfg_loaded, "cfg_loaded low after a copy");
    end
  end

  // Commit time, from the COMMIT write to the end of commit_busy
  int  commit_wait;
  int  commit_wait_max;
  bit  commit_timing;

  always @(posedge hclk) begin
    if (!hresetn || core_in_reset) begin
      commit_timing = 1'b0;
    end else if (commit_timing) begin
      if (commit_busy) begin
        commit_wait++;
      end else begin
        commit_timing = 1'b0;
        if (commit_wait > commit_wait_max) begin
          commit_wait_max = commit_wait;
        end
      end
    end else if (commit_request && !commit_busy) begin
      commit_timing = 1'b1;
      commit_wait = 0;
    end
  end

  //--------------------------------------------------------------------------
  // Event monitor. An event may reach the fabric only once, and only if no
  // reset was asserted after it; coalesced events give fewer pulses.

  always @(posedge clk) begin
    for (int i = 0; i < EVENTS; i++) begin
      if (i != EV_MBIST_DONE && core_events[i] && dut.core_link_rst_n) begin
        credit[i]++;
        // An event taken at the edge where the core half learns of hresetn
        // is lost with the reset, as every event during it is
        if (hresetn) begin
          accepted_since_assert[i]++;
          last_accept[i] = $time;
        end
      end
    end
  end

  always @(posedge hclk) begin
    for (int i = 0; i < EVENTS; i++) begin
      if (i != EV_MBIST_DONE && hresetn && fabric_events[i]) begin
        pulses_total++;
        check(credit[i] > 0, $sformatf("phantom event on bit %0d", i));
        if (credit[i] > 0) begin
          credit[i]--;
        end
        last_pulse[i] = $time;
      end
    end
    if (!dut.fabric_link_rst_n) begin
      for (int i = 0; i < EVENTS; i++) begin
        credit[i] = accepted_since_assert[i];
      end
    end
  end

  //--------------------------------------------------------------------------
  // Status monitor: every copy is whole, copies never go back in time, and
  // only hresetn clears them

  always @(posedge clk) begin
    if (status_capture && dut.core_link_rst_n && hresetn) begin
      last_capture_stamp = stamp;
      capture_since_assert = 1'b1;
    end
  end

  always @(negedge hclk) begin
    if (!hresetn) begin
      fabric_stamp = '0;
    end else if (fabric_status != '0) begin
      check(fabric_status == status_from_stamp(fabric_status.frames_in), "status copy torn");
      check(fabric_status.frames_in >= fabric_stamp, "status copy went back");
      check(fabric_status.frames_in <= stamp, "status copy from the future");
      fabric_stamp = fabric_status.frames_in;
    end else begin
      check(fabric_stamp == '0, "status copy cleared without hresetn");
    end
  end

  //--------------------------------------------------------------------------
  // Resets

  function automatic void note_assert();
    assert_time = $time;
    capture_since_assert = 1'b0;
    for (int i = 0; i < EVENTS; i++) begin
      accepted_since_assert[i] = 0;
    end
  endfunction

  function automatic longint core_reset_length();
    longint by_clk;
    longint by_hclk;
    by_clk = longint'(core_reset_clk_cycles) * clk_period;
    by_hclk = longint'(core_reset_hclk_cycles) * hclk_period;
    return (by_clk > by_hclk) ? by_clk : by_hclk;
  endfunction

  function automatic int fabric_reset_cycles();
    int by_clk;
    by_clk = (fabric_reset_clk_cycles * clk_period + hclk_period - 1) / hclk_period;
    return (by_clk > fabric_reset_hclk_cycles) ? by_clk : fabric_reset_hclk_cycles;
  endfunction

  task automatic core_reset(input longint length);
    rst_n = 1'b0;
    core_fall_time = $time;
    note_assert();
    #(length);
    rst_n = 1'b1;
  endtask

  // hresetn changes just after a rising edge of hclk, as AMBA requires
  task automatic fabric_reset(input int cycles);
    @(posedge hclk);
    #1;
    hresetn = 1'b0;
    fabric_fall_time = $time;
    note_assert();
    repeat (cycles) @(posedge hclk);
    #1;
    hresetn = 1'b1;
  endtask

  task automatic both_reset(input longint core_length, input int fabric_cycles,
                            input longint offset);
    fork
      fabric_reset(fabric_cycles);
      begin
        #(offset);
        core_reset(core_length);
      end
    join
  endtask

  //--------------------------------------------------------------------------
  // Settling: stop the traffic, let every handshake finish, and check the
  // end state of each crossing

  task automatic settle(input string label, input bit commit = 1'b1);
    fabric_traffic = 1'b0;
    core_traffic = 1'b0;
    mbist_traffic = 1'b0;
    repeat (4) @(posedge hclk);
    if (commit) begin
      #1;
      commit_now = 1'b1;
    end
    repeat (mbist_length_max + 120) @(posedge clk);
    repeat (40) @(posedge hclk);
    @(negedge hclk);
    check(!core_in_reset, {label, ": core_in_reset high after the resets"});
    check(!commit_busy, {label, ": commit still busy"});
    check(cfg_loaded && core_cfg_loaded, {label, ": no set loaded in the core"});
    check(core_cfg == fab_cfg, {label, ": core set differs from the fabric set"});
    check(!mb_busy, {label, ": self-test never ended"});
    if (mb_busy) begin
      $display("  requested %0b waiting %0b running %0b core running %0b launches %0d starts %0d",
               mb_requested, dut.mbist_waiting, dut.mbist_running, core_running, launches, starts);
    end
    for (int i = 0; i < EVENTS; i++) begin
      if (i != EV_MBIST_DONE && accepted_since_assert[i] > 0) begin
        check(last_pulse[i] > last_accept[i], $sformatf("%s: event on bit %0d lost", label, i));
      end
    end
    if (capture_since_assert) begin
      check(fabric_status.frames_in >= last_capture_stamp, {label, ": last status copy lost"});
    end
  endtask

  task automatic traffic_on();
    fabric_traffic = 1'b1;
    core_traffic = 1'b1;
    mbist_traffic = 1'b1;
  endtask

  function automatic longint random_delay(input int most_hclk);
    return longint'($urandom_range(0, most_hclk * hclk_period));
  endfunction

  //--------------------------------------------------------------------------
  // Scenarios

  // Each reset alone and both together, at random points of random traffic
  task automatic random_resets(input int rounds);
    for (int round = 0; round < rounds; round++) begin
      int kind;
      kind = round % 3;
      traffic_on();
      #(random_delay(200));
      case (kind)
        0: core_reset(core_reset_length() + longint'($urandom_range(0, 3 * clk_period)));
        1: fabric_reset(fabric_reset_cycles() + int'($urandom_range(0, 2)));
        default: both_reset(core_reset_length(), fabric_reset_cycles(),
                            longint'($urandom_range(0, 6 * hclk_period)));
      endcase
      #(random_delay(100));
      settle($sformatf("random reset %0d kind %0d", round, kind));
    end
  endtask

  // A reset in every cycle of a transfer: every handshake starts at once,
  // and the reset falls a little later each time
  task automatic reset_sweep(input int kind);
    int steps;
    longint step;
    step = longint'(clk_period) / 2;
    steps = int'((8 * longint'(hclk_period) + 8 * longint'(clk_period)) / step);
    mbist_length_max = 4;
    for (int k = 0; k < steps; k++) begin
      @(posedge hclk);
      #1;
      kick_fabric = 1'b1;
      @(posedge clk);
      #1;
      kick_core = 1'b1;
      #(longint'(k) * step);
      case (kind)
        0: core_reset(core_reset_length());
        1: fabric_reset(fabric_reset_cycles());
        default: both_reset(core_reset_length(), fabric_reset_cycles(), 0);
      endcase
      settle($sformatf("sweep kind %0d step %0d", kind, k));
    end
    mbist_length_max = 150;
  endtask

  // Odd toggle counts on every crossing, then one side reset alone: nothing
  // may arrive afterwards
  task automatic phantom_check(input int kind);
    int pulses_before;
    int starts_before;
    for (int n = 0; n < 3; n++) begin
      kick_core = 1'b1;
      @(posedge clk);
      #1;
      kick_fabric = 1'b1;
      repeat (mbist_length_max + 60) @(posedge clk);
      repeat (20) @(posedge hclk);
    end
    settle("before phantom check");
    pulses_before = pulses_total;
    starts_before = starts;
    if (kind == 0) begin
      core_reset(core_reset_length());
    end else begin
      fabric_reset(fabric_reset_cycles());
    end
    settle("phantom check");
    check(pulses_total == pulses_before, "events arrived after a reset with none sent");
    check(starts == starts_before, "self-test started again after a reset");
  endtask

  // hresetn alone while the core runs a test, then a new start at once. The
  // old test ends at a different moment each time, some of them while the
  // new start waits for its acknowledge; its result must never answer it,
  // and the new start runs a test of its own.
  task automatic old_test_after_fabric_reset();
    int starts_before;
    for (int length = 10; length < 90; length += 2) begin
      settle("before old test");
      starts_before = starts;
      mbist_length_fixed = length;
      kick_fabric = 1'b1;
      repeat (2) @(posedge hclk);
      while (mb_requested) begin
        @(posedge hclk);
      end
      fabric_reset(fabric_reset_cycles());
      kick_fabric = 1'b1;
      settle($sformatf("old test of %0d cycles", length));
      check(starts == starts_before + 2,
            $sformatf("start after hresetn with an old test of %0d cycles ran no test of its own", length));
    end
    mbist_length_fixed = 0;
  endtask

  // A start written while the core is in reset waits, then runs once
  task automatic start_in_core_reset();
    int starts_before;
    settle("before start in core reset");
    starts_before = starts;
    fork
      core_reset(longint'(60) * hclk_period);
      begin
        repeat (10) @(posedge hclk);
        #1;
        kick_fabric = 1'b1;
        repeat (20) @(posedge hclk);
        check(mb_busy && mb_requested, "start in core reset not held as busy");
        check(core_in_reset, "core_in_reset low during the core reset");
        check(commit_busy, "commit not pending during the core reset");
        check(starts == starts_before, "self-test started during the core reset");
      end
    join
    settle("start in core reset");
    check(starts == starts_before + 1, "held start did not run exactly once");
  endtask

  // The copy after each release needs no commit: the core gets what was
  // written during a core reset, and the reset values after hresetn
  task automatic automatic_copy();
    otg_cfg_t written;
    settle("before automatic copy");
    fork
      core_reset(longint'(30) * hclk_period);
      begin
        repeat (5) @(posedge hclk);
        #1;
        written = random_cfg();
        fab_cfg = written;
      end
    join
    settle("copy after core reset", 1'b0);
    check(core_cfg == written, "set written during the core reset not copied");

    // hresetn alone keeps the core's set until the copy after the release
    fork
      fabric_reset(fabric_reset_cycles() + 10);
      begin
        @(negedge hresetn);
        while (!hresetn) begin
          @(negedge clk);
          check(cfg_loaded && core_cfg == written, "core set lost during hresetn");
        end
      end
    join
    settle("copy after hresetn", 1'b0);
    check(core_cfg == CFG_RESET, "reset values not copied after hresetn");
  endtask

  task automatic run_ratio(input int core_period, input int fabric_period, input int rounds);
    clk_period = core_period;
    hclk_period = fabric_period;
    repeat (4) @(posedge hclk);
    repeat (4) @(posedge clk);
    $display("clock periods %0d ps and %0d ps", clk_period, hclk_period);

    traffic_on();
    repeat (2000) @(posedge clk);
    settle("traffic");
    random_resets(rounds);
    for (int kind = 0; kind < 3; kind++) begin
      reset_sweep(kind);
    end
    phantom_check(0);
    phantom_check(1);
    start_in_core_reset();
    old_test_after_fabric_reset();
    automatic_copy();
  endtask

  initial begin
    rst_n = 1'b0;
    hresetn = 1'b0;
    test_mode = 1'b0;
    fabric_traffic = 1'b0;
    core_traffic = 1'b0;
    mbist_traffic = 1'b0;
    kick_fabric = 1'b0;
    kick_core = 1'b0;
    commit_now = 1'b0;
    core_fall_time = 0;
    fabric_fall_time = 0;
    core_done_time = 0;
    launch_time = 0;
    launches = 0;
    starts = 0;
    test_id = 0;
    take_test = -1;
    pulses_total = 0;
    commit_wait_max = 0;
    takes_in_fabric_reset = 0;
    reset_sets_taken = 0;
    for (int i = 0; i < EVENTS; i++) begin
      credit[i] = 0;
      accepted_since_assert[i] = 0;
      last_accept[i] = 0;
      last_pulse[i] = 0;
    end
    note_assert();
    void'($value$plusargs("core_reset_clk=%d", core_reset_clk_cycles));
    void'($value$plusargs("core_reset_hclk=%d", core_reset_hclk_cycles));
    void'($value$plusargs("fabric_reset_clk=%d", fabric_reset_clk_cycles));
    void'($value$plusargs("fabric_reset_hclk=%d", fabric_reset_hclk_cycles));
    #20000;
    @(posedge hclk);
    #1;
    hresetn = 1'b1;
    rst_n = 1'b1;

    // Real periods first, then unrelated ratios either way round
    run_ratio(741, 2500, 30);
    $display("longest commit at 741 ps and 2500 ps: %0d hclk cycles of commit_busy", commit_wait_max);
    commit_wait_max = 0;
    run_ratio(1000, 1013, 12);
    run_ratio(2900, 1000, 12);
    run_ratio(741, 9000, 12);
    run_ratio(5300, 700, 12);
    run_ratio(1700, 1700, 12);

    $display("events delivered %0d, self-tests %0d normal and %0d aborted, %0d set copies taken during hresetn (%0d of them the reset values)",
             pulses_total, fabric_ends_normal, fabric_ends_aborted, takes_in_fabric_reset, reset_sets_taken);
    $display("otg_cdc_tb: %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "otg_cdc_tb failed");
    end
    $finish;
  end

endmodule
