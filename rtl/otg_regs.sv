// AHB-Lite register file on the fabric clock
//
// The address phase is registered and the data phase reads or writes the
// addressed register without a wait state. A write to the configuration set
// waits while the crossing copies the set, so the core never takes a
// half-written one. Sizes other than a word get a two-cycle ERROR.
module otg_regs
  import otg_pkg::*;
#(
  parameter int LANES = 8
) (
  input  logic              hclk,
  input  logic              hresetn,

  input  logic              ahb_hsel,
  input  logic [11:0]       ahb_haddr,
  input  logic [1:0]        ahb_htrans,
  input  logic              ahb_hwrite,
  input  logic [2:0]        ahb_hsize,
  input  logic [2:0]        ahb_hburst,
  input  logic [3:0]        ahb_hprot,
  input  logic [31:0]       ahb_hwdata,
  input  logic              ahb_hready,
  output logic              ahb_hreadyout,
  output logic              ahb_hresp,
  output logic [31:0]       ahb_hrdata,

  output logic              irq,

  output otg_cfg_t          cfg,
  output logic              commit_request,
  input  logic              commit_busy,
  input  logic              core_in_reset,
  input  logic              core_cfg_loaded,

  input  otg_status_t       status,
  input  logic [EVENTS-1:0] events,

  output logic              mbist_request,
  output logic              mbist_request_inject,
  output logic [5:0]        mbist_request_macro,
  input  logic              mbist_taken,
  input  logic              mbist_ended,
  input  logic              mbist_ended_aborted,
  input  logic [MACROS-1:0] mbist_fail,
  input  logic [15:0]       mbist_cycles
);

  // Register map, byte addresses
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_IRQ_STATUS = 12'h00C;
  localparam logic [11:0] ADDR_IRQ_ENABLE = 12'h010;
  localparam logic [11:0] ADDR_FRAME_HEIGHT = 12'h020;
  localparam logic [11:0] ADDR_DIFF_THRESHOLD = 12'h024;
  localparam logic [11:0] ADDR_AREA_MIN = 12'h028;
  localparam logic [11:0] ADDR_AREA_MAX = 12'h02C;
  localparam logic [11:0] ADDR_SIZE_MAX = 12'h030;
  localparam logic [11:0] ADDR_GATE = 12'h034;
  localparam logic [11:0] ADDR_SIZE_WEIGHT = 12'h038;
  localparam logic [11:0] ADDR_ALPHA = 12'h03C;
  localparam logic [11:0] ADDR_BETA = 12'h040;
  localparam logic [11:0] ADDR_MISS_LIMIT = 12'h044;
  localparam logic [11:0] ADDR_PHASE_COUNT = 12'h048;
  localparam logic [11:0] ADDR_PHASE_STEP = 12'h04C;
  localparam logic [11:0] ADDR_FRAMES_IN = 12'h080;
  localparam logic [11:0] ADDR_FRAMES_DROPPED = 12'h084;
  localparam logic [11:0] ADDR_LISTS_DROPPED = 12'h088;
  localparam logic [11:0] ADDR_LABEL_OVERFLOWS = 12'h08C;
  localparam logic [11:0] ADDR_CAND_OVERFLOWS = 12'h090;
  localparam logic [11:0] ADDR_TRACK_OVERFLOWS = 12'h094;
  localparam logic [11:0] ADDR_SETS_OUT = 12'h098;
  localparam logic [11:0] ADDR_EXTRA_BEATS = 12'h09C;
  localparam logic [11:0] ADDR_ASSOC_CYCLES = 12'h0A0;
  localparam logic [11:0] ADDR_ASSOC_TRACK_CYCLES = 12'h0B0;
  localparam logic [11:0] ADDR_VECTOR_LATENCY = 12'h0A4;
  localparam logic [11:0] ADDR_LIVE_TRACKS = 12'h0A8;
  localparam logic [11:0] ADDR_CANDIDATES = 12'h0AC;
  localparam logic [11:0] ADDR_MBIST_CTRL = 12'h100;
  localparam logic [11:0] ADDR_MBIST_STATUS = 12'h104;
  localparam logic [11:0] ADDR_MBIST_FAIL_LO = 12'h108;
  localparam logic [11:0] ADDR_MBIST_FAIL_HI = 12'h10C;
  localparam logic [11:0] ADDR_MBIST_CYCLES = 12'h110;

  localparam logic [7:0] ID_LANES = 8'(LANES);

  // Data phase
  logic        data_phase;
  logic        data_write;
  logic [11:0] data_addr;
  logic        error_first;
  logic        error_second;
  logic        address_valid;
  logic        in_set;
  logic        set_held;
  logic        write_now;

  assign address_valid = ahb_hsel & ahb_hready & ahb_htrans[1];

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      data_phase <= 1'b0;
      data_write <= 1'b0;
      data_addr <= '0;
      error_first <= 1'b0;
      error_second <= 1'b0;
    end else begin
      error_second <= error_first;
      if (ahb_hready) begin
        data_phase <= address_valid & (ahb_hsize == 3'd2);
        data_write <= ahb_hwrite;
        data_addr <= {ahb_haddr[11:2], 2'b00};
        error_first <= address_valid & (ahb_hsize != 3'd2);
      end else begin
        error_first <= 1'b0;
      end
    end
  end

  // Set writes wait while a copy is in flight. While the core is in reset
  // nothing is sampled, so they go through and the copy after the release
  // takes them.
  assign in_set = (data_addr >= ADDR_FRAME_HEIGHT) &
                  (data_addr <= ADDR_PHASE_STEP + 12'd16);
  assign set_held = data_phase & data_write & in_set & commit_busy & ~core_in_reset;
  assign write_now = data_phase & data_write & ahb_hready & ~set_held;

  assign ahb_hreadyout = ~error_first & ~set_held;
  assign ahb_hresp = error_first | error_second;

  // Write strobes
  logic write_ctrl;
  logic write_irq_status;
  logic write_irq_enable;
  logic write_mbist_ctrl;
  logic mbist_start_write;

  assign write_ctrl = write_now & (data_addr == ADDR_CTRL);
  assign write_irq_status = write_now & (data_addr == ADDR_IRQ_STATUS);
  assign write_irq_enable = write_now & (data_addr == ADDR_IRQ_ENABLE);
  assign write_mbist_ctrl = write_now & (data_addr == ADDR_MBIST_CTRL);

  assign commit_request = write_ctrl & ahb_hwdata[0];

  // Configuration set, fabric copy
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      cfg.frame_height <= 13'd4320;
      cfg.diff_threshold <= 12'd512;
      cfg.area_min <= 15'd4;
      cfg.area_max <= 15'd4096;
      cfg.size_max <= 12'd256;
      cfg.gate_dist2 <= 32'd65536;
      cfg.size_weight <= 8'd1;
      cfg.alpha <= 8'd128;
      cfg.beta <= 8'd64;
      cfg.miss_limit <= 4'd3;
      cfg.phase_count <= 3'd1;
      cfg.phase_step <= {MAX_PHASES{8'd128}};
    end else if (write_now) begin
      case (data_addr)
        ADDR_FRAME_HEIGHT: cfg.frame_height <= ahb_hwdata[12:0];
        ADDR_DIFF_THRESHOLD: cfg.diff_threshold <= ahb_hwdata[11:0];
        ADDR_AREA_MIN: cfg.area_min <= ahb_hwdata[14:0];
        ADDR_AREA_MAX: cfg.area_max <= ahb_hwdata[14:0];
        ADDR_SIZE_MAX: cfg.size_max <= ahb_hwdata[11:0];
        ADDR_GATE: cfg.gate_dist2 <= ahb_hwdata;
        ADDR_SIZE_WEIGHT: cfg.size_weight <= ahb_hwdata[7:0];
        ADDR_ALPHA: cfg.alpha <= ahb_hwdata[7:0];
        ADDR_BETA: cfg.beta <= ahb_hwdata[7:0];
        ADDR_MISS_LIMIT: cfg.miss_limit <= ahb_hwdata[3:0];
        ADDR_PHASE_COUNT: cfg.phase_count <= ahb_hwdata[2:0];
        ADDR_PHASE_STEP: cfg.phase_step[0] <= ahb_hwdata[7:0];
        ADDR_PHASE_STEP + 12'd4: cfg.phase_step[1] <= ahb_hwdata[7:0];
        ADDR_PHASE_STEP + 12'd8: cfg.phase_step[2] <= ahb_hwdata[7:0];
        ADDR_PHASE_STEP + 12'd12: cfg.phase_step[3] <= ahb_hwdata[7:0];
        ADDR_PHASE_STEP + 12'd16: cfg.phase_step[4] <= ahb_hwdata[7:0];
        default: ;
      endcase
    end
  end

  // Interrupts
  logic [EVENTS-1:0] irq_status;
  logic [EVENTS-1:0] irq_enable;
  logic [EVENTS-1:0] irq_clear;

  assign irq_clear = write_irq_status ? ahb_hwdata[EVENTS-1:0] : '0;

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      irq_status <= '0;
      irq_enable <= '0;
    end else begin
      // An event in the same cycle as its clear wins
      irq_status <= (irq_status & ~irq_clear) | events;
      if (write_irq_enable) begin
        irq_enable <= ahb_hwdata[EVENTS-1:0];
      end
    end
  end

  assign irq = |(irq_status & irq_enable);

  // Memory self-test
  logic              mbist_busy;
  logic              mbist_done;
  logic              mbist_pass;
  logic              mbist_aborted;
  logic [MACROS-1:0] mbist_fail_bits;
  logic [15:0]       mbist_cycles_last;

  // MBIST_CTRL is written only while idle, so the request fields hold still
  // from the start until the core has taken them.
  assign mbist_start_write = write_mbist_ctrl & ~mbist_busy & ahb_hwdata[0];

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      mbist_request_inject <= 1'b0;
      mbist_request_macro <= '0;
    end else if (write_mbist_ctrl & ~mbist_busy) begin
      mbist_request_inject <= ahb_hwdata[16];
      mbist_request_macro <= ahb_hwdata[13:8];
    end
  end

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      mbist_busy <= 1'b0;
      mbist_request <= 1'b0;
      mbist_done <= 1'b0;
      mbist_pass <= 1'b0;
      mbist_aborted <= 1'b0;
      mbist_fail_bits <= '0;
      mbist_cycles_last <= '0;
    end else if (mbist_start_write) begin
      mbist_busy <= 1'b1;
      mbist_request <= 1'b1;
      mbist_done <= 1'b0;
      mbist_pass <= 1'b0;
      mbist_aborted <= 1'b0;
      mbist_fail_bits <= '0;
    end else if (mbist_busy & mbist_ended) begin
      mbist_busy <= 1'b0;
      mbist_request <= 1'b0;
      mbist_done <= 1'b1;
      mbist_aborted <= mbist_ended_aborted;
      if (!mbist_ended_aborted) begin
        mbist_pass <= ~|mbist_fail;
        mbist_fail_bits <= mbist_fail;
        mbist_cycles_last <= mbist_cycles;
      end
    end else if (mbist_taken) begin
      mbist_request <= 1'b0;
    end
  end

  // Read data
  logic [31:0] read_data;

  always_comb begin
    read_data = '0;
    case (data_addr)
      ADDR_ID: read_data = {16'h4F54, 8'h01, ID_LANES};
      ADDR_CTRL: read_data[0] = commit_busy;
      ADDR_STATUS: read_data[3:0] = {mbist_busy, core_cfg_loaded, core_in_reset, commit_busy};
      ADDR_IRQ_STATUS: read_data[EVENTS-1:0] = irq_status;
      ADDR_IRQ_ENABLE: read_data[EVENTS-1:0] = irq_enable;
      ADDR_FRAME_HEIGHT: read_data[12:0] = cfg.frame_height;
      ADDR_DIFF_THRESHOLD: read_data[11:0] = cfg.diff_threshold;
      ADDR_AREA_MIN: read_data[14:0] = cfg.area_min;
      ADDR_AREA_MAX: read_data[14:0] = cfg.area_max;
      ADDR_SIZE_MAX: read_data[11:0] = cfg.size_max;
      ADDR_GATE: read_data = cfg.gate_dist2;
      ADDR_SIZE_WEIGHT: read_data[7:0] = cfg.size_weight;
      ADDR_ALPHA: read_data[7:0] = cfg.alpha;
      ADDR_BETA: read_data[7:0] = cfg.beta;
      ADDR_MISS_LIMIT: read_data[3:0] = cfg.miss_limit;
      ADDR_PHASE_COUNT: read_data[2:0] = cfg.phase_count;
      ADDR_PHASE_STEP: read_data[7:0] = cfg.phase_step[0];
      ADDR_PHASE_STEP + 12'd4: read_data[7:0] = cfg.phase_step[1];
      ADDR_PHASE_STEP + 12'd8: read_data[7:0] = cfg.phase_step[2];
      ADDR_PHASE_STEP + 12'd12: read_data[7:0] = cfg.phase_step[3];
      ADDR_PHASE_STEP + 12'd16: read_data[7:0] = cfg.phase_step[4];
      ADDR_FRAMES_IN: read_data = status.frames_in;
      ADDR_FRAMES_DROPPED: read_data = status.frames_dropped;
      ADDR_LISTS_DROPPED: read_data = status.lists_dropped;
      ADDR_LABEL_OVERFLOWS: read_data = status.label_overflows;
      ADDR_CAND_OVERFLOWS: read_data = status.candidate_overflows;
      ADDR_TRACK_OVERFLOWS: read_data = status.track_overflows;
      ADDR_SETS_OUT: read_data = status.sets_out;
      ADDR_EXTRA_BEATS: read_data = status.extra_beats;
      ADDR_ASSOC_CYCLES: read_data = status.assoc_cycles;
      ADDR_ASSOC_TRACK_CYCLES: read_data = {22'b0, status.assoc_track_cycles};
      ADDR_VECTOR_LATENCY: read_data = status.vector_latency;
      ADDR_LIVE_TRACKS: read_data[7:0] = status.live_tracks;
      ADDR_CANDIDATES: read_data[8:0] = status.candidates;
      ADDR_MBIST_CTRL: read_data = {15'd0, mbist_request_inject, 2'd0, mbist_request_macro, 8'd0};
      ADDR_MBIST_STATUS: read_data[3:0] = {mbist_aborted, mbist_pass, mbist_done, mbist_busy};
      ADDR_MBIST_FAIL_LO: read_data = mbist_fail_bits[31:0];
      ADDR_MBIST_FAIL_HI: read_data[MACROS-33:0] = mbist_fail_bits[MACROS-1:32];
      ADDR_MBIST_CYCLES: read_data[15:0] = mbist_cycles_last;
      default: ;
    endcase
  end

  assign ahb_hrdata = read_data;

endmodule
