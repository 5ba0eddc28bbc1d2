// Unit testbench for the candidate store and association, checked against a behavioural model
module otg_assoc_tb
  import otg_pkg::*;
#(
  parameter int LANES = 8,
  parameter int ITERATIONS = 60
);

  localparam int ROUNDS = CANDIDATES / LANES;
  // A request is taken in the cycle of its track's state read, and the read
  // and the answer cycle both count in the 256 / LANES + 14 cycles allowed.
  localparam int LATENCY_LIMIT = ROUNDS + 13;
  localparam int OPERAND_DELAY = 5;

  // Clock and reset
  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #1 clk = ~clk;

  // Store and association
  logic            cand_wr_valid = 1'b0;
  logic [7:0]      cand_wr_index = '0;
  otg_cand_t       cand_wr_data = '0;
  logic            list_close = 1'b0;
  logic [8:0]      list_count = '0;
  otg_cfg_t        list_cfg = '0;
  logic [15:0]     list_seq = '0;
  logic            list_release = 1'b0;
  logic            list_accepted;
  logic            list_dropped;
  logic            bank_wr_valid;
  logic [7:0]      bank_wr_index;
  otg_lane_cand_t  bank_wr_data;
  logic            pass_start;
  logic [8:0]      pass_count;
  otg_cfg_t        pass_cfg;
  logic [15:0]     pass_seq;
  logic            rec_rd_valid = 1'b0;
  logic [7:0]      rec_rd_index = '0;
  otg_cand_t       rec_rd_data;
  logic            req_valid = 1'b0;
  logic            req_ready;
  logic [6:0]      req_track = '0;
  logic [13:0]     req_qx = '0;
  logic [13:0]     req_qy = '0;
  logic [14:0]     req_area = '0;
  logic [13:0]     offer_qx = '0;
  logic [13:0]     offer_qy = '0;
  logic [14:0]     offer_area = '0;
  logic            resp_valid;
  logic [6:0]      resp_track;
  logic            resp_hit;
  logic [7:0]      resp_cand;
  logic [CANDIDATES-1:0] claimed;
  otg_bist_t       bist = '0;
  logic [1:0]      record_fail;
  logic [15:0]     bank_fail;

  otg_candidates u_candidates (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_mode     (1'b0),
    .cand_wr_valid (cand_wr_valid),
    .cand_wr_index (cand_wr_index),
    .cand_wr_data  (cand_wr_data),
    .list_close    (list_close),
    .list_count    (list_count),
    .list_cfg      (list_cfg),
    .list_seq      (list_seq),
    .list_release  (list_release),
    .list_accepted (list_accepted),
    .list_dropped  (list_dropped),
    .bank_wr_valid (bank_wr_valid),
    .bank_wr_index (bank_wr_index),
    .bank_wr_data  (bank_wr_data),
    .pass_start    (pass_start),
    .pass_count    (pass_count),
    .pass_cfg      (pass_cfg),
    .pass_seq      (pass_seq),
    .rec_rd_valid  (rec_rd_valid),
    .rec_rd_index  (rec_rd_index),
    .rec_rd_data   (rec_rd_data),
    .bist          (bist),
    .bist_fail     (record_fail)
  );

  otg_assoc #(
    .LANES (LANES)
  ) u_assoc (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_mode     (1'b0),
    .bank_wr_valid (bank_wr_valid),
    .bank_wr_index (bank_wr_index),
    .bank_wr_data  (bank_wr_data),
    .pass_start    (pass_start),
    .pass_count    (pass_count),
    .pass_cfg      (pass_cfg),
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

  // Model state
  int unsigned cycle = 0;
  int          errors = 0;

  otg_cand_t   built [CANDIDATES];
  int          built_count;
  otg_cfg_t    built_cfg;
  logic [15:0] built_seq = '0;

  otg_cand_t   list [CANDIDATES];
  int          count = 0;
  otg_cfg_t    cfg;
  logic [15:0] seq;
  logic        in_use = 1'b0;
  logic        pass_open = 1'b0;
  logic [CANDIDATES-1:0] model_claimed = '0;

  int          hits = 0;
  int          misses = 0;
  int          ties = 0;
  int          gated = 0;
  int          claimed_skips = 0;
  int          drops = 0;
  int          accepts = 0;
  int          tracks = 0;
  int          record_reads = 0;
  int          worst_latency = 0;

  always @(posedge clk) cycle <= cycle + 1;

  task automatic fail(input string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
    if (errors > 20) $fatal(1, "too many errors");
  endtask

  // Reference association
  function automatic logic [63:0] dist2_of(input int c, input logic [13:0] qx, input logic [13:0] qy);
    longint dx;
    longint dy;
    dx = longint'(list[c].cx) - longint'(qx);
    dy = longint'(list[c].cy) - longint'(qy);
    return 64'(dx * dx + dy * dy);
  endfunction

  function automatic logic [63:0] cost_of(input int c, input logic [13:0] qx, input logic [13:0] qy,
                                          input logic [14:0] area);
    longint da;
    da = longint'(list[c].area) - longint'(area);
    if (da < 0) da = -da;
    return dist2_of(c, qx, qy) + 64'(longint'(cfg.size_weight) * da);
  endfunction

  function automatic int expected_claim(input logic [13:0] qx, input logic [13:0] qy, input logic [14:0] area);
    int          best;
    logic [63:0] best_cost;
    logic [63:0] cost;
    best = -1;
    best_cost = '0;
    for (int c = 0; c < count; c++) begin
      if (model_claimed[c]) begin
        claimed_skips++;
        continue;
      end
      if (dist2_of(c, qx, qy) > 64'(cfg.gate_dist2)) begin
        gated++;
        continue;
      end
      cost = cost_of(c, qx, qy, area);
      if (best >= 0 && cost == best_cost) ties++;
      if (best < 0 || cost < best_cost) begin
        best = c;
        best_cost = cost;
      end
    end
    return best;
  endfunction

  // Response and claim monitor
  // The operands of a request are driven only in the cycle in which the
  // association takes them, and are noise before and after.
  typedef struct {
    int          track;
    int          cand;
    int unsigned taken;
    logic [13:0] qx;
    logic [13:0] qy;
    logic [14:0] area;
    bit          ready_seen;
    int unsigned ready_cycle;
  } pending_t;

  pending_t pending [$];

  always @(negedge clk) begin
    req_qx <= 14'($urandom);
    req_qy <= 14'($urandom);
    req_area <= 15'($urandom);
    foreach (pending[i]) begin
      if (cycle == pending[i].taken + OPERAND_DELAY) begin
        req_qx <= pending[i].qx;
        req_qy <= pending[i].qy;
        req_area <= pending[i].area;
      end
    end
  end

  always @(posedge clk) begin
    pending_t expect_now;
    if (rst_n) begin
      if (claimed !== model_claimed) fail("claimed differs from the model");
      if (req_ready) begin
        if (pending.size() > 1) fail("ready with two tracks in flight");
        if (pending.size() == 1 && !pending[0].ready_seen) begin
          pending[0].ready_seen = 1'b1;
          pending[0].ready_cycle = cycle;
        end
      end
      if (resp_valid) begin
        if (pending.size() == 0) begin
          fail("response with no request");
        end else begin
          expect_now = pending.pop_front();
          if (int'(resp_track) != expect_now.track)
            fail($sformatf("track %0d answered as %0d", expect_now.track, resp_track));
          if (expect_now.cand < 0 && resp_hit)
            fail($sformatf("track %0d: hit on %0d, expected a miss", expect_now.track, resp_cand));
          if (expect_now.cand >= 0 && (!resp_hit || int'(resp_cand) != expect_now.cand))
            fail($sformatf("track %0d: got hit %0b cand %0d, expected %0d", expect_now.track,
                           resp_hit, resp_cand, expect_now.cand));
          if (expect_now.ready_seen && cycle - expect_now.ready_cycle > 1)
            fail($sformatf("track %0d: ready %0d cycles before its answer", expect_now.track,
                           cycle - expect_now.ready_cycle));
          if (pending.size() != 0 && cycle - pending[0].taken > 1)
            fail($sformatf("track %0d taken %0d cycles before the answer of the track before",
                           pending[0].track, cycle - pending[0].taken));
          if (int'(cycle - expect_now.taken) > LATENCY_LIMIT)
            fail($sformatf("latency %0d above %0d", cycle - expect_now.taken, LATENCY_LIMIT));
          if (int'(cycle - expect_now.taken) > worst_latency) worst_latency = cycle - expect_now.taken;
          if (expect_now.cand >= 0) begin
            model_claimed[expect_now.cand] = 1'b1;
            hits++;
          end else begin
            misses++;
          end
        end
      end
      foreach (pending[i]) begin
        if (cycle == pending[i].taken + OPERAND_DELAY) begin
          pending[i].cand = expected_claim(pending[i].qx, pending[i].qy, pending[i].area);
        end
      end
      if (req_valid & req_ready) begin
        if (!pass_open) fail("request taken outside a pass");
        pending.push_back('{int'(req_track), -1, cycle, offer_qx, offer_qy, offer_area, 1'b0, 0});
        tracks++;
      end
      if (pass_start) model_claimed = '0;
    end
  end

  // Hand-over, bank copy and pass monitor
  int          copied = 0;
  logic        copying = 1'b0;
  int unsigned close_cycle = 0;
  logic        close_expect_accept = 1'b0;
  logic        close_pending = 1'b0;

  always @(posedge clk) begin
    if (rst_n) begin
      if (close_pending && cycle == close_cycle + 1) begin
        close_pending <= 1'b0;
        if (list_accepted !== close_expect_accept || list_dropped !== !close_expect_accept)
          fail($sformatf("list close: accepted %0b dropped %0b, expected accept %0b",
                         list_accepted, list_dropped, close_expect_accept));
      end else if (list_accepted | list_dropped) begin
        fail("unexpected accept or drop");
      end
      if (bank_wr_valid) begin
        if (!copying) fail("bank write outside a copy");
        if (int'(bank_wr_index) != copied) fail($sformatf("bank write %0d, expected %0d", bank_wr_index, copied));
        if (bank_wr_data.cx !== list[copied].cx || bank_wr_data.cy !== list[copied].cy
            || bank_wr_data.area !== list[copied].area)
          fail($sformatf("bank write %0d carries the wrong record", copied));
        copied <= copied + 1;
      end
      if (pass_start) begin
        if (!copying) fail("pass start without a copy");
        if (copied != count) fail($sformatf("pass started after %0d of %0d writes", copied, count));
        if (int'(pass_count) != count || pass_cfg !== cfg || pass_seq !== seq)
          fail("pass values differ from the accepted list");
        copying <= 1'b0;
        pass_open <= 1'b1;
      end
      if (list_accepted) begin
        copying <= 1'b1;
        copied <= 0;
      end
    end
  end

  // Record reads
  typedef struct {
    int          index;
    otg_cand_t   record;
    int unsigned due;
  } read_t;

  read_t reads [$];

  always @(posedge clk) begin
    read_t expect_read;
    if (rst_n) begin
      if (rec_rd_valid) reads.push_back('{int'(rec_rd_index), list[rec_rd_index], cycle + 3});
      if (reads.size() != 0 && reads[0].due == cycle) begin
        expect_read = reads.pop_front();
        if (rec_rd_data !== expect_read.record)
          fail($sformatf("record %0d read back wrong", expect_read.index));
        record_reads++;
      end
    end
  end

  // List building
  int shape;

  function automatic logic [13:0] coordinate(input int kind);
    case (kind)
      0: return 14'($urandom_range(0, 16383));
      1: return 14'($urandom_range(4000, 4015));
      2: return $urandom_range(0, 1) != 0 ? 14'd0 : 14'd16383;
      default: return 14'($urandom_range(100, 600));
    endcase
  endfunction

  function automatic logic [14:0] area_value(input int kind);
    case (kind)
      0: return 15'($urandom);
      1: return 15'($urandom_range(4, 7));
      2: return $urandom_range(0, 1) != 0 ? 15'd0 : 15'd32767;
      default: return 15'($urandom_range(4, 400));
    endcase
  endfunction

  task automatic build_list(input int wanted);
    otg_cand_t record;
    shape = $urandom_range(0, 3);
    built_count = wanted;
    for (int c = 0; c < CANDIDATES; c++) begin
      record = otg_cand_t'({$urandom, $urandom, $urandom});
      record.cx = coordinate(shape);
      record.cy = coordinate(shape);
      record.area = area_value(shape);
      // Repeat earlier records now and then, for exact ties
      if (c > 0 && $urandom_range(0, 5) == 0) begin
        record = built[$urandom_range(0, c - 1)];
      end
      built[c] = record;
    end
    built_cfg = otg_cfg_t'({$urandom, $urandom, $urandom, $urandom, $urandom, $urandom});
    case ($urandom_range(0, 7))
      0: built_cfg.gate_dist2 = 32'd0;
      7: built_cfg.gate_dist2 = 32'h2000_0000 << $urandom_range(0, 2);
      1: built_cfg.gate_dist2 = 32'($urandom_range(0, 4) ** 2 + $urandom_range(0, 4) ** 2);
      2: built_cfg.gate_dist2 = 32'd65536;
      3: built_cfg.gate_dist2 = 32'd536805378;
      4: built_cfg.gate_dist2 = 32'hFFFF_FFFF;
      5: built_cfg.gate_dist2 = 32'd536805377;
      default: built_cfg.gate_dist2 = $urandom >> $urandom_range(0, 31);
    endcase
    case ($urandom_range(0, 3))
      0: built_cfg.size_weight = 8'd0;
      1: built_cfg.size_weight = 8'd1;
      2: built_cfg.size_weight = 8'd255;
      default: built_cfg.size_weight = 8'($urandom);
    endcase
    built_seq = built_seq + 16'(1 + $urandom_range(0, 2));
  endtask

  // Labeler side: records in a random order, with gaps
  task automatic write_list();
    int order [];
    int pick;
    int swap;
    order = new[built_count];
    for (int c = 0; c < built_count; c++) order[c] = c;
    for (int c = built_count - 1; c > 0; c--) begin
      pick = $urandom_range(0, c);
      swap = order[c];
      order[c] = order[pick];
      order[pick] = swap;
    end
    for (int c = 0; c < built_count; c++) begin
      cand_wr_valid <= 1'b1;
      cand_wr_index <= 8'(order[c]);
      cand_wr_data <= built[order[c]];
      @(negedge clk);
      if ($urandom_range(0, 3) == 0) begin
        cand_wr_valid <= 1'b0;
        repeat ($urandom_range(1, 3)) @(negedge clk);
      end
    end
    cand_wr_valid <= 1'b0;
    @(negedge clk);
  endtask

  // Close the built list, with a release in the same cycle if asked
  task automatic close_list(input logic release_too);
    logic accept;
    accept = !in_use || release_too;
    list_close <= 1'b1;
    list_count <= 9'(built_count);
    list_cfg <= built_cfg;
    list_seq <= built_seq;
    list_release <= release_too;
    close_cycle = cycle;
    close_expect_accept = accept;
    close_pending = 1'b1;
    if (release_too) pass_open = 1'b0;
    @(negedge clk);
    list_close <= 1'b0;
    list_release <= 1'b0;
    if (accept) begin
      for (int c = 0; c < CANDIDATES; c++) list[c] = built[c];
      count = built_count;
      cfg = built_cfg;
      seq = built_seq;
      in_use = 1'b1;
      accepts++;
    end else begin
      drops++;
    end
    list_count <= 9'($urandom);
  endtask

  task automatic release_list();
    list_release <= 1'b1;
    pass_open = 1'b0;
    @(negedge clk);
    list_release <= 1'b0;
    in_use = 1'b0;
  endtask

  task automatic wait_pass();
    int guard;
    guard = 0;
    while (!pass_open) begin
      @(negedge clk);
      guard++;
      if (guard > 400) $fatal(1, "no pass start");
    end
  endtask

  // Track side: requests back to back or with gaps
  task automatic serve_tracks(input int number);
    int          guard;
    int          c;
    logic        taken;
    for (int t = 0; t < number; t++) begin
      req_valid <= 1'b1;
      req_track <= 7'(t);
      if (count > 0 && $urandom_range(0, 2) != 0) begin
        c = $urandom_range(0, count - 1);
        offer_qx <= list[c].cx + 14'($signed($urandom_range(0, 8)) - 4);
        offer_qy <= list[c].cy + 14'($signed($urandom_range(0, 8)) - 4);
        offer_area <= $urandom_range(0, 1) != 0 ? list[c].area : area_value(shape);
      end else begin
        offer_qx <= coordinate(shape);
        offer_qy <= coordinate(shape);
        offer_area <= area_value(shape);
      end
      guard = 0;
      do begin
        taken = req_ready;
        @(negedge clk);
        guard++;
        if (guard > LATENCY_LIMIT + 20) $fatal(1, "request never taken");
      end while (!taken);
      if ($urandom_range(0, 3) == 0) begin
        req_valid <= 1'b0;
        repeat ($urandom_range(1, 4)) @(negedge clk);
      end
    end
    req_valid <= 1'b0;
    guard = 0;
    while (pending.size() != 0) begin
      @(negedge clk);
      guard++;
      if (guard > LATENCY_LIMIT + 20) $fatal(1, "response missing");
    end
  endtask

  // The track unit reads records of the accepted list
  task automatic read_records(input int number);
    for (int r = 0; r < number && count > 0; r++) begin
      rec_rd_valid <= 1'b1;
      rec_rd_index <= 8'($urandom_range(0, count - 1));
      @(negedge clk);
      rec_rd_valid <= 1'b0;
      repeat ($urandom_range(0, 5)) @(negedge clk);
    end
    rec_rd_valid <= 1'b0;
  endtask

  function automatic int pick_count();
    case ($urandom_range(0, 9))
      0: return 0;
      1: return 1;
      2: return CANDIDATES;
      3: return LANES - 1;
      4: return LANES + 1;
      5: return 17;
      default: return $urandom_range(2, CANDIDATES);
    endcase
  endfunction

  task automatic pass_work();
    fork
      serve_tracks($urandom_range(1, 40));
      read_records($urandom_range(0, 20));
    join
  endtask

  task automatic reset_core();
    rst_n <= 1'b0;
    cand_wr_valid <= 1'b0;
    list_close <= 1'b0;
    list_release <= 1'b0;
    rec_rd_valid <= 1'b0;
    req_valid <= 1'b1;
    repeat (16) begin
      @(negedge clk);
      if (req_ready) fail("ready during reset");
    end
    req_valid <= 1'b0;
    rst_n <= 1'b1;
    in_use = 1'b0;
    pass_open = 1'b0;
    copying = 1'b0;
    close_pending = 1'b0;
    model_claimed = '0;
    pending.delete();
    reads.delete();
    @(negedge clk);
  endtask

  // Scenarios
  initial begin
    int mode;
    reset_core();

    // Fixed cases first: 0, 1 and 256 candidates, then a drop
    foreach (built[c]) built[c] = '0;
    for (int wanted = 0; wanted < 3; wanted++) begin
      build_list(wanted == 2 ? CANDIDATES : wanted);
      write_list();
      if (in_use) release_list();
      close_list(1'b0);
      wait_pass();
      pass_work();
    end
    build_list(50);
    write_list();
    close_list(1'b0);
    build_list(30);
    write_list();
    release_list();
    close_list(1'b0);
    wait_pass();
    pass_work();

    // Random hand-overs: the next list is written while the pass runs, then
    // closed before, with or after the release
    for (int i = 0; i < ITERATIONS; i++) begin
      build_list(pick_count());
      fork
        write_list();
        if (pass_open) pass_work();
      join
      mode = $urandom_range(0, 3);
      if (mode == 0) begin
        close_list(1'b0);
      end else if (mode == 1) begin
        close_list(1'b1);
      end else begin
        if (in_use) begin
          if (pass_open) pass_work();
          repeat ($urandom_range(0, 3)) @(negedge clk);
          release_list();
        end
        repeat ($urandom_range(0, 2)) @(negedge clk);
        close_list(1'b0);
      end
      if (in_use && !pass_open) wait_pass();
      if (i == ITERATIONS / 2) begin
        pass_work();
        reset_core();
      end
    end
    if (pass_open) pass_work();
    repeat (10) @(negedge clk);

    $display("LANES %0d: %0d tracks (%0d hits, %0d misses), %0d lists accepted, %0d dropped",
             LANES, tracks, hits, misses, accepts, drops);
    $display("LANES %0d: %0d equal costs, %0d gated out, %0d claimed skips, %0d record reads, worst latency %0d of %0d",
             LANES, ties, gated, claimed_skips, record_reads, worst_latency, LATENCY_LIMIT);
    if (errors != 0 || ties == 0 || gated == 0 || claimed_skips == 0 || drops == 0) begin
      $fatal(1, "FAIL with %0d errors", errors);
    end
    $display("PASS");
    $finish;
  end

  initial begin
    #2000000;
    $fatal(1, "timeout");
  end

endmodule
