// Hand-worked cases for the reference model
package otg_model_checks_pkg;
  import otg_model_pkg::*;

  class otg_model_checks;
    static int failures;

    static function void expect_value(string what, longint got, longint expected);
      if (got != expected) begin
        failures++;
        $display("BENCH FAIL model check %s: got %0d, expected %0d", what, got, expected);
      end
    endfunction

    static function void expect_candidate(string what, otg_candidate candidate, longint area, int cx, int cy,
                                          int xmin, int xmax, int ymin, int ymax);
      expect_value({what, " area"}, candidate.area, area);
      expect_value({what, " cx"}, candidate.cx, cx);
      expect_value({what, " cy"}, candidate.cy, cy);
      expect_value({what, " xmin"}, candidate.xmin, xmin);
      expect_value({what, " xmax"}, candidate.xmax, xmax);
      expect_value({what, " ymin"}, candidate.ymin, ymin);
      expect_value({what, " ymax"}, candidate.ymax, ymax);
    endfunction

    // A 6x6 square of full difference at x 20..25, y 5..10. The box sum passes the
    // threshold of 512 wherever three or more square pixels are in the window, so
    // the mask gains four side strips of four pixels, which the opening keeps.
    static function void square_case();
      otg_frame    frame;
      otg_list     list;
      otg_config_t cfg;
      frame  = new(64, 16);
      cfg = default_config();
      cfg.frame_height = 16;
      for (int y = 5; y <= 10; y++)
        for (int x = 20; x <= 25; x++)
          frame.set_pixel(x, y, 700, 100);
      list = otg_labeler_model::process(frame, cfg);
      expect_value("square count", list.candidates.size(), 1);
      if (list.candidates.size() == 1)
        expect_candidate("square", list.candidates[0], 16, 44, 14, 9, 13, 2, 5);
    endfunction

    // Threshold 0 marks the whole frame, and the opening gives it back whole
    static function void threshold_zero_case();
      otg_frame    frame;
      otg_list     list;
      otg_config_t cfg;
      frame  = new(16, 4);
      cfg = default_config();
      cfg.diff_threshold = 0;
      list = otg_labeler_model::process(frame, cfg);
      expect_value("threshold 0 count", list.candidates.size(), 1);
      if (list.candidates.size() == 1)
        expect_candidate("threshold 0", list.candidates[0], 16, 14, 2, 0, 7, 0, 1);
    endfunction

    // A U shape whose arms meet on the last row, a diagonal pair and a lone pixel
    static function void u_shape_case();
      bit          mask[];
      otg_list     list;
      otg_config_t cfg;
      string       rows[3];
      rows = '{"10100001", "10100010", "11101000"};
      mask = new[24];
      for (int j = 0; j < 3; j++)
        for (int i = 0; i < 8; i++)
          mask[j * 8 + i] = rows[j][i] == "1";
      cfg = default_config();
      cfg.area_min = 1;
      list = otg_labeler_model::label(mask, 8, 3, cfg);
      expect_value("U count", list.candidates.size(), 3);
      if (list.candidates.size() == 3) begin
        expect_candidate("U shape", list.candidates[0], 7, 4, 4, 0, 2, 0, 2);
        expect_candidate("diagonal", list.candidates[1], 2, 26, 2, 6, 7, 0, 1);
        expect_candidate("lone", list.candidates[2], 1, 16, 8, 4, 4, 2, 2);
      end
      cfg.area_min = 2;
      cfg.size_max = 2;
      list = otg_labeler_model::label(mask, 8, 3, cfg);
      expect_value("size gate count", list.candidates.size(), 1);
    endfunction

    // Labels run out on the last two isolated pixels (A at (0,64) and B at (4,64)).
    // The pixel at (2,65) then stays unlabelled and splits what would otherwise be
    // one component of area 7 into A and B.
    static function void label_limit_case();
      bit          mask[];
      otg_list     list;
      otg_config_t cfg;
      int          width;
      int          height;
      width  = 64;
      height = 68;
      mask   = new[width * height];
      foreach (mask[n])
        mask[n] = 0;
      for (int j = 0; j <= 60; j += 2)
        for (int i = 0; i < width; i += 2)
          mask[j * width + i] = 1;
      for (int i = 0; i <= 58; i += 2)
        mask[62 * width + i] = 1;
      mask[64 * width + 0] = 1;
      mask[65 * width + 0] = 1;
      mask[66 * width + 1] = 1;
      mask[64 * width + 4] = 1;
      mask[65 * width + 4] = 1;
      mask[66 * width + 3] = 1;
      mask[65 * width + 2] = 1;
      cfg = default_config();
      cfg.area_min = 2;
      list = otg_labeler_model::label(mask, width, height, cfg);
      expect_value("limit overflow", list.label_overflow, 1);
      expect_value("limit components", list.components, 1024);
      expect_value("limit count", list.candidates.size(), 2);
      if (list.candidates.size() == 2) begin
        expect_candidate("limit A", list.candidates[0], 3, 1, 260, 0, 1, 64, 66);
        expect_candidate("limit B", list.candidates[1], 3, 14, 260, 3, 4, 64, 66);
      end

      // Same mask with one label to spare joins A and B
      mask[62 * width + 58] = 0;
      list = otg_labeler_model::label(mask, width, height, cfg);
      expect_value("spare overflow", list.label_overflow, 0);
      expect_value("spare count", list.candidates.size(), 1);
      if (list.candidates.size() == 1)
        expect_value("spare area", list.candidates[0].area, 7);

      // Every isolated pixel a candidate: the list holds the first 256
      cfg.area_min = 1;
      mask[62 * width + 58] = 1;
      list = otg_labeler_model::label(mask, width, height, cfg);
      expect_value("list overflow", list.candidate_overflow, 1);
      expect_value("list size", list.candidates.size(), 256);
      if (list.candidates.size() == 256)
        expect_candidate("list last", list.candidates[255], 1, 4 * 62, 4 * 14, 62, 62, 14, 14);
    endfunction

    static function otg_candidate make_candidate(int area, int cx, int cy);
      otg_candidate candidate;
      candidate = new(0);
      candidate.area = area;
      candidate.cx   = cx;
      candidate.cy   = cy;
      candidate.xmin = cx / 4 - 1;
      candidate.xmax = cx / 4 + 1;
      candidate.ymin = cy / 4 - 1;
      candidate.ymax = cy / 4 + 1;
      return candidate;
    endfunction

    // One object moving 2 reduced pixels a frame, with frame 2 dropped
    static function void tracking_case();
      otg_tracker_model tracker;
      otg_list          list;
      otg_pass          pass;
      otg_config_t      cfg;
      tracker = new();
      cfg  = default_config();

      list = new();
      list.candidates.push_back(make_candidate(9, 40, 20));
      pass = tracker.run(list, cfg, 0);
      expect_value("birth records", pass.records.size(), 1);
      expect_value("birth x", tracker.tracks[0].x, 640);
      expect_value("birth record", pass.records[0].data[94:0],
                   {4'd1, 3'd0, 14'd0, 14'd0, 13'd13, 13'd23, 13'd8, 13'd18, 8'd0});
      expect_value("birth markers", {pass.records[0].first, pass.records[0].last}, 2'b11);

      list = new();
      list.candidates.push_back(make_candidate(9, 48, 20));
      pass = tracker.run(list, cfg, 1);
      expect_value("k first", pass.k, 1);
      expect_value("update x", tracker.tracks[0].x, 704);
      expect_value("update vx", tracker.tracks[0].vx, 32);
      expect_value("update conf", tracker.tracks[0].confidence, 2);
      expect_value("update vector", $signed(pass.records[0].data[73:60]), 2);

      list = new();
      list.candidates.push_back(make_candidate(9, 56, 20));
      pass = tracker.run(list, cfg, 3);
      expect_value("k after drop", pass.k, 2);
      expect_value("k=2 x", tracker.tracks[0].x, 832);
      expect_value("k=2 vx", tracker.tracks[0].vx, 48);
      expect_value("k=2 vector", $signed(pass.records[0].data[73:60]), 3);

      // Empty lists: misses add k, retirement past MISS_LIMIT, then a null record
      list = new();
      pass = tracker.run(list, cfg, 4);
      expect_value("miss x", tracker.tracks[0].x, 880);
      expect_value("miss count", tracker.tracks[0].misses, 1);
      pass = tracker.run(list, cfg, 7);
      expect_value("miss k", pass.k, 3);
      expect_value("miss live", tracker.tracks[0].live, 0);
      expect_value("null record", pass.records[0].data, null_record(0));
      expect_value("null markers", {pass.records[0].first, pass.records[0].last}, 2'b11);
    endfunction

    // Priority by confidence, ties by candidate number, birth into the lowest free slot
    static function void priority_case();
      otg_tracker_model tracker;
      otg_list          list;
      otg_pass          pass;
      otg_config_t      cfg;
      otg_track_t       track;
      tracker = new();
      cfg  = default_config();
      cfg.phase_count = 2;
      cfg.phase_step[1] = 255;

      track = '{default: 0};
      track.live = 1;
      track.x = 100 << 6;
      track.y = 100 << 6;
      track.area = 9;
      track.confidence = 1;
      tracker.tracks[0] = track;
      track.confidence = 3;
      tracker.tracks[2] = track;
      track.x = 200 << 6;
      track.vx = -64;
      tracker.tracks[5] = track;

      // Candidates 0 and 1 are equally near slot 2; candidate 2 sits by slot 5's prediction
      list = new();
      list.candidates.push_back(make_candidate(9, 404, 400));
      list.candidates.push_back(make_candidate(9, 396, 400));
      list.candidates.push_back(make_candidate(9, 792, 400));
      list.candidates.push_back(make_candidate(9, 2000, 2000));
      pass = tracker.run(list, cfg, 0);
      expect_value("priority slot 2 conf", tracker.tracks[2].confidence, 4);
      expect_value("priority slot 2 x", tracker.tracks[2].x, (100 << 6) + 32);
      expect_value("priority slot 0 conf", tracker.tracks[0].confidence, 2);
      expect_value("priority slot 0 x", tracker.tracks[0].x, (100 << 6) - 32);
      expect_value("priority slot 5 x", tracker.tracks[5].x, (199 << 6) - 32);
      expect_value("priority slot 5 vx", tracker.tracks[5].vx, -64 - 16);
      expect_value("birth slot", tracker.tracks[1].live, 1);
      expect_value("birth slot x", tracker.tracks[1].x, 2000 << 4);
      expect_value("records", pass.records.size(), 8);
      expect_value("record order", pass.records[2].data[7:0], 1);
      expect_value("record phase", pass.records[7].data[90:88], 1);
      expect_value("record vector", $signed(pass.records[7].data[73:60]), ((-80 * 255) >>> 11));
      expect_value("record vector floor", $signed(pass.records[6].data[73:60]), -5);
    endfunction

    static function void input_case();
      otg_input_model   input_rules;
      otg_input_event_t event_out;
      input_rules = new();
      event_out = input_rules.beat(0, 0, 0, 4);
      expect_value("extra beat", event_out.extra_beat, 1);
      event_out = input_rules.beat(10, 1, 0, 2);
      expect_value("first start", event_out.sof_taken, 1);
      for (int n = 1; n < 32; n++)
        event_out = input_rules.beat(10 + n, 0, n == 31, 2);
      expect_value("width", input_rules.width, 128);
      for (int n = 0; n < 32; n++)
        event_out = input_rules.beat(42 + n, 0, n == 31, 2);
      expect_value("frame end", event_out.frame_end, 1);
      event_out = input_rules.beat(73 + input_gap(128) - 1, 1, 0, 2);
      expect_value("early start", event_out.sof_dropped, 1);
      event_out = input_rules.beat(73 + input_gap(128), 1, 0, 2);
      expect_value("start at G", event_out.sof_taken, 1);
      event_out = input_rules.beat(73 + input_gap(128) + 1, 0, 1, 2);
      expect_value("short first line", event_out.frame_cut, 1);
    endfunction

    static function int run();
      failures = 0;
      square_case();
      threshold_zero_case();
      u_shape_case();
      label_limit_case();
      tracking_case();
      priority_case();
      input_case();
      return failures;
    endfunction
  endclass

endpackage
