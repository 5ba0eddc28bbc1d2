// Memory self-test collar, one per macro.
// The collar registers the broadcast self-test bus once and, while its select
// register is set, drives the macro in place of the functional input
// registers for the operations of its own session and address range. Reads
// are compared against the background bit from the wrapper's output register,
// and a mismatch sets a sticky fail bit that is cleared by the core reset and
// when a run begins.
module otg_mbist_collar
  import otg_pkg::*;
#(
  parameter int DEPTH = 256,
  parameter int WIDTH = 64,
  parameter int INDEX = 0,
  parameter int SESSION = 1,
  localparam int ADDR_BITS = $clog2(DEPTH)
) (
  input  logic                 clk,
  input  logic                 test_mode,
  input  otg_bist_t            bist,

  input  logic                 func_read,
  input  logic                 func_write,
  input  logic [ADDR_BITS-1:0] func_read_addr,
  input  logic [ADDR_BITS-1:0] func_write_addr,
  input  logic [WIDTH-1:0]     func_wdata,

  output logic                 mem_read,
  output logic                 mem_write,
  output logic [ADDR_BITS-1:0] mem_read_addr,
  output logic [ADDR_BITS-1:0] mem_write_addr,
  output logic [WIDTH-1:0]     mem_wdata,

  input  logic [WIDTH-1:0]     rdata,
  output logic                 fail
);

  // Operations for this macro
  logic session_match;
  logic in_range;
  logic hit;
  logic inject_match;

  assign session_match = bist.session == 2'(SESSION);
  assign in_range = (bist.addr >> ADDR_BITS) == '0;
  assign hit = bist.ce & session_match & in_range;
  assign inject_match = bist.inject & (bist.inject_macro == 6'(INDEX));

  // Select register and bus register
  // The run flag reaches select through a multicycle path: the controller
  // holds every operation off for 4 cycles after it changes run.
  logic                 select;
  logic                 select_last;
  logic                 test_read;
  logic                 test_write;
  logic                 test_compare;
  logic [ADDR_BITS-1:0] test_addr;
  logic                 test_data;
  logic                 test_data_low;

  always_ff @(posedge clk) begin
    select <= bist.run;
    select_last <= select;
  end

  // Self-test clock, open through a run and until its operations have drained
  // The enable omits bist.run, which reaches the collar as a multicycle path.
  // A closed gate skips only cycles in which the bus carries no operation, so
  // the operation and compare bits hold the zeros that they would load.
  localparam int TEST_FLOPS = ADDR_BITS + 9;

  logic test_clk;
  logic compare_macro;
  logic compare_out;

  if (TEST_FLOPS >= 16) begin : g_test_gate
    logic test_active;

    assign test_active = select | bist.reset | test_read | test_write | compare_macro | compare_out;

    otg_clock_gate u_gate (
      .clk         (clk),
      .enable      (test_active),
      .test_enable (test_mode),
      .gclk        (test_clk)
    );
  end else begin : g_test_clock
    assign test_clk = clk;
  end

  always_ff @(posedge test_clk) begin
    test_read <= hit & ~bist.we;
    test_write <= hit & bist.we;
    test_compare <= hit & ~bist.we & bist.compare;
    test_addr <= bist.addr[ADDR_BITS-1:0];
    test_data <= bist.data;
    test_data_low <= bist.data ^ inject_match;
  end

  // Macro inputs
  always_comb begin
    if (select) begin
      mem_read = test_read & ~test_mode;
      mem_write = test_write & ~test_mode;
      mem_read_addr = test_addr;
      mem_write_addr = test_addr;
      mem_wdata = {{(WIDTH-1){test_data}}, test_data_low};
    end else begin
      mem_read = func_read & ~test_mode;
      mem_write = func_write & ~test_mode;
      mem_read_addr = func_read_addr;
      mem_write_addr = func_write_addr;
      mem_wdata = func_wdata;
    end
  end

  // Compare pipeline, in step with the macro and the output register
  logic expect_macro;
  logic expect_out;
  logic mismatch;

  always_ff @(posedge test_clk) begin
    compare_macro <= test_compare & select;
    compare_out <= compare_macro;
    expect_macro <= test_data;
    expect_out <= expect_macro;
  end

  assign mismatch = |(rdata ^ {WIDTH{expect_out}});

  // Sticky fail bit, cleared as select rises so that run has one endpoint
  // The core reset reaches it on the bus, so the bit reads 0 before a first test.
  always_ff @(posedge clk) begin
    if (bist.reset | (select & ~select_last))
      fail <= 1'b0;
    else if (compare_out & mismatch)
      fail <= 1'b1;
  end

endmodule
