`timescale 1ns/1ps
// Top-level testbench of tinikling-otg
module otg_tb;
  import otg_model_pkg::*;
  import otg_model_checks_pkg::*;
  import otg_tb_pkg::*;

  typedef struct packed {
    logic [79:0] data;
    logic        user;
    logic        last;
  } beat_t;

  localparam logic [1:0] HTRANS_IDLE   = 2'b00;
  localparam logic [1:0] HTRANS_NONSEQ = 2'b10;

  // Inputs change this long after a rising edge, as a flop's output would
  localparam realtime SKEW = 0.1ns;

  // Clocks and resets
  logic clk;
  logic hclk;
  logic rst_n;
  logic hresetn;

  // Design ports
  logic         s_axis_pix_tvalid;
  logic         s_axis_pix_tready;
  logic [79:0]  s_axis_pix_tdata;
  logic         s_axis_pix_tuser;
  logic         s_axis_pix_tlast;
  logic         m_axis_vec_tvalid;
  logic         m_axis_vec_tready;
  logic [95:0]  m_axis_vec_tdata;
  logic         m_axis_vec_tuser;
  logic         m_axis_vec_tlast;
  logic         ahb_hsel;
  logic [11:0]  ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic         ahb_hwrite;
  logic [2:0]   ahb_hsize;
  logic [2:0]   ahb_hburst;
  logic [3:0]   ahb_hprot;
  logic [31:0]  ahb_hwdata;
  logic         ahb_hready;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [31:0]  ahb_hrdata;
  logic         irq;
  logic         test_mode;
  logic         scan_en;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  // Single slave, so the bus is ready when the slave is
  assign ahb_hready = ahb_hreadyout;

  tinikling_otg dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .hclk              (hclk),
    .hresetn           (hresetn),
    .s_axis_pix_tvalid (s_axis_pix_tvalid),
    .s_axis_pix_tready (s_axis_pix_tready),
    .s_axis_pix_tdata  (s_axis_pix_tdata),
    .s_axis_pix_tuser  (s_axis_pix_tuser),
    .s_axis_pix_tlast  (s_axis_pix_tlast),
    .m_axis_vec_tvalid (m_axis_vec_tvalid),
    .m_axis_vec_tready (m_axis_vec_tready),
    .m_axis_vec_tdata  (m_axis_vec_tdata),
    .m_axis_vec_tuser  (m_axis_vec_tuser),
    .m_axis_vec_tlast  (m_axis_vec_tlast),
    .ahb_hsel          (ahb_hsel),
    .ahb_haddr         (ahb_haddr),
    .ahb_htrans        (ahb_htrans),
    .ahb_hwrite        (ahb_hwrite),
    .ahb_hsize         (ahb_hsize),
    .ahb_hburst        (ahb_hburst),
    .ahb_hprot         (ahb_hprot),
    .ahb_hwdata        (ahb_hwdata),
    .ahb_hready        (ahb_hready),
    .ahb_hreadyout     (ahb_hreadyout),
    .ahb_hresp         (ahb_hresp),
    .ahb_hrdata        (ahb_hrdata),
    .irq               (irq),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in),
    .scan_out          (scan_out)
  );

  // Protocol checkers
  int ahb_failures;

  otg_ahb_checker u_ahb_checker (
    .hclk      (hclk),
    .hresetn   (hresetn),
    .hsel      (ahb_hsel),
    .haddr     (ahb_haddr),
    .htrans    (ahb_htrans),
    .hwrite    (ahb_hwrite),
    .hsize     (ahb_hsize),
    .hready    (ahb_hready),
    .hreadyout (ahb_hreadyout),
    .hresp     (ahb_hresp),
    .failures  (ahb_failures)
  );

  otg_stream_checker u_stream_checker (
    .clk          (clk),
    .rst_n        (rst_n),
    .tvalid       (m_axis_vec_tvalid),
    .tready       (m_axis_vec_tready),
    .tdata        (m_axis_vec_tdata),
    .tuser        (m_axis_vec_tuser),
    .tlast        (m_axis_vec_tlast),
    .pixel_tready (s_axis_pix_tready)
  );

  // Run state
  string  test_name;
  int     seed;
  real    period_ns;
  int     failures;
  bit     verbose;
  int     lanes;
  longint cycle;
  longint hcycle;
  longint watchdog_cycles;
  bit     initial_reset_minimum;

  // Expected state, after the specification
  otg_config_t      fabric_cfg;
  otg_config_t      pending_cfg;
  otg_tracker_model tracker;
  otg_input_model   input_rules;
  otg_started_frame frames[$];
  otg_started_frame open_frame;
  otg_frame         driving_frame;
  otg_outcome_t     next_outcome;
  otg_list          next_list;
  bit               clear_tracks_next;
  int               frame_number;
  longint           frame_end_cycle;
  longint           frame_cut_cycle;
  longint           last_beat_cycle;

  // Vector scoreboard
  bit               in_set;
  bit               set_broken;
  otg_record_t      expected_set[$];
  int               set_index;
  otg_started_frame set_frame;
  int               sets_seen;
  int               records_seen;
  int               overruns_seen;
  int               null_latency_worst;
  int               null_latency_late;

  // Expected counters, and their copy at the end of the last set
  int count_frames_in;
  int count_frames_dropped;
  int count_lists_dropped;
  int count_label_overflows;
  int count_candidate_overflows;
  int count_track_overflows;
  int count_sets_out;
  int count_extra_beats;
  int last_candidates;
  int last_live_tracks;
  int copy_counts[10];

  // Stimulus controls
  bit driver_abort;
  bit pixel_stall_allowed;
  int pixel_stalls;
  int vector_ready_percent;
  bit vector_stall;
  bit stall_after_set;
  bit ahb_lock;
  bit ahb_background;
  bit ahb_background_running;
  int ahb_background_reads;
  int drivers_running;
  bit self_test_open;
  int idle_cycles;
  int idle_checked;

  function automatic void fail(string message);
    failures++;
    if (failures <= 12)
      $display("BENCH FAIL %s (clk cycle %0d, %0t)", message, cycle, $time);
  endfunction

  function automatic void expect_equal(string what, longint got, longint expected);
    if (got != expected)
      fail($sformatf("%s: got 0x%0h (%0d), expected 0x%0h (%0d)", what, got, got, expected, expected));
  endfunction

  // Every bench variable starts defined, whatever the simulator's start state
  initial begin
    clk                   = 0;
    hclk                  = 0;
    rst_n                 = 0;
    hresetn               = 0;
    s_axis_pix_tvalid     = 0;
    s_axis_pix_tdata      = '0;
    s_axis_pix_tuser      = 0;
    s_axis_pix_tlast      = 0;
    m_axis_vec_tready     = 1;
    ahb_hsel              = 0;
    ahb_haddr             = '0;
    ahb_htrans            = HTRANS_IDLE;
    ahb_hwrite            = 0;
    ahb_hsize             = 3'd2;
    ahb_hburst            = '0;
    ahb_hprot             = 4'b0011;
    ahb_hwdata            = '0;
    test_mode             = 0;
    scan_en               = 0;
    scan_in               = '0;
    failures              = 0;
    verbose               = $test$plusargs("verbose");
    lanes                 = 0;
    cycle                 = 0;
    hcycle                = 0;
    watchdog_cycles       = 400000;
    initial_reset_minimum = 0;
    fabric_cfg            = default_config();
    pending_cfg           = default_config();
    tracker               = new();
    input_rules           = new();
    open_frame            = null;
    driving_frame         = null;
    next_outcome          = OUTCOME_TAKEN;
    next_list             = null;
    clear_tracks_next     = 0;
    frame_number          = 0;
    frame_end_cycle       = 0;
    frame_cut_cycle       = 0;
    last_beat_cycle       = 0;
    in_set                = 0;
    set_broken            = 0;
    set_index             = 0;
    set_frame             = null;
    sets_seen             = 0;
    records_seen          = 0;
    overruns_seen         = 0;
    null_latency_worst    = 0;
    null_latency_late     = 0;
    driver_abort          = 0;
    pixel_stall_allowed   = 1;
    pixel_stalls          = 0;
    vector_ready_percent  = 100;
    vector_stall          = 0;
    stall_after_set       = 0;
    ahb_lock              = 0;
    ahb_background        = 0;
    ahb_background_running = 0;
    ahb_background_reads  = 0;
    drivers_running       = 0;
    self_test_open        = 0;
    idle_cycles           = 0;
    idle_checked          = 0;
    clear_counts();
    foreach (copy_counts[n])
      copy_counts[n] = 0;
  end

  function automatic void clear_counts();
    count_frames_in           = 0;
    count_frames_dropped      = 0;
    count_lists_dropped       = 0;
    count_label_overflows     = 0;
    count_candidate_overflows = 0;
    count_track_overflows     = 0;
    count_sets_out            = 0;
    count_extra_beats         = 0;
    last_candidates           = 0;
    last_live_tracks          = 0;
  endfunction

  // Clocks, asynchronous to each other
  initial begin
    int high_ps;
    int low_ps;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.741;
    high_ps = int'($floor(period_ns * 1000.0 / 2.0));
    low_ps  = int'($rtoi(period_ns * 1000.0 + 0.5)) - high_ps;
    forever begin
      #(low_ps * 1ps);
      clk = 1;
      #(high_ps * 1ps);
      clk = 0;
    end
  end

  initial begin
    int offset_ps;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    offset_ps = 100 + (seed * 7919) % 2300;
    #(offset_ps * 1ps);
    forever begin
      hclk = 1;
      #1.25;
      hclk = 0;
      #1.25;
    end
  end

  // Edge counts move on the falling edges, so every process reads the same number at a rising edge
  always @(negedge hclk)
    hcycle <= hcycle + 1;

  always @(negedge clk)
    cycle <= cycle + 1;

  // Watchdog
  always @(posedge clk)
    if (cycle > watchdog_cycles) begin
      $display("BENCH FAIL watchdog: test %s still running at clk cycle %0d", test_name, cycle);
      $finish;
    end

  // Vector back-pressure, optionally from the record after the next set's last one
  always @(posedge clk) begin
    if (stall_after_set && m_axis_vec_tvalid && m_axis_vec_tready && m_axis_vec_tlast) begin
      stall_after_set = 0;
      vector_stall    = 1;
    end
    if (vector_stall)
      m_axis_vec_tready <= 0;
    else if (vector_ready_percent >= 100)
      m_axis_vec_tready <= 1;
    else
      m_axis_vec_tready <= otg_random::range(99) < vector_ready_percent;
  end

  // Port monitors
  always @(posedge clk) begin
    if (rst_n && s_axis_pix_tvalid && !s_axis_pix_tready && !pixel_stall_allowed) begin
      if (pixel_stalls == 0)
        fail("pixel input stalled outside a reset and a self-test");
      pixel_stalls++;
    end
    if (rst_n && s_axis_pix_tvalid && s_axis_pix_tready)
      accept_beat(s_axis_pix_tuser, s_axis_pix_tlast);
    if (rst_n && m_axis_vec_tvalid && m_axis_vec_tready)
      accept_record(m_axis_vec_tdata, m_axis_vec_tuser, m_axis_vec_tlast);
  end

  function automatic void accept_beat(bit user, bit last);
    otg_input_event_t event_out;
    event_out       = input_rules.beat(cycle, user, last, pending_cfg.frame_height);
    last_beat_cycle = cycle;
    if (verbose && (event_out.sof_taken || event_out.sof_dropped || event_out.frame_cut || event_out.frame_end))
      $display("cycle %0d: frame %0d start %0d dropped %0d cut %0d end %0d", cycle, frame_number,
               event_out.sof_taken, event_out.sof_dropped, event_out.frame_cut, event_out.frame_end);
    if (event_out.frame_cut) begin
      count_frames_dropped++;
      frame_cut_cycle = cycle;
      if (open_frame != null) begin
        open_frame.input_dropped = 1;
        time_drop(open_frame, frames.size() == 1);
      end
      open_frame = null;
    end
    if (event_out.sof_taken || event_out.sof_dropped) begin
      otg_started_frame started;
      started = new(frame_number, driving_frame, pending_cfg);
      frame_number++;
      count_frames_in++;
      started.clear_tracks = clear_tracks_next;
      clear_tracks_next    = 0;
      if (event_out.sof_dropped) begin
        started.input_dropped = 1;
        count_frames_dropped++;
        time_drop(started, frames.size() == 0);
      end else begin
        started.outcome = next_outcome;
        started.list    = next_list;
        open_frame      = started;
      end
      frames.push_back(started);
    end
    if (event_out.frame_end) begin
      frame_end_cycle = cycle;
      open_frame      = null;
    end
    if (event_out.extra_beat)
      count_extra_beats++;
  endfunction

  // Idle block: no reset, no self-test, no beat or record offered, and every started frame has sent its set.
  // The macro models check that their inputs hold from IDLE_SETTLE cycles into such a stretch.
  always @(posedge clk) begin
    bit idle_now;
    idle_now = rst_n && hresetn && !self_test_open && !s_axis_pix_tvalid && !m_axis_vec_tvalid &&
               frames.size() == 0 && !in_set && open_frame == null;
    if (!idle_now)
      idle_cycles <= 0;
    else if (idle_cycles < IDLE_SETTLE)
      idle_cycles <= idle_cycles + 1;
    otg_macro_idle::block_idle <= idle_now && idle_cycles >= IDLE_SETTLE;
    if (idle_now && idle_cycles >= IDLE_SETTLE)
      idle_checked++;
  end

  // A drop is timed when its null record has the port to itself: nothing queued ahead and the port ready
  function automatic void time_drop(otg_started_frame frame, bit first_in_line);
    frame.drop_cycle = cycle;
    frame.drop_timed = first_in_line && !in_set && !m_axis_vec_tvalid && !vector_stall && !stall_after_set &&
                       vector_ready_percent >= 100;
  endfunction

  always @(posedge clk)
    if (rst_n && frames.size() != 0 && !in_set && frames[0].drop_timed && !m_axis_vec_tvalid &&
        cycle - frames[0].drop_cycle > NULL_LATENCY) begin
      fail($sformatf("frame %0d: no null record %0d cycles after its drop", frames[0].number, NULL_LATENCY));
      frames[0].drop_timed = 0;
      null_latency_late++;
    end

  function automatic void start_set(bit [95:0] data);
    otg_list list;
    otg_pass pass;
    expected_set.delete();
    set_index  = 0;
    set_broken = 0;
    in_set     = 1;
    if (frames.size() == 0) begin
      fail($sformatf("a set began with no started frame waiting: %s", record_text(data)));
      set_broken = 1;
      set_frame  = null;
      return;
    end
    set_frame = frames.pop_front();
    if (set_frame.drop_timed && cycle - set_frame.drop_cycle > NULL_LATENCY)
      fail($sformatf("frame %0d: null record %0d cycles after its drop", set_frame.number,
                     cycle - set_frame.drop_cycle));
    if (set_frame.drop_timed && cycle - set_frame.drop_cycle > null_latency_worst)
      null_latency_worst = int'(cycle - set_frame.drop_cycle);
    if (set_frame.clear_tracks)
      tracker.clear();

    if (set_frame.input_dropped || set_frame.outcome == OUTCOME_DROPPED || set_frame.frame == null) begin
      if (!set_frame.input_dropped && set_frame.outcome == OUTCOME_DROPPED && !set_frame.aborted) begin
        list = otg_labeler_model::process(set_frame.frame, set_frame.cfg);
        count_lists_dropped++;
        count_label_overflows     += list.label_overflow;
        count_candidate_overflows += list.candidate_overflow;
      end
      expected_set.push_back('{data: null_record(1), first: 1, last: 1});
      return;
    end

    // A test may give the list that the model worked out for the frame beforehand, to save the model's time
    list = set_frame.list != null ? set_frame.list : otg_labeler_model::process(set_frame.frame, set_frame.cfg);

    // A frame that must keep its list fails on a drop, which is then counted as the block counts it
    if (set_frame.outcome == OUTCOME_KEPT && data == null_record(1)) begin
      fail($sformatf("frame %0d: dropped with a null record, although it keeps to the input rules", set_frame.number));
      overruns_seen++;
      count_frames_dropped++;
      expected_set.push_back('{data: null_record(1), first: 1, last: 1});
      return;
    end

    if (set_frame.outcome == OUTCOME_EITHER && data == null_record(1)) begin
      if (!set_frame.aborted) begin
        count_lists_dropped++;
        count_label_overflows     += list.label_overflow;
        count_candidate_overflows += list.candidate_overflow;
      end
      expected_set.push_back('{data: null_record(1), first: 1, last: 1});
      return;
    end

    // A labeler overrun drops the frame before its list, and leaves the tracks as they were
    if (data == null_record(1) && otg_labeler_model::may_overrun(list, set_frame.frame.width)) begin
      overruns_seen++;
      count_frames_dropped++;
      expected_set.push_back('{data: null_record(1), first: 1, last: 1});
      return;
    end

    pass = tracker.run(list, set_frame.cfg, set_frame.number);
    if (verbose)
      $display("frame %0d pass: k %0d, %0d candidates, %0d matched, %0d born, %0d live, %0d records",
               set_frame.number, pass.k, pass.candidates, pass.matched, pass.born, pass.live_tracks,
               pass.records.size());
    count_label_overflows     += list.label_overflow;
    count_candidate_overflows += list.candidate_overflow;
    count_track_overflows     += pass.track_overflow;
    last_candidates            = list.candidates.size();
    last_live_tracks           = pass.live_tracks;
    foreach (pass.records[n])
      expected_set.push_back(pass.records[n]);
  endfunction

  function automatic void accept_record(bit [95:0] data, bit first, bit last);
    records_seen++;
    if (!in_set) begin
      if (!first)
        fail($sformatf("record without tuser outside a set: %s", record_text(data)));
      start_set(data);
    end else if (first) begin
      fail($sformatf("tuser inside a set: %s", record_text(data)));
    end

    if (!set_broken) begin
      if (set_index >= expected_set.size()) begin
        fail($sformatf("frame %0d: record %0d beyond the expected %0d: %s", set_frame.number, set_index,
                       expected_set.size(), record_text(data)));
        set_broken = 1;
      end else if (data != expected_set[set_index].data || first != expected_set[set_index].first ||
                   last != expected_set[set_index].last) begin
        fail($sformatf("frame %0d record %0d: got %s user=%0d last=%0d, expected %s user=%0d last=%0d",
                       set_frame.number, set_index, record_text(data), first, last,
                       record_text(expected_set[set_index].data), expected_set[set_index].first,
                       expected_set[set_index].last));
        set_broken = 1;
      end
    end
    set_index++;

    if (last) begin
      in_set = 0;
      count_sets_out++;
      sets_seen++;
      snapshot_counts();
    end
  endfunction

  function automatic void snapshot_counts();
    copy_counts[0] = count_frames_in;
    copy_counts[1] = count_frames_dropped;
    copy_counts[2] = count_lists_dropped;
    copy_counts[3] = count_label_overflows;
    copy_counts[4] = count_candidate_overflows;
    copy_counts[5] = count_track_overflows;
    copy_counts[6] = count_sets_out;
    copy_counts[7] = count_extra_beats;
    copy_counts[8] = last_live_tracks;
    copy_counts[9] = last_candidates;
  endfunction

  // A core reset clears every frame in flight and the set being sent
  always @(negedge rst_n) begin
    frames.delete();
    open_frame        = null;
    in_set            = 0;
    driver_abort      = 1;
    clear_tracks_next = 0;
    tracker.clear();
    input_rules.clear();
    clear_counts();
  end

  // The set is copied once after each release, with the fabric registers as they stand
  always @(posedge rst_n)
    pending_cfg = fabric_cfg;

  always @(negedge hresetn)
    fabric_cfg = default_config();

  always @(posedge hresetn)
    pending_cfg = fabric_cfg;

  // Clock waits
  task automatic wait_clk(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_hclk(int count);
    repeat (count) @(posedge hclk);
  endtask

  task automatic wait_until_cycle(longint target);
    while (cycle < target)
      @(posedge clk);
  endtask

  // AHB-Lite master, one transfer at a time
  task automatic ahb_transfer(input bit write, input int address, input logic [31:0] wdata, input logic [2:0] size,
                              output logic [31:0] rdata, output bit error);
    while (ahb_lock)
      @(posedge hclk);
    ahb_lock = 1;
    @(posedge hclk);
    while (!hresetn)
      @(posedge hclk);
    #SKEW;
    ahb_hsel   = 1;
    ahb_htrans = HTRANS_NONSEQ;
    ahb_haddr  = address[11:0];
    ahb_hwrite = write;
    ahb_hsize  = size;
    ahb_hburst = 3'd0;
    @(posedge hclk);
    #SKEW;
    ahb_hsel   = 0;
    ahb_htrans = HTRANS_IDLE;
    ahb_hwdata = wdata;
    do
      @(posedge hclk);
    while (!ahb_hreadyout && hresetn);
    rdata    = ahb_hrdata;
    error    = ahb_hresp || !hresetn;
    ahb_lock = 0;
  endtask

  // Two writes back to back, the second address phase in the first data phase. The second's wait states come back.
  task automatic ahb_write_pair(int first_address, logic [31:0] first_data, int second_address,
                                logic [31:0] second_data, output int waits);
    while (ahb_lock)
      @(posedge hclk);
    ahb_lock = 1;
    @(posedge hclk);
    #SKEW;
    ahb_hsel   = 1;
    ahb_htrans = HTRANS_NONSEQ;
    ahb_haddr  = first_address[11:0];
    ahb_hwrite = 1;
    ahb_hsize  = 3'd2;
    @(posedge hclk);
    #SKEW;
    ahb_haddr  = second_address[11:0];
    ahb_hwdata = first_data;
    do
      @(posedge hclk);
    while (!ahb_hreadyout);
    if (ahb_hresp)
      fail($sformatf("AHB write to 0x%03h got ERROR", first_address));
    #SKEW;
    ahb_hsel   = 0;
    ahb_htrans = HTRANS_IDLE;
    ahb_hwdata = second_data;
    waits = 0;
    do begin
      @(posedge hclk);
      if (!ahb_hreadyout)
        waits++;
    end while (!ahb_hreadyout);
    if (ahb_hresp)
      fail($sformatf("AHB write to 0x%03h got ERROR", second_address));
    ahb_lock = 0;
  endtask

  task automatic ahb_write(int address, logic [31:0] data);
    logic [31:0] rdata;
    bit          error;
    ahb_transfer(1, address, data, 3'd2, rdata, error);
    if (error && hresetn)
      fail($sformatf("AHB write to 0x%03h got ERROR", address));
  endtask

  task automatic ahb_read(int address, output logic [31:0] data);
    bit error;
    ahb_transfer(0, address, 32'h0, 3'd2, data, error);
    if (error && hresetn)
      fail($sformatf("AHB read of 0x%03h got ERROR", address));
  endtask

  task automatic check_register(int address, logic [31:0] expected, string what);
    logic [31:0] data;
    ahb_read(address, data);
    expect_equal($sformatf("%s (0x%03h)", what, address), data, expected);
  endtask

  // Background reads while resets hit
  task automatic ahb_background_traffic();
    logic [31:0] data;
    int          addresses[5];
    addresses = '{REG_STATUS, REG_FRAMES_IN, REG_DIFF_THRESHOLD, REG_MBIST_STATUS, REG_IRQ_STATUS};
    ahb_background_running = 1;
    while (ahb_background) begin
      ahb_read(addresses[ahb_background_reads % 5], data);
      ahb_background_reads++;
    end
    ahb_background_running = 0;
  endtask

  // Configuration set
  task automatic write_config(int address, longint value);
    ahb_write(address, 32'(value));
    config_write(fabric_cfg, address, value);
  endtask

  task automatic program_config(otg_config_t cfg);
    int addresses[$];
    addresses = '{REG_FRAME_HEIGHT, REG_DIFF_THRESHOLD, REG_AREA_MIN, REG_AREA_MAX, REG_SIZE_MAX, REG_GATE,
                  REG_SIZE_WEIGHT, REG_ALPHA, REG_BETA, REG_MISS_LIMIT, REG_PHASE_COUNT};
    for (int f = 0; f < 5; f++)
      addresses.push_back(REG_PHASE_STEP + 4 * f);
    foreach (addresses[n])
      if (config_field(cfg, addresses[n]) != config_field(fabric_cfg, addresses[n]))
        write_config(addresses[n], config_field(cfg, addresses[n]));
  endtask

  task automatic commit_config();
    otg_config_t copied;
    logic [31:0] data;
    int          polls;
    copied = fabric_cfg;
    ahb_write(REG_CTRL, 32'h1);
    polls = 0;
    do begin
      ahb_read(REG_CTRL, data);
      polls++;
    end while (data[0] && polls < 200);
    if (data[0])
      fail("CTRL.COMMIT still in flight after 200 reads");
    pending_cfg = copied;
  endtask

  task automatic configure(otg_config_t cfg);
    program_config(cfg);
    commit_config();
  endtask

  function automatic otg_config_t small_config(int height);
    otg_config_t cfg;
    cfg = default_config();
    cfg.frame_height = height;
    return cfg;
  endfunction

  // Resets
  task automatic core_reset(int clk_cycles, int hclk_cycles);
    pixel_stall_allowed = 1;
    rst_n = 0;
    fork
      repeat (clk_cycles) @(posedge clk);
      repeat (hclk_cycles) @(posedge hclk);
    join
    #0.1;
    rst_n = 1;
  endtask

  task automatic fabric_reset(int hclk_cycles, int clk_cycles);
    pixel_stall_allowed = 1;
    @(posedge hclk);
    #SKEW;
    hresetn = 0;
    fork
      repeat (hclk_cycles) @(posedge hclk);
      repeat (clk_cycles) @(posedge clk);
    join
    if (!hclk)
      @(posedge hclk);
    #SKEW;
    hresetn = 1;
  endtask

  // Both resets together, rst_n first by a few clk cycles
  task automatic both_resets(int clk_cycles, int hclk_cycles, int offset);
    fork
      core_reset(clk_cycles + offset, hclk_cycles);
      begin
        wait_clk(offset);
        fabric_reset(hclk_cycles, clk_cycles);
      end
    join
  endtask

  task automatic wait_pixel_ready(int limit, string what);
    int waited;
    waited = 0;
    while (!s_axis_pix_tready && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (!s_axis_pix_tready)
      fail($sformatf("s_axis_pix_tready still low %0d cycles after %s", limit, what));
    else
      pixel_stall_allowed = 0;
  endtask

  // Pixel driver
  function automatic void frame_beats(otg_frame frame, ref beat_t beats[$]);
    beats.delete();
    for (int y = 0; y < frame.height; y++)
      for (int n = 0; n < frame.width / 4; n++)
        beats.push_back('{data: frame.beat(y, n), user: y == 0 && n == 0, last: n == frame.width / 4 - 1});
  endfunction

  // A start cycle of 0 or more is the cycle in which the first beat must be accepted
  task automatic drive_beats(ref beat_t beats[$], input otg_frame frame, input longint start_cycle,
                             input int gap_period = 0, input int pause_period = 0);
    int line;
    line         = 0;
    driver_abort = 0;
    drivers_running++;

    @(posedge clk);
    if (start_cycle >= 0) begin
      if (cycle >= start_cycle)
        fail($sformatf("frame start at cycle %0d asked for too late", start_cycle));
      while (cycle < start_cycle - 1)
        @(posedge clk);
    end
    driving_frame = frame;
    foreach (beats[n]) begin
      #SKEW;
      s_axis_pix_tvalid = 1;
      s_axis_pix_tdata  = beats[n].data;
      s_axis_pix_tuser  = beats[n].user;
      s_axis_pix_tlast  = beats[n].last;
      do
        @(posedge clk);
      while (!s_axis_pix_tready && !driver_abort);
      if (n == 0 && start_cycle >= 0 && cycle != start_cycle && !driver_abort)
        fail($sformatf("frame start taken in cycle %0d, not %0d", cycle, start_cycle));
      if (driver_abort)
        break;

      // Beat n inside a line, every pause_period beats, is followed by up to two idle cycles
      if (pause_period > 0 && n % pause_period == pause_period - 1 && !beats[n].last) begin
        #SKEW;
        s_axis_pix_tvalid = 0;
        repeat ((n / pause_period) % 3)
          @(posedge clk);
      end

      // Line n is followed by n mod gap_period idle cycles
      if (gap_period > 0 && beats[n].last) begin
        #SKEW;
        s_axis_pix_tvalid = 0;
        repeat (line % gap_period)
          @(posedge clk);
        line++;
      end
    end
    #SKEW;
    s_axis_pix_tvalid = 0;
    s_axis_pix_tuser  = 0;
    s_axis_pix_tlast  = 0;

    // Return after the monitor has seen the last beat, so frame_end_cycle is current
    @(negedge clk);
    drivers_running--;
  endtask

  // Processes left running by a fork
  task automatic wait_background();
    while (drivers_running != 0 || ahb_background_running)
      @(posedge clk);
  endtask

  task automatic send_frame(otg_frame frame, longint start_cycle);
    beat_t beats[$];
    frame_beats(frame, beats);
    drive_beats(beats, frame, start_cycle);
  endtask

  task automatic send_frame_with_gaps(otg_frame frame, longint start_cycle, int gap_period, int pause_period = 0);
    beat_t beats[$];
    frame_beats(frame, beats);
    drive_beats(beats, frame, start_cycle, gap_period, pause_period);
  endtask

  function automatic longint next_start(int width);
    return frame_end_cycle + input_gap(width);
  endfunction

  // The gap, or a little later when the test has waited longer than that
  function automatic longint later_start(int width);
    return next_start(width) > cycle + 4 ? next_start(width) : cycle + 4;
  endfunction

  task automatic wait_sets(int limit, string what);
    longint deadline;
    deadline = cycle + limit;
    while ((frames.size() != 0 || in_set) && cycle < deadline)
      @(posedge clk);
    if (frames.size() != 0 || in_set)
      fail($sformatf("%s: %0d frames still without their set after %0d cycles", what, frames.size() + in_set, limit));
  endtask

  task automatic wait_records(int count);
    int target;
    target = records_seen + count;
    while (records_seen < target)
      @(posedge clk);
  endtask

  // Counters as copied at the end of the last set
  task automatic check_counters(string what);
    string names[10];
    int    addresses[10];
    names     = '{"FRAMES_IN", "FRAMES_DROPPED", "LISTS_DROPPED", "LABEL_OVERFLOWS", "CANDIDATE_OVERFLOWS",
                  "TRACK_OVERFLOWS", "SETS_OUT", "EXTRA_BEATS", "LIVE_TRACKS", "CANDIDATES"};
    addresses = '{REG_FRAMES_IN, REG_FRAMES_DROPPED, REG_LISTS_DROPPED, REG_LABEL_OVERFLOWS, REG_CANDIDATE_OVERFLOWS,
                  REG_TRACK_OVERFLOWS, REG_SETS_OUT, REG_EXTRA_BEATS, REG_LIVE_TRACKS, REG_CANDIDATES};
    wait_hclk(40);
    foreach (addresses[n])
      check_register(addresses[n], copy_counts[n], {what, " ", names[n]});
  endtask

  task automatic check_irq_bits(logic [31:0] expected, logic [31:0] mask, string what);
    logic [31:0] data;
    ahb_read(REG_IRQ_STATUS, data);
    expect_equal({what, " IRQ_STATUS"}, data & mask, expected & mask);
  endtask

  // Self-test
  task automatic start_mbist(logic [31:0] value);
    pixel_stall_allowed = 1;
    self_test_open      = 1;
    ahb_write(REG_MBIST_CTRL, value);
  endtask

  task automatic run_mbist(bit inject, int macro, output logic [31:0] status, output logic [38:0] fail_bits,
                           output int cycles);
    logic [31:0] data;
    int          polls;
    start_mbist({15'd0, inject, 2'd0, 6'(macro), 7'd0, 1'b1});
    polls = 0;
    do begin
      wait_hclk(40);
      ahb_read(REG_MBIST_STATUS, status);
      polls++;
    end while (!status[1] && polls < 400);
    if (!status[1])
      fail("self-test not done after 16,000 hclk cycles");
    else
      self_test_open = 0;
    ahb_read(REG_MBIST_FAIL_LO, data);
    fail_bits[31:0] = data;
    ahb_read(REG_MBIST_FAIL_HI, data);
    fail_bits[38:32] = data[6:0];
    expect_equal("MBIST_FAIL_HI unused bits", data[31:7], 0);
    ahb_read(REG_MBIST_CYCLES, data);
    cycles = int'(data);
  endtask

  task automatic wait_mbist_done(output logic [31:0] status);
    int polls;
    polls = 0;
    do begin
      wait_hclk(40);
      ahb_read(REG_MBIST_STATUS, status);
      polls++;
    end while (!status[1] && polls < 400);
    if (!status[1])
      fail("self-test not done after 16,000 hclk cycles");
    else
      self_test_open = 0;
  endtask

  // Common start: both resets, then the identity
  task automatic start_run();
    logic [31:0] data;
    if (initial_reset_minimum) begin
      fork
        core_reset(16, 4);
        fabric_reset(4, 16);
      join
    end else begin
      fork
        core_reset(24, 8);
        fabric_reset(8, 24);
      join
    end
    wait_pixel_ready(2000, "the first reset");
    ahb_read(REG_ID, data);
    expect_equal("ID upper half", data[31:8], 24'h4F5401);
    lanes = int'(data[7:0]);
    if (lanes != 2 && lanes != 4 && lanes != 8)
      fail($sformatf("ID gives %0d lanes", lanes));
    ahb_read(REG_STATUS, data);
    expect_equal("STATUS after reset", data[3:0], 4'b0100);
  endtask

  // Reference model checks, then a first line of 120 pixels, which must cut the frame
  function automatic int reference_model_checks();
    otg_input_model   rules;
    otg_input_event_t event_out;
    void'(otg_model_checks::run());

    rules = new();
    for (int n = 0; n < 64; n++)
      event_out = rules.beat(10 + n, n == 0, n % 32 == 31, 2);
    event_out = rules.beat(73 + input_gap(128), 1, 0, 2);
    otg_model_checks::expect_value("input start at G", event_out.sof_taken, 1);
    for (int n = 1; n < 30; n++)
      event_out = rules.beat(73 + input_gap(128) + n, 0, n == 29, 2);
    otg_model_checks::expect_value("input first line of 120 pixels", event_out.frame_cut, 1);
    return otg_model_checks::failures;
  endfunction

  `include "tb/otg_tb_tests.svh"

  // Test selection
  initial begin
    int model_failures;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    otg_random::seed(seed);
    initial_reset_minimum = test_name == "reset_min";

    model_failures = reference_model_checks();
    if (model_failures != 0)
      fail($sformatf("%0d reference model checks failed", model_failures));

    start_run();
    case (test_name)
      "workload":     test_workload();
      "mbist":        test_mbist();
      "core_reset":   test_core_reset();
      "fabric_reset": test_fabric_reset();
      "reset_min":    test_reset_min();
      "reset_sweep":  test_reset_sweep();
      "backpressure": test_backpressure();
      "overflow":     test_overflow();
      "input_rules":  test_input_rules();
      "config":       test_config();
      "review":       test_review();
      "arches":       test_arches();
      default:        fail($sformatf("no test named %s", test_name));
    endcase

    wait_clk(20);
    failures += ahb_failures;
    if (failures == 0) begin
      $display("test %s: %0d sets checked, %0d clk cycles, null records within %0d cycles of their drop", test_name,
               sets_seen, cycle, null_latency_worst);
      $display("test %s: macro inputs held over %0d idle cycles", test_name, idle_checked);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL test %s: %0d failures, %0d stalled pixel beats", test_name, failures, pixel_stalls);
    end
    $finish;
  end

endmodule
