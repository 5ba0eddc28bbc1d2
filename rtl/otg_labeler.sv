// Labeler: single-pass connected components of the reduced mask.
// Reduced pairs are packed into a row queue in the spare label-row words. Each
// row is cut into runs, and the runs of the previous row, kept as a labelled
// mask and a list of run labels, are walked beside them, so the engine does one
// run or one overlap a cycle. A merge keeps the group that is already on the row
// (masks are planar, so a previous-row label is at most two links from its
// root), and features travel as deltas to an in-order read-modify-write unit on
// the feature words. A row that absorbed many labels of its own list has that
// list translated to roots at its end, so the next row finds no dead label; the
// pass resolves each dead label from its link without the walk.
// After the last row the roots are walked in label order, filtered, divided and
// written to the store.
module otg_labeler
  import otg_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,

  input  logic         red_valid,
  input  logic [1:0]   red_pixels,
  input  logic         red_row_first,
  input  logic         red_row_last,
  input  logic         red_last_row,
  input  logic         red_abort,
  input  otg_cfg_t     frame_cfg,
  input  logic [15:0]  frame_seq,

  output logic         cand_wr_valid,
  output logic [7:0]   cand_wr_index,
  output otg_cand_t    cand_wr_data,
  output logic         list_close,
  output logic [8:0]   list_count,
  output otg_cfg_t     list_cfg,
  output logic [15:0]  list_seq,
  output logic         label_overflow,
  output logic         cand_overflow,
  output logic         frame_overrun,

  input  otg_bist_t    bist,
  output logic [6:0]   bist_fail
);

  // Label-row map, word w of a region at macro w mod 3, address base + w / 3:
  // the labelled mask of the previous row (60 words), two run-label lists of
  // 321 words (six labels a word), and the row queue.
  localparam logic [7:0] MASK_BASE = 8'd0;
  localparam logic [7:0] LIST_BASE_0 = 8'd20;
  localparam logic [7:0] LIST_BASE_1 = 8'd127;
  localparam logic [7:0] QUEUE_BASE = 8'd234;
  localparam int QUEUE_ROWS = 22;
  localparam int QUEUE_WORDS = 3 * QUEUE_ROWS;

  // Feature unit operations
  localparam logic [1:0] OP_WRITE = 2'd0;
  localparam logic [1:0] OP_ADD = 2'd1;
  localparam logic [1:0] OP_EXTRACT = 2'd2;
  localparam logic [1:0] OP_READ = 2'd3;

  // Feature word, one label per word. A root keeps its component's first label
  // in link. An absorbed label keeps its parent in link, and a dead front of the
  // row also the next entry of the row's stack in the low area bits.
  typedef struct packed {
    logic [9:0]  link;
    logic [11:0] ymax;
    logic [11:0] ymin;
    logic [11:0] xmax;
    logic [11:0] xmin;
    logic [26:0] sum_y;
    logic [26:0] sum_x;
    logic        overflow;
    logic [14:0] area;
  } feature_t;

  // Sums of 27 bits as two halves, the upper one for both carries, so that no
  // carry runs the whole word
  function automatic logic [26:0] sum_split(input logic [26:0] a, input logic [26:0] b);
    logic [14:0] low;
    logic [12:0] high;
    logic [12:0] high_carry;
    low        = {1'b0, a[13:0]} + {1'b0, b[13:0]};
    high       = a[26:14] + b[26:14];
    high_carry = a[26:14] + b[26:14] + 13'd1;
    return {low[14] ? high_carry : high, low[13:0]};
  endfunction

  function automatic feature_t feature_merge(input feature_t a, input feature_t b);
    feature_t    r;
    logic [15:0] area_sum;
    area_sum   = {1'b0, a.area} + {1'b0, b.area};
    r.area     = area_sum[14:0];
    r.overflow = a.overflow | b.overflow | area_sum[15];
    r.sum_x    = sum_split(a.sum_x, b.sum_x);
    r.sum_y    = sum_split(a.sum_y, b.sum_y);
    r.xmin     = (a.xmin < b.xmin) ? a.xmin : b.xmin;
    r.xmax     = (a.xmax > b.xmax) ? a.xmax : b.xmax;
    r.ymin     = (a.ymin < b.ymin) ? a.ymin : b.ymin;
    r.ymax     = (a.ymax > b.ymax) ? a.ymax : b.ymax;
    r.link     = (a.link < b.link) ? a.link : b.link;
    return r;
  endfunction

  function automatic feature_t feature_empty(input logic [9:0] link);
    feature_t r;
    r      = '0;
    r.xmin = '1;
    r.ymin = '1;
    r.link = link;
    return r;
  endfunction

  function automatic feature_t feature_link(input logic [9:0] parent, input logic [9:0] next);
    feature_t r;
    r           = '0;
    r.link      = parent;
    r.area[9:0] = next;
    return r;
  endfunction

  // Label-row macros
  logic [2:0]         row_ce;
  logic [2:0]         row_we;
  logic [2:0][7:0]    row_addr;
  logic [2:0][63:0]   row_wdata;
  logic [2:0][63:0]   row_rdata;

  for (genvar m = 0; m < 3; m++) begin : g_row_macro
    otg_sram_256x64 #(
      .INDEX        (MACRO_LABEL_ROW + m),
      .SESSION      (1),
      .GATE_REQUEST (1'b0)
    ) u_row (
      .clk       (clk),
      .test_mode (test_mode),
      .ce        (row_ce[m]),
      .we        (row_we[m]),
      .addr      (row_addr[m]),
      .wdata     (row_wdata[m]),
      .rdata     (row_rdata[m]),
      .bist      (bist),
      .fail      (bist_fail[m])
    );
  end

  // Feature unit
  logic         op_valid;
  logic [1:0]   op_kind;
  logic [9:0]   op_label;
  feature_t     op_data;
  logic [3:0]   op_count;
  logic         unit_ret_valid;
  logic [9:0]   unit_ret_label;
  logic [127:0] unit_ret_data;
  logic         unit_idle;
  logic         ret_valid;
  logic [9:0]   ret_label;
  feature_t     ret_word;
  logic         features_idle;

  // Returned words are registered once more before any use
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ret_valid <= 1'b0;
    end else begin
      ret_valid <= unit_ret_valid;
    end
    ret_label <= unit_ret_label;
    ret_word  <= feature_t'(unit_ret_data);
  end

  assign features_idle = unit_idle && !ret_valid;

  otg_labeler_features u_features (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .op_valid  (op_valid),
    .op_kind   (op_kind),
    .op_label  (op_label),
    .op_data   (op_data),
    .op_count  (op_count),
    .ret_valid (unit_ret_valid),
    .ret_label (unit_ret_label),
    .ret_data  (unit_ret_data),
    .idle      (unit_idle),
    .bist      (bist),
    .bist_fail (bist_fail[6:3])
  );

  // Row queue input

  logic        input_open;
  otg_cfg_t    input_cfg;
  logic [15:0] input_seq;
  logic [63:0] pack_word;
  logic [4:0]  pack_pairs;
  logic [11:0] pack_pixels;
  logic        pack_flush;
  logic [1:0]  spill_count;
  logic [1:0][63:0] spill_word;
  logic [1:0]  queue_wr_macro;
  logic [4:0]  queue_wr_row;
  logic [6:0]  queue_words;
  logic        queue_write;
  logic        queue_read;
  logic [1:0]  queue_rd_macro;
  logic [4:0]  queue_rd_row;

  // Finished rows: a last-row flag each, and the length of the frame's first
  // row. The queue can hold 66 rows of the shortest line, so the flags go as
  // deep.
  localparam int DESC_DEPTH = 68;

  logic [DESC_DEPTH-1:0] desc_last;
  logic [6:0]  desc_count;
  logic        desc_push;
  logic        desc_pop;
  logic        input_first_row;
  logic [11:0] input_width;

  // A frame that overruns the row queue or the descriptors is abandoned like
  // a cut one, and its later rows are discarded until its last row has come.
  logic        abort;
  logic        overrun;
  logic        overrun_q;
  logic        drop_open;
  logic        take_valid;
  logic        frame_end_pair;

  assign abort          = red_abort || overrun_q;
  assign take_valid     = red_valid && !drop_open;
  assign frame_end_pair = red_valid && red_row_last && red_last_row;

  // Input pairs into 64-pixel words
  always_ff @(posedge clk) begin
    if (!rst_n || abort) begin
      input_open  <= 1'b0;
      pack_pairs  <= '0;
      pack_pixels <= '0;
      pack_flush  <= 1'b0;
      pack_word   <= '0;
    end else begin
      pack_flush <= 1'b0;
      if (take_valid && (input_open || red_row_first)) begin
        // Write by compare at constant offsets, because the sign-off simulation
        // of the flattened netlist gets a variable-position write wrong.
        for (int k = 0; k < 32; k++) begin
          if (pack_pairs == 5'(k)) begin
            pack_word[2 * k +: 2] <= red_pixels;
          end
        end
        pack_pixels <= pack_pixels + 12'd2;
        if (pack_pairs == 5'd31 || red_row_last) begin
          pack_flush <= 1'b1;
          pack_pairs <= '0;
        end else begin
          pack_pairs <= pack_pairs + 5'd1;
        end
        if (red_row_last) begin
          pack_pixels <= '0;
        end
        if (!input_open) begin
          input_open <= 1'b1;
        end
        if (red_row_last && red_last_row) begin
          input_open <= 1'b0;
        end
      end
      if (pack_flush) begin
        pack_word <= '0;
        if (take_valid && (input_open || red_row_first)) begin
          pack_word <= 64'(red_pixels);
        end
      end
    end
  end

  // Frame configuration taken with the first reduced row. The gate opens
  // between frames and the exact condition stays below, to keep the input
  // pins out of the enable.
  logic input_cfg_clk;

  otg_clock_gate u_gate_input_cfg (
    .clk         (clk),
    .enable      (!input_open),
    .test_enable (test_mode),
    .gclk        (input_cfg_clk)
  );

  always_ff @(posedge input_cfg_clk) begin
    if (take_valid && red_row_first) begin
      input_cfg <= frame_cfg;
      input_seq <= frame_seq;
    end
  end

  // Descriptor of a finished row
  assign desc_push = take_valid && (input_open || red_row_first) && red_row_last && rst_n && !abort;

  // Length of the frame's first row
  always_ff @(posedge clk) begin
    if (!rst_n || abort) begin
      input_first_row <= 1'b0;
    end else if (take_valid && red_row_first && !input_open) begin
      input_first_row <= !red_row_last;
    end else if (desc_push) begin
      input_first_row <= 1'b0;
    end
    if (desc_push && (input_first_row || !input_open)) begin
      input_width <= pack_pixels + 12'd2;
    end
  end

  // Words waiting for their macro; the queue write always wins its macro
  logic        spill_take;

  assign spill_take  = spill_count != '0;
  assign queue_write = spill_take;

  always_ff @(posedge clk) begin
    if (!rst_n || abort) begin
      spill_count <= '0;
    end else begin
      spill_count <= spill_count + 2'(pack_flush) - 2'(spill_take);
    end
  end

  // The words themselves have no reset, so the reset stays out of their enables
  logic spill_word_clk;

  otg_clock_gate u_gate_spill_word (
    .clk         (clk),
    .enable      (pack_flush || spill_take),
    .test_enable (test_mode),
    .gclk        (spill_word_clk)
  );

  always_ff @(posedge spill_word_clk) begin
    case ({pack_flush, spill_take})
      2'b10: begin
        spill_word[spill_count[0]] <= pack_word;
      end
      2'b01: begin
        spill_word[0] <= spill_word[1];
      end
      2'b11: begin
        if (spill_count == 2'd1) begin
          spill_word[0] <= pack_word;
        end else begin
          spill_word[0] <= spill_word[1];
          spill_word[1] <= pack_word;
        end
      end
      default: begin
      end
    endcase
  end

  // Queue pointers; a slot is free again once its read is issued
  always_ff @(posedge clk) begin
    if (!rst_n || abort) begin
      queue_wr_macro <= '0;
      queue_wr_row   <= '0;
      queue_rd_macro <= '0;
      queue_rd_row   <= '0;
      queue_words    <= '0;
    end else begin
      if (queue_write) begin
        if (queue_wr_macro == 2'd2) begin
          queue_wr_macro <= '0;
          queue_wr_row   <= (queue_wr_row == 5'(QUEUE_ROWS - 1)) ? '0 : queue_wr_row + 5'd1;
        end else begin
          queue_wr_macro <= queue_wr_macro + 2'd1;
        end
      end
      if (queue_read) begin
        if (queue_rd_macro == 2'd2) begin
          queue_rd_macro <= '0;
          queue_rd_row   <= (queue_rd_row == 5'(QUEUE_ROWS - 1)) ? '0 : queue_rd_row + 5'd1;
        end else begin
          queue_rd_macro <= queue_rd_macro + 2'd1;
        end
      end
      queue_words <= queue_words + 7'(queue_write) - 7'(queue_read);
    end
  end

  // Overrun: a word into a full queue, or a row with no free descriptor
  assign overrun = (queue_write && queue_words == 7'(QUEUE_WORDS))
                || (desc_push && desc_count == 7'(DESC_DEPTH) && !desc_pop);

  // The queue write always wins its macro, so a word leaves the input buffer
  // in the cycle after it arrives and the buffer cannot overrun.
  always_ff @(posedge clk) begin
    if (rst_n && !abort) begin
      assert (!(pack_flush && spill_count == 2'd2 && !spill_take))
        else $error("labeler row queue input overrun");
    end
  end

  // The frame is reported once its last row has come, so that a cut of the
  // same frame, which can only come before that, is the one drop counted.
  always_ff @(posedge clk) begin
    if (!rst_n || red_abort) begin
      overrun_q     <= 1'b0;
      drop_open     <= 1'b0;
      frame_overrun <= 1'b0;
    end else begin
      overrun_q     <= overrun && !overrun_q;
      frame_overrun <= 1'b0;
      if (overrun_q) begin
        if (input_open && !frame_end_pair) begin
          drop_open <= 1'b1;
        end else begin
          frame_overrun <= 1'b1;
        end
      end else if (drop_open && frame_end_pair) begin
        drop_open     <= 1'b0;
        frame_overrun <= 1'b1;
      end
    end
  end

  // Row descriptors
  always_ff @(posedge clk) begin
    if (!rst_n || abort) begin
      desc_count <= '0;
    end else begin
      if (desc_pop) begin
        desc_last <= {1'b0, desc_last[DESC_DEPTH-1:1]};
      end
      if (desc_push) begin
        desc_last[desc_count - 7'(desc_pop)] <= red_last_row;
      end
      desc_count <= desc_count + 7'(desc_push) - 7'(desc_pop);
    end
  end

  // Engine phases

  typedef enum logic [3:0] {
    PH_IDLE,
    PH_FRAME_INIT,
    PH_ROW_START,
    PH_SCAN,
    PH_ROW_END,
    PH_COMPRESS,
    PH_TRANSLATE,
    PH_ORDER,
    PH_EMIT,
    PH_DRAIN,
    PH_CLOSE,
    PH_ABORT
  } phase_t;

  phase_t      phase;
  logic        frame_active;
  otg_cfg_t    engine_cfg;
  logic [15:0] engine_seq;
  logic [5:0]  row_words;
  logic [11:0] row_y;
  logic        first_row;
  logic        last_row;
  logic        list_half;
  logic [10:0] prev_runs;
  logic [10:0] cur_runs;
  logic [10:0] labels_given;
  logic        labels_out;
  logic        scanning;
  logic        rows_open;
  logic        cur_clear;
  logic        prev_restart;
  logic        row_restart;
  logic        row_flushed;
  logic        row_restarted;
  logic        list_half_next;
  logic        queue_ahead;
  logic        queue_wrap;
  logic [11:0] cur_y;
  logic        mask_done;
  logic        list_done;

  assign scanning  = phase == PH_SCAN;
  assign rows_open = phase == PH_ROW_START || phase == PH_SCAN || phase == PH_ROW_END || phase == PH_COMPRESS
                  || phase == PH_TRANSLATE;
  assign cur_clear = abort || phase == PH_FRAME_INIT;

  // The current-row path runs up to one row ahead of the engine. The
  // previous-row path restarts once the row's mask and list are written.
  assign row_restart    = phase == PH_ROW_END && !row_restarted && mask_done && list_done && desc_count != '0;
  assign prev_restart   = phase == PH_ROW_START || (row_restart && !desc_last[0]);
  assign list_half_next = row_restart ? !list_half : list_half;

  // List translation at the row end
  localparam int TRANSLATE_FLIGHT = 16;

  logic        translate_hold;
  logic        translate_pop;
  logic        translate_take;
  logic        translate_op;
  logic        translate_done;
  logic        translate_rewind;
  logic        translate_active;
  logic        translate_skip_take;
  logic [2:0]  translate_skip;
  logic [8:0]  translate_words;
  logic        translate_pass_return;
  logic        translate_discard_return;
  logic        translate_chase_return;
  logic        translate_resolved;
  logic        translate_place;
  logic        translate_miss;
  logic [9:0]  translate_entry;
  logic        translate_dead;
  logic        translate_chase;
  logic        translate_resume;
  logic        translate_restart;
  logic [4:0]  translate_discard;
  logic        chase_flight;
  logic        chase_op;
  logic [9:0]  chase_label;
  logic [9:0]  chase_entry;
  logic        link_root;
  // Dead labels resolved in the pass with their roots, a stack in the
  // nesting order of the arches that close in the row, the latest on top
  localparam int MEMO_DEPTH = 16;

  logic [MEMO_DEPTH-1:0][9:0] memo_label;
  logic [MEMO_DEPTH-1:0][9:0] memo_value;
  logic [4:0]                 memo_count;
  logic                       memo_self;
  logic                       memo_parent;
  logic [3:0]                 memo_parent_index;
  logic [9:0]                 memo_hit_value;
  logic                       memo_write;
  logic [4:0]                 memo_place;
  logic                       memo_second;
  logic                       memo_shift;
  logic                       memo_evict;
  logic [2:0]                 memo_drops;
  logic [9:0]                 chase_parent;
  logic [59:0] translate_word;
  logic [2:0]  translate_left;
  logic [10:0] translate_remaining;
  logic [10:0] translate_returned;
  logic        translate_check_valid;
  logic [9:0]  translate_check_label;
  logic [TRANSLATE_FLIGHT-1:0] translate_root;
  logic [4:0]  translate_flight;
  logic [9:0]  translate_value;
  logic [59:0] translate_acc;
  logic [2:0]  translate_slot;
  logic        translate_out_valid;
  logic [63:0] translate_out_word;
  logic        translate_spare_valid;
  logic [63:0] translate_spare_word;
  logic [1:0]  translate_out_macro;
  logic [7:0]  translate_out_addr;
  logic        translate_grant;

  // Flags per label
  logic [LABELS-1:0] root_flag;
  logic [LABELS-1:0] touched_flag;
  logic [LABELS-1:0] first_flag;

  // Streams from the label-row macros: row queue, previous mask, previous list
  localparam int STREAMS = 3;
  localparam int STREAM_DEPTH = 4;

  logic [STREAMS-1:0]            stream_req;
  logic [STREAMS-1:0][1:0]       stream_macro;
  logic [STREAMS-1:0][7:0]       stream_addr;
  logic [STREAMS-1:0]            stream_grant;
  logic [STREAMS-1:0][2:0]       stream_count;
  logic [STREAMS-1:0][2:0]       stream_flight;
  logic [STREAMS-1:0][8:0]       stream_issued;
  logic [STREAMS-1:0][8:0]       stream_popped;
  logic [STREAMS-1:0]            stream_pop;
  logic [STREAMS-1:0]            stream_push;
  logic [STREAMS-1:0][63:0]      stream_push_word;
  logic [STREAMS-1:0][STREAM_DEPTH-1:0][63:0] stream_word;
  logic [STREAMS-1:0][8:0]       stream_words;
  logic [STREAMS-1:0][1:0]       stream_next_macro;
  logic [STREAMS-1:0][7:0]       stream_next_addr;

  // Words each stream reads in this row
  logic [8:0] prev_list_words;

  assign prev_list_words = 9'((prev_runs + 11'd5) / 11'd6);

  // The first row starts before its end has arrived; until then its length
  // is open and every queued word is taken.
  logic       length_known;
  logic [5:0] length_words;

  assign length_known = !first_row || desc_count != '0;
  assign length_words = first_row ? 6'((input_width + 12'd63) >> 6) : row_words;

  always_comb begin
    stream_words[0] = length_known ? 9'(length_words) : 9'h1FF;
    stream_words[1] = first_row ? 9'd0 : 9'(row_words);
    stream_words[2] = first_row ? 9'd0 : prev_list_words;
  end

  // Writers to the label-row macros: current mask and current list
  logic        mask_out_valid;
  logic [63:0] mask_out_word;
  logic [1:0]  mask_out_macro;
  logic [7:0]  mask_out_addr;
  logic        mask_grant;
  logic        list_out_valid;
  logic [63:0] list_out_word;
  logic [1:0]  list_out_macro;
  logic [7:0]  list_out_addr;
  logic        list_grant;

  // Read request per stream
  always_comb begin
    for (int s = 0; s < STREAMS; s++) begin
      stream_req[s] = rows_open && stream_issued[s] != stream_words[s]
                    && (stream_count[s] + stream_flight[s]) < 3'(STREAM_DEPTH);
    end
    stream_req[0]   = stream_req[0] && queue_words != '0;
    stream_req[2]   = stream_req[2] && !(translate_hold && (phase != PH_TRANSLATE || translate_chase || translate_resume));
    stream_macro[0] = queue_rd_macro;
    stream_addr[0]  = QUEUE_BASE + 8'(queue_rd_row);
    stream_macro[1] = stream_next_macro[1];
    stream_addr[1]  = stream_next_addr[1];
    stream_macro[2] = stream_next_macro[2];
    stream_addr[2]  = stream_next_addr[2];
  end

  assign queue_read = stream_grant[0];

  // Fixed priority per macro: queue write, mask write, list write, then reads
  always_comb begin
    logic [3:0] busy;
    busy = '0;
    if (spill_take) begin
      busy[queue_wr_macro] = 1'b1;
    end
    mask_grant = mask_out_valid && !busy[mask_out_macro];
    if (mask_grant) begin
      busy[mask_out_macro] = 1'b1;
    end
    list_grant = list_out_valid && !busy[list_out_macro];
    if (list_grant) begin
      busy[list_out_macro] = 1'b1;
    end
    translate_grant = translate_out_valid && !busy[translate_out_macro];
    if (translate_grant) begin
      busy[translate_out_macro] = 1'b1;
    end
    for (int s = 0; s < STREAMS; s++) begin
      stream_grant[s] = stream_req[s] && !busy[stream_macro[s]];
      if (stream_grant[s]) begin
        busy[stream_macro[s]] = 1'b1;
      end
    end
  end

  always_comb begin
    for (int m = 0; m < 3; m++) begin
      row_ce[m]    = 1'b0;
      row_we[m]    = 1'b0;
      row_addr[m]  = '0;
      row_wdata[m] = '0;
      if (rst_n && spill_take && queue_wr_macro == 2'(m)) begin
        row_ce[m]    = 1'b1;
        row_we[m]    = 1'b1;
        row_addr[m]  = QUEUE_BASE + 8'(queue_wr_row);
        row_wdata[m] = spill_word[0];
      end else if (rst_n && mask_grant && mask_out_macro == 2'(m)) begin
        row_ce[m]    = 1'b1;
        row_we[m]    = 1'b1;
        row_addr[m]  = mask_out_addr;
        row_wdata[m] = mask_out_word;
      end else if (rst_n && list_grant && list_out_macro == 2'(m)) begin
        row_ce[m]    = 1'b1;
        row_we[m]    = 1'b1;
        row_addr[m]  = list_out_addr;
        row_wdata[m] = list_out_word;
      end else if (rst_n && translate_grant && translate_out_macro == 2'(m)) begin
        row_ce[m]    = 1'b1;
        row_we[m]    = 1'b1;
        row_addr[m]  = translate_out_addr;
        row_wdata[m] = translate_out_word;
      end else begin
        for (int s = 0; s < STREAMS; s++) begin
          if (rst_n && stream_grant[s] && stream_macro[s] == 2'(m)) begin
            row_ce[m]   = 1'b1;
            row_addr[m] = stream_addr[s];
          end
        end
      end
    end
  end

  // Read data arrives three cycles after the request
  logic [2:0][2:0]       tag_valid;
  logic [2:0][2:0][1:0]  tag_stream;

  always_ff @(posedge clk) begin
    if (!rst_n || cur_clear) begin
      tag_valid <= '0;
    end else begin
      for (int m = 0; m < 3; m++) begin
        tag_valid[m][0] <= 1'b0;
        for (int s = 0; s < STREAMS; s++) begin
          if (stream_grant[s] && stream_macro[s] == 2'(m)) begin
            tag_valid[m][0]  <= 1'b1;
            tag_stream[m][0] <= 2'(s);
          end
        end
        tag_valid[m][1]  <= tag_valid[m][0];
        tag_stream[m][1] <= tag_stream[m][0];
        tag_valid[m][2]  <= tag_valid[m][1];
        tag_stream[m][2] <= tag_stream[m][1];
      end
    end
  end

  always_comb begin
    for (int s = 0; s < STREAMS; s++) begin
      stream_push[s]      = 1'b0;
      stream_push_word[s] = row_rdata[0];
      for (int m = 0; m < 3; m++) begin
        if (tag_valid[m][2] && tag_stream[m][2] == 2'(s)) begin
          stream_push[s]      = 1'b1;
          stream_push_word[s] = row_rdata[m];
        end
      end
    end
  end

  // Stream FIFOs and address counters
  assign queue_wrap = rows_open && !queue_ahead && length_known && stream_issued[0] == 9'(length_words)
                   && desc_count != '0 && !desc_last[0];

  always_ff @(posedge clk) begin
    if (!rst_n || cur_clear) begin
      queue_ahead <= 1'b0;
    end else if (prev_restart) begin
      queue_ahead <= 1'b0;
    end else if (queue_wrap) begin
      queue_ahead <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < STREAMS; s++) begin
      stream_count[s]  <= stream_count[s] + 3'(stream_push[s]) - 3'(stream_pop[s]);
      stream_flight[s] <= stream_flight[s] + 3'(stream_grant[s]) - 3'(stream_push[s]);
      stream_issued[s] <= stream_issued[s] + 9'(stream_grant[s]);
      stream_popped[s] <= stream_popped[s] + 9'(stream_pop[s]);
    end
    if (stream_pop[0] && stream_popped[0] == 9'(length_words) - 9'd1 && length_known) begin
      stream_popped[0] <= '0;
    end
    if (queue_wrap || (prev_restart && !queue_ahead && phase != PH_ROW_START)) begin
      stream_issued[0] <= '0;
    end
    if (!rst_n || cur_clear) begin
      stream_count[0]  <= '0;
      stream_flight[0] <= '0;
      stream_issued[0] <= '0;
      stream_popped[0] <= '0;
    end
    if (!rst_n || abort || prev_restart) begin
      for (int s = 1; s < STREAMS; s++) begin
        stream_count[s]  <= '0;
        stream_flight[s] <= '0;
        stream_issued[s] <= '0;
        stream_popped[s] <= '0;
      end
    end
    if (translate_rewind || translate_restart) begin
      stream_count[2]  <= '0;
      stream_flight[2] <= '0;
      stream_issued[2] <= translate_restart ? translate_words : '0;
      stream_popped[2] <= '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || abort || prev_restart) begin
      stream_next_macro[1] <= 2'd0;
      stream_next_addr[1]  <= MASK_BASE;
      stream_next_macro[2] <= 2'd0;
      stream_next_addr[2]  <= list_half_next ? LIST_BASE_0 : LIST_BASE_1;
    end else begin
      for (int s = 1; s < STREAMS; s++) begin
        if (stream_grant[s]) begin
          if (stream_next_macro[s] == 2'd2) begin
            stream_next_macro[s] <= 2'd0;
            stream_next_addr[s]  <= stream_next_addr[s] + 8'd1;
          end else begin
            stream_next_macro[s] <= stream_next_macro[s] + 2'd1;
          end
        end
      end
      if (translate_rewind) begin
        stream_next_macro[2] <= 2'd0;
        stream_next_addr[2]  <= list_half ? LIST_BASE_0 : LIST_BASE_1;
      end
      if (translate_restart) begin
        stream_next_macro[2] <= translate_out_macro;
        stream_next_addr[2]  <= translate_out_addr;
      end
    end
  end

  // A pop needs a word in the FIFO, so a FIFO that is empty and takes no
  // word is left unclocked.
  for (genvar s = 0; s < STREAMS; s++) begin : g_stream_word_gate
    logic                         gclk;
    logic [STREAM_DEPTH-1:0][63:0] words;

    otg_clock_gate u_gate (
      .clk         (clk),
      .enable      (stream_push[s] || stream_count[s] != '0),
      .test_enable (test_mode),
      .gclk        (gclk)
    );

    always_ff @(posedge gclk) begin
      for (int k = 0; k < STREAM_DEPTH; k++) begin
        if (stream_pop[s] && k < STREAM_DEPTH - 1) begin
          words[k] <= words[k + 1];
        end
        if (stream_push[s] && 3'(k) == stream_count[s] - 3'(stream_pop[s])) begin
          words[k] <= stream_push_word[s];
        end
      end
    end

    assign stream_word[s] = words;
  end

  // Run extraction of the current row and of the previous row
  logic        cur_ready;
  logic        cur_valid;
  logic        cur_marker;
  logic [11:0] cur_start;
  logic [11:0] cur_end;
  logic        prev_ready;
  logic        prev_valid;
  logic        prev_marker;
  logic [11:0] prev_start;
  logic [11:0] prev_end;
  logic        prev_clear;

  assign prev_clear = abort || prev_restart;

  otg_labeler_runs u_cur_runs (
    .clk        (clk),
    .rst_n      (rst_n),
    .clear      (cur_clear),
    .word_valid (stream_count[0] != '0),
    .word_data  (stream_word[0][0]),
    .word_last  (length_known && stream_popped[0] == 9'(length_words) - 9'd1),
    .word_pop   (stream_pop[0]),
    .out_ready  (cur_ready),
    .out_valid  (cur_valid),
    .out_marker (cur_marker),
    .out_start  (cur_start),
    .out_end    (cur_end)
  );

  otg_labeler_runs u_prev_runs (
    .clk        (clk),
    .rst_n      (rst_n),
    .clear      (prev_clear),
    .word_valid (stream_count[1] != '0),
    .word_data  (stream_word[1][0]),
    .word_last  (stream_popped[1] == 9'(row_words) - 9'd1),
    .word_pop   (stream_pop[1]),
    .out_ready  (prev_ready && !first_row),
    .out_valid  (prev_valid),
    .out_marker (prev_marker),
    .out_start  (prev_start),
    .out_end    (prev_end)
  );

  // Run features of the current row: length, sum of x and sum of y, with the
  // products split in two halves over two stages.
  localparam int CUR_DEPTH = 6;

  typedef struct packed {
    logic        marker;
    logic [11:0] start;
    logic [11:0] last;
    logic [11:0] length;
    logic [23:0] sum_x;
    logic [23:0] sum_y;
  } run_t;

  logic        mul1_valid;
  logic        mul1_marker;
  logic [11:0] mul1_start;
  logic [11:0] mul1_end;
  logic [11:0] mul1_length;
  // Each product pair takes its own copy of the length, to split the load
  logic [11:0] mul1_length_x;
  logic [11:0] mul1_length_y;
  logic [12:0] mul1_ends;
  logic        mul2_valid;
  logic        mul2_marker;
  logic [11:0] mul2_start;
  logic [11:0] mul2_end;
  logic [11:0] mul2_length;
  logic [18:0] mul2_x_low;
  logic [18:0] mul2_x_high;
  logic [17:0] mul2_y_low;
  logic [17:0] mul2_y_high;
  logic        mul3_valid;
  run_t        mul3_run;
  logic [24:0] mul_x_full;

  always_ff @(posedge clk) begin
    if (!rst_n || cur_clear) begin
      mul1_valid <= 1'b0;
      mul2_valid <= 1'b0;
      mul3_valid <= 1'b0;
    end else begin
      mul1_valid <= cur_valid && cur_ready;
      mul2_valid <= mul1_valid;
      mul3_valid <= mul2_valid;
    end
  end

  assign mul_x_full = 25'(mul2_x_low) + {mul2_x_high, 6'd0};

  // Row of the runs entering the products; a marker closes its row
  always_ff @(posedge clk) begin
    if (!rst_n || cur_clear) begin
      cur_y <= '0;
    end else if (mul1_valid && mul1_marker) begin
      cur_y <= cur_y + 12'd1;
    end
  end

  always_ff @(posedge clk) begin
    mul1_marker <= cur_marker;
    mul1_start  <= cur_start;
    mul1_end    <= cur_end;
    mul1_length <= cur_end - cur_start + 12'd1;
    mul1_length_x <= cur_end - cur_start + 12'd1;
    mul1_length_y <= cur_end - cur_start + 12'd1;
    mul1_ends   <= 13'(cur_start) + 13'(cur_end);
    mul2_marker <= mul1_marker;
    mul2_start  <= mul1_start;
    mul2_end    <= mul1_end;
    mul2_length <= mul1_length;
    mul2_x_low  <= mul1_ends * mul1_length_x[5:0];
    mul2_x_high <= mul1_ends * mul1_length_x[11:6];
    mul2_y_low  <= cur_y * mul1_length_y[5:0];
    mul2_y_high <= cur_y * mul1_length_y[11:6];
    mul3_run.marker <= mul2_marker;
    mul3_run.start  <= mul2_start;
    mul3_run.last   <= mul2_end;
    mul3_run.length <= mul2_length;
    mul3_run.sum_x  <= mul_x_full[24:1];
    mul3_run.sum_y  <= 24'(mul2_y_low) + {mul2_y_high, 6'd0};
  end

  // Current runs waiting for the engine
  run_t [CUR_DEPTH-1:0] cur_fifo;
  logic [2:0]           cur_count;
  logic                 cur_pop;
  run_t                 cur_head;

  assign cur_head  = cur_fifo[0];
  assign cur_ready = (cur_count + 3'(mul1_valid) + 3'(mul2_valid) + 3'(mul3_valid)) < 3'(CUR_DEPTH);

  always_ff @(posedge clk) begin
    if (!rst_n || cur_clear) begin
      cur_count <= '0;
    end else begin
      cur_count <= cur_count + 3'(mul3_valid) - 3'(cur_pop);
    end
  end

  // Clocked while it holds a run or takes one, since a pop needs a run
  logic cur_fifo_clk;

  otg_clock_gate u_gate_cur_fifo (
    .clk         (clk),
    .enable      (mul3_valid || cur_count != '0),
    .test_enable (test_mode),
    .gclk        (cur_fifo_clk)
  );

  always_ff @(posedge cur_fifo_clk) begin
    for (int k = 0; k < CUR_DEPTH; k++) begin
      if (cur_pop && k < CUR_DEPTH - 1) begin
        cur_fifo[k] <= cur_fifo[k + 1];
      end
      if (mul3_valid && 3'(k) == cur_count - 3'(cur_pop)) begin
        cur_fifo[k] <= mul3_run;
      end
    end
  end

  // Previous runs waiting for their labels
  localparam int PREV_DEPTH = 4;

  logic [PREV_DEPTH-1:0]       pfifo_marker;
  logic [PREV_DEPTH-1:0][11:0] pfifo_start;
  logic [PREV_DEPTH-1:0][11:0] pfifo_end;
  logic [2:0]                  pfifo_count;
  logic                        pfifo_pop;
  logic                        pfifo_push;

  assign prev_ready = pfifo_count < 3'(PREV_DEPTH);
  assign pfifo_push = prev_valid && prev_ready && !first_row;

  always_ff @(posedge clk) begin
    if (!rst_n || prev_clear) begin
      pfifo_count <= '0;
    end else begin
      pfifo_count <= pfifo_count + 3'(pfifo_push) - 3'(pfifo_pop);
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < PREV_DEPTH; k++) begin
      if (pfifo_pop && k < PREV_DEPTH - 1) begin
        pfifo_marker[k] <= pfifo_marker[k + 1];
        pfifo_start[k]  <= pfifo_start[k + 1];
        pfifo_end[k]    <= pfifo_end[k + 1];
      end
      if (pfifo_push && 3'(k) == pfifo_count - 3'(pfifo_pop)) begin
        pfifo_marker[k] <= prev_marker;
        pfifo_start[k]  <= prev_start;
        pfifo_end[k]    <= prev_end;
      end
    end
  end

  // Labels of the previous runs, shifted out of their list words into the
  // queue of labels ahead of the scan
  localparam int AHEAD = 8;

  logic [59:0] label_word;
  logic [2:0]  label_left;
  logic        label_take;
  logic [9:0]  label_head;
  logic        check_take;
  logic        check_valid;
  logic [9:0]  check_label;
  logic [31:0] check_group;
  logic        check_root;
  logic [10:0] ahead_taken;
  logic [AHEAD-1:0][9:0] ahead_label;
  logic [AHEAD-1:0]      ahead_pending;
  logic [3:0]  ahead_count;
  logic [3:0]  ahead_flight;
  logic        ahead_push;
  logic        ahead_read;
  logic        ahead_read_free;
  logic        ahead_return;

  assign label_head    = ahead_label[0];
  assign stream_pop[2] = translate_hold ? translate_pop
                       : stream_count[2] != '0 && (label_left == '0 || (check_take && label_left == 3'd1));

  always_ff @(posedge clk) begin
    if (!rst_n || prev_clear || translate_hold) begin
      label_left <= '0;
    end else if (stream_pop[2]) begin
      label_word <= stream_word[2][0][59:0];
      label_left <= 3'd6;
    end else if (check_take) begin
      label_word <= {10'd0, label_word[59:10]};
      label_left <= label_left - 3'd1;
    end
  end

  // Merge broadcast of this cycle, for every copy of a root
  logic       absorb_now;
  logic [9:0] absorb_label;
  logic [9:0] survivor_label;
  logic       touch_now;
  logic [9:0] touch_label;
  logic       absorb_pending;
  logic [9:0] absorb_pending_label;
  logic       touch_pending;
  logic [9:0] touch_pending_label;

  // Next and head previous run, each with its root and touched flag kept current
  typedef struct packed {
    logic        valid;
    logic        marker;
    logic [11:0] start;
    logic [11:0] last;
    logic [9:0]  label;
    logic        root;
    logic        touched;
  } prev_t;

  // The next run's flags are read into p_next alone; a merge or touch of its
  // label in the loading cycle is kept in two bits and folded in a cycle later.
  prev_t p_next_raw;
  logic  p_next_killed;
  logic  p_next_touched;
  prev_t p_next;
  prev_t p_head;
  logic  p_head_pop;
  logic  p_next_load;
  logic  p_head_load;
  prev_t p_load;
  logic        p_next_fresh;
  logic [31:0] next_root_group;
  logic [31:0] next_touched_group;

  function automatic prev_t prev_update(input prev_t p, input logic absorb, input logic [9:0] absorbed,
                                        input logic [9:0] survivor, input logic touch, input logic [9:0] touched);
    prev_t r;
    r = p;
    if (absorb && p.root && p.label == absorbed) begin
      r.label   = survivor;
      r.touched = 1'b1;
    end
    if (touch && p.root && p.label == touched) begin
      r.touched = 1'b1;
    end
    return r;
  endfunction

  // Flags of a loaded run: the 32 flags of its label's group are taken at the
  // load and its own bit a cycle later. A merge or touch of the label in the
  // loading cycle is still folded in through the two bits below.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p_next_fresh <= 1'b0;
    end else begin
      p_next_fresh <= p_next_load;
    end
    if (p_next_load) begin
      next_root_group    <= root_flag[32 * label_head[9:5] +: 32];
      next_touched_group <= touched_flag[32 * label_head[9:5] +: 32];
    end
  end

  always_comb begin
    p_load         = '0;
    p_load.valid   = 1'b1;
    p_load.marker  = pfifo_marker[0];
    p_load.start   = pfifo_start[0];
    p_load.last    = pfifo_end[0];
    p_load.label   = label_head;
  end

  always_comb begin
    p_next = p_next_raw;
    if (p_next_fresh) begin
      p_next.root    = next_root_group[p_next_raw.label[4:0]];
      p_next.touched = next_touched_group[p_next_raw.label[4:0]];
    end
    if (p_next_killed) begin
      p_next.root = 1'b0;
    end
    if (p_next_touched) begin
      p_next.touched = 1'b1;
    end
  end

  assign p_head_load = (!p_head.valid || p_head_pop) && p_next.valid;
  assign p_next_load = (!p_next.valid || p_head_load) && pfifo_count != '0
                    && (pfifo_marker[0] || (ahead_count != '0 && !ahead_pending[0])) && scanning;
  assign pfifo_pop   = p_next_load;
  assign label_take  = p_next_load && !pfifo_marker[0];

  // Engine registers
  logic       group_valid;
  logic [9:0] group;
  // The group's label was opened by this run and is in no list entry yet
  logic        group_new;
  logic [11:0] group_first;
  logic        run_partial;
  // Copies of run_partial for the two sums, to split its load into the accumulator
  logic [1:0]  partial_select;
  feature_t    acc;
  logic [9:0]  acc_label;
  logic        acc_valid;
  logic        acc_fresh;
  logic        acc_filled;
  logic [9:0]  stack_head;
  logic [10:0] stack_depth;

  // Outstanding extracts, oldest first, each with the root that takes its features
  localparam int EXTRACTS = 3;

  logic [1:0]      extract_count;
  logic [EXTRACTS-1:0][9:0] extract_dest;
  logic            extract_push;
  logic [9:0]      extract_push_dest;
  logic            extract_return;

  // Owner of each answer that the scan awaits, in issue order, since extracts,
  // reads ahead and lookups can be in flight together
  localparam int ANSWERS = 16;
  localparam logic [1:0] ANSWER_EXTRACT = 2'd0;
  localparam logic [1:0] ANSWER_AHEAD = 2'd1;
  localparam logic [1:0] ANSWER_LOOKUP = 2'd2;

  logic [ANSWERS-1:0][1:0] answer_kind;
  logic [4:0]              answer_count;
  logic                    answer_push;
  logic [1:0]              answer_push_kind;
  logic                    answer_pop;
  logic                    lookup_return;

  assign answer_pop     = ret_valid && answer_count != '0;
  assign extract_return = answer_pop && answer_kind[0] == ANSWER_EXTRACT;
  assign lookup_return  = answer_pop && answer_kind[0] == ANSWER_LOOKUP;

  always_ff @(posedge clk) begin
    if (!rst_n || abort) begin
      answer_count <= '0;
    end else begin
      answer_count <= answer_count + 5'(answer_push) - 5'(answer_pop);
    end
    for (int k = 0; k < ANSWERS; k++) begin
      if (answer_pop && k < ANSWERS - 1) begin
        answer_kind[k] <= answer_kind[k + 1];
      end
      if (answer_push && 5'(k) == answer_count - 5'(answer_pop)) begin
        answer_kind[k] <= answer_push_kind;
      end
    end
  end

  // Translation cache: absorbed row-start roots and resolved dead labels
  logic [3:0]       cache_valid;
  logic [3:0][9:0]  cache_key;
  logic [3:0][9:0]  cache_value;
  logic [1:0]       cache_victim;
  logic             cache_insert;
  logic [9:0]       cache_insert_key;
  logic [9:0]       cache_insert_value;
  logic             cache_hit;
  logic [9:0]       cache_hit_value;

  always_comb begin
    cache_hit       = 1'b0;
    cache_hit_value = cache_value[0];
    for (int k = 0; k < 4; k++) begin
      if (cache_valid[k] && cache_key[k] == p_head.label) begin
        cache_hit       = 1'b1;
        cache_hit_value = cache_value[k];
      end
    end
  end

  // Slow translation of a previous run whose label is not a root
  typedef enum logic [2:0] {
    SLOW_IDLE,
    SLOW_READ,
    SLOW_WAIT,
    SLOW_FLAG,
    SLOW_CHECK,
    SLOW_WAIT_ROOT,
    SLOW_GROUP,
    SLOW_TOUCH
  } slow_t;

  slow_t      slow_state;
  logic [9:0] slow_link;
  logic       slow_link_root;

  // Flags of one 32-label group, for the slow path and the compression; the
  // flag itself is picked in the following state
  logic [31:0] flag_group;

  assign slow_link_root = flag_group[slow_link[4:0]];

  // Partial runs after a label overflow: both products in one cycle after
  // the take, so that such runs follow each other as fast as whole ones
  logic        mul_busy;
  logic [12:0] mul_x_term;
  logic [11:0] mul_y_term;
  logic [24:0] mul_x_sum;
  logic [23:0] mul_y_sum;
  logic        mul_start;
  logic [11:0] partial_length;

  // Step decisions

  logic        cur_ok;
  logic        prev_left;
  logic        prev_over;
  logic        run_alone;
  logic        row_done;
  logic [12:0] run_end_next;
  logic [12:0] run_start_next;
  logic        ops_free;
  logic        writers_free;
  logic        step_blocked;
  logic        step;

  logic        mask_in_full;
  logic        do_take;
  logic        do_new;
  logic        do_merge;
  logic        merge_keep_group;
  logic        do_end;
  logic        do_skip;
  logic        do_pop_prev;
  logic        new_label_first;
  logic        take_touches;
  logic [9:0]  run_group;
  logic [11:0] run_first;
  logic        acc_switch;
  logic [9:0]  acc_switch_label;
  logic        acc_switch_fresh;
  logic        flush_needed;
  logic        merge_fresh_front;

  assign cur_ok         = cur_count != '0;
  assign run_end_next   = 13'(cur_head.last) + 13'd1;
  assign run_start_next = 13'(cur_head.start);
  assign prev_left      = p_head.valid && !p_head.marker && cur_ok
                       && (cur_head.marker || 13'(p_head.last) + 13'd1 < run_start_next);
  assign prev_over      = p_head.valid && !p_head.marker && cur_ok && !cur_head.marker
                       && !(13'(p_head.last) + 13'd1 < run_start_next)
                       && 13'(p_head.start) <= run_end_next;
  assign run_alone      = cur_ok && !cur_head.marker && p_head.valid
                       && (p_head.marker || 13'(p_head.start) > run_end_next);
  assign row_done       = cur_ok && cur_head.marker && p_head.valid && p_head.marker;
  assign take_touches   = 13'(p_head.start) <= run_start_next + 13'd1;
  assign ops_free       = op_count < 4'(8 - EXTRACTS);
  assign writers_free   = !mask_in_full && !list_out_valid;

  always_comb begin
    do_take           = 1'b0;
    do_new            = 1'b0;
    do_merge          = 1'b0;
    merge_keep_group  = 1'b0;
    do_end            = 1'b0;
    do_skip           = 1'b0;
    do_pop_prev       = 1'b0;
    new_label_first   = 1'b0;
    run_group         = group;
    run_first         = group_first;
    acc_switch        = 1'b0;
    acc_switch_label  = group;
    acc_switch_fresh  = 1'b0;
    merge_fresh_front = 1'b0;
    step_blocked      = 1'b0;

    if (prev_left) begin
      do_pop_prev = 1'b1;
    end else if (prev_over) begin
      if (!p_head.root || slow_state != SLOW_IDLE) begin
        step_blocked = 1'b1;
      end else if (!group_valid) begin
        if (take_touches || labels_given[10]) begin
          do_take    = 1'b1;
          run_group  = p_head.label;
          run_first  = take_touches ? cur_head.start : p_head.start - 12'd1;
          acc_switch = !acc_valid || acc_label != p_head.label;
          acc_switch_label = p_head.label;
        end else begin
          do_new          = 1'b1;
          new_label_first = 1'b1;
          run_group       = labels_given[9:0];
          run_first       = cur_head.start;
          acc_switch      = 1'b1;
          acc_switch_label = labels_given[9:0];
          acc_switch_fresh = 1'b1;
        end
      end else if (p_head.label != group) begin
        do_merge         = 1'b1;
        merge_keep_group = !p_head.touched;
        merge_fresh_front = p_head.touched && acc_fresh;
        if (p_head.touched) begin
          run_group = p_head.label;
        end
      end
      if (!new_label_first && !step_blocked) begin
        do_pop_prev = p_head.last < cur_head.last + 12'd1;
        do_end      = !(do_take && !take_touches)
                   && !(run_partial && mul_busy)
                   && (!do_pop_prev || (p_next.valid && (p_next.marker || 13'(p_next.start) > run_end_next)));
      end
    end else if (run_alone) begin
      if (group_valid) begin
        do_end = !run_partial || !mul_busy;
        step_blocked = run_partial && mul_busy;
      end else if (!labels_given[10]) begin
        do_new           = 1'b1;
        do_end           = 1'b1;
        run_group        = labels_given[9:0];
        run_first        = cur_head.start;
        acc_switch       = 1'b1;
        acc_switch_label = labels_given[9:0];
        acc_switch_fresh = 1'b1;
      end else begin
        do_skip = 1'b1;
      end
    end else begin
      step_blocked = 1'b1;
    end

    flush_needed = acc_switch && acc_valid && (acc_filled || acc_fresh);
    if (do_merge && extract_count == 2'(EXTRACTS) && !merge_fresh_front) begin
      step_blocked = 1'b1;
    end
    if ((flush_needed || do_merge) && !ops_free) begin
      step_blocked = 1'b1;
    end
    if (do_end && !writers_free) begin
      step_blocked = 1'b1;
    end
    if (do_take && !take_touches && mul_busy) begin
      step_blocked = 1'b1;
    end
  end

  assign step = scanning && !extract_return && !step_blocked && !row_done
             && (prev_left || prev_over || run_alone);

  assign p_head_pop = step && do_pop_prev;
  assign cur_pop    = (step && (do_end || do_skip)) || (scanning && row_done);
  assign mul_start  = step && do_take && !take_touches;

  // Partial run operands
  // A partial run always starts just left of the previous run, so the
  // operands come straight from the heads and the step only loads them.
  logic [11:0] partial_span;
  logic [12:0] partial_ends;

  assign partial_span = cur_head.last - p_head.start + 12'd2;
  assign partial_ends = 13'(p_head.start) + 13'(cur_head.last) - 13'd1;

  // Run features at the end of a run
  // The accumulator has one sum, built from registers beside the step
  // decision: a returned extract is added while the scan waits, and else the
  // run. The step then only picks a result. A run that ends in its take step
  // starts at the current run, so the leftmost x has two choices.
  feature_t    run_delta;
  feature_t    acc_addend;
  feature_t    acc_sum;
  feature_t    acc_step;
  logic [11:0] xmin_group;
  logic [11:0] xmin_start;

  always_comb begin
    run_delta          = '0;
    run_delta.area     = 15'(run_partial ? partial_length : cur_head.length);
    run_delta.sum_x    = 27'(partial_select[0] ? mul_x_sum[24:1] : cur_head.sum_x);
    run_delta.sum_y    = 27'(partial_select[1] ? mul_y_sum : cur_head.sum_y);
    run_delta.xmin     = group_first;
    run_delta.xmax     = cur_head.last;
    run_delta.ymin     = row_y;
    run_delta.ymax     = row_y;
    run_delta.link     = '1;
  end

  assign acc_addend = extract_return ? ret_word : run_delta;
  assign acc_sum    = feature_merge(acc, acc_addend);
  assign xmin_group = (acc.xmin < group_first) ? acc.xmin : group_first;
  assign xmin_start = (acc.xmin < cur_head.start) ? acc.xmin : cur_head.start;

  always_comb begin
    acc_step = acc;
    if (acc_switch) begin
      acc_step = feature_empty(acc_switch_fresh ? acc_switch_label : 10'h3FF);
      if (do_end) begin
        acc_step      = run_delta;
        acc_step.xmin = run_first;
        acc_step.link = acc_switch_fresh ? acc_switch_label : 10'h3FF;
      end
    end else if (do_end) begin
      acc_step      = acc_sum;
      acc_step.xmin = do_take ? xmin_start : xmin_group;
    end
  end

  // Merge outcome
  always_comb begin
    absorb_now     = step && do_merge;
    absorb_label   = merge_keep_group ? p_head.label : group;
    survivor_label = merge_keep_group ? group : p_head.label;
    touch_now      = step && (do_take || do_new);
    touch_label    = run_group;
  end

  assign extract_push      = absorb_now && !merge_fresh_front;
  assign extract_push_dest = survivor_label;

  // Operations to the feature unit: a returned extract first, then the step,
  // then the slow path, the row flush, the compression and the list build.
  logic       slow_op;
  logic [9:0] slow_op_label;
  logic       row_flush_op;
  logic       compress_op;
  logic [1:0] compress_op_kind;
  logic [9:0] compress_op_label;
  feature_t   compress_op_data;
  logic       order_op;
  logic [1:0] order_op_kind;
  logic [9:0] order_op_label;
  feature_t   order_op_data;
  logic       emit_op;
  logic [9:0] emit_op_label;
  logic       return_to_acc;

  assign return_to_acc = acc_valid && acc_label == extract_dest[0];

  always_comb begin
    op_valid = 1'b0;
    op_kind  = OP_READ;
    op_label = '0;
    op_data  = '0;
    answer_push      = 1'b0;
    answer_push_kind = ANSWER_EXTRACT;
    if (extract_return) begin
      if (!return_to_acc) begin
        op_valid = 1'b1;
        op_kind  = OP_ADD;
        op_label = extract_dest[0];
        op_data  = ret_word;
      end
    end else if (step && do_merge) begin
      op_valid = 1'b1;
      op_kind  = merge_fresh_front ? OP_WRITE : OP_EXTRACT;
      answer_push = !merge_fresh_front;
      op_label = absorb_label;
      op_data  = merge_keep_group ? feature_link(group, 10'd0) : feature_link(p_head.label, stack_head);
    end else if (step && flush_needed) begin
      op_valid = 1'b1;
      op_kind  = acc_fresh ? OP_WRITE : OP_ADD;
      op_label = acc_label;
      op_data  = acc;
    end else if (slow_op) begin
      op_valid = 1'b1;
      op_kind  = OP_READ;
      op_label = slow_op_label;
      answer_push      = 1'b1;
      answer_push_kind = ANSWER_LOOKUP;
    end else if (ahead_read) begin
      op_valid = 1'b1;
      op_kind  = OP_READ;
      op_label = check_label;
      answer_push      = 1'b1;
      answer_push_kind = ANSWER_AHEAD;
    end else if (memo_evict) begin
      op_valid = 1'b1;
      op_kind  = OP_WRITE;
      op_label = memo_label[0];
      op_data  = feature_link(memo_value[0], 10'd0);
    end else if (chase_op) begin
      op_valid = 1'b1;
      op_kind  = OP_READ;
      op_label = chase_label;
    end else if (translate_op) begin
      op_valid = 1'b1;
      op_kind  = OP_READ;
      op_label = translate_check_label;
    end else if (row_flush_op) begin
      op_valid = 1'b1;
      op_kind  = acc_fresh ? OP_WRITE : OP_ADD;
      op_label = acc_label;
      op_data  = acc;
    end else if (compress_op) begin
      op_valid = 1'b1;
      op_kind  = compress_op_kind;
      op_label = compress_op_label;
      op_data  = compress_op_data;
    end else if (order_op) begin
      op_valid = 1'b1;
      op_kind  = order_op_kind;
      op_label = order_op_label;
      op_data  = order_op_data;
    end else if (emit_op) begin
      op_valid = 1'b1;
      op_kind  = OP_READ;
      op_label = emit_op_label;
    end
  end

  // Slow translation
  always_comb begin
    slow_op       = 1'b0;
    slow_op_label = p_head.label;
    if (scanning && !extract_return && ops_free && ahead_flight == '0) begin
      if (slow_state == SLOW_READ) begin
        slow_op = 1'b1;
      end else if (slow_state == SLOW_CHECK && !slow_link_root) begin
        slow_op       = 1'b1;
        slow_op_label = slow_link;
      end
    end
  end

  // Labels ahead of the scan: each one's root flag is checked as it leaves its
  // list word, and one that is not a root is read at once, so that the scan
  // loads its link, an ancestor in the same component. A read ahead takes any
  // free operation slot outside a lookup, beside extracts in flight, and the
  // answer queue tells their answers apart.
  logic [AHEAD-1:0][9:0] ahead_label_next;
  logic [AHEAD-1:0]      ahead_pending_next;
  logic                  ahead_found;

  assign check_root      = check_group[check_label[4:0]];
  assign ahead_push      = check_valid && (ahead_count != 4'(AHEAD) || label_take);
  assign check_take      = label_left != '0 && ahead_taken < prev_runs && (!check_valid || ahead_push);
  assign ahead_read_free = scanning && slow_state == SLOW_IDLE && !extract_return
                        && !(step && (do_merge || flush_needed)) && !slow_op && ops_free
                        && ahead_flight != 4'(AHEAD);
  assign ahead_read      = ahead_push && !check_root && ahead_read_free;
  assign ahead_return    = answer_pop && answer_kind[0] == ANSWER_AHEAD;

  // The oldest waiting label takes the answer
  always_comb begin
    ahead_label_next   = ahead_label;
    ahead_pending_next = ahead_pending;
    ahead_found        = 1'b0;
    for (int k = 0; k < AHEAD; k++) begin
      if (ahead_return && !ahead_found && 4'(k) < ahead_count && ahead_pending[k]) begin
        ahead_label_next[k]   = ret_word.link;
        ahead_pending_next[k] = 1'b0;
        ahead_found           = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || prev_clear || translate_hold) begin
      ahead_count <= '0;
      check_valid <= 1'b0;
      ahead_taken <= '0;
    end else begin
      ahead_count <= ahead_count + 4'(ahead_push) - 4'(label_take);
      if (check_take) begin
        check_valid <= 1'b1;
        ahead_taken <= ahead_taken + 11'd1;
      end else if (ahead_push) begin
        check_valid <= 1'b0;
      end
    end
    if (phase == PH_TRANSLATE) begin
      check_group <= root_flag[32 * ret_word.link[9:5] +: 32];
    end else if (check_take) begin
      check_group <= root_flag[32 * label_word[9:5] +: 32];
    end
    if (check_take) begin
      check_label <= label_word[9:0];
    end
  end

  // The labels change only on a push, a returned read or a take, and a take
  // needs the scan and a waiting label.
  logic ahead_label_clk;

  otg_clock_gate u_gate_ahead_label (
    .clk         (clk),
    .enable      (check_valid || ret_valid || (scanning && ahead_count != '0)),
    .test_enable (test_mode),
    .gclk        (ahead_label_clk)
  );

  always_ff @(posedge ahead_label_clk) begin
    for (int k = 0; k < AHEAD; k++) begin
      if (label_take) begin
        if (k < AHEAD - 1) begin
          ahead_label[k]   <= ahead_label_next[k + 1];
          ahead_pending[k] <= ahead_pending_next[k + 1];
        end
      end else begin
        ahead_label[k]   <= ahead_label_next[k];
        ahead_pending[k] <= ahead_pending_next[k];
      end
      if (ahead_push && 4'(k) == ahead_count - 4'(label_take)) begin
        ahead_label[k]   <= check_label;
        ahead_pending[k] <= ahead_read;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || abort) begin
      ahead_flight <= '0;
    end else begin
      ahead_flight <= ahead_flight + 4'(ahead_read) - 4'(ahead_return);
    end
  end

  // List translation: every label of the list is read in order, and a dead one
  // is resolved from its link. The link is a root, the dead label just
  // resolved, or a dead label resolved earlier in the pass, whose root was
  // written back into its word; the last kind is read again (a chase), after
  // which the pass restarts at the word in progress. A root keeps its own
  // label, because its link is its first label.
  logic [59:0] translate_merged;

  assign translate_active    = phase == PH_TRANSLATE && !translate_chase && !translate_resume;
  assign translate_skip_take = translate_active && translate_left != '0 && translate_skip != '0;
  assign translate_take      = translate_active && translate_left != '0 && translate_skip == '0
                            && (!translate_check_valid || translate_op);
  assign translate_pop       = translate_active && stream_count[2] != '0 && translate_remaining != '0
                            && (translate_left == '0
                                || ((translate_take || translate_skip_take) && translate_left == 3'd1));
  assign translate_op        = translate_active && translate_check_valid && ops_free && !memo_evict
                            && translate_flight != 5'(TRANSLATE_FLIGHT);
  assign translate_done      = translate_active && translate_returned == prev_runs && !translate_out_valid;
  assign translate_rewind    = translate_done;
  assign translate_restart   = phase == PH_TRANSLATE && translate_resume && !translate_out_valid
                            && stream_flight[2] == '0;

  // Answers: older pass reads dropped after a miss, the chase's reads, then
  // the pass's own. Each answer is taken a cycle after it comes, when the root
  // flags of its link's group have been read through the check stage's port,
  // which the scan alone uses otherwise.
  logic       translate_answer;
  logic [9:0] answer_label;
  logic [9:0] answer_link;

  always_ff @(posedge clk) begin
    if (!rst_n || abort) begin
      translate_answer <= 1'b0;
    end else begin
      translate_answer <= phase == PH_TRANSLATE && ret_valid;
    end
    answer_label <= ret_label;
    answer_link  <= ret_word.link;
  end

  assign link_root                = check_group[answer_link[4:0]];
  assign translate_discard_return = phase == PH_TRANSLATE && translate_answer && translate_discard != '0;
  assign translate_chase_return   = phase == PH_TRANSLATE && translate_answer && translate_discard == '0 && translate_chase;
  assign translate_pass_return    = phase == PH_TRANSLATE && translate_answer && translate_discard == '0 && !translate_chase;

  // Entry that holds the label itself or its parent; a label is on the stack
  // once at most
  always_comb begin
    memo_self         = 1'b0;
    memo_parent       = 1'b0;
    memo_parent_index = '0;
    memo_hit_value    = memo_value[0];
    for (int k = 0; k < MEMO_DEPTH; k++) begin
      if (5'(k) < memo_count && memo_label[k] == answer_link) begin
        memo_parent       = 1'b1;
        memo_parent_index = 4'(k);
        memo_hit_value    = memo_value[k];
      end
    end
    for (int k = 0; k < MEMO_DEPTH; k++) begin
      if (5'(k) < memo_count && memo_label[k] == answer_label) begin
        memo_self      = 1'b1;
        memo_hit_value = memo_value[k];
      end
    end
  end

  always_comb begin
    translate_value    = answer_link;
    translate_entry    = translate_chase ? chase_entry : answer_label;
    translate_dead     = !(translate_pass_return && translate_root[0]);
    translate_resolved = link_root;
    if (translate_pass_return && translate_root[0]) begin
      translate_value    = answer_label;
      translate_resolved = 1'b1;
    end else if (memo_self || memo_parent) begin
      translate_value    = memo_hit_value;
      translate_resolved = 1'b1;
    end
  end

  // A label resolved through its parent's entry goes just above it, and the
  // entries above the parent are dropped. One resolved through a root is
  // pushed, and one resolved by a chase is pushed over the parent that the
  // chase started from. A full stack drops its bottom entry.
  always_comb begin
    memo_write  = translate_place && translate_dead && !(translate_pass_return && memo_self);
    memo_second = translate_chase_return && memo_count != 5'(MEMO_DEPTH);
    memo_place  = memo_count;
    if (translate_pass_return && memo_parent) begin
      memo_place = 5'(memo_parent_index) + 5'd1;
    end
    memo_shift  = memo_place + 5'(memo_second) > 5'(MEMO_DEPTH - 1);
  end

  // Every eighth bottom entry that a full stack drops has its root written
  // into its word, so that a chase that reaches a dropped label ends within
  // eight reads, while a deep chain pays one write for eight entries.
  assign memo_evict = memo_write && memo_shift && memo_drops == '0 && ops_free;

  assign translate_place     = (translate_pass_return || translate_chase_return) && translate_resolved;
  assign translate_miss      = translate_pass_return && !translate_resolved;
  assign chase_op            = phase == PH_TRANSLATE && translate_chase && !chase_flight && ops_free && !memo_evict;

  always_comb begin
    translate_merged = translate_acc;
    for (int k = 0; k < 6; k++) begin
      if (translate_slot == 3'(k)) begin
        translate_merged[10 * k +: 10] = translate_value;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && phase == PH_TRANSLATE) begin
      assert (!(translate_place && (translate_slot == 3'd5 || translate_returned + 11'd1 == prev_runs)
                && translate_spare_valid))
        else $error("labeler list translation word overwritten");
    end
  end

  // Mask writer: runs in, one word of the labelled mask a cycle out
  localparam int MASK_IN_DEPTH = 4;

  logic [MASK_IN_DEPTH-1:0][11:0] mask_in_first;
  logic [MASK_IN_DEPTH-1:0][11:0] mask_in_last;
  logic [2:0]  mask_in_count;
  logic        mask_in_push;
  logic        mask_in_pop;
  logic [63:0] mask_word;
  logic [5:0]  mask_index;
  logic        mask_finish;
  logic        mask_emit;
  logic [63:0] mask_bits;
  logic [5:0]  mask_low;
  logic [5:0]  mask_high;
  logic        mask_run_ends_here;

  assign mask_in_full = mask_in_count == 3'(MASK_IN_DEPTH);
  assign mask_in_push = step && do_end;
  assign mask_low     = mask_in_first[0][11:6] == mask_index ? mask_in_first[0][5:0] : 6'd0;
  assign mask_run_ends_here = mask_in_last[0][11:6] == mask_index;
  assign mask_high    = mask_run_ends_here ? mask_in_last[0][5:0] : 6'd63;
  assign mask_bits    = ({64{1'b1}} << mask_low) & ({64{1'b1}} >> (6'd63 - mask_high));

  always_comb begin
    mask_emit   = 1'b0;
    mask_in_pop = 1'b0;
    if (!mask_out_valid || mask_grant) begin
      if (mask_in_count != '0) begin
        if (mask_in_first[0][11:6] > mask_index) begin
          mask_emit = 1'b1;
        end else begin
          mask_in_pop = mask_run_ends_here;
          mask_emit   = !mask_run_ends_here;
        end
      end else if (mask_finish && mask_index != row_words) begin
        mask_emit = 1'b1;
      end
    end
  end

  assign mask_done = mask_finish && mask_in_count == '0 && mask_index == row_words && !mask_out_valid;

  always_ff @(posedge clk) begin
    if (!rst_n || abort || prev_restart) begin
      mask_in_count  <= '0;
      mask_word      <= '0;
      mask_index     <= '0;
      mask_out_valid <= 1'b0;
      mask_out_macro <= 2'd0;
      mask_out_addr  <= MASK_BASE;
    end else begin
      mask_in_count <= mask_in_count + 3'(mask_in_push) - 3'(mask_in_pop);
      for (int k = 0; k < MASK_IN_DEPTH; k++) begin
        if (mask_in_pop && k < MASK_IN_DEPTH - 1) begin
          mask_in_first[k] <= mask_in_first[k + 1];
          mask_in_last[k]  <= mask_in_last[k + 1];
        end
        if (mask_in_push && 3'(k) == mask_in_count - 3'(mask_in_pop)) begin
          mask_in_first[k] <= run_first;
          mask_in_last[k]  <= cur_head.last;
        end
      end
      if (mask_grant) begin
        mask_out_valid <= 1'b0;
        if (mask_out_macro == 2'd2) begin
          mask_out_macro <= 2'd0;
          mask_out_addr  <= mask_out_addr + 8'd1;
        end else begin
          mask_out_macro <= mask_out_macro + 2'd1;
        end
      end
      if (mask_in_count != '0 && mask_in_first[0][11:6] <= mask_index && (!mask_out_valid || mask_grant)) begin
        mask_word <= mask_word | mask_bits;
      end
      if (mask_emit) begin
        mask_out_valid <= 1'b1;
        mask_out_word  <= mask_word;
        mask_word      <= '0;
        mask_index     <= mask_index + 6'd1;
        if (mask_in_count != '0 && mask_in_first[0][11:6] <= mask_index) begin
          mask_out_word <= mask_word | mask_bits;
        end
      end
    end
  end

  // List writer: six run labels a word
  logic [59:0] list_word;
  logic [2:0]  list_slot;
  logic        list_finish;

  assign list_done = list_slot == '0 && !list_out_valid;

  always_ff @(posedge clk) begin
    if (!rst_n || abort || prev_restart) begin
      list_slot      <= '0;
      list_out_valid <= 1'b0;
      list_out_macro <= 2'd0;
      list_out_addr  <= list_half_next ? LIST_BASE_1 : LIST_BASE_0;
    end else begin
      if (list_grant) begin
        list_out_valid <= 1'b0;
        if (list_out_macro == 2'd2) begin
          list_out_macro <= 2'd0;
          list_out_addr  <= list_out_addr + 8'd1;
        end else begin
          list_out_macro <= list_out_macro + 2'd1;
        end
      end
      if (step && do_end) begin
        // Constant offsets, as for the pack word
        for (int k = 0; k < 6; k++) begin
          if (list_slot == 3'(k)) begin
            list_word[10 * k +: 10] <= run_group;
          end
        end
        if (list_slot == 3'd5) begin
          list_slot      <= '0;
          list_out_valid <= 1'b1;
          list_out_word  <= {4'd0, run_group, list_word[49:0]};
        end else begin
          list_slot <= list_slot + 3'd1;
        end
      end else if (list_finish && list_slot != '0 && !list_out_valid) begin
        list_slot      <= '0;
        list_out_valid <= 1'b1;
        list_out_word  <= {4'd0, list_word};
      end
    end
  end

  // Compression and list build state
  typedef enum logic [2:0] {
    COMPRESS_READ,
    COMPRESS_WAIT,
    COMPRESS_FLAG,
    COMPRESS_CHECK,
    COMPRESS_WAIT_ROOT,
    COMPRESS_WRITE
  } compress_t;

  compress_t  compress_state;
  logic [9:0] compress_parent;
  logic [9:0] compress_next;
  logic [9:0] compress_target;
  logic       compress_last_valid;
  logic [9:0] compress_last;
  logic [9:0] compress_last_root;
  logic       compress_root;

  assign compress_root = flag_group[compress_parent[4:0]];

  always_comb begin
    compress_op       = 1'b0;
    compress_op_kind  = OP_READ;
    compress_op_label = stack_head;
    compress_op_data  = feature_link(compress_target, 10'd0);
    if (phase == PH_COMPRESS && ops_free && !ret_valid) begin
      case (compress_state)
        COMPRESS_READ: begin
          compress_op = stack_depth != '0;
        end
        COMPRESS_CHECK: begin
          compress_op       = !compress_root;
          compress_op_label = compress_parent;
        end
        COMPRESS_WRITE: begin
          compress_op      = 1'b1;
          compress_op_kind = OP_WRITE;
        end
        default: begin
        end
      endcase
    end
  end

  // List build: walk with a registered flag read, reads in flight counted
  logic [10:0] walk;
  logic        walk_flag;
  logic [9:0]  walk_label;
  logic        walk_flag_valid;
  logic [2:0]  walk_flight;
  logic        walk_issue;
  logic        walk_advance;
  logic [8:0]  cand_count;
  logic        cand_lost;
  logic [4:0]  drain_count;

  always_comb begin
    order_op       = 1'b0;
    order_op_kind  = OP_READ;
    order_op_label = walk_label;
    order_op_data  = ret_word;
    order_op_data.link = ret_label;
    emit_op        = 1'b0;
    emit_op_label  = walk_label;
    walk_issue     = 1'b0;
    if (phase == PH_ORDER) begin
      if (ret_valid) begin
        order_op       = ret_word.link != ret_label;
        order_op_kind  = OP_WRITE;
        order_op_label = ret_word.link;
      end else if (walk_flag_valid && walk_flag && op_count < 4'd5 && walk_flight < 3'd3) begin
        order_op   = 1'b1;
        walk_issue = 1'b1;
      end
    end
    if (phase == PH_EMIT && walk_flag_valid && walk_flag && op_count < 4'd7) begin
      emit_op    = 1'b1;
      walk_issue = 1'b1;
    end
  end

  // The walk reads the flags of its 32-label group a cycle ahead, and waits a
  // cycle where it enters a new group or phase.
  logic [31:0] walk_group;
  logic [4:0]  walk_group_index;
  phase_t      walk_group_phase;
  logic        walk_group_ready;
  logic        walk_consume;

  always_ff @(posedge clk) begin
    walk_group       <= (phase == PH_EMIT) ? first_flag[32 * walk[9:5] +: 32] : root_flag[32 * walk[9:5] +: 32];
    walk_group_index <= walk[9:5];
    walk_group_phase <= phase;
  end

  assign walk_group_ready = (walk_group_index == walk[9:5] && walk_group_phase == phase) || walk >= labels_given;
  assign walk_consume     = (phase == PH_ORDER || phase == PH_EMIT)
                         && (!walk_flag_valid || !walk_flag || walk_issue);
  assign walk_advance     = walk_consume && walk_group_ready;

  // Candidate test on a returned root word
  logic        emit_ret;
  feature_t    emit_word;
  logic        cand_pass;
  logic [11:0] cand_width;
  logic [11:0] cand_height;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      emit_ret <= 1'b0;
    end else begin
      emit_ret <= phase == PH_EMIT && ret_valid;
    end
  end

  // The word is read only while emit_ret is set, so it loads only with it.
  logic emit_word_clk;

  otg_clock_gate u_gate_emit_word (
    .clk         (clk),
    .enable      (phase == PH_EMIT && ret_valid),
    .test_enable (test_mode),
    .gclk        (emit_word_clk)
  );

  always_ff @(posedge emit_word_clk) begin
    emit_word <= ret_word;
  end

  assign cand_width  = emit_word.xmax - emit_word.xmin + 12'd1;
  assign cand_height = emit_word.ymax - emit_word.ymin + 12'd1;
  assign cand_pass   = !emit_word.overflow
                     && emit_word.area >= engine_cfg.area_min
                     && emit_word.area <= engine_cfg.area_max
                     && cand_width <= engine_cfg.size_max
                     && cand_height <= engine_cfg.size_max;

  // Divider input
  logic       div_valid;
  otg_cand_t  div_cand;

  always_comb begin
    div_cand      = '0;
    div_cand.area = emit_word.area;
    div_cand.xmin = emit_word.xmin;
    div_cand.xmax = emit_word.xmax;
    div_cand.ymin = emit_word.ymin;
    div_cand.ymax = emit_word.ymax;
    div_valid     = emit_ret && cand_pass && !cand_count[8];
  end

  otg_labeler_divider u_divider (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .in_active (emit_ret),
    .in_valid  (div_valid),
    .in_index  (cand_count[7:0]),
    .in_sum_x  (emit_word.sum_x),
    .in_sum_y  (emit_word.sum_y),
    .in_cand   (div_cand),
    .out_valid (cand_wr_valid),
    .out_index (cand_wr_index),
    .out_cand  (cand_wr_data)
  );

  // Row flush
  logic row_settled;
  logic row_flush_done;

  assign row_settled    = phase == PH_ROW_END && !row_flushed && extract_count == '0 && !mul_busy
                       && slow_state == SLOW_IDLE && ahead_flight == '0;
  assign row_flush_op   = row_settled && !ret_valid && ops_free && acc_valid && (acc_filled || acc_fresh);
  assign row_flush_done = row_settled && (!(acc_valid && (acc_filled || acc_fresh)) || row_flush_op);

  assign desc_pop = row_restart;

  // Engine sequence

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase          <= PH_IDLE;
      frame_active   <= 1'b0;
      list_close     <= 1'b0;
      label_overflow <= 1'b0;
      cand_overflow  <= 1'b0;
      list_count     <= '0;
      slow_state     <= SLOW_IDLE;
      extract_count  <= '0;
      mul_busy       <= 1'b0;
      p_head.valid   <= 1'b0;
      p_next_raw.valid <= 1'b0;
      acc_valid      <= 1'b0;
      mask_finish    <= 1'b0;
      list_finish    <= 1'b0;
      absorb_pending <= 1'b0;
      touch_pending  <= 1'b0;
      translate_hold <= 1'b0;
      translate_out_valid <= 1'b0;
      translate_spare_valid <= 1'b0;
      translate_chase <= 1'b0;
      translate_resume <= 1'b0;
      translate_discard <= '0;
      chase_flight <= 1'b0;
    end else begin
      list_close     <= 1'b0;
      label_overflow <= 1'b0;
      cand_overflow  <= 1'b0;

      // Previous runs
      p_next_raw     <= prev_update(p_next, absorb_now, absorb_label, survivor_label, touch_now, touch_label);
      p_next_killed  <= 1'b0;
      p_next_touched <= 1'b0;
      p_head <= prev_update(p_head, absorb_now, absorb_label, survivor_label, touch_now, touch_label);
      if (p_head_pop) begin
        p_head.valid <= 1'b0;
      end
      if (p_head_load) begin
        p_head <= prev_update(p_next, absorb_now, absorb_label, survivor_label, touch_now, touch_label);
        if (!p_next_load) begin
          p_next_raw.valid <= 1'b0;
        end
      end
      if (p_next_load) begin
        p_next_raw     <= p_load;
        p_next_killed  <= (absorb_now && absorb_label == label_head)
                       || (absorb_pending && absorb_pending_label == label_head);
        p_next_touched <= (touch_now && touch_label == label_head)
                       || (touch_pending && touch_pending_label == label_head);
      end

      // Flags, written a cycle after the step that sets them
      absorb_pending <= absorb_now;
      absorb_pending_label <= absorb_label;
      touch_pending <= touch_now;
      touch_pending_label <= touch_label;

      // Outstanding extracts follow every merge
      for (int k = 0; k < EXTRACTS; k++) begin
        if (absorb_now && extract_dest[k] == absorb_label) begin
          extract_dest[k] <= survivor_label;
        end
        if (extract_return && k < EXTRACTS - 1) begin
          extract_dest[k] <= extract_dest[k + 1];
        end
      end
      if (extract_push) begin
        extract_dest[extract_count - 2'(extract_return)] <= extract_push_dest;
      end
      extract_count <= extract_count + 2'(extract_push) - 2'(extract_return);

      // Returned features of an absorbed group
      if (extract_return && return_to_acc) begin
        acc_filled <= 1'b1;
      end

      // Cache
      for (int k = 0; k < 4; k++) begin
        if (absorb_now && cache_value[k] == absorb_label) begin
          cache_value[k] <= survivor_label;
        end
      end
      if (cache_insert) begin
        cache_valid[cache_victim] <= 1'b1;
        cache_key[cache_victim]   <= cache_insert_key;
        cache_value[cache_victim] <= cache_insert_value;
        cache_victim              <= cache_victim + 2'd1;
      end

      // Partial run multiplier
      // Operands in the take step, products in the next cycle
      if (mul_start) begin
        mul_busy       <= 1'b1;
        partial_length <= partial_span;
        mul_x_term     <= partial_ends;
        mul_y_term     <= row_y;
      end else if (mul_busy) begin
        mul_x_sum <= mul_x_term * partial_length;
        mul_y_sum <= mul_y_term * partial_length;
        mul_busy  <= 1'b0;
      end

      // One step of the scan
      if (step) begin
        if (acc_switch) begin
          acc_valid  <= 1'b1;
          acc_label  <= acc_switch_label;
          acc_fresh  <= acc_switch_fresh;
          acc_filled <= 1'b0;
        end
        if (do_end) begin
          acc_filled <= 1'b1;
        end
        if (do_new) begin
          labels_given <= labels_given + 11'd1;
        end
        if (do_take || do_new) begin
          group_valid <= 1'b1;
          group       <= run_group;
          group_new   <= do_new;
          group_first <= run_first;
          run_partial    <= do_take && !take_touches;
          partial_select <= {2{do_take && !take_touches}};
        end
        if (do_merge) begin
          if (!merge_keep_group) begin
            group     <= run_group;
            group_new <= 1'b0;
            acc_label <= run_group;
            // A front that no list entry names is never looked up again, so
            // it stays off the stack and costs the row end nothing.
            if (!(merge_fresh_front && group_new)) begin
              stack_head  <= group;
              stack_depth <= stack_depth + 11'd1;
            end
            if (merge_fresh_front) begin
              acc_fresh <= 1'b0;
            end
          end
        end
        if (do_end) begin
          group_valid <= 1'b0;
          run_partial    <= 1'b0;
          partial_select <= '0;
          cur_runs    <= cur_runs + 11'd1;
        end
      end

      // Slow translation
      case (slow_state)
        SLOW_IDLE: begin
          if (scanning && prev_over && !p_head.root && !extract_return) begin
            if (cache_hit) begin
              p_head.label <= cache_hit_value;
              p_head.root  <= 1'b1;
              slow_state   <= SLOW_GROUP;
            end else begin
              slow_state <= SLOW_READ;
            end
          end
        end
        SLOW_READ: begin
          if (slow_op) begin
            slow_state <= SLOW_WAIT;
          end
        end
        SLOW_WAIT: begin
          if (lookup_return) begin
            slow_link  <= ret_word.link;
            slow_state <= SLOW_FLAG;
          end
        end
        SLOW_FLAG: begin
          flag_group <= root_flag[32 * slow_link[9:5] +: 32];
          slow_state <= SLOW_CHECK;
        end
        SLOW_CHECK: begin
          if (slow_link_root) begin
            p_head.label <= slow_link;
            p_head.root  <= 1'b1;
            slow_state   <= SLOW_GROUP;
          end else if (slow_op) begin
            slow_state <= SLOW_WAIT_ROOT;
          end
        end
        SLOW_WAIT_ROOT: begin
          if (lookup_return) begin
            p_head.label <= ret_word.link;
            p_head.root  <= 1'b1;
            slow_state   <= SLOW_GROUP;
          end
        end
        SLOW_GROUP: begin
          flag_group <= touched_flag[32 * p_head.label[9:5] +: 32];
          slow_state <= SLOW_TOUCH;
        end
        SLOW_TOUCH: begin
          p_head.touched <= flag_group[p_head.label[4:0]];
          slow_state     <= SLOW_IDLE;
        end
        default: begin
          slow_state <= SLOW_IDLE;
        end
      endcase

      if (abort && phase != PH_ORDER && phase != PH_EMIT && phase != PH_DRAIN && phase != PH_CLOSE) begin
        phase         <= PH_ABORT;
        frame_active  <= 1'b0;
        slow_state    <= SLOW_IDLE;
        extract_count <= '0;
        mul_busy      <= 1'b0;
        p_head.valid  <= 1'b0;
        p_next_raw.valid <= 1'b0;
        acc_valid     <= 1'b0;
        mask_finish   <= 1'b0;
        list_finish   <= 1'b0;
        translate_hold <= 1'b0;
        translate_out_valid <= 1'b0;
        translate_spare_valid <= 1'b0;
        translate_chase <= 1'b0;
        translate_resume <= 1'b0;
        translate_discard <= '0;
        chase_flight <= 1'b0;
      end else begin
        case (phase)

          // Wait for a frame's first word
          PH_IDLE: begin
            if (!frame_active && queue_words != '0 && features_idle) begin
              phase <= PH_FRAME_INIT;
            end
          end

          PH_ABORT: begin
            if (features_idle && !ret_valid) begin
              phase <= PH_IDLE;
            end
          end

          PH_FRAME_INIT: begin
            frame_active <= 1'b1;
            labels_given <= '0;
            labels_out   <= 1'b0;
            first_row    <= 1'b1;
            row_y        <= '0;
            list_half    <= 1'b0;
            prev_runs    <= '0;
            stack_depth  <= '0;
            compress_last_valid <= 1'b0;
            cache_valid  <= '0;
            cache_victim <= '0;
            acc_valid    <= 1'b0;
            translate_hold <= 1'b0;
            phase        <= PH_ROW_START;
          end

          PH_ROW_START: begin
            group_valid   <= 1'b0;
            run_partial    <= 1'b0;
            partial_select <= '0;
            cur_runs      <= '0;
            mask_finish   <= 1'b0;
            list_finish   <= 1'b0;
            p_next_raw.valid <= 1'b0;
            p_head        <= '0;
            p_head.valid  <= 1'b1;
            p_head.marker <= 1'b1;
            phase         <= PH_SCAN;
          end

          PH_SCAN: begin
            if (first_row) begin
              row_words <= length_words;
            end
            // A skipped run, or the pixels left of a partial run, found no
            // label free
            if (step && (do_skip || (do_take && !take_touches))) begin
              labels_out <= 1'b1;
            end
            if (row_done) begin
              // The pass pays where the next row would look up a dead label
              // for about every 16 runs
              translate_hold <= stack_depth > 11'd1 && {stack_depth, 4'd0} >= {4'd0, cur_runs};
              p_head.valid  <= 1'b0;
              mask_finish   <= 1'b1;
              list_finish   <= 1'b1;
              row_flushed   <= 1'b0;
              row_restarted <= 1'b0;
              phase         <= PH_ROW_END;
            end
          end

          // Every extract back, then flush; the next row's streams start as
          // soon as this row's mask and list are written.
          PH_ROW_END: begin
            if (row_flush_done) begin
              acc_valid   <= 1'b0;
              row_flushed <= 1'b1;
            end
            if (row_restart) begin
              last_row      <= desc_last[0];
              prev_runs     <= cur_runs;
              cur_runs      <= '0;
              list_half     <= !list_half;
              row_y         <= row_y + 12'd1;
              first_row     <= 1'b0;
              mask_finish   <= 1'b0;
              list_finish   <= 1'b0;
              row_restarted <= 1'b1;
            end
            if (row_flushed && row_restarted) begin
              compress_state <= COMPRESS_READ;
              phase          <= PH_COMPRESS;
              // A lone dead front's parent is still a root, since only a dead
              // front can take a touched label, so its word needs no walk.
              if (stack_depth == 11'd1) begin
                stack_depth <= '0;
              end
              if (translate_hold && !last_row) begin
                translate_left        <= '0;
                translate_remaining   <= prev_runs;
                translate_returned    <= '0;
                translate_check_valid <= 1'b0;
                translate_flight      <= '0;
                translate_slot        <= '0;
                translate_out_valid   <= 1'b0;
                translate_spare_valid <= 1'b0;
                translate_out_macro   <= 2'd0;
                translate_out_addr    <= list_half ? LIST_BASE_0 : LIST_BASE_1;
                translate_skip        <= '0;
                translate_words       <= '0;
                translate_chase       <= 1'b0;
                translate_resume      <= 1'b0;
                translate_discard     <= '0;
                chase_flight          <= 1'b0;
                memo_count            <= '0;
                memo_drops            <= '0;
                phase                 <= PH_TRANSLATE;
              end
            end
          end

          // Dead fronts of the row point at their roots
          PH_COMPRESS: begin
            case (compress_state)
              COMPRESS_READ: begin
                if (stack_depth == '0) begin
                  compress_last_valid <= 1'b0;
                  if (last_row) begin
                    walk            <= '0;
                    walk_flag_valid <= 1'b0;
                    walk_flight     <= '0;
                    translate_hold  <= 1'b0;
                    phase           <= PH_ORDER;
                  end else begin
                    group_valid  <= 1'b0;
                    run_partial    <= 1'b0;
                    partial_select <= '0;
                    p_next_raw.valid <= 1'b0;
                    p_head       <= '0;
                    phase        <= PH_SCAN;
                  end
                end else if (compress_op) begin
                  compress_state <= COMPRESS_WAIT;
                end
              end
              COMPRESS_WAIT: begin
                if (ret_valid) begin
                  compress_parent <= ret_word.link;
                  compress_next   <= ret_word.area[9:0];
                  compress_target <= compress_last_root;
                  // A parent absorbed later in the row was compressed just
                  // before, so its root is at hand and needs no second read.
                  if (compress_last_valid && ret_word.link == compress_last) begin
                    compress_state <= COMPRESS_WRITE;
                  end else begin
                    compress_state <= COMPRESS_FLAG;
                  end
                end
              end
              COMPRESS_FLAG: begin
                flag_group     <= root_flag[32 * compress_parent[9:5] +: 32];
                compress_state <= COMPRESS_CHECK;
              end
              COMPRESS_CHECK: begin
                if (compress_root) begin
                  compress_target <= compress_parent;
                  compress_state  <= COMPRESS_WRITE;
                end else if (compress_op) begin
                  compress_state <= COMPRESS_WAIT_ROOT;
                end
              end
              COMPRESS_WAIT_ROOT: begin
                if (ret_valid) begin
                  compress_target <= ret_word.link;
                  compress_state  <= COMPRESS_WRITE;
                end
              end
              COMPRESS_WRITE: begin
                if (compress_op) begin
                  compress_last_valid <= 1'b1;
                  compress_last       <= stack_head;
                  compress_last_root  <= compress_target;
                  stack_head     <= compress_next;
                  stack_depth    <= stack_depth - 11'd1;
                  compress_state <= COMPRESS_READ;
                end
              end
              default: begin
                compress_state <= COMPRESS_READ;
              end
            endcase
          end

          // The row's list back to roots, word by word in place
          PH_TRANSLATE: begin
            translate_flight <= translate_flight + 5'(translate_op)
                              - 5'(translate_pass_return || translate_discard_return);

            if (translate_pop) begin
              translate_left      <= (translate_remaining > 11'd6) ? 3'd6 : 3'(translate_remaining);
              translate_remaining <= (translate_remaining > 11'd6) ? translate_remaining - 11'd6 : '0;
            end else if (translate_take || translate_skip_take) begin
              translate_left <= translate_left - 3'd1;
            end
            if (translate_skip_take) begin
              translate_skip <= translate_skip - 3'd1;
            end
            if (translate_take) begin
              translate_check_valid <= 1'b1;
              flag_group            <= root_flag[32 * translate_word[9:5] +: 32];
            end else if (translate_op) begin
              translate_check_valid <= 1'b0;
            end

            if (translate_grant) begin
              translate_out_valid   <= translate_spare_valid;
              translate_spare_valid <= 1'b0;
              if (translate_out_macro == 2'd2) begin
                translate_out_macro <= 2'd0;
                translate_out_addr  <= translate_out_addr + 8'd1;
              end else begin
                translate_out_macro <= translate_out_macro + 2'd1;
              end
            end

            if (memo_write) begin
              memo_count <= memo_place + 5'(memo_second) + 5'd1 - 5'(memo_shift);
              if (memo_shift) begin
                memo_drops <= memo_drops + 3'd1;
              end
            end

            // Resolved entries, in list order
            if (translate_place) begin
              translate_returned <= translate_returned + 11'd1;
              if (translate_slot == 3'd5 || translate_returned + 11'd1 == prev_runs) begin
                translate_slot      <= '0;
                translate_words     <= translate_words + 9'd1;
                // The last word can complete a cycle after the one before it,
                // while that one still waits for its macro.
                if (translate_out_valid && !translate_grant) begin
                  translate_spare_valid <= 1'b1;
                end else begin
                  translate_out_valid <= 1'b1;
                end
              end else begin
                translate_slot <= translate_slot + 3'd1;
              end
            end

            // A miss: the younger reads are dropped and the parent is read
            // until a root turns up
            if (translate_discard_return) begin
              translate_discard <= translate_discard - 5'd1;
            end
            if (translate_miss) begin
              translate_chase   <= 1'b1;
              chase_entry       <= answer_label;
              chase_parent      <= answer_link;
              chase_label       <= answer_link;
              translate_discard <= translate_flight - 5'd1 + 5'(translate_op);
            end
            if (chase_op) begin
              chase_flight <= 1'b1;
            end
            if (translate_chase_return) begin
              chase_flight <= 1'b0;
              chase_label  <= answer_link;
              if (translate_resolved) begin
                translate_chase  <= 1'b0;
                translate_resume <= 1'b1;
              end
            end

            // Restart at the word in progress, past its resolved entries
            if (translate_restart) begin
              translate_resume      <= 1'b0;
              translate_left        <= '0;
              translate_check_valid <= 1'b0;
              translate_remaining   <= prev_runs - translate_returned + 11'(translate_slot);
              translate_skip        <= translate_slot;
            end

            // The list names no dead front any more, so the stack is dropped
            if (translate_done) begin
              stack_depth      <= '0;
              translate_hold   <= 1'b0;
              group_valid      <= 1'b0;
              run_partial      <= 1'b0;
              partial_select   <= '0;
              p_next_raw.valid <= 1'b0;
              p_head           <= '0;
              phase            <= PH_SCAN;
            end
          end

          // Each root's word is copied to its first label
          PH_ORDER: begin
            walk_flight <= walk_flight + 3'(walk_issue) - 3'(ret_valid);
            if (walk_advance) begin
              walk_flag_valid <= walk < labels_given;
              walk_flag       <= walk_group[walk[4:0]];
              walk_label      <= walk[9:0];
              walk            <= walk + 11'(walk < labels_given);
            end else if (walk_consume) begin
              walk_flag_valid <= 1'b0;
            end
            if (walk >= labels_given && (!walk_flag_valid || walk_advance) && walk_flight == '0
                && features_idle && !ret_valid && !walk_issue) begin
              walk            <= '0;
              walk_flag_valid <= 1'b0;
              cand_count      <= '0;
              cand_lost       <= 1'b0;
              phase           <= PH_EMIT;
            end
          end

          // Components in order of their first label
          PH_EMIT: begin
            if (walk_advance) begin
              walk_flag_valid <= walk < labels_given;
              walk_flag       <= walk_group[walk[4:0]];
              walk_label      <= walk[9:0];
              walk            <= walk + 11'(walk < labels_given);
            end else if (walk_consume) begin
              walk_flag_valid <= 1'b0;
            end
            if (emit_ret && cand_pass) begin
              if (cand_count[8]) begin
                cand_lost <= 1'b1;
              end else begin
                cand_count <= cand_count + 9'd1;
              end
            end
            if (walk >= labels_given && (!walk_flag_valid || walk_advance) && features_idle
                && !ret_valid && !emit_ret && !walk_issue) begin
              drain_count <= 5'd20;
              phase       <= PH_DRAIN;
            end
          end

          PH_DRAIN: begin
            if (drain_count == '0) begin
              phase <= PH_CLOSE;
            end else begin
              drain_count <= drain_count - 5'd1;
            end
          end

          PH_CLOSE: begin
            list_close     <= 1'b1;
            list_count     <= cand_count;
            label_overflow <= labels_out;
            cand_overflow  <= cand_lost;
            frame_active   <= 1'b0;
            phase          <= PH_IDLE;
          end

          default: begin
            phase <= PH_IDLE;
          end
        endcase
      end
    end
  end

  // Cache insertion: an untouched root absorbed into the row's group, or a
  // dead label resolved by the slow path
  always_comb begin
    cache_insert       = 1'b0;
    cache_insert_key   = absorb_label;
    cache_insert_value = survivor_label;
    if (absorb_now && merge_keep_group) begin
      cache_insert = 1'b1;
    end else if (slow_state == SLOW_CHECK && slow_link_root) begin
      cache_insert       = 1'b1;
      cache_insert_key   = p_head.label;
      cache_insert_value = slow_link;
    end else if (slow_state == SLOW_WAIT_ROOT && lookup_return) begin
      cache_insert       = 1'b1;
      cache_insert_key   = p_head.label;
      cache_insert_value = ret_word.link;
    end
  end

  // Gated banks of the engine
  // The enables are built from the engine's own registers. The reset and the
  // cut of a frame come from outside, so they stay in the registers' code,
  // which then keeps the whole load condition.
  logic frame_init;
  logic touched_clear;
  logic touched_clear_phase;
  logic root_clear;
  logic touched_set;
  logic first_set;

  assign frame_init          = rst_n && !abort && phase == PH_FRAME_INIT;
  assign touched_clear_phase = phase == PH_ROW_START || translate_done
                            || (phase == PH_COMPRESS && compress_state == COMPRESS_READ && stack_depth == '0
                                && !last_row);
  assign touched_clear       = rst_n && !abort && touched_clear_phase;
  assign root_clear          = rst_n && absorb_pending;
  assign touched_set         = rst_n && touch_pending;
  assign first_set           = rst_n && phase == PH_ORDER && ret_valid;

  // Flags in groups of 32 labels; a whole-array write opens every group
  for (genvar g = 0; g < LABELS / 32; g++) begin : g_root_flag_gate
    logic        gclk;
    logic [31:0] flags;

    otg_clock_gate u_gate (
      .clk         (clk),
      .enable      (phase == PH_FRAME_INIT || (absorb_pending && absorb_pending_label[9:5] == 5'(g))),
      .test_enable (test_mode),
      .gclk        (gclk)
    );

    always_ff @(posedge gclk) begin
      if (frame_init) begin
        flags <= '1;
      end else if (root_clear && absorb_pending_label[9:5] == 5'(g)) begin
        flags[absorb_pending_label[4:0]] <= 1'b0;
      end
    end

    assign root_flag[32 * g +: 32] = flags;
  end

  for (genvar g = 0; g < LABELS / 32; g++) begin : g_touched_flag_gate
    logic        gclk;
    logic [31:0] flags;

    otg_clock_gate u_gate (
      .clk         (clk),
      .enable      (touched_clear_phase || (touch_pending && touch_pending_label[9:5] == 5'(g))),
      .test_enable (test_mode),
      .gclk        (gclk)
    );

    always_ff @(posedge gclk) begin
      if (touched_clear) begin
        flags <= '0;
      end else if (touched_set && touch_pending_label[9:5] == 5'(g)) begin
        flags[touch_pending_label[4:0]] <= 1'b1;
      end
    end

    assign touched_flag[32 * g +: 32] = flags;
  end

  for (genvar g = 0; g < LABELS / 32; g++) begin : g_first_flag_gate
    logic        gclk;
    logic [31:0] flags;

    otg_clock_gate u_gate (
      .clk         (clk),
      .enable      (phase == PH_FRAME_INIT || (phase == PH_ORDER && ret_valid && ret_word.link[9:5] == 5'(g))),
      .test_enable (test_mode),
      .gclk        (gclk)
    );

    always_ff @(posedge gclk) begin
      if (frame_init) begin
        flags <= '0;
      end else if (first_set && ret_word.link[9:5] == 5'(g)) begin
        flags[ret_word.link[4:0]] <= 1'b1;
      end
    end

    assign first_flag[32 * g +: 32] = flags;
  end

  // Frame configuration, taken at frame start and handed on at the close
  logic engine_cfg_clk;
  logic list_cfg_clk;

  otg_clock_gate u_gate_engine_cfg (
    .clk         (clk),
    .enable      (phase == PH_FRAME_INIT),
    .test_enable (test_mode),
    .gclk        (engine_cfg_clk)
  );

  always_ff @(posedge engine_cfg_clk) begin
    if (frame_init) begin
      engine_cfg <= input_cfg;
      engine_seq <= input_seq;
    end
  end

  otg_clock_gate u_gate_list_cfg (
    .clk         (clk),
    .enable      (phase == PH_CLOSE),
    .test_enable (test_mode),
    .gclk        (list_cfg_clk)
  );

  always_ff @(posedge list_cfg_clk) begin
    if (rst_n) begin
      list_cfg <= engine_cfg;
      list_seq <= engine_seq;
    end
  end

  // Accumulator, loaded by a scan step or a returned extract
  logic acc_clk;

  otg_clock_gate u_gate_acc (
    .clk         (clk),
    .enable      (scanning || ret_valid),
    .test_enable (test_mode),
    .gclk        (acc_clk)
  );

  always_ff @(posedge acc_clk) begin
    if (rst_n) begin
      if (extract_return && return_to_acc) begin
        acc <= acc_sum;
      end
      if (step) begin
        acc <= acc_step;
      end
    end
  end

  // Memo stack, written only on a translation answer
  logic memo_clk;

  otg_clock_gate u_gate_memo (
    .clk         (clk),
    .enable      (translate_answer),
    .test_enable (test_mode),
    .gclk        (memo_clk)
  );

  always_ff @(posedge memo_clk) begin
    if (rst_n && !abort && phase == PH_TRANSLATE && memo_write) begin
      for (int k = 0; k < MEMO_DEPTH; k++) begin
        if (memo_shift && k < MEMO_DEPTH - 1) begin
          memo_label[k] <= memo_label[k + 1];
          memo_value[k] <= memo_value[k + 1];
        end
        if (memo_second && 5'(k) == memo_place - 5'(memo_shift)) begin
          memo_label[k] <= chase_parent;
          memo_value[k] <= translate_value;
        end
        if (5'(k) == memo_place + 5'(memo_second) - 5'(memo_shift)) begin
          memo_label[k] <= translate_entry;
          memo_value[k] <= translate_value;
        end
      end
    end
  end

  // List translation words, clocked only in the translation phase
  logic translate_clk;

  otg_clock_gate u_gate_translate (
    .clk         (clk),
    .enable      (phase == PH_TRANSLATE),
    .test_enable (test_mode),
    .gclk        (translate_clk)
  );

  always_ff @(posedge translate_clk) begin
    if (rst_n && !abort) begin
      for (int k = 0; k < TRANSLATE_FLIGHT; k++) begin
        if ((translate_pass_return || translate_discard_return) && k < TRANSLATE_FLIGHT - 1) begin
          translate_root[k] <= translate_root[k + 1];
        end
        if (translate_op && 5'(k) == translate_flight - 5'(translate_pass_return || translate_discard_return)) begin
          translate_root[k] <= flag_group[translate_check_label[4:0]];
        end
      end

      if (translate_pop) begin
        translate_word <= stream_word[2][0][59:0];
      end else if (translate_take || translate_skip_take) begin
        translate_word <= {10'd0, translate_word[59:10]};
      end
      if (translate_take) begin
        translate_check_label <= translate_word[9:0];
      end

      if (translate_grant) begin
        translate_out_word <= translate_spare_word;
      end
      if (translate_place) begin
        translate_acc <= translate_merged;
        if (translate_slot == 3'd5 || translate_returned + 11'd1 == prev_runs) begin
          if (translate_out_valid && !translate_grant) begin
            translate_spare_word <= {4'd0, translate_merged};
          end else begin
            translate_out_word <= {4'd0, translate_merged};
          end
        end
      end
    end
  end

endmodule
