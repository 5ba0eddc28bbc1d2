// Reference model of tinikling-otg, from its interface specification
package otg_model_pkg;

  // Register map
  localparam int REG_ID                  = 'h000;
  localparam int REG_CTRL                = 'h004;
  localparam int REG_STATUS              = 'h008;
  localparam int REG_IRQ_STATUS          = 'h00C;
  localparam int REG_IRQ_ENABLE          = 'h010;
  localparam int REG_FRAME_HEIGHT        = 'h020;
  localparam int REG_DIFF_THRESHOLD      = 'h024;
  localparam int REG_AREA_MIN            = 'h028;
  localparam int REG_AREA_MAX            = 'h02C;
  localparam int REG_SIZE_MAX            = 'h030;
  localparam int REG_GATE                = 'h034;
  localparam int REG_SIZE_WEIGHT         = 'h038;
  localparam int REG_ALPHA               = 'h03C;
  localparam int REG_BETA                = 'h040;
  localparam int REG_MISS_LIMIT          = 'h044;
  localparam int REG_PHASE_COUNT         = 'h048;
  localparam int REG_PHASE_STEP          = 'h04C;
  localparam int REG_FRAMES_IN           = 'h080;
  localparam int REG_FRAMES_DROPPED      = 'h084;
  localparam int REG_LISTS_DROPPED       = 'h088;
  localparam int REG_LABEL_OVERFLOWS     = 'h08C;
  localparam int REG_CANDIDATE_OVERFLOWS = 'h090;
  localparam int REG_TRACK_OVERFLOWS     = 'h094;
  localparam int REG_SETS_OUT            = 'h098;
  localparam int REG_EXTRA_BEATS         = 'h09C;
  localparam int REG_ASSOC_CYCLES        = 'h0A0;
  localparam int REG_VECTOR_LATENCY      = 'h0A4;
  localparam int REG_LIVE_TRACKS         = 'h0A8;
  localparam int REG_CANDIDATES          = 'h0AC;
  localparam int REG_ASSOC_TRACK_CYCLES  = 'h0B0;
  localparam int REG_MBIST_CTRL          = 'h100;
  localparam int REG_MBIST_STATUS        = 'h104;
  localparam int REG_MBIST_FAIL_LO       = 'h108;
  localparam int REG_MBIST_FAIL_HI       = 'h10C;
  localparam int REG_MBIST_CYCLES        = 'h110;

  // Interrupt events
  localparam int EVENT_SET_DONE           = 0;
  localparam int EVENT_INPUT_DROP         = 1;
  localparam int EVENT_LIST_DROP          = 2;
  localparam int EVENT_LABEL_OVERFLOW     = 3;
  localparam int EVENT_CANDIDATE_OVERFLOW = 4;
  localparam int EVENT_TRACK_OVERFLOW     = 5;
  localparam int EVENT_MBIST_DONE         = 6;
  localparam int EVENT_EXTRA_BEATS        = 7;
  localparam int EVENT_LABELER_OVERRUN    = 8;
  localparam int EVENTS_MASK              = 'h1FF;

  // Sizes
  localparam int TRACKS        = 128;
  localparam int LIST_SIZE     = 256;
  localparam int LABELS        = 1024;
  localparam int MACROS        = 39;
  localparam int LINE_MAX      = 7680;
  localparam int GUARD_LONGEST = 2 * LINE_MAX + 16384;
  localparam int NULL_ID       = 255;
  localparam int NULL_LATENCY  = 6;
  localparam int IDLE_SETTLE   = 64;

  localparam int POSITION_MAX = (1 << 18) - 1;
  localparam int VELOCITY_MIN = -(1 << 15);
  localparam int VELOCITY_MAX = (1 << 15) - 1;
  localparam int VECTOR_MIN   = -(1 << 13);
  localparam int VECTOR_MAX   = (1 << 13) - 1;

  function automatic int input_gap(int width);
    return 2 * width + 16384;
  endfunction

  function automatic longint clamp(longint value, longint low, longint high);
    if (value < low)
      return low;
    if (value > high)
      return high;
    return value;
  endfunction

  function automatic int recip(int k);
    case (k)
      1: return 256;
      2: return 128;
      3: return 85;
      4: return 64;
      5: return 51;
      6: return 42;
      default: return 36;
    endcase
  endfunction

  // Configuration set
  typedef struct {
    int     frame_height;
    int     diff_threshold;
    int     area_min;
    int     area_max;
    int     size_max;
    longint gate;
    int     size_weight;
    int     alpha;
    int     beta;
    int     miss_limit;
    int     phase_count;
    int     phase_step[5];
  } otg_config_t;

  function automatic otg_config_t default_config();
    otg_config_t cfg;
    cfg.frame_height   = 4320;
    cfg.diff_threshold = 512;
    cfg.area_min       = 4;
    cfg.area_max       = 4096;
    cfg.size_max       = 256;
    cfg.gate           = 65536;
    cfg.size_weight    = 1;
    cfg.alpha          = 128;
    cfg.beta           = 64;
    cfg.miss_limit     = 3;
    cfg.phase_count    = 1;
    for (int f = 0; f < 5; f++)
      cfg.phase_step[f] = 128;
    return cfg;
  endfunction

  // Register value as written, and as the set holds it
  function automatic longint config_field(otg_config_t cfg, int address);
    case (address)
      REG_FRAME_HEIGHT:   return cfg.frame_height;
      REG_DIFF_THRESHOLD: return cfg.diff_threshold;
      REG_AREA_MIN:       return cfg.area_min;
      REG_AREA_MAX:       return cfg.area_max;
      REG_SIZE_MAX:       return cfg.size_max;
      REG_GATE:           return cfg.gate;
      REG_SIZE_WEIGHT:    return cfg.size_weight;
      REG_ALPHA:          return cfg.alpha;
      REG_BETA:           return cfg.beta;
      REG_MISS_LIMIT:     return cfg.miss_limit;
      REG_PHASE_COUNT:    return cfg.phase_count;
      default: begin
        if (address >= REG_PHASE_STEP && address < REG_PHASE_STEP + 20)
          return cfg.phase_step[(address - REG_PHASE_STEP) / 4];
        return 0;
      end
    endcase
  endfunction

  function automatic int config_field_mask(int address);
    case (address)
      REG_FRAME_HEIGHT:   return 'h1FFF;
      REG_DIFF_THRESHOLD: return 'hFFF;
      REG_AREA_MIN:       return 'h7FFF;
      REG_AREA_MAX:       return 'h7FFF;
      REG_SIZE_MAX:       return 'hFFF;
      REG_GATE:           return 'hFFFF_FFFF;
      REG_MISS_LIMIT:     return 'hF;
      REG_PHASE_COUNT:    return 'h7;
      default: begin
        if (address >= REG_SIZE_WEIGHT && address < REG_PHASE_STEP + 20)
          return 'hFF;
        return 0;
      end
    endcase
  endfunction

  function automatic void config_write(ref otg_config_t cfg, input int address, input longint value);
    longint field;
    field = value & longint'(unsigned'(config_field_mask(address)));
    case (address)
      REG_FRAME_HEIGHT:   cfg.frame_height   = int'(field);
      REG_DIFF_THRESHOLD: cfg.diff_threshold = int'(field);
      REG_AREA_MIN:       cfg.area_min       = int'(field);
      REG_AREA_MAX:       cfg.area_max       = int'(field);
      REG_SIZE_MAX:       cfg.size_max       = int'(field);
      REG_GATE:           cfg.gate           = field;
      REG_SIZE_WEIGHT:    cfg.size_weight    = int'(field);
      REG_ALPHA:          cfg.alpha          = int'(field);
      REG_BETA:           cfg.beta           = int'(field);
      REG_MISS_LIMIT:     cfg.miss_limit     = int'(field);
      REG_PHASE_COUNT:    cfg.phase_count    = int'(field);
      default: begin
        if (address >= REG_PHASE_STEP && address < REG_PHASE_STEP + 20)
          cfg.phase_step[(address - REG_PHASE_STEP) / 4] = int'(field);
      end
    endcase
  endfunction

  // Pixel frame: current and previous luma, 10 bits each
  class otg_frame;
    int width;
    int height;
    int current[];
    int previous[];

    function new(int width, int height);
      this.width  = width;
      this.height = height;
      current     = new[width * height];
      previous    = new[width * height];
      foreach (current[n]) begin
        current[n]  = 0;
        previous[n] = 0;
      end
    endfunction

    function void set_pixel(int x, int y, int current_value, int previous_value);
      if (x < 0 || x >= width || y < 0 || y >= height)
        return;
      current[y * width + x]  = current_value;
      previous[y * width + x] = previous_value;
    endfunction

    function bit [79:0] beat(int y, int n);
      bit [79:0] data;
      for (int p = 0; p < 4; p++) begin
        data[10*p +: 10]      = 10'(current[y * width + 4 * n + p]);
        data[40 + 10*p +: 10] = 10'(previous[y * width + 4 * n + p]);
      end
      return data;
    endfunction
  endclass

  // One component's features, and its centroid once it is a candidate
  class otg_candidate;
    int     label;
    longint area;
    longint sum_x;
    longint sum_y;
    int     xmin;
    int     xmax;
    int     ymin;
    int     ymax;
    int     cx;
    int     cy;

    function new(int label);
      this.label = label;
      area  = 0;
      sum_x = 0;
      sum_y = 0;
      xmin  = 0;
      xmax  = 0;
      ymin  = 0;
      ymax  = 0;
      cx    = 0;
      cy    = 0;
    endfunction

    function void add_pixel(int i, int j);
      if (area == 0) begin
        xmin = i;
        xmax = i;
        ymin = j;
        ymax = j;
      end
      area  += 1;
      sum_x += i;
      sum_y += j;
      if (i < xmin) xmin = i;
      if (i > xmax) xmax = i;
      if (j < ymin) ymin = j;
      if (j > ymax) ymax = j;
    endfunction

    function void merge(otg_candidate other);
      if (other.area == 0)
        return;
      if (area == 0) begin
        xmin = other.xmin;
        xmax = other.xmax;
        ymin = other.ymin;
        ymax = other.ymax;
      end
      area  += other.area;
      sum_x += other.sum_x;
      sum_y += other.sum_y;
      if (other.xmin < xmin) xmin = other.xmin;
      if (other.xmax > xmax) xmax = other.xmax;
      if (other.ymin < ymin) ymin = other.ymin;
      if (other.ymax > ymax) ymax = other.ymax;
    endfunction
  endclass

  // Result of the front end and labeler for one frame
  class otg_list;
    otg_candidate candidates[$];
    bit           label_overflow;
    bit           candidate_overflow;
    int           components;
    int           row_merges;
  endclass

  // Difference front end: returns the reduced mask, (W/2) x (H/2)
  class otg_frontend_model;
    static function void reduce(otg_frame frame, int threshold, ref bit mask[], output int reduced_width,
                                output int reduced_height);
      int width;
      int height;
      int difference[];
      int box[];
      bit above[];
      bit eroded[];
      bit opened[];

      width          = frame.width;
      height         = frame.height;
      reduced_width  = width / 2;
      reduced_height = height / 2;
      difference     = new[width * height];
      box            = new[width * height];
      above          = new[width * height];
      eroded         = new[width * height];
      opened         = new[width * height];

      // Difference
      foreach (difference[n]) begin
        int value;
        value = frame.current[n] - frame.previous[n];
        if (value < 0)
          value = -value;
        difference[n] = value > 255 ? 255 : value;
      end

      // Box sum and threshold
      for (int y = 0; y < height; y++)
        for (int x = 0; x < width; x++) begin
          int sum;
          sum = 0;
          for (int v = y - 1; v <= y + 1; v++)
            for (int u = x - 1; u <= x + 1; u++)
              if (u >= 0 && u < width && v >= 0 && v < height)
                sum += difference[v * width + u];
          box[y * width + x]   = sum;
          above[y * width + x] = sum >= threshold;
        end

      // Erosion
      for (int y = 0; y < height; y++)
        for (int x = 0; x < width; x++) begin
          bit all;
          all = 1;
          for (int v = y - 1; v <= y + 1; v++)
            for (int u = x - 1; u <= x + 1; u++)
              if (u < 0 || u >= width || v < 0 || v >= height || !above[v * width + u])
                all = 0;
          eroded[y * width + x] = all;
        end

      // Dilation
      for (int y = 0; y < height; y++)
        for (int x = 0; x < width; x++) begin
          bit any;
          any = 0;
          for (int v = y - 1; v <= y + 1; v++)
            for (int u = x - 1; u <= x + 1; u++)
              if (u >= 0 && u < width && v >= 0 && v < height && eroded[v * width + u])
                any = 1;
          opened[y * width + x] = any;
        end

      // Reduction
      mask = new[reduced_width * reduced_height];
      for (int j = 0; j < reduced_height; j++)
        for (int i = 0; i < reduced_width; i++)
          mask[j * reduced_width + i] = opened[(2*j) * width + 2*i] | opened[(2*j) * width + 2*i + 1] |
                                        opened[(2*j + 1) * width + 2*i] | opened[(2*j + 1) * width + 2*i + 1];
    endfunction
  endclass

  // Raster labeling, features, filter and list
  class otg_labeler_model;
    static function int find_root(ref int parent[], input int label);
      while (parent[label] != label)
        label = parent[label];
      return label;
    endfunction

    // Roots are always the smaller label, so a component's root is its first label in raster order
    static function bit merge_labels(ref int parent[], input int a, input int b);
      int root_a;
      int root_b;
      root_a = find_root(parent, a);
      root_b = find_root(parent, b);
      if (root_a < root_b)
        parent[root_b] = root_a;
      else if (root_b < root_a)
        parent[root_a] = root_b;
      return root_a != root_b;
    endfunction

    static function otg_list label(ref bit mask[], input int width, input int height, input otg_config_t cfg);
      otg_list      list;
      int           labels[];
      int           parent[];
      otg_candidate features[];
      int           given;
      int           candidates;

      list       = new();
      labels     = new[width * height];
      parent     = new[LABELS + 1];
      features   = new[LABELS + 1];
      given      = 0;
      list.label_overflow     = 0;
      list.candidate_overflow = 0;
      list.components         = 0;
      list.row_merges         = 0;

      for (int j = 0; j < height; j++) begin
        int merges;
        merges = 0;
        for (int i = 0; i < width; i++) begin
          int neighbours[4];
          int found;
          int chosen;

          labels[j * width + i] = 0;
          if (!mask[j * width + i])
            continue;

          // West, north-west, north, north-east
          neighbours[0] = i > 0 ? labels[j * width + i - 1] : 0;
          neighbours[1] = (i > 0 && j > 0) ? labels[(j - 1) * width + i - 1] : 0;
          neighbours[2] = j > 0 ? labels[(j - 1) * width + i] : 0;
          neighbours[3] = (i < width - 1 && j > 0) ? labels[(j - 1) * width + i + 1] : 0;
          found = 0;
          chosen = 0;
          foreach (neighbours[n])
            if (neighbours[n] != 0) begin
              if (found == 0)
                chosen = neighbours[n];
              else
                merges += merge_labels(parent, chosen, neighbours[n]);
              found++;
            end

          if (found == 0) begin
            if (given < LABELS) begin
              given++;
              chosen = given;
              parent[given]   = given;
              features[given] = new(given);
            end else begin
              list.label_overflow = 1;
              continue;
            end
          end
          labels[j * width + i] = chosen;
          features[chosen].add_pixel(i, j);
        end
        if (merges > list.row_merges)
          list.row_merges = merges;
      end

      // Components in label order
      for (int l = 1; l <= given; l++) begin
        int root;
        root = find_root(parent, l);
        if (root != l)
          features[root].merge(features[l]);
      end

      candidates = 0;
      for (int l = 1; l <= given; l++) begin
        otg_candidate component;
        if (find_root(parent, l) != l)
          continue;
        list.components++;
        component = features[l];
        if (component.area > 32767)
          continue;
        if (component.area < cfg.area_min || component.area > cfg.area_max)
          continue;
        if (component.xmax - component.xmin + 1 > cfg.size_max)
          continue;
        if (component.ymax - component.ymin + 1 > cfg.size_max)
          continue;
        candidates++;
        if (candidates > LIST_SIZE) begin
          list.candidate_overflow = 1;
          continue;
        end
        component.cx = int'((4 * component.sum_x) / component.area);
        component.cy = int'((4 * component.sum_y) / component.area);
        list.candidates.push_back(component);
      end
      return list;
    endfunction

    // The labeler's one open case: from 2,304 pixels a line, a reduced row that closes about W/12
    // nested arches at once. Such a frame either comes out whole or overruns and is dropped.
    static function bit may_overrun(otg_list list, int width);
      return width >= 2304 && list.row_merges >= width / 16;
    endfunction

    static function otg_list process(otg_frame frame, otg_config_t cfg);
      bit mask[];
      int width;
      int height;
      otg_frontend_model::reduce(frame, cfg.diff_threshold, mask, width, height);
      return label(mask, width, height, cfg);
    endfunction
  endclass

  // One track slot
  typedef struct {
    bit live;
    int x;
    int y;
    int vx;
    int vy;
    int area;
    int xmin;
    int xmax;
    int ymin;
    int ymax;
    int confidence;
    int misses;
  } otg_track_t;

  // Vector record with its stream markers
  typedef struct {
    bit [95:0] data;
    bit        first;
    bit        last;
  } otg_record_t;

  function automatic bit [95:0] null_record(bit dropped);
    bit [95:0] data;
    data        = '0;
    data[7:0]   = 8'(NULL_ID);
    data[95]    = dropped;
    return data;
  endfunction

  function automatic bit [95:0] track_record(int slot, otg_track_t track, int phase, int step);
    bit [95:0] data;
    longint    vector_x;
    longint    vector_y;
    vector_x    = clamp((longint'(track.vx) * step) >>> 11, VECTOR_MIN, VECTOR_MAX);
    vector_y    = clamp((longint'(track.vy) * step) >>> 11, VECTOR_MIN, VECTOR_MAX);
    data        = '0;
    data[7:0]   = 8'(slot);
    data[20:8]  = 13'(2 * track.xmin);
    data[33:21] = 13'(2 * track.ymin);
    data[46:34] = 13'(2 * track.xmax + 1);
    data[59:47] = 13'(2 * track.ymax + 1);
    data[73:60] = 14'(vector_x);
    data[87:74] = 14'(vector_y);
    data[90:88] = 3'(phase);
    data[94:91] = 4'(track.confidence);
    data[95]    = 1'b0;
    return data;
  endfunction

  // Outcome of one pass
  class otg_pass;
    otg_record_t records[$];
    int          k;
    int          matched;
    int          born;
    bit          track_overflow;
    int          live_tracks;
    int          candidates;
  endclass

  // Track unit: association, update, retirement, birth and output
  class otg_tracker_model;
    otg_track_t tracks[TRACKS];
    bit         have_previous;
    int         previous_frame;

    function new();
      clear();
    endfunction

    function void clear();
      foreach (tracks[s])
        tracks[s] = '{default: 0};
      have_previous     = 0;
      previous_frame = 0;
    endfunction

    function int live_count();
      int count;
      count = 0;
      foreach (tracks[s])
        if (tracks[s].live)
          count++;
      return count;
    endfunction

    function otg_pass run(otg_list list, otg_config_t cfg, int frame_number);
      otg_pass pass;
      int      order[$];
      longint  predicted_x[TRACKS];
      longint  predicted_y[TRACKS];
      int      claimed_by[];
      int      match[TRACKS];
      int      count;
      int      k;

      pass  = new();
      count = list.candidates.size();
      k     = have_previous ? ((frame_number - previous_frame) > 7 ? 7 : frame_number - previous_frame) : 1;
      have_previous     = 1;
      previous_frame = frame_number;
      pass.k            = k;
      pass.candidates   = count;
      pass.matched      = 0;
      pass.born         = 0;
      pass.track_overflow = 0;

      // Prediction
      foreach (tracks[s]) begin
        match[s] = -1;
        if (!tracks[s].live)
          continue;
        predicted_x[s] = clamp(longint'(tracks[s].x) + k * longint'(tracks[s].vx), 0, POSITION_MAX);
        predicted_y[s] = clamp(longint'(tracks[s].y) + k * longint'(tracks[s].vy), 0, POSITION_MAX);
      end

      // Priority order: confidence down, then slot up
      for (int confidence = 15; confidence >= 0; confidence--)
        foreach (tracks[s])
          if (tracks[s].live && tracks[s].confidence == confidence)
            order.push_back(s);

      // Association
      claimed_by = new[count];
      foreach (claimed_by[c])
        claimed_by[c] = -1;
      foreach (order[n]) begin
        int     slot;
        longint qx;
        longint qy;
        longint best_cost;
        int     best;
        slot = order[n];
        qx   = predicted_x[slot] >> 4;
        qy   = predicted_y[slot] >> 4;
        best = -1;
        best_cost = 0;
        for (int c = 0; c < count; c++) begin
          longint dx;
          longint dy;
          longint dist2;
          longint area_difference;
          longint cost;
          if (claimed_by[c] >= 0)
            continue;
          dx    = list.candidates[c].cx - qx;
          dy    = list.candidates[c].cy - qy;
          dist2 = dx * dx + dy * dy;
          if (dist2 > cfg.gate)
            continue;
          area_difference = list.candidates[c].area - tracks[slot].area;
          if (area_difference < 0)
            area_difference = -area_difference;
          cost = dist2 + cfg.size_weight * area_difference;
          if (best < 0 || cost < best_cost) begin
            best      = c;
            best_cost = cost;
          end
        end
        if (best >= 0) begin
          claimed_by[best] = slot;
          match[slot]      = best;
        end
      end

      // Update and retirement
      foreach (tracks[s]) begin
        if (!tracks[s].live)
          continue;
        if (match[s] >= 0) begin
          otg_candidate candidate;
          longint rx;
          longint ry;
          candidate = list.candidates[match[s]];
          rx = (longint'(candidate.cx) << 4) - predicted_x[s];
          ry = (longint'(candidate.cy) << 4) - predicted_y[s];
          tracks[s].x  = int'(clamp(predicted_x[s] + ((cfg.alpha * rx) >>> 8), 0, POSITION_MAX));
          tracks[s].y  = int'(clamp(predicted_y[s] + ((cfg.alpha * ry) >>> 8), 0, POSITION_MAX));
          tracks[s].vx = int'(clamp(tracks[s].vx + ((cfg.beta * rx * recip(k)) >>> 16), VELOCITY_MIN, VELOCITY_MAX));
          tracks[s].vy = int'(clamp(tracks[s].vy + ((cfg.beta * ry * recip(k)) >>> 16), VELOCITY_MIN, VELOCITY_MAX));
          tracks[s].area = int'(candidate.area);
          tracks[s].xmin = candidate.xmin;
          tracks[s].xmax = candidate.xmax;
          tracks[s].ymin = candidate.ymin;
          tracks[s].ymax = candidate.ymax;
          tracks[s].confidence = tracks[s].confidence < 15 ? tracks[s].confidence + 1 : 15;
          tracks[s].misses = 0;
          pass.matched++;
        end else begin
          tracks[s].x = int'(predicted_x[s]);
          tracks[s].y = int'(predicted_y[s]);
          tracks[s].misses = tracks[s].misses + k > 15 ? 15 : tracks[s].misses + k;
          if (tracks[s].misses > cfg.miss_limit)
            tracks[s].live = 0;
        end
      end

      // Birth
      for (int c = 0; c < count; c++) begin
        int slot;
        if (claimed_by[c] >= 0)
          continue;
        slot = -1;
        foreach (tracks[s])
          if (!tracks[s].live && slot < 0)
            slot = s;
        if (slot < 0) begin
          pass.track_overflow = 1;
          break;
        end
        tracks[slot]            = '{default: 0};
        tracks[slot].live       = 1;
        tracks[slot].x          = list.candidates[c].cx << 4;
        tracks[slot].y          = list.candidates[c].cy << 4;
        tracks[slot].area       = int'(list.candidates[c].area);
        tracks[slot].xmin       = list.candidates[c].xmin;
        tracks[slot].xmax       = list.candidates[c].xmax;
        tracks[slot].ymin       = list.candidates[c].ymin;
        tracks[slot].ymax       = list.candidates[c].ymax;
        tracks[slot].confidence = 1;
        pass.born++;
      end

      // Records
      foreach (tracks[s])
        if (tracks[s].live)
          for (int f = 0; f < cfg.phase_count; f++) begin
            otg_record_t record;
            record.data  = track_record(s, tracks[s], f, cfg.phase_step[f]);
            record.first = 0;
            record.last  = 0;
            pass.records.push_back(record);
          end
      if (pass.records.size() == 0) begin
        otg_record_t record;
        record.data = null_record(0);
        pass.records.push_back(record);
      end
      pass.records[0].first = 1;
      pass.records[pass.records.size() - 1].last = 1;
      pass.live_tracks = live_count();
      return pass;
    endfunction
  endclass

  // Input acceptance rules: turns accepted beats into frame events
  typedef struct {
    bit sof_taken;
    bit sof_dropped;
    bit frame_cut;
    bit frame_end;
    bit extra_beat;
  } otg_input_event_t;

  class otg_input_model;
    bit     open;
    int     width;
    int     height;
    int     line;
    int     length;
    longint guard_until;

    function new();
      clear();
    endfunction

    function void clear();
      open        = 0;
      width       = 0;
      height      = 0;
      line        = 0;
      length      = 0;
      guard_until = 0;
    endfunction

    function otg_input_event_t beat(longint cycle, bit user, bit last, int frame_height);
      otg_input_event_t event_out;
      event_out = '{default: 0};

      // Start of frame
      if (user) begin
        if (open) begin
          event_out.frame_cut   = 1;
          event_out.sof_dropped = 1;
          open        = 0;
          guard_until = cycle + GUARD_LONGEST;
          return event_out;
        end
        if (cycle < guard_until) begin
          event_out.sof_dropped = 1;
          return event_out;
        end
        event_out.sof_taken = 1;
        open   = 1;
        width  = 0;
        height = frame_height;
        line   = 0;
        length = 0;
      end else if (!open) begin
        event_out.extra_beat = 1;
        return event_out;
      end

      // Line rules
      length += 4;
      if (line == 0) begin
        if (last && (length % 8 != 0 || length < 128)) begin
          event_out.frame_cut = 1;
        end else if (!last && length >= LINE_MAX) begin
          event_out.frame_cut = 1;
        end else if (last) begin
          width = length;
        end
      end else begin
        if (last && length != width)
          event_out.frame_cut = 1;
        else if (!last && length >= width)
          event_out.frame_cut = 1;
      end
      if (event_out.frame_cut) begin
        open        = 0;
        guard_until = cycle + GUARD_LONGEST;
        return event_out;
      end

      if (last) begin
        line++;
        length = 0;
        if (line == height) begin
          event_out.frame_end = 1;
          open        = 0;
          guard_until = cycle + input_gap(width);
        end
      end
      return event_out;
    endfunction
  endclass

  // Field names for messages
  function automatic string record_text(bit [95:0] data);
    return $sformatf("id=%0d box=(%0d,%0d)-(%0d,%0d) v=(%0d,%0d) phase=%0d conf=%0d drop=%0d", data[7:0],
                     data[20:8], data[33:21], data[46:34], data[59:47], $signed(data[73:60]),
                     $signed(data[87:74]), data[90:88], data[94:91], data[95]);
  endfunction

endpackage
