// Unit testbench: self-test controller with one wrapper of each shape

module otg_mbist_tb;

  import otg_pkg::*;

  localparam int INDEX_256X64 = MACRO_DIFF + 3;
  localparam int INDEX_256X32 = MACRO_MASK + 1;
  localparam int INDEX_256X128 = MACRO_RECORDS;
  localparam int INDEX_32X46 = MACRO_LANE_BANKS + 9;
  localparam int INDEX_128X64 = MACRO_TRACK + 1;

  // Start to done with no set in progress: one cycle to see the port idle,
  // 4 quiet cycles, 3 sessions of 2,560 operations, 4 cycles of drain and 4
  // quiet cycles, the last of them the done edge
  localparam int EXPECTED_CYCLES = 1 + 4 + 3 * 2560 + 4 + 4;
  localparam int LIMIT_CYCLES = 16000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic test_mode = 1'b0;

  always #5 clk = ~clk;

  // Controller
  logic              start = 1'b0;
  logic              inject = 1'b0;
  logic [5:0]        inject_macro = '0;
  logic              vec_in_set = 1'b0;
  logic              vec_hold;
  logic              func_hold;
  logic              frame_abort;
  otg_bist_t         bist;
  logic [MACROS-1:0] macro_fail;
  logic              done;
  logic [MACROS-1:0] fail;
  logic [15:0]       cycles;

  otg_mbist u_mbist (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .start        (start),
    .inject       (inject),
    .inject_macro (inject_macro),
    .vec_in_set   (vec_in_set),
    .vec_hold     (vec_hold),
    .func_hold    (func_hold),
    .frame_abort  (frame_abort),
    .bist         (bist),
    .macro_fail   (macro_fail),
    .done         (done),
    .fail         (fail),
    .cycles       (cycles)
  );

  // One wrapper of each shape
  logic         ce_a = 1'b0;
  logic         we_a = 1'b0;
  logic [7:0]   addr_a = '0;
  logic [63:0]  wdata_a = '0;
  logic [63:0]  rdata_a;
  logic         fail_a;

  otg_sram_256x64 #(
    .INDEX   (INDEX_256X64),
    .SESSION (1)
  ) u_sram_256x64 (
    .clk       (clk),
    .test_mode (test_mode),
    .ce        (ce_a),
    .we        (we_a),
    .addr      (addr_a),
    .wdata     (wdata_a),
    .rdata     (rdata_a),
    .bist      (bist),
    .fail      (fail_a)
  );

  logic         ce_b = 1'b0;
  logic         we_b = 1'b0;
  logic [7:0]   addr_b = '0;
  logic [31:0]  wdata_b = '0;
  logic [31:0]  rdata_b;
  logic         fail_b;

  otg_sram_256x32 #(
    .INDEX   (INDEX_256X32),
    .SESSION (3)
  ) u_sram_256x32 (
    .clk       (clk),
    .test_mode (test_mode),
    .ce        (ce_b),
    .we        (we_b),
    .addr      (addr_b),
    .wdata     (wdata_b),
    .rdata     (rdata_b),
    .bist      (bist),
    .fail      (fail_b)
  );

  logic         ce_c = 1'b0;
  logic         we_c = 1'b0;
  logic [7:0]   addr_c = '0;
  logic [127:0] wdata_c = '0;
  logic [127:0] rdata_c;
  logic         fail_c;

  otg_sram_256x128 #(
    .INDEX   (INDEX_256X128),
    .SESSION (2)
  ) u_sram_256x128 (
    .clk       (clk),
    .test_mode (test_mode),
    .ce        (ce_c),
    .we        (we_c),
    .addr      (addr_c),
    .wdata     (wdata_c),
    .rdata     (rdata_c),
    .bist      (bist),
    .fail      (fail_c)
  );

  logic         ce_d = 1'b0;
  logic         we_d = 1'b0;
  logic [4:0]   addr_d = '0;
  logic [45:0]  wdata_d = '0;
  logic [45:0]  rdata_d;
  logic         fail_d;

  otg_sram_32x46 #(
    .INDEX   (INDEX_32X46),
    .SESSION (3)
  ) u_sram_32x46 (
    .clk       (clk),
    .test_mode (test_mode),
    .ce        (ce_d),
    .we        (we_d),
    .addr      (addr_d),
    .wdata     (wdata_d),
    .rdata     (rdata_d),
    .bist      (bist),
    .fail      (fail_d)
  );

  logic         rd_en_e = 1'b0;
  logic [6:0]   rd_addr_e = '0;
  logic [63:0]  rdata_e;
  logic         wr_en_e = 1'b0;
  logic [6:0]   wr_addr_e = '0;
  logic [63:0]  wdata_e = '0;
  logic         fail_e;

  otg_sram_128x64 #(
    .INDEX   (INDEX_128X64),
    .SESSION (3)
  ) u_sram_128x64 (
    .clk       (clk),
    .test_mode (test_mode),
    .rd_en     (rd_en_e),
    .rd_addr   (rd_addr_e),
    .rdata     (rdata_e),
    .wr_en     (wr_en_e),
    .wr_addr   (wr_addr_e),
    .wdata     (wdata_e),
    .bist      (bist),
    .fail      (fail_e)
  );

  always_comb begin
    macro_fail = '0;
    macro_fail[INDEX_256X64] = fail_a;
    macro_fail[INDEX_256X32] = fail_b;
    macro_fail[INDEX_256X128] = fail_c;
    macro_fail[INDEX_32X46] = fail_d;
    macro_fail[INDEX_128X64] = fail_e;
  end

  int errors = 0;

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      errors++;
      $display("ERROR at %0t: %s", $time, message);
    end
  endtask

  // Bus rules: run changes only with nothing in flight, and 4 quiet cycles follow
  int since_run_change = 100;
  int since_operation = 100;
  logic run_last = 1'b0;

  always @(posedge clk) begin
    if (rst_n) begin
      if (bist.run != run_last) begin
        check(since_operation >= 3, "run changed with an operation in flight");
        since_run_change = 0;
      end else if (since_run_change < 100) begin
        since_run_change++;
      end

      if (bist.ce) begin
        check(since_run_change >= 4, "operation inside the 4 cycles after a run change");
        check(u_sram_256x64.u_collar.select && u_sram_256x32.u_collar.select
              && u_sram_256x128.u_collar.select && u_sram_32x46.u_collar.select
              && u_sram_128x64.u_collar.select, "operation reached a collar that was not selected");
        since_operation = 0;
      end else if (since_operation < 100) begin
        since_operation++;
      end
    end
    run_last = bist.run;
  end

  // Gated clock of the controller
  // The gate must pass exactly the edges that follow a cycle in reset, the first
  // cycle after it, a start, a test up to the edge after done, or test_mode high.
  int gated_edges = 0;
  int gated_edges_seen = 0;
  int stray_edges = 0;
  int missed_edges = 0;
  int closed_cycles = 0;
  time first_stray = 0;
  bit reset_before_last = 1'b1;
  bit testing = 1'b0;
  bit finishing = 1'b0;

  always @(posedge u_mbist.gclk)
    gated_edges++;

  always @(posedge clk) begin
    bit in_reset;
    bit started;
    bit may_pass;
    bit passed;

    in_reset = !rst_n;
    started = start;
    may_pass = in_reset || reset_before_last || started || test_mode || testing;
    reset_before_last = in_reset;

    // Read the count once the edge has settled
    #1;
    passed = gated_edges != gated_edges_seen;
    gated_edges_seen = gated_edges;
    if (passed && !may_pass) begin
      if (stray_edges == 0)
        first_stray = $time;
      stray_edges++;
    end
    if (!passed && may_pass)
      missed_edges++;
    if (!may_pass)
      closed_cycles++;

    if (in_reset || finishing)
      testing = 1'b0;
    else if (started)
      testing = 1'b1;
    finishing = done;
  end

  // Operations that reach each macro
  int macro_ops [5];

  always @(posedge clk) begin
    if (u_sram_256x64.u_collar.select && (u_sram_256x64.mem_read || u_sram_256x64.mem_write))
      macro_ops[0]++;
    if (u_sram_256x32.u_collar.select && (u_sram_256x32.mem_read || u_sram_256x32.mem_write))
      macro_ops[1]++;
    if (u_sram_256x128.u_collar.select && (u_sram_256x128.mem_read || u_sram_256x128.mem_write))
      macro_ops[2]++;
    if (u_sram_32x46.u_collar.select && (u_sram_32x46.mem_read || u_sram_32x46.mem_write))
      macro_ops[3]++;
    if (u_sram_128x64.u_collar.select && u_sram_128x64.mem_read)
      macro_ops[4]++;
    if (u_sram_128x64.u_collar.select && u_sram_128x64.mem_write)
      macro_ops[4]++;
  end

  // Functional access through the 256x64 wrapper
  task automatic write_a(input logic [7:0] address, input logic [63:0] data);
    @(negedge clk);
    ce_a = 1'b1;
    we_a = 1'b1;
    addr_a = address;
    wdata_a = data;
    @(negedge clk);
    ce_a = 1'b0;
    we_a = 1'b0;
  endtask

  task automatic read_a(input logic [7:0] address, input logic [63:0] expected);
    @(negedge clk);
    ce_a = 1'b1;
    we_a = 1'b0;
    addr_a = address;
    @(negedge clk);
    ce_a = 1'b0;
    @(negedge clk);
    @(negedge clk);
    check(rdata_a === expected, $sformatf("256x64 read of %0d gave %h, expected %h", address, rdata_a, expected));
  endtask

  task automatic wrapper_checks();
    logic [63:0]  word_a;
    logic [31:0]  word_b;
    logic [127:0] word_c;
    logic [45:0]  word_d;
    logic [63:0]  word_e;

    // Write and read back, rdata holds across a write
    write_a(8'd7, 64'h0123_4567_89AB_CDEF);
    write_a(8'd200, 64'hFEDC_BA98_7654_3210);
    read_a(8'd7, 64'h0123_4567_89AB_CDEF);
    write_a(8'd7, 64'h5555_AAAA_5555_AAAA);
    check(rdata_a === 64'h0123_4567_89AB_CDEF, "256x64 rdata changed without a read");
    read_a(8'd200, 64'hFEDC_BA98_7654_3210);
    read_a(8'd7, 64'h5555_AAAA_5555_AAAA);

    // A write in cycle t is seen by a read in cycle t + 1, and data comes in t + 3
    @(negedge clk);
    ce_a = 1'b1;
    we_a = 1'b1;
    addr_a = 8'd9;
    wdata_a = 64'hDEAD_BEEF_0000_0009;
    @(negedge clk);
    we_a = 1'b0;
    @(negedge clk);
    ce_a = 1'b0;
    @(negedge clk);
    check(rdata_a !== 64'hDEAD_BEEF_0000_0009, "256x64 read data came before cycle t + 3");
    @(negedge clk);
    check(rdata_a === 64'hDEAD_BEEF_0000_0009, "256x64 write then read in the next cycle");

    // No access with test_mode high
    test_mode = 1'b1;
    write_a(8'd9, 64'h0);
    @(negedge clk);
    test_mode = 1'b0;
    read_a(8'd9, 64'hDEAD_BEEF_0000_0009);

    // 256x32, 256x128 and 32x46: one word each, back to back in one cycle
    word_b = 32'hCAFE_F00D;
    word_c = {4{32'h1357_9BDF}};
    word_d = 46'h2AAA_5555_1234;
    @(negedge clk);
    ce_b = 1'b1;
    we_b = 1'b1;
    addr_b = 8'd255;
    wdata_b = word_b;
    ce_c = 1'b1;
    we_c = 1'b1;
    addr_c = 8'd128;
    wdata_c = word_c;
    ce_d = 1'b1;
    we_d = 1'b1;
    addr_d = 5'd31;
    wdata_d = word_d;
    @(negedge clk);
    we_b = 1'b0;
    we_c = 1'b0;
    we_d = 1'b0;
    @(negedge clk);
    ce_b = 1'b0;
    ce_c = 1'b0;
    ce_d = 1'b0;
    @(negedge clk);
    @(negedge clk);
    check(rdata_b === word_b, "256x32 write and read back");
    check(rdata_c === word_c, "256x128 write and read back");
    check(rdata_d === word_d, "32x46 write and read back");

    // Register file: a read beside a write to its address gives the old word
    word_e = 64'h0F0F_F0F0_3C3C_C3C3;
    @(negedge clk);
    wr_en_e = 1'b1;
    wr_addr_e = 7'd100;
    wdata_e = word_e;
    @(negedge clk);
    wdata_e = ~word_e;
    rd_en_e = 1'b1;
    rd_addr_e = 7'd100;
    @(negedge clk);
    wr_en_e = 1'b0;
    @(negedge clk);
    rd_en_e = 1'b0;
    @(negedge clk);
    word_a = rdata_e;
    check(word_a === word_e, "128x64 read beside a write returned the new word");
    @(negedge clk);
    check(rdata_e === ~word_e, "128x64 read after the write");
    @(negedge clk);
    check(rdata_e === ~word_e, "128x64 rdata changed without a read");
  endtask

  // One self-test, with the vector port inside a set for set_cycles after the start
  task automatic run_test(input bit use_inject, input int macro_index, input int set_cycles,
                          input logic [MACROS-1:0] expected_fail);
    int elapsed;
    int hold_rise;
    int abort_count;
    int done_count;
    int edges_before;

    foreach (macro_ops[i])
      macro_ops[i] = 0;

    @(negedge clk);
    edges_before = gated_edges;
    start = 1'b1;
    inject = use_inject;
    inject_macro = 6'(macro_index);
    vec_in_set = set_cycles > 0;
    @(negedge clk);
    start = 1'b0;
    inject = 1'b0;
    check(vec_hold, "vec_hold not raised after start");

    elapsed = 0;
    hold_rise = 0;
    abort_count = 0;
    done_count = 0;
    while (done_count == 0 && elapsed < 2 * LIMIT_CYCLES) begin
      if (elapsed == set_cycles)
        vec_in_set = 1'b0;
      @(posedge clk);
      #1;
      elapsed++;
      if (func_hold && hold_rise == 0)
        hold_rise = elapsed;
      if (frame_abort) begin
        abort_count++;
        check(func_hold, "frame_abort without func_hold");
        check(hold_rise == elapsed, "frame_abort not in the cycle that func_hold rose");
      end
      if (vec_in_set)
        check(!func_hold, "func_hold raised while the vector port is inside a set");
      if (done) begin
        done_count++;
        check(!func_hold && !vec_hold, "holds not released with done");
      end
      @(negedge clk);
    end

    check(done_count == 1, "done not seen");
    check(abort_count == 1, $sformatf("frame_abort pulsed %0d times", abort_count));
    check(cycles == 16'(elapsed), $sformatf("cycles %0d, testbench counted %0d", cycles, elapsed));
    check(int'(cycles) == EXPECTED_CYCLES + set_cycles,
          $sformatf("cycles %0d, expected %0d", cycles, EXPECTED_CYCLES + set_cycles));
    check(int'(cycles) <= LIMIT_CYCLES, "test longer than 16,000 cycles");
    check(fail == expected_fail, $sformatf("fail %h, expected %h", fail, expected_fail));
    check(macro_ops[0] == 2560 && macro_ops[1] == 2560 && macro_ops[2] == 2560
          && macro_ops[3] == 320 && macro_ops[4] == 1280,
          $sformatf("operations per macro %0d %0d %0d %0d %0d", macro_ops[0], macro_ops[1],
                    macro_ops[2], macro_ops[3], macro_ops[4]));

    // Done is a single pulse, and the port stays released
    repeat (3) begin
      @(posedge clk);
      #1;
      check(!done && !func_hold && !vec_hold, "done or a hold after the end of the test");
    end

    // The gate passes the start edge, every cycle counted and the edge after done
    check(gated_edges - edges_before == int'(cycles) + 2,
          $sformatf("self-test clock gave %0d edges in a test of %0d cycles", gated_edges - edges_before, cycles));
    $display("self-test inject=%0d macro=%0d: %0d cycles, fail %h", use_inject, macro_index, cycles, fail);
  endtask

  initial begin
    repeat (4) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);

    // Idle after the reset, with the self-test clock gated off
    repeat (200) @(negedge clk);

    wrapper_checks();

    // Pass, then each shape's fault, then a fault in a macro that is not here
    run_test(1'b0, 0, 0, '0);
    run_test(1'b1, INDEX_256X64, 0, MACROS'(1) << INDEX_256X64);
    run_test(1'b1, INDEX_256X32, 0, MACROS'(1) << INDEX_256X32);
    run_test(1'b1, INDEX_256X128, 0, MACROS'(1) << INDEX_256X128);
    run_test(1'b1, INDEX_32X46, 0, MACROS'(1) << INDEX_32X46);
    run_test(1'b1, INDEX_128X64, 0, MACROS'(1) << INDEX_128X64);
    run_test(1'b1, 0, 0, '0);

    // A read bit stuck at 1 in one macro is found by the compare alone
    force u_sram_32x46.u_macro.rd_out[45] = 1'b1;
    run_test(1'b0, 0, 0, MACROS'(1) << INDEX_32X46);
    release u_sram_32x46.u_macro.rd_out[45];

    // The port inside a set at the start, then a pass clears the old fail bits
    run_test(1'b0, 0, 37, '0);

    // A start while busy is ignored, and a reset mid-test ends it
    @(negedge clk);
    start = 1'b1;
    @(negedge clk);
    start = 1'b0;
    repeat (100) @(negedge clk);
    start = 1'b1;
    @(negedge clk);
    start = 1'b0;
    repeat (3000) @(negedge clk);
    check(func_hold && bist.run, "test not running");
    rst_n = 1'b0;
    @(negedge clk);
    check(!func_hold && !vec_hold && !bist.run && !bist.ce && !done, "reset did not end the test");
    repeat (8) @(negedge clk);
    check(!u_sram_256x64.u_collar.select, "collar still selected after reset");
    rst_n = 1'b1;

    // Functional access again after the self-test, then idle
    wrapper_checks();
    repeat (200) @(negedge clk);

    // Gated clock over the whole run
    check(closed_cycles >= 400, $sformatf("only %0d cycles in which the self-test clock must stay off", closed_cycles));
    check(stray_edges == 0, $sformatf("self-test clock ran in %0d cycles outside a reset or a test, the first at %0t",
                                      stray_edges, first_stray));
    check(missed_edges == 0, $sformatf("self-test clock stopped in %0d cycles of a reset or a test", missed_edges));
    $display("self-test clock: %0d edges, %0d cycles checked off", gated_edges, closed_cycles);

    if (errors == 0)
      $display("PASS otg_mbist_tb");
    else
      $fatal(1, "FAIL otg_mbist_tb: %0d errors", errors);
    $finish;
  end

endmodule
