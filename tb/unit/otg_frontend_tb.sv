// Unit testbench for the difference front end
module otg_frontend_tb;

  import otg_pkg::*;

  localparam int EVENT_LATENCY = 2;
  localparam int GUARD_CUT = 2 * MAX_LINE_PIXELS + GAP_BASE_CYCLES;

  localparam int EV_TAKEN = 8;
  localparam int EV_DROPPED = 4;
  localparam int EV_CUT = 2;
  localparam int EV_EXTRA = 1;

  logic        clk;
  logic        rst_n;
  logic        test_mode;
  logic        cfg_loaded;
  otg_cfg_t    cfg_pending;
  logic        s_axis_pix_tvalid;
  logic        s_axis_pix_tready;
  logic [79:0] s_axis_pix_tdata;
  logic        s_axis_pix_tuser;
  logic        s_axis_pix_tlast;
  logic        sof_taken;
  logic        sof_dropped;
  logic        frame_cut;
  logic        extra_beat;
  otg_cfg_t    frame_cfg;
  logic [15:0] frame_seq;
  logic        red_valid;
  logic [1:0]  red_pixels;
  logic        red_row_first;
  logic        red_row_last;
  logic        red_last_row;
  otg_bist_t   bist;
  logic [11:0] bist_fail;

  otg_frontend dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .test_mode         (test_mode),
    .cfg_loaded        (cfg_loaded),
    .cfg_pending       (cfg_pending),
    .s_axis_pix_tvalid (s_axis_pix_tvalid),
    .s_axis_pix_tready (s_axis_pix_tready),
    .s_axis_pix_tdata  (s_axis_pix_tdata),
    .s_axis_pix_tuser  (s_axis_pix_tuser),
    .s_axis_pix_tlast  (s_axis_pix_tlast),
    .sof_taken         (sof_taken),
    .sof_dropped       (sof_dropped),
    .frame_cut         (frame_cut),
    .extra_beat        (extra_beat),
    .frame_cfg         (frame_cfg),
    .frame_seq         (frame_seq),
    .red_valid         (red_valid),
    .red_pixels        (red_pixels),
    .red_row_first     (red_row_first),
    .red_row_last      (red_row_last),
    .red_last_row      (red_last_row),
    .bist              (bist),
    .bist_fail         (bist_fail)
  );

  initial begin
    clk = 1'b0;
    forever #1 clk = ~clk;
  end

  int passed;
  int failed;
  int cycle;

  function automatic void check(bit condition, string message);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      if (failed <= 20)
        $display("ERROR at cycle %0d: %s", cycle, message);
    end
  endfunction

  //--------------------------------------------------------------------------
  // Reference model of the image operations

  int        pix_cur[$];
  int        pix_prev[$];
  bit        expected_bits[$];
  int        expected_width[$];
  int        expected_height[$];
  int        expected_last_beat[$];

  function automatic void reduce_frame(int width, int height, int threshold);
    int d[];
    bit t[];
    bit e[];
    bit m[];
    d = new[width * height];
    t = new[width * height];
    e = new[width * height];
    m = new[width * height];
    for (int k = 0; k < width * height; k++) begin
      int delta;
      delta = pix_cur[k] - pix_prev[k];
      if (delta < 0)
        delta = -delta;
      d[k] = (delta > 255) ? 255 : delta;
    end
    for (int y = 0; y < height; y++) begin
      for (int x = 0; x < width; x++) begin
        int sum;
        sum = 0;
        for (int dy = -1; dy <= 1; dy++)
          for (int dx = -1; dx <= 1; dx++)
            if (y + dy >= 0 && y + dy < height && x + dx >= 0 && x + dx < width)
              sum += d[(y + dy) * width + x + dx];
        t[y * width + x] = sum >= threshold;
      end
    end
    for (int y = 0; y < height; y++) begin
      for (int x = 0; x < width; x++) begin
        bit all;
        all = 1'b1;
        for (int dy = -1; dy <= 1; dy++)
          for (int dx = -1; dx <= 1; dx++)
            if (y + dy < 0 || y + dy >= height || x + dx < 0 || x + dx >= width)
              all = 1'b0;
            else if (!t[(y + dy) * width + x + dx])
              all = 1'b0;
        e[y * width + x] = all;
      end
    end
    for (int y = 0; y < height; y++) begin
      for (int x = 0; x < width; x++) begin
        bit any;
        any = 1'b0;
        for (int dy = -1; dy <= 1; dy++)
          for (int dx = -1; dx <= 1; dx++)
            if (y + dy >= 0 && y + dy < height && x + dx >= 0 && x + dx < width)
              any |= e[(y + dy) * width + x + dx];
        m[y * width + x] = any;
      end
    end
    for (int j = 0; j < height / 2; j++)
      for (int i = 0; i < width / 2; i++)
        expected_bits.push_back(m[2 * j * width + 2 * i] | m[2 * j * width + 2 * i + 1] |
                                m[(2 * j + 1) * width + 2 * i] | m[(2 * j + 1) * width + 2 * i + 1]);
  endfunction

  //--------------------------------------------------------------------------
  // Reference model of frame acceptance, run on every accepted beat

  bit [3:0]    expected_events[int];

  bit          m_open;
  bit          m_first_line;
  int          m_index;
  int          m_line;
  int          m_width;
  int          m_height;
  int          m_threshold;
  longint      m_guard_until;
  int          m_sequence;
  otg_cfg_t    m_cfg;
  int          m_frame_seq;
  int          frames_taken;
  int          frames_dropped;
  int          frames_cut;
  int          frames_done;
  int          frames_complete;
  int          extra_beats;

  // Reduced stream context
  bit          r_active;
  int          r_forbid_from;
  int          r_width;
  int          r_height;
  int          r_row;
  int          r_pair;
  int          r_row_start;
  bit          r_bits[$];

  bit          pending_beat;
  logic [79:0] pending_data;
  bit          pending_sof;
  bit          pending_eol;

  function automatic void expect_event(int at, bit [3:0] mask);
    if (expected_events.exists(at))
      expected_events[at] |= mask;
    else
      expected_events[at] = mask;
  endfunction

  function automatic void model_reset();
    check(expected_width.size() == 0, "reset found a frame whose reduced output never ended");
    m_open = 1'b0;
    m_guard_until = 0;
    m_sequence = 0;
    r_active = 1'b0;
    r_forbid_from = cycle;
    expected_bits.delete();
    expected_width.delete();
    expected_height.delete();
    expected_last_beat.delete();
    foreach (expected_events[at])
      if (at > cycle)
        expected_events.delete(at);
  endfunction

  function automatic void model_cut(int accepted, int delay);
    m_open = 1'b0;
    m_guard_until = accepted + GUARD_CUT;
    r_forbid_from = cycle + delay;
    frames_cut++;
    expect_event(cycle + delay, EV_CUT);
  endfunction

  // Called one cycle after the beat was accepted, as the front end sees it
  function automatic void model_beat(logic [79:0] data, bit sof, bit eol);
    int  accepted;
    bit  took;
    bit  error;
    accepted = cycle - 1;
    took = 1'b0;
    if (sof) begin
      if (m_open) begin
        expect_event(cycle + 1, EV_DROPPED);
        model_cut(accepted, 1);
        frames_dropped++;
      end else if (accepted < m_guard_until) begin
        expect_event(cycle + 1, EV_DROPPED);
        frames_dropped++;
      end else begin
        expect_event(cycle + 1, EV_TAKEN);
        took = 1'b1;
        frames_taken++;
        m_open = 1'b1;
        m_first_line = 1'b1;
        m_index = 0;
        m_line = 0;
        m_cfg = cfg_pending;
        m_height = int'(cfg_pending.frame_height);
        m_threshold = int'(cfg_pending.diff_threshold);
        m_frame_seq = m_sequence;
        pix_cur.delete();
        pix_prev.delete();
        r_active = 1'b1;
        r_forbid_from = 32'h7FFF_FFFF;
        r_height = m_height;
        r_row = 0;
        r_pair = 0;
        r_bits.delete();
      end
      m_sequence++;
      if (!took)
        return;
    end else if (!m_open) begin
      expect_event(cycle + 1, EV_EXTRA);
      extra_beats++;
      return;
    end

    for (int k = 0; k < 4; k++) begin
      pix_cur.push_back(int'(data[10 * k +: 10]));
      pix_prev.push_back(int'(data[40 + 10 * k +: 10]));
    end

    if (m_first_line) begin
      if (eol)
        error = ((m_index + 1) % 2 != 0) || (m_index + 1 < 32);
      else
        error = (m_index + 1) * 4 == MAX_LINE_PIXELS;
    end else begin
      if (eol)
        error = (m_index + 1) * 4 != m_width;
      else
        error = (m_index + 1) * 4 == m_width;
    end

    if (error) begin
      model_cut(accepted, took ? 2 : 1);
    end else if (eol) begin
      if (m_first_line) begin
        m_width = (m_index + 1) * 4;
        r_width = m_width;
      end
      m_first_line = 1'b0;
      m_index = 0;
      m_line++;
      if (m_line == m_height) begin
        m_open = 1'b0;
        m_guard_until = accepted + 2 * m_width + GAP_BASE_CYCLES;
        reduce_frame(m_width, m_height, m_threshold);
        expected_width.push_back(m_width);
        expected_height.push_back(m_height);
        expected_last_beat.push_back(accepted);
        frames_complete++;
      end
    end else begin
      m_index++;
    end
  endfunction

  //--------------------------------------------------------------------------
  // Monitor

  otg_cfg_t    last_frame_cfg;
  logic [15:0] last_frame_seq;
  bit          last_rst_n;
  bit          last_cfg_loaded;

  always @(posedge clk) begin
    bit [3:0] seen;
    bit [3:0] wanted;

    // No unknown control output once the reset has been seen
    if (cycle > 0) begin
      check(!$isunknown({sof_taken, sof_dropped, frame_cut, extra_beat, red_valid, s_axis_pix_tready}),
            "unknown control output");
      if (red_valid)
        check(!$isunknown({red_pixels, red_row_first, red_row_last, red_last_row}), "unknown reduced pixel");
    end

    // Events
    seen = {sof_taken, sof_dropped, frame_cut, extra_beat};
    wanted = expected_events.exists(cycle) ? expected_events[cycle] : 4'b0000;
    if (expected_events.exists(cycle))
      expected_events.delete(cycle);
    check(seen == wanted, $sformatf("events %b, expected %b", seen, wanted));

    // Frame set and sequence number
    if (sof_taken) begin
      check(frame_cfg == m_cfg, "frame_cfg not loaded from cfg_pending at the start of frame");
      check(frame_seq == 16'(m_frame_seq), $sformatf("frame_seq %0d, expected %0d", frame_seq, m_frame_seq));
    end else if (last_rst_n) begin
      check(frame_cfg == last_frame_cfg && frame_seq == last_frame_seq, "frame_cfg or frame_seq changed inside a frame");
    end
    last_frame_cfg = frame_cfg;
    last_frame_seq = frame_seq;
    last_rst_n = rst_n;

    // Reduced stream
    if (red_valid) begin
      check(r_active && cycle < r_forbid_from, "reduced pixels outside a taken frame");
      if (r_active && cycle < r_forbid_from) begin
        check(red_row_first == (r_pair == 0), "red_row_first misplaced");
        check(red_row_last == (r_pair == r_width / 4 - 1), "red_row_last misplaced");
        check(red_last_row == (r_row == r_height / 2 - 1), "red_last_row misplaced");
        if (r_pair == 0) begin
          if (r_row > 0)
            check(cycle - r_row_start >= r_width / 2,
                  $sformatf("reduced rows %0d cycles apart, width %0d", cycle - r_row_start, r_width));
          r_row_start = cycle;
        end
        r_bits.push_back(red_pixels[0]);
        r_bits.push_back(red_pixels[1]);
        r_pair++;
        if (r_pair == r_width / 4) begin
          r_pair = 0;
          r_row++;
          if (r_row == r_height / 2) begin
            compare_frame();
            r_active = 1'b0;
          end
        end
      end
    end

    // Every frame's last reduced row must be out within W + 64 cycles
    if (expected_width.size() != 0)
      check(cycle - expected_last_beat[0] <= expected_width[0] + 64,
            $sformatf("no last reduced row %0d cycles after the last beat", expected_width[0] + 65));
    if (expected_width.size() != 0 && cycle - expected_last_beat[0] > expected_width[0] + 64) begin
      void'(expected_width.pop_front());
      void'(expected_height.pop_front());
      void'(expected_last_beat.pop_front());
    end

    // Beats, seen by the model one cycle after acceptance
    if (!rst_n) begin
      pending_beat = 1'b0;
      model_reset();
    end else begin
      if (pending_beat)
        model_beat(pending_data, pending_sof, pending_eol);
      pending_beat = s_axis_pix_tvalid & s_axis_pix_tready;
      pending_data = s_axis_pix_tdata;
      pending_sof = s_axis_pix_tuser;
      pending_eol = s_axis_pix_tlast;
    end

    check(!s_axis_pix_tready || (rst_n && last_cfg_loaded), "tready high in reset or before a configuration set");
    last_cfg_loaded = cfg_loaded;

    cycle++;
  end

  function automatic void compare_frame();
    int width;
    int height;
    int last_beat;
    int errors;
    if (expected_width.size() == 0) begin
      check(1'b0, "reduced frame ended before its last beat");
      return;
    end
    width = expected_width.pop_front();
    height = expected_height.pop_front();
    last_beat = expected_last_beat.pop_front();
    check(width == r_width && height == r_height, "reduced frame size differs from the model");
    errors = 0;
    for (int k = 0; k < (width / 2) * (height / 2); k++) begin
      bit want;
      want = expected_bits.pop_front();
      if (k < r_bits.size() && r_bits[k] != want) begin
        errors++;
        if (errors <= 4)
          $display("  reduced pixel (%0d,%0d) is %0d, expected %0d", k % (width / 2), k / (width / 2), r_bits[k], want);
      end
    end
    check(errors == 0, $sformatf("%0d reduced pixels differ in a %0dx%0d frame", errors, width, height));
    check(cycle - last_beat <= width + 64,
          $sformatf("last reduced row %0d cycles after the last beat, width %0d", cycle - last_beat, width));
    frames_done++;
  endfunction

  // Deferred writes seen in each store
  int deferred_diff;
  int deferred_mark;
  int deferred_pair;

  always @(posedge clk) begin
    deferred_diff += int'(dut.u_diff_store.defer);
    deferred_mark += int'(dut.u_mark_store.defer);
    deferred_pair += int'(dut.u_pair_store.defer);
  end

  //--------------------------------------------------------------------------
  // Stimulus

  int img_cur[$];
  int img_prev[$];

  task automatic idle(int count);
    repeat (count) begin
      @(negedge clk);
      s_axis_pix_tvalid = 1'b0;
      s_axis_pix_tuser = 1'b0;
      s_axis_pix_tlast = 1'b0;
    end
  endtask

  task automatic beat(logic [79:0] data, bit sof, bit eol);
    @(negedge clk);
    s_axis_pix_tvalid = 1'b1;
    s_axis_pix_tdata = data;
    s_axis_pix_tuser = sof;
    s_axis_pix_tlast = eol;
  endtask

  function automatic int clamp_pixel(int value);
    return (value < 0) ? 0 : ((value > 1023) ? 1023 : value);
  endfunction

  // Kinds: 0 sparse noise, 1 dense noise, 2 squares, 3 full difference
  function automatic void make_image(int width, int height, int kind);
    int density;
    img_cur.delete();
    img_prev.delete();
    density = (kind == 0) ? 15 : 70;
    for (int k = 0; k < width * height; k++) begin
      int base;
      int delta;
      base = $urandom_range(1023);
      if (kind == 3)
        delta = 1023;
      else if (kind < 2 && $urandom_range(99) < density)
        delta = $urandom_range(1023) - 512;
      else
        delta = $urandom_range(2);
      img_prev.push_back(base);
      img_cur.push_back(kind == 3 ? 1023 : clamp_pixel(base + delta));
      if (kind == 3)
        img_prev[k] = 0;
    end
    if (kind == 2) begin
      int squares;
      squares = $urandom_range(1, 4);
      for (int s = 0; s < squares; s++) begin
        int side;
        int x0;
        int y0;
        side = $urandom_range(1, 9);
        x0 = $urandom_range(width - 1);
        y0 = $urandom_range(height - 1);
        for (int y = y0; y < y0 + side && y < height; y++)
          for (int x = x0; x < x0 + side && x < width; x++)
            img_cur[y * width + x] = clamp_pixel(img_prev[y * width + x] + (img_prev[y * width + x] < 512 ? 400 : -400));
      end
    end
  endfunction

  function automatic logic [79:0] pack_beat(int width, int y, int b);
    logic [79:0] data;
    for (int k = 0; k < 4; k++) begin
      data[10 * k +: 10] = 10'(img_cur[y * width + 4 * b + k]);
      data[40 + 10 * k +: 10] = 10'(img_prev[y * width + 4 * b + k]);
    end
    return data;
  endfunction

  // Idle cycles before a beat, by pace: 0 back to back, 1 short gaps, 2 long gaps
  function automatic int pause(int pace);
    if (pace == 0)
      return 0;
    if (pace == 1)
      return ($urandom_range(3) == 0) ? $urandom_range(1, 3) : 0;
    return ($urandom_range(7) == 0) ? $urandom_range(1, 40) : 0;
  endfunction

  // Sends lines [0, lines) of the current image
  task automatic send_lines(int width, int lines, int pace);
    for (int y = 0; y < lines; y++) begin
      for (int b = 0; b < width / 4; b++) begin
        idle(pause(pace));
        beat(pack_beat(width, y, b), y == 0 && b == 0, b == width / 4 - 1);
      end
    end
  endtask

  task automatic send_frame(int width, int height, int kind, int threshold, int pace);
    cfg_pending.frame_height = 13'(height);
    cfg_pending.diff_threshold = 12'(threshold);
    make_image(width, height, kind);
    send_lines(width, height, pace);
  endtask

  // Idle until the next start of frame is exactly `after` cycles past the last beat
  task automatic gap_to(int after);
    idle(after - 1);
  endtask

  function automatic int random_width();
    return 8 * $urandom_range(16, 48);
  endfunction

  function automatic int random_height();
    return 2 * $urandom_range(2, 16);
  endfunction

  function automatic int random_threshold();
    case ($urandom_range(7))
      0: return 0;
      1: return 1;
      2: return 200;
      3: return 765;
      4: return 1500;
      5: return 2295;
      6: return 2296;
      default: return $urandom_range(4095);
    endcase
  endfunction

  //--------------------------------------------------------------------------
  // Tests

  task automatic test_ready_before_set();
    int taken_before;
    taken_before = frames_taken;
    repeat (20) begin
      @(negedge clk);
      s_axis_pix_tvalid = 1'b1;
      s_axis_pix_tuser = 1'b1;
      check(!s_axis_pix_tready, "tready high before the first configuration set");
    end
    idle(1);
    cfg_loaded = 1'b1;
    @(negedge clk);
    check(s_axis_pix_tready, "tready low after the configuration set");
    check(frames_taken == taken_before, "a frame was taken before the configuration set");
  endtask

  task automatic test_random_frames(int count, int pace);
    for (int f = 0; f < count; f++) begin
      int width;
      int height;
      width = random_width();
      height = random_height();
      send_frame(width, height, $urandom_range(3), random_threshold(), pace);
      if ($urandom_range(3) == 0) begin
        // Beats between frames are discarded
        int extra;
        extra = $urandom_range(1, 5);
        for (int k = 0; k < extra; k++) begin
          idle($urandom_range(10));
          beat('0, 1'b0, $urandom_range(1) == 1);
        end
        idle(1);
        gap_to(2 * width + GAP_BASE_CYCLES + $urandom_range(50));
      end else begin
        gap_to(2 * width + GAP_BASE_CYCLES + $urandom_range(3));
      end
    end
  endtask

  task automatic test_squares();
    int widths[4] = '{16, 40, 64, 128};
    int x0;
    foreach (widths[w]) begin
      cfg_pending.frame_height = 13'd24;
      cfg_pending.diff_threshold = 12'd1500;
      make_image(widths[w], 24, 2);
      for (int k = 0; k < widths[w] * 24; k++)
        img_cur[k] = img_prev[k];
      // Squares of side 1 to 6 along the top, the first touching the left edge
      x0 = 0;
      for (int side = 1; side <= 6 && x0 + side <= widths[w]; side++) begin
        for (int y = 1; y < 1 + side; y++)
          for (int x = x0; x < x0 + side; x++)
            img_cur[y * widths[w] + x] = clamp_pixel(img_prev[y * widths[w] + x] + (img_prev[y * widths[w] + x] < 512 ? 300 : -300));
        x0 += side + 3;
      end
      // One square in the bottom right corner
      for (int y = 18; y < 24; y++)
        for (int x = widths[w] - 5; x < widths[w]; x++)
          img_cur[y * widths[w] + x] = clamp_pixel(img_prev[y * widths[w] + x] + (img_prev[y * widths[w] + x] < 512 ? 300 : -300));
      send_lines(widths[w], 24, 0);
      gap_to(2 * widths[w] + GAP_BASE_CYCLES);
    end
  endtask

  // Start of frame at t0 + G - 1 is dropped, at t0 + G taken
  task automatic test_gap_exact();
    int taken_before;
    int dropped_before;
    int width;
    width = 136;
    send_frame(width, 8, 1, 700, 0);
    gap_to(2 * width + GAP_BASE_CYCLES - 1);
    taken_before = frames_taken;
    dropped_before = frames_dropped;
    beat('0, 1'b1, 1'b0);
    send_frame(width, 8, 1, 700, 0);
    idle(4);
    check(frames_dropped == dropped_before + 1 && frames_taken == taken_before + 1,
          "start of frame one cycle inside the gap not dropped, or the next one not taken");
    gap_to(2 * width + GAP_BASE_CYCLES - 4);
  endtask

  // Guard after a cut: G_cut - 1 dropped, G_cut taken
  task automatic wait_after_cut(int since_cut);
    int taken_before;
    int dropped_before;
    idle(GUARD_CUT - 1 - since_cut - 1);
    taken_before = frames_taken;
    dropped_before = frames_dropped;
    beat('0, 1'b1, 1'b0);
    send_frame(128, 6, 1, 900, 0);
    idle(4);
    check(frames_dropped == dropped_before + 1 && frames_taken == taken_before + 1,
          "guard after a cut is not 31,744 cycles");
    gap_to(2 * 32 + GAP_BASE_CYCLES - 4);
  endtask

  task automatic test_cuts();
    int cuts_before;
    int width;

    // Early start of frame: cut, and the start is dropped
    width = 144;
    cuts_before = frames_cut;
    send_frame(width, 12, 1, 600, 0);
    // (the full frame was sent, so send a partial one)
    gap_to(2 * width + GAP_BASE_CYCLES);
    cfg_pending.frame_height = 13'd12;
    make_image(width, 12, 1);
    send_lines(width, 5, 1);
    beat('0, 1'b1, 1'b0);
    for (int k = 0; k < 5; k++)
      beat('0, 1'b0, k == 4);
    wait_after_cut(5);
    check(frames_cut == cuts_before + 1, "early start of frame did not cut");

    // Short line
    cuts_before = frames_cut;
    make_image(width, 12, 1);
    send_lines(width, 2, 0);
    for (int b = 0; b < width / 4 - 1; b++)
      beat(pack_beat(width, 2, b), 1'b0, b == width / 4 - 2);
    for (int b = 0; b < 7; b++)
      beat('0, 1'b0, 1'b0);
    wait_after_cut(7);
    check(frames_cut == cuts_before + 1, "short line did not cut");

    // Long line
    cuts_before = frames_cut;
    make_image(width, 12, 1);
    send_lines(width, 3, 0);
    for (int b = 0; b < width / 4; b++)
      beat(pack_beat(width, 3, b), 1'b0, 1'b0);
    beat('0, 1'b0, 1'b1);
    wait_after_cut(1);
    check(frames_cut == cuts_before + 1, "long line did not cut");

    // First line of 7,680 pixels without tlast
    cuts_before = frames_cut;
    for (int b = 0; b < MAX_LINE_BEATS; b++)
      beat({40'd0, 40'hFFFFFFFFFF}, b == 0, 1'b0);
    beat('0, 1'b0, 1'b1);
    wait_after_cut(1);
    check(frames_cut == cuts_before + 1, "first line of 7,680 pixels did not cut");

    // First line of 7,680 pixels with tlast is a legal line
    cuts_before = frames_cut;
    cfg_pending.frame_height = 13'd4;
    cfg_pending.diff_threshold = 12'd2000;
    make_image(MAX_LINE_PIXELS, 4, 0);
    send_lines(MAX_LINE_PIXELS, 4, 0);
    gap_to(2 * MAX_LINE_PIXELS + GAP_BASE_CYCLES);
    check(frames_cut == cuts_before, "a 7,680-pixel line was cut");

    // First line not a multiple of 8, below 16, and a start of frame with tlast
    for (int beats = 1; beats <= 5; beats += 2) begin
      cuts_before = frames_cut;
      for (int b = 0; b < beats; b++)
        beat('0, b == 0, b == beats - 1);
      beat('0, 1'b0, 1'b0);
      wait_after_cut(1);
      check(frames_cut == cuts_before + 1, $sformatf("first line of %0d beats did not cut", beats));
    end
    cuts_before = frames_cut;
    beat('0, 1'b1, 1'b0);
    beat('0, 1'b0, 1'b1);
    wait_after_cut(0);
    check(frames_cut == cuts_before + 1, "first line of 8 pixels did not cut");
  endtask

  // Random line faults, early starts and gaps around G, all judged by the model
  task automatic test_chaos(int count);
    int bad_first[5] = '{1, 2, 3, 5, 7};
    for (int f = 0; f < count; f++) begin
      int width;
      int height;
      int fault;
      int fault_line;
      int pace;
      width = random_width();
      height = random_height();
      pace = $urandom_range(2);
      cfg_pending.frame_height = 13'(height);
      cfg_pending.diff_threshold = 12'(random_threshold());
      make_image(width, height, $urandom_range(3));
      fault = ($urandom_range(9) < 5) ? 0 : $urandom_range(1, 4);
      fault_line = $urandom_range(1, height - 1);
      for (int y = 0; y < height; y++) begin
        int beats;
        beats = width / 4;
        if (fault == 1 && y == fault_line)
          beat('0, 1'b1, 1'b0);
        if (fault == 2 && y == fault_line)
          beats = width / 4 - $urandom_range(1, 3);
        if (fault == 3 && y == fault_line)
          beats = width / 4 + $urandom_range(1, 3);
        if (fault == 4 && y == 0)
          beats = bad_first[$urandom_range(4)];
        for (int b = 0; b < beats; b++) begin
          idle(pause(pace));
          beat(pack_beat(width, y, b % (width / 4)), y == 0 && b == 0, b == beats - 1);
        end
      end
      if (fault == 0)
        gap_to(2 * width + GAP_BASE_CYCLES + $urandom_range(4) - 2);
      else
        idle(GUARD_CUT);
    end
    idle(GUARD_CUT);
  endtask

  task automatic test_reset_mid_frame();
    int width;
    width = 160;
    cfg_pending.frame_height = 13'd16;
    make_image(width, 16, 1);
    send_lines(width, 9, 0);
    idle(1);
    rst_n = 1'b0;
    for (int k = 0; k < 16; k++) begin
      beat(pack_beat(width, 9, k % (width / 4)), 1'b0, 1'b0);
      check(!s_axis_pix_tready, "tready high in reset");
    end
    idle(1);
    rst_n = 1'b1;
    idle(1);
    // The guard and the sequence number start again from reset
    send_frame(width, 16, 1, 800, 0);
    gap_to(2 * width + GAP_BASE_CYCLES);
  endtask

  task automatic test_set_change();
    int width;
    width = 128;
    cfg_pending.frame_height = 13'd10;
    cfg_pending.diff_threshold = 12'd300;
    make_image(width, 10, 0);
    for (int y = 0; y < 10; y++) begin
      for (int b = 0; b < width / 4; b++) begin
        beat(pack_beat(width, y, b), y == 0 && b == 0, b == width / 4 - 1);
        if (y == 0 && b == 2) begin
          cfg_pending.frame_height = 13'd4;
          cfg_pending.diff_threshold = 12'd5;
          cfg_pending.alpha = 8'd77;
        end
      end
    end
    gap_to(2 * width + GAP_BASE_CYCLES);
    send_frame(width, 6, 1, 100, 0);
    gap_to(2 * width + GAP_BASE_CYCLES);
  endtask

  initial begin
    passed = 0;
    failed = 0;
    cycle = 0;
    rst_n = 1'b0;
    test_mode = 1'b0;
    cfg_loaded = 1'b0;
    cfg_pending = '0;
    bist = '0;
    s_axis_pix_tvalid = 1'b0;
    s_axis_pix_tdata = '0;
    s_axis_pix_tuser = 1'b0;
    s_axis_pix_tlast = 1'b0;
    model_reset();
    repeat (16) @(negedge clk);
    rst_n = 1'b1;

    test_ready_before_set();
    test_squares();
    test_random_frames(12, 0);
    test_random_frames(12, 1);
    test_random_frames(6, 2);
    test_gap_exact();
    test_cuts();
    test_reset_mid_frame();
    test_set_change();
    test_chaos(40);
    idle(200);

    check(expected_width.size() == 0, $sformatf("%0d frames never completed their reduced output", expected_width.size()));
    check(frames_done == frames_complete, $sformatf("%0d frames complete, %0d reduced", frames_complete, frames_done));
    check(deferred_diff > 0 && deferred_mark > 0 && deferred_pair > 0, "a store never deferred a write");
    $display("otg_frontend_tb: frames taken %0d, dropped %0d, cut %0d, reduced %0d, extra beats %0d",
             frames_taken, frames_dropped, frames_cut, frames_done, extra_beats);
    $display("otg_frontend_tb: deferred writes %0d, %0d and %0d", deferred_diff, deferred_mark, deferred_pair);
    $display("otg_frontend_tb: %0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $fatal(1, "otg_frontend_tb failed");
    $finish;
  end

  initial begin
    #50ms;
    $fatal(1, "otg_frontend_tb timed out");
  end

endmodule
