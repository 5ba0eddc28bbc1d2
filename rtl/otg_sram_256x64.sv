// 256x64 single-port SRAM with its self-test collar
module otg_sram_256x64
  import otg_pkg::*;
#(
  parameter int INDEX = 0,
  parameter int SESSION = 1,
  parameter bit GATE_REQUEST = 1'b1
) (
  input  logic        clk,
  input  logic        test_mode,
  input  logic        ce,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata,
  input  otg_bist_t   bist,
  output logic        fail
);

  // Input registers
  logic        request_ce;
  logic        request_we;
  logic [7:0]  request_addr;
  logic [63:0] request_wdata;

  always_ff @(posedge clk) begin
    request_ce <= ce;
    request_we <= we;
  end

  // Address and write data, loaded only with a request
  // The macro is enabled only with request_ce, so the value they hold between requests is never used.
  // A caller whose ce settles late in the cycle keeps them on the free clock, because a gate's
  // enable must settle a tree's latency earlier than a register's input.
  if (GATE_REQUEST) begin : g_request_gate
    logic request_clk;

    otg_clock_gate u_gate_request (
      .clk         (clk),
      .enable      (ce),
      .test_enable (test_mode),
      .gclk        (request_clk)
    );

    always_ff @(posedge request_clk) begin
      request_addr <= addr;
      request_wdata <= wdata;
    end
  end else begin : g_request_free
    always_ff @(posedge clk) begin
      request_addr <= addr;
      request_wdata <= wdata;
    end
  end

  // Self-test collar
  logic        mem_read;
  logic        mem_write;
  logic [7:0]  mem_read_addr;
  logic [63:0] mem_wdata;

  otg_mbist_collar #(
    .DEPTH   (256),
    .WIDTH   (64),
    .INDEX   (INDEX),
    .SESSION (SESSION)
  ) u_collar (
    .clk             (clk),
    .test_mode       (test_mode),
    .bist            (bist),
    .func_read       (request_ce & ~request_we),
    .func_read_addr  (request_addr),
    .func_write      (request_ce & request_we),
    .func_write_addr (request_addr),
    .func_wdata      (request_wdata),
    .mem_read        (mem_read),
    .mem_read_addr   (mem_read_addr),
    .mem_write       (mem_write),
    .mem_write_addr  (),
    .mem_wdata       (mem_wdata),
    .rdata           (rdata),
    .fail            (fail)
  );

  // Macro
  logic [63:0] macro_rdata;

  fakeram_256x64 u_macro (
    .clk     (clk),
    .ce_in   (mem_read | mem_write),
    .we_in   (mem_write),
    .addr_in (mem_read_addr),
    .wd_in   (mem_wdata),
    .rd_out  (macro_rdata)
  );

  // Output register, loaded only by a read so that rdata holds between reads
  logic read_issued;
  logic read_clk;

  always_ff @(posedge clk) begin
    read_issued <= mem_read;
  end

  otg_clock_gate u_gate_rdata (
    .clk         (clk),
    .enable      (read_issued),
    .test_enable (test_mode),
    .gclk        (read_clk)
  );

  always_ff @(posedge read_clk) begin
    rdata <= macro_rdata;
  end

endmodule
