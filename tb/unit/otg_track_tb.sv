// Track unit testbench: association and candidate store stand-ins, reference model
module otg_track_tb;

  import otg_pkg::*;

  localparam int PASSES = 60;
  localparam int LANES_MODEL = 8;
  localparam int SEARCH_CYCLES = 256 / LANES_MODEL + 13;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #1 clk = ~clk;

  // DUT
  logic                  pass_start;
  logic [8:0]            pass_count;
  otg_cfg_t              pass_cfg;
  logic [15:0]           pass_seq;
  logic                  list_release;
  logic                  req_valid;
  logic                  req_ready;
  logic [6:0]            req_track;
  logic [13:0]           req_qx;
  logic [13:0]           req_qy;
  logic [14:0]           req_area;
  logic                  resp_valid;
  logic [6:0]            resp_track;
  logic                  resp_hit;
  logic [7:0]            resp_cand;
  logic [CANDIDATES-1:0] claimed;
  logic                  rec_rd_valid;
  logic [7:0]            rec_rd_index;
  otg_cand_t             rec_rd_data;
  logic                  trk_valid;
  logic                  trk_ready;
  otg_vector_t           trk_data;
  logic                  trk_first;
  logic                  trk_last;
  logic [31:0]           assoc_cycles;
  logic                  assoc_done;
  logic [7:0]            live_tracks;
  logic                  track_overflow;
  otg_bist_t             bist;
  logic [1:0]            bist_fail;

  assign bist = '0;

  otg_track dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_mode      (1'b0),
    .pass_start     (pass_start),
    .pass_count     (pass_count),
    .pass_cfg       (pass_cfg),
    .pass_seq       (pass_seq),
    .list_release   (list_release),
    .req_valid      (req_valid),
    .req_ready      (req_ready),
    .req_track      (req_track),
    .req_qx         (req_qx),
    .req_qy         (req_qy),
    .req_area       (req_area),
    .resp_valid     (resp_valid),
    .resp_track     (resp_track),
    .resp_hit       (resp_hit),
    .resp_cand      (resp_cand),
    .claimed        (claimed),
    .rec_rd_valid   (rec_rd_valid),
    .rec_rd_index   (rec_rd_index),
    .rec_rd_data    (rec_rd_data),
    .trk_valid      (trk_valid),
    .trk_ready      (trk_ready),
    .trk_data       (trk_data),
    .trk_first      (trk_first),
    .trk_last       (trk_last),
    .assoc_cycles   (assoc_cycles),
    .assoc_done     (assoc_done),
    .live_tracks    (live_tracks),
    .track_overflow (track_overflow),
    .bist           (bist),
    .bist_fail      (bist_fail)
  );

  int errors = 0;

  // Candidate list of the pass
  int        cand_count;
  otg_cand_t cands [CANDIDATES];

  // Reference model state
  typedef struct {
    bit      live;
    longint  x;
    longint  y;
    longint  vx;
    longint  vy;
    longint  area;
    int      xmin;
    int      xmax;
    int      ymin;
    int      ymax;
    int      confidence;
    int      misses;
  } track_t;

  track_t      tracks [TRACKS];
  bit          model_seen;
  int          model_prev_seq;

  typedef struct {
    int track;
    int qx;
    int qy;
    int area;
  } request_t;

  typedef struct {
    otg_vector_t data;
    bit          first;
    bit          last;
  } record_t;

  request_t expected_requests [$];
  record_t  expected_records [$];
  bit       expected_overflow;
  int       expected_live;
  int       expected_tracks_served;

  function automatic longint clamp(longint value, longint low, longint high);
    if (value < low) return low;
    if (value > high) return high;
    return value;
  endfunction

  function automatic int reciprocal(int k);
    case (k)
      1: return 256;
      2: return 128;
      3: return 85;
      4: return 64;
      5: return 51;
      6: return 42;
      default: return 36;
    endcase
  endfunction

  // Lowest cost passing candidate, as the association defines it
  function automatic int search(int qx, int qy, int area, ref bit taken [CANDIDATES], input otg_cfg_t cfg);
    longint best_cost;
    int     best;
    best = -1;
    best_cost = 0;
    for (int c = 0; c < cand_count; c++) begin
      longint dx;
      longint dy;
      longint dist2;
      longint cost;
      longint area_diff;
      if (taken[c]) continue;
      dx = longint'(cands[c].cx) - qx;
      dy = longint'(cands[c].cy) - qy;
      dist2 = dx * dx + dy * dy;
      if (dist2 > longint'(cfg.gate_dist2)) continue;
      area_diff = longint'(cands[c].area) - area;
      if (area_diff < 0) area_diff = -area_diff;
      cost = dist2 + longint'(cfg.size_weight) * area_diff;
      if (best < 0 || cost < best_cost) begin
        best = c;
        best_cost = cost;
      end
    end
    return best;
  endfunction

  function automatic void model_pass(otg_cfg_t cfg, int seq);
    int     k;
    int     order [$];
    bit     taken [CANDIDATES];
    int     match [TRACKS];
    longint px [TRACKS];
    longint py [TRACKS];
    int     phases;
    int     free_slot;
    int     live_slots [$];

    expected_requests.delete();
    expected_records.delete();
    expected_overflow = 0;

    // Interval
    if (!model_seen) begin
      k = 1;
    end else begin
      k = (seq - model_prev_seq) & 16'hFFFF;
      if (k == 0 || k > 7) k = 7;
    end
    model_seen = 1;
    model_prev_seq = seq;

    // Priority order from the state at the pass start
    for (int level = 15; level >= 0; level--) begin
      for (int s = 0; s < TRACKS; s++) begin
        if (tracks[s].live && tracks[s].confidence == level) order.push_back(s);
      end
    end
    expected_tracks_served = order.size();

    for (int c = 0; c < CANDIDATES; c++) taken[c] = 0;

    // Association
    foreach (order[i]) begin
      int s;
      request_t r;
      s = order[i];
      px[s] = clamp(tracks[s].x + k * tracks[s].vx, 0, (1 << 18) - 1);
      py[s] = clamp(tracks[s].y + k * tracks[s].vy, 0, (1 << 18) - 1);
      r.track = s;
      r.qx = int'(px[s] >>> 4);
      r.qy = int'(py[s] >>> 4);
      r.area = int'(tracks[s].area);
      expected_requests.push_back(r);
      match[s] = search(r.qx, r.qy, r.area, taken, cfg);
      if (match[s] >= 0) taken[match[s]] = 1;
    end

    // Update and retirement
    foreach (order[i]) begin
      int s;
      s = order[i];
      if (match[s] >= 0) begin
        otg_cand_t c;
        longint rx;
        longint ry;
        c = cands[match[s]];
        rx = (longint'(c.cx) << 4) - px[s];
        ry = (longint'(c.cy) << 4) - py[s];
        tracks[s].x = clamp(px[s] + ((longint'(cfg.alpha) * rx) >>> 8), 0, (1 << 18) - 1);
        tracks[s].y = clamp(py[s] + ((longint'(cfg.alpha) * ry) >>> 8), 0, (1 << 18) - 1);
        tracks[s].vx = clamp(tracks[s].vx + ((longint'(cfg.beta) * rx * reciprocal(k)) >>> 16), -32768, 32767);
        tracks[s].vy = clamp(tracks[s].vy + ((longint'(cfg.beta) * ry * reciprocal(k)) >>> 16), -32768, 32767);
        tracks[s].area = c.area;
        tracks[s].xmin = c.xmin;
        tracks[s].xmax = c.xmax;
        tracks[s].ymin = c.ymin;
        tracks[s].ymax = c.ymax;
        tracks[s].confidence = (tracks[s].confidence == 15) ? 15 : tracks[s].confidence + 1;
        tracks[s].misses = 0;
      end else begin
        tracks[s].x = px[s];
        tracks[s].y = py[s];
        tracks[s].misses = (tracks[s].misses + k > 15) ? 15 : tracks[s].misses + k;
        if (tracks[s].misses > int'(cfg.miss_limit)) tracks[s].live = 0;
      end
    end

    // Birth
    for (int c = 0; c < cand_count; c++) begin
      if (taken[c]) continue;
      free_slot = -1;
      for (int s = TRACKS - 1; s >= 0; s--) begin
        if (!tracks[s].live) free_slot = s;
      end
      if (free_slot < 0) begin
        expected_overflow = 1;
        break;
      end
      tracks[free_slot].live = 1;
      tracks[free_slot].x = longint'(cands[c].cx) << 4;
      tracks[free_slot].y = longint'(cands[c].cy) << 4;
      tracks[free_slot].vx = 0;
      tracks[free_slot].vy = 0;
      tracks[free_slot].area = cands[c].area;
      tracks[free_slot].xmin = cands[c].xmin;
      tracks[free_slot].xmax = cands[c].xmax;
      tracks[free_slot].ymin = cands[c].ymin;
      tracks[free_slot].ymax = cands[c].ymax;
      tracks[free_slot].confidence = 1;
      tracks[free_slot].misses = 0;
    end

    // Records
    phases = (cfg.phase_count == 0) ? 1 : (cfg.phase_count > 5) ? 5 : int'(cfg.phase_count);
    for (int s = 0; s < TRACKS; s++) begin
      if (tracks[s].live) live_slots.push_back(s);
    end
    expected_live = live_slots.size();
    if (live_slots.size() == 0) begin
      record_t r;
      r.data = '0;
      r.data.id = NULL_ID;
      r.first = 1;
      r.last = 1;
      expected_records.push_back(r);
    end
    foreach (live_slots[i]) begin
      int s;
      s = live_slots[i];
      for (int f = 0; f < phases; f++) begin
        record_t r;
        r.data = '0;
        r.data.id = 8'(s);
        r.data.xmin = 13'(2 * tracks[s].xmin);
        r.data.ymin = 13'(2 * tracks[s].ymin);
        r.data.xmax = 13'(2 * tracks[s].xmax + 1);
        r.data.ymax = 13'(2 * tracks[s].ymax + 1);
        r.data.vx = 14'(clamp((tracks[s].vx * longint'(cfg.phase_step[f])) >>> 11, -8192, 8191));
        r.data.vy = 14'(clamp((tracks[s].vy * longint'(cfg.phase_step[f])) >>> 11, -8192, 8191));
        r.data.phase = 3'(f);
        r.data.confidence = 4'(tracks[s].confidence);
        r.data.dropped = 1'b0;
        r.first = (i == 0) && (f == 0);
        r.last = (i == live_slots.size() - 1) && (f == phases - 1);
        expected_records.push_back(r);
      end
    end
  endfunction

  function automatic void model_reset();
    for (int s = 0; s < TRACKS; s++) tracks[s].live = 0;
    model_seen = 0;
  endfunction

  // Association stand-in
  // A request is taken with its track, and its operands five cycles later.
  // Answers come in order, each a search length after its request, and the
  // next request may be taken up to two cycles before the answer.
  otg_cfg_t   cfg_now;
  bit         stand_taken [CANDIDATES];
  int         search_min;
  int         search_max;
  int         requests_seen;
  int         update_reads [$];

  typedef struct {
    int track;
    int index;
    int due;
    int left;
    int qx;
    int qy;
    int area;
  } flight_t;

  flight_t flights [$];

  always @(posedge clk) begin
    resp_valid <= 1'b0;
    if (pass_start) begin
      claimed <= '0;
      for (int c = 0; c < CANDIDATES; c++) stand_taken[c] = 0;
      update_reads.delete();
    end
    if (!rst_n) begin
      req_ready <= 1'b0;
      flights.delete();
    end else begin
      for (int i = 0; i < flights.size(); i++) begin
        flights[i].left--;
        if (flights[i].due > 0) begin
          flights[i].due--;
          if (flights[i].due == 0) begin
            request_t expected;
            flights[i].qx = int'(req_qx);
            flights[i].qy = int'(req_qy);
            flights[i].area = int'(req_area);
            if (flights[i].index < expected_requests.size()) begin
              expected = expected_requests[flights[i].index];
              if (req_qx != 14'(expected.qx) || req_qy != 14'(expected.qy) || req_area != 15'(expected.area)) begin
                $error("request %0d for track %0d: got q (%0d, %0d) area %0d, expected q (%0d, %0d) area %0d",
                       flights[i].index, flights[i].track, req_qx, req_qy, req_area,
                       expected.qx, expected.qy, expected.area);
                errors++;
              end
            end
          end
        end
      end
      if (flights.size() != 0 && flights[0].due == 0 && flights[0].left <= 0) begin
        flight_t done;
        int result;
        done = flights.pop_front();
        result = search(done.qx, done.qy, done.area, stand_taken, cfg_now);
        // A matched update reads its record twice, for the residual and for the new box
        if (result >= 0) begin
          stand_taken[result] = 1;
          claimed[result] <= 1'b1;
          update_reads.push_back(result);
          update_reads.push_back(result);
        end
        resp_valid <= 1'b1;
        resp_track <= 7'(done.track);
        resp_hit <= (result >= 0);
        resp_cand <= (result >= 0) ? 8'(result) : 8'($urandom);
      end
      if (req_valid && req_ready) begin
        flight_t taken;
        if (requests_seen >= expected_requests.size()) begin
          $error("unexpected request for track %0d", req_track);
          errors++;
        end else if (req_track != 7'(expected_requests[requests_seen].track)) begin
          $error("request %0d: got track %0d, expected %0d", requests_seen, req_track,
                 expected_requests[requests_seen].track);
          errors++;
        end
        taken.track = int'(req_track);
        taken.index = requests_seen;
        taken.due = 5;
        taken.left = search_min + int'($urandom_range(search_max - search_min));
        flights.push_back(taken);
        requests_seen++;
      end
      req_ready <= (flights.size() == 0) || (flights.size() == 1 && flights[0].due == 0 && flights[0].left <= 2);
    end
  end

  // Candidate store stand-in: data three cycles after the read, noise otherwise
  logic [2:0] rec_valid_pipe;
  logic [7:0] rec_index_pipe [3];

  always @(posedge clk) begin
    rec_valid_pipe <= {rec_valid_pipe[1:0], rec_rd_valid};
    rec_index_pipe[0] <= rec_rd_index;
    rec_index_pipe[1] <= rec_index_pipe[0];
    rec_index_pipe[2] <= rec_index_pipe[1];
    if (rec_valid_pipe[1]) begin
      rec_rd_data <= cands[rec_index_pipe[1]];
    end else begin
      rec_rd_data <= otg_cand_t'({$urandom, $urandom, $urandom});
    end
  end

  // Update reads in answer order
  bit in_association = 1'b0;

  always @(posedge clk) begin
    if (pass_start) in_association = 1'b1;
    if (rst_n && in_association && rec_rd_valid && !assoc_done) begin
      if (update_reads.size() == 0) begin
        $error("record %0d read in association with no matched answer left", rec_rd_index);
        errors++;
      end else if (rec_rd_index != 8'(update_reads.pop_front())) begin
        $error("update read record %0d, not the candidate of its answer", rec_rd_index);
        errors++;
      end
    end
    if (rst_n && in_association && assoc_done) begin
      in_association = 1'b0;
      if (update_reads.size() != 0) begin
        $error("association ended with %0d update reads missing", update_reads.size());
        errors++;
      end
    end
  end

  // Answer queue cover
  // The stand-in can answer 6 cycles after the request, in the cycle in which
  // the answer before is taken, which the association never does. Its passes
  // must reach that case.
  int answers_at_pop = 0;

  always @(posedge clk) begin
    if (rst_n && resp_valid && dut.answer_count_q == 2'd1 && dut.answer_pop) answers_at_pop++;
  end

  // Record monitor
  int          records_seen;
  int          ready_percent;
  bit          releases;
  int          assoc_dones;
  int          overflows;
  logic        held_valid;
  otg_vector_t held_data;

  always @(posedge clk) begin
    trk_ready <= ($urandom_range(99) < ready_percent);
    if (rst_n) begin
      if (held_valid && !(trk_valid && trk_data == held_data)) begin
        $error("record changed while held");
        errors++;
      end
      held_valid <= trk_valid & ~trk_ready;
      held_data <= trk_data;
      if (trk_valid && trk_ready) begin
        if (records_seen >= expected_records.size()) begin
          $error("unexpected record id %0d", trk_data.id);
          errors++;
        end else if (trk_data != expected_records[records_seen].data
                     || trk_first != expected_records[records_seen].first
                     || trk_last != expected_records[records_seen].last) begin
          $error("record %0d: got %h first %0d last %0d, expected %h first %0d last %0d", records_seen,
                 trk_data, trk_first, trk_last, expected_records[records_seen].data,
                 expected_records[records_seen].first, expected_records[records_seen].last);
          errors++;
        end
        records_seen++;
      end
      if (list_release) releases = 1;
      if (assoc_done) assoc_dones++;
      if (track_overflow) overflows++;
    end else begin
      held_valid <= 1'b0;
    end
  end

  // Track unit and association together, at every legal lane count
  // A track's state read is the cycle of the track unit's start_fetch, and
  // its claim is the association's response, whose claimed bit reads as set
  // from the next cycle. Both cycles count.
  localparam int LOOP_SETS = 3;

  logic           loop_pass_start = 1'b0;
  logic [8:0]     loop_pass_count = '0;
  otg_cfg_t       loop_cfg = '0;
  logic [15:0]    loop_seq = '0;
  logic           loop_bank_valid = 1'b0;
  logic [7:0]     loop_bank_index = '0;
  otg_lane_cand_t loop_bank_data = '0;
  otg_cand_t      loop_cands [CANDIDATES];
  int unsigned    loop_cycle = 0;
  bit             loop_released [LOOP_SETS];
  int             loop_claims [LOOP_SETS];
  int             loop_worst [LOOP_SETS];
  int             loop_best [LOOP_SETS];

  always @(posedge clk) loop_cycle <= loop_cycle + 1;

  for (genvar g = 0; g < LOOP_SETS; g++) begin : g_loop
    localparam int LANES = 2 << g;
    localparam int LIMIT = CANDIDATES / LANES + 14;

    logic                  list_release;
    logic                  req_valid;
    logic                  req_ready;
    logic [6:0]            req_track;
    logic [13:0]           req_qx;
    logic [13:0]           req_qy;
    logic [14:0]           req_area;
    logic                  resp_valid;
    logic [6:0]            resp_track;
    logic                  resp_hit;
    logic [7:0]            resp_cand;
    logic [CANDIDATES-1:0] claimed;
    logic                  rec_rd_valid;
    logic [7:0]            rec_rd_index;
    otg_cand_t             rec_rd_data;
    logic                  trk_valid;
    otg_vector_t           trk_data;
    logic                  trk_first;
    logic                  trk_last;
    logic [31:0]           assoc_cycles;
    logic [9:0]            assoc_track_cycles;
    logic                  assoc_done;
    logic [7:0]            live_tracks;
    logic                  track_overflow;
    logic [1:0]            state_fail;
    logic [LANE_BANKS-1:0] bank_fail;

    otg_track u_track (
      .clk            (clk),
      .rst_n          (rst_n),
      .test_mode      (1'b0),
      .pass_start     (loop_pass_start),
      .pass_count     (loop_pass_count),
      .pass_cfg       (loop_cfg),
      .pass_seq       (loop_seq),
      .list_release   (list_release),
      .req_valid      (req_valid),
      .req_ready      (req_ready),
      .req_track      (req_track),
      .req_qx         (req_qx),
      .req_qy         (req_qy),
      .req_area       (req_area),
      .resp_valid     (resp_valid),
      .resp_track     (resp_track),
      .resp_hit       (resp_hit),
      .resp_cand      (resp_cand),
      .claimed        (claimed),
      .rec_rd_valid   (rec_rd_valid),
      .rec_rd_index   (rec_rd_index),
      .rec_rd_data    (rec_rd_data),
      .trk_valid      (trk_valid),
      .trk_ready      (1'b1),
      .trk_data       (trk_data),
      .trk_first      (trk_first),
      .trk_last       (trk_last),
      .assoc_cycles   (assoc_cycles),
      .assoc_track_cycles (assoc_track_cycles),
      .assoc_done     (assoc_done),
      .live_tracks    (live_tracks),
      .track_overflow (track_overflow),
      .bist           (bist),
      .bist_fail      (state_fail)
    );

    otg_assoc #(
      .LANES (LANES)
    ) u_assoc (
      .clk           (clk),
      .rst_n         (rst_n),
      .test_mode     (1'b0),
      .bank_wr_valid (loop_bank_valid),
      .bank_wr_index (loop_bank_index),
      .bank_wr_data  (loop_bank_data),
      .pass_start    (loop_pass_start),
      .pass_count    (loop_pass_count),
      .pass_cfg      (loop_cfg),
      .req_valid     (req_valid),
      .req_ready     (req_ready),
      .req_track     (req_track),
      .req_qx        (req_qx),
      .req_qy        (req_qy),
      .req_area      (req_area),
      .resp_valid    (resp_valid),
      .resp_track    (resp_track),
      .resp_hit      (resp_hit),
      .resp_cand     (resp_cand),
      .claimed       (claimed),
      .bist          (bist),
      .bist_fail     (bank_fail)
    );

    // Records three cycles after the read
    logic [2:0] record_pipe;
    logic [7:0] record_index [3];

    always @(posedge clk) begin
      record_pipe <= {record_pipe[1:0], rec_rd_valid};
      record_index[0] <= rec_rd_index;
      record_index[1] <= record_index[0];
      record_index[2] <= record_index[1];
      if (record_pipe[1]) rec_rd_data <= loop_cands[record_index[1]];
    end

    // Read to claim
    int unsigned read_cycle [TRACKS];
    bit          read_seen [TRACKS];

    always @(posedge clk) begin
      if (rst_n) begin
        if (u_track.start_fetch) begin
          read_cycle[u_track.state_rd_addr] = loop_cycle;
          read_seen[u_track.state_rd_addr] = 1'b1;
        end
        if (resp_valid) begin
          int span;
          span = int'(loop_cycle - read_cycle[resp_track]) + 1;
          if (!read_seen[resp_track]) begin
            $display("ERROR LANES %0d: claim for track %0d with no state read", LANES, resp_track);
            errors++;
          end else if (span > LIMIT) begin
            $display("ERROR LANES %0d: track %0d took %0d cycles from state read to claim, limit %0d",
                   LANES, resp_track, span, LIMIT);
            errors++;
          end
          read_seen[resp_track] = 1'b0;

          // The association answers 12 or more cycles after the request, and
          // the answer before is taken when the request's fetch ends 6 cycles
          // after it, so no answer ever waits for another here.
          if (u_track.answer_count_q != 2'd0) begin
            $display("ERROR LANES %0d: answer for track %0d while an earlier answer waits", LANES, resp_track);
            errors++;
          end
          if (span > loop_worst[g]) loop_worst[g] = span;
          if (loop_best[g] == 0 || span < loop_best[g]) loop_best[g] = span;
          loop_claims[g]++;
        end
        if (list_release) begin
          loop_released[g] = 1'b1;
          if (int'(assoc_track_cycles) != loop_worst[g]) begin
            $display("ERROR LANES %0d: ASSOC_TRACK_CYCLES reads %0d, the longest track took %0d",
                     LANES, assoc_track_cycles, loop_worst[g]);
            errors++;
          end
        end
      end
    end
  end

  // One pass of every set: bank copy, pass start, then wait for the releases
  task automatic loop_pass(int count, otg_cfg_t cfg, int seq, int tracks_expected);
    int guard;
    for (int g = 0; g < LOOP_SETS; g++) begin
      loop_released[g] = 1'b0;
      loop_claims[g] = 0;
      loop_worst[g] = 0;
      loop_best[g] = 0;
    end
    for (int c = 0; c < count; c++) begin
      @(negedge clk);
      loop_bank_valid = 1'b1;
      loop_bank_index = 8'(c);
      loop_bank_data = '{area: loop_cands[c].area, cy: loop_cands[c].cy, cx: loop_cands[c].cx};
    end
    @(negedge clk);
    loop_bank_valid = 1'b0;
    @(negedge clk);
    loop_pass_start = 1'b1;
    loop_pass_count = 9'(count);
    loop_cfg = cfg;
    loop_seq = 16'(seq);
    @(negedge clk);
    loop_pass_start = 1'b0;
    guard = 0;
    while (!(loop_released[0] && loop_released[1] && loop_released[2]) && guard < 100000) begin
      @(negedge clk);
      guard++;
    end
    for (int g = 0; g < LOOP_SETS; g++) begin
      if (!loop_released[g]) begin
        $error("loop set %0d: pass never released the list", g);
        errors++;
      end
      if (loop_claims[g] != tracks_expected) begin
        $error("loop set %0d: %0d claims, expected %0d", g, loop_claims[g], tracks_expected);
        errors++;
      end
      $display("LANES %0d: %0d tracks, %0d to %0d cycles from state read to claim (limit %0d)",
               2 << g, loop_claims[g], loop_best[g], loop_worst[g], CANDIDATES / (2 << g) + 14);
    end
  endtask

  task automatic loop_run();
    otg_cfg_t cfg;
    cfg = random_cfg(1);
    cfg.size_weight = 8'd1;
    cfg.miss_limit = 4'd15;
    cfg.phase_count = 3'd1;

    @(negedge clk);
    rst_n = 1'b0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    // One birth, then one live track against a full list, which fills the
    // remaining 127 slots, then 128 live tracks against a full list, against
    // eight candidates and against none, which give the shortest searches
    loop_cands[0] = make_cand(4000, 4000, 100);
    loop_pass(1, cfg, 1, 0);
    for (int c = 0; c < CANDIDATES; c++) begin
      loop_cands[c] = make_cand(int'($urandom_range(16383)), int'($urandom_range(16383)), 1 + int'($urandom_range(400)));
    end
    loop_cands[200] = make_cand(4002, 3999, 100);
    loop_pass(CANDIDATES, cfg, 2, 1);
    for (int c = 0; c < CANDIDATES; c++) begin
      loop_cands[c] = make_cand(int'($urandom_range(16383)), int'($urandom_range(16383)), 1 + int'($urandom_range(400)));
    end
    loop_pass(CANDIDATES, cfg, 3, TRACKS);
    loop_pass(8, cfg, 4, TRACKS);
    loop_pass(0, cfg, 5, TRACKS);
  endtask

  // Candidates: near a live track, or anywhere
  function automatic otg_cand_t make_cand(int cx, int cy, int area);
    otg_cand_t c;
    int half;
    c.cx = 14'(clamp(cx, 0, 16383));
    c.cy = 14'(clamp(cy, 0, 16383));
    c.area = 15'(clamp(area, 1, 32767));
    half = 1 + int'($urandom_range(20));
    c.xmin = 12'(clamp(cx / 4 - half, 0, 4095));
    c.xmax = 12'(clamp(cx / 4 + half, 0, 4095));
    c.ymin = 12'(clamp(cy / 4 - half, 0, 4095));
    c.ymax = 12'(clamp(cy / 4 + half, 0, 4095));
    return c;
  endfunction

  function automatic void make_list(int matched_percent, int fresh, int k_guess);
    cand_count = 0;
    for (int s = 0; s < TRACKS; s++) begin
      if (tracks[s].live && $urandom_range(99) < matched_percent && cand_count < CANDIDATES) begin
        longint qx;
        longint qy;
        qx = clamp(tracks[s].x + k_guess * tracks[s].vx, 0, (1 << 18) - 1) >>> 4;
        qy = clamp(tracks[s].y + k_guess * tracks[s].vy, 0, (1 << 18) - 1) >>> 4;
        cands[cand_count] = make_cand(int'(qx) + int'($urandom_range(80)) - 40 + 25,
                                      int'(qy) + int'($urandom_range(80)) - 40 - 15,
                                      int'(tracks[s].area) + int'($urandom_range(20)) - 10);
        cand_count++;
      end
    end
    for (int n = 0; n < fresh && cand_count < CANDIDATES; n++) begin
      cands[cand_count] = make_cand(int'($urandom_range(15000)), int'($urandom_range(8600)),
                                    1 + int'($urandom_range(4000)));
      cand_count++;
    end
    // Shuffle so that candidate order is not track order
    for (int i = cand_count - 1; i > 0; i--) begin
      int j;
      otg_cand_t t;
      j = int'($urandom_range(i));
      t = cands[i];
      cands[i] = cands[j];
      cands[j] = t;
    end
  endfunction

  function automatic otg_cfg_t random_cfg(int scenario);
    otg_cfg_t cfg;
    cfg = '0;
    cfg.gate_dist2 = (scenario == 1) ? 32'hFFFF_FFFF : 32'(2000 + $urandom_range(20000));
    cfg.size_weight = 8'($urandom_range(4));
    cfg.alpha = 8'($urandom);
    cfg.beta = 8'($urandom);
    cfg.miss_limit = 4'($urandom_range(4));
    cfg.phase_count = 3'(1 + $urandom_range(4));
    for (int f = 0; f < MAX_PHASES; f++) cfg.phase_step[f] = 8'($urandom);
    return cfg;
  endfunction

  // Track state against the model, read from the macros and the slot flops
  task automatic check_state(int seq);
    for (int s = 0; s < TRACKS; s++) begin
      logic [63:0] low;
      logic [63:0] high;
      if (dut.live_q[s] != tracks[s].live) begin
        $error("pass at sequence %0d: slot %0d live %0d, expected %0d", seq, s, dut.live_q[s], tracks[s].live);
        errors++;
      end
      if (!tracks[s].live) continue;
      low = dut.u_state_low.u_macro.mem[s];
      high = dut.u_state_high.u_macro.mem[s];
      if (low[17:0] != 18'(tracks[s].x) || low[35:18] != 18'(tracks[s].y)
          || low[51:36] != 16'(tracks[s].vx) || high[15:0] != 16'(tracks[s].vy)
          || {dut.area_high_q[s], low[63:52]} != 15'(tracks[s].area)
          || high[63:16] != {12'(tracks[s].ymax), 12'(tracks[s].ymin), 12'(tracks[s].xmax), 12'(tracks[s].xmin)}
          || dut.confidence_q[s] != 4'(tracks[s].confidence) || dut.misses_q[s] != 4'(tracks[s].misses)) begin
        $error("pass at sequence %0d: slot %0d state x %0d y %0d vx %0d vy %0d misses %0d, expected %0d %0d %0d %0d %0d",
               seq, s, low[17:0], low[35:18], $signed(low[51:36]), $signed(high[15:0]), dut.misses_q[s],
               tracks[s].x, tracks[s].y, tracks[s].vx, tracks[s].vy, tracks[s].misses);
        errors++;
      end
    end
  endtask

  task automatic run_pass(otg_cfg_t cfg, int seq, int min_search, int max_search, int percent_ready);
    int timeout;
    model_pass(cfg, seq);
    cfg_now = cfg;
    search_min = min_search;
    search_max = max_search;
    ready_percent = percent_ready;
    requests_seen = 0;
    records_seen = 0;
    releases = 0;
    assoc_dones = 0;
    overflows = 0;
    // Inputs change on the falling edge, away from the gated clock's rising edge
    @(negedge clk);
    pass_start = 1'b1;
    pass_count = 9'(cand_count);
    pass_cfg = cfg;
    pass_seq = 16'(seq);
    @(negedge clk);
    pass_start = 1'b0;
    pass_cfg = otg_cfg_t'({6{$urandom}});
    pass_count = 9'($urandom);
    timeout = 0;
    while (!releases && timeout < 100000) begin
      @(posedge clk);
      timeout++;
    end
    @(posedge clk);
    check_state(seq);
    if (!releases) begin
      $error("pass at sequence %0d never released the list", seq);
      errors++;
    end
    if (requests_seen != expected_requests.size()) begin
      $error("pass at sequence %0d: %0d requests, expected %0d", seq, requests_seen, expected_requests.size());
      errors++;
    end
    if (records_seen != expected_records.size()) begin
      $error("pass at sequence %0d: %0d records, expected %0d", seq, records_seen, expected_records.size());
      errors++;
    end
    if (assoc_dones != 1) begin
      $error("pass at sequence %0d: %0d association ends", seq, assoc_dones);
      errors++;
    end
    if (overflows != int'(expected_overflow)) begin
      $error("pass at sequence %0d: overflow %0d, expected %0d", seq, overflows, expected_overflow);
      errors++;
    end
    if (int'(live_tracks) != expected_live) begin
      $error("pass at sequence %0d: %0d live tracks, expected %0d", seq, live_tracks, expected_live);
      errors++;
    end
    // The track unit adds no cycle of its own to the searches
    if (min_search == SEARCH_CYCLES && max_search == SEARCH_CYCLES && expected_tracks_served > 0
        && assoc_cycles > 32'(expected_tracks_served * SEARCH_CYCLES)) begin
      $error("pass at sequence %0d: association took %0d cycles for %0d tracks", seq, assoc_cycles,
             expected_tracks_served);
      errors++;
    end
    $display("pass seq %0d: %0d candidates, %0d tracks served, %0d live, %0d records, association %0d cycles, overflow %0d, pass %0d cycles",
             seq, cand_count, expected_tracks_served, expected_live, records_seen, assoc_cycles, expected_overflow,
             timeout);
    repeat ($urandom_range(5)) @(posedge clk);
  endtask

  initial begin
    int seq;
    int seed;
    otg_cfg_t cfg;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    pass_start = 1'b0;
    pass_count = '0;
    pass_cfg = '0;
    pass_seq = '0;
    claimed = '0;
    model_reset();
    repeat (5) @(negedge clk);
    rst_n = 1'b1;
    seq = 100;

    // Births from empty, then tracking with matches, misses and retirement
    for (int p = 0; p < PASSES; p++) begin
      int step;
      // Every interval from 1 to 7, and one beyond, after dropped frames
      step = (p % 3 == 2) ? 1 + (p / 3) % 9 : 1;
      seq += step;
      cfg = random_cfg(0);
      make_list(85, (p < 3) ? 40 : int'($urandom_range(12)), step > 7 ? 7 : step);
      if (p % 10 == 7) cand_count = 0;
      case (p % 4)
        0: run_pass(cfg, seq, SEARCH_CYCLES, SEARCH_CYCLES, 100);
        1: run_pass(cfg, seq, 1, 60, 70);
        2: run_pass(cfg, seq, SEARCH_CYCLES, SEARCH_CYCLES, 30);
        default: run_pass(cfg, seq, 1, 4, 100);
      endcase
    end

    // Functional reset: tracks cleared and the next interval is 1
    @(negedge clk);
    rst_n = 1'b0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    model_reset();

    // One track thrown across the frame: velocity and position clamp both ways
    cfg = random_cfg(1);
    cfg.beta = 8'd255;
    cfg.miss_limit = 4'd15;
    seq += 1;
    cand_count = 1;
    cands[0] = make_cand(0, 16383, 100);
    run_pass(cfg, seq, 1, 50, 100);
    seq += 1;
    cands[0] = make_cand(16383, 0, 100);
    run_pass(cfg, seq, 1, 50, 100);
    cand_count = 0;
    for (int p = 0; p < 3; p++) begin
      seq += 7;
      run_pass(cfg, seq, 1, 50, 100);
    end

    // Misses saturate at 15 under a limit of 15, so a lower limit retires at once
    cfg.miss_limit = 4'd14;
    seq += 1;
    run_pass(cfg, seq, 1, 50, 100);

    // Fill all 128 slots, then overflow while they stay alive
    for (int p = 0; p < 6; p++) begin
      seq += 1;
      cfg = random_cfg(1);
      cfg.miss_limit = 4'd15;
      make_list(100, 60, 1);
      run_pass(cfg, seq, SEARCH_CYCLES, SEARCH_CYCLES, (p % 2) ? 100 : 50);
    end

    // Long gaps, interval saturating at 7, and everything missed until retired
    for (int p = 0; p < 6; p++) begin
      seq += (p == 0) ? 40000 : 3;
      cfg = random_cfg(0);
      cfg.miss_limit = 4'd5;
      cand_count = 0;
      run_pass(cfg, seq, 1, 50, 80);
    end

    // Five phases on a last full pass
    seq += 1;
    cfg = random_cfg(1);
    cfg.phase_count = 3'd5;
    make_list(0, 200, 1);
    run_pass(cfg, seq, SEARCH_CYCLES, SEARCH_CYCLES, 100);
    seq += 1;
    make_list(100, 0, 1);
    run_pass(cfg, seq, SEARCH_CYCLES, SEARCH_CYCLES, 100);

    $display("%0d answers in the cycle in which the answer before was taken", answers_at_pop);
    if (answers_at_pop == 0) begin
      $error("no answer came in the cycle in which the answer before was taken");
      errors++;
    end

    // Time from state read to claim, with the real association
    loop_run();

    if (errors == 0) begin
      $display("otg_track_tb PASS");
    end else begin
      $display("otg_track_tb FAIL, %0d errors", errors);
      $error("otg_track_tb failed");
    end
    $finish;
  end

endmodule
