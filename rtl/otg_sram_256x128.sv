// 256x128 single-port SRAM with its self-test collar
module otg_sram_256x128
  import otg_pkg::*;
#(
  parameter int INDEX = 0,
  parameter int SESSION = 1
) (
  input  logic         clk,
  input  logic         test_mode,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [127:0] wdata,
  output logic [127:0] rdata,
  input  otg_bist_t    bist,
  output logic         fail
);

  // Input registers
  logic         request_ce;
  logic         request_we;
  logic [7:0]   request_addr;
  logic [127:0] request_wdata;

  always_ff @(posedge clk) begin
    request_ce <= ce;
    request_we <= we;
  end

  // Address and write data, loaded only with a request
  // The macro is enabled only with request_ce, so the value they hold between requests is never used.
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

  // Self-test collar
  logic         mem_read;
  logic         mem_write;
  logic [7:0]   mem_read_addr;
  logic [127:0] mem_wdata;

  otg_mbist_collar #(
    .DEPTH   (256),
    .WIDTH   (128),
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
  logic [127:0] macro_rdata;

  fakeram_256x128 u_macro (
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
