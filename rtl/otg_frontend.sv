// Difference front end: four pixels a cycle in, up to two reduced mask pixels
// a cycle out, never stalled. Items (four pixels of one line) flow through a
// fixed pipeline: saturated difference, vertical sum over a two-row store,
// horizontal box sum and threshold, vertical AND over a two-row mask store,
// erosion with the 4x4 OR that stands for dilation and the 2x2 reduction, and
// a vertical OR over a store of reduced rows. The two horizontal window stages
// hold one item until the next arrives, so each lags its input by one item,
// and the last item of a line leaves with the first item of the next.
module otg_frontend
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

  output logic        red_valid,
  output logic [1:0]  red_pixels,
  output logic        red_row_first,
  output logic        red_row_last,
  output logic        red_last_row,

  input  otg_bist_t   bist,
  output logic [11:0] bist_fail
);

  // Position and row flags of an item
  // The flags name rows by the input line that carries the item: the box
  // row is line - 1, the eroded row line - 2 and the reduced row line / 2 - 2.
  typedef struct packed {
    logic        first;
    logic        last;
    logic        even;
    logic        emit;
    logic        last_row;
  } row_t;

  typedef struct packed {
    logic [10:0] index;
    row_t        row;
  } pair_t;

  typedef struct packed {
    pair_t       pair;
    logic        frame_first;
    logic        erode;
  } item_t;

  // Acceptance and items
  logic        red_enable;
  logic        item_valid;
  logic [10:0] item_index;
  logic        item_last;
  logic [12:0] item_line;
  logic [79:0] item_pixels;

  otg_frontend_control u_control (
    .clk               (clk),
    .rst_n             (rst_n),
    .test_mode         (test_mode),
    .cfg_loaded        (cfg_loaded),
    .cfg_pending       (cfg_pending),
    .s_axis_pix_tvalid (s_axis_pix_tvalid),
    .s_axis_pix_tready (s_axis_pix_tready),
    .s_axis_pix_tdata  (s_axis_pix_tdata),
    .s_axis_pix_tuser  (s_axis_pix_tuser),
    .s_axis_pix_tlast  (s_axis_pix_tlast),
    .sof_taken         (sof_taken),
    .sof_dropped       (sof_dropped),
    .frame_cut         (frame_cut),
    .extra_beat        (extra_beat),
    .frame_cfg         (frame_cfg),
    .frame_seq         (frame_seq),
    .red_enable        (red_enable),
    .item_valid        (item_valid),
    .item_index        (item_index),
    .item_last         (item_last),
    .item_line         (item_line),
    .item_pixels       (item_pixels)
  );

  // Last line with a reduced row, (H + 2) / 2 in line pairs
  logic [11:0] emit_end_pair;

  always_ff @(posedge clk) begin
    emit_end_pair <= 12'((frame_cfg.frame_height + 13'd2) >> 1);
  end

  // Stage B: differences and row flags
  logic        valid_b;
  item_t       item_b;
  logic        older_empty_b;
  logic [7:0]  diff_b [4];

  always_ff @(posedge clk) begin
    if (!rst_n)
      valid_b <= 1'b0;
    else
      valid_b <= item_valid;
  end

  always_ff @(posedge clk) begin
    if (item_valid) begin
      item_b.pair.index        <= item_index;
      item_b.pair.row.first    <= item_index == '0;
      item_b.pair.row.last     <= item_last;
      item_b.pair.row.even     <= ~item_line[0];
      item_b.pair.row.emit     <= ~item_line[0] & (item_line >= 13'd4) & (item_line[12:1] <= emit_end_pair);
      item_b.pair.row.last_row <= item_line[12:1] == emit_end_pair;
      item_b.frame_first       <= (item_index == '0) & (item_line == '0);
      item_b.erode             <= (item_line >= 13'd3) & (item_line <= frame_cfg.frame_height);
      older_empty_b            <= item_line == 13'd1;
    end
  end

  for (genvar k = 0; k < 4; k++) begin : g_diff
    logic [10:0] rise;
    logic [9:0]  fall;
    logic [9:0]  magnitude;

    assign rise      = {1'b0, item_pixels[10*k +: 10]} - {1'b0, item_pixels[40 + 10*k +: 10]};
    assign fall      = item_pixels[40 + 10*k +: 10] - item_pixels[10*k +: 10];
    assign magnitude = rise[10] ? fall : rise[9:0];

    always_ff @(posedge clk) begin
      if (item_valid)
        diff_b[k] <= (magnitude[9:8] != 2'b00) ? 8'hFF : magnitude[7:0];
    end
  end

  // Stages C and D: wait for the difference store
  logic        valid_c;
  logic        valid_d;
  item_t       item_c;
  item_t       item_d;
  logic        older_empty_c;
  logic        older_empty_d;
  logic [31:0] diff_c;
  logic [31:0] diff_d;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_c <= 1'b0;
      valid_d <= 1'b0;
    end else begin
      valid_c <= valid_b;
      valid_d <= valid_c;
    end
  end

  always_ff @(posedge clk) begin
    item_c <= item_b;
    item_d <= item_c;
    older_empty_c <= older_empty_b;
    older_empty_d <= older_empty_c;
    diff_c <= {diff_b[3], diff_b[2], diff_b[1], diff_b[0]};
    diff_d <= diff_c;
  end

  // Difference store: lines y - 1 and y - 2
  logic [31:0] diff_upper;
  logic [31:0] diff_lower;

  otg_frontend_store #(
    .COUNT   (8),
    .WIDTH   (64),
    .SLICE   (32),
    .FORWARD (1'b0),
    .INDEX   (MACRO_DIFF),
    .SESSION (1)
  ) u_diff_store (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .read_valid (item_valid),
    .read_index (item_index),
    .item_valid (valid_d),
    .item_index (item_d.pair.index),
    .item_last  (item_d.pair.row.last),
    .new_slice  (diff_d),
    .old_upper  (diff_upper),
    .old_lower  (diff_lower),
    .bist       (bist),
    .fail       (bist_fail[7:0])
  );

  // Stage E: vertical sums
  logic        valid_e;
  item_t       item_e;
  logic [9:0]  column_e [4];

  always_ff @(posedge clk) begin
    if (!rst_n)
      valid_e <= 1'b0;
    else
      valid_e <= valid_d;
  end

  always_ff @(posedge clk) begin
    item_e <= item_d;
  end

  for (genvar k = 0; k < 4; k++) begin : g_column
    logic [7:0] older;

    assign older = older_empty_d ? 8'd0 : diff_lower[8*k +: 8];

    always_ff @(posedge clk) begin
      column_e[k] <= 10'(diff_d[8*k +: 8]) + 10'(diff_upper[8*k +: 8]) + 10'(older);
    end
  end

  // Box window: item held for its right neighbour
  logic        box_held_valid;
  item_t       box_held;
  logic [9:0]  box_held_column [4];
  logic [9:0]  box_held_left;
  logic [9:0]  box_window [6];

  always_comb begin
    box_window[0] = box_held.pair.row.first ? 10'd0 : box_held_left;
    for (int k = 0; k < 4; k++)
      box_window[k + 1] = box_held_column[k];
    box_window[5] = item_e.pair.row.first ? 10'd0 : column_e[0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      box_held_valid <= 1'b0;
    else if (valid_e)
      box_held_valid <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (valid_e) begin
      box_held        <= item_e;
      box_held_column <= column_e;
      box_held_left   <= box_held_column[3];
    end
  end

  // Stage F: box sums of the held item
  logic        valid_f;
  item_t       item_f;
  logic [11:0] box_f [4];

  always_ff @(posedge clk) begin
    if (!rst_n)
      valid_f <= 1'b0;
    else
      valid_f <= valid_e & box_held_valid & ~item_e.frame_first;
  end

  always_ff @(posedge clk) begin
    if (valid_e) begin
      item_f <= box_held;
      for (int k = 0; k < 4; k++)
        box_f[k] <= 12'(box_window[k]) + 12'(box_window[k + 1]) + 12'(box_window[k + 2]);
    end
  end

  // Stage G: threshold
  logic        valid_g;
  item_t       item_g;
  logic [3:0]  mark_g;

  always_ff @(posedge clk) begin
    if (!rst_n)
      valid_g <= 1'b0;
    else
      valid_g <= valid_f;
  end

  always_ff @(posedge clk) begin
    item_g <= item_f;
    for (int k = 0; k < 4; k++)
      mark_g[k] <= box_f[k] >= frame_cfg.diff_threshold;
  end

  // Stages H to J: wait for the mask store
  logic        valid_h;
  logic        valid_i;
  logic        valid_j;
  item_t       item_h;
  item_t       item_i;
  item_t       item_j;
  logic [3:0]  mark_h;
  logic [3:0]  mark_i;
  logic [3:0]  mark_j;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_h <= 1'b0;
      valid_i <= 1'b0;
      valid_j <= 1'b0;
    end else begin
      valid_h <= valid_g;
      valid_i <= valid_h;
      valid_j <= valid_i;
    end
  end

  always_ff @(posedge clk) begin
    item_h <= item_g;
    item_i <= item_h;
    item_j <= item_i;
    mark_h <= mark_g;
    mark_i <= mark_h;
    mark_j <= mark_i;
  end

  // Mask store: threshold rows y - 2 and y - 3
  logic [3:0] mark_upper;
  logic [3:0] mark_lower;

  otg_frontend_store #(
    .COUNT   (2),
    .WIDTH   (32),
    .SLICE   (4),
    .FORWARD (1'b1),
    .INDEX   (MACRO_MASK),
    .SESSION (3)
  ) u_mark_store (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .read_valid (valid_g),
    .read_index (item_g.pair.index),
    .item_valid (valid_j),
    .item_index (item_j.pair.index),
    .item_last  (item_j.pair.row.last),
    .new_slice  (mark_j),
    .old_upper  (mark_upper),
    .old_lower  (mark_lower),
    .bist       (bist),
    .fail       (bist_fail[9:8])
  );

  // Stage K: vertical AND
  logic        valid_k;
  item_t       item_k;
  logic [3:0]  solid_k;

  always_ff @(posedge clk) begin
    if (!rst_n)
      valid_k <= 1'b0;
    else
      valid_k <= valid_j;
  end

  always_ff @(posedge clk) begin
    item_k  <= item_j;
    solid_k <= mark_j & mark_upper & mark_lower;
  end

  // Erosion window: item held for its right neighbour
  // The reduced pair of columns 4n to 4n + 3 is the OR of the eroded mask
  // over columns 4n - 1 to 4n + 4, which needs the vertical AND from 4n - 2
  // to 4n + 5.
  logic        erode_held_valid;
  pair_t       erode_held;
  logic        erode_held_erode;
  logic [3:0]  erode_held_solid;
  logic [1:0]  erode_held_left;
  logic [7:0]  erode_window;
  logic [5:0]  eroded;
  logic [1:0]  reduced;

  assign erode_window = {item_k.pair.row.first ? 2'b00 : solid_k[1:0],
                         erode_held_solid,
                         erode_held.row.first ? 2'b00 : erode_held_left};

  always_comb begin
    for (int k = 0; k < 6; k++)
      eroded[k] = &erode_window[k +: 3];
    reduced[0] = |eroded[3:0];
    reduced[1] = |eroded[5:2];
    if (!erode_held_erode)
      reduced = 2'b00;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      erode_held_valid <= 1'b0;
    else if (valid_k)
      erode_held_valid <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (valid_k) begin
      erode_held       <= item_k.pair;
      erode_held_erode <= item_k.erode;
      erode_held_solid <= solid_k;
      erode_held_left  <= erode_held_solid[3:2];
    end
  end

  // Stage L: horizontally reduced eroded row
  logic        valid_l;
  pair_t       item_l;
  logic [1:0]  reduced_l;

  always_ff @(posedge clk) begin
    if (!rst_n)
      valid_l <= 1'b0;
    else
      valid_l <= valid_k & erode_held_valid & ~item_k.frame_first;
  end

  always_ff @(posedge clk) begin
    if (valid_k) begin
      item_l    <= erode_held;
      reduced_l <= reduced;
    end
  end

  // Stages M to O: wait for the reduced-row store
  logic        valid_m;
  logic        valid_n;
  logic        valid_o;
  pair_t       item_m;
  pair_t       item_n;
  pair_t       item_o;
  logic [1:0]  reduced_m;
  logic [1:0]  reduced_n;
  logic [1:0]  reduced_o;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_m <= 1'b0;
      valid_n <= 1'b0;
      valid_o <= 1'b0;
    end else begin
      valid_m <= valid_l;
      valid_n <= valid_m;
      valid_o <= valid_n;
    end
  end

  always_ff @(posedge clk) begin
    item_m    <= item_l;
    item_n    <= item_m;
    item_o    <= item_n;
    reduced_m <= reduced_l;
    reduced_n <= reduced_m;
    reduced_o <= reduced_n;
  end

  // Reduced-row store
  // After an odd eroded row the upper half holds that row and the lower half
  // the OR of the two rows before it. After an even row the upper half holds
  // the OR of the last two rows, and the reduced row is the OR of all four.
  logic [1:0] pair_upper;
  logic [1:0] pair_lower;
  logic [1:0] pair_new;

  assign pair_new = reduced_o | (item_o.row.even ? pair_upper : 2'b00);

  otg_frontend_store #(
    .COUNT   (2),
    .WIDTH   (32),
    .SLICE   (2),
    .FORWARD (1'b1),
    .INDEX   (MACRO_MASK + 2),
    .SESSION (3)
  ) u_pair_store (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .read_valid (valid_l),
    .read_index (item_l.index),
    .item_valid (valid_o),
    .item_index (item_o.index),
    .item_last  (item_o.row.last),
    .new_slice  (pair_new),
    .old_upper  (pair_upper),
    .old_lower  (pair_lower),
    .bist       (bist),
    .fail       (bist_fail[11:10])
  );

  // Reduced stream
  always_ff @(posedge clk) begin
    if (!rst_n)
      red_valid <= 1'b0;
    else
      red_valid <= valid_o & item_o.row.emit & red_enable;
  end

  always_ff @(posedge clk) begin
    red_pixels    <= reduced_o | pair_upper | pair_lower;
    red_row_first <= item_o.row.first;
    red_row_last  <= item_o.row.last;
    red_last_row  <= item_o.row.last_row;
  end

endmodule
