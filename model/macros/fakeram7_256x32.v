// Behavioural model of the fakeram7_256x32 macro, for simulation only
module fakeram7_256x32 (
  rd_out,
  addr_in,
  we_in,
  wd_in,
  clk,
  ce_in
);

  output reg [31:0]   rd_out;
  input      [7:0]    addr_in;
  input               we_in;
  input      [31:0]   wd_in;
  input               clk;
  input               ce_in;

  reg [31:0] mem [0:255];

  // A write replaces the word. Read data is defined only in the cycle after a read: after a write or an
  // idle cycle the output is scrambled, so that logic which samples it then fails in simulation.
  always @(posedge clk) begin
    if (ce_in && we_in)
      mem[addr_in] <= wd_in;
    if (ce_in && !we_in)
      rd_out <= mem[addr_in];
    else
      rd_out <= ~{rd_out[30:0], rd_out[31]};
  end

  // While the block is idle, every input holds
  reg [41:0] last_inputs;

  always @(posedge clk) begin
    if (otg_macro_idle::block_idle && {ce_in, we_in, addr_in, wd_in} !== last_inputs)
      $error("%m: input changed while the block is idle");
    last_inputs <= {ce_in, we_in, addr_in, wd_in};
  end

endmodule
