// Tests of the top-level testbench, included in otg_tb

  // Longest track of the last pass, from its state read to its claim
  task automatic check_track_cycles(string what, inout int worst);
    logic [31:0] track_cycles;
    ahb_read(REG_ASSOC_TRACK_CYCLES, track_cycles);
    $display("%s: ASSOC_TRACK_CYCLES %0d against %0d", what, track_cycles, 256 / lanes + 14);
    if (track_cycles == 0 || track_cycles > 256 / lanes + 14)
      fail($sformatf("%s: ASSOC_TRACK_CYCLES %0d against the bound of %0d", what, track_cycles,
                     256 / lanes + 14));
    if (int'(track_cycles) > worst)
      worst = int'(track_cycles);
  endtask

  // 256 objects against 128 tracks at five phases, frames at exactly the gap, then a pass with one live track
  task automatic test_workload();
    otg_config_t cfg;
    otg_scene    scene;
    otg_scene    lone;
    logic [31:0] live;
    logic [31:0] candidates;
    logic [31:0] assoc;
    logic [31:0] latency;
    int          assoc_worst;
    int          latency_worst;
    int          track_worst;
    int          set_records;
    int          bound;

    // The latency limit holds at the heaviest legal set, 640 records, so the whole run sends five phases
    cfg             = small_config(256);
    cfg.phase_count = 5;
    configure(cfg);
    $display("FIGURE lanes %0d", lanes);
    scene         = new(256, 256, 16, 6, 256);
    assoc_worst   = 0;
    latency_worst = 0;
    track_worst   = 0;

    // Tracks start on the upper half and claim candidates 0 to 127. The birth scan then steps over all 128 claims
    // before it finds no free slot, which is the slowest order for the vector latency.
    for (int n = 128; n < 256; n++)
      scene.hidden[n] = 1;
    send_frame(scene.render(), -1);
    scene.step();
    for (int n = 128; n < 256; n++)
      scene.hidden[n] = 0;

    fork
      for (int f = 0; f < 4; f++) begin
        send_frame(scene.render(), next_start(256));
        scene.step();
      end
      for (int s = 0; s < 4; s++) begin
        while (sets_seen <= s + 1)
          @(posedge clk);
        set_records = set_index;
        wait_hclk(30);
        ahb_read(REG_LIVE_TRACKS, live);
        ahb_read(REG_CANDIDATES, candidates);
        ahb_read(REG_ASSOC_CYCLES, assoc);
        ahb_read(REG_VECTOR_LATENCY, latency);
        $display("workload pass %0d: %0d live tracks, %0d candidates, %0d records, %0d association cycles, latency %0d",
                 s, live, candidates, set_records, assoc, latency);
        expect_equal($sformatf("pass %0d LIVE_TRACKS", s), live, 128);
        expect_equal($sformatf("pass %0d CANDIDATES", s), candidates, 256);
        expect_equal($sformatf("pass %0d records in the set", s), set_records, 128 * 5);
        check_track_cycles($sformatf("pass %0d with 128 tracks", s), track_worst);
        if (s > 0 && int'(assoc) > assoc_worst)
          assoc_worst = int'(assoc);
        if (int'(latency) > latency_worst)
          latency_worst = int'(latency);
      end
    join

    // With a third of the objects gone, tracks compete for the candidates that are left
    scene.hide(33);
    send_frame(scene.render(), later_start(256));
    scene.step();
    wait_sets(40000, "workload");
    wait_hclk(30);
    check_track_cycles("pass with a third of the objects gone", track_worst);

    // A lone object with no misses allowed leaves one live track, which then meets a full list alone, with
    // no search before it to hide its state read
    cfg.frame_height = 16;
    cfg.miss_limit   = 0;
    configure(cfg);
    lone = new(128, 16, 16, 6, 1);
    send_frame(lone.render(), later_start(256));
    cfg.frame_height = 256;
    configure(cfg);
    wait_sets(30000, "pass that retires all tracks but one");
    if (last_live_tracks != 1)
      fail($sformatf("%0d live tracks ahead of the one-track pass", last_live_tracks));
    for (int n = 0; n < scene.count; n++)
      scene.hidden[n] = 0;
    send_frame(scene.render(), next_start(128));
    wait_sets(40000, "one-track pass");
    wait_hclk(30);
    check_register(REG_CANDIDATES, 256, "list of the one-track pass");
    check_track_cycles("pass with one live track", track_worst);

    check_counters("workload");
    bound = 128 * (256 / lanes + 14);
    if (assoc_worst > bound || assoc_worst == 0)
      fail($sformatf("ASSOC_CYCLES %0d against the bound of %0d", assoc_worst, bound));
    if (latency_worst >= 20000 || latency_worst == 0)
      fail($sformatf("VECTOR_LATENCY %0d against the limit of 20000", latency_worst));
    $display("FIGURE assoc_cycles %0d", assoc_worst);
    $display("FIGURE assoc_track_cycles %0d", track_worst);
    $display("FIGURE vector_latency_cycles %0d", latency_worst);
  endtask

  // March C- on every macro, then a fault in one macro of each shape
  task automatic test_mbist();
    otg_config_t cfg;
    otg_scene    scene;
    logic [31:0] status;
    logic [31:0] data;
    logic [38:0] fail_bits;
    int          cycles;
    int          macros[5];

    macros = '{3, 9, 16, 25, 38};
    cfg    = small_config(16);
    configure(cfg);
    ahb_write(REG_IRQ_ENABLE, 32'h1 << EVENT_MBIST_DONE);
    scene = new(128, 16, 16, 6, 8);

    // A self-test waits for a stalled null record and counts the wait in MBIST_CYCLES, with the input
    // held from the request on. The set queued behind the null record has not started, so its frame is
    // aborted and sends a null record in place of the set.
    stall_after_set = 1;
    send_frame(scene.render(), -1);
    scene.step();
    send_dropped_start();
    send_frame(scene.render(), next_start(128));
    scene.step();
    frames[frames.size() - 1].outcome = OUTCOME_DROPPED;
    frames[frames.size() - 1].aborted = 1;
    wait_until_cycle(frame_end_cycle + input_gap(128) + 2000);
    if (!vector_stall || !m_axis_vec_tvalid || frames.size() != 2)
      fail("no null record stalled ahead of a set before the self-test");
    clear_tracks_next = 1;
    start_mbist(32'h1);
    wait_hclk(40);
    ahb_read(REG_MBIST_STATUS, status);
    expect_equal("MBIST_STATUS while a null record is stalled", status[1:0], 2'b01);
    if (s_axis_pix_tready)
      fail("pixel input ready while a self-test is pending");
    wait_clk(66000);
    vector_stall = 0;
    wait_mbist_done(status);
    expect_equal("MBIST_STATUS after aborting a queued set", status[3:0], 4'b0110);
    ahb_read(REG_MBIST_CYCLES, data);
    $display("mbist: MBIST_CYCLES %0d after a wait of 66,000 cycles for the vector port", data);
    expect_equal("MBIST_CYCLES saturated after a wait of 66,000 cycles", data, 65535);
    wait_sets(2000, "the null record and the aborted set");
    ahb_write(REG_IRQ_STATUS, 32'h1 << EVENT_MBIST_DONE);
    input_rules.clear();
    wait_pixel_ready(2000, "the self-test that aborted a queued set");

    clear_tracks_next = 1;
    fork
      run_mbist(0, 0, status, fail_bits, cycles);
      begin
        wait_hclk(60);
        if (s_axis_pix_tready)
          fail("pixel input ready during the self-test");
        ahb_read(REG_STATUS, data);
        expect_equal("STATUS self-test bit while running", data[3], 1);
        ahb_read(REG_MBIST_CTRL, data);
        expect_equal("MBIST_CTRL.START reads 0", data[0], 0);
        start_mbist(32'h1);
      end
    join
    expect_equal("MBIST_STATUS after a clean test", status[3:0], 4'b0110);
    expect_equal("MBIST fail bits after a clean test", fail_bits, 0);
    expect_equal("MBIST_CYCLES of a test with no set in progress", cycles, 7693);
    $display("FIGURE mbist_cycles %0d", cycles);
    check_irq_bits(32'h1 << EVENT_MBIST_DONE, 32'h1 << EVENT_MBIST_DONE, "after the self-test");
    expect_equal("irq after the self-test", irq, 1);
    ahb_write(REG_IRQ_STATUS, 32'h1 << EVENT_MBIST_DONE);
    wait_hclk(2);
    expect_equal("irq after clearing", irq, 0);

    // The start written while busy must not run a second test
    wait_clk(3000);
    ahb_read(REG_MBIST_STATUS, data);
    expect_equal("MBIST_STATUS after a start written while busy", data[3:0], 4'b0110);
    check_irq_bits(0, 32'h1 << EVENT_MBIST_DONE, "after a start written while busy");
    wait_pixel_ready(10, "the self-test");

    foreach (macros[n]) begin
      run_mbist(1, macros[n], status, fail_bits, cycles);
      expect_equal($sformatf("MBIST_STATUS with macro %0d faulty", macros[n]), status[3:0], 4'b0010);
      expect_equal($sformatf("fail bits with macro %0d faulty", macros[n]), fail_bits, 39'h1 << macros[n]);
      expect_equal($sformatf("MBIST_CYCLES with macro %0d faulty", macros[n]), cycles, 7693);
      ahb_read(REG_MBIST_CTRL, data);
      expect_equal("MBIST_CTRL read back", data, {15'd0, 1'b1, 2'd0, 6'(macros[n]), 8'd0});
    end
    ahb_write(REG_MBIST_CTRL, 32'h0);

    // Tracks start afresh after a self-test
    input_rules.clear();
    wait_pixel_ready(2000, "the last self-test");
    clear_tracks_next = 1;
    send_frame(scene.render(), -1);
    scene.step();
    send_frame(scene.render(), next_start(128));
    wait_sets(30000, "frames after the self-tests");
  endtask

  // Hold frame 1's set back until frame 2 streams, then let it out slowly
  task automatic overlap_set_and_frame(otg_scene scene, int width, int records_before);
    vector_stall = 1;
    send_frame(scene.render(), later_start(width));
    scene.step();
    fork
      send_frame(scene.render(), next_start(width));
      begin
        while (open_frame == null)
          @(posedge clk);
        wait_clk(60);
        vector_ready_percent = 30;
        vector_stall         = 0;
        wait_records(records_before);
      end
    join_any
  endtask

  // rst_n alone with pixels streaming, a set going out and AHB reads running
  task automatic test_core_reset();
    otg_config_t cfg;
    otg_scene    scene;
    logic [31:0] data;
    longint      ready_cycle;

    cfg = small_config(16);
    cfg.phase_count = 5;
    configure(cfg);
    ahb_write(REG_IRQ_ENABLE, 32'hFF);
    scene = new(128, 16, 16, 6, 8);
    send_frame(scene.render(), -1);
    scene.step();
    wait_sets(30000, "first frame");
    wait_hclk(20);
    check_irq_bits(32'h1, 32'h1, "before the core reset");

    overlap_set_and_frame(scene, 128, 3);
    if (open_frame == null || !in_set)
      fail("the core reset did not meet a frame and a set in flight");
    ahb_background = 1;
    fork
      ahb_background_traffic();
    join_none
    wait_hclk(3);

    fork
      core_reset(120, 8);
      begin
        wait_hclk(8);
        ahb_background = 0;
        ahb_read(REG_STATUS, data);
        expect_equal("STATUS core-in-reset bit", data[1], 1);
        ahb_read(REG_DIFF_THRESHOLD, data);
        expect_equal("DIFF_THRESHOLD kept through the core reset", data, fabric_cfg.diff_threshold);
        ahb_read(REG_IRQ_ENABLE, data);
        expect_equal("IRQ_ENABLE kept through the core reset", data, 32'hFF);
      end
    join
    wait_background();
    vector_ready_percent = 100;
    @(posedge clk);
    if (s_axis_pix_tready)
      fail("s_axis_pix_tready high before the copy that follows the core reset");

    // The first beat goes in the first cycle that tready is high
    ready_cycle = -1;
    fork
      send_frame(scene.render(), -1);
      begin
        while (!s_axis_pix_tready)
          @(posedge clk);
        ready_cycle = cycle;
      end
    join_any
    wait_until_cycle(ready_cycle + 1);
    if (frames.size() == 0 || last_beat_cycle < ready_cycle)
      fail("no start of frame taken in the first cycle of tready after the core reset");
    wait_background();
    check_irq_bits(32'h1, 32'h1, "IRQ_STATUS kept through the core reset");
    scene.step();
    wait_sets(30000, "frame after the core reset");
    check_counters("after the core reset");

    core_reset_at_waiting_record(scene);
  endtask

  // rst_n falls between two clk edges while the last record of a set waits, and the sink turns ready before
  // the next edge. The record must be withdrawn as rst_n falls, since a sink that took it at that edge would
  // see the cut set complete. The stream checker looks only from the reset's second edge.
  task automatic core_reset_at_waiting_record(otg_scene scene);
    bit [95:0] waiting;
    bit        offered[2];
    bit        taken;
    int        waited;

    // Records go out one at a time until the set's last one waits
    vector_stall = 1;
    send_frame(scene.render(), later_start(128));
    scene.step();
    waited = 0;
    forever begin
      @(posedge clk);
      #SKEW;
      if (in_set && m_axis_vec_tvalid && m_axis_vec_tlast)
        break;
      if (++waited > 30000) begin
        fail("vector record offered in reset: no set's last record waited at the port");
        vector_stall = 0;
        return;
      end
      m_axis_vec_tready = m_axis_vec_tvalid;
    end
    waiting = m_axis_vec_tdata;

    @(negedge clk);
    #SKEW;
    fork
      core_reset(16, 4);
      begin
        #1ps;
        offered[0] = m_axis_vec_tvalid;
        #100ps;
        offered[1] = m_axis_vec_tvalid;
        #100ps;
        vector_stall      = 0;
        m_axis_vec_tready = 1;
        @(posedge clk);
        taken = m_axis_vec_tvalid && m_axis_vec_tready;
      end
    join
    $display("core reset at a waiting record: tvalid %0d 1 ps and %0d 101 ps after rst_n fell, %0d at the next edge",
             offered[0], offered[1], taken);
    if (offered[0] || offered[1])
      fail($sformatf("vector record offered in reset: m_axis_vec_tvalid %0d 1 ps and %0d 101 ps after rst_n fell, with the set's last record %s waiting",
                     offered[0], offered[1], record_text(waiting)));
    if (taken)
      fail($sformatf("vector record offered in reset: the sink took the set's last record %s at the first clk edge after rst_n fell, so a cut set looked complete",
                     record_text(waiting)));

    // The port starts clean with the next frame
    wait_pixel_ready(2000, "the core reset at a waiting record");
    send_frame(scene.render(), -1);
    scene.step();
    wait_sets(30000, "frame after the core reset at a waiting record");
    check_counters("after the core reset at a waiting record");
  endtask

  // hresetn alone in mid-traffic, with a write in the first hclk cycle after it
  task automatic fabric_reset_then_write(int hclk_cycles, int clk_cycles, int address, logic [31:0] value);
    @(posedge hclk);
    #SKEW;
    hresetn = 0;
    fork
      repeat (hclk_cycles) @(posedge hclk);
      repeat (clk_cycles) @(posedge clk);
    join
    pixel_stall_allowed = 1;
    while (ahb_lock)
      @(posedge hclk);
    ahb_lock = 1;
    if (!hclk)
      @(posedge hclk);
    #SKEW;
    hresetn    = 1;
    ahb_hsel   = 1;
    ahb_htrans = HTRANS_NONSEQ;
    ahb_haddr  = address[11:0];
    ahb_hwrite = 1;
    ahb_hsize  = 3'd2;
    @(posedge hclk);
    #SKEW;
    ahb_hsel   = 0;
    ahb_htrans = HTRANS_IDLE;
    ahb_hwdata = value;
    do
      @(posedge hclk);
    while (!ahb_hreadyout);
    if (ahb_hresp)
      fail("ERROR on the first transfer after hresetn");
    ahb_lock = 0;
  endtask

  task automatic test_fabric_reset();
    otg_config_t cfg;
    otg_scene    scene;
    logic [31:0] status;
    logic [31:0] data;
    logic [38:0] fail_bits;
    int          cycles;
    int          addresses[$];

    cfg = small_config(16);
    cfg.phase_count = 5;
    configure(cfg);

    // An odd number of self-test starts, so a lost toggle would start another
    clear_tracks_next = 1;
    run_mbist(0, 0, status, fail_bits, cycles);
    expect_equal("MBIST_STATUS", status[3:0], 4'b0110);
    input_rules.clear();
    wait_pixel_ready(2000, "the self-test");

    ahb_write(REG_IRQ_ENABLE, 32'hFF);
    scene = new(128, 16, 16, 6, 8);
    send_frame(scene.render(), -1);
    scene.step();
    wait_sets(30000, "first frame");

    overlap_set_and_frame(scene, 128, 3);
    if (open_frame == null || !in_set)
      fail("the fabric reset did not meet a frame and a set in flight");
    ahb_background = 1;
    fork
      ahb_background_traffic();
    join_none
    wait_hclk(3);
    ahb_background = 0;
    fabric_reset_then_write(6, 16, REG_IRQ_ENABLE, 32'h41);
    check_register(REG_IRQ_ENABLE, 32'h41, "first write after hresetn");

    // Every fabric register back to its reset value
    addresses = '{REG_FRAME_HEIGHT, REG_DIFF_THRESHOLD, REG_AREA_MIN, REG_AREA_MAX, REG_SIZE_MAX, REG_GATE,
                  REG_SIZE_WEIGHT, REG_ALPHA, REG_BETA, REG_MISS_LIMIT, REG_PHASE_COUNT};
    for (int f = 0; f < 5; f++)
      addresses.push_back(REG_PHASE_STEP + 4 * f);
    foreach (addresses[n])
      check_register(addresses[n], 32'(config_field(default_config(), addresses[n])), "reset value after hresetn");
    check_register(REG_MBIST_CTRL, 0, "MBIST_CTRL after hresetn");
    check_register(REG_MBIST_STATUS, 0, "MBIST_STATUS after hresetn");
    check_register(REG_MBIST_FAIL_LO, 0, "MBIST_FAIL_LO after hresetn");
    check_register(REG_MBIST_CYCLES, 0, "MBIST_CYCLES after hresetn");
    wait_background();
    check_irq_bits(0, EVENTS_MASK & ~32'h1, "no phantom event after hresetn");
    vector_ready_percent = 100;

    // No phantom self-test: tready stays high and no MBIST_DONE arrives
    wait_pixel_ready(2000, "hresetn");
    for (int n = 0; n < 12000; n++) begin
      @(posedge clk);
      if (!s_axis_pix_tready) begin
        fail("pixel input dropped after hresetn alone");
        break;
      end
    end
    check_register(REG_MBIST_STATUS, 0, "MBIST_STATUS long after hresetn");
    check_irq_bits(0, EVENTS_MASK & ~32'h1, "no phantom event long after hresetn");
    wait_sets(30000, "frames across hresetn");

    // The set was copied with reset values, so the test's own set is written again
    configure(cfg);
    send_frame(scene.render(), later_start(128));
    wait_sets(30000, "frame after hresetn");
    check_counters("after hresetn");

    mbist_start_after_fabric_reset();
  endtask

  // A test with INJECT on macro 5 meets hresetn alone, and a plain START follows the release. The second
  // request runs a test of its own once the first has ended, with the pixel input held low from the one test
  // through the other, and only its own result is reported. Neither test waits for a set, so each lasts
  // 7,693 cycles and nothing can end before two tests' time from the first START.
  task automatic mbist_start_after_fabric_reset();
    logic [31:0] status;
    logic [31:0] data;
    logic [31:0] fail_low;
    logic [31:0] fail_high;
    longint      first_start;
    longint      two_tests;
    longint      ready_cycle;
    longint      done_cycle;

    clear_tracks_next = 1;
    start_mbist(32'h0001_0501);
    first_start = cycle;
    two_tests   = first_start + 2 * 7693;
    wait_clk(1000 + otg_random::range(2000));
    fabric_reset(4, 16);
    wait_hclk(3);
    start_mbist(32'h1);

    ready_cycle = -1;
    fork
      begin
        while (cycle < two_tests && !s_axis_pix_tready)
          @(posedge clk);
        if (s_axis_pix_tready)
          ready_cycle = cycle;
      end
      begin
        wait_until_cycle(first_start + 7693 + 600);
        ahb_read(REG_MBIST_STATUS, status);
        expect_equal("self-test after hresetn: MBIST_STATUS once the first test has ended", status[3:0], 4'b0001);
        check_irq_bits(0, 32'h1 << EVENT_MBIST_DONE, "self-test after hresetn: once the first test has ended,");
      end
    join
    if (ready_cycle >= 0)
      fail($sformatf("self-test after hresetn: pixel input ready %0d cycles after the first START, before two tests' time of %0d",
                     ready_cycle - first_start, two_tests - first_start));

    wait_mbist_done(status);
    done_cycle = cycle;
    ahb_read(REG_MBIST_FAIL_LO, fail_low);
    ahb_read(REG_MBIST_FAIL_HI, fail_high);
    ahb_read(REG_MBIST_CYCLES, data);
    $display("self-test after hresetn: done %0d cycles after the first START, MBIST_STATUS 0x%0h, MBIST_FAIL_LO 0x%0h, MBIST_CYCLES %0d",
             done_cycle - first_start, status, fail_low, data);
    expect_equal("self-test after hresetn: MBIST_STATUS of the second test", status[3:0], 4'b0110);
    expect_equal("self-test after hresetn: MBIST_FAIL_LO of the second test", fail_low, 0);
    expect_equal("self-test after hresetn: MBIST_FAIL_HI of the second test", fail_high, 0);
    expect_equal("self-test after hresetn: MBIST_CYCLES of the second test", data, 7693);
    if (done_cycle < two_tests)
      fail($sformatf("self-test after hresetn: done %0d cycles after the first START, before two tests' time of %0d",
                     done_cycle - first_start, two_tests - first_start));
    check_irq_bits(32'h1 << EVENT_MBIST_DONE, 32'h1 << EVENT_MBIST_DONE, "self-test after hresetn: after the second test,");
    input_rules.clear();
    wait_pixel_ready(2000, "the self-test after hresetn");
  endtask

  // Resets at their minimum length, alone and together, at random points of the traffic
  task automatic test_reset_min();
    otg_config_t cfg;
    otg_scene    scene;
    int          delay;

    cfg = small_config(16);
    cfg.phase_count = 2;
    configure(cfg);
    scene = new(128, 16, 16, 6, 8);

    for (int round = 0; round < 6; round++) begin
      int kind;
      kind = round % 3;
      wait_clk(otg_random::range(400));
      send_frame(scene.render(), frame_end_cycle > 0 ? later_start(128) : -1);
      scene.step();
      delay = otg_random::range(3000);
      vector_ready_percent = 50;
      fork
        send_frame(scene.render(), next_start(128));
        begin
          while (open_frame == null)
            @(posedge clk);
          wait_clk(delay);
          case (kind)
            0: core_reset(16, 4);
            1: fabric_reset(4, 16);
            default: both_resets(16, 4, otg_random::range(8));
          endcase
        end
      join
      scene.step();
      vector_ready_percent = 100;
      wait_pixel_ready(2000, "a minimum-length reset");
      if (kind != 0)
        configure(cfg);
      if (kind == 1) begin
        wait_sets(30000, "frames across a minimum-length hresetn");
        send_frame(scene.render(), later_start(128));
      end else begin
        frame_end_cycle = 0;
        send_frame(scene.render(), -1);
      end
      scene.step();
      wait_sets(30000, $sformatf("frame after minimum-length reset %0d", round));
    end
    check_counters("after the minimum-length resets");
  endtask

  task automatic send_extra_beat();
    beat_t beats[$];
    beats.push_back('{data: 80'h0, user: 1'b0, last: 1'b0});
    drive_beats(beats, null, -1);
  endtask

  // A lone start of frame inside the guard, which is dropped
  task automatic send_dropped_start();
    beat_t beats[$];
    beats.push_back('{data: 80'h0, user: 1'b1, last: 1'b0});
    drive_beats(beats, null, -1);
  endtask

  // Two starts of frame, spacing cycles apart, with beats outside any frame between them
  task automatic send_start_pair(int spacing);
    beat_t beats[$];
    beats.push_back('{data: 80'h0, user: 1'b1, last: 1'b0});
    for (int n = 1; n < spacing; n++)
      beats.push_back('{data: 80'h0, user: 1'b0, last: 1'b0});
    beats.push_back('{data: 80'h0, user: 1'b1, last: 1'b0});
    drive_beats(beats, null, -1);
  endtask

  // Each reset swept over the cycles of a commit's copy and of an event's crossing
  task automatic test_reset_sweep();
    otg_config_t cfg;
    otg_scene    scene;
    logic [31:0] data;
    int          polls;

    cfg = small_config(16);
    configure(cfg);
    scene = new(128, 16, 16, 6, 8);

    // A commit written while the core is in reset stays in flight until the release
    fork
      core_reset(400, 8);
      begin
        wait_hclk(4);
        write_config(REG_DIFF_THRESHOLD, 2400);
        ahb_write(REG_CTRL, 32'h1);
        wait_hclk(20);
        ahb_read(REG_CTRL, data);
        expect_equal("CTRL.COMMIT while the core is in reset", data[0], 1);
      end
    join
    wait_pixel_ready(2000, "a core reset with a commit in flight");
    polls = 0;
    do begin
      ahb_read(REG_CTRL, data);
      polls++;
    end while (data[0] && polls < 100);
    if (data[0])
      fail("a commit written during the core reset never completed");
    pending_cfg = fabric_cfg;
    send_frame(scene.render(), -1);
    wait_sets(30000, "frame after a commit held through reset");

    // Commit against rst_n: the new set must reach the core either way
    for (int d = 0; d < 30; d++) begin
      write_config(REG_DIFF_THRESHOLD, d % 2 == 1 ? 2400 : 512);
      ahb_write(REG_CTRL, 32'h1);
      wait_clk(d);
      core_reset(16, 4);
      wait_pixel_ready(2000, "a core reset during a commit");
      polls = 0;
      do begin
        ahb_read(REG_CTRL, data);
        polls++;
      end while (data[0] && polls < 100);
      if (data[0])
        fail($sformatf("commit lost: CTRL.COMMIT stuck after a core reset %0d cycles into it", d));
      ahb_read(REG_STATUS, data);
      expect_equal($sformatf("STATUS after a core reset %0d cycles into a commit", d), data[3:0], 4'b0100);
      pending_cfg = fabric_cfg;
      if (d % 3 == 0 || d % 3 == 1) begin
        send_frame(scene.render(), -1);
        wait_sets(30000, $sformatf("frame after a core reset %0d cycles into a commit", d));
      end
    end

    // Commit against hresetn: the reset values reach the core, and no event appears
    for (int d = 0; d < 30; d++) begin
      write_config(REG_DIFF_THRESHOLD, 700 + d);
      ahb_write(REG_CTRL, 32'h1);
      wait_clk(d);
      fabric_reset(4, 16);
      wait_pixel_ready(2000, "hresetn during a commit");
      polls = 0;
      do begin
        ahb_read(REG_CTRL, data);
        polls++;
      end while (data[0] && polls < 100);
      if (data[0])
        fail($sformatf("CTRL.COMMIT stuck after hresetn %0d cycles into a commit", d));
      check_register(REG_DIFF_THRESHOLD, 512, "DIFF_THRESHOLD after hresetn");
      ahb_read(REG_STATUS, data);
      expect_equal($sformatf("STATUS after hresetn %0d cycles into a commit", d), data[3:0], 4'b0100);
      check_irq_bits(0, EVENTS_MASK, $sformatf("hresetn %0d cycles into a commit", d));
    end
    configure(cfg);

    // Event crossing against each reset, after an odd number of events
    send_extra_beat();
    wait_hclk(20);
    check_irq_bits(32'h80, 32'h80, "first extra beat");
    ahb_write(REG_IRQ_STATUS, 32'h80);
    check_irq_bits(0, EVENTS_MASK, "after clearing the first extra beat");
    for (int which = 0; which < 2; which++)
      for (int d = 0; d <= 24; d++) begin
        int delay;
        delay = d == 24 ? 60 : d;
        send_extra_beat();
        wait_clk(delay);
        if (which == 0)
          core_reset(16, 4);
        else
          fabric_reset(4, 16);
        wait_pixel_ready(2000, "a reset during an event");
        if (which == 1)
          configure(cfg);
        wait_hclk(20);
        ahb_read(REG_IRQ_STATUS, data);
        if (which == 0 && delay >= 60)
          expect_equal("event that crossed before the core reset", data[7], 1);
        if (data[7])
          ahb_write(REG_IRQ_STATUS, 32'h80);
        wait_hclk(30);
        check_irq_bits(0, EVENTS_MASK, $sformatf("phantom event after %s %0d cycles into an event",
                                            which == 0 ? "rst_n" : "hresetn", delay));
      end
    send_frame(scene.render(), -1);
    wait_sets(30000, "frame after the sweeps");

    // Scan mode takes both resets straight from their pins and keeps every clock gate open. Back in
    // functional use, the two resets bring the block up as from power-on.
    pixel_stall_allowed = 1;
    @(posedge hclk);
    #SKEW;
    test_mode = 1;
    rst_n     = 0;
    hresetn   = 0;
    wait_clk(2);
    if (s_axis_pix_tready || m_axis_vec_tvalid)
      fail("a stream port is active in scan mode while the resets are held");
    #SKEW;
    rst_n   = 1;
    hresetn = 1;
    wait_clk(40);
    test_mode = 0;
    fork
      core_reset(24, 8);
      fabric_reset(8, 24);
    join
    wait_pixel_ready(2000, "the resets after scan mode");
    ahb_read(REG_STATUS, data);
    expect_equal("STATUS after scan mode and both resets", data[3:0], 4'b0100);
    configure(cfg);
    send_frame(scene.render(), -1);
    wait_sets(30000, "frame after scan mode");
    check_counters("after scan mode");
  endtask

  // Random and long stalls on the vector port
  task automatic test_backpressure();
    otg_config_t cfg;
    otg_scene    scene;
    int          drops[4];

    cfg = small_config(32);
    cfg.phase_count = 5;
    for (int f = 0; f < 5; f++)
      cfg.phase_step[f] = 40 + 50 * f;
    configure(cfg);
    ahb_write(REG_IRQ_ENABLE, 32'h1 << EVENT_LIST_DROP);
    scene = new(128, 32, 16, 6, 16);

    vector_ready_percent = 40;
    for (int f = 0; f < 4; f++) begin
      send_frame(scene.render(), f == 0 ? -1 : next_start(128));
      scene.step();
    end
    wait_sets(30000, "frames under random back-pressure");
    expect_equal("irq before any list drop", irq, 0);

    // A stall across the next list's close drops that list
    vector_ready_percent = 100;
    vector_stall         = 1;
    send_frame(scene.render(), later_start(128));
    scene.step();
    next_outcome = OUTCOME_DROPPED;
    send_frame(scene.render(), next_start(128));
    next_outcome = OUTCOME_TAKEN;
    scene.step();
    wait_until_cycle(frame_end_cycle + input_gap(128) - 40);
    vector_stall = 0;
    send_frame(scene.render(), next_start(128));
    scene.step();
    wait_sets(30000, "frames after the long stall");
    check_irq_bits(32'h1 << EVENT_LIST_DROP, 32'h1 << EVENT_LIST_DROP, "after the long stall");
    expect_equal("irq after a list drop", irq, 1);

    // Objects drop out and come back: misses, retirement, birth into freed slots and mixed confidence
    cfg.miss_limit  = 2;
    cfg.size_weight = 4;
    cfg.alpha       = 230;
    cfg.beta        = 100;
    configure(cfg);
    vector_ready_percent = 60;
    for (int f = 0; f < 6; f++) begin
      scene.hide(25);
      send_frame(scene.render(), f == 0 ? later_start(128) : next_start(128));
      scene.step();
    end
    wait_sets(30000, "frames with objects dropping out");

    // Dropped starts between frames give k of 3, 5, 6 and, from 8 frames on, 7, so predictions run
    // past the frame's edges. Four objects stay away and no track retires, so the tracks served last
    // miss every pass until their misses saturate, while the first ones reach full confidence.
    cfg.miss_limit = 15;
    configure(cfg);
    for (int n = 0; n < scene.count; n++)
      scene.hidden[n] = n < 4;
    drops = '{2, 4, 5, 7};
    foreach (drops[f]) begin
      for (int n = 0; n < drops[f]; n++)
        send_dropped_start();
      send_frame(scene.render(), next_start(128));
      scene.step();
    end
    wait_sets(30000, "frames after dropped starts");
    vector_ready_percent = 100;
    check_counters("back-pressure");
  endtask

  // Chains of merges, then more than 1,024 labels, more than 256 candidates and no free track slot
  task automatic test_overflow();
    otg_config_t cfg;

    cfg = small_config(152);

    // The dots stand still, so every match has dist2 = 0 and a tight gate catches any error in it
    cfg.gate = 32;
    configure(cfg);
    send_frame(shape_field(256, 152), -1);
    send_frame(block_field(256, 152, 40), next_start(256));
    send_frame(partial_field(640, 152), next_start(256));
    send_frame(dot_field(256, 152, 300), next_start(640));
    send_frame(dot_field(256, 152, 200), next_start(256));
    wait_sets(40000, "overflow frames");
    check_irq_bits(32'h38, 32'h38, "after the overflows");
    check_counters("overflow");
    if (copy_counts[3] != 1 || copy_counts[4] != 2 || copy_counts[5] == 0)
      fail("the overflow frames did not overflow as planned");

    // The labeler's open case on an 8K line: groups of nested arches that all close in one reduced row,
    // then dense bands. The frame comes out whole or is dropped for an overrun, and the frame after it
    // must come out as from a clean start either way.
    ahb_write(REG_IRQ_STATUS, EVENTS_MASK);
    cfg.frame_height   = 44;
    cfg.diff_threshold = 1000;
    configure(cfg);
    overruns_seen = 0;
    send_frame(arch_field(7680, 44, 5), later_start(256));
    if (!otg_labeler_model::may_overrun(otg_labeler_model::process(frames[frames.size() - 1].frame, cfg), 7680))
      fail("the arch frame is not the labeler's open case");
    cfg = small_config(152);
    cfg.gate = 32;
    configure(cfg);
    send_frame(dot_field(256, 152, 200), next_start(7680));
    wait_sets(60000, "arch frame and the frame after it");
    $display("overflow: the arch frame %s", overruns_seen != 0 ? "overran and was dropped" : "came out whole");
    check_irq_bits(overruns_seen != 0 ? 32'h1 << EVENT_LABELER_OVERRUN : 0, 32'h1 << EVENT_LABELER_OVERRUN,
                   "after the arch frame");
    check_counters("after the arch frame");

    // Nested arches whose closing row has its list translated, then a new
    // object at the left edge in the next row, which must stay an object of
    // its own. Another object at the top left takes the frame's first label.
    begin
      bit       shape[];
      bit       target[];
      int       closing;
      otg_frame frame;
      legal_arch_mask(shape, 61, 31, 0);
      closing = 3 * ((61 - 2) / 6);
      target = new[64 * 31];
      for (int j = 0; j < 31; j++)
        for (int i = 0; i < 61; i++)
          target[j * 64 + i + 3] = shape[j * 61 + i];
      mask_box(target, 64, 31, 0, 0, 1, 2);
      mask_box(target, 64, 31, 0, closing + 1, 1, closing + 3);
      frame = mask_frame(target, 64, 31);
      cfg = small_config(frame.height);
      cfg.diff_threshold = 255;
      configure(cfg);
      send_frame(frame, -1);
      wait_sets(40000, "arches before an object at the left edge");
    end

    // Combs whose label dies under a bar that starts left of the first tooth,
    // so that the bar's group looks the label up again from the third tooth on.
    // One to four blocks on the left end in the teeth's last row, and each must
    // stay an object of its own. Each block adds a cycle at the start of the
    // bar's row, so the lookups come at four different cycles.
    begin
      bit       target[];
      otg_frame frame;
      otg_list  list;
      target = new[64 * 74];
      for (int band = 0; band < 8; band++) begin
        int top;
        top = 9 * band + 1;
        for (int block = 0; block <= band % 4; block++)
          mask_box(target, 64, 74, 3 * block, top + 2, 3 * block + 1, top + 5);
        mask_box(target, 64, 74, 15, top, 36, top + 1);
        for (int tooth = 0; tooth < 5; tooth++)
          mask_box(target, 64, 74, 15 + 5 * tooth, top, 16 + 5 * tooth, top + 5);
        mask_box(target, 64, 74, 13, top + 6, 45, top + 7);
      end
      frame = mask_frame(target, 64, 74);
      cfg = small_config(frame.height);
      cfg.diff_threshold = 255;
      list = otg_labeler_model::process(frame, cfg);
      if (list.candidates.size() != 28)
        fail($sformatf("the comb frame gives %0d candidates, not 28", list.candidates.size()));
      configure(cfg);
      send_frame(frame, later_start(128));
      wait_sets(40000, "combs under bars beside blocks");
    end

    // An object whose first label is two links from its root: the first label
    // is absorbed into a younger label on the row below, and that one into the
    // root two rows later. In the row after that, a comb of four teeth on the
    // left merges in consecutive cycles just before the object's run is loaded,
    // and the run must keep its root. The area bound keeps the object only with
    // that row's pixels (86 pixels, 74 without them).
    begin
      bit       target[];
      otg_frame frame;
      otg_list  list;
      target = new[64 * 12];
      for (int tooth = 0; tooth < 4; tooth++)
        mask_box(target, 64, 12, 3 * tooth, 0, 3 * tooth + 1, 7);
      mask_box(target, 64, 12, 0, 8, 10, 9);
      mask_box(target, 64, 12, 22, 0, 23, 3);
      mask_box(target, 64, 12, 12, 2, 13, 11);
      mask_box(target, 64, 12, 17, 2, 18, 3);
      mask_box(target, 64, 12, 17, 4, 23, 5);
      mask_box(target, 64, 12, 12, 6, 23, 9);
      frame = mask_frame(target, 64, 12);
      cfg = small_config(frame.height);
      cfg.diff_threshold = 255;
      cfg.area_min       = 80;
      list = otg_labeler_model::process(frame, cfg);
      if (list.candidates.size() != 2)
        fail($sformatf("the two-link frame gives %0d candidates, not 2", list.candidates.size()));
      configure(cfg);
      send_frame(frame, later_start(128));
      wait_sets(40000, "an object two links from its root after a comb");
    end

    claim_of_last_candidate();
  endtask

  // Two tracks on one object, which then sits behind 129 dots in a wide strip and is candidate 129. The
  // track of the hidden neighbour finds it in its gate after the first track claimed it, and the dots are
  // out of reach, so a lost claim leaves both tracks on it. No misses are allowed, so the first frame
  // retires every earlier track.
  task automatic claim_of_last_candidate();
    otg_config_t cfg;
    otg_frame    pair;
    otg_frame    strip;

    cfg = small_config(16);
    cfg.miss_limit = 0;
    configure(cfg);
    pair = new(1024, 16);
    fill_box(pair, 940, 4, 945, 9);
    fill_box(pair, 970, 4, 975, 9);
    send_frame(pair, later_start(128));
    strip = dot_field(1024, 16, 129);
    fill_box(strip, 940, 4, 945, 9);
    send_frame(strip, next_start(1024));
    wait_sets(40000, "pass with two tracks on candidate 129");
    wait_hclk(30);
    check_register(REG_CANDIDATES, 130, "list with the shared object last");
    check_counters("claim of candidate 129");
  endtask

  // Early starts, the start at exactly G, cut frames and extra beats
  task automatic test_input_rules();
    otg_config_t cfg;
    otg_scene    scene;
    otg_frame    frame;
    beat_t       beats[$];
    beat_t       more[$];
    logic [31:0] dropped;

    cfg = small_config(16);
    configure(cfg);
    ahb_write(REG_IRQ_ENABLE, 32'h82);
    scene = new(128, 16, 16, 6, 8);

    // At G the start is taken, one cycle earlier it is dropped
    send_frame(scene.render(), -1);
    scene.step();
    send_frame(scene.render(), next_start(128));
    scene.step();
    send_frame(scene.render(), next_start(128) - 1);
    scene.step();

    // A dropped start does not open a frame, so the guard still runs from the last frame
    send_frame(scene.render(), -1);
    scene.step();

    // Line shorter than the first
    frame = scene.render();
    scene.step();
    frame_beats(frame, beats);
    beats[3 * 32 + 7].last = 1;
    beats = beats[0 : 3 * 32 + 7];
    drive_beats(beats, frame, next_start(128));

    // Line reaching W without tlast
    frame = scene.render();
    scene.step();
    frame_beats(frame, beats);
    beats[2 * 32 + 31].last = 0;
    beats = beats[0 : 2 * 32 + 31];
    drive_beats(beats, frame, frame_cut_cycle + GUARD_LONGEST);

    // First line of 132 pixels, which is not a multiple of 8
    frame = scene.render();
    scene.step();
    frame_beats(frame, beats);
    beats[31].last = 0;
    beats[32].last = 1;
    beats = beats[0 : 32];
    drive_beats(beats, frame, frame_cut_cycle + GUARD_LONGEST);

    // A whole frame, then beats outside any frame
    frame = scene.render();
    scene.step();
    frame_beats(frame, beats);
    for (int n = 0; n < 8; n++)
      beats.push_back('{data: 80'h0, user: 1'b0, last: n % 4 == 3});
    drive_beats(beats, frame, frame_cut_cycle + GUARD_LONGEST);

    // A start of frame in the middle of a frame cuts it and is dropped itself
    frame = scene.render();
    scene.step();
    frame_beats(frame, beats);
    beats = beats[0 : 99];
    frame_beats(scene.render(), more);
    scene.step();
    foreach (more[n])
      beats.push_back(more[n]);
    drive_beats(beats, frame, frame_end_cycle + input_gap(128) + 16);

    send_frame(scene.render(), frame_cut_cycle + GUARD_LONGEST);
    wait_sets(40000, "input rule frames");

    // Pairs of dropped starts, the second one swept over the time the first one's null leaves
    for (int spacing = 1; spacing <= 12; spacing++) begin
      vector_ready_percent = spacing > 8 ? 50 : 100;
      send_start_pair(spacing);
      wait_clk(60);
    end
    vector_ready_percent = 100;
    wait_sets(2000, "dropped start pairs");
    check_irq_bits(32'h82, 32'h82, "after the input drops");
    check_counters("input rules");

    // A first line of 120 pixels is below the shortest line, so the frame must be cut
    ahb_read(REG_FRAMES_DROPPED, dropped);
    frame = new(120, 16);
    send_frame(frame, input_rules.guard_until > cycle + 4 ? input_rules.guard_until : cycle + 4);
    wait_sets(30000, "frame with a first line of 120 pixels");
    wait_hclk(40);
    check_register(REG_FRAMES_DROPPED, dropped + 1, "FRAMES_DROPPED after a first line of 120 pixels");
  endtask

  // Register map, interrupt and the configuration set's timing
  task automatic test_config();
    otg_config_t cfg;
    otg_config_t copied;
    otg_scene    scene;
    logic [31:0] data;
    bit          error;
    int          addresses[$];
    int          unused[$];
    int          waits;
    int          polls;

    // Reset values and writable bits
    addresses = '{REG_FRAME_HEIGHT, REG_DIFF_THRESHOLD, REG_AREA_MIN, REG_AREA_MAX, REG_SIZE_MAX, REG_GATE,
                  REG_SIZE_WEIGHT, REG_ALPHA, REG_BETA, REG_MISS_LIMIT, REG_PHASE_COUNT};
    for (int f = 0; f < 5; f++)
      addresses.push_back(REG_PHASE_STEP + 4 * f);
    foreach (addresses[n])
      check_register(addresses[n], 32'(config_field(default_config(), addresses[n])), "reset value");
    check_register(REG_CTRL, 0, "CTRL reset value");
    check_register(REG_IRQ_STATUS, 0, "IRQ_STATUS reset value");
    check_register(REG_IRQ_ENABLE, 0, "IRQ_ENABLE reset value");
    for (int address = REG_FRAMES_IN; address <= REG_CANDIDATES; address += 4)
      check_register(address, 0, "counter reset value");
    for (int address = REG_MBIST_CTRL; address <= REG_MBIST_CYCLES; address += 4)
      check_register(address, 0, "self-test register reset value");
    foreach (addresses[n]) begin
      write_config(addresses[n], 32'hFFFF_FFFF);
      check_register(addresses[n], config_field_mask(addresses[n]), "writable bits");
    end
    ahb_write(REG_IRQ_ENABLE, 32'hFFFF_FFFF);
    check_register(REG_IRQ_ENABLE, 32'h1FF, "IRQ_ENABLE writable bits");
    ahb_write(REG_IRQ_ENABLE, 32'h0);
    ahb_write(REG_MBIST_CTRL, 32'hFFFF_FFFE);
    check_register(REG_MBIST_CTRL, 32'h0001_3F00, "MBIST_CTRL writable bits");
    ahb_write(REG_MBIST_CTRL, 32'h0);

    // Read-only and unused addresses
    ahb_write(REG_ID, 32'h0);
    check_register(REG_ID, {24'h4F5401, 8'(lanes)}, "ID after a write");
    ahb_write(REG_FRAMES_IN, 32'h5);
    check_register(REG_FRAMES_IN, 0, "FRAMES_IN after a write");
    ahb_write(REG_STATUS, 32'hF);
    check_register(REG_STATUS, 32'h4, "STATUS after a write");
    unused = '{'h014, 'h018, 'h01C, 'h060, 'h07C, 'h0B4, 'h0FC, 'h114, 'h200, 'h800, 'hFFC};
    foreach (unused[n]) begin
      ahb_write(unused[n], 32'hFFFF_FFFF);
      check_register(unused[n], 0, "unused address");
    end

    // Sizes other than a word get ERROR and change nothing
    ahb_write(REG_IRQ_ENABLE, 32'h3);
    for (int size = 0; size < 2; size++) begin
      ahb_transfer(1, REG_IRQ_ENABLE, 32'hFC, 3'(size), data, error);
      expect_equal($sformatf("ERROR on a write of size %0d", size), error, 1);
      ahb_transfer(0, REG_IRQ_ENABLE, 32'h0, 3'(size), data, error);
      expect_equal($sformatf("ERROR on a read of size %0d", size), error, 1);
    end
    check_register(REG_IRQ_ENABLE, 32'h3, "IRQ_ENABLE after narrow writes");

    // Interrupt status is write-one-to-clear, and irq follows the enabled bits
    ahb_write(REG_IRQ_ENABLE, 32'h80);
    cfg = small_config(64);
    cfg.diff_threshold = 300;
    configure(cfg);
    send_extra_beat();
    wait_hclk(20);
    check_irq_bits(32'h80, 32'hFF, "after an extra beat");
    expect_equal("irq with EXTRA_BEATS enabled", irq, 1);
    ahb_write(REG_IRQ_ENABLE, 32'h7F);
    wait_hclk(2);
    expect_equal("irq with EXTRA_BEATS disabled", irq, 0);
    ahb_write(REG_IRQ_ENABLE, 32'h80);
    ahb_write(REG_IRQ_STATUS, 32'h7F);
    check_irq_bits(32'h80, 32'hFF, "after writing 1 to other bits");
    ahb_write(REG_IRQ_STATUS, 32'h80);
    check_irq_bits(0, EVENTS_MASK, "after clearing");
    wait_hclk(2);
    expect_equal("irq after clearing", irq, 0);

    // A commit before the first frame applies to it
    scene = new(128, 64, 16, 6, 32);
    send_frame(scene.render(), -1);
    scene.step();

    // A commit during a frame waits for the next frame
    fork
      send_frame(scene.render(), next_start(128));
      begin
        while (open_frame == null)
          @(posedge clk);
        write_config(REG_PHASE_COUNT, 3);
        write_config(REG_DIFF_THRESHOLD, 900);
        write_config(REG_ALPHA, 200);
        commit_config();
        if (open_frame == null)
          fail("the commit finished after the frame it was meant to meet");
      end
    join
    scene.step();
    send_frame(scene.render(), next_start(128));
    scene.step();

    // A write to the set during a copy waits, and the copy takes the set as it stood
    write_config(REG_DIFF_THRESHOLD, 400);
    copied = fabric_cfg;
    ahb_write_pair(REG_CTRL, 32'h1, REG_DIFF_THRESHOLD, 32'd1000, waits);
    config_write(fabric_cfg, REG_DIFF_THRESHOLD, 1000);
    $display("config: a write to the set right after a commit waited %0d hclk cycles", waits);
    polls = 0;
    do begin
      ahb_read(REG_CTRL, data);
      polls++;
    end while (data[0] && polls < 100);
    pending_cfg = copied;
    send_frame(scene.render(), next_start(128));
    scene.step();
    commit_config();
    send_frame(scene.render(), next_start(128));
    wait_sets(30000, "configuration frames");
    check_counters("configuration");
  endtask

  // Cases from the design review
  task automatic test_review();
    otg_config_t cfg;
    otg_scene    scene;
    otg_scene    wide;
    logic [31:0] data;
    logic [31:0] status;
    int          polls;

    cfg = small_config(16);
    cfg.phase_count = 5;
    configure(cfg);
    scene = new(128, 16, 16, 6, 8);

    // A frame dropped between two passes gives k = 2
    send_frame(scene.render(), -1);
    scene.step();
    send_frame(scene.render(), next_start(128));
    scene.step();
    send_frame(scene.render(), next_start(128) - 1);
    scene.step();
    send_frame(scene.render(), -1);
    scene.step();
    wait_sets(30000, "frames around a dropped frame");

    // A self-test started during a set waits for the set to close
    send_frame(scene.render(), later_start(128));
    scene.step();
    while (!m_axis_vec_tvalid)
      @(posedge clk);
    wait_records(1);
    vector_stall = 1;
    clear_tracks_next = 1;
    start_mbist(32'h1);
    wait_clk(3000);
    ahb_read(REG_MBIST_STATUS, status);
    expect_equal("MBIST_STATUS while a set is open", status[1:0], 2'b01);
    if (!in_set)
      fail("the set closed while the vector port was stalled");
    vector_stall = 0;
    polls = 0;
    do begin
      wait_hclk(40);
      ahb_read(REG_MBIST_STATUS, status);
      polls++;
    end while (!status[1] && polls < 400);
    expect_equal("MBIST_STATUS after waiting for the set", status[3:0], 4'b0110);
    input_rules.clear();
    wait_pixel_ready(2000, "the self-test after a set");

    // A self-test started while the core is in reset is held until the release
    fork
      core_reset(300, 8);
      begin
        wait_hclk(6);
        start_mbist(32'h1);
        ahb_read(REG_MBIST_STATUS, status);
        expect_equal("MBIST_STATUS busy while the core is in reset", status[0], 1);
        ahb_read(REG_STATUS, data);
        expect_equal("STATUS while the core is in reset", data[3:0] & 4'b1010, 4'b1010);
      end
    join
    polls = 0;
    do begin
      wait_hclk(40);
      ahb_read(REG_MBIST_STATUS, status);
      polls++;
    end while (!status[1] && polls < 400);
    expect_equal("MBIST_STATUS of the test held through reset", status[3:0], 4'b0110);
    wait_pixel_ready(2000, "the held self-test");

    // A self-test started during a frame's input aborts the frame
    send_frame(scene.render(), -1);
    scene.step();
    wait_sets(30000, "frame before the aborted frame");
    fork
      send_frame(scene.render(), later_start(128));
      begin
        while (open_frame == null)
          @(posedge clk);
        wait_clk(100);
        open_frame.outcome = OUTCOME_DROPPED;
        open_frame.aborted = 1;
        clear_tracks_next  = 1;
        start_mbist(32'h1);
        polls = 0;
        do begin
          wait_hclk(40);
          ahb_read(REG_MBIST_STATUS, status);
          polls++;
        end while (!status[1] && polls < 400);
        expect_equal("MBIST_STATUS after aborting a frame", status[3:0], 4'b0110);
        driver_abort = 1;
      end
    join
    scene.step();
    input_rules.clear();
    wait_pixel_ready(2000, "the self-test that aborted a frame");
    wait_sets(30000, "the aborted frame");

    // A core reset during a self-test ends it as aborted
    start_mbist(32'h1);
    wait_hclk(200);
    core_reset(20, 6);
    wait_pixel_ready(2000, "a core reset during a self-test");
    wait_hclk(20);
    ahb_read(REG_MBIST_STATUS, status);
    expect_equal("MBIST_STATUS after a core reset during a test", status[3:0], 4'b1010);

    send_frame(scene.render(), -1);
    scene.step();
    send_frame(scene.render(), next_start(128));
    wait_sets(30000, "frames after the self-tests");

    // Lines of 250 beats with 0 to 2 idle cycles between them, so that writes of the line store's
    // upper rows meet reads of their macro and wait. The bar over the rows a misplaced write would
    // land in is faint, so that its 3x3 sums pass the threshold only with all three lines right. The
    // second frame also pauses inside its lines, so the line store's read data must wait for the input.
    wide = new(1000, 16, 16, 6, 62);
    for (int f = 0; f < 2; f++) begin
      otg_frame frame;
      frame = wide.render();
      fill_box(frame, 476, 0, 491, 15, 60);
      send_frame_with_gaps(frame, f == 0 ? next_start(128) : next_start(1000), 3, f == 1 ? 7 : 0);
      wide.step();
    end
    wait_sets(30000, "wide frames with idle cycles");
    check_row_end();
    check_counters("review");
  endtask

  // The labeler's hardest legal frame on an 8K line, at the contract rate and the gap G: the nested arches
  // of the labeler unit testbench with the edge column, at a reduced width of 3,840, and a row of small
  // objects below them. A frame that keeps to the input rules must keep its list, so a drop fails here.
  // A frame of moving objects follows.
  task automatic test_arches();
    otg_config_t cfg;
    otg_frame    frame;
    otg_scene    scene;
    otg_list     list;
    bit          shape[];
    bit          target[];
    bit          reduced[];
    logic [31:0] status;
    int          reduced_width;
    int          shape_height;
    int          reduced_height;
    int          model_width;
    int          model_height;
    int          pixels;
    int          mismatches;
    int          failures_before;
    int          sets_before;

    reduced_width  = LINE_MAX / 2;
    shape_height   = 3 * ((reduced_width - 5) / 6) + 12;
    reduced_height = shape_height + 4;
    legal_arch_mask(shape, reduced_width, shape_height, 1);
    target = new[reduced_width * reduced_height];
    foreach (shape[n])
      target[n] = shape[n];
    for (int n = 0; n < 16; n++) begin
      int size;
      size = 2 + n % 2;
      mask_box(target, reduced_width, reduced_height, 120 + 240 * n, shape_height + 1, 119 + 240 * n + size,
               shape_height + size);
    end
    frame = mask_frame(target, reduced_width, reduced_height);

    // The model's front end must give back exactly the intended mask
    cfg = small_config(2 * reduced_height);
    cfg.diff_threshold = 255;
    otg_frontend_model::reduce(frame, cfg.diff_threshold, reduced, model_width, model_height);
    pixels     = 0;
    mismatches = 0;
    foreach (target[n]) begin
      pixels += target[n];
      mismatches += reduced[n] != target[n];
    end
    if (model_width != reduced_width || model_height != reduced_height || mismatches != 0)
      fail($sformatf("arches: the front end gives a different mask, %0d of %0d pixels differ", mismatches,
                     reduced_width * reduced_height));
    list = otg_labeler_model::label(reduced, model_width, model_height, cfg);
    $display("arches: W %0d, H %0d, reduced mask of %0d pixels as the front end gives it, %0d merges in one row, %0d candidates",
             frame.width, frame.height, pixels, list.row_merges, list.candidates.size());

    configure(cfg);
    watchdog_cycles = cycle + longint'(frame.height) * frame.width / 4 + 200000;
    failures_before = failures;
    sets_before     = sets_seen;
    next_outcome    = OUTCOME_KEPT;
    next_list       = list;
    send_frame(frame, -1);
    next_outcome = OUTCOME_TAKEN;
    next_list    = null;

    cfg = small_config(32);
    configure(cfg);
    scene = new(256, 32, 16, 6, 16);
    fork
      send_frame(scene.render(), next_start(frame.width));
      begin
        while (sets_seen == sets_before)
          @(posedge clk);
        wait_hclk(30);
        ahb_read(REG_IRQ_STATUS, status);
        if (overruns_seen != 0)
          $display("arches: the arch frame was dropped with a null record%s",
                   status[EVENT_LABELER_OVERRUN] ? " for a labeler overrun (LABELER_OVERRUN raised)" : "");
        else if (failures == failures_before)
          $display("arches: the arch frame kept its list, and its %0d records matched the reference model",
                   expected_set.size());
        else
          $display("arches: the arch frame kept its list, but its records differ from the reference model");
      end
    join
    wait_sets(40000, "frame after the arches");
    check_irq_bits(overruns_seen != 0 ? 32'h1 << EVENT_LABELER_OVERRUN : 0, 32'h1 << EVENT_LABELER_OVERRUN,
                   "after the arches frame");
    check_counters("after the arches frame");
  endtask

  // Frame end after nested arches
  // The legal nested arches close in the frame's last reduced row, and a short frame of the same
  // width with an empty last row gives the time at which the list closes without them. The arches
  // may add at most the closing row's tail, T_tail = 4K + F + 14 cycles with K = (R - 2) / 6 and
  // F = 16 + W / 256. A row of small objects above the arches takes labels 0 to 78, so the arches
  // take 79 to 119.
  task automatic check_row_end();
    otg_config_t cfg;
    otg_frame    frame;
    bit          arches[];
    bit          target[];
    logic [31:0] latency;
    int          reduced_width;
    int          nest_height;
    int          height;
    int          objects;
    int          depth;
    int          tail_bound;
    int          close_after[2];
    int          sets_before;

    reduced_width = 248;
    objects       = 79;
    depth         = (reduced_width - 2) / 6;
    nest_height   = 3 * depth + 2;
    tail_bound    = 4 * depth + 16 + 2 * reduced_width / 256 + 14;
    legal_arch_mask(arches, reduced_width, nest_height, 0);

    // Without the arches, then with them
    for (int pass = 0; pass < 2; pass++) begin
      height = pass == 0 ? 5 : nest_height + 3;
      target = new[reduced_width * height];
      for (int n = 0; n < objects; n++)
        mask_box(target, reduced_width, height, 3 * n, 0, 3 * n + 1, 1);
      if (pass == 1)
        foreach (arches[n])
          target[n + 3 * reduced_width] = arches[n];
      frame = mask_frame(target, reduced_width, height);
      cfg   = small_config(frame.height);
      cfg.diff_threshold = 255;
      cfg.area_min       = 8;
      configure(cfg);
      sets_before  = sets_seen;
      next_outcome = OUTCOME_KEPT;
      send_frame(frame, later_start(driving_frame.width > frame.width ? driving_frame.width : frame.width));
      next_outcome = OUTCOME_TAKEN;
      while (sets_seen == sets_before)
        @(posedge clk);
      close_after[pass] = int'(cycle - last_beat_cycle);
      wait_hclk(30);
      ahb_read(REG_VECTOR_LATENCY, latency);
      close_after[pass] -= int'(latency);
    end

    $display("review: row end at W %0d, list closed %0d cycles after the last beat without the arches and %0d with them, bound %0d",
             2 * reduced_width, close_after[0], close_after[1], close_after[0] + tail_bound);
    if (close_after[1] > close_after[0] + tail_bound)
      fail($sformatf("row end: the arches closed the list %0d cycles later than the frame without them, against a tail of %0d",
                     close_after[1] - close_after[0], tail_bound));
  endtask
