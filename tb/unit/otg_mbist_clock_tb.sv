`timescale 1ns/1ps
// Unit testbench: the self-test controller's gated clock, seen from the top's ports
module otg_mbist_clock_tb;
  import otg_model_pkg::*;

  localparam logic [1:0] HTRANS_IDLE   = 2'b00;
  localparam logic [1:0] HTRANS_NONSEQ = 2'b10;
  localparam realtime SKEW = 0.1ns;
  localparam int IDLE_CYCLES = 500;
  localparam int RESET_EDGES = 3;

  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;

  logic         ahb_hsel = 1'b0;
  logic [11:0]  ahb_haddr = '0;
  logic [1:0]   ahb_htrans = HTRANS_IDLE;
  logic         ahb_hwrite = 1'b0;
  logic [2:0]   ahb_hsize = 3'd2;
  logic [31:0]  ahb_hwdata = '0;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [31:0]  ahb_hrdata;
  logic         s_axis_pix_tready;
  logic         m_axis_vec_tvalid;
  logic [95:0]  m_axis_vec_tdata;
  logic         m_axis_vec_tuser;
  logic         m_axis_vec_tlast;
  logic         irq;
  logic [15:0]  scan_out;

  tinikling_otg dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .hclk              (hclk),
    .hresetn           (hresetn),
    .s_axis_pix_tvalid (1'b0),
    .s_axis_pix_tready (s_axis_pix_tready),
    .s_axis_pix_tdata  (80'd0),
    .s_axis_pix_tuser  (1'b0),
    .s_axis_pix_tlast  (1'b0),
    .m_axis_vec_tvalid (m_axis_vec_tvalid),
    .m_axis_vec_tready (1'b1),
    .m_axis_vec_tdata  (m_axis_vec_tdata),
    .m_axis_vec_tuser  (m_axis_vec_tuser),
    .m_axis_vec_tlast  (m_axis_vec_tlast),
    .ahb_hsel          (ahb_hsel),
    .ahb_haddr         (ahb_haddr),
    .ahb_htrans        (ahb_htrans),
    .ahb_hwrite        (ahb_hwrite),
    .ahb_hsize         (ahb_hsize),
    .ahb_hburst        (3'd0),
    .ahb_hprot         (4'b0011),
    .ahb_hwdata        (ahb_hwdata),
    .ahb_hready        (ahb_hreadyout),
    .ahb_hreadyout     (ahb_hreadyout),
    .ahb_hresp         (ahb_hresp),
    .ahb_hrdata        (ahb_hrdata),
    .irq               (irq),
    .test_mode         (1'b0),
    .scan_en           (1'b0),
    .scan_in           (16'd0),
    .scan_out          (scan_out)
  );

  // Clocks, asynchronous to each other
  always #0.37 clk = ~clk;

  initial begin
    #0.37;
    forever begin
      hclk = 1'b1;
      #1.25;
      hclk = 1'b0;
      #1.25;
    end
  end

  // Edges of the controller's gated clock
  int gated_edges = 0;

  always @(posedge dut.u_mbist.gclk)
    gated_edges++;

  int errors = 0;

  function automatic void fail(string message);
    errors++;
    $display("ERROR at %0t: %s", $time, message);
  endfunction

  // Watchdog
  initial begin
    #40us;
    $fatal(1, "FAIL otg_mbist_clock_tb: watchdog");
  end

  // AHB-Lite transfer, one at a time
  task automatic ahb_transfer(input bit write, input int address, input logic [31:0] wdata,
                              output logic [31:0] rdata);
    @(posedge hclk);
    #SKEW;
    ahb_hsel = 1'b1;
    ahb_htrans = HTRANS_NONSEQ;
    ahb_haddr = address[11:0];
    ahb_hwrite = write;
    @(posedge hclk);
    #SKEW;
    ahb_hsel = 1'b0;
    ahb_htrans = HTRANS_IDLE;
    ahb_hwdata = wdata;
    do
      @(posedge hclk);
    while (!ahb_hreadyout);
    rdata = ahb_hrdata;
    if (ahb_hresp)
      fail($sformatf("AHB transfer at 0x%03h got ERROR", address));
  endtask

  task automatic wait_clk(int count);
    repeat (count)
      @(posedge clk);
  endtask

  initial begin
    logic [31:0] data;
    int          edges_before;
    int          polls;

    // Both resets, released between clk edges
    repeat (20)
      @(posedge hclk);
    @(negedge clk);
    hresetn = 1'b1;
    rst_n = 1'b1;
    edges_before = gated_edges;

    // Idle after the reset: two edges in the reset synchronizer and one for the collars' reset flag
    wait_clk(IDLE_CYCLES);
    if (gated_edges - edges_before != RESET_EDGES)
      fail($sformatf("self-test clock ran in %0d of %0d idle cycles after rst_n rose, expected %0d",
                     gated_edges - edges_before, IDLE_CYCLES, RESET_EDGES));

    // One self-test, with the clock running from the start taken to the edge after its end
    edges_before = gated_edges;
    ahb_transfer(1'b1, REG_MBIST_CTRL, 32'h1, data);
    polls = 0;
    do begin
      wait_clk(200);
      ahb_transfer(1'b0, REG_MBIST_STATUS, 32'h0, data);
      polls++;
    end while (!data[1] && polls < 100);
    if (data[2:0] != 3'b110)
      fail($sformatf("MBIST_STATUS 0x%0h after the self-test, expected done and pass", data));
    wait_clk(IDLE_CYCLES);
    ahb_transfer(1'b0, REG_MBIST_CYCLES, 32'h0, data);
    if (data == 0 || gated_edges - edges_before != int'(data) + 2)
      fail($sformatf("self-test clock gave %0d edges in a self-test of %0d cycles",
                     gated_edges - edges_before, data));

    // Idle again
    edges_before = gated_edges;
    wait_clk(IDLE_CYCLES);
    if (gated_edges != edges_before)
      fail($sformatf("self-test clock ran in %0d of %0d idle cycles after the self-test",
                     gated_edges - edges_before, IDLE_CYCLES));

    $display("self-test clock: %0d edges, self-test of %0d cycles", gated_edges, data);
    if (errors == 0)
      $display("PASS otg_mbist_clock_tb");
    else
      $fatal(1, "FAIL otg_mbist_clock_tb: %0d errors", errors);
    $finish;
  end

endmodule
