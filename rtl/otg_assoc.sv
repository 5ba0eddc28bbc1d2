// Association. The track unit's request comes in the cycle of its state read,
// and two cycles later a stream of 256 / LANES rounds starts, in which every
// lane reads one candidate from its banks (candidate LANES * round + lane), so
// the whole list passes the lanes in order. The lanes keep their best passing
// candidate, the tree picks the winner, and its claimed bit is set at the
// response, in the cycle before the next track's stream starts.
module otg_assoc
  import otg_pkg::*;
#(
  parameter int LANES = 8
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_mode,

  input  logic                  bank_wr_valid,
  input  logic [7:0]            bank_wr_index,
  input  otg_lane_cand_t        bank_wr_data,

  input  logic                  pass_start,
  input  logic [8:0]            pass_count,
  input  otg_cfg_t              pass_cfg,

  input  logic                  req_valid,
  output logic                  req_ready,
  input  logic [6:0]            req_track,
  input  logic [13:0]           req_qx,
  input  logic [13:0]           req_qy,
  input  logic [14:0]           req_area,
  output logic                  resp_valid,
  output logic [6:0]            resp_track,
  output logic                  resp_hit,
  output logic [7:0]            resp_cand,
  output logic [CANDIDATES-1:0] claimed,

  input  otg_bist_t             bist,
  output logic [LANE_BANKS-1:0] bist_fail
);

  localparam int BANKS = LANE_BANKS / LANES;
  localparam int ROUNDS = CANDIDATES / LANES;
  localparam int LANE_BITS = $clog2(LANES);
  localparam int SEL_BITS = $clog2(BANKS);
  localparam int ROUND_BITS = $clog2(ROUNDS);
  localparam int KEY_BITS = 39;

  // Legal lane counts
  if (LANES != 2 && LANES != 4 && LANES != 8) begin : g_lanes_check
    $error("LANES must be 2, 4 or 8");
  end

  // Request handshake
  // A request may be taken from the cycle before the response on, and its
  // stream starts two cycles later, once the claim is in the claimed register.
  localparam int FINISH_BITS = LANE_BITS + 2;

  logic                   busy_q;
  logic                   ready_q;
  logic                   request_taken;
  logic [1:0]             start_q;
  logic                   stream_start;
  logic                   busy_next;
  logic [FINISH_BITS-1:0] finish_q;
  logic                   finishing;

  assign req_ready = ready_q;
  assign request_taken = req_valid & ready_q;
  assign stream_start = start_q[1];
  assign busy_next = stream_start | (busy_q & ~resp_valid);
  assign finishing = finish_q[LANE_BITS-1] | finish_q[LANE_BITS];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy_q <= 1'b0;
      ready_q <= 1'b0;
      start_q <= '0;
    end else begin
      busy_q <= busy_next;
      ready_q <= ~request_taken & ~start_q[0] & (~busy_next | finishing);
      start_q <= {start_q[0], request_taken};
    end
  end

  // Control clock
  logic assoc_clk;

  otg_clock_gate u_gate (
    .clk         (clk),
    .enable      (~rst_n | pass_start | request_taken | (|start_q) | busy_q),
    .test_enable (test_mode),
    .gclk        (assoc_clk)
  );

  // Track being served
  // The track number waits in its own register until the stream starts,
  // because the track before may still be answering.
  logic [6:0] next_track_q;
  logic [6:0] track_q;

  always_ff @(posedge assoc_clk) begin
    if (request_taken) begin
      next_track_q <= req_track;
    end
    if (stream_start) begin
      track_q <= next_track_q;
    end
  end

  assign resp_track = track_q;

  // List length in rounds
  // Only candidates below pass_count are streamed. The last round may be
  // partly filled, and an empty list still runs one round with no lane in
  // range, so that every request gets its answer.
  logic [LANE_BITS-1:0]  count_low;
  logic [8-LANE_BITS:0]  count_high;
  logic                  list_empty;
  logic                  round_full;
  logic [ROUND_BITS-1:0] last_round;
  logic [LANES-1:0]      last_round_lanes;

  assign {count_high, count_low} = pass_count;
  assign list_empty = pass_count == '0;
  assign round_full = count_low == '0;

  always_ff @(posedge assoc_clk) begin
    if (pass_start) begin
      last_round <= ROUND_BITS'(count_high - {8'b0, round_full & ~list_empty});
      for (int l = 0; l < LANES; l++) begin
        last_round_lanes[l] <= ~list_empty & (round_full | (32'(count_low) > l));
      end
    end
  end

  // Bank reads
  logic                  streaming_q;
  logic [ROUND_BITS-1:0] round_q;
  logic                  read_issue;
  logic                  read_last;

  assign read_issue = stream_start | streaming_q;
  assign read_last = read_issue & (round_q == last_round);

  always_ff @(posedge assoc_clk) begin
    if (!rst_n) begin
      streaming_q <= 1'b0;
      round_q <= '0;
    end else if (read_issue) begin
      streaming_q <= ~read_last;
      round_q <= read_last ? '0 : round_q + 1'b1;
    end
  end

  // Stage markers
  // Index 2 marks the cycle in which read data reaches the difference stage,
  // index 7 the cycle in which the cost reaches the lane best. finish_q
  // follows the last round from that cycle on, so resp_valid is its top bit.
  logic [7:0]            issued_q;
  logic [7:0]            issued_last_q;
  logic [2:0]            stream_q;
  logic                  track_load;
  logic [ROUND_BITS-1:0] diff_round_q;
  logic [ROUND_BITS-1:0] best_round_q;
  logic [1:0][SEL_BITS-1:0] read_sel_q;

  always_ff @(posedge assoc_clk) begin
    if (!rst_n) begin
      issued_q <= '0;
      issued_last_q <= '0;
      stream_q <= '0;
      finish_q <= '0;
    end else begin
      issued_q <= {issued_q[6:0], read_issue};
      issued_last_q <= {issued_last_q[6:0], read_last};
      stream_q <= {stream_q[1:0], stream_start};
      finish_q <= {finish_q[FINISH_BITS-2:0], issued_last_q[6]};
    end
  end

  // The lanes take the track's operands five cycles after the request, the
  // cycle in which the track unit's prediction of the request's read is out.
  // The first candidate reaches the difference stage a cycle later.
  assign track_load = stream_q[2];

  // Bank select, two cycles behind the read, and a third in the lanes
  always_ff @(posedge assoc_clk) begin
    read_sel_q <= {read_sel_q[0], round_q[SEL_BITS-1:0]};
  end

  always_ff @(posedge assoc_clk) begin
    if (stream_start) begin
      diff_round_q <= '0;
    end else if (issued_q[2]) begin
      diff_round_q <= diff_round_q + 1'b1;
    end
  end

  always_ff @(posedge assoc_clk) begin
    if (stream_start) begin
      best_round_q <= '0;
    end else if (issued_q[7]) begin
      best_round_q <= best_round_q + 1'b1;
    end
  end

  assign resp_valid = finish_q[FINISH_BITS-1];

  // Bank halves
  // A new list is copied into the half that the last pass did not read, and
  // pass_start turns the pass over to it.
  logic                  read_half_q;
  logic [LANE_BANKS-1:0] bank_wr_en;
  logic [4:0]            bank_wr_addr;
  logic [BANKS-1:0]      bank_rd_en;
  logic [4:0]            bank_rd_addr;

  always_ff @(posedge assoc_clk) begin
    if (!rst_n) begin
      read_half_q <= 1'b0;
    end else if (pass_start) begin
      read_half_q <= ~read_half_q;
    end
  end

  for (genvar b = 0; b < LANE_BANKS; b++) begin : g_bank_write
    assign bank_wr_en[b] = bank_wr_valid & (bank_wr_index[3:0] == 4'(b));
  end

  for (genvar j = 0; j < BANKS; j++) begin : g_bank_read
    assign bank_rd_en[j] = read_issue & (round_q[SEL_BITS-1:0] == SEL_BITS'(j));
  end

  assign bank_wr_addr = {~read_half_q, bank_wr_index[7:4]};
  assign bank_rd_addr = {read_half_q, round_q[ROUND_BITS-1:SEL_BITS]};

  // Lanes
  logic [LANES-1:0][KEY_BITS-1:0] lane_key;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic [BANKS-1:0]      lane_wr_en;
    logic [ROUNDS-1:0]     lane_claimed;
    logic [BANKS-1:0]      lane_fail;
    logic [30:0]           best_key;
    logic [ROUND_BITS-1:0] best_round;

    for (genvar j = 0; j < BANKS; j++) begin : g_bank
      assign lane_wr_en[j] = bank_wr_en[l + LANES * j];
      assign bist_fail[l + LANES * j] = lane_fail[j];
    end

    for (genvar r = 0; r < ROUNDS; r++) begin : g_claimed
      assign lane_claimed[r] = claimed[LANES * r + l];
    end

    otg_assoc_lane #(
      .LANES (LANES),
      .LANE  (l)
    ) u_lane (
      .clk             (clk),
      .test_mode       (test_mode),
      .enable          (busy_q),
      .bank_wr_en      (lane_wr_en),
      .bank_wr_addr    (bank_wr_addr),
      .bank_wr_data    (bank_wr_data),
      .bank_rd_en      (bank_rd_en),
      .bank_rd_addr    (bank_rd_addr),
      .read_sel        (read_sel_q[1]),
      .read_round      (diff_round_q),
      .in_range        (~issued_last_q[2] | last_round_lanes[l]),
      .claimed         (lane_claimed),
      .qx              (req_qx),
      .qy              (req_qy),
      .area            (req_area),
      .size_weight     (pass_cfg.size_weight),
      .gate            (pass_cfg.gate_dist2),
      .best_clear      (track_load),
      .best_load       (issued_q[7]),
      .best_load_round (best_round_q),
      .best_key        (best_key),
      .best_round      (best_round),
      .bist            (bist),
      .bist_fail       (lane_fail)
    );

    assign lane_key[l] = {best_key, best_round, LANE_BITS'(l)};
  end

  // Winner
  otg_assoc_tree #(
    .LANES (LANES)
  ) u_tree (
    .clk         (assoc_clk),
    .lane_key    (lane_key),
    .winner_hit  (resp_hit),
    .winner_cand (resp_cand)
  );

  // Claims
  always_ff @(posedge assoc_clk) begin
    if (!rst_n || pass_start) begin
      claimed <= '0;
    end else if (resp_valid & resp_hit) begin
      claimed[resp_cand] <= 1'b1;
    end
  end

  // Bank loads and track service never meet
  assert property (@(posedge clk) disable iff (!rst_n) !(bank_wr_valid & read_issue));

endmodule
