// Testbench classes: scenes and the expected frame order
package otg_tb_pkg;
  import otg_model_pkg::*;

  typedef enum int {
    OUTCOME_TAKEN,
    OUTCOME_DROPPED,
    OUTCOME_EITHER,
    OUTCOME_KEPT
  } otg_outcome_t;

  // Seeded generator, so a run repeats whatever the simulator does with its own seed
  class otg_random;
    static int unsigned state = 32'h1234_5678;

    static function void seed(int unsigned value);
      state = value ^ 32'h9E37_79B9;
      if (state == 0)
        state = 1;
      void'(next());
    endfunction

    static function int unsigned next();
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
      return state;
    endfunction

    static function int range(int high);
      return int'(next() % (high + 1));
    endfunction
  endclass

  // One started frame, waiting for its set on the vector port
  class otg_started_frame;
    int           number;
    otg_frame     frame;
    otg_config_t  cfg;
    otg_outcome_t outcome;
    otg_list      list;
    bit           input_dropped;
    bit           clear_tracks;
    bit           aborted;
    longint       drop_cycle;
    bit           drop_timed;

    function new(int number, otg_frame frame, otg_config_t cfg);
      this.number   = number;
      this.frame    = frame;
      this.cfg      = cfg;
      outcome       = OUTCOME_TAKEN;
      list          = null;
      input_dropped = 0;
      clear_tracks  = 0;
      aborted       = 0;
      drop_cycle    = 0;
      drop_timed    = 0;
    endfunction
  endclass

  // Square objects, one per grid pitch, each moving inside its own pitch
  class otg_scene;
    int width;
    int height;
    int pitch;
    int size;
    int low;
    int high;
    int count;
    int origin_x[$];
    int origin_y[$];
    int offset_x[$];
    int offset_y[$];
    int speed_x[$];
    int speed_y[$];
    bit hidden[$];
    int noise;

    function new(int width, int height, int pitch, int size, int limit);
      this.width  = width;
      this.height = height;
      this.pitch   = pitch;
      this.size   = size;
      low         = 3;
      high        = pitch - size - 3;
      noise       = 3;
      count       = 0;
      for (int row = 0; row < height / pitch; row++)
        for (int column = 0; column < width / pitch; column++) begin
          if (count == limit)
            continue;
          origin_x.push_back(column * pitch);
          origin_y.push_back(row * pitch);
          offset_x.push_back(low + otg_random::range(high - low));
          offset_y.push_back(low + otg_random::range(high - low));
          speed_x.push_back(otg_random::range(4) - 2);
          speed_y.push_back(otg_random::range(4) - 2);
          hidden.push_back(0);
          count++;
        end
    endfunction

    function void step();
      for (int n = 0; n < count; n++) begin
        offset_x[n] += speed_x[n];
        offset_y[n] += speed_y[n];
        if (offset_x[n] < low || offset_x[n] > high) begin
          speed_x[n]  = -speed_x[n];
          offset_x[n] += 2 * speed_x[n];
        end
        if (offset_y[n] < low || offset_y[n] > high) begin
          speed_y[n]  = -speed_y[n];
          offset_y[n] += 2 * speed_y[n];
        end
      end
    endfunction

    // Each object drops out of the next frames with the given chance
    function void hide(int percent);
      for (int n = 0; n < count; n++)
        hidden[n] = otg_random::range(99) < percent;
    endfunction

    function int background(int x, int y);
      return 200 + ((3 * x + 5 * y) & 63);
    endfunction

    // The previous frame holds the background only, so each object leaves one blob
    function otg_frame render();
      otg_frame frame;
      frame = new(width, height);
      for (int y = 0; y < height; y++)
        for (int x = 0; x < width; x++)
          frame.set_pixel(x, y, background(x, y) + otg_random::range(noise),
                          background(x, y) + otg_random::range(noise));
      for (int n = 0; n < count; n++)
        for (int v = 0; v < size && !hidden[n]; v++)
          for (int u = 0; u < size; u++) begin
            int x;
            int y;
            x = origin_x[n] + offset_x[n] + u;
            y = origin_y[n] + offset_y[n] + v;
            frame.set_pixel(x, y, 900, frame.previous[y * width + x]);
          end
      return frame;
    endfunction
  endclass

  // Dense field of 3x3 squares at a pitch of 6 pixels, each an isolated 2x2 reduced blob
  function automatic otg_frame dot_field(int width, int height, int limit);
    otg_frame frame;
    int       placed;
    frame  = new(width, height);
    placed = 0;
    for (int y0 = 2; y0 + 3 <= height - 1; y0 += 6)
      for (int x0 = 2; x0 + 3 <= width - 1; x0 += 6) begin
        if (placed == limit)
          continue;
        placed++;
        for (int v = 0; v < 3; v++)
          for (int u = 0; u < 3; u++)
            frame.set_pixel(x0 + u, y0 + v, 600, 100);
      end
    return frame;
  endfunction

  // Box whose pixels differ from the previous frame by the given step
  function automatic void fill_box(otg_frame frame, int x0, int y0, int x1, int y1, int step = 500);
    for (int y = y0; y <= y1; y++)
      for (int x = x0; x <= x1; x++)
        if (x >= 0 && x < frame.width && y >= 0 && y < frame.height)
          frame.set_pixel(x, y, 100 + step, 100);
  endfunction

  // Dots run the labels out part way down. Bars on the right are labelled from the top, and widen to
  // the left twice below that point, so their rows there are labelled only in part. A bar along the
  // bottom reaches the right edge from an earlier word of the row. In the top left corner, an arch
  // holds a comb of three legs with a post between the first two. Their last row joins the post to
  // the second leg and the third leg to the arch, so the post is left two links from its root.
  function automatic otg_frame partial_field(int width, int height);
    otg_frame frame;
    int       dots_right;
    dots_right = width - 128;
    frame      = new(width, height);
    for (int y0 = 2; y0 + 3 <= height - 20; y0 += 6)
      for (int x0 = 2; x0 + 3 < dots_right; x0 += 6)
        if (x0 >= 100 || y0 >= 52)
          for (int v = 0; v < 3; v++)
            for (int u = 0; u < 3; u++)
              frame.set_pixel(x0 + u, y0 + v, 600, 100);
    fill_box(frame, 2, 2, 93, 5);
    fill_box(frame, 2, 2, 5, 45);
    fill_box(frame, 90, 2, 93, 41);
    fill_box(frame, 12, 12, 83, 15);
    fill_box(frame, 12, 12, 15, 45);
    fill_box(frame, 46, 12, 49, 41);
    fill_box(frame, 80, 12, 83, 41);
    fill_box(frame, 28, 22, 31, 41);
    fill_box(frame, 28, 42, 49, 45);
    fill_box(frame, 80, 42, 93, 45);
    for (int x0 = dots_right + 16; x0 + 4 <= width - 8; x0 += 16) begin
      fill_box(frame, x0, 2, x0 + 3, height - 49);
      fill_box(frame, x0 - 6, height - 48, x0 + 3, height - 31);
      fill_box(frame, x0 - 6, height - 30, x0 - 3, height - 17);
      fill_box(frame, x0 - 12, height - 16, x0 - 3, height - 11);
    end
    fill_box(frame, width - 212, height - 7, width - 1, height - 2);
    return frame;
  endfunction

  // Groups of arches nested depth deep, side by side across the line, with every group's right legs
  // joined by one bar in the same reduced row, then diagonal bands to the bottom. Bars, legs and gaps
  // are 3 pixels on a 6-pixel pitch, the finest that survives the opening and the reduction, so the
  // reduced mask nests an arch every 3 columns and 3 rows. With a threshold of 1000 a pixel is marked
  // only inside a bar or a leg.
  function automatic otg_frame arch_field(int width, int height, int depth);
    otg_frame frame;
    int       group_width;
    int       bar_top;
    frame       = new(width, height);
    group_width = 12 * depth - 2;
    bar_top     = 2 + 6 * depth;
    for (int x0 = 2; x0 + group_width <= width - 2; x0 += group_width + 4) begin
      for (int k = 0; k < depth; k++) begin
        fill_box(frame, x0 + 6 * k, 2 + 6 * k, x0 + group_width - 1 - 6 * k, 4 + 6 * k, 255);
        fill_box(frame, x0 + 6 * k, 2 + 6 * k, x0 + 6 * k + 2, bar_top + 2, 255);
        fill_box(frame, x0 + group_width - 3 - 6 * k, 2 + 6 * k, x0 + group_width - 1 - 6 * k, bar_top - 1, 255);
      end
      fill_box(frame, x0 + 6 * depth, bar_top, x0 + group_width - 1, bar_top + 2, 255);
    end

    // Bands 8 pixels apart that move one reduced column to the right in each reduced row
    for (int t = (bar_top + 6) / 2; 2 * t + 2 < height - 1; t++)
      for (int x0 = (2 * t) % 8 - 8; x0 < width; x0 += 8)
        fill_box(frame, x0, 2 * t, x0 + 2, 2 * t + 2, 255);
    return frame;
  endfunction

  // Reduced-mask box, clipped to the mask
  function automatic void mask_box(ref bit mask[], input int width, input int height, input int i0, input int j0,
                                   input int i1, input int j1);
    for (int j = j0; j <= j1; j++)
      for (int i = i0; i <= i1; i++)
        if (i >= 0 && i < width && j >= 0 && j < height)
          mask[j * width + i] = 1;
  endfunction

  // The labeler unit testbench's legal arches, built the same way: nested arches of 2x2 blocks three
  // rows apart, closed by a bar over two rows on the right while the left legs go on, then dense pairs
  // of rows. The edge column makes the second closing row absorb the outer arch into it first, so every
  // lookup in that row needs two reads.
  function automatic void legal_arch_mask(ref bit mask[], input int width, input int height, input bit edge_column);
    int offset;
    int depth;
    int closing;
    mask    = new[width * height];
    offset  = edge_column ? 3 : 0;
    depth   = (width - offset - 2) / 6;
    closing = 3 * depth;
    for (int k = 0; k < depth; k++) begin
      mask_box(mask, width, height, offset + 3 * k, 3 * k, width - 3 * k - 1, 3 * k + 1);
      mask_box(mask, width, height, offset + 3 * k, 3 * k, offset + 3 * k + 1, closing + 1);
      mask_box(mask, width, height, width - 3 * k - 2, 3 * k, width - 3 * k - 1, closing - 1);
    end
    mask_box(mask, width, height, offset + 3 * depth + 1, closing, width - 1, closing + 1);
    if (edge_column) begin
      mask_box(mask, width, height, 0, 0, 1, closing + 1);
      mask_box(mask, width, height, 0, closing + 1, offset + 1, closing + 2);
    end

    for (int j = closing + 2; j + 1 < height; j += 2)
      for (int i = 0; i < width; i++) begin
        mask[j * width + i]       = (i + (j - closing - 2) / 2) % 3 != 2;
        mask[(j + 1) * width + i] = mask[j * width + i];
      end

    // Runs of one pixel go, as in the unit testbench
    for (int j = 0; j < height; j++)
      for (int i = 0; i < width; i++) begin
        bit left;
        bit right;
        left  = i > 0 && mask[j * width + i - 1];
        right = i < width - 1 && mask[j * width + i + 1];
        if (mask[j * width + i] && !left && !right)
          mask[j * width + i] = 0;
      end
    if (edge_column)
      mask_box(mask, width, height, 0, closing + 2, offset + 1, closing + 3);
  endfunction

  // Pixels whose front end gives exactly the reduced mask, when every set reduced pixel lies in a 2x2
  // block of set pixels. Each such block at (i, j) gets one pixel of full difference at (2i + 2, 2j + 2).
  // With a threshold of 1 to 255 the threshold mask is then the 3x3 square around each of these pixels,
  // which covers the block's four reduced pixels and no other. A union of 3x3 squares passes the opening
  // unchanged.
  function automatic otg_frame mask_frame(ref bit mask[], input int width, input int height);
    otg_frame frame;
    frame = new(2 * width, 2 * height);
    for (int j = 0; j + 1 < height; j++)
      for (int i = 0; i + 1 < width; i++)
        if (mask[j * width + i] && mask[j * width + i + 1] && mask[(j + 1) * width + i] &&
            mask[(j + 1) * width + i + 1])
          frame.set_pixel(2 * i + 2, 2 * j + 2, 400, 100);
    return frame;
  endfunction

  // Blocks of 4 by 4 pixels, each set with the given chance, for irregular shapes with many merges
  function automatic otg_frame block_field(int width, int height, int percent);
    otg_frame frame;
    frame = new(width, height);
    for (int y0 = 0; y0 + 4 <= height; y0 += 4)
      for (int x0 = 0; x0 + 4 <= width; x0 += 4)
        if (otg_random::range(99) < percent)
          fill_box(frame, x0, y0, x0 + 3, y0 + 3);
    return frame;
  endfunction

  // Combs, ladders and nested arches, so that the labeler merges runs in chains and in both directions
  function automatic otg_frame shape_field(int width, int height);
    otg_frame frame;
    int       kind;
    frame = new(width, height);
    kind  = 0;
    for (int y0 = 4; y0 + 44 <= height; y0 += 48)
      for (int x0 = 4; x0 + 44 <= width; x0 += 48) begin
        case (kind % 3)

          // Upright teeth of random heights on a base bar
          0: begin
            int teeth;
            int gap;
            teeth = 2 + otg_random::range(4);
            gap   = 6 + 2 * otg_random::range(2);
            for (int t = 0; t < teeth; t++)
              fill_box(frame, x0 + t * (4 + gap), y0 + otg_random::range(20), x0 + t * (4 + gap) + 3, y0 + 35);
            fill_box(frame, x0, y0 + 32, x0 + teeth * (4 + gap) - gap - 1, y0 + 35);
          end

          // Two rails joined by rungs, the right rail starting higher
          1: begin
            int rise;
            rise = otg_random::range(12);
            fill_box(frame, x0, y0 + 12, x0 + 5, y0 + 39);
            fill_box(frame, x0 + 24, y0 + 12 - rise, x0 + 29, y0 + 39);
            for (int r = y0 + 18; r + 3 <= y0 + 39; r += 10)
              fill_box(frame, x0, r, x0 + 29, r + 3);
          end

          // Nested U shapes, each closed at the bottom
          default: begin
            for (int n = 0; n < 3; n++) begin
              int inset;
              inset = 8 * n;
              fill_box(frame, x0 + inset, y0 + otg_random::range(6), x0 + inset + 3, y0 + 39 - inset);
              fill_box(frame, x0 + 36 - inset, y0 + otg_random::range(6), x0 + 39 - inset, y0 + 39 - inset);
              fill_box(frame, x0 + inset, y0 + 36 - inset, x0 + 39 - inset, y0 + 39 - inset);
            end
          end
        endcase
        kind++;
      end
    return frame;
  endfunction

endpackage
