package otg_pkg;

  // Frame geometry
  localparam int MAX_LINE_PIXELS = 7680;
  localparam int MAX_LINES = 4320;
  localparam int MAX_LINE_BEATS = MAX_LINE_PIXELS / 4;
  localparam int GAP_BASE_CYCLES = 16384;

  // Labeler and list sizes
  localparam int LABELS = 1024;
  localparam int CANDIDATES = 256;
  localparam int TRACKS = 128;
  localparam int MAX_PHASES = 5;
  localparam int LANE_BANKS = 16;

  // MBIST
  localparam int MACROS = 39;

  // Configuration set, copied from the register file as one unit
  typedef struct packed {
    logic [12:0]                 frame_height;
    logic [11:0]                 diff_threshold;
    logic [14:0]                 area_min;
    logic [14:0]                 area_max;
    logic [11:0]                 size_max;
    logic [31:0]                 gate_dist2;
    logic [7:0]                  size_weight;
    logic [7:0]                  alpha;
    logic [7:0]                  beta;
    logic [3:0]                  miss_limit;
    logic [2:0]                  phase_count;
    logic [MAX_PHASES-1:0][7:0]  phase_step;
  } otg_cfg_t;

  localparam int CFG_BITS = $bits(otg_cfg_t);

  // Candidate record, as the labeler writes it
  typedef struct packed {
    logic [11:0] ymax;
    logic [11:0] xmax;
    logic [11:0] ymin;
    logic [11:0] xmin;
    logic [14:0] area;
    logic [13:0] cy;
    logic [13:0] cx;
  } otg_cand_t;

  localparam int CAND_BITS = $bits(otg_cand_t);

  // Lane bank word: what the cost needs of a candidate
  typedef struct packed {
    logic [14:0] area;
    logic [13:0] cy;
    logic [13:0] cx;
  } otg_lane_cand_t;

  localparam int LANE_CAND_BITS = $bits(otg_lane_cand_t);

  // Vector record on the output port
  typedef struct packed {
    logic        dropped;
    logic [3:0]  confidence;
    logic [2:0]  phase;
    logic [13:0] vy;
    logic [13:0] vx;
    logic [12:0] ymax;
    logic [12:0] xmax;
    logic [12:0] ymin;
    logic [12:0] xmin;
    logic [7:0]  id;
  } otg_vector_t;

  localparam logic [7:0] NULL_ID = 8'hFF;

  // Status counters, copied to the fabric side at each set's end
  typedef struct packed {
    logic [31:0] frames_in;
    logic [31:0] frames_dropped;
    logic [31:0] lists_dropped;
    logic [31:0] label_overflows;
    logic [31:0] candidate_overflows;
    logic [31:0] track_overflows;
    logic [31:0] sets_out;
    logic [31:0] extra_beats;
    logic [31:0] assoc_cycles;
    logic [9:0]  assoc_track_cycles;
    logic [31:0] vector_latency;
    logic [7:0]  live_tracks;
    logic [8:0]  candidates;
  } otg_status_t;

  localparam int STATUS_BITS = $bits(otg_status_t);

  // Self-test bus, broadcast from the controller to every collar
  typedef struct packed {
    logic       reset;
    logic       run;
    logic [1:0] session;
    logic       ce;
    logic       we;
    logic [7:0] addr;
    logic       data;
    logic       compare;
    logic       inject;
    logic [5:0] inject_macro;
  } otg_bist_t;

  // Self-test map
  localparam int MACRO_DIFF = 0;
  localparam int MACRO_MASK = 8;
  localparam int MACRO_LABEL_ROW = 12;
  localparam int MACRO_FEATURES = 15;
  localparam int MACRO_RECORDS = 19;
  localparam int MACRO_LANE_BANKS = 21;
  localparam int MACRO_TRACK = 37;

  // Interrupt and event bits
  localparam int EV_SET_DONE = 0;
  localparam int EV_INPUT_DROP = 1;
  localparam int EV_LIST_DROP = 2;
  localparam int EV_LABEL_OVERFLOW = 3;
  localparam int EV_CAND_OVERFLOW = 4;
  localparam int EV_TRACK_OVERFLOW = 5;
  localparam int EV_MBIST_DONE = 6;
  localparam int EV_EXTRA_BEATS = 7;
  localparam int EV_LABELER_OVERRUN = 8;
  localparam int EVENTS = 9;

endpackage
