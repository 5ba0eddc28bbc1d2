// Labeler testbench: reduced stream in, candidate list against a raster labeling
module otg_labeler_tb;

  import otg_pkg::*;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #1 clk = ~clk;

  // DUT
  logic         red_valid;
  logic [1:0]   red_pixels;
  logic         red_row_first;
  logic         red_row_last;
  logic         red_last_row;
  logic         red_abort;
  otg_cfg_t     frame_cfg;
  logic [15:0]  frame_seq;
  logic         cand_wr_valid;
  logic [7:0]   cand_wr_index;
  otg_cand_t    cand_wr_data;
  logic         list_close;
  logic [8:0]   list_count;
  otg_cfg_t     list_cfg;
  logic [15:0]  list_seq;
  logic         label_overflow;
  logic         cand_overflow;
  logic         frame_overrun;
  otg_bist_t    bist;
  logic [6:0]   bist_fail;

  assign bist = '0;

  otg_labeler u_dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_mode      (1'b0),
    .red_valid      (red_valid),
    .red_pixels     (red_pixels),
    .red_row_first  (red_row_first),
    .red_row_last   (red_row_last),
    .red_last_row   (red_last_row),
    .red_abort      (red_abort),
    .frame_cfg      (frame_cfg),
    .frame_seq      (frame_seq),
    .cand_wr_valid  (cand_wr_valid),
    .cand_wr_index  (cand_wr_index),
    .cand_wr_data   (cand_wr_data),
    .list_close     (list_close),
    .list_count     (list_count),
    .list_cfg       (list_cfg),
    .list_seq       (list_seq),
    .label_overflow (label_overflow),
    .cand_overflow  (cand_overflow),
    .frame_overrun  (frame_overrun),
    .bist           (bist),
    .bist_fail      (bist_fail)
  );

  // Frame under test
  int        width;
  int        height;
  bit        mask[];
  otg_cfg_t  cfg;
  int        errors = 0;
  int        frames_checked = 0;
  int        row_period;
  int        last_pair_time;
  int        cycle = 0;
  int        busy_cycles = 0;

  always @(posedge clk) begin
    cycle++;
    if (u_dut.phase != u_dut.PH_IDLE) begin
      busy_cycles++;
    end
  end

  // Row queue occupancy, and the engine's cycles per row while the next row
  // is already complete in the queue
  int max_queue_words = 0;
  int row_done_cycle = -1;
  bit row_backlog = 0;
  int row_cycles_max = 0;
  longint row_cycles_sum = 0;
  int row_cycles_count = 0;

  always @(posedge clk) begin
    if (u_dut.queue_words > max_queue_words) begin
      max_queue_words = u_dut.queue_words;
    end
    if (u_dut.row_restart) begin
      if (row_done_cycle >= 0 && row_backlog) begin
        if (cycle - row_done_cycle > row_cycles_max) begin
          row_cycles_max = cycle - row_done_cycle;
        end
        row_cycles_sum += cycle - row_done_cycle;
        row_cycles_count++;
      end
      row_done_cycle = cycle;
      row_backlog    = u_dut.desc_count >= 2;
    end
  end

  // The engine's work in each row: its cycles from one row's scan to the
  // next, less those in which the scan waits for the row's next run (T of the
  // plan's labeler worst case)
  int row_work = 0;
  int row_work_max = 0;
  bit row_scanned = 0;

  always @(posedge clk) begin
    if (u_dut.phase == u_dut.PH_SCAN && !row_scanned) begin
      if (row_work > row_work_max) begin
        row_work_max = row_work;
      end
      row_work = 0;
    end
    row_scanned = u_dut.phase == u_dut.PH_SCAN;
    if ((u_dut.phase == u_dut.PH_SCAN && u_dut.cur_ok) || u_dut.phase == u_dut.PH_ROW_END
        || u_dut.phase == u_dut.PH_COMPRESS || u_dut.phase == u_dut.PH_TRANSLATE) begin
      row_work++;
    end
  end

  task automatic clear_row_stats();
    row_work         = 0;
    row_work_max     = 0;
    max_queue_words  = 0;
    row_done_cycle   = -1;
    row_backlog      = 0;
    row_cycles_max   = 0;
    row_cycles_sum   = 0;
    row_cycles_count = 0;
  endtask

  // Expected list
  otg_cand_t expect_list[$];
  bit        expect_label_overflow;
  bit        expect_cand_overflow;

  // Raster labeling with the 1,024-label rule, roots kept at the smaller label
  function automatic int find_root(ref int parent[], input int label);
    while (parent[label] != label) begin
      label = parent[label];
    end
    return label;
  endfunction

  function automatic void reference();
    int     labels[];
    int     parent[];
    longint area[];
    longint sum_x[];
    longint sum_y[];
    int     xmin[];
    int     xmax[];
    int     ymin[];
    int     ymax[];
    int     given;
    int     found;

    labels = new[width * height];
    parent = new[LABELS];
    area   = new[LABELS];
    sum_x  = new[LABELS];
    sum_y  = new[LABELS];
    xmin   = new[LABELS];
    xmax   = new[LABELS];
    ymin   = new[LABELS];
    ymax   = new[LABELS];
    given  = 0;
    expect_label_overflow = 0;
    expect_cand_overflow  = 0;
    expect_list.delete();

    for (int j = 0; j < height; j++) begin
      for (int i = 0; i < width; i++) begin
        int neighbours[4];
        int chosen;
        labels[j * width + i] = -1;
        if (!mask[j * width + i]) begin
          continue;
        end
        neighbours[0] = i > 0 ? labels[j * width + i - 1] : -1;
        neighbours[1] = (i > 0 && j > 0) ? labels[(j - 1) * width + i - 1] : -1;
        neighbours[2] = j > 0 ? labels[(j - 1) * width + i] : -1;
        neighbours[3] = (i < width - 1 && j > 0) ? labels[(j - 1) * width + i + 1] : -1;
        found  = 0;
        chosen = -1;
        for (int n = 0; n < 4; n++) begin
          if (neighbours[n] >= 0) begin
            if (found == 0) begin
              chosen = neighbours[n];
            end else begin
              int a;
              int b;
              a = find_root(parent, chosen);
              b = find_root(parent, neighbours[n]);
              if (a < b) begin
                parent[b] = a;
              end else if (b < a) begin
                parent[a] = b;
              end
            end
            found++;
          end
        end
        if (found == 0) begin
          if (given < LABELS) begin
            chosen         = given;
            parent[given]  = given;
            area[given]    = 0;
            sum_x[given]   = 0;
            sum_y[given]   = 0;
            xmin[given]    = i;
            xmax[given]    = i;
            ymin[given]    = j;
            ymax[given]    = j;
            given++;
          end else begin
            expect_label_overflow = 1;
            continue;
          end
        end
        labels[j * width + i] = chosen;
        area[chosen]  += 1;
        sum_x[chosen] += i;
        sum_y[chosen] += j;
        if (i < xmin[chosen]) xmin[chosen] = i;
        if (i > xmax[chosen]) xmax[chosen] = i;
        if (j < ymin[chosen]) ymin[chosen] = j;
        if (j > ymax[chosen]) ymax[chosen] = j;
      end
    end

    // Features into roots
    for (int l = 0; l < given; l++) begin
      int r;
      r = find_root(parent, l);
      if (r != l) begin
        area[r]  += area[l];
        sum_x[r] += sum_x[l];
        sum_y[r] += sum_y[l];
        if (xmin[l] < xmin[r]) xmin[r] = xmin[l];
        if (xmax[l] > xmax[r]) xmax[r] = xmax[l];
        if (ymin[l] < ymin[r]) ymin[r] = ymin[l];
        if (ymax[l] > ymax[r]) ymax[r] = ymax[l];
      end
    end

    // Filter in label order
    for (int l = 0; l < given; l++) begin
      otg_cand_t c;
      if (find_root(parent, l) != l) continue;
      if (area[l] > 32767) continue;
      if (area[l] < cfg.area_min || area[l] > cfg.area_max) continue;
      if (xmax[l] - xmin[l] + 1 > cfg.size_max) continue;
      if (ymax[l] - ymin[l] + 1 > cfg.size_max) continue;
      if (expect_list.size() == CANDIDATES) begin
        expect_cand_overflow = 1;
        continue;
      end
      c.cx   = 14'((4 * sum_x[l]) / area[l]);
      c.cy   = 14'((4 * sum_y[l]) / area[l]);
      c.area = 15'(area[l]);
      c.xmin = 12'(xmin[l]);
      c.xmax = 12'(xmax[l]);
      c.ymin = 12'(ymin[l]);
      c.ymax = 12'(ymax[l]);
      expect_list.push_back(c);
    end
  endfunction

  // Records written by the DUT
  otg_cand_t got_list[CANDIDATES];
  bit        got_valid[CANDIDATES];
  int        closes = 0;
  int        close_cycle = 0;

  int overruns = 0;
  int overrun_cycle = 0;
  bit dropping_seen = 0;

  always @(posedge clk) begin
    if (u_dut.drop_open) begin
      dropping_seen = 1;
    end
    if (frame_overrun) begin
      overruns++;
      overrun_cycle = cycle;
    end
  end

  always @(posedge clk) begin
    if (cand_wr_valid) begin
      if (got_valid[cand_wr_index]) begin
        $error("record %0d written twice", cand_wr_index);
        errors++;
      end
      got_list[cand_wr_index]  <= cand_wr_data;
      got_valid[cand_wr_index] <= 1'b1;
    end
    if (list_close) begin
      closes++;
      close_cycle = cycle;
    end
  end

  // Stream one frame, rows row_period cycles apart; abort_row >= 0 cuts it
  task automatic drive_frame(input int abort_row, input int abort_pair);
    for (int j = 0; j < height; j++) begin
      int start;
      start = 0;
      for (int n = 0; n < width / 2; n++) begin
        red_valid     <= 1'b1;
        red_pixels    <= {mask[j * width + 2 * n + 1], mask[j * width + 2 * n]};
        red_row_first <= n == 0;
        red_row_last  <= n == width / 2 - 1;
        red_last_row  <= j == height - 1;
        if (j == abort_row && n == abort_pair) begin
          red_valid <= 1'b0;
          red_abort <= 1'b1;
          @(posedge clk);
          red_abort <= 1'b0;
          return;
        end
        @(posedge clk);
        last_pair_time = cycle;
        start++;
      end
      red_valid <= 1'b0;
      repeat (row_period - start) @(posedge clk);
    end
  endtask

  task automatic clear_records();
    for (int k = 0; k < CANDIDATES; k++) begin
      got_valid[k] = 1'b0;
    end
  endtask

  // Run one frame and compare the list
  task automatic run_frame(input string name, input int seq);
    int closes_before;
    int timeout;

    reference();
    clear_records();
    frame_seq     <= 16'(seq);
    frame_cfg     <= cfg;
    closes_before = closes;
    busy_cycles = 0;
    drive_frame(-1, 0);
    frame_cfg     <= '0;
    frame_seq     <= '0;
    timeout = 0;
    while (closes == closes_before && timeout < 2000000) begin
      @(posedge clk);
      timeout++;
    end
    @(posedge clk);
    if (closes == closes_before) begin
      $error("%s: list never closed", name);
      errors++;
      return;
    end
    check_list(name, seq);
  endtask

  otg_cfg_t  close_cfg;
  logic [15:0] close_seq;
  logic [8:0]  close_count;
  bit        close_label_overflow;
  bit        close_cand_overflow;

  always @(posedge clk) begin
    if (list_close) begin
      close_cfg            <= list_cfg;
      close_seq            <= list_seq;
      close_count          <= list_count;
      close_label_overflow <= label_overflow;
      close_cand_overflow  <= cand_overflow;
    end
  end

  task automatic check_list(input string name, input int seq);
    int bad;
    bad = 0;
    if (close_count != 9'(expect_list.size())) begin
      $error("%s: list count %0d, expected %0d", name, close_count, expect_list.size());
      bad++;
    end
    if (close_label_overflow != expect_label_overflow) begin
      $error("%s: label overflow %0d, expected %0d", name, close_label_overflow, expect_label_overflow);
      bad++;
    end
    if (close_cand_overflow != expect_cand_overflow) begin
      $error("%s: candidate overflow %0d, expected %0d", name, close_cand_overflow, expect_cand_overflow);
      bad++;
    end
    if (close_seq != 16'(seq) || close_cfg != cfg) begin
      $error("%s: list configuration or sequence differs", name);
      bad++;
    end
    for (int k = 0; k < expect_list.size() && bad < 8; k++) begin
      if (!got_valid[k]) begin
        $error("%s: record %0d missing", name, k);
        bad++;
      end else if (got_list[k] != expect_list[k]) begin
        $error("%s: record %0d got cx %0d cy %0d area %0d box %0d..%0d x %0d..%0d, expected cx %0d cy %0d area %0d box %0d..%0d x %0d..%0d",
               name, k, got_list[k].cx, got_list[k].cy, got_list[k].area, got_list[k].xmin, got_list[k].xmax,
               got_list[k].ymin, got_list[k].ymax, expect_list[k].cx, expect_list[k].cy, expect_list[k].area,
               expect_list[k].xmin, expect_list[k].xmax, expect_list[k].ymin, expect_list[k].ymax);
        bad++;
      end
    end
    for (int k = expect_list.size(); k < CANDIDATES; k++) begin
      if (got_valid[k]) begin
        $error("%s: record %0d written beyond the list", name, k);
        bad++;
        break;
      end
    end
    errors += bad;
    frames_checked++;
    $display("%s: %0d x %0d, %0d candidates, label overflow %0d, candidate overflow %0d, %0d engine cycles, close %0d cycles after the last pair, %0s",
             name, width, height, expect_list.size(), expect_label_overflow, expect_cand_overflow,
             busy_cycles, close_cycle - last_pair_time, bad == 0 ? "ok" : "FAILED");
  endtask

  // Masks
  task automatic new_mask(input int w, input int h);
    width  = w;
    height = h;
    mask   = new[w * h];
    for (int k = 0; k < w * h; k++) begin
      mask[k] = 0;
    end
  endtask

  function automatic void set(input int i, input int j);
    if (i >= 0 && i < width && j >= 0 && j < height) begin
      mask[j * width + i] = 1;
    end
  endfunction

  function automatic void box(input int i0, input int j0, input int i1, input int j1);
    for (int j = j0; j <= j1; j++) begin
      for (int i = i0; i <= i1; i++) begin
        set(i, j);
      end
    end
  endfunction

  // Random blocks of at least 2 x 2, as the opening leaves them
  task automatic random_blocks(input int w, input int h, input int count);
    new_mask(w, h);
    for (int k = 0; k < count; k++) begin
      int i0;
      int j0;
      i0 = $urandom_range(w - 1);
      j0 = $urandom_range(h - 1);
      box(i0, j0, i0 + 1 + $urandom_range(5), j0 + 1 + $urandom_range(5));
    end
  endtask

  task automatic random_pixels(input int w, input int h, input int percent);
    new_mask(w, h);
    for (int k = 0; k < w * h; k++) begin
      mask[k] = $urandom_range(99) < percent;
    end
  endtask

  // U shapes nested inside each other, joined only at the bottom row
  task automatic nested_arches(input int w, input int h);
    int depth;
    new_mask(w, h);
    depth = (w - 2) / 6;
    if (2 * depth + 2 > h) depth = (h - 2) / 2;
    for (int k = 0; k < depth; k++) begin
      box(3 * k, 2 * k, w - 3 * k - 1, 2 * k);
      box(3 * k, 2 * k, 3 * k + 1, 2 * depth);
      box(w - 3 * k - 2, 2 * k, w - 3 * k - 1, 2 * depth);
    end
    for (int k = 0; k < depth; k++) begin
      box(3 * k, 2 * depth + 1, 3 * k + 1, 2 * depth + 1);
    end
    box(w / 2, 2 * depth + 1, w - 1, 2 * depth + 1);
  endtask

  // Nested arches stacked down the frame, a blank row between blocks: every
  // block ends in a row where each arch's bottom is absorbed into the arch
  // around it, so the frame carries as many dead fronts as its labels allow.
  task automatic stacked_arches(input int w, input int h);
    int depth;
    int block;
    new_mask(w, h);
    depth = (w - 2) / 6;
    block = 2 * depth + 3;
    for (int top = 0; top + block <= h; top += block) begin
      for (int k = 0; k < depth; k++) begin
        box(3 * k, top + 2 * k, w - 3 * k - 1, top + 2 * k);
        box(3 * k, top + 2 * k, 3 * k + 1, top + 2 * depth);
        box(w - 3 * k - 2, top + 2 * k, w - 3 * k - 1, top + 2 * depth);
      end
      for (int k = 0; k < depth; k++) begin
        box(3 * k, top + 2 * depth + 1, 3 * k + 1, top + 2 * depth + 1);
      end
      box(w / 2, top + 2 * depth + 1, w - 1, top + 2 * depth + 1);
    end
  endtask

  // Vertical bars joined by rungs far down
  task automatic ladder(input int w, input int h);
    new_mask(w, h);
    for (int i = 0; i + 1 < w; i += 4) begin
      box(i, i % 7, i + 1, h - 1);
    end
    box(0, h - 2, w - 1, h - 1);
    for (int j = 4; j < h - 3; j += 9) begin
      box(0, j, w / 3, j);
    end
  endtask

  // Square spiral from the outside in
  task automatic spiral(input int w, input int h);
    int i0;
    int j0;
    int i1;
    int j1;
    new_mask(w, h);
    i0 = 0;
    j0 = 0;
    i1 = w - 1;
    j1 = h - 1;
    while (i1 - i0 >= 4 && j1 - j0 >= 4) begin
      box(i0, j0, i1, j0);
      box(i1, j0, i1, j1);
      box(i0, j1, i1, j1);
      box(i0, j0 + 2, i0, j1);
      box(i0, j0 + 2, i0 + 2, j0 + 2);
      i0 += 2;
      j0 += 2;
      i1 -= 2;
      j1 -= 2;
    end
  endtask

  // Many separate components
  task automatic dots(input int w, input int h, input int pitch);
    new_mask(w, h);
    for (int j = 0; j < h; j += pitch) begin
      for (int i = 0; i < w; i += pitch) begin
        set(i, j);
      end
    end
  endtask

  // Densest opened mask: runs of 2, gaps of 1, each row shifted by one column
  // so that every run touches two runs of the row above. Row 0 holds at most
  // first_labels separate runs and one long run after them, to stay within
  // the label budget on long rows.
  function automatic bit dense_pixel(input int i, input int j);
    return (i + j) % 3 != 2;
  endfunction

  task automatic trim_single_runs();
    for (int j = 0; j < height; j++) begin
      for (int i = 0; i < width; i++) begin
        bit left;
        bit right;
        left  = i > 0 && mask[j * width + i - 1];
        right = i < width - 1 && mask[j * width + i + 1];
        if (mask[j * width + i] && !left && !right) begin
          mask[j * width + i] = 0;
        end
      end
    end
  endtask

  task automatic dense_merge(input int w, input int h, input int first_labels);
    new_mask(w, h);
    for (int i = 0; i < w; i++) begin
      mask[i] = (i < 3 * first_labels) ? dense_pixel(i, 0) : 1'b1;
    end
    for (int j = 1; j < h; j++) begin
      for (int i = 0; i < w; i++) begin
        mask[j * width + i] = dense_pixel(i, j);
      end
    end
    trim_single_runs();
  endtask

  // Bands of three rows in the left label_cols columns: separate runs (new
  // labels), the same runs shifted by one (every run merges), and a blank
  // row. The rest of the row carries the dense merging pattern.
  task automatic dense_bands(input int w, input int h, input int label_cols);
    new_mask(w, h);
    for (int j = 0; j < h; j++) begin
      for (int i = 0; i < w; i++) begin
        if (i < label_cols) begin
          case (j % 3)
            0: mask[j * width + i] = dense_pixel(i, 0);
            1: mask[j * width + i] = dense_pixel(i, 1);
            default: mask[j * width + i] = 0;
          endcase
        end else if (i > label_cols) begin
          mask[j * width + i] = (j == 0) ? 1'b1 : dense_pixel(i, j);
        end
      end
    end
    trim_single_runs();
  endtask

  // Run one frame at the contract rate: rows w/2 pairs apart in bursts of w/2
  // cycles, one pair a cycle, and check the queue and the closing time.
  task automatic run_contract(input string name, input int seq);
    int full_width;
    int close_limit;
    full_width  = 2 * width;
    close_limit = full_width + 16256;
    row_period  = width;
    clear_row_stats();
    run_frame(name, seq);
    $display("%s: W %0d, queue peak %0d of %0d words, close %0d cycles after the last pair (limit %0d)",
             name, full_width, max_queue_words, u_dut.QUEUE_WORDS, close_cycle - last_pair_time, close_limit);
    if (max_queue_words >= u_dut.QUEUE_WORDS) begin
      $error("%s: row queue full at the contract rate", name);
      errors++;
    end
    if (close_cycle - last_pair_time > close_limit) begin
      $error("%s: list closed %0d cycles after the last pair, limit %0d", name, close_cycle - last_pair_time, close_limit);
      errors++;
    end
  endtask

  // Rows back to back at twice the contract rate, to measure the engine's own
  // cycles per row from the rows that find the next row already queued
  task automatic run_saturated(input string name, input int seq);
    row_period = width / 2;
    clear_row_stats();
    run_frame(name, seq);
    $display("%s: W %0d, engine cycles per row %0d mean, %0d max over %0d rows, budget %0d",
             name, 2 * width, row_cycles_count == 0 ? 0 : int'(row_cycles_sum / row_cycles_count),
             row_cycles_max, row_cycles_count, width);
  endtask

  // Masks that the front end can send: every set pixel lies in a 2 x 2 block
  // of set pixels, because the opening leaves 3 x 3 blocks and the reduction
  // ORs 2 x 2 groups of them
  function automatic bit block_set(input int i, input int j);
    if (i < 0 || j < 0 || i + 1 >= width || j + 1 >= height) begin
      return 0;
    end
    return mask[j * width + i] && mask[j * width + i + 1]
        && mask[(j + 1) * width + i] && mask[(j + 1) * width + i + 1];
  endfunction

  function automatic bit reduced_legal();
    for (int j = 0; j < height; j++) begin
      for (int i = 0; i < width; i++) begin
        if (mask[j * width + i] && !block_set(i - 1, j - 1) && !block_set(i, j - 1)
            && !block_set(i - 1, j) && !block_set(i, j)) begin
          return 0;
        end
      end
    end
    return 1;
  endfunction

  // Nested arches in 2 x 2 blocks, three rows apart, closed by a bar on the
  // right over two rows. The left legs go on below the bar, so the second
  // closing row looks up every label absorbed in the first. With a column at
  // the left edge, that row first absorbs the outer arch into the column, and
  // every lookup then needs two reads.
  task automatic legal_arches(input int w, input int h, input bit edge_column);
    int offset;
    int depth;
    int closing;
    new_mask(w, h);
    offset  = edge_column ? 3 : 0;
    depth   = (w - offset - 2) / 6;
    closing = 3 * depth;
    for (int k = 0; k < depth; k++) begin
      box(offset + 3 * k, 3 * k, w - 3 * k - 1, 3 * k + 1);
      box(offset + 3 * k, 3 * k, offset + 3 * k + 1, closing + 1);
      box(w - 3 * k - 2, 3 * k, w - 3 * k - 1, closing - 1);
    end
    box(offset + 3 * depth + 1, closing, w - 1, closing + 1);
    if (edge_column) begin
      box(0, 0, 1, closing + 1);
      box(0, closing + 1, offset + 1, closing + 2);
    end

    // Dense pairs of rows after
    for (int j = closing + 2; j + 1 < h; j += 2) begin
      for (int i = 0; i < w; i++) begin
        mask[j * width + i]       = (i + (j - closing - 2) / 2) % 3 != 2;
        mask[(j + 1) * width + i] = mask[j * width + i];
      end
    end
    trim_single_runs();
    if (edge_column) begin
      box(0, closing + 2, offset + 1, closing + 3);
    end
  endtask

  // Legal dense pairs of rows down the whole frame, each pair shifted by one
  // column, so that every run of a pair's first row meets two runs above
  task automatic legal_dense_pairs(input int w, input int h);
    new_mask(w, h);
    for (int j = 0; j + 1 < h; j += 2) begin
      for (int i = 0; i < w; i++) begin
        mask[j * width + i]       = (i + j / 2) % 3 != 2;
        mask[(j + 1) * width + i] = mask[j * width + i];
      end
    end
    trim_single_runs();
  endtask

  // Blocks of legal arches, each as legal_arches builds it for the line, down
  // the whole frame with a blank row between them
  task automatic stacked_legal_arches(input int w, input int h, input bit edge_column);
    int block;
    bit shape[];
    block = 3 * ((w - 5) / 6) + 12;
    legal_arches(w, block, edge_column);
    shape = mask;
    new_mask(w, h);
    for (int top = 0; top + block <= h; top += block + 1) begin
      for (int k = 0; k < w * block; k++) begin
        mask[top * w + k] = shape[k];
      end
    end
  endtask

  // A comb inside two nested arches. In the first closing row the last tooth
  // reaches the inner arch's right leg, and three rows later the outer one's,
  // so each time the one label that every tooth of the list carries dies as a
  // dead front, and the teeth go on below.
  task automatic comb_in_arches(input int w, input int h);
    int closing;
    int last;
    new_mask(w, h);
    closing = 14;
    box(0, 0, w - 1, 1);
    box(0, 0, 1, h - 1);
    box(w - 2, 0, w - 1, closing + 2);
    box(3, 3, w - 5, 4);
    box(3, 3, 4, h - 1);
    box(w - 6, 3, w - 5, closing - 1);
    box(6, 6, w - 9, 7);
    last = 6;
    for (int i = 6; i + 1 <= w - 9; i += 3) begin
      box(i, 6, i + 1, h - 1);
      last = i;
    end
    box(last, closing, w - 5, closing + 1);
    box(last, closing + 3, w - 1, closing + 4);
  endtask

  // Nested arches with a blob before the innermost left leg, so the list pass
  // meets a root between two links of the chain
  task automatic arches_with_blob(input int w, input int h);
    int depth;
    int closing;
    int shift;
    new_mask(w, h);
    depth   = (w - 8) / 6;
    closing = 3 * depth;
    for (int k = 0; k < depth; k++) begin
      shift = (k == depth - 1) ? 3 : 0;
      box(3 * k + shift, 3 * k, w - 3 * k - 1 - shift, 3 * k + 1);
      box(3 * k + shift, 3 * k, 3 * k + shift + 1, closing + 1);
      box(w - 3 * k - 2 - shift, 3 * k, w - 3 * k - 1 - shift, closing - 1);
    end
    box(3 * (depth - 1), closing - 1, 3 * (depth - 1) + 1, closing);
    box(3 * depth + 3, closing, w - 1, closing + 1);
    for (int j = closing + 2; j + 1 < h; j += 2) begin
      for (int i = 0; i < w; i++) begin
        mask[j * width + i]       = (i + (j - closing - 2) / 2) % 3 != 2;
        mask[(j + 1) * width + i] = mask[j * width + i];
      end
    end
    trim_single_runs();
  endtask

  // A comb inside an arch whose label dies in one row, then each tooth joined
  // to a new blob beside it in the next row, so lookups and merges alternate
  task automatic comb_with_blobs(input int w, input int h);
    int r;
    int last;
    new_mask(w, h);
    r = 12;
    box(0, 0, w - 1, 1);
    box(0, 0, 1, h - 1);
    box(w - 2, 0, w - 1, r - 2);
    box(3, 3, w - 5, 4);
    last = 3;
    for (int i = 3; i + 7 <= w - 5; i += 6) begin
      box(i, 3, i + 1, h - 1);
      box(i + 3, r - 2, i + 4, r - 1);
      box(i, r, i + 4, r + 1);
      last = i;
    end
    box(last + 6, 3, last + 7, h - 1);
    box(last + 6, r - 1, w - 1, r);
  endtask

  // The mask mirrored left to right
  task automatic mirror_mask();
    for (int j = 0; j < height; j++) begin
      for (int i = 0; i < width / 2; i++) begin
        bit pixel;
        pixel = mask[j * width + i];
        mask[j * width + i] = mask[j * width + width - 1 - i];
        mask[j * width + width - 1 - i] = pixel;
      end
    end
  endtask

  // One frame at the contract rate. A legal mask must close its list with no
  // overrun. Any other mask may instead be dropped, once and with no list.
  task automatic run_closing(input string name, input int seq);
    bit legal;
    bit dropped;
    int overruns_before;
    int closes_before;
    int timeout;

    legal = reduced_legal();
    reference();
    clear_records();
    row_period = width;
    clear_row_stats();
    overruns_before = overruns;
    closes_before   = closes;
    frame_seq <= 16'(seq);
    frame_cfg <= cfg;
    busy_cycles = 0;
    drive_frame(-1, 0);
    frame_cfg <= '0;
    frame_seq <= '0;
    timeout = 0;
    while (closes == closes_before && overruns == overruns_before && timeout < 2000000) begin
      @(posedge clk);
      timeout++;
    end
    @(posedge clk);
    dropped = overruns != overruns_before;
    $display("%s: W %0d, %0s, %0s", name, 2 * width, legal ? "legal mask" : "not a legal reduced mask",
             dropped ? $sformatf("row queue overrun at %0d words, dropped", u_dut.QUEUE_WORDS)
                     : $sformatf("queue peak %0d of %0d words, kept", max_queue_words, u_dut.QUEUE_WORDS));

    // Failures are counted instead of stopping the run, so that every width
    // is measured. The summary at the end then fails the testbench.
    if (!dropped && closes == closes_before) begin
      $display("%s: FAILED, neither closed a list nor was dropped", name);
      errors++;
    end else if (dropped) begin
      repeat (20000) @(posedge clk);
      if (legal) begin
        $display("%s: FAILED, legal frame dropped by a row queue overrun at %0d words", name, u_dut.QUEUE_WORDS);
        errors++;
      end
      if (overruns != overruns_before + 1 || closes != closes_before) begin
        $display("%s: FAILED, %0d drops and %0d lists, expected one drop", name, overruns - overruns_before,
                 closes - closes_before);
        errors++;
      end
    end else begin
      check_list(name, seq);
      if (close_cycle - last_pair_time > 2 * width + 16256) begin
        $display("%s: FAILED, list closed %0d cycles after the last pair", name, close_cycle - last_pair_time);
        errors++;
      end
    end
  endtask

  function automatic otg_cfg_t random_cfg();
    otg_cfg_t c;
    c = otg_cfg_t'({$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom});
    c.area_min = 15'($urandom_range(6));
    c.area_max = 15'($urandom_range(40, 32767));
    c.size_max = 12'($urandom_range(4, 200));
    return c;
  endfunction

  function automatic otg_cfg_t open_cfg();
    otg_cfg_t c;
    c = random_cfg();
    c.area_min = 15'd1;
    c.area_max = 15'd32767;
    c.size_max = 12'd4095;
    return c;
  endfunction

  int contract_widths[] = '{128, 256, 512, 2048, 7680};
  int deep_widths[] = '{512, 1024, 2048, 4096, 7680};
  int closing_widths[] = '{2048, 2304, 3072, 4096, 7680};
  int short_word_widths[] = '{136, 2056, 2184};
  int mirror_widths[] = '{2048, 4096, 4608, 7680};
  int comb_widths[] = '{4608, 7680};
  int blob_widths[] = '{2048, 4096, 7680};
  int third_review_widths[] = '{128, 136, 2304, 4096, 7680};

  // Cases of earlier releases, in their order
  task automatic directed_cases(ref int seq);
    // Directed shapes
    cfg = open_cfg();
    row_period = 4000;
    nested_arches(64, 24);
    run_frame("nested arches", seq++);
    ladder(96, 40);
    run_frame("ladder", seq++);
    spiral(64, 64);
    run_frame("spiral", seq++);
    new_mask(32, 8);
    box(0, 0, 1, 7);
    box(4, 0, 5, 7);
    box(0, 7, 5, 7);
    run_frame("U shape", seq++);

    // Label overflow and candidate overflow
    cfg = open_cfg();
    row_period = 2000;
    dots(128, 64, 2);
    run_frame("2,048 dots", seq++);
    dots(128, 48, 3);
    run_frame("dots past 256 candidates", seq++);

    // Runs that start past the last label and meet a labelled bar further on
    new_mask(64, 96);
    box(30, 0, 31, 95);
    for (int j = 0; j < 76; j += 2) begin
      for (int i = 0; i < 64; i += 2) begin
        if (i < 27 || i > 34) begin
          set(i, j);
        end
      end
    end
    for (int j = 78; j < 96; j += 2) begin
      box(4 + j % 5, j, 50 + j % 7, j);
    end
    run_frame("partial runs after the label limit", seq++);

    // Random masks
    for (int t = 0; t < 40; t++) begin
      int w;
      int h;
      w = 4 * $urandom_range(8, 32);
      h = $urandom_range(8, 64);
      cfg = (t % 3 == 0) ? open_cfg() : random_cfg();
      row_period = 30 * w + 200;
      if (t % 2 == 0) begin
        random_blocks(w, h, $urandom_range(w * h / 16));
      end else begin
        random_pixels(w, h, $urandom_range(10, 70));
      end
      run_frame($sformatf("random %0d", t), seq++);
    end

    // Cut in mid-frame, then a clean frame
    random_blocks(64, 32, 60);
    cfg = open_cfg();
    row_period = 2000;
    frame_cfg <= cfg;
    drive_frame(10, 7);
    repeat (200) @(posedge clk);
    if (closes != frames_checked) begin
      $error("cut frame closed a list");
      errors++;
    end
    random_blocks(64, 32, 60);
    run_frame("after a cut", seq++);

    // Reset in mid-frame, then a clean frame
    random_blocks(64, 32, 60);
    frame_cfg <= cfg;
    fork
      drive_frame(-1, 0);
      begin
        repeat (5000) @(posedge clk);
        rst_n = 1'b0;
        repeat (16) @(posedge clk);
        rst_n = 1'b1;
      end
    join_any
    disable fork;
    red_valid <= 1'b0;
    rst_n = 1'b1;
    repeat (100) @(posedge clk);
    closes = frames_checked;
    random_blocks(64, 32, 60);
    run_frame("after a reset", seq++);

    // Rows back to back at twice the contract rate fill the row queue: the
    // frame is dropped once, after its last row, and the next one is clean
    begin
      int overruns_before;
      int closes_before;
      cfg = open_cfg();
      dense_merge(128, 200, 1000);
      row_period = 64;
      overruns_before = overruns;
      closes_before = closes;
      frame_cfg <= cfg;
      drive_frame(-1, 0);
      repeat (20000) @(posedge clk);
      if (overruns != overruns_before + 1) begin
        $error("overrun: %0d drops reported, expected 1", overruns - overruns_before);
        errors++;
      end else if (overrun_cycle < last_pair_time) begin
        $error("overrun: drop reported %0d cycles before the last pair", last_pair_time - overrun_cycle);
        errors++;
      end
      if (closes != closes_before) begin
        $error("overrun: the dropped frame closed a list");
        errors++;
      end
      $display("overrun: %0d drop reported %0d cycles after the last pair, %0d lists",
               overruns - overruns_before, overrun_cycle - last_pair_time, closes - closes_before);
      random_blocks(64, 32, 60);
      row_period = 2000;
      run_frame("after an overrun", seq++);

      // Overrun, then the same frame cut: no drop of its own
      dense_merge(128, 200, 1000);
      row_period = 64;
      overruns_before = overruns;
      closes_before = closes;
      dropping_seen = 0;
      frame_cfg <= cfg;
      drive_frame(150, 3);
      repeat (20000) @(posedge clk);
      if (!dropping_seen) begin
        $error("overrun then cut: no overrun before the cut");
        errors++;
      end
      if (overruns != overruns_before || closes != closes_before) begin
        $error("overrun then cut: %0d drops, %0d lists, expected none", overruns - overruns_before,
               closes - closes_before);
        errors++;
      end
      dense_merge(64, 48, 1000);
      row_period = 2000;
      run_frame("after an overrun and a cut", seq++);
    end

    // One component above 32,767 pixels
    cfg = open_cfg();
    new_mask(256, 130);
    box(0, 0, 255, 129);
    row_period = 20 * 256;
    run_frame("area overflow", seq++);

    // Contract rate, W from 128 up
    cfg = open_cfg();
    foreach (contract_widths[k]) begin
      int w;
      int h;
      w = contract_widths[k] / 2;
      h = (w <= 256) ? 48 : 12;
      dense_merge(w, h, 1000);
      run_contract($sformatf("dense merge W %0d", 2 * w), seq++);
      dense_bands(w, (w <= 256) ? 150 : 24, 3 * (1000 / ((w <= 256) ? 50 : 8) < w / 3 ? 1000 / ((w <= 256) ? 50 : 8) : w / 3));
      run_contract($sformatf("dense bands W %0d", 2 * w), seq++);
      nested_arches(w, (w <= 256) ? 48 : 24);
      run_contract($sformatf("nested arches W %0d", 2 * w), seq++);
    end

    // Full-height frames at the smallest lines: 2,160 reduced rows
    dense_merge(64, 2160, 1000);
    run_contract("tall dense merge W 128", seq++);
    stacked_arches(64, 2160);
    run_contract("tall stacked arches W 128", seq++);
    stacked_arches(128, 2160);
    run_contract("tall stacked arches W 256", seq++);

    // Arches nested as deep as the line allows, all closed in one row
    foreach (deep_widths[k]) begin
      int w;
      w = deep_widths[k] / 2;
      nested_arches(w, 2 * ((w - 2) / 6) + 2);
      run_contract($sformatf("deep nested arches W %0d", 2 * w), seq++);
    end

    // Engine cycles per row, measured with rows back to back; the 8K line is
    // left out because its queue holds little more than one row
    foreach (contract_widths[k]) begin
      int w;
      w = contract_widths[k] / 2;
      if (w > 1024) begin
        continue;
      end
      dense_merge(w, 6, 1000);
      run_saturated($sformatf("saturated dense merge W %0d", 2 * w), seq++);
      dense_bands(w, 6, 3 * (w / 3 < 100 ? w / 3 : 100));
      run_saturated($sformatf("saturated dense bands W %0d", 2 * w), seq++);
    end

    // The deepest nesting closed with dense rows still to come: the row's
    // dead fronts are compressed before the next row starts
    foreach (deep_widths[k]) begin
      int w;
      w = deep_widths[k] / 2;
      nested_arches(w, 2 * ((w - 2) / 6) + 10);
      for (int j = 2 * ((w - 2) / 6) + 3; j < height; j++) begin
        for (int i = 0; i < w; i++) begin
          mask[j * width + i] = dense_pixel(i, j);
        end
      end
      trim_single_runs();
      run_contract($sformatf("deep nested arches with dense rows after W %0d", 2 * w), seq++);
    end

    // The closing row followed at once by a row that looks up each absorbed
    // label: first in the single-row shapes above, then as the front end can
    // send it
    foreach (closing_widths[k]) begin
      int w;
      int depth;
      w = closing_widths[k] / 2;
      depth = (w - 2) / 6;
      nested_arches(w, 2 * depth + 10);
      for (int j = 2 * depth + 2; j < height; j++) begin
        for (int i = 0; i < w; i++) begin
          mask[j * width + i] = dense_pixel(i, j);
        end
      end
      trim_single_runs();
      run_closing($sformatf("arches closed before a dense row W %0d", 2 * w), seq++);
      legal_arches(w, 3 * ((w - 5) / 6) + 12, 1'b0);
      run_closing($sformatf("legal arches, one read a lookup, W %0d", 2 * w), seq++);
      legal_arches(w, 3 * ((w - 5) / 6) + 12, 1'b1);
      run_closing($sformatf("legal arches, two reads a lookup, W %0d", 2 * w), seq++);
    end

    // Lines just over a multiple of 128, whose reduced rows leave most of their
    // last queue word empty. At W = 136 a row takes two words, so the queue
    // holds 33 rows, and the full-height frames repeat the costliest legal rows
    // as often as the height allows.
    foreach (short_word_widths[k]) begin
      int w;
      w = short_word_widths[k] / 2;
      legal_arches(w, 3 * ((w - 5) / 6) + 12, 1'b0);
      run_closing($sformatf("short last word, legal arches, one read a lookup, W %0d", 2 * w), seq++);
      legal_arches(w, 3 * ((w - 5) / 6) + 12, 1'b1);
      run_closing($sformatf("short last word, legal arches, two reads a lookup, W %0d", 2 * w), seq++);
    end
    legal_dense_pairs(68, 2160);
    run_closing("short last word, full-height legal dense pairs, W 136", seq++);
    stacked_legal_arches(68, 2160, 1'b0);
    run_closing("short last word, full-height stacked legal arches, one read a lookup, W 136", seq++);
    stacked_legal_arches(68, 2160, 1'b1);
    run_closing("short last word, full-height stacked legal arches, two reads a lookup, W 136", seq++);

    // Mirrored arches: the bar under the left legs absorbs labels that are
    // still untouched, and the right legs look each one up in the same row
    foreach (mirror_widths[k]) begin
      int w;
      w = mirror_widths[k] / 2;
      legal_arches(w, 3 * ((w - 5) / 6) + 12, 1'b0);
      mirror_mask();
      run_closing($sformatf("mirrored legal arches W %0d", 2 * w), seq++);
    end

    // A comb inside two arches whose one label dies twice while the list
    // carries it on every tooth (review finding L3)
    foreach (comb_widths[k]) begin
      int w;
      w = comb_widths[k] / 2;
      comb_in_arches(w, 24);
      run_closing($sformatf("comb inside two arches W %0d", 2 * w), seq++);
    end

    // Arches with a blob in the chain, and a comb whose lookups alternate with
    // merges (second review of the closing rows, M1 and M3)
    foreach (blob_widths[k]) begin
      int w;
      w = blob_widths[k] / 2;
      arches_with_blob(w, 3 * ((w - 8) / 6) + 12);
      run_closing($sformatf("arches with a blob in the chain W %0d", 2 * w), seq++);
    end
    foreach (comb_widths[k]) begin
      int w;
      w = comb_widths[k] / 2;
      comb_with_blobs(w, 20);
      run_closing($sformatf("comb with blobs W %0d", 2 * w), seq++);
    end

    // A comb closed by one bar: every tooth is absorbed into the bar's group
    foreach (comb_widths[k]) begin
      int w;
      w = comb_widths[k] / 2;
      new_mask(w, 40);
      for (int i = 0; i + 1 < w; i += 3) begin
        box(i, 0, i + 1, 30);
      end
      box(0, 31, w - 1, 32);
      run_closing($sformatf("comb W %0d", 2 * w), seq++);
    end

    // Legal arches and 100 dense rows at twice the contract rate: dropped once,
    // then a clean frame
    begin
      int overruns_before;
      int closes_before;
      legal_arches(1024, 3 * ((1024 - 5) / 6) + 112, 1'b1);
      row_period = 512;
      overruns_before = overruns;
      closes_before = closes;
      frame_cfg <= cfg;
      drive_frame(-1, 0);
      repeat (40000) @(posedge clk);
      if (overruns != overruns_before + 1 || closes != closes_before) begin
        $error("arches at twice the rate: %0d drops and %0d lists, expected one drop", overruns - overruns_before,
               closes - closes_before);
        errors++;
      end
      $display("arches at twice the rate: %0d drop, %0d lists", overruns - overruns_before, closes - closes_before);
      random_blocks(64, 32, 60);
      row_period = 2000;
      run_frame("after an overrun of the arches", seq++);
    end

    random_blocks(64, 32, 60);
    row_period = 2000;
    run_frame("after the closing rows", seq++);
  endtask

  // Widths of the new cases
  int mesh_widths[] = '{128, 136};
  int mesh_pitches[] = '{6, 8, 8};
  int mesh_offsets[] = '{0, 0, 4};
  int bound_widths[] = '{128, 136, 2304, 4096, 7680};
  int random_widths[] = '{128, 136, 256, 7680};

  // Case groups
  // +only=directed,review,bound,random runs the groups named, and every group
  // runs without it.
  string only_groups = "";

  function automatic bit group_on(input string name);
    int start;
    if (only_groups == "") begin
      return 1;
    end
    start = 0;
    for (int k = 0; k <= only_groups.len(); k++) begin
      if (k == only_groups.len() || only_groups[k] == ",") begin
        if (only_groups.substr(start, k - 1) == name) begin
          return 1;
        end
        start = k + 1;
      end
    end
    return 0;
  endfunction

  // Figures of the measured cases, for the summary
  string result_name[$];
  int    result_width[$];
  bit    result_legal[$];
  bit    result_dropped[$];
  int    result_peak[$];
  int    result_row[$];
  int    result_cycles[$];
  int    result_work[$];

  // Engine row when the queue overruns
  int overrun_row = 0;

  always @(posedge clk) begin
    if (u_dut.overrun && !u_dut.overrun_q) begin
      overrun_row = u_dut.row_y;
    end
  end


  // A comb whose rightmost tooth is the oldest, closed by a bar that starts on
  // the right leg of a small arch, so the bar's group meets every tooth
  // untouched (third review, N1)
  task automatic reverse_comb(input int w, input int teeth);
    int bottom;
    bottom = teeth + 8;
    new_mask(w, bottom + 2);
    box(0, teeth, 4, teeth + 1);
    box(0, teeth, 1, bottom + 1);
    box(3, teeth, 4, bottom - 1);
    for (int j = 2; j <= teeth; j++) begin
      box(3 * j, teeth - j, 3 * j + 1, bottom - 1);
    end
    box(3, bottom, 3 * teeth + 1, bottom + 1);
  endtask

  // Nested arches closed by one bar, with a column between each two right legs
  // that starts between the tops of the two arches (third review, N2)
  task automatic arches_with_columns(input int w, input int h);
    int depth;
    int bottom;
    int right;
    new_mask(w, h);
    depth  = (w + 3) / 9 - 1;
    bottom = 5 * depth + 2;
    for (int i = 1; i <= depth; i++) begin
      right = w - 2 - 6 * (i - 1);
      box(3 * (i - 1), 5 * (i - 1), right + 1, 5 * (i - 1) + 1);
      box(3 * (i - 1), 5 * (i - 1), 3 * (i - 1) + 1, h - 1);
      box(right, 5 * (i - 1), right + 1, bottom - 1);
      if (i >= 2) begin
        box(right + 3, 5 * i - 7, right + 4, bottom - 1);
      end
    end
    box(3 * depth, bottom, w - 1, bottom + 1);
    dense_pairs_from(bottom + 2);
    trim_single_runs();
  endtask

  // Stripes that move two columns left every two rows, so that every other row
  // opens a label on each run, and partial runs follow once the labels are
  // given (third review, N4)
  task automatic moving_stripes(input int w, input int h, input int pitch);
    new_mask(w, h);
    for (int j = 0; j < h; j++) begin
      for (int i = 0; i < w; i++) begin
        mask[j * width + i] = (((i + 2 * (j / 2)) % pitch) == 0 && i + 1 < w)
                           || (((i + 2 * (j / 2)) % pitch) == 1 && i >= 1);
      end
    end
  endtask

  // A measured case at the contract rate. Its mask must be legal, since a case that
  // breaks the input rule is a fault of the case, not of the labeler.
  task automatic run_bound(input string name, input int seq);
    int overruns_before;
    int start;
    bit legal;
    legal = reduced_legal();
    if (!legal) begin
      $display("%s: FAILED, the case is not a legal reduced mask", name);
      errors++;
    end
    overruns_before = overruns;
    start = cycle;
    run_closing(name, seq);
    result_name.push_back(name);
    result_width.push_back(2 * width);
    result_legal.push_back(legal);
    result_dropped.push_back(overruns != overruns_before);
    result_peak.push_back(max_queue_words);
    result_row.push_back(overrun_row);
    result_cycles.push_back(cycle - start);
    result_work.push_back(row_work_max);
  endtask

  task automatic print_results();
    if (result_name.size() == 0) begin
      return;
    end
    $display("measured cases: name, W, mask, queue peak of %0d words or engine row at the drop, cycles, most work in a row",
             u_dut.QUEUE_WORDS);
    foreach (result_name[k]) begin
      $display("  %-64s %5d  %-7s  %-22s %9d %6d", result_name[k], result_width[k],
               result_legal[k] ? "legal" : "illegal",
               result_dropped[k] ? $sformatf("dropped at row %0d", result_row[k]) : $sformatf("peak %0d", result_peak[k]),
               result_cycles[k], result_work[k]);
    end
  endtask

  // Box clipped to the frame, drawn only where at least 2 x 2 of it is left
  function automatic void solid(input int i0, input int j0, input int i1, input int j1);
    if (i0 < 0) i0 = 0;
    if (j0 < 0) j0 = 0;
    if (i1 > width - 1) i1 = width - 1;
    if (j1 > height - 1) j1 = height - 1;
    if (i1 > i0 && j1 > j0) begin
      box(i0, j0, i1, j1);
    end
  endfunction

  // Stripes hanging from a bar. In each row per_row stripes widen by two pixels
  // to the left for two rows: the widened run opens a label, which dies in the
  // same row into the bar's label, taken already by the stripe at the edge, so
  // no list entry names it. The widenings rotate over 3 * per_row stripes, so
  // each one widens every third row, and narrow stripes beside them bring the
  // row up to the given number of runs. Widening stops when the labels run out.
  task automatic widening_stripes(input int w, input int h, input int per_row, input int runs);
    int stripes;
    int given;
    int next;
    new_mask(w, h);
    stripes = 3 * per_row;
    box(0, 0, w - 1, 1);
    for (int s = 0; s <= stripes; s++) begin
      box(5 * s, 2, 5 * s + 1, h - 1);
    end
    for (int i = 5 * stripes + 3; i + 1 < w && i <= 5 * stripes + 3 * (runs - stripes - 1); i += 3) begin
      box(i, 2, i + 1, h - 1);
    end
    given = 1;
    next  = 0;
    for (int j = 3; j + 1 < h && given < LABELS; j++) begin
      for (int k = 0; k < per_row && given < LABELS; k++) begin
        int s;
        s = 1 + next % stripes;
        next++;
        box(5 * s - 2, j, 5 * s - 1, j + 1);
        given++;
      end
    end
  endtask

  // Posts hanging from a bar, with a lane between each two posts. A small arch
  // in a lane has its top in two rows, then closes: its left leg takes its
  // label, and the run under its right leg reaches the next post, so the label
  // dies into the bar's label as a dead front that the row's list names. Five
  // lanes take turns, one arch closing in every row, until the labels run out.
  task automatic closing_small_arches(input int w, input int h);
    int given;
    new_mask(w, h);
    box(0, 0, w - 1, 1);
    for (int k = 0; 9 * k + 1 < w; k++) begin
      box(9 * k, 2, 9 * k + 1, h - 1);
    end
    given = 1;
    for (int t = 3; t + 3 < h && given < LABELS; t++) begin
      int x;
      x = 9 * ((t - 3) % 5) + 3;
      box(x, t, x + 4, t + 1);
      box(x, t + 2, x + 1, t + 2);
      box(x + 3, t + 2, x + 7, t + 3);
      given++;
    end
  endtask

  // Posts at a pitch of 7 pixels with a small arch in each lane, as in
  // closing_small_arches but with as many lanes as the row holds. Lane k opens
  // an arch in row t where (t + k * step) % 5 = 0, so that most rows close two
  // arches and the row-end pass runs, until the labels run out. Dense stripes
  // fill the row right of the lanes.
  task automatic lanes_of_small_arches(input int w, input int h, input int lanes, input int step);
    int given;
    new_mask(w, h);
    box(0, 0, w - 1, 1);
    for (int k = 0; k <= lanes; k++) begin
      box(7 * k, 2, 7 * k + 1, h - 1);
    end
    for (int i = 7 * lanes + 3; i + 1 < w; i += 3) begin
      box(i, 2, i + 1, h - 1);
    end
    given = 1;
    for (int t = 3; t + 4 < h && given < LABELS; t++) begin
      for (int k = 0; k < lanes && given < LABELS; k++) begin
        if ((t + k * step) % 5 == 0) begin
          int x;
          x = 7 * k + 3;
          box(x, t, x + 2, t + 1);
          box(x, t + 2, x + 1, t + 2);
          box(x + 3, t + 2, x + 4, t + 3);
          given++;
        end
      end
    end
  endtask

  // Pairs of 2 x 2 blobs between posts, each pair joined two rows later by one
  // run: the run takes the left blob's label and absorbs the right one's. Five
  // lanes take turns, one merge in every row, until the labels run out.
  task automatic joining_blobs(input int w, input int h);
    int given;
    new_mask(w, h);
    box(0, 0, w - 1, 1);
    for (int k = 0; 9 * k + 1 < w; k++) begin
      box(9 * k, 2, 9 * k + 1, h - 1);
    end
    given = 1;
    for (int t = 3; t + 3 < h && given + 1 < LABELS; t++) begin
      int x;
      x = 9 * ((t - 3) % 5) + 3;
      box(x, t, x + 1, t + 1);
      box(x + 3, t, x + 4, t + 1);
      box(x, t + 2, x + 4, t + 3);
      given += 2;
    end
  endtask

  // Lines of 2 x 2 blocks that meet at their corners, in both diagonal
  // directions, one line of each every pitch pixels, the second set shifted by
  // offset pixels
  task automatic diagonal_mesh(input int w, input int h, input int pitch, input int offset);
    new_mask(w, h);
    for (int t = 0; 2 * t + 1 < h; t++) begin
      for (int c = -pitch * (2 * h / pitch + 1); c < w + 2 * h; c += pitch) begin
        solid(c + 2 * t, 2 * t, c + 2 * t + 1, 2 * t + 1);
        solid(c + offset - 2 * t, 2 * t, c + offset - 2 * t + 1, 2 * t + 1);
      end
    end
  endtask

  // Separate teeth closed by one bar under them, as many as the labels allow
  task automatic closed_comb(input int w, input int teeth_rows);
    int teeth;
    teeth = (w + 1) / 3;
    if (teeth > LABELS) begin
      teeth = LABELS;
    end
    new_mask(w, teeth_rows + 2);
    for (int k = 0; k < teeth; k++) begin
      box(3 * k, 0, 3 * k + 1, teeth_rows - 1);
    end
    box(0, teeth_rows, 3 * teeth - 2, teeth_rows + 1);
  endtask

  // Nested U arches closed by one bar under every leg: the bar absorbs each
  // left leg's label, and each right leg's label is then a dead one
  task automatic bar_under_arches(input int w);
    int depth;
    int closing;
    depth   = (w + 1) / 6;
    closing = 3 * depth;
    new_mask(w, closing + 2);
    for (int k = 0; k < depth; k++) begin
      box(3 * k, 3 * k, w - 3 * k - 1, 3 * k + 1);
      box(3 * k, 3 * k, 3 * k + 1, closing - 1);
      box(w - 3 * k - 2, 3 * k, w - 3 * k - 1, closing - 1);
    end
    box(0, closing, w - 1, closing + 1);
  endtask

  // Dense legal pairs of rows after the closing rows, as legal_arches has them
  task automatic dense_pairs_from(input int first);
    for (int j = first; j + 1 < height; j += 2) begin
      for (int i = 0; i < width; i++) begin
        mask[j * width + i]       = (i + (j - first) / 2) % 3 != 2;
        mask[(j + 1) * width + i] = mask[j * width + i];
      end
    end
  endtask

  // Nested arches closed by a bar under the right legs, as legal_arches builds
  // them, with a 2 x 2 blob after every spacing-th left leg. Each blob is a root
  // between two links of the chain in the closing row's list.
  task automatic arches_with_blobs(input int w, input int spacing);
    int left[$];
    int depth;
    int closing;
    int x;
    x = 0;
    depth = 0;
    while (x + 6 <= w - 3 * depth - 2) begin
      left.push_back(x);
      depth++;
      x += (depth % spacing == 0) ? 6 : 3;
    end
    closing = 3 * depth;
    new_mask(w, closing + 12);
    for (int k = 0; k < depth; k++) begin
      box(left[k], 3 * k, w - 3 * k - 1, 3 * k + 1);
      box(left[k], 3 * k, left[k] + 1, closing + 1);
      box(w - 3 * k - 2, 3 * k, w - 3 * k - 1, closing - 1);
      if (k + 1 < depth && left[k + 1] - left[k] == 6) begin
        box(left[k] + 3, closing - 1, left[k] + 4, closing);
      end
    end
    box(left[depth - 1] + 4, closing, w - 1, closing + 1);
    dense_pairs_from(closing + 2);
    trim_single_runs();
  endtask

  // Outer nested arches holding groups of nested arches side by side, all closed
  // in one row. A post of the innermost outer arch stands between each two
  // groups. Each group's bar runs from its innermost left leg over its right
  // legs to the next post, and the last one over the outer right legs, so every
  // group's chain ends in the outer one's.
  task automatic arches_with_groups(input int w, input int groups);
    int depth;
    int closing;
    int group_width;
    int x;
    depth       = (w - 6 * groups + 4) / (6 * groups + 6);
    closing     = 6 * depth;
    group_width = 6 * depth + 2;
    new_mask(w, closing + 12);
    for (int k = 0; k < depth; k++) begin
      box(3 * k, 3 * k, w - 3 * k - 1, 3 * k + 1);
      box(3 * k, 3 * k, 3 * k + 1, closing + 1);
      box(w - 3 * k - 2, 3 * k, w - 3 * k - 1, closing - 1);
    end
    x = 3 * depth;
    for (int g = 0; g < groups; g++) begin
      int top;
      int right;
      top   = 3 * depth;
      right = x + group_width - 1;
      for (int k = 0; k < depth; k++) begin
        box(x + 3 * k, top + 3 * k, right - 3 * k, top + 3 * k + 1);
        box(x + 3 * k, top + 3 * k, x + 3 * k + 1, closing + 1);
        box(right - 3 * k - 1, top + 3 * k, right - 3 * k, closing - 1);
      end
      if (g + 1 < groups) begin
        box(right + 2, 3 * depth - 3, right + 3, closing + 1);
        box(x + 3 * depth + 1, closing, right + 3, closing + 1);
      end else begin
        box(x + 3 * depth + 1, closing, w - 1, closing + 1);
      end
      x = right + 5;
    end
    dense_pairs_from(closing + 2);
    trim_single_runs();
  endtask

  // Dense legal rows under a bar, so that every run takes the bar's label and
  // no row merges: pairs of rows of 2-pixel runs shifted by one pixel a pair,
  // or 3-pixel runs shifted by one pixel a row
  task automatic dense_under_bar(input int w, input int h, input bit diagonal);
    new_mask(w, h);
    box(0, 0, w - 1, 1);
    for (int j = 2; j < h; j++) begin
      for (int i = 0; i < w; i++) begin
        mask[j * width + i] = diagonal ? (i - j + 4 * h) % 4 != 3 : (i + (j - 2) / 2) % 3 != 2;
      end
    end
    trim_single_runs();
    open_mask();
  endtask

  // Stripes hanging from a bar, with 2 x 2 dots between them until exactly
  // 1,024 labels are given. Then each stripe widens by two pixels to the left
  // in every third row, widenings times. The widened run would need a new label
  // for its leftmost pixel, so it takes the stripe's label from the next pixel
  // on (a partial run), and that pixel stays unlabelled.
  task automatic stripes_after_label_limit(input int w, input int h, input int widenings);
    int given;
    int j;
    new_mask(w, h);
    box(0, 0, w - 1, 1);
    for (int s = 0; 6 * s + 1 < w; s++) begin
      box(6 * s, 2, 6 * s + 1, h - 1);
    end
    given = 1;
    for (j = 3; given < LABELS && j + 1 < h; j += 3) begin
      for (int s = 0; 6 * s + 4 < w && given < LABELS; s++) begin
        box(6 * s + 3, j, 6 * s + 4, j + 1);
        given++;
      end
    end
    for (j = j + 1; j + 1 < h && widenings > 0; j += 3) begin
      for (int s = 1; 6 * s + 1 < w; s++) begin
        box(6 * s - 2, j, 6 * s - 1, j + 1);
      end
      widenings--;
    end
  endtask

  // Opening by a 2 x 2 block: a pixel stays only where a 2 x 2 block of set
  // pixels holds it
  task automatic open_mask();
    bit kept[];
    kept = new[width * height];
    for (int j = 0; j < height; j++) begin
      for (int i = 0; i < width; i++) begin
        kept[j * width + i] = mask[j * width + i] && (block_set(i - 1, j - 1) || block_set(i, j - 1)
                              || block_set(i - 1, j) || block_set(i, j));
      end
    end
    mask = kept;
  endtask

  // Random legal masks
  // The generator has its own state, so that a seed gives the same frames in
  // any simulator and whatever the earlier cases drew from $urandom.
  int unsigned random_state;

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int pick(input int low, input int high);
    if (high <= low) begin
      return low;
    end
    return low + int'(next_random() % (high - low + 1));
  endfunction

  // Nested arches at (x, y), span pixels wide, closed in one row by a bar under
  // every leg (style 0), under the right legs while the left legs go on (1), or
  // under the left legs while the right legs go on (2)
  function automatic void draw_arches(input int x, input int y, input int span, input int depth, input int style);
    int closing;
    int inner_left;
    int inner_right;
    if (depth > (span - 2) / 6) begin
      depth = (span - 2) / 6;
    end
    if (depth < 1) begin
      return;
    end
    closing = y + 3 * depth;
    for (int k = 0; k < depth; k++) begin
      solid(x + 3 * k, y + 3 * k, x + span - 3 * k - 1, y + 3 * k + 1);
      solid(x + 3 * k, y + 3 * k, x + 3 * k + 1, style == 1 ? closing + 3 : closing - 1);
      solid(x + span - 3 * k - 2, y + 3 * k, x + span - 3 * k - 1, style == 2 ? closing + 3 : closing - 1);
    end
    inner_left  = x + 3 * (depth - 1);
    inner_right = x + span - 3 * (depth - 1) - 2;
    case (style)
      0: solid(x, closing, x + span - 1, closing + 1);
      1: solid(inner_left + 4, closing, x + span - 1, closing + 1);
      default: solid(x, closing, inner_right - 3, closing + 1);
    endcase
  endfunction

  // Teeth hanging from a bar, standing on a bar, or between two bars
  function automatic void draw_comb(input int x, input int y, input int teeth, input int tooth, input int gap,
                                    input int length, input int bars);
    int right;
    right = x + teeth * (tooth + gap) - gap - 1;
    for (int k = 0; k < teeth; k++) begin
      solid(x + k * (tooth + gap), y, x + k * (tooth + gap) + tooth - 1, y + length - 1);
    end
    if (bars[0]) begin
      solid(x, y - 2, right, y - 1);
    end
    if (bars[1]) begin
      solid(x, y + length, right, y + length + 1);
    end
  endfunction

  // Stripes under a bar that widen to the left in turn, each widening a label
  // that dies in its row
  function automatic void draw_widening(input int x, input int y, input int stripes, input int length);
    solid(x, y, x + 5 * stripes + 1, y + 1);
    for (int s = 0; s <= stripes; s++) begin
      solid(x + 5 * s, y + 2, x + 5 * s + 1, y + length - 1);
    end
    for (int j = y + 3; j + 1 < y + length; j++) begin
      int s;
      s = 1 + pick(0, stripes - 1);
      if (next_random() % 2 == 0) begin
        solid(x + 5 * s - 2, j, x + 5 * s - 1, j + 1);
        j += 2;
      end
    end
  endfunction

  // A band of runs two rows high with random lengths and gaps
  function automatic void draw_runs(input int x, input int y, input int span, input int longest, input int widest_gap);
    int i;
    i = x;
    while (i + 1 < x + span) begin
      int length;
      length = pick(2, longest);
      solid(i, y, i + length - 1, y + pick(1, 3));
      i += length + pick(1, widest_gap);
    end
  endfunction

  // One object of a random kind in the box at (x, y), span wide and rows high
  function automatic void draw_object(input int x, input int y, input int span, input int rows);
    int kind;
    int depth;
    kind  = pick(0, 99);
    depth = pick((rows - 2) / 6, (rows - 2) / 3);
    if (kind < 25) begin
      draw_arches(x, y, span, depth, pick(0, 2));
    end else if (kind < 40) begin
      int groups;
      int outer;
      int style;
      groups = pick(2, 6);
      outer  = pick(0, depth / 2);
      style  = pick(0, 2);
      for (int g = 0; g < groups; g++) begin
        draw_arches(x + 3 * outer + g * ((span - 6 * outer) / groups), y + 3 * outer,
                    (span - 6 * outer) / groups - 1, depth - outer, style);
      end
      if (outer > 0) begin
        draw_arches(x, y, span, outer, pick(0, 2));
      end
    end else if (kind < 60) begin
      int tooth;
      int gap;
      tooth = pick(2, 3);
      gap   = pick(1, 2);
      draw_comb(x, y + 2, pick(span / (2 * tooth + 2 * gap), span / (tooth + gap)), tooth, gap,
                pick(rows / 2, rows - 4), pick(1, 3));
    end else if (kind < 72) begin
      draw_widening(x, y, pick(2, span / 5), rows);
    end else if (kind < 88) begin
      int longest;
      int widest_gap;
      longest    = pick(2, 12);
      widest_gap = pick(1, 4);
      for (int j = y; j + 1 < y + rows; j += pick(2, 4)) begin
        draw_runs(x, j, span, longest, widest_gap);
      end
    end else begin
      for (int k = pick(1, 2 + span * rows / 24); k > 0; k--) begin
        int i;
        int j;
        i = pick(x, x + span - 2);
        j = pick(y, y + rows - 2);
        solid(i, j, i + pick(1, 3), j + pick(1, 3));
      end
    end
  endfunction

  // One frame: bands of objects side by side, so that many of them close in
  // the same rows, and a few objects across the bands. Each object is drawn
  // from boxes of at least 2 x 2 inside the frame, so that the union is legal.
  // The kinds that cost the labeler most come up most often: arches closing in
  // one row, side by side or nested, combs, and widening stripes.
  task automatic random_legal(input int w, input int h);
    int y;
    new_mask(w, h);
    y = 0;
    while (y + 4 < h) begin
      int rows;
      int x;
      rows = pick(4, h - y < 30 ? h - y : 30);
      x = pick(0, 3);
      while (x + 8 <= w) begin
        int span;
        span = pick(8, w - x < 200 ? w - x : (next_random() % 4 == 0 ? w - x : 200));
        draw_object(x, y, span, rows);
        x += span + pick(1, 3);
      end
      y += rows + pick(-1, 2);
    end
    for (int n = pick(0, 4); n > 0; n--) begin
      int x;
      int y0;
      x  = pick(0, w - 8);
      y0 = pick(0, h - 6);
      draw_object(x, y0, pick(8, w - x), pick(4, h - y0));
    end
  endtask

  // One random frame at the contract rate, drawn from its own seed
  task automatic random_frame(input string name, input int frame_seed, input int w, input int seq);
    int h;
    random_state = 32'(frame_seed) * 32'd2654435761 + 32'd12345;
    void'(next_random());
    h = (w > 1024) ? pick(8, 96) : pick(8, 600);
    cfg = open_cfg();
    random_legal(w, h);
    if (!reduced_legal()) begin
      $display("%s: FAILED, the generator made a mask that is not legal", name);
      errors++;
    end
    run_closing(name, seq);
  endtask

  // Frames that failed once, by seed and line length. Each one runs just after
  // a reset, because whether it fails depends on where the row queue's
  // pointers stand when it starts.
  int kept_seeds[] = '{7988};
  int kept_widths[] = '{136};

  // Constrained-random frames at the contract rate, round robin over the widths.
  // Each frame's seed comes from the run's seed and the frame's number, and is
  // printed with any failure.
  task automatic random_cases(ref int seq);
    int frames;
    int seed;
    int peak[];
    int count[];
    int peak_all;
    if (!$value$plusargs("random_frames=%d", frames)) begin
      frames = 16;
    end
    if (!$value$plusargs("random_seed=%d", seed)) begin
      seed = 1;
    end

    foreach (kept_seeds[k]) begin
      rst_n = 1'b0;
      repeat (16) @(posedge clk);
      rst_n = 1'b1;
      repeat (5) @(posedge clk);
      random_frame($sformatf("kept random frame, seed %0d, W %0d", kept_seeds[k], kept_widths[k]), kept_seeds[k],
                   kept_widths[k] / 2, seq++);
    end

    peak  = new[random_widths.size()];
    count = new[random_widths.size()];
    peak_all = 0;
    for (int t = 0; t < frames; t++) begin
      int k;
      int frame_seed;
      int errors_before;
      k = t % random_widths.size();
      frame_seed = seed * 7919 + t;
      errors_before = errors;
      random_frame($sformatf("random frame %0d, seed %0d, W %0d", t, frame_seed, random_widths[k]), frame_seed,
                   random_widths[k] / 2, seq++);
      if (errors != errors_before) begin
        $display("random frame %0d: FAILED, rerun with +only=random +random_seed=%0d +random_frames=%0d", t, seed, t + 1);
      end
      if (max_queue_words > peak[k]) begin
        peak[k] = max_queue_words;
      end
      if (max_queue_words > peak_all) begin
        peak_all = max_queue_words;
      end
      count[k]++;
    end
    foreach (random_widths[k]) begin
      $display("random W %0d: %0d frames, queue peak %0d of %0d words, seed %0d", random_widths[k], count[k], peak[k],
               u_dut.QUEUE_WORDS, seed);
    end
    $display("random: %0d frames, queue peak %0d of %0d words over all, seed %0d", frames, peak_all, u_dut.QUEUE_WORDS,
             seed);
  endtask

  // Design review findings M2 and M6
  task automatic review_cases(ref int seq);
    cfg = open_cfg();

    // Labels that die in the row that opens them
    widening_stripes(64, 2160, 1, 16);
    run_bound("M2 widening stripes, one dead label a row, W 128", seq++);
    widening_stripes(64, 2160, 2, 17);
    run_bound("M2 widening stripes, two dead labels a row, W 128", seq++);
    widening_stripes(64, 2160, 3, 15);
    run_bound("M2 widening stripes, three dead labels a row, W 128", seq++);
    closing_small_arches(64, 2160);
    run_bound("M2 small arches, one dead front a row named in the list, W 128", seq++);

    // Diagonal mesh
    foreach (mesh_widths[k]) begin
      foreach (mesh_pitches[p]) begin
        diagonal_mesh(mesh_widths[k] / 2, 2160, mesh_pitches[p], mesh_offsets[p]);
        run_bound($sformatf("M6 diagonal mesh, pitch %0d, offset %0d, W %0d", mesh_pitches[p], mesh_offsets[p],
                            mesh_widths[k]), seq++);
      end
    end

    // Third review: a reversed comb, columns between the links of a chain, and
    // moving stripes before and after the label limit
    foreach (third_review_widths[k]) begin
      int w;
      w = third_review_widths[k] / 2;
      reverse_comb(w, (w - 2) / 3 < 1000 ? (w - 2) / 3 : 1000);
      run_bound($sformatf("N1 reversed comb under one bar W %0d", 2 * w), seq++);
      arches_with_columns(w, 5 * ((w + 3) / 9 - 1) + 12);
      run_bound($sformatf("N2 arches with a column between the links W %0d", 2 * w), seq++);
      moving_stripes(w, w <= 68 ? 2160 : (w < 2000 ? 400 : 120), 5);
      run_bound($sformatf("N4 stripes moving two columns a row pair W %0d", 2 * w), seq++);
    end
  endtask

  // Worst cases of the row bound
  task automatic bound_cases(ref int seq);
    cfg = open_cfg();

    // Most merges in one row
    foreach (bound_widths[k]) begin
      int w;
      w = bound_widths[k] / 2;
      closed_comb(w, 4);
      run_bound($sformatf("comb closed by one bar W %0d", 2 * w), seq++);
      bar_under_arches(w);
      run_bound($sformatf("nested arches closed by one bar under every leg W %0d", 2 * w), seq++);
    end
    legal_arches(64, 3 * ((64 - 5) / 6) + 12, 1'b0);
    run_bound("legal arches, one read a lookup, W 128", seq++);

    // One merge or one dead front in every row; the review cases have the
    // dead fronts at W = 128
    joining_blobs(64, 2160);
    run_bound("blob pairs, one merge a row, W 128", seq++);
    joining_blobs(68, 2160);
    run_bound("blob pairs, one merge a row, W 136", seq++);
    closing_small_arches(68, 2160);
    run_bound("small arches, one dead front a row named in the list, W 136", seq++);
    lanes_of_small_arches(64, 2160, 8, 1);
    run_bound("small arches in eight lanes, two dead fronts in most rows, W 128", seq++);
    lanes_of_small_arches(68, 2160, 9, 2);
    run_bound("small arches in nine lanes, two dead fronts in most rows, W 136", seq++);
    widening_stripes(68, 2160, 1, 16);
    run_bound("widening stripes, one dead label a row, W 136", seq++);
    widening_stripes(68, 2160, 2, 18);
    run_bound("widening stripes, two dead labels a row, W 136", seq++);

    // Chains with roots between their links
    foreach (bound_widths[k]) begin
      int w;
      int spacing;
      w = bound_widths[k] / 2;
      spacing = (w - 2) / 30 > 2 ? (w - 2) / 30 : 2;
      arches_with_blobs(w, spacing);
      run_bound($sformatf("arches with blobs at a few depths W %0d", 2 * w), seq++);
      arches_with_blobs(w, 1);
      run_bound($sformatf("arches with a blob after every left leg W %0d", 2 * w), seq++);
      arches_with_groups(w, 2);
      run_bound($sformatf("arches around two groups of arches W %0d", 2 * w), seq++);
      arches_with_groups(w, 4);
      run_bound($sformatf("arches around four groups of arches W %0d", 2 * w), seq++);
    end

    // Dense rows back to back with no merge; past the first rows every row
    // costs the same, so the long lines stop at 64 rows
    foreach (bound_widths[k]) begin
      int w;
      int h;
      w = bound_widths[k] / 2;
      h = (w <= 68) ? 2160 : 64;
      dense_under_bar(w, h, 1'b0);
      run_bound($sformatf("dense pairs under a bar, no merge, W %0d", 2 * w), seq++);
      dense_under_bar(w, h, 1'b1);
      run_bound($sformatf("diagonal runs under a bar, no merge, W %0d", 2 * w), seq++);
    end

    // Partial runs after the label limit: one row of them, then as many as the
    // height allows
    stripes_after_label_limit(64, 400, 1);
    run_bound("one row of partial runs after the label limit W 128", seq++);
    stripes_after_label_limit(64, 2160, 2160);
    run_bound("partial runs every third row after the label limit W 128", seq++);
    stripes_after_label_limit(3840, 16, 1);
    run_bound("one row of partial runs after the label limit W 7680", seq++);
  endtask

  initial begin
    int seq;
    red_valid     = 1'b0;
    red_pixels    = '0;
    red_row_first = 1'b0;
    red_row_last  = 1'b0;
    red_last_row  = 1'b0;
    red_abort     = 1'b0;
    frame_cfg     = '0;
    frame_seq     = '0;
    seq           = 0;
    repeat (20) @(posedge clk);
    rst_n = 1'b1;
    repeat (5) @(posedge clk);

    void'($value$plusargs("only=%s", only_groups));
    if (group_on("directed")) begin
      directed_cases(seq);
    end
    if (group_on("review")) begin
      review_cases(seq);
    end
    if (group_on("bound")) begin
      bound_cases(seq);
    end
    if (group_on("random")) begin
      random_cases(seq);
    end
    print_results();

    $display("%0d frames, %0d errors", frames_checked, errors);
    if (errors != 0) begin
      $error("labeler testbench failed");
    end
    $finish;
  end

endmodule
