// Core status counters and interrupt events
//
// Unit pulses are registered once where they arrive, and the counters add
// them in the next cycle, saturating at all ones. status_capture follows a
// set's end or a self-test end by two cycles, so the copy taken on it already
// holds that set's own count.
module otg_counters
  import otg_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              test_mode,

  input  logic              sof_taken,
  input  logic              sof_dropped,
  input  logic              frame_cut,
  input  logic              frame_overrun,
  input  logic              extra_beat,
  input  logic              list_close,
  input  logic [8:0]        list_count,
  input  logic              list_dropped,
  input  logic              label_overflow,
  input  logic              cand_overflow,
  input  logic              track_overflow,
  input  logic              assoc_done,
  input  logic [31:0]       assoc_cycles,
  input  logic [9:0]        assoc_track_cycles,
  input  logic [7:0]        live_tracks,
  input  logic              set_done,
  input  logic              latency_valid,
  input  logic [31:0]       vector_latency,
  input  logic              mbist_done,

  output otg_status_t       status,
  output logic              status_capture,
  output logic [EVENTS-1:0] events
);

  function automatic logic [31:0] saturating_add(input logic [31:0] value,
                                                 input logic [1:0]  amount);
    logic [32:0] sum;
    sum = {1'b0, value} + {31'b0, amount};
    return sum[32] ? '1 : sum[31:0];
  endfunction

  // Input pulses
  logic sof_taken_q;
  logic sof_dropped_q;
  logic frame_cut_q;
  logic frame_overrun_q;
  logic extra_beat_q;
  logic list_dropped_q;
  logic label_overflow_q;
  logic cand_overflow_q;
  logic track_overflow_q;
  logic set_done_q;
  logic mbist_done_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sof_taken_q <= 1'b0;
      sof_dropped_q <= 1'b0;
      frame_cut_q <= 1'b0;
      frame_overrun_q <= 1'b0;
      extra_beat_q <= 1'b0;
      list_dropped_q <= 1'b0;
      label_overflow_q <= 1'b0;
      cand_overflow_q <= 1'b0;
      track_overflow_q <= 1'b0;
      set_done_q <= 1'b0;
      mbist_done_q <= 1'b0;
    end else begin
      sof_taken_q <= sof_taken;
      sof_dropped_q <= sof_dropped;
      frame_cut_q <= frame_cut;
      frame_overrun_q <= frame_overrun;
      extra_beat_q <= extra_beat;
      list_dropped_q <= list_dropped;
      label_overflow_q <= label_overflow;
      cand_overflow_q <= cand_overflow;
      track_overflow_q <= track_overflow;
      set_done_q <= set_done;
      mbist_done_q <= mbist_done;
    end
  end

  // Counters and last values
  logic [1:0] frames_started;
  logic [1:0] frames_lost;

  assign frames_started = {1'b0, sof_taken_q} + {1'b0, sof_dropped_q};
  assign frames_lost = {1'b0, sof_dropped_q} + {1'b0, frame_cut_q} + {1'b0, frame_overrun_q};

  // Counter groups, each on a gate opened by its own events
  // A counter adds zero in a cycle without an event, so the closed gate
  // leaves it exactly as the running clock would.
  logic [31:0] frames_in;
  logic [31:0] frames_dropped;
  logic [31:0] lists_dropped;
  logic [31:0] label_overflows;
  logic [31:0] candidate_overflows;
  logic [31:0] track_overflows;
  logic [31:0] sets_out;
  logic [31:0] extra_beats;
  logic [31:0] assoc_cycles_q;
  logic [9:0]  assoc_track_cycles_q;
  logic [31:0] vector_latency_q;
  logic [7:0]  live_tracks_q;
  logic [8:0]  candidates_q;

  logic frames_clk;
  logic overflows_clk;
  logic sets_clk;
  logic extra_clk;
  logic assoc_clk;
  logic latency_clk;

  otg_clock_gate u_gate_frames (
    .clk         (clk),
    .enable      (~rst_n | sof_taken_q | sof_dropped_q | frame_cut_q | frame_overrun_q),
    .test_enable (test_mode),
    .gclk        (frames_clk)
  );

  always_ff @(posedge frames_clk) begin
    if (!rst_n) begin
      frames_in <= '0;
      frames_dropped <= '0;
    end else begin
      frames_in <= saturating_add(frames_in, frames_started);
      frames_dropped <= saturating_add(frames_dropped, frames_lost);
    end
  end

  otg_clock_gate u_gate_overflows (
    .clk         (clk),
    .enable      (~rst_n | list_dropped_q | label_overflow_q | cand_overflow_q | track_overflow_q),
    .test_enable (test_mode),
    .gclk        (overflows_clk)
  );

  always_ff @(posedge overflows_clk) begin
    if (!rst_n) begin
      lists_dropped <= '0;
      label_overflows <= '0;
      candidate_overflows <= '0;
      track_overflows <= '0;
    end else begin
      lists_dropped <= saturating_add(lists_dropped, {1'b0, list_dropped_q});
      label_overflows <= saturating_add(label_overflows, {1'b0, label_overflow_q});
      candidate_overflows <= saturating_add(candidate_overflows, {1'b0, cand_overflow_q});
      track_overflows <= saturating_add(track_overflows, {1'b0, track_overflow_q});
    end
  end

  otg_clock_gate u_gate_sets (
    .clk         (clk),
    .enable      (~rst_n | set_done_q),
    .test_enable (test_mode),
    .gclk        (sets_clk)
  );

  always_ff @(posedge sets_clk) begin
    if (!rst_n) begin
      sets_out <= '0;
    end else begin
      sets_out <= saturating_add(sets_out, {1'b0, set_done_q});
    end
  end

  otg_clock_gate u_gate_extra (
    .clk         (clk),
    .enable      (~rst_n | extra_beat_q),
    .test_enable (test_mode),
    .gclk        (extra_clk)
  );

  always_ff @(posedge extra_clk) begin
    if (!rst_n) begin
      extra_beats <= '0;
    end else begin
      extra_beats <= saturating_add(extra_beats, {1'b0, extra_beat_q});
    end
  end

  // Last values
  otg_clock_gate u_gate_assoc (
    .clk         (clk),
    .enable      (~rst_n | assoc_done),
    .test_enable (test_mode),
    .gclk        (assoc_clk)
  );

  always_ff @(posedge assoc_clk) begin
    if (!rst_n) begin
      assoc_cycles_q <= '0;
      assoc_track_cycles_q <= '0;
    end else begin
      assoc_cycles_q <= assoc_cycles;
      assoc_track_cycles_q <= assoc_track_cycles;
    end
  end

  otg_clock_gate u_gate_latency (
    .clk         (clk),
    .enable      (~rst_n | latency_valid),
    .test_enable (test_mode),
    .gclk        (latency_clk)
  );

  always_ff @(posedge latency_clk) begin
    if (!rst_n) begin
      vector_latency_q <= '0;
    end else begin
      vector_latency_q <= vector_latency;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      live_tracks_q <= '0;
      candidates_q <= '0;
    end else begin
      live_tracks_q <= live_tracks;
      if (list_close) begin
        candidates_q <= list_count;
      end
    end
  end

  always_comb begin
    status.frames_in = frames_in;
    status.frames_dropped = frames_dropped;
    status.lists_dropped = lists_dropped;
    status.label_overflows = label_overflows;
    status.candidate_overflows = candidate_overflows;
    status.track_overflows = track_overflows;
    status.sets_out = sets_out;
    status.extra_beats = extra_beats;
    status.assoc_cycles = assoc_cycles_q;
    status.assoc_track_cycles = assoc_track_cycles_q;
    status.vector_latency = vector_latency_q;
    status.live_tracks = live_tracks_q;
    status.candidates = candidates_q;
  end

  // Copy request to the fabric side
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status_capture <= 1'b0;
    end else begin
      status_capture <= set_done_q | mbist_done_q;
    end
  end

  // Event bits
  always_comb begin
    events = '0;
    events[EV_SET_DONE] = set_done_q;
    events[EV_INPUT_DROP] = sof_dropped_q | frame_cut_q;
    events[EV_LIST_DROP] = list_dropped_q;
    events[EV_LABEL_OVERFLOW] = label_overflow_q;
    events[EV_CAND_OVERFLOW] = cand_overflow_q;
    events[EV_TRACK_OVERFLOW] = track_overflow_q;
    events[EV_MBIST_DONE] = mbist_done_q;
    events[EV_EXTRA_BEATS] = extra_beat_q;
    events[EV_LABELER_OVERRUN] = frame_overrun_q;
  end

endmodule
