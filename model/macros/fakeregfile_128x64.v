// Behavioural model of the fakeregfile_128x64 macro, for simulation only
module fakeregfile_128x64 (
  rclk,
  wclk,
  rdata_out,
  wen_in,
  ren_in,
  raddr_in,
  waddr_in,
  wdata_in,
  wmask_in
);

  input             rclk;
  input             wclk;
  output reg [63:0] rdata_out;
  input             wen_in;
  input             ren_in;
  input      [6:0]  raddr_in;
  input      [6:0]  waddr_in;
  input      [63:0] wdata_in;
  input      [63:0] wmask_in;

  reg [63:0] mem [0:127];

  // Write port: a mask bit of 1 writes that bit
  always @(posedge wclk) begin
    if (wen_in)
      mem[waddr_in] <= (wdata_in & wmask_in) | (mem[waddr_in] & ~wmask_in);
  end

  // Read port: a read of the word being written returns the old word. Without a read the output is
  // scrambled, since read data is defined only in the cycle after a read.
  always @(posedge rclk) begin
    if (ren_in)
      rdata_out <= mem[raddr_in];
    else
      rdata_out <= ~{rdata_out[62:0], rdata_out[63]};
  end

  // Pins hold while the block is idle
  reg [143:0] last_inputs;

  always @(posedge rclk) begin
    if (otg_macro_idle::block_idle && {wen_in, ren_in, raddr_in, waddr_in, wdata_in, wmask_in} !== last_inputs)
      $error("%m: a pin changed while the block is idle");
    last_inputs <= {wen_in, ren_in, raddr_in, waddr_in, wdata_in, wmask_in};
  end

endmodule
