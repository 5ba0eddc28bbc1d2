// Four-state reset check of the top
`timescale 1ps/1ps

module otg_xcheck_tb #(
  // 0 for a netlist, whose parameters are fixed
  parameter int LANES = 0,
  parameter int FRAME_CYCLES = 30000
);

  localparam int CLK_PS = 741;
  localparam int HCLK_PS = 2500;
  localparam int RESET_CLK_CYCLES = 16;
  localparam int RESET_HCLK_CYCLES = 4;
  localparam int DRIVE_PS = 100;

  logic         clk = 1'b0;
  logic         hclk = 1'b0;
  logic         rst_n = 1'b0;
  logic         hresetn = 1'b0;

  logic         s_axis_pix_tvalid = 1'b0;
  logic         s_axis_pix_tready;
  logic [79:0]  s_axis_pix_tdata = '0;
  logic         s_axis_pix_tuser = 1'b0;
  logic         s_axis_pix_tlast = 1'b0;

  logic         m_axis_vec_tvalid;
  logic         m_axis_vec_tready = 1'b1;
  logic [95:0]  m_axis_vec_tdata;
  logic         m_axis_vec_tuser;
  logic         m_axis_vec_tlast;

  logic         ahb_hsel = 1'b0;
  logic [11:0]  ahb_haddr = '0;
  logic [1:0]   ahb_htrans = 2'b00;
  logic         ahb_hwrite = 1'b0;
  logic [2:0]   ahb_hsize = 3'd2;
  logic [2:0]   ahb_hburst = 3'd0;
  logic [3:0]   ahb_hprot = 4'b0011;
  logic [31:0]  ahb_hwdata = '0;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [31:0]  ahb_hrdata;
  logic         irq;

  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  // One slave on the bus, so the bus's ready is our own
  wire ahb_hready = ahb_hreadyout;

  // Clocks
  // The core period is an odd number of picoseconds, so the high phase is 1 ps shorter.
  always begin
    #(CLK_PS / 2) clk = 1'b1;
    #(CLK_PS - CLK_PS / 2) clk = 1'b0;
  end

  always begin
    #(HCLK_PS / 2) hclk = 1'b1;
    #(HCLK_PS / 2) hclk = 1'b0;
  end

  // Design
  if (LANES == 0) begin : g_fixed
    tinikling_otg dut (.*);
  end else begin : g_sized
    tinikling_otg #(.LANES(LANES)) dut (.*);
  end

  // Outputs after reset
  // Control outputs are known in every cycle and scan_out reads 0 outside test mode.
  // The record and the read data are data, judged only while the port marks them valid.
  bit   checking = 1'b0;
  int   unknowns = 0;
  int   errors = 0;
  int   reads = 0;
  int   records = 0;
  bit   set_done = 1'b0;

  task automatic report_unknown(input string name, input string value);
    if (unknowns == 0)
      $display("XCHECK first unknown output: %s = %s at %0d ps", name, value, $time);
    unknowns++;
  endtask

  always @(negedge clk) begin
    if (checking) begin
      if ($isunknown(s_axis_pix_tready)) report_unknown("s_axis_pix_tready", $sformatf("%b", s_axis_pix_tready));
      if ($isunknown(m_axis_vec_tvalid)) report_unknown("m_axis_vec_tvalid", $sformatf("%b", m_axis_vec_tvalid));
      if ($isunknown(m_axis_vec_tuser)) report_unknown("m_axis_vec_tuser", $sformatf("%b", m_axis_vec_tuser));
      if ($isunknown(m_axis_vec_tlast)) report_unknown("m_axis_vec_tlast", $sformatf("%b", m_axis_vec_tlast));
      if (m_axis_vec_tvalid === 1'b1 && $isunknown(m_axis_vec_tdata))
        report_unknown("m_axis_vec_tdata", $sformatf("%h", m_axis_vec_tdata));
      if ($isunknown(scan_out)) begin
        report_unknown("scan_out", $sformatf("%b", scan_out));
      end else if (scan_out !== '0) begin
        if (errors == 0)
          $display("XCHECK scan_out reads %b outside test mode at %0d ps", scan_out, $time);
        errors++;
      end
    end
  end

  always @(negedge hclk) begin
    if (checking) begin
      if ($isunknown(ahb_hreadyout)) report_unknown("ahb_hreadyout", $sformatf("%b", ahb_hreadyout));
      if ($isunknown(ahb_hresp)) report_unknown("ahb_hresp", $sformatf("%b", ahb_hresp));
      if ($isunknown(irq)) report_unknown("irq", $sformatf("%b", irq));
    end
  end

  // Records, always taken
  always @(posedge clk) begin
    if (checking && m_axis_vec_tvalid === 1'b1) begin
      records++;
      $display("XCHECK record %h at %0d ps", m_axis_vec_tdata, $time);
      if (m_axis_vec_tlast === 1'b1)
        set_done = 1'b1;
    end
  end

  // AHB transfers
  // Inputs change and outputs are sampled at the falling edge, clear of the rising edge
  // at which the slave samples them.
  task automatic ahb_transfer(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                              output logic [31:0] rdata);
    int waits;

    @(negedge hclk);
    for (waits = 0; ahb_hreadyout !== 1'b1 && waits < 16; waits++)
      @(negedge hclk);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = address;
    ahb_hwrite = write;
    ahb_hsize = 3'd2;

    @(negedge hclk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = wdata;
    for (waits = 0; ahb_hreadyout !== 1'b1 && waits < 16; waits++)
      @(negedge hclk);
    rdata = ahb_hrdata;

    if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0 || (!write && $isunknown(rdata))) begin
      $display("XCHECK %s 0x%03h: hreadyout %b hresp %b hrdata %h at %0d ps",
               write ? "write to" : "read of", address, ahb_hreadyout, ahb_hresp, rdata, $time);
      errors++;
    end
  endtask

  // A read against the register table's reset value
  task automatic check_read(input logic [11:0] address, input logic [31:0] expected);
    logic [31:0] data;

    ahb_transfer(1'b0, address, 32'h0, data);
    reads++;
    if (!$isunknown(data) && data !== expected) begin
      $display("XCHECK 0x%03h reads %h after reset, not %h", address, data, expected);
      errors++;
    end
  endtask

  // Reset values, with STATUS after the automatic copy of the set, and an unused address
  typedef struct {
    logic [11:0] address;
    logic [31:0] value;
  } register_t;

  localparam int REGISTERS = 38;

  localparam register_t RESET_VALUES [REGISTERS] = '{
    '{12'h004, 32'd0}, '{12'h008, 32'd4}, '{12'h00C, 32'd0}, '{12'h010, 32'd0},
    '{12'h020, 32'd4320}, '{12'h024, 32'd512}, '{12'h028, 32'd4}, '{12'h02C, 32'd4096},
    '{12'h030, 32'd256}, '{12'h034, 32'd65536}, '{12'h038, 32'd1}, '{12'h03C, 32'd128},
    '{12'h040, 32'd64}, '{12'h044, 32'd3}, '{12'h048, 32'd1}, '{12'h04C, 32'd128},
    '{12'h050, 32'd128}, '{12'h054, 32'd128}, '{12'h058, 32'd128}, '{12'h05C, 32'd128},
    '{12'h080, 32'd0}, '{12'h084, 32'd0}, '{12'h088, 32'd0}, '{12'h08C, 32'd0},
    '{12'h090, 32'd0}, '{12'h094, 32'd0}, '{12'h098, 32'd0}, '{12'h09C, 32'd0},
    '{12'h0A0, 32'd0}, '{12'h0A4, 32'd0}, '{12'h0A8, 32'd0}, '{12'h0AC, 32'd0},
    '{12'h100, 32'd0}, '{12'h104, 32'd0}, '{12'h108, 32'd0}, '{12'h10C, 32'd0},
    '{12'h110, 32'd0}, '{12'h200, 32'd0}
  };

  // One small frame
  // A bright square on a dark frame, 128 by 16 pixels, gives one candidate, a new track
  // and a set of one record.
  localparam int FRAME_WIDTH = 128;
  localparam int FRAME_HEIGHT = 16;

  function automatic logic [79:0] beat(input int x, input int y);
    logic [79:0] data;

    data = '0;
    for (int pixel = 0; pixel < 4; pixel++)
      if (x + pixel >= 40 && x + pixel < 48 && y >= 4 && y < 12)
        data[10 * pixel +: 10] = 10'd1000;
    return data;
  endfunction

  task automatic send_frame();
    for (int y = 0; y < FRAME_HEIGHT; y++) begin
      for (int x = 0; x < FRAME_WIDTH; x += 4) begin
        s_axis_pix_tvalid = 1'b1;
        s_axis_pix_tdata = beat(x, y);
        s_axis_pix_tuser = x == 0 && y == 0;
        s_axis_pix_tlast = x == FRAME_WIDTH - 4;
        do
          @(posedge clk);
        while (s_axis_pix_tready !== 1'b1);
        #DRIVE_PS;
      end
    end
    s_axis_pix_tvalid = 1'b0;
    s_axis_pix_tuser = 1'b0;
    s_axis_pix_tlast = 1'b0;
  endtask

  // Reset at its minimum length, reads, then one frame
  logic [31:0] read_data;
  int          polls;

  initial begin
    fork
      repeat (RESET_CLK_CYCLES) @(posedge clk);
      repeat (RESET_HCLK_CYCLES) @(posedge hclk);
    join

    // rst_n is released at once, hresetn in step with hclk
    #DRIVE_PS rst_n = 1'b1;
    @(posedge hclk);
    #DRIVE_PS hresetn = 1'b1;
    @(posedge clk);
    checking = 1'b1;

    repeat (40) @(posedge clk);
    ahb_transfer(1'b0, 12'h000, 32'h0, read_data);
    reads++;
    if (read_data[31:8] !== 24'h4F5401) begin
      $display("XCHECK ID reads %h", read_data);
      errors++;
    end
    foreach (RESET_VALUES[i])
      check_read(RESET_VALUES[i].address, RESET_VALUES[i].value);

    ahb_transfer(1'b1, 12'h020, FRAME_HEIGHT, read_data);
    ahb_transfer(1'b1, 12'h004, 32'h1, read_data);
    polls = 0;
    do begin
      ahb_transfer(1'b0, 12'h004, 32'h0, read_data);
      polls++;
    end while (read_data[0] !== 1'b0 && polls < 50);
    if (read_data[0] !== 1'b0) begin
      $display("XCHECK the commit did not complete");
      errors++;
    end

    @(negedge clk);
    send_frame();
    fork
      wait (set_done);
      repeat (FRAME_CYCLES) @(posedge clk);
    join_any
    disable fork;
    if (!set_done) begin
      $display("XCHECK no complete set %0d cycles after the frame", FRAME_CYCLES);
      errors++;
    end
    repeat (40) @(posedge clk);

    $display("XCHECK %0d unknown output samples, %0d errors, %0d reads, %0d records", unknowns, errors, reads,
             records);
    if (unknowns != 0 || errors != 0 || reads != REGISTERS + 1) begin
      $display("XCHECK FAIL");
      $fatal(1, "unknown or wrong outputs after reset");
    end
    $display("XCHECK PASS");
    $finish;
  end

  // Watchdog
  initial begin
    #(CLK_PS * (FRAME_CYCLES + 20000));
    $display("XCHECK FAIL");
    $fatal(1, "watchdog: the check did not finish");
  end

endmodule
