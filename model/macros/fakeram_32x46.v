// Behavioural model of the fakeram_32x46 macro, for simulation only
module fakeram_32x46 (
  rd_out,
  addr_in,
  we_in,
  wd_in,
  clk,
  ce_in
);

  output reg [45:0]   rd_out;
  input      [4:0]    addr_in;
  input               we_in;
  input      [45:0]   wd_in;
  input               clk;
  input               ce_in;

  reg [45:0] mem [0:31];

  // A write replaces the word. Read data is defined only in the cycle after a read: after a write or an
  // idle cycle the output is scrambled, so that logic which samples it then fails in simulation.
  always @(posedge clk) begin
    if (ce_in && we_in)
      mem[addr_in] <= wd_in;
    if (ce_in && !we_in)
      rd_out <= mem[addr_in];
    else
      rd_out <= ~{rd_out[44:0], rd_out[45]};
  end

  // Pins hold while the block is idle
  reg [52:0] last_inputs;

  always @(posedge clk) begin
    if (otg_macro_idle::block_idle && {ce_in, we_in, addr_in, wd_in} !== last_inputs)
      $error("%m: a pin changed while the block is idle");
    last_inputs <= {ce_in, we_in, addr_in, wd_in};
  end

endmodule
