// Unit testbench for the AHB-Lite register file
module otg_regs_tb;

  import otg_pkg::*;

  localparam int LANES = 8;
  localparam int HCLK_PS = 2500;
  localparam int COPY_CYCLES = 5;

  logic              hclk;
  logic              hresetn;
  logic              ahb_hsel;
  logic [11:0]       ahb_haddr;
  logic [1:0]        ahb_htrans;
  logic              ahb_hwrite;
  logic [2:0]        ahb_hsize;
  logic [2:0]        ahb_hburst;
  logic [3:0]        ahb_hprot;
  logic [31:0]       ahb_hwdata;
  logic              ahb_hready;
  logic              ahb_hreadyout;
  logic              ahb_hresp;
  logic [31:0]       ahb_hrdata;
  logic              irq;
  otg_cfg_t          cfg;
  logic              commit_request;
  logic              commit_busy;
  logic              core_in_reset;
  logic              core_cfg_loaded;
  otg_status_t       status;
  logic [EVENTS-1:0] events;
  logic              mbist_request;
  logic              mbist_request_inject;
  logic [5:0]        mbist_request_macro;
  logic              mbist_taken;
  logic              mbist_ended;
  logic              mbist_ended_aborted;
  logic [MACROS-1:0] mbist_fail;
  logic [15:0]       mbist_cycles;

  otg_regs #(
    .LANES (LANES)
  ) dut (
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
    .cfg                  (cfg),
    .commit_request       (commit_request),
    .commit_busy          (commit_busy),
    .core_in_reset        (core_in_reset),
    .core_cfg_loaded      (core_cfg_loaded),
    .status               (status),
    .events               (events),
    .mbist_request        (mbist_request),
    .mbist_request_inject (mbist_request_inject),
    .mbist_request_macro  (mbist_request_macro),
    .mbist_taken          (mbist_taken),
    .mbist_ended          (mbist_ended),
    .mbist_ended_aborted  (mbist_ended_aborted),
    .mbist_fail           (mbist_fail),
    .mbist_cycles         (mbist_cycles)
  );

  // Single slave, so the bus ready is this slave's own
  assign ahb_hready = ahb_hreadyout;

  initial begin
    hclk = 1'b0;
    forever #(HCLK_PS / 2) hclk = ~hclk;
  end

  int passed = 0;
  int failed = 0;

  function automatic void check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("%0t ERROR %s", $time, what);
    end
  endfunction

  //--------------------------------------------------------------------------
  // Crossing stand-in: a commit keeps commit_busy high for COPY_CYCLES, and
  // so does the copy after either reset. The copy waits while the core is in
  // reset.

  int busy_left;

  always_ff @(posedge hclk) begin
    if (!hresetn || core_in_reset) begin
      busy_left <= COPY_CYCLES;
    end else if (busy_left > 0) begin
      busy_left <= busy_left - 1;
    end else if (commit_request) begin
      busy_left <= COPY_CYCLES;
    end
  end

  assign commit_busy = busy_left > 0;

  // The set must never change while it is being copied
  otg_cfg_t cfg_before;
  bit       cfg_held_before;

  always @(posedge hclk) begin
    if (hresetn && cfg_held_before) begin
      check(cfg == cfg_before, "configuration set changed during a copy");
    end
    cfg_before <= cfg;
    cfg_held_before <= commit_busy & ~core_in_reset;
  end

  // Commit requests seen
  int commit_requests;

  always @(posedge hclk) begin
    if (hresetn && commit_request) begin
      commit_requests++;
    end
  end

  //--------------------------------------------------------------------------
  // Pipelined AHB-Lite master

  localparam int MAX_TRANSFERS = 64;

  bit          t_write [MAX_TRANSFERS];
  logic [11:0] t_addr  [MAX_TRANSFERS];
  logic [31:0] t_wdata [MAX_TRANSFERS];
  logic [2:0]  t_size  [MAX_TRANSFERS];
  logic [31:0] r_rdata [MAX_TRANSFERS];
  bit          r_error [MAX_TRANSFERS];
  bit          r_error_first [MAX_TRANSFERS];
  int          r_waits [MAX_TRANSFERS];
  longint      r_done_time [MAX_TRANSFERS];

  task automatic bus_idle();
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_haddr = '0;
    ahb_hsize = 3'd2;
    ahb_hburst = 3'd0;
    ahb_hprot = 4'b0011;
  endtask

  // Runs transfers 0 to count-1 back to back, each address phase overlapping
  // the previous data phase. Signals change on the falling edge.
  task automatic ahb_run(input int count);
    int issued;
    int in_data;
    bit ready;
    issued = 0;
    in_data = -1;
    for (int k = 0; k < count; k++) begin
      r_waits[k] = 0;
      r_error[k] = 1'b0;
      r_error_first[k] = 1'b0;
    end
    @(negedge hclk);
    while (issued < count || in_data >= 0) begin
      if (in_data >= 0 && t_write[in_data]) begin
        ahb_hwdata = t_wdata[in_data];
      end
      if (issued < count) begin
        ahb_hsel = 1'b1;
        ahb_htrans = 2'b10;
        ahb_haddr = t_addr[issued];
        ahb_hwrite = t_write[issued];
        ahb_hsize = t_size[issued];
        ahb_hburst = 3'd0;
        ahb_hprot = 4'b0011;
      end else begin
        bus_idle();
      end
      #1;
      ready = ahb_hreadyout;
      if (in_data >= 0) begin
        if (ready) begin
          r_rdata[in_data] = ahb_hrdata;
          r_error[in_data] = ahb_hresp;
          r_done_time[in_data] = $time;
        end else begin
          r_waits[in_data]++;
          if (ahb_hresp) begin
            r_error_first[in_data] = 1'b1;
          end
        end
      end
      @(posedge hclk);
      if (ready) begin
        if (issued < count) begin
          in_data = issued;
          issued++;
        end else begin
          in_data = -1;
        end
      end
      @(negedge hclk);
    end
    bus_idle();
  endtask

  task automatic write_word(input logic [11:0] addr, input logic [31:0] data);
    t_write[0] = 1'b1;
    t_addr[0] = addr;
    t_wdata[0] = data;
    t_size[0] = 3'd2;
    ahb_run(1);
    check(!r_error[0], $sformatf("write 0x%03h answered ERROR", addr));
  endtask

  task automatic read_word(input logic [11:0] addr, output logic [31:0] data);
    t_write[0] = 1'b0;
    t_addr[0] = addr;
    t_size[0] = 3'd2;
    ahb_run(1);
    check(!r_error[0], $sformatf("read 0x%03h answered ERROR", addr));
    check(r_waits[0] == 0, $sformatf("read 0x%03h took wait states", addr));
    data = r_rdata[0];
  endtask

  task automatic expect_word(input logic [11:0] addr, input logic [31:0] expected);
    logic [31:0] data;
    read_word(addr, data);
    check(data === expected,
          $sformatf("read 0x%03h gave 0x%08h, expected 0x%08h", addr, data, expected));
  endtask

  //--------------------------------------------------------------------------
  // Register model

  typedef struct {
    logic [11:0] addr;
    logic [31:0] mask;
    logic [31:0] reset;
  } rw_reg_t;

  rw_reg_t rw_regs [17];

  function automatic void fill_rw_regs();
    rw_regs[0] = '{12'h010, 32'h0000_00FF, 32'd0};
    rw_regs[1] = '{12'h020, 32'h0000_1FFF, 32'd4320};
    rw_regs[2] = '{12'h024, 32'h0000_0FFF, 32'd512};
    rw_regs[3] = '{12'h028, 32'h0000_7FFF, 32'd4};
    rw_regs[4] = '{12'h02C, 32'h0000_7FFF, 32'd4096};
    rw_regs[5] = '{12'h030, 32'h0000_0FFF, 32'd256};
    rw_regs[6] = '{12'h034, 32'hFFFF_FFFF, 32'd65536};
    rw_regs[7] = '{12'h038, 32'h0000_00FF, 32'd1};
    rw_regs[8] = '{12'h03C, 32'h0000_00FF, 32'd128};
    rw_regs[9] = '{12'h040, 32'h0000_00FF, 32'd64};
    rw_regs[10] = '{12'h044, 32'h0000_000F, 32'd3};
    rw_regs[11] = '{12'h048, 32'h0000_0007, 32'd1};
    for (int f = 0; f < 5; f++) begin
      rw_regs[12 + f] = '{12'h04C + 12'(4 * f), 32'h0000_00FF, 32'd128};
    end
  endfunction

  localparam logic [11:0] STATUS_ADDRS [12] = '{
    12'h080, 12'h084, 12'h088, 12'h08C, 12'h090, 12'h094,
    12'h098, 12'h09C, 12'h0A0, 12'h0A4, 12'h0A8, 12'h0AC
  };

  function automatic logic [31:0] status_word(input int index);
    case (index)
      0: return status.frames_in;
      1: return status.frames_dropped;
      2: return status.lists_dropped;
      3: return status.label_overflows;
      4: return status.candidate_overflows;
      5: return status.track_overflows;
      6: return status.sets_out;
      7: return status.extra_beats;
      8: return status.assoc_cycles;
      9: return status.vector_latency;
      10: return {24'd0, status.live_tracks};
      default: return {23'd0, status.candidates};
    endcase
  endfunction

  function automatic logic [31:0] cfg_word(input logic [11:0] addr);
    case (addr)
      12'h020: return 32'(cfg.frame_height);
      12'h024: return 32'(cfg.diff_threshold);
      12'h028: return 32'(cfg.area_min);
      12'h02C: return 32'(cfg.area_max);
      12'h030: return 32'(cfg.size_max);
      12'h034: return cfg.gate_dist2;
      12'h038: return 32'(cfg.size_weight);
      12'h03C: return 32'(cfg.alpha);
      12'h040: return 32'(cfg.beta);
      12'h044: return 32'(cfg.miss_limit);
      12'h048: return 32'(cfg.phase_count);
      12'h04C: return 32'(cfg.phase_step[0]);
      12'h050: return 32'(cfg.phase_step[1]);
      12'h054: return 32'(cfg.phase_step[2]);
      12'h058: return 32'(cfg.phase_step[3]);
      12'h05C: return 32'(cfg.phase_step[4]);
      default: return 32'hDEAD_BEEF;
    endcase
  endfunction

  task automatic wait_idle();
    while (commit_busy) begin
      @(negedge hclk);
    end
  endtask

  task automatic apply_reset(input int cycles);
    @(negedge hclk);
    hresetn = 1'b0;
    repeat (cycles) @(negedge hclk);
    hresetn = 1'b1;
  endtask

  //--------------------------------------------------------------------------
  // Tests

  task automatic test_reset_values();
    logic [31:0] data;
    expect_word(12'h000, {16'h4F54, 8'h01, 8'(LANES)});
    expect_word(12'h00C, 32'd0);
    for (int r = 0; r < 17; r++) begin
      expect_word(rw_regs[r].addr, rw_regs[r].reset);
      check(cfg_word(rw_regs[r].addr) == rw_regs[r].reset || rw_regs[r].addr == 12'h010,
            $sformatf("cfg port field at 0x%03h not at its reset value", rw_regs[r].addr));
    end
    for (int s = 0; s < 12; s++) begin
      expect_word(STATUS_ADDRS[s], 32'd0);
    end
    for (logic [11:0] a = 12'h100; a <= 12'h110; a += 12'd4) begin
      expect_word(a, 32'd0);
    end
    check(!irq, "irq high after reset");
    check(!mbist_request, "self-test requested after reset");
    // The copy after the reset shows in CTRL and STATUS until it is done
    read_word(12'h004, data);
    check(data == {31'd0, commit_busy}, "CTRL.COMMIT does not follow the copy");
    wait_idle();
    expect_word(12'h004, 32'd0);
    expect_word(12'h008, 32'd0);
  endtask

  task automatic test_read_write_all();
    logic [31:0] values [17];
    for (int r = 0; r < 17; r++) begin
      values[r] = $urandom();
      write_word(rw_regs[r].addr, values[r]);
    end
    for (int r = 0; r < 17; r++) begin
      expect_word(rw_regs[r].addr, values[r] & rw_regs[r].mask);
      if (rw_regs[r].addr != 12'h010) begin
        check(cfg_word(rw_regs[r].addr) == (values[r] & rw_regs[r].mask),
              $sformatf("cfg port field at 0x%03h does not hold the write", rw_regs[r].addr));
      end
    end

    // Read-only, unused and status addresses ignore writes
    for (int a = 0; a < 4096; a += 4) begin
      bit writable;
      writable = (a == 'h004) || (a == 'h00C) || (a == 'h100);
      for (int r = 0; r < 17; r++) begin
        writable |= (12'(a) == rw_regs[r].addr);
      end
      if (!writable) begin
        write_word(12'(a), 32'hFFFF_FFFF);
      end
    end
    expect_word(12'h000, {16'h4F54, 8'h01, 8'(LANES)});
    for (int r = 0; r < 17; r++) begin
      expect_word(rw_regs[r].addr, values[r] & rw_regs[r].mask);
    end
    for (int a = 0; a < 4096; a += 4) begin
      bit used;
      used = (a <= 'h010) || (a >= 'h020 && a <= 'h05C) ||
             (a >= 'h080 && a <= 'h0AC) || (a >= 'h100 && a <= 'h110);
      if (!used) begin
        expect_word(12'(a), 32'd0);
      end
    end
    check(commit_requests == 0, "a write other than CTRL requested a commit");

    // Back to reset values for the later tests
    for (int r = 0; r < 17; r++) begin
      write_word(rw_regs[r].addr, rw_regs[r].reset);
    end
  endtask

  task automatic test_status_copy();
    for (int round = 0; round < 3; round++) begin
      for (int b = 0; b < $bits(status); b++) begin
        status[b] = 1'($urandom_range(0, 1));
      end
      for (int s = 0; s < 12; s++) begin
        expect_word(STATUS_ADDRS[s], status_word(s));
      end
    end
    core_in_reset = 1'b1;
    core_cfg_loaded = 1'b0;
    repeat (2) @(negedge hclk);
    expect_word(12'h008, 32'b0011);
    core_in_reset = 1'b0;
    core_cfg_loaded = 1'b1;
    wait_idle();
    expect_word(12'h008, 32'b0100);
  endtask

  task automatic test_error_sizes();
    logic [31:0] previous;
    read_word(12'h024, previous);
    for (int size = 0; size < 8; size++) begin
      if (size == 2) begin
        continue;
      end
      for (int write = 0; write < 2; write++) begin
        t_write[0] = write[0];
        t_addr[0] = 12'h024;
        t_wdata[0] = ~previous;
        t_size[0] = 3'(size);
        ahb_run(1);
        check(r_error[0] && r_error_first[0] && r_waits[0] == 1,
              $sformatf("size %0d %s did not get a two-cycle ERROR", size, (write != 0) ? "write" : "read"));
      end
    end
    expect_word(12'h024, previous);

    // An ERROR between two good transfers leaves them both intact
    t_write[0] = 1'b1;
    t_addr[0] = 12'h010;
    t_wdata[0] = 32'h5A;
    t_size[0] = 3'd2;
    t_write[1] = 1'b1;
    t_addr[1] = 12'h010;
    t_wdata[1] = 32'hFF;
    t_size[1] = 3'd0;
    t_write[2] = 1'b0;
    t_addr[2] = 12'h010;
    t_size[2] = 3'd2;
    ahb_run(3);
    check(!r_error[0] && r_error[1] && !r_error[2], "ERROR response landed on the wrong transfer");
    check(r_rdata[2] == 32'h5A, "byte write changed IRQ_ENABLE");
    write_word(12'h010, 32'd0);
  endtask

  task automatic test_commit_wait_states();
    int requests_before;

    // COMMIT then a set write back to back: the write waits for the copy
    wait_idle();
    requests_before = commit_requests;
    t_write[0] = 1'b1;
    t_addr[0] = 12'h004;
    t_wdata[0] = 32'd1;
    t_size[0] = 3'd2;
    t_write[1] = 1'b1;
    t_addr[1] = 12'h024;
    t_wdata[1] = 32'd77;
    t_size[1] = 3'd2;
    t_write[2] = 1'b0;
    t_addr[2] = 12'h004;
    t_size[2] = 3'd2;
    t_write[3] = 1'b0;
    t_addr[3] = 12'h024;
    t_size[3] = 3'd2;
    ahb_run(4);
    check(commit_requests == requests_before + 1, "COMMIT write gave no commit request");
    check(r_waits[0] == 0, "COMMIT write took wait states");
    check(r_waits[1] == COPY_CYCLES, $sformatf("set write took %0d wait states, expected %0d",
                                                r_waits[1], COPY_CYCLES));
    check(r_rdata[2] == 32'd0, "COMMIT still reads 1 after the set write went through");
    check(r_rdata[3] == 32'd77, "held set write was lost");

    // During a copy, reads and writes outside the set go through at once,
    // and COMMIT reads 1
    write_word(12'h004, 32'd1);
    t_write[0] = 1'b0;
    t_addr[0] = 12'h004;
    t_size[0] = 3'd2;
    t_write[1] = 1'b0;
    t_addr[1] = 12'h024;
    t_size[1] = 3'd2;
    t_write[2] = 1'b1;
    t_addr[2] = 12'h010;
    t_wdata[2] = 32'd0;
    t_size[2] = 3'd2;
    ahb_run(3);
    check(r_rdata[0] == 32'd1 && r_waits[0] == 0, "COMMIT does not read 1 during a copy");
    check(r_rdata[1] == 32'd77 && r_waits[1] == 0, "set read was held during a copy");
    check(r_waits[2] == 0, "write outside the set was held during a copy");

    // A COMMIT during a copy is ignored by the crossing, not held here
    t_write[0] = 1'b1;
    t_addr[0] = 12'h004;
    t_wdata[0] = 32'd1;
    t_size[0] = 3'd2;
    ahb_run(1);
    check(r_waits[0] == 0, "COMMIT during a copy took wait states");
    wait_idle();

    // COMMIT written as 0 requests nothing
    requests_before = commit_requests;
    write_word(12'h004, 32'd0);
    check(commit_requests == requests_before, "COMMIT written as 0 requested a copy");

    // While the core is in reset the copy waits for its release, and set
    // writes go through without wait states
    core_in_reset = 1'b1;
    write_word(12'h004, 32'd1);
    t_write[0] = 1'b1;
    t_addr[0] = 12'h030;
    t_wdata[0] = 32'd99;
    t_size[0] = 3'd2;
    ahb_run(1);
    check(r_waits[0] == 0, "set write held while the core is in reset");
    expect_word(12'h004, 32'd1);
    check(cfg.size_max == 12'd99, "set write during the core's reset was lost");
    core_in_reset = 1'b0;
    wait_idle();
    write_word(12'h030, 32'd256);
    write_word(12'h024, 32'd512);
    wait_idle();
  endtask

  task automatic pulse_event_in_write(input logic [11:0] addr, input logic [31:0] data,
                                      input logic [EVENTS-1:0] pulse);
    fork
      begin
        t_write[0] = 1'b1;
        t_addr[0] = addr;
        t_wdata[0] = data;
        t_size[0] = 3'd2;
        ahb_run(1);
      end
      begin
        // Pulse in the data phase, so the event meets the write's edge
        @(posedge hclk iff (ahb_hsel && ahb_htrans[1]));
        @(negedge hclk);
        events = pulse;
        @(negedge hclk);
        events = '0;
      end
    join
  endtask

  task automatic test_interrupts();
    logic [31:0] data;
    logic [31:0] all_events;

    all_events = 32'((1 << EVENTS) - 1);

    // Every event sets its bit, enabled or not
    for (int i = 0; i < EVENTS; i++) begin
      @(negedge hclk);
      events = EVENTS'(1) << i;
      @(negedge hclk);
      events = '0;
    end
    expect_word(12'h00C, all_events);
    check(!irq, "irq high with no bit enabled");

    // irq follows the enabled bits
    for (int i = 0; i < EVENTS; i++) begin
      write_word(12'h010, 32'(1) << i);
      @(negedge hclk);
      check(irq, $sformatf("irq low with status bit %0d set and enabled", i));
    end

    // W1C clears only the bits written as 1
    write_word(12'h00C, 32'h0F);
    expect_word(12'h00C, all_events & ~32'h0F);
    @(negedge hclk);
    check(irq, "irq low with the last enabled bit set");
    write_word(12'h00C, 32'(1) << (EVENTS - 1));
    @(negedge hclk);
    check(!irq, "irq high after its bit was cleared");
    expect_word(12'h00C, all_events & ~32'h0F & ~(32'(1) << (EVENTS - 1)));

    // An event in the cycle of its own clear leaves the bit set
    write_word(12'h010, 32'h20);
    pulse_event_in_write(12'h00C, all_events, EVENTS'(8'h20));
    read_word(12'h00C, data);
    check(data == 32'h20, $sformatf("event meeting its W1C gave 0x%02h, expected 0x20", data));
    @(negedge hclk);
    check(irq, "irq dropped when an event met its clear");

    // An event meeting a clear of other bits is kept, the others clear
    write_word(12'h00C, all_events);
    for (int i = 0; i < EVENTS; i++) begin
      @(negedge hclk);
      events = EVENTS'(1) << i;
      @(negedge hclk);
      events = '0;
    end
    pulse_event_in_write(12'h00C, 32'h0F, EVENTS'(8'h01));
    expect_word(12'h00C, (all_events & ~32'h0F) | 32'h01);
    write_word(12'h00C, all_events);
    expect_word(12'h00C, 32'h00);
    @(negedge hclk);
    check(!irq, "irq high with no status bit");
    write_word(12'h010, 32'h00);
  endtask

  task automatic pulse(ref logic signal);
    @(negedge hclk);
    signal = 1'b1;
    @(negedge hclk);
    signal = 1'b0;
  endtask

  task automatic test_mbist();
    logic [31:0] data;

    // Start with injection fields, then taken, then a failing end
    write_word(12'h100, 32'h0001_2501);
    check(mbist_request && mbist_request_inject && mbist_request_macro == 6'h25,
          "START did not request the test with its fields");
    expect_word(12'h100, 32'h0001_2500);
    expect_word(12'h104, 32'h1);
    expect_word(12'h008, {28'd0, 1'b1, 2'b10, 1'b0});

    // Fields and START are ignored while busy
    write_word(12'h100, 32'h0000_0701);
    expect_word(12'h100, 32'h0001_2500);
    check(mbist_request_macro == 6'h25, "request fields changed while busy");
    pulse(mbist_taken);
    @(negedge hclk);
    check(!mbist_request, "request still raised after it was taken");
    expect_word(12'h104, 32'h1);

    mbist_fail = 39'h40_0000_0010;
    mbist_cycles = 16'd7777;
    mbist_ended_aborted = 1'b0;
    pulse(mbist_ended);
    mbist_fail = 'x;
    mbist_cycles = 'x;
    expect_word(12'h104, 32'b0010);
    expect_word(12'h108, 32'h0000_0010);
    expect_word(12'h10C, 32'h0000_0040);
    expect_word(12'h110, 32'd7777);

    // A passing run; starting clears done and the fail bits at once
    write_word(12'h100, 32'h0000_0001);
    expect_word(12'h104, 32'b0001);
    expect_word(12'h108, 32'd0);
    expect_word(12'h10C, 32'd0);
    expect_word(12'h110, 32'd7777);
    pulse(mbist_taken);
    mbist_fail = '0;
    mbist_cycles = 16'd7800;
    pulse(mbist_ended);
    expect_word(12'h104, 32'b0110);
    expect_word(12'h110, 32'd7800);

    // Abort: done and aborted, no pass, the last cycle count kept
    write_word(12'h100, 32'h0000_0001);
    pulse(mbist_taken);
    mbist_fail = 'x;
    mbist_cycles = 'x;
    mbist_ended_aborted = 1'b1;
    pulse(mbist_ended);
    mbist_ended_aborted = 1'b0;
    expect_word(12'h104, 32'b1010);
    expect_word(12'h110, 32'd7800);

    // A start waits as busy until it is taken, however long
    write_word(12'h100, 32'h0000_0001);
    repeat (50) @(negedge hclk);
    check(mbist_request, "request dropped while it waited to be taken");
    read_word(12'h104, data);
    check(data == 32'h1, "self-test not busy while its request waits");
    pulse(mbist_taken);
    mbist_fail = '0;
    pulse(mbist_ended);
    expect_word(12'h104, 32'b0110);

    // An end with no test running changes nothing
    pulse(mbist_ended);
    expect_word(12'h104, 32'b0110);
  endtask

  task automatic test_fabric_reset();
    // Registers return to their reset values, and a transfer in the first
    // cycle after the release is taken
    write_word(12'h010, 32'hAA);
    write_word(12'h034, 32'h1234_5678);
    write_word(12'h100, 32'h0001_0001);
    @(negedge hclk);
    events = 8'h81;
    @(negedge hclk);
    events = '0;
    @(negedge hclk);
    hresetn = 1'b0;
    repeat (4) @(negedge hclk);
    check(ahb_hreadyout && !ahb_hresp, "slave not ready during its reset");
    // hresetn rises here, and the address phase goes out in the same cycle
    hresetn = 1'b1;
    t_write[0] = 1'b1;
    t_addr[0] = 12'h010;
    t_wdata[0] = 32'h3C;
    t_size[0] = 3'd2;
    t_write[1] = 1'b0;
    t_addr[1] = 12'h010;
    t_size[1] = 3'd2;
    ahb_issue_now(2);
    check(!r_error[0] && r_waits[0] == 0, "first transfer after reset not taken");
    check(r_rdata[1] == 32'h3C, "first write after reset lost");
    expect_word(12'h00C, 32'd0);
    expect_word(12'h034, 32'd65536);
    expect_word(12'h100, 32'd0);
    expect_word(12'h104, 32'd0);
    check(!mbist_request, "self-test request survived hresetn");
    wait_idle();
    write_word(12'h010, 32'd0);
  endtask

  // As ahb_run, but starting in the current cycle rather than the next
  task automatic ahb_issue_now(input int count);
    int issued;
    int in_data;
    bit ready;
    issued = 0;
    in_data = -1;
    for (int k = 0; k < count; k++) begin
      r_waits[k] = 0;
      r_error[k] = 1'b0;
    end
    while (issued < count || in_data >= 0) begin
      if (in_data >= 0 && t_write[in_data]) begin
        ahb_hwdata = t_wdata[in_data];
      end
      if (issued < count) begin
        ahb_hsel = 1'b1;
        ahb_htrans = 2'b10;
        ahb_haddr = t_addr[issued];
        ahb_hwrite = t_write[issued];
        ahb_hsize = t_size[issued];
      end else begin
        bus_idle();
      end
      #1;
      ready = ahb_hreadyout;
      if (in_data >= 0) begin
        if (ready) begin
          r_rdata[in_data] = ahb_hrdata;
          r_error[in_data] = ahb_hresp;
        end else begin
          r_waits[in_data]++;
        end
      end
      @(posedge hclk);
      if (ready) begin
        if (issued < count) begin
          in_data = issued;
          issued++;
        end else begin
          in_data = -1;
        end
      end
      @(negedge hclk);
    end
    bus_idle();
  endtask

  task automatic test_random_traffic();
    // Random reads and writes of the set, with commits between, checked
    // against a model; the cycle monitor checks the set stays still during
    // every copy
    logic [31:0] model [17];
    for (int r = 0; r < 17; r++) begin
      read_word(rw_regs[r].addr, model[r]);
    end
    for (int round = 0; round < 40; round++) begin
      int count;
      count = 2 + int'($urandom_range(0, 10));
      for (int k = 0; k < count; k++) begin
        int r;
        int choice;
        r = int'($urandom_range(1, 16));
        choice = int'($urandom_range(0, 9));
        t_size[k] = 3'd2;
        if (choice < 2) begin
          t_write[k] = 1'b1;
          t_addr[k] = 12'h004;
          t_wdata[k] = 32'd1;
        end else if (choice < 6) begin
          t_write[k] = 1'b1;
          t_addr[k] = rw_regs[r].addr;
          t_wdata[k] = $urandom();
          model[r] = t_wdata[k] & rw_regs[r].mask;
        end else begin
          t_write[k] = 1'b0;
          t_addr[k] = rw_regs[r].addr;
          t_wdata[k] = model[r];
        end
      end
      ahb_run(count);
      for (int k = 0; k < count; k++) begin
        if (!t_write[k]) begin
          check(r_rdata[k] == t_wdata[k], $sformatf("random read of 0x%03h gave 0x%08h, expected 0x%08h",
                                                     t_addr[k], r_rdata[k], t_wdata[k]));
        end
        check(!r_error[k], "random transfer answered ERROR");
      end
    end
    wait_idle();
  endtask

  initial begin
    fill_rw_regs();
    bus_idle();
    ahb_hwdata = '0;
    hresetn = 1'b0;
    core_in_reset = 1'b0;
    core_cfg_loaded = 1'b0;
    status = '0;
    events = '0;
    mbist_taken = 1'b0;
    mbist_ended = 1'b0;
    mbist_ended_aborted = 1'b0;
    mbist_fail = '0;
    mbist_cycles = '0;
    repeat (4) @(negedge hclk);
    hresetn = 1'b1;

    test_reset_values();
    test_read_write_all();
    test_status_copy();
    test_error_sizes();
    test_commit_wait_states();
    test_interrupts();
    test_mbist();
    test_fabric_reset();
    test_random_traffic();

    $display("otg_regs_tb: %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "otg_regs_tb failed");
    end
    $finish;
  end

  initial begin
    #50ms;
    $fatal(1, "otg_regs_tb timed out");
  end

endmodule
