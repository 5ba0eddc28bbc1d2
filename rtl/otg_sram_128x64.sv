// 128x64 register file, one read and one write port on one clock, with its self-test collar
module otg_sram_128x64
  import otg_pkg::*;
#(
  parameter int INDEX = 0,
  parameter int SESSION = 1
) (
  input  logic        clk,
  input  logic        test_mode,
  input  logic        rd_en,
  input  logic [6:0]  rd_addr,
  output logic [63:0] rdata,
  input  logic        wr_en,
  input  logic [6:0]  wr_addr,
  input  logic [63:0] wdata,
  input  otg_bist_t   bist,
  output logic        fail
);

  // Input registers
  logic        request_read;
  logic [6:0]  request_read_addr;
  logic        request_write;
  logic [6:0]  request_write_addr;
  logic [63:0] request_wdata;

  always_ff @(posedge clk) begin
    request_read <= rd_en;
    request_read_addr <= rd_addr;
    request_write <= wr_en;
  end

  // Write address and data, loaded only with a write
  // The write port is enabled only with request_write, so the value they hold between writes is never used.
  logic write_clk;

  otg_clock_gate u_gate_write (
    .clk         (clk),
    .enable      (wr_en),
    .test_enable (test_mode),
    .gclk        (write_clk)
  );

  always_ff @(posedge write_clk) begin
    request_write_addr <= wr_addr;
    request_wdata <= wdata;
  end

  // Self-test collar
  logic        mem_read;
  logic        mem_write;
  logic [6:0]  mem_read_addr;
  logic [6:0]  mem_write_addr;
  logic [63:0] mem_wdata;

  otg_mbist_collar #(
    .DEPTH   (128),
    .WIDTH   (64),
    .INDEX   (INDEX),
    .SESSION (SESSION)
  ) u_collar (
    .clk             (clk),
    .test_mode       (test_mode),
    .bist            (bist),
    .func_read       (request_read),
    .func_read_addr  (request_read_addr),
    .func_write      (request_write),
    .func_write_addr (request_write_addr),
    .func_wdata      (request_wdata),
    .mem_read        (mem_read),
    .mem_read_addr   (mem_read_addr),
    .mem_write       (mem_write),
    .mem_write_addr  (mem_write_addr),
    .mem_wdata       (mem_wdata),
    .rdata           (rdata),
    .fail            (fail)
  );

  // Macro, whole words only
  logic [63:0] macro_rdata;

  fakeregfile_128x64 u_macro (
    .rclk      (clk),
    .wclk      (clk),
    .ren_in    (mem_read),
    .raddr_in  (mem_read_addr),
    .rdata_out (macro_rdata),
    .wen_in    (mem_write),
    .waddr_in  (mem_write_addr),
    .wdata_in  (mem_wdata),
    .wmask_in  ({64{1'b1}})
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
