// Pixel port, frame acceptance and the end-of-frame flush of the front end.
// Every accepted beat is checked against the line rules of the open frame,
// and the beats of a frame that keeps them go on as items with their line
// and position. After the frame's last line we add three lines of zero items
// and two more items, which push the bottom rows out of the pipeline.
module otg_frontend_control
  import otg_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        cfg_loaded,
  input  otg_cfg_t    cfg_pending,

  input  logic        s_axis_pix_tvalid,
  output logic        s_axis_pix_tready,
  input  logic [79:0] s_axis_pix_tdata,
  input  logic        s_axis_pix_tuser,
  input  logic        s_axis_pix_tlast,

  output logic        sof_taken,
  output logic        sof_dropped,
  output logic        frame_cut,
  output logic        extra_beat,
  output otg_cfg_t    frame_cfg,
  output logic [15:0] frame_seq,
  output logic        red_enable,

  output logic        item_valid,
  output logic [10:0] item_index,
  output logic        item_last,
  output logic [12:0] item_line,
  output logic [79:0] item_pixels
);

  localparam logic [14:0] GUARD_CUT = 15'(2 * MAX_LINE_PIXELS + GAP_BASE_CYCLES - 1);
  localparam logic [10:0] LAST_BEAT_LIMIT = 11'(MAX_LINE_BEATS - 1);

  // Port registers
  logic        ready_q;
  logic        beat_q;
  logic [79:0] beat_data_q;
  logic        beat_sof_q;
  logic        beat_eol_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
      beat_q  <= 1'b0;
    end else begin
      ready_q <= cfg_loaded;
      beat_q  <= s_axis_pix_tvalid & ready_q;
    end
  end

  // The pixel port registers stay on the free clock: they load in most cycles of a
  // line, and a gate would take the tree's latency off the input budget.
  always_ff @(posedge clk) begin
    if (s_axis_pix_tvalid & ready_q) begin
      beat_data_q <= s_axis_pix_tdata;
      beat_sof_q  <= s_axis_pix_tuser;
      beat_eol_q  <= s_axis_pix_tlast;
    end
  end

  // The reset term drops ready in the first cycle of a reset, before the
  // register can follow, so no beat is taken while the logic is held.
  assign s_axis_pix_tready = ready_q & rst_n;

  // Frame state
  logic        open_q;
  logic        first_line_q;
  logic        live_q;
  logic        flush_q;
  logic        cut_pending_q;
  logic [10:0] index_q;
  logic [12:0] line_q;
  logic [10:0] last_index_q;
  logic [12:0] last_line_q;
  logic [14:0] guard_q;
  logic [15:0] sequence_q;

  // Start of frame
  logic sof;
  logic guard_clear;
  logic take;
  logic drop;
  logic cut_by_sof;
  logic frame_beat;
  logic extra;

  assign sof         = beat_q & beat_sof_q;
  assign guard_clear = guard_q == '0;
  assign take        = sof & ~open_q & guard_clear;
  assign drop        = sof & ~take;
  assign cut_by_sof  = sof & open_q;
  assign frame_beat  = take | (beat_q & ~beat_sof_q & open_q);
  assign extra       = beat_q & ~beat_sof_q & ~open_q;

  // Line rules
  logic [10:0] index;
  logic [12:0] line;
  logic        first_line;
  logic        first_length_ok;
  logic        line_error;
  logic        line_end;
  logic        frame_end;
  logic        cut_line;
  logic        cut;

  assign index           = take ? '0 : index_q;
  assign line            = take ? '0 : line_q;
  assign first_line      = take | first_line_q;
  assign first_length_ok = index_q[0] & (index_q >= 11'd31);

  // The rules are checked on the stored position, and a start of frame
  // (position 0) breaks them only with tlast. This keeps the guard compare
  // out of the comparators.
  always_comb begin
    if (take)
      line_error = beat_eol_q;
    else if (first_line_q)
      line_error = beat_eol_q ? ~first_length_ok : (index_q == LAST_BEAT_LIMIT);
    else
      line_error = beat_eol_q ^ (index_q == last_index_q);
  end

  assign line_end  = frame_beat & beat_eol_q & ~line_error;
  assign frame_end = line_end & ~take & (line_q == last_line_q);
  assign cut_line  = frame_beat & line_error;
  assign cut       = cut_by_sof | (cut_line & ~take) | cut_pending_q;

  // Flush items
  logic flush_line_end;
  logic flush_done;

  assign flush_line_end = index_q == last_index_q;
  assign flush_done     = (line_q == last_line_q + 13'd4) & (index_q == 11'd1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open_q        <= 1'b0;
      first_line_q  <= 1'b0;
      live_q        <= 1'b0;
      flush_q       <= 1'b0;
      cut_pending_q <= 1'b0;
      index_q       <= '0;
      line_q        <= '0;
      guard_q       <= '0;
      sequence_q    <= '0;
    end else begin
      cut_pending_q <= cut_line & take;
      live_q        <= red_enable;

      if (sof)
        sequence_q <= sequence_q + 16'd1;

      if (cut_by_sof | cut_line)
        guard_q <= GUARD_CUT;
      else if (frame_end)
        guard_q <= {1'b1, last_index_q, 3'b111};
      else if (!guard_clear)
        guard_q <= guard_q - 15'd1;

      if (cut_by_sof | cut_line) begin
        open_q <= 1'b0;
      end else if (frame_beat) begin
        open_q       <= ~frame_end;
        flush_q      <= frame_end;
        first_line_q <= first_line & ~line_end;
        index_q      <= line_end ? '0 : index + 11'd1;
        line_q       <= line + 13'(line_end);
      end else if (flush_q) begin
        flush_q <= ~flush_done;
        index_q <= flush_line_end ? '0 : index_q + 11'd1;
        line_q  <= line_q + 13'(flush_line_end);
      end
    end
  end

  // Line length and frame height of the open frame
  // The gap after a frame is 2W + 16384 cycles, so the guard starts from
  // 8 * (last_index_q + 1) + 16383, which is {1, last_index_q, 111}.
  always_ff @(posedge clk) begin
    if (line_end & first_line)
      last_index_q <= index;
  end

  logic frame_cfg_clk;

  otg_clock_gate u_gate_frame_cfg (
    .clk         (clk),
    .enable      (~rst_n | take),
    .test_enable (test_mode),
    .gclk        (frame_cfg_clk)
  );

  always_ff @(posedge frame_cfg_clk) begin
    if (!rst_n) begin
      frame_cfg <= '0;
      frame_seq <= '0;
    end else begin
      frame_cfg <= cfg_pending;
      frame_seq <= sequence_q;
    end
  end

  always_ff @(posedge clk) begin
    if (take)
      last_line_q <= cfg_pending.frame_height - 13'd1;
  end

  // Reduced output of the open frame
  // A cut stops the reduced stream in the same cycle as frame_cut.
  assign red_enable = (live_q | take) & ~(cut_by_sof | cut_line | cut_pending_q);

  // Events
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sof_taken   <= 1'b0;
      sof_dropped <= 1'b0;
      frame_cut   <= 1'b0;
      extra_beat  <= 1'b0;
    end else begin
      sof_taken   <= take;
      sof_dropped <= drop;
      frame_cut   <= cut;
      extra_beat  <= extra;
    end
  end

  // Items
  always_ff @(posedge clk) begin
    if (!rst_n)
      item_valid <= 1'b0;
    else
      item_valid <= (frame_beat & ~line_error) | flush_q;
  end

  logic item_clk;

  otg_clock_gate u_gate_item (
    .clk         (clk),
    .enable      (flush_q | frame_beat),
    .test_enable (test_mode),
    .gclk        (item_clk)
  );

  always_ff @(posedge item_clk) begin
    if (flush_q) begin
      item_index  <= index_q;
      item_line   <= line_q;
      item_last   <= flush_line_end;
      item_pixels <= '0;
    end else begin
      item_index  <= index;
      item_line   <= line;
      item_last   <= beat_eol_q;
      item_pixels <= beat_data_q;
    end
  end

endmodule
