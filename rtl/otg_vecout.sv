// Vector output. A short queue keeps the frames in start order: each entry is
// a set from the track unit, or none, followed by a run of null records, and a
// run grows in place so that a burst of drops costs no entries. The frame that
// still waits for its list is held apart until its outcome arrives. The frame
// events are registered on entry, so the queue works a cycle behind them.
// Records go out through a two-entry buffer so that trk_ready never depends
// on tready.
module otg_vecout
  import otg_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         func_rst_n,

  input  logic         sof_taken,
  input  logic         sof_dropped,
  input  logic         frame_cut,
  input  logic         list_accepted,
  input  logic         list_dropped,
  input  logic         frame_abort,
  input  logic         hold,
  output logic         in_set,

  input  logic         trk_valid,
  output logic         trk_ready,
  input  otg_vector_t  trk_data,
  input  logic         trk_first,
  input  logic         trk_last,

  output logic         m_axis_vec_tvalid,
  input  logic         m_axis_vec_tready,
  output logic [95:0]  m_axis_vec_tdata,
  output logic         m_axis_vec_tuser,
  output logic         m_axis_vec_tlast,

  output logic         set_done,
  output logic [31:0]  vector_latency,
  output logic         latency_valid
);

  // Three entries are reachable: a run of nulls ahead of the set being sent,
  // that set and the next accepted one. The fourth is margin.
  localparam int DEPTH = 4;
  localparam int NULL_BITS = 16;

  typedef logic [NULL_BITS-1:0] null_count_t;

  logic              abort;
  logic [31:0]       now_q;
  logic [31:0]       event_now_q;

  assign abort = frame_abort | ~func_rst_n;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      now_q <= '0;
      event_now_q <= '0;
    end else begin
      now_q <= now_q + 32'd1;
      event_now_q <= now_q;
    end
  end

  // Frame events
  // The events reach the queue a cycle late, to keep the unit's inputs and
  // the reset off the null count sums. event_now_q keeps the time of each
  // event for the latency.
  logic sof_taken_q;
  logic sof_dropped_q;
  logic frame_cut_q;
  logic list_accepted_q;
  logic list_dropped_q;
  logic abort_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sof_taken_q <= 1'b0;
      sof_dropped_q <= 1'b0;
      frame_cut_q <= 1'b0;
      list_accepted_q <= 1'b0;
      list_dropped_q <= 1'b0;
      abort_q <= 1'b1;
    end else begin
      sof_taken_q <= sof_taken;
      sof_dropped_q <= sof_dropped;
      frame_cut_q <= frame_cut;
      list_accepted_q <= list_accepted;
      list_dropped_q <= list_dropped;
      abort_q <= abort;
    end
  end

  // Frame waiting for its outcome, and the drops that came after it
  logic        pending_q;
  null_count_t pending_nulls_q;
  logic [NULL_BITS:0] pending_total_q;
  logic        pending_full_q;
  logic        pending_drop;
  logic        resolve_null;
  logic        resolve_set;
  logic        pending_stays;

  assign resolve_null = pending_q & (frame_cut_q | list_dropped_q | abort_q);
  assign resolve_set = pending_q & list_accepted_q & ~resolve_null;
  assign pending_stays = pending_q & ~resolve_null & ~resolve_set;

  // Frame queue
  logic [1:0]        head_q;
  logic [1:0]        tail_q;
  logic [2:0]        count_q;
  logic              has_set_q [DEPTH];
  logic              started_q [DEPTH];
  logic              set_sent_q [DEPTH];
  null_count_t       nulls_q [DEPTH];
  logic [31:0]       stamp_q [DEPTH];
  logic [DEPTH-1:0]  occupied;
  logic [DEPTH-1:0]  is_head;
  logic [DEPTH-1:0]  is_last;
  logic [1:0]        last_index;

  assign last_index = tail_q - 2'd1;

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      occupied[i] = 3'(2'(i - int'(head_q))) < count_q;
      is_head[i] = (count_q != 3'd0) & (2'(i) == head_q);
      is_last[i] = (count_q != 3'd0) & (2'(i) == last_index);
    end
  end

  // Nulls that join the end of the queue this cycle
  logic [NULL_BITS+1:0] tail_nulls;
  logic                 dropped_to_tail;
  logic                 merge_to_tail;
  logic                 push_entry;

  assign dropped_to_tail = sof_dropped_q & ~pending_stays & ~resolve_set;
  assign tail_nulls = (resolve_null ? (NULL_BITS+2)'(pending_total_q) : '0) + dropped_to_tail;
  assign merge_to_tail = (tail_nulls != '0) & (count_q != 3'd0);
  assign push_entry = resolve_set | ((tail_nulls != '0) & (count_q == 3'd0));

  // Head of the queue
  logic        head_has_set;
  logic        head_started;
  logic        head_set_sent;
  null_count_t head_nulls;
  logic [31:0] head_stamp;
  logic        head_in_set;
  logic        can_push;
  logic        push_record;
  logic        push_null;
  logic        pop_entry;

  assign head_has_set = has_set_q[head_q] & (count_q != 3'd0);
  assign head_started = started_q[head_q];
  assign head_set_sent = set_sent_q[head_q];
  assign head_nulls = nulls_q[head_q];
  assign head_stamp = stamp_q[head_q];
  assign head_in_set = head_has_set & ~head_set_sent;

  // Output buffer: port register and one skid register
  logic         port_valid_q;
  otg_vector_t  port_data_q;
  logic         port_first_q;
  logic         port_last_q;
  logic         port_from_set_q;
  logic         skid_valid_q;
  otg_vector_t  skid_data_q;
  logic         skid_first_q;
  logic         skid_last_q;
  logic         skid_from_set_q;
  logic         pop_record;
  otg_vector_t  push_data;
  logic         push_first;
  logic         push_last;
  otg_vector_t  null_record;

  assign can_push = ~skid_valid_q;
  assign trk_ready = head_in_set & can_push & (head_started | (~hold & ~abort & ~abort_q));
  assign push_record = trk_valid & trk_ready;
  assign push_null = (count_q != 3'd0) & ~head_in_set & (head_nulls != '0) & can_push & ~hold;
  assign pop_entry = (count_q != 3'd0) & ~head_in_set & (head_nulls == '0) & ~port_valid_q & ~skid_valid_q
                   & ~(merge_to_tail & (head_q == last_index));
  assign pop_record = port_valid_q & m_axis_vec_tready;
  assign in_set = port_valid_q | skid_valid_q | (head_in_set & head_started);

  always_comb begin
    null_record = '0;
    null_record.id = NULL_ID;
    null_record.dropped = 1'b1;
  end

  assign push_data = push_record ? trk_data : null_record;
  assign push_first = push_record ? trk_first : 1'b1;
  assign push_last = push_record ? trk_last : 1'b1;

  // Pending frame
  // The count plus the frame itself and the saturation flag are kept in their
  // own registers, to keep the increment and the all-ones test off the sums.
  assign pending_drop = sof_dropped_q & ~pending_full_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_q <= 1'b0;
      pending_nulls_q <= '0;
      pending_total_q <= (NULL_BITS+1)'(1);
      pending_full_q <= 1'b0;
    end else begin
      if (resolve_null | resolve_set) begin
        pending_q <= 1'b0;
      end
      if (pending_stays & pending_drop) begin
        pending_nulls_q <= pending_nulls_q + 1'b1;
        pending_total_q <= pending_total_q + 1'b1;
        pending_full_q <= pending_nulls_q == {{(NULL_BITS-1){1'b1}}, 1'b0};
      end
      if (sof_taken_q) begin
        pending_q <= 1'b1;
        pending_nulls_q <= '0;
        pending_total_q <= (NULL_BITS+1)'(1);
        pending_full_q <= 1'b0;
      end
    end
  end

  // Queue entries
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_q <= '0;
      tail_q <= '0;
      count_q <= '0;
      for (int i = 0; i < DEPTH; i++) begin
        has_set_q[i] <= 1'b0;
        started_q[i] <= 1'b0;
        set_sent_q[i] <= 1'b0;
        nulls_q[i] <= '0;
      end
    end else begin
      for (int i = 0; i < DEPTH; i++) begin
        logic                 convert;
        logic [NULL_BITS+1:0] sum;
        convert = abort_q & occupied[i] & has_set_q[i] & ~started_q[i];
        sum = (NULL_BITS+2)'(nulls_q[i]) + (NULL_BITS+2)'(convert) + ((merge_to_tail & is_last[i]) ? tail_nulls : '0)
            - (NULL_BITS+2)'(push_null & is_head[i]);
        if (convert) begin
          has_set_q[i] <= 1'b0;
        end
        if (sum > (NULL_BITS+2)'({NULL_BITS{1'b1}})) begin
          nulls_q[i] <= '1;
        end else begin
          nulls_q[i] <= sum[NULL_BITS-1:0];
        end
        if (push_record & is_head[i]) begin
          started_q[i] <= 1'b1;
          set_sent_q[i] <= trk_last;
        end
        if (push_entry & (2'(i) == tail_q)) begin
          has_set_q[i] <= resolve_set;
          started_q[i] <= 1'b0;
          set_sent_q[i] <= 1'b0;
          stamp_q[i] <= event_now_q;
          if (resolve_set) begin
            nulls_q[i] <= pending_nulls_q + null_count_t'(pending_drop);
          end else if (tail_nulls > (NULL_BITS+2)'({NULL_BITS{1'b1}})) begin
            nulls_q[i] <= '1;
          end else begin
            nulls_q[i] <= tail_nulls[NULL_BITS-1:0];
          end
        end
      end
      if (push_entry) begin
        tail_q <= tail_q + 2'd1;
      end
      if (pop_entry) begin
        head_q <= head_q + 2'd1;
      end
      count_q <= count_q + push_entry - pop_entry;
    end
  end

  // Output buffer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid_q <= 1'b0;
      skid_valid_q <= 1'b0;
    end else begin
      if (!port_valid_q | pop_record) begin
        port_valid_q <= skid_valid_q | push_record | push_null;
      end
      if (port_valid_q & ~pop_record & (push_record | push_null)) begin
        skid_valid_q <= 1'b1;
      end else if (pop_record) begin
        skid_valid_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!port_valid_q | pop_record) begin
      if (skid_valid_q) begin
        port_data_q <= skid_data_q;
        port_first_q <= skid_first_q;
        port_last_q <= skid_last_q;
        port_from_set_q <= skid_from_set_q;
      end else begin
        port_data_q <= push_data;
        port_first_q <= push_first;
        port_last_q <= push_last;
        port_from_set_q <= push_record;
      end
    end
    if (port_valid_q & ~pop_record & ~skid_valid_q) begin
      skid_data_q <= push_data;
      skid_first_q <= push_first;
      skid_last_q <= push_last;
      skid_from_set_q <= push_record;
    end
  end

  // The core reset asserts at once, so the offer is cut at once too, as the
  // pixel port's ready is, and a record waiting at the reset is never taken.
  assign m_axis_vec_tvalid = port_valid_q & rst_n;
  assign m_axis_vec_tdata = port_data_q;
  assign m_axis_vec_tuser = port_first_q;
  assign m_axis_vec_tlast = port_last_q;

  // Set end and latency, subtracted in two halves
  logic        done_q;
  logic        measure_q;
  logic [16:0] latency_low_q;
  logic [15:0] latency_high_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_q <= 1'b0;
      measure_q <= 1'b0;
      set_done <= 1'b0;
      latency_valid <= 1'b0;
      vector_latency <= '0;
    end else begin
      done_q <= pop_record & port_last_q;
      measure_q <= pop_record & port_last_q & port_from_set_q;
      set_done <= done_q;
      latency_valid <= measure_q;
      if (measure_q) begin
        vector_latency <= {latency_high_q - {15'b0, latency_low_q[16]}, latency_low_q[15:0]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pop_record & port_last_q & port_from_set_q) begin
      latency_low_q <= {1'b0, now_q[15:0]} - {1'b0, head_stamp[15:0]};
      latency_high_q <= now_q[31:16] - head_stamp[31:16];
    end
  end

endmodule
