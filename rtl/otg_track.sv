// Track unit. Each pass serves the live tracks in priority order: a track's
// state is read in the cycle in which association takes its request, as early
// as the cycle before the previous track's answer, and when an answer comes
// back its update is done at once, between two searches. Births then fill the
// free slots, and the set is sent in slot order.
// Every job below owns the state memories alone, which lets a job use the read
// data for as long as it runs, because the wrappers hold it until the next read.
module otg_track
  import otg_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_mode,

  input  logic                  pass_start,
  input  logic [8:0]            pass_count,
  input  otg_cfg_t              pass_cfg,
  input  logic [15:0]           pass_seq,
  output logic                  list_release,

  output logic                  req_valid,
  input  logic                  req_ready,
  output logic [6:0]            req_track,
  output logic [13:0]           req_qx,
  output logic [13:0]           req_qy,
  output logic [14:0]           req_area,
  input  logic                  resp_valid,
  input  logic [6:0]            resp_track,
  input  logic                  resp_hit,
  input  logic [7:0]            resp_cand,
  input  logic [CANDIDATES-1:0] claimed,

  output logic                  rec_rd_valid,
  output logic [7:0]            rec_rd_index,
  input  otg_cand_t             rec_rd_data,

  output logic                  trk_valid,
  input  logic                  trk_ready,
  output otg_vector_t           trk_data,
  output logic                  trk_first,
  output logic                  trk_last,

  output logic [31:0]           assoc_cycles,
  output logic [9:0]            assoc_track_cycles,
  output logic                  assoc_done,
  output logic [7:0]            live_tracks,
  output logic                  track_overflow,

  input  otg_bist_t             bist,
  output logic [1:0]            bist_fail
);

  typedef enum logic [2:0] {
    PHASE_IDLE,
    PHASE_SETUP,
    PHASE_ASSOC,
    PHASE_BIRTH,
    PHASE_OUTPUT,
    PHASE_RELEASE
  } phase_t;

  typedef enum logic [1:0] {
    JOB_NONE,
    JOB_FETCH,
    JOB_UPDATE,
    JOB_OUTPUT
  } job_t;

  phase_t      phase_q;
  job_t        job_q;
  logic [2:0]  output_phase_q;
  logic        alpha_step_q;
  logic [3:0]  step_q;
  logic        setup_step_q;

  // Clock gate, open from pass start to release
  logic gclk;

  otg_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (~rst_n | pass_start | (phase_q != PHASE_IDLE)),
    .test_enable (test_mode),
    .gclk        (gclk)
  );

  // State memories
  logic        state_rd_en;
  logic [6:0]  state_rd_addr;
  logic        state_wr_en;
  logic [6:0]  state_wr_addr;
  logic [63:0] state_rdata [2];
  logic [63:0] state_wdata [2];

  otg_sram_128x64 #(
    .INDEX   (MACRO_TRACK),
    .SESSION (3)
  ) u_state_low (
    .clk       (clk),
    .test_mode (test_mode),
    .rd_en     (state_rd_en),
    .rd_addr   (state_rd_addr),
    .rdata     (state_rdata[0]),
    .wr_en     (state_wr_en),
    .wr_addr   (state_wr_addr),
    .wdata     (state_wdata[0]),
    .bist      (bist),
    .fail      (bist_fail[0])
  );

  otg_sram_128x64 #(
    .INDEX   (MACRO_TRACK + 1),
    .SESSION (3)
  ) u_state_high (
    .clk       (clk),
    .test_mode (test_mode),
    .rd_en     (state_rd_en),
    .rd_addr   (state_rd_addr),
    .rdata     (state_rdata[1]),
    .wr_en     (state_wr_en),
    .wr_addr   (state_wr_addr),
    .wdata     (state_wdata[1]),
    .bist      (bist),
    .fail      (bist_fail[1])
  );

  // Fields of the read word
  logic [17:0]        read_x;
  logic [17:0]        read_y;
  logic signed [15:0] read_vx;
  logic signed [15:0] read_vy;
  logic [11:0]        read_area_low;
  logic [11:0]        read_xmin;
  logic [11:0]        read_xmax;
  logic [11:0]        read_ymin;
  logic [11:0]        read_ymax;

  assign read_x = state_rdata[0][17:0];
  assign read_y = state_rdata[0][35:18];
  assign read_vx = state_rdata[0][51:36];
  assign read_area_low = state_rdata[0][63:52];
  assign read_vy = state_rdata[1][15:0];
  assign read_xmin = state_rdata[1][27:16];
  assign read_xmax = state_rdata[1][39:28];
  assign read_ymin = state_rdata[1][51:40];
  assign read_ymax = state_rdata[1][63:52];

  // Slot state kept in flops: the fields do not all fit the 128-bit word
  logic [TRACKS-1:0] live_q;
  logic [3:0]        confidence_q [TRACKS];
  logic [3:0]        misses_q [TRACKS];
  logic [2:0]        area_high_q [TRACKS];
  logic [7:0]        live_count_q;

  // Pass settings
  logic [8:0]             count_q;
  logic [15:0]            seq_q;
  logic [15:0]            prev_seq_q;
  logic                   seen_pass_q;
  logic [2:0]             interval_q;

  // Own copies of the interval for each predictor and for the miss count, to
  // keep the pass-wide register's fan-out off the adder paths
  logic [2:0]             interval_x_q;
  logic [2:0]             interval_y_q;
  logic [2:0]             interval_miss_q;
  logic [7:0]             alpha_q;
  logic [7:0]             beta_q;
  logic [15:0]            gain_q;
  logic [3:0]             miss_limit_q;
  logic [2:0]             phase_count_q;
  logic [MAX_PHASES-1:0][7:0] phase_step_q;
  logic [15:0]            seq_distance;
  logic [15:0]            gain_high;
  logic [15:0]            gain_low;
  logic [15:0]            gain_high_q;
  logic [15:0]            gain_low_q;
  logic [2:0]             phase_count;

  // Phase counts outside 1 to 5 are taken as the nearest legal one
  always_comb begin
    if (pass_cfg.phase_count == 3'd0) begin
      phase_count = 3'd1;
    end else if (pass_cfg.phase_count > 3'(MAX_PHASES)) begin
      phase_count = 3'(MAX_PHASES);
    end else begin
      phase_count = pass_cfg.phase_count;
    end
  end

  assign seq_distance = seq_q - prev_seq_q;

  // BETA * RECIP(k), as two halves of shifts and adds for each interval.
  // The halves are added a cycle later, long before the first update.
  logic [15:0] beta_wide;

  assign beta_wide = {8'b0, beta_q};

  always_comb begin
    gain_low = '0;
    case (interval_q)
      3'd1: gain_high = beta_wide << 8;
      3'd2: gain_high = beta_wide << 7;
      3'd3: begin
        gain_high = (beta_wide << 6) + (beta_wide << 4);
        gain_low = (beta_wide << 2) + beta_wide;
      end
      3'd4: gain_high = beta_wide << 6;
      3'd5: begin
        gain_high = (beta_wide << 5) + (beta_wide << 4);
        gain_low = (beta_wide << 1) + beta_wide;
      end
      3'd6: begin
        gain_high = (beta_wide << 5) + (beta_wide << 3);
        gain_low = beta_wide << 1;
      end
      default: begin
        gain_high = beta_wide << 5;
        gain_low = beta_wide << 2;
      end
    endcase
  end

  // Picker: priority order in association, slot order in output, free slots in birth
  logic [TRACKS-1:0] remaining_q;
  logic [3:0]        level_q;
  logic              first_level_q;
  logic              exhausted_q;
  logic              first_any;
  logic [6:0]        first_index;
  logic              pick_any_q;
  logic [6:0]        pick_slot_q;
  logic              pick_fresh_q;
  logic              pick_take;
  logic              pick_reload;
  logic              birth_alloc;
  logic [TRACKS-1:0] level_match;
  logic [3:0]        level_next;

  // The free slots are loaded into remaining_q for the birth phase, so the
  // picker reads one register in every phase and its wide input needs no select.
  otg_track_first #(
    .WIDTH (TRACKS)
  ) u_first (
    .bits  (remaining_q),
    .any   (first_any),
    .index (first_index)
  );

  assign level_next = level_q - 4'd1;

  always_comb begin
    for (int s = 0; s < TRACKS; s++) begin
      level_match[s] = live_q[s] & (confidence_q[s] == level_next);
    end
  end

  // Requests and responses
  logic [14:0] request_area_q;
  logic [1:0]  outstanding_q;
  logic [1:0]  answer_count_q;
  logic [6:0]  answer_track_q [2];
  logic        answer_hit_q [2];
  logic [7:0]  answer_cand_q [2];
  logic        request_taken;
  logic        answer_pop;

  // A request is the state read of its track, so association takes the
  // operands five cycles later, straight from the prediction, in the fetch
  // job's last step. At most two tracks are between request and update, the
  // size of the answer queue.
  assign req_valid = (phase_q == PHASE_ASSOC) & (job_q == JOB_NONE) & pick_fresh_q & pick_any_q
                   & (outstanding_q != 2'd2);
  assign req_track = pick_slot_q;
  assign req_area = request_area_q;
  assign request_taken = req_valid & req_ready;

  // Association cycle count
  logic        assoc_running_q;
  logic [15:0] assoc_count_q;
  logic [15:0] assoc_cycles_q;
  logic        assoc_done_q;

  assign assoc_cycles = {16'b0, assoc_cycles_q};
  assign assoc_done = assoc_done_q;

  // Job context
  logic [6:0]         job_slot_q;
  logic [6:0]         lookup_slot_q;
  logic               job_hit_q;
  logic [7:0]         job_cand_q;
  logic [3:0]         job_confidence_q;
  logic [3:0]         job_misses_q;
  logic signed [18:0] residual_x_q;
  logic signed [18:0] residual_y_q;
  logic [17:0]        new_x_q;
  logic [17:0]        new_y_q;
  logic [15:0]        new_vx_q;
  logic [15:0]        new_vy_q;

  // Prediction from the read word
  logic [17:0] predicted_x;
  logic [17:0] predicted_y;

  otg_track_predict u_predict_x (
    .clk       (gclk),
    .interval  (interval_x_q),
    .position  (read_x),
    .velocity  (read_vx),
    .predicted (predicted_x)
  );

  otg_track_predict u_predict_y (
    .clk       (gclk),
    .interval  (interval_y_q),
    .position  (read_y),
    .velocity  (read_vy),
    .predicted (predicted_y)
  );

  assign req_qx = predicted_x[17:4];
  assign req_qy = predicted_y[17:4];

  // Multipliers, one per axis, shared by update and output
  logic               advance;
  logic signed [18:0] multiplicand_x;
  logic signed [18:0] multiplicand_y;
  logic [15:0]        multiplier;
  logic signed [34:0] product_x;
  logic signed [34:0] product_y;
  logic [2:0]         phase_index_q;
  logic [7:0]         phase_step_current_q;

  assign advance = ~trk_valid | trk_ready;

  // The step of the current phase is kept in a register that follows
  // phase_index_q, to keep the phase select off the multiplier inputs.
  logic [7:0] next_phase_step;

  always_comb begin
    case (phase_index_q)
      3'd0: next_phase_step = phase_step_q[1];
      3'd1: next_phase_step = phase_step_q[2];
      3'd2: next_phase_step = phase_step_q[3];
      default: next_phase_step = phase_step_q[4];
    endcase
  end

  // The output phase flag has one copy per operand, since each drives a
  // wide select in front of the multipliers.
  always_comb begin
    multiplicand_x = output_phase_q[0] ? 19'(read_vx) : residual_x_q;
    multiplicand_y = output_phase_q[1] ? 19'(read_vy) : residual_y_q;
    if (output_phase_q[2]) begin
      multiplier = {8'b0, phase_step_current_q};
    end else begin
      multiplier = alpha_step_q ? {8'b0, alpha_q} : gain_q;
    end
  end

  otg_track_mul u_mul_x (
    .clk          (gclk),
    .enable       (advance),
    .multiplicand (multiplicand_x),
    .multiplier   (multiplier),
    .product      (product_x)
  );

  otg_track_mul u_mul_y (
    .clk          (gclk),
    .enable       (advance),
    .multiplicand (multiplicand_y),
    .multiplier   (multiplier),
    .product      (product_y)
  );

  // Update arithmetic
  logic [17:0] moved_x;
  logic [17:0] moved_y;
  logic [19:0] velocity_x;
  logic [19:0] velocity_y;
  logic [4:0]  misses_sum;
  logic [3:0]  misses_next;

  // The moved position lies between the prediction and the candidate, both in
  // range, so it needs no clamp and an 18-bit sum is exact.
  assign moved_x = predicted_x + product_x[25:8];
  assign moved_y = predicted_y + product_y[25:8];
  assign velocity_x = {{4{read_vx[15]}}, read_vx} + {product_x[34], product_x[34:16]};
  assign velocity_y = {{4{read_vy[15]}}, read_vy} + {product_y[34], product_y[34:16]};
  assign misses_sum = {1'b0, job_misses_q} + {2'b0, interval_miss_q};
  assign misses_next = misses_sum[4] ? 4'd15 : misses_sum[3:0];

  function automatic logic [15:0] clamp_velocity(input logic [19:0] value);
    if (value[19] & ~(&value[18:15])) begin
      return 16'h8000;
    end else if (~value[19] & (|value[18:15])) begin
      return 16'h7FFF;
    end else begin
      return value[15:0];
    end
  endfunction

  // Birth scan
  logic [8:0] birth_index_q;
  logic [7:0][7:0] birth_next_q;
  logic [7:0]      birth_part;
  logic       birth_unclaimed_q;
  logic       birth_step;
  logic       birth_scan_done_q;
  logic       overflow_q;
  logic [3:0] birth_valid_q;
  logic [6:0] birth_slot_q [4];
  logic       birth_unclaimed;
  logic       birth_end;

  assign birth_unclaimed = birth_unclaimed_q;
  assign birth_alloc = (phase_q == PHASE_BIRTH) & ~birth_scan_done_q & (birth_index_q != count_q)
                     & birth_unclaimed & pick_fresh_q & pick_any_q;
  assign birth_end = (phase_q == PHASE_BIRTH) & birth_scan_done_q & (birth_valid_q == 4'b0);

  // Output pipeline beside the multipliers
  logic [2:0] out_valid_q;
  logic [2:0] out_phase_q [3];
  logic [2:0] out_first_q;
  logic [2:0] out_last_q;
  logic       out_first_pending_q;
  logic       out_last_track_q;
  logic       out_issue;
  logic       out_null_q;

  assign out_issue = (job_q == JOB_OUTPUT) & (step_q == 4'd3) & advance & (phase_index_q != phase_count_q);

  // Job starts
  logic assoc_end;
  logic start_fetch;
  logic start_update;
  logic start_output;

  assign start_fetch = request_taken;
  assign start_update = (phase_q == PHASE_ASSOC) & (job_q == JOB_NONE) & ~start_fetch & (answer_count_q != 2'd0);
  assign start_output = (phase_q == PHASE_OUTPUT) & (job_q == JOB_NONE) & pick_fresh_q & pick_any_q & ~out_null_q;
  assign assoc_end = (phase_q == PHASE_ASSOC) & exhausted_q & (job_q == JOB_NONE) & (outstanding_q == 2'd0);
  assign pick_take = start_fetch | start_output;
  assign answer_pop = start_update;
  assign pick_reload = (phase_q == PHASE_ASSOC) & pick_fresh_q & ~pick_any_q & ~exhausted_q;

  // Memory ports
  always_comb begin
    state_rd_en = 1'b0;
    state_rd_addr = pick_slot_q;
    if (pick_take) begin
      state_rd_en = 1'b1;
    end
    if (start_update) begin
      state_rd_en = 1'b1;
      state_rd_addr = answer_track_q[0];
    end
  end

  always_comb begin
    state_wr_en = 1'b0;
    state_wr_addr = job_slot_q;
    state_wdata[0] = {read_area_low, read_vx, predicted_y, predicted_x};
    state_wdata[1] = state_rdata[1];
    if ((job_q == JOB_UPDATE) & (step_q == 4'd5) & ~job_hit_q) begin
      state_wr_en = 1'b1;
    end
    if ((job_q == JOB_UPDATE) & (step_q == 4'd11)) begin
      state_wr_en = 1'b1;
      state_wdata[0] = {rec_rd_data.area[11:0], new_vx_q, new_y_q, new_x_q};
      state_wdata[1] = {rec_rd_data.ymax, rec_rd_data.ymin, rec_rd_data.xmax, rec_rd_data.xmin, new_vy_q};
    end
    if (birth_valid_q[3]) begin
      state_wr_en = 1'b1;
      state_wr_addr = birth_slot_q[3];
      state_wdata[0] = {rec_rd_data.area[11:0], 16'b0, rec_rd_data.cy, 4'b0, rec_rd_data.cx, 4'b0};
      state_wdata[1] = {rec_rd_data.ymax, rec_rd_data.ymin, rec_rd_data.xmax, rec_rd_data.xmin, 16'b0};
    end
  end

  // Record reads leave from a register, so the data comes four cycles after the decision
  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      rec_rd_valid <= 1'b0;
    end else begin
      rec_rd_valid <= ((job_q == JOB_UPDATE) & job_hit_q & ((step_q == 4'd1) | (step_q == 4'd7))) | birth_alloc;
    end
    rec_rd_index <= birth_alloc ? birth_index_q[7:0] : job_cand_q;
  end

  // Pass sequence
  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      phase_q <= PHASE_IDLE;
      output_phase_q <= '0;
      setup_step_q <= 1'b0;
      seen_pass_q <= 1'b0;
      prev_seq_q <= '0;
      interval_q <= 3'd1;
      interval_x_q <= 3'd1;
      interval_y_q <= 3'd1;
      interval_miss_q <= 3'd1;
      list_release <= 1'b0;
      assoc_done_q <= 1'b0;
      track_overflow <= 1'b0;
      live_tracks <= '0;
    end else begin
      list_release <= 1'b0;
      assoc_done_q <= 1'b0;
      track_overflow <= 1'b0;
      case (phase_q)
        PHASE_IDLE: begin
          if (pass_start) begin
            phase_q <= PHASE_SETUP;
            setup_step_q <= 1'b0;
          end
        end
        PHASE_SETUP: begin
          setup_step_q <= 1'b1;
          if (!setup_step_q) begin
            if (!seen_pass_q) begin
              interval_q <= 3'd1;
              interval_x_q <= 3'd1;
              interval_y_q <= 3'd1;
              interval_miss_q <= 3'd1;
            end else if ((seq_distance[15:3] != 13'b0) | (seq_distance[2:0] == 3'b0)) begin
              interval_q <= 3'd7;
              interval_x_q <= 3'd7;
              interval_y_q <= 3'd7;
              interval_miss_q <= 3'd7;
            end else begin
              interval_q <= seq_distance[2:0];
              interval_x_q <= seq_distance[2:0];
              interval_y_q <= seq_distance[2:0];
              interval_miss_q <= seq_distance[2:0];
            end
            seen_pass_q <= 1'b1;
            prev_seq_q <= seq_q;
          end else begin
            phase_q <= PHASE_ASSOC;
          end
        end
        PHASE_ASSOC: begin
          if (assoc_end) begin
            assoc_done_q <= 1'b1;
            phase_q <= PHASE_BIRTH;
          end
        end
        PHASE_BIRTH: begin
          if (birth_end) begin
            track_overflow <= overflow_q;
            live_tracks <= live_count_q;
            phase_q <= PHASE_OUTPUT;
            output_phase_q <= '1;
          end
        end
        PHASE_OUTPUT: begin
          if (trk_valid & trk_ready & trk_last) begin
            list_release <= 1'b1;
            phase_q <= PHASE_RELEASE;
            output_phase_q <= '0;
          end
        end
        default: begin
          phase_q <= PHASE_IDLE;
        end
      endcase
    end
  end

  // Pass settings, taken at pass start
  always_ff @(posedge gclk) begin
    if ((phase_q == PHASE_IDLE) & pass_start) begin
      count_q <= pass_count;
      seq_q <= pass_seq;
      alpha_q <= pass_cfg.alpha;
      beta_q <= pass_cfg.beta;
      miss_limit_q <= pass_cfg.miss_limit;
      phase_count_q <= phase_count;
      phase_step_q <= pass_cfg.phase_step;
    end
    if ((phase_q == PHASE_SETUP) & setup_step_q) begin
      gain_high_q <= gain_high;
      gain_low_q <= gain_low;
    end
    gain_q <= gain_high_q + gain_low_q;
  end

  // Picker
  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      remaining_q <= '0;
      level_q <= '0;
      first_level_q <= 1'b1;
      exhausted_q <= 1'b1;
      pick_fresh_q <= 1'b0;
    end else begin
      pick_any_q <= first_any;
      pick_slot_q <= first_index;
      pick_fresh_q <= ~(pick_take | pick_reload | birth_alloc) & (phase_q != PHASE_SETUP) & ~assoc_end & ~birth_end;
      if ((phase_q == PHASE_SETUP) & setup_step_q) begin
        remaining_q <= '0;
        level_q <= 4'd0;
        first_level_q <= 1'b1;
        exhausted_q <= 1'b0;
      end else if (pick_take | birth_alloc) begin
        remaining_q[pick_slot_q] <= 1'b0;
      end else if (assoc_end) begin
        remaining_q <= ~live_q;
      end else if (pick_reload) begin
        if ((level_q == 4'd0) & ~first_level_q) begin
          exhausted_q <= 1'b1;
        end else begin
          level_q <= level_next;
          remaining_q <= level_match;
          first_level_q <= 1'b0;
        end
      end else if (birth_end) begin
        remaining_q <= live_q;
      end
    end
  end

  // Requests and answers
  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      outstanding_q <= '0;
      answer_count_q <= '0;
    end else begin
      if (request_taken & ~answer_pop) begin
        outstanding_q <= outstanding_q + 2'd1;
      end else if (~request_taken & answer_pop) begin
        outstanding_q <= outstanding_q - 2'd1;
      end
      if (resp_valid & ~answer_pop) begin
        answer_count_q <= answer_count_q + 2'd1;
      end else if (~resp_valid & answer_pop) begin
        answer_count_q <= answer_count_q - 2'd1;
      end
    end
  end

  always_ff @(posedge gclk) begin
    if ((job_q == JOB_FETCH) & (step_q == 4'd3)) begin
      request_area_q <= {area_high_q[job_slot_q], read_area_low};
    end
    if (answer_pop) begin
      answer_track_q[0] <= answer_track_q[1];
      answer_hit_q[0] <= answer_hit_q[1];
      answer_cand_q[0] <= answer_cand_q[1];
    end
    if (resp_valid) begin
      if ((answer_count_q == 2'd0) | ((answer_count_q == 2'd1) & answer_pop)) begin
        answer_track_q[0] <= resp_track;
        answer_hit_q[0] <= resp_hit;
        answer_cand_q[0] <= resp_cand;
      end else begin
        answer_track_q[1] <= resp_track;
        answer_hit_q[1] <= resp_hit;
        answer_cand_q[1] <= resp_cand;
      end
    end
  end

  // Association cycles, from the first state read to the last answer
  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      assoc_running_q <= 1'b0;
      assoc_count_q <= '0;
      assoc_cycles_q <= '0;
    end else begin
      if ((phase_q == PHASE_SETUP) & setup_step_q) begin
        assoc_running_q <= 1'b0;
        assoc_cycles_q <= '0;
      end else if (start_fetch & ~assoc_running_q) begin
        assoc_running_q <= 1'b1;
        assoc_count_q <= 16'd1;
      end else if (assoc_running_q & (assoc_count_q != 16'hFFFF)) begin
        assoc_count_q <= assoc_count_q + 16'd1;
      end
      if (resp_valid) begin
        assoc_cycles_q <= assoc_count_q;
      end
      if (assoc_end) begin
        assoc_running_q <= 1'b0;
      end
    end
  end

  // Longest track of the pass, from its state read to its claim
  // Answers come back in request order and at most two requests are out, so two
  // stamps of a free-running count are enough. Both the read and the claim cycle count.
  logic [9:0] track_clock_q;
  logic [9:0] track_stamp_q [2];
  logic [1:0] track_flight_q;
  logic [9:0] track_time;
  logic [9:0] track_worst_q;

  assign track_time = track_clock_q - track_stamp_q[0] + 10'd1;
  assign assoc_track_cycles = track_worst_q;

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      track_clock_q <= '0;
      track_stamp_q[0] <= '0;
      track_stamp_q[1] <= '0;
      track_flight_q <= '0;
      track_worst_q <= '0;
    end else begin
      track_clock_q <= track_clock_q + 10'd1;
      case ({start_fetch, resp_valid})
        2'b10: begin
          track_stamp_q[track_flight_q[0]] <= track_clock_q;
          track_flight_q <= track_flight_q + 2'd1;
        end
        2'b01: begin
          track_stamp_q[0] <= track_stamp_q[1];
          track_flight_q <= track_flight_q - 2'd1;
        end
        2'b11: begin
          if (track_flight_q == 2'd2) begin
            track_stamp_q[0] <= track_stamp_q[1];
            track_stamp_q[1] <= track_clock_q;
          end else begin
            track_stamp_q[0] <= track_clock_q;
          end
        end
        default: ;
      endcase
      if ((phase_q == PHASE_SETUP) & setup_step_q) begin
        track_worst_q <= '0;
      end else if (resp_valid & (track_time > track_worst_q)) begin
        track_worst_q <= track_time;
      end
    end
  end

  // Jobs
  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      alpha_step_q <= 1'b0;
    end else begin
      alpha_step_q <= (job_q == JOB_UPDATE) & (step_q == 4'd5) & job_hit_q;
    end
  end

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      job_q <= JOB_NONE;
      step_q <= '0;
    end else if (start_fetch) begin
      job_q <= JOB_FETCH;
      step_q <= 4'd1;
    end else if (start_update) begin
      job_q <= JOB_UPDATE;
      step_q <= 4'd1;
    end else if (start_output) begin
      job_q <= JOB_OUTPUT;
      step_q <= 4'd1;
    end else begin
      case (job_q)
        JOB_FETCH: begin
          if (step_q == 4'd5) begin
            job_q <= JOB_NONE;
          end else begin
            step_q <= step_q + 4'd1;
          end
        end
        JOB_UPDATE: begin
          if ((step_q == 4'd11) | ((step_q == 4'd5) & ~job_hit_q)) begin
            job_q <= JOB_NONE;
          end else begin
            step_q <= step_q + 4'd1;
          end
        end
        JOB_OUTPUT: begin
          if (step_q != 4'd3) begin
            step_q <= step_q + 4'd1;
          end else if ((phase_index_q == phase_count_q) & (out_valid_q == 3'b0)) begin
            job_q <= JOB_NONE;
          end
        end
        default: begin
          step_q <= '0;
        end
      endcase
    end
  end

  always_ff @(posedge gclk) begin
    if (pick_take) begin
      job_slot_q <= pick_slot_q;
      lookup_slot_q <= pick_slot_q;
    end
    if (start_update) begin
      job_slot_q <= answer_track_q[0];
      lookup_slot_q <= answer_track_q[0];
      job_hit_q <= answer_hit_q[0];
      job_cand_q <= answer_cand_q[0];
    end

    // The slot fields are looked up in the job's first step, from a copy of
    // the slot register, to keep the 128-way selects off the picker path.
    // Nothing writes them before the job's own step 5.
    if ((job_q != JOB_NONE) & (step_q == 4'd1)) begin
      job_misses_q <= misses_q[lookup_slot_q];
      job_confidence_q <= confidence_q[lookup_slot_q];
    end
    if ((job_q == JOB_UPDATE) & (step_q == 4'd5)) begin
      residual_x_q <= $signed({1'b0, rec_rd_data.cx, 4'b0}) - $signed({1'b0, predicted_x});
      residual_y_q <= $signed({1'b0, rec_rd_data.cy, 4'b0}) - $signed({1'b0, predicted_y});
    end
    if ((job_q == JOB_UPDATE) & (step_q == 4'd9)) begin
      new_x_q <= moved_x;
      new_y_q <= moved_y;
    end
    if ((job_q == JOB_UPDATE) & (step_q == 4'd10)) begin
      new_vx_q <= clamp_velocity(velocity_x);
      new_vy_q <= clamp_velocity(velocity_y);
    end
  end

  // Slot state
  logic retire;

  assign retire = (job_q == JOB_UPDATE) & (step_q == 4'd5) & ~job_hit_q & (misses_next > miss_limit_q);

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      live_q <= '0;
      live_count_q <= '0;
    end else begin
      if (retire) begin
        live_q[job_slot_q] <= 1'b0;
        live_count_q <= live_count_q - 8'd1;
      end
      if (birth_alloc) begin
        live_q[pick_slot_q] <= 1'b1;
        live_count_q <= live_count_q + 8'd1;
      end
    end
  end

  always_ff @(posedge gclk) begin
    if ((job_q == JOB_UPDATE) & (step_q == 4'd5) & ~job_hit_q) begin
      misses_q[job_slot_q] <= misses_next;
    end
    if ((job_q == JOB_UPDATE) & (step_q == 4'd11)) begin
      misses_q[job_slot_q] <= 4'd0;
      confidence_q[job_slot_q] <= (job_confidence_q == 4'd15) ? 4'd15 : job_confidence_q + 4'd1;
      area_high_q[job_slot_q] <= rec_rd_data.area[14:12];
    end
    if (birth_valid_q[3]) begin
      misses_q[birth_slot_q[3]] <= 4'd0;
      confidence_q[birth_slot_q[3]] <= 4'd1;
      area_high_q[birth_slot_q[3]] <= rec_rd_data.area[14:12];
    end
  end

  // Birth scan
  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      birth_index_q <= '0;
      birth_scan_done_q <= 1'b0;
      overflow_q <= 1'b0;
      birth_valid_q <= '0;
    end else begin
      birth_valid_q <= {birth_valid_q[2:0], birth_alloc};
      if (assoc_end) begin
        birth_index_q <= '0;
        birth_scan_done_q <= 1'b0;
        overflow_q <= 1'b0;
      end else if (phase_q == PHASE_BIRTH) begin
        if (birth_index_q == count_q) begin
          birth_scan_done_q <= 1'b1;
        end else if (birth_step) begin
          birth_index_q <= birth_index_q + 9'd1;
        end else if (pick_fresh_q & ~pick_any_q) begin
          overflow_q <= 1'b1;
          birth_scan_done_q <= 1'b1;
        end
      end
    end
  end

  // Claimed bit of the scanned candidate
  // The bit for the next index is looked up a cycle ahead, from a register
  // that holds the index plus one, because claimed no longer changes once
  // association has ended.
  assign birth_step = (phase_q == PHASE_BIRTH) & (birth_index_q != count_q) & (~birth_unclaimed | birth_alloc);

  // Each eighth of the 256-way select has its own copy of the index.
  for (genvar q = 0; q < 8; q++) begin : g_birth_part
    assign birth_part[q] = claimed[32 * q + 32'(birth_next_q[q][4:0])];

    always_ff @(posedge gclk) begin
      if (assoc_end) begin
        birth_next_q[q] <= 8'd1;
      end else if (birth_step) begin
        birth_next_q[q] <= birth_next_q[q] + 8'd1;
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (assoc_end) begin
      birth_unclaimed_q <= ~claimed[0];
    end else if (birth_step) begin
      birth_unclaimed_q <= ~birth_part[birth_next_q[0][7:5]];
    end
  end

  always_ff @(posedge gclk) begin
    birth_slot_q[0] <= pick_slot_q;
    birth_slot_q[1] <= birth_slot_q[0];
    birth_slot_q[2] <= birth_slot_q[1];
    birth_slot_q[3] <= birth_slot_q[2];
  end

  // Output: phases of one track at a time, held under back-pressure
  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      out_valid_q <= '0;
      out_first_q <= '0;
      out_last_q <= '0;
      out_first_pending_q <= 1'b0;
      out_last_track_q <= 1'b0;
      out_null_q <= 1'b0;
      phase_index_q <= '0;
      trk_valid <= 1'b0;
      trk_first <= 1'b0;
      trk_last <= 1'b0;
    end else begin
      if (birth_end) begin
        out_first_pending_q <= 1'b1;
        out_null_q <= (live_count_q == 8'd0);
      end
      if (start_output) begin
        phase_index_q <= '0;
      end
      if ((job_q == JOB_OUTPUT) & (step_q == 4'd2)) begin
        out_last_track_q <= ~pick_any_q;
      end
      if (out_issue) begin
        phase_index_q <= phase_index_q + 3'd1;
        out_first_pending_q <= 1'b0;
      end
      if (advance) begin
        out_valid_q <= {out_valid_q[1:0], out_issue};
        out_first_q <= {out_first_q[1:0], out_first_pending_q & (phase_index_q == 3'd0)};
        out_last_q <= {out_last_q[1:0], out_last_track_q & (phase_index_q == phase_count_q - 3'd1)};
        trk_valid <= out_valid_q[2];
        trk_first <= out_first_q[2];
        trk_last <= out_last_q[2];
      end
      if ((phase_q == PHASE_OUTPUT) & out_null_q & ~trk_valid) begin
        trk_valid <= 1'b1;
        trk_first <= 1'b1;
        trk_last <= 1'b1;
        out_null_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (start_output) begin
      phase_step_current_q <= phase_step_q[0];
    end else if (out_issue) begin
      phase_step_current_q <= next_phase_step;
    end
  end

  always_ff @(posedge gclk) begin
    if (advance) begin
      out_phase_q[0] <= phase_index_q;
      out_phase_q[1] <= out_phase_q[0];
      out_phase_q[2] <= out_phase_q[1];
    end
  end

  always_ff @(posedge gclk) begin
    if ((phase_q == PHASE_OUTPUT) & out_null_q & ~trk_valid) begin
      trk_data <= '0;
      trk_data.id <= NULL_ID;
    end else if (advance & out_valid_q[2]) begin
      // A 16-bit velocity times 255, shifted by 11, fits 13 bits, so the vector needs no clamp
      trk_data.dropped <= 1'b0;
      trk_data.confidence <= job_confidence_q;
      trk_data.phase <= out_phase_q[2];
      trk_data.vy <= product_y[24:11];
      trk_data.vx <= product_x[24:11];
      trk_data.ymax <= {read_ymax, 1'b1};
      trk_data.xmax <= {read_xmax, 1'b1};
      trk_data.ymin <= {read_ymin, 1'b0};
      trk_data.xmin <= {read_xmin, 1'b0};
      trk_data.id <= {1'b0, job_slot_q};
    end
  end

endmodule
