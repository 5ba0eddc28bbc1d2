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

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status <= '0;
    end else begin
      status.frames_in <= saturating_add(status.frames_in, frames_started);
      status.frames_dropped <= saturating_add(status.frames_dropped, frames_lost);
      status.lists_dropped <= saturating_add(status.lists_dropped, {1'b0, list_dropped_q});
      status.label_overflows <= saturating_add(status.label_overflows, {1'b0, label_overflow_q});
      status.candidate_overflows <= saturating_add(status.candidate_overflows, {1'b0, cand_overflow_q});
      status.track_overflows <= saturating_add(status.track_overflows, {1'b0, track_overflow_q});
      status.sets_out <= saturating_add(status.sets_out, {1'b0, set_done_q});
      status.extra_beats <= saturating_add(status.extra_beats, {1'b0, extra_beat_q});
      if (assoc_done) begin
        status.assoc_cycles <= assoc_cycles;
        status.assoc_track_cycles <= assoc_track_cycles;
      end
      if (latency_valid) begin
        status.vector_latency <= vector_latency;
      end
      status.live_tracks <= live_tracks;
      if (list_close) begin
        status.candidates <= list_count;
      end
    end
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
