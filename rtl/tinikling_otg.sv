// Object-tracking candidate generator, top level
module tinikling_otg #(
  parameter int LANES = 2
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         hclk,
  input  logic         hresetn,

  input  logic         s_axis_pix_tvalid,
  output logic         s_axis_pix_tready,
  input  logic [79:0]  s_axis_pix_tdata,
  input  logic         s_axis_pix_tuser,
  input  logic         s_axis_pix_tlast,

  output logic         m_axis_vec_tvalid,
  input  logic         m_axis_vec_tready,
  output logic [95:0]  m_axis_vec_tdata,
  output logic         m_axis_vec_tuser,
  output logic         m_axis_vec_tlast,

  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [2:0]   ahb_hburst,
  input  logic [3:0]   ahb_hprot,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,
  output logic [31:0]  ahb_hrdata,

  output logic         irq,

  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  import otg_pkg::*;

  // Scan chains are stitched in the layout
  assign scan_out = '0;

  // Core reset
  logic core_rst_n;

  otg_reset_sync u_core_reset (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_n)
  );

  // Register file and crossing
  otg_cfg_t              fabric_cfg;
  logic                  commit_request;
  logic                  commit_busy;
  logic                  core_in_reset;
  logic                  core_cfg_loaded;
  otg_status_t           fabric_status;
  logic [EVENTS-1:0]     fabric_events;
  logic                  mbist_request;
  logic                  mbist_request_inject;
  logic [5:0]            mbist_request_macro;
  logic                  mbist_taken;
  logic                  mbist_ended;
  logic                  mbist_ended_aborted;
  logic [MACROS-1:0]     fabric_mbist_fail;
  logic [15:0]           fabric_mbist_cycles;

  otg_regs #(
    .LANES (LANES)
  ) u_regs (
    .hclk                 (hclk),
    .hresetn              (hresetn),
    .ahb_hsel             (ahb_hsel),
    .ahb_haddr            (ahb_haddr),
    .ahb_htrans           (ahb_htrans),
    .ahb_hwrite           (ahb_hwrite),
    .ahb_hsize            (ahb_hsize),
    .ahb_hburst           (ahb_hburst),
    .ahb_hprot            (ahb_hprot),
    .ahb_hwdata           (ahb_hwdata),
    .ahb_hready           (ahb_hready),
    .ahb_hreadyout        (ahb_hreadyout),
    .ahb_hresp            (ahb_hresp),
    .ahb_hrdata           (ahb_hrdata),
    .irq                  (irq),
    .cfg                  (fabric_cfg),
    .commit_request       (commit_request),
    .commit_busy          (commit_busy),
    .core_in_reset        (core_in_reset),
    .core_cfg_loaded      (core_cfg_loaded),
    .status               (fabric_status),
    .events               (fabric_events),
    .mbist_request        (mbist_request),
    .mbist_request_inject (mbist_request_inject),
    .mbist_request_macro  (mbist_request_macro),
    .mbist_taken          (mbist_taken),
    .mbist_ended          (mbist_ended),
    .mbist_ended_aborted  (mbist_ended_aborted),
    .mbist_fail           (fabric_mbist_fail),
    .mbist_cycles         (fabric_mbist_cycles)
  );

  otg_cfg_t              core_cfg;
  logic                  cfg_loaded;
  otg_status_t           core_status;
  logic                  status_capture;
  logic [EVENTS-1:0]     core_events;
  logic                  mbist_start;
  logic                  mbist_inject;
  logic [5:0]            mbist_inject_macro;
  logic                  mbist_idle;
  logic                  mbist_done;
  logic [MACROS-1:0]     mbist_fail;
  logic [15:0]           mbist_cycles;

  otg_cdc u_cdc (
    .clk                  (clk),
    .core_rst_n           (core_rst_n),
    .hclk                 (hclk),
    .hresetn              (hresetn),
    .test_mode            (test_mode),
    .fabric_cfg           (fabric_cfg),
    .commit_request       (commit_request),
    .commit_busy          (commit_busy),
    .core_in_reset        (core_in_reset),
    .core_cfg_loaded      (core_cfg_loaded),
    .fabric_status        (fabric_status),
    .fabric_events        (fabric_events),
    .mbist_request        (mbist_request),
    .mbist_request_inject (mbist_request_inject),
    .mbist_request_macro  (mbist_request_macro),
    .mbist_taken          (mbist_taken),
    .mbist_ended          (mbist_ended),
    .mbist_ended_aborted  (mbist_ended_aborted),
    .fabric_mbist_fail    (fabric_mbist_fail),
    .fabric_mbist_cycles  (fabric_mbist_cycles),
    .core_cfg             (core_cfg),
    .cfg_loaded           (cfg_loaded),
    .core_status          (core_status),
    .status_capture       (status_capture),
    .core_events          (core_events),
    .mbist_start          (mbist_start),
    .mbist_inject         (mbist_inject),
    .mbist_inject_macro   (mbist_inject_macro),
    .mbist_idle           (mbist_idle),
    .mbist_done           (mbist_done),
    .mbist_fail           (mbist_fail),
    .mbist_cycles         (mbist_cycles)
  );

  // Memory self-test controller
  otg_bist_t             bist;
  logic [MACROS-1:0]     macro_fail;
  logic                  func_hold;
  logic                  frame_abort;
  logic                  vec_hold;
  logic                  vec_in_set;

  otg_mbist u_mbist (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .test_mode      (test_mode),
    .start          (mbist_start),
    .inject         (mbist_inject),
    .inject_macro   (mbist_inject_macro),
    .vec_in_set     (vec_in_set),
    .vec_hold       (vec_hold),
    .func_hold      (func_hold),
    .frame_abort    (frame_abort),
    .bist           (bist),
    .macro_fail     (macro_fail),
    .idle           (mbist_idle),
    .done           (mbist_done),
    .fail           (mbist_fail),
    .cycles         (mbist_cycles)
  );

  // Functional reset: core reset, or held through a self-test
  logic func_rst_n;

  assign func_rst_n = core_rst_n & ~func_hold;

  // Difference front end
  logic        sof_taken;
  logic        sof_dropped;
  logic        frame_cut;
  logic        extra_beat;
  otg_cfg_t    frame_cfg;
  logic [15:0] frame_seq;
  logic        red_valid;
  logic [1:0]  red_pixels;
  logic        red_row_first;
  logic        red_row_last;
  logic        red_last_row;

  otg_frontend u_frontend (
    .clk               (clk),
    .rst_n             (func_rst_n),
    .test_mode         (test_mode),
    .cfg_loaded        (cfg_loaded & ~vec_hold),
    .cfg_pending       (core_cfg),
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
    .red_valid         (red_valid),
    .red_pixels        (red_pixels),
    .red_row_first     (red_row_first),
    .red_row_last      (red_row_last),
    .red_last_row      (red_last_row),
    .bist              (bist),
    .bist_fail         ({macro_fail[MACRO_MASK +: 4], macro_fail[MACRO_DIFF +: 8]})
  );

  // Labeler
  logic        cand_wr_valid;
  logic [7:0]  cand_wr_index;
  otg_cand_t   cand_wr_data;
  logic        list_close;
  logic [8:0]  list_count;
  otg_cfg_t    list_cfg;
  logic [15:0] list_seq;
  logic        label_overflow;
  logic        cand_overflow;
  logic        frame_overrun;

  otg_labeler u_labeler (
    .clk            (clk),
    .rst_n          (func_rst_n),
    .test_mode      (test_mode),
    .red_valid      (red_valid),
    .red_pixels     (red_pixels),
    .red_row_first  (red_row_first),
    .red_row_last   (red_row_last),
    .red_last_row   (red_last_row),
    .red_abort      (frame_cut),
    .frame_cfg      (frame_cfg),
    .frame_seq      (frame_seq),
    .cand_wr_valid  (cand_wr_valid),
    .cand_wr_index  (cand_wr_index),
    .cand_wr_data   (cand_wr_data),
    .list_close     (list_close),
    .list_count     (list_count),
    .list_cfg       (list_cfg),
    .list_seq       (list_seq),
    .label_overflow (label_overflow),
    .cand_overflow  (cand_overflow),
    .frame_overrun  (frame_overrun),
    .bist           (bist),
    .bist_fail      ({macro_fail[MACRO_FEATURES +: 4], macro_fail[MACRO_LABEL_ROW +: 3]})
  );

  // Candidate store
  logic            list_release;
  logic            list_accepted;
  logic            list_dropped;
  logic            bank_wr_valid;
  logic [7:0]      bank_wr_index;
  otg_lane_cand_t  bank_wr_data;
  logic            pass_start;
  logic [8:0]      pass_count;
  otg_cfg_t        pass_cfg;
  logic [15:0]     pass_seq;
  logic            rec_rd_valid;
  logic [7:0]      rec_rd_index;
  otg_cand_t       rec_rd_data;

  otg_candidates u_candidates (
    .clk           (clk),
    .rst_n         (func_rst_n),
    .test_mode     (test_mode),
    .cand_wr_valid (cand_wr_valid),
    .cand_wr_index (cand_wr_index),
    .cand_wr_data  (cand_wr_data),
    .list_close    (list_close),
    .list_count    (list_count),
    .list_cfg      (list_cfg),
    .list_seq      (list_seq),
    .list_release  (list_release),
    .list_accepted (list_accepted),
    .list_dropped  (list_dropped),
    .bank_wr_valid (bank_wr_valid),
    .bank_wr_index (bank_wr_index),
    .bank_wr_data  (bank_wr_data),
    .pass_start    (pass_start),
    .pass_count    (pass_count),
    .pass_cfg      (pass_cfg),
    .pass_seq      (pass_seq),
    .rec_rd_valid  (rec_rd_valid),
    .rec_rd_index  (rec_rd_index),
    .rec_rd_data   (rec_rd_data),
    .bist          (bist),
    .bist_fail     (macro_fail[MACRO_RECORDS +: 2])
  );

  // Association
  logic                  req_valid;
  logic                  req_ready;
  logic [6:0]            req_track;
  logic [13:0]           req_qx;
  logic [13:0]           req_qy;
  logic [14:0]           req_area;
  logic                  resp_valid;
  logic [6:0]            resp_track;
  logic                  resp_hit;
  logic [7:0]            resp_cand;
  logic [CANDIDATES-1:0] claimed;

  otg_assoc #(
    .LANES (LANES)
  ) u_assoc (
    .clk           (clk),
    .rst_n         (func_rst_n),
    .test_mode     (test_mode),
    .bank_wr_valid (bank_wr_valid),
    .bank_wr_index (bank_wr_index),
    .bank_wr_data  (bank_wr_data),
    .pass_start    (pass_start),
    .pass_count    (pass_count),
    .pass_cfg      (pass_cfg),
    .req_valid     (req_valid),
    .req_ready     (req_ready),
    .req_track     (req_track),
    .req_qx        (req_qx),
    .req_qy        (req_qy),
    .req_area      (req_area),
    .resp_valid    (resp_valid),
    .resp_track    (resp_track),
    .resp_hit      (resp_hit),
    .resp_cand     (resp_cand),
    .claimed       (claimed),
    .bist          (bist),
    .bist_fail     (macro_fail[MACRO_LANE_BANKS +: 16])
  );

  // Track unit
  logic         trk_valid;
  logic         trk_ready;
  otg_vector_t  trk_data;
  logic         trk_first;
  logic         trk_last;
  logic [31:0]  assoc_cycles;
  logic [9:0]   assoc_track_cycles;
  logic         assoc_done;
  logic [7:0]   live_tracks;
  logic         track_overflow;

  otg_track u_track (
    .clk            (clk),
    .rst_n          (func_rst_n),
    .test_mode      (test_mode),
    .pass_start     (pass_start),
    .pass_count     (pass_count),
    .pass_cfg       (pass_cfg),
    .pass_seq       (pass_seq),
    .list_release   (list_release),
    .req_valid      (req_valid),
    .req_ready      (req_ready),
    .req_track      (req_track),
    .req_qx         (req_qx),
    .req_qy         (req_qy),
    .req_area       (req_area),
    .resp_valid     (resp_valid),
    .resp_track     (resp_track),
    .resp_hit       (resp_hit),
    .resp_cand      (resp_cand),
    .claimed        (claimed),
    .rec_rd_valid   (rec_rd_valid),
    .rec_rd_index   (rec_rd_index),
    .rec_rd_data    (rec_rd_data),
    .trk_valid      (trk_valid),
    .trk_ready      (trk_ready),
    .trk_data       (trk_data),
    .trk_first      (trk_first),
    .trk_last       (trk_last),
    .assoc_cycles   (assoc_cycles),
    .assoc_track_cycles (assoc_track_cycles),
    .assoc_done     (assoc_done),
    .live_tracks    (live_tracks),
    .track_overflow (track_overflow),
    .bist           (bist),
    .bist_fail      (macro_fail[MACRO_TRACK +: 2])
  );

  // Vector output
  logic        set_done;
  logic [31:0] vector_latency;
  logic        latency_valid;

  otg_vecout u_vecout (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .func_rst_n        (func_rst_n),
    .sof_taken         (sof_taken),
    .sof_dropped       (sof_dropped),
    .frame_cut         (frame_cut | frame_overrun),
    .list_accepted     (list_accepted),
    .list_dropped      (list_dropped),
    .frame_abort       (frame_abort),
    .hold              (vec_hold),
    .in_set            (vec_in_set),
    .trk_valid         (trk_valid),
    .trk_ready         (trk_ready),
    .trk_data          (trk_data),
    .trk_first         (trk_first),
    .trk_last          (trk_last),
    .m_axis_vec_tvalid (m_axis_vec_tvalid),
    .m_axis_vec_tready (m_axis_vec_tready),
    .m_axis_vec_tdata  (m_axis_vec_tdata),
    .m_axis_vec_tuser  (m_axis_vec_tuser),
    .m_axis_vec_tlast  (m_axis_vec_tlast),
    .set_done          (set_done),
    .vector_latency    (vector_latency),
    .latency_valid     (latency_valid)
  );

  // Counters and events
  otg_counters u_counters (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .test_mode       (test_mode),
    .sof_taken       (sof_taken),
    .sof_dropped     (sof_dropped),
    .frame_cut       (frame_cut),
    .frame_overrun   (frame_overrun),
    .extra_beat      (extra_beat),
    .list_close      (list_close),
    .list_count      (list_count),
    .list_dropped    (list_dropped),
    .label_overflow  (label_overflow),
    .cand_overflow   (cand_overflow),
    .track_overflow  (track_overflow),
    .assoc_done      (assoc_done),
    .assoc_cycles    (assoc_cycles),
    .assoc_track_cycles (assoc_track_cycles),
    .live_tracks     (live_tracks),
    .set_done        (set_done),
    .latency_valid   (latency_valid),
    .vector_latency  (vector_latency),
    .mbist_done      (mbist_done),
    .status          (core_status),
    .status_capture  (status_capture),
    .events          (core_events)
  );

endmodule
