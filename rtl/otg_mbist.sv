// Memory self-test controller.
// A start first holds the vector port until it is outside a set, then holds
// the functional units in reset, aborts the frames in flight and runs March
// C- in three sessions over the broadcast bus, one operation per cycle over
// 256 addresses. The run flag is changed only while no operation is in
// flight, with 4 quiet cycles after each change. At the end the holds are
// released and done pulses with the collars' fail bits and the cycle count.
module otg_mbist
  import otg_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              test_mode,

  input  logic              start,
  input  logic              inject,
  input  logic [5:0]        inject_macro,

  input  logic              vec_in_set,
  output logic              vec_hold,
  output logic              func_hold,
  output logic              frame_abort,

  output otg_bist_t         bist,
  input  logic [MACROS-1:0] macro_fail,

  output logic              idle,
  output logic              done,
  output logic [MACROS-1:0] fail,
  output logic [15:0]       cycles
);

  typedef enum logic [2:0] {
    IDLE,
    WAIT_SET,
    RUN_ON,
    MARCH,
    DRAIN,
    RUN_OFF,
    FINISH
  } state_t;

  localparam int SESSIONS = 3;
  localparam int QUIET_CYCLES = 4;
  localparam logic [2:0] LAST_ELEMENT = 3'd5;

  state_t state;

  // A start is taken only here
  assign idle = state == IDLE;

  // Clock gate, open while a test is requested or running
  // It stays open for the cycle after the core reset, so that the bus's reset flag falls.
  logic gclk;
  logic clock_enable;

  assign clock_enable = start | ~rst_n | bist.reset | (state != IDLE);

  otg_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (clock_enable),
    .test_enable (test_mode),
    .gclk        (gclk)
  );

  // March C- elements
  // 0: up w0, 1: up r0 w1, 2: up r1 w0, 3: down r0 w1, 4: down r1 w0, 5: up r0
  logic [1:0] session;
  logic [2:0] element;
  logic       second;
  logic [7:0] address;

  logic       two_ops;
  logic       descending;
  logic       op_write;
  logic       op_data;
  logic       word_done;
  logic       element_done;
  logic       session_done;

  assign two_ops = (element != 3'd0) & (element != LAST_ELEMENT);
  assign descending = (element == 3'd3) | (element == 3'd4);
  assign op_write = (element == 3'd0) | (two_ops & second);
  assign op_data = op_write ? ((element == 3'd1) | (element == 3'd3)) : ((element == 3'd2) | (element == 3'd4));
  assign word_done = ~two_ops | second;
  assign element_done = word_done & (address == (descending ? 8'd0 : 8'd255));
  assign session_done = element_done & (element == LAST_ELEMENT);

  // Sequence
  logic [2:0] wait_count;
  logic       inject_taken;
  logic [5:0] inject_macro_taken;

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      state <= IDLE;
      wait_count <= '0;
      vec_hold <= 1'b0;
      func_hold <= 1'b0;
      frame_abort <= 1'b0;
      done <= 1'b0;
      inject_taken <= 1'b0;
      inject_macro_taken <= '0;
      session <= 2'd1;
      element <= '0;
      second <= 1'b0;
      address <= '0;
    end else begin
      frame_abort <= 1'b0;
      done <= 1'b0;

      case (state)
        IDLE: begin
          if (start) begin
            vec_hold <= 1'b1;
            inject_taken <= inject;
            inject_macro_taken <= inject_macro;
            state <= WAIT_SET;
          end
        end

        WAIT_SET: begin
          if (!vec_in_set) begin
            func_hold <= 1'b1;
            frame_abort <= 1'b1;
            wait_count <= '0;
            session <= 2'd1;
            element <= '0;
            second <= 1'b0;
            address <= '0;
            state <= RUN_ON;
          end
        end

        RUN_ON: begin
          wait_count <= wait_count + 3'd1;
          if (wait_count == 3'(QUIET_CYCLES - 1))
            state <= MARCH;
        end

        MARCH: begin
          if (!word_done) begin
            second <= 1'b1;
          end else begin
            second <= 1'b0;
            if (!element_done) begin
              address <= descending ? address - 8'd1 : address + 8'd1;
            end else if (!session_done) begin
              element <= element + 3'd1;
              address <= (element == 3'd2 || element == 3'd3) ? 8'd255 : 8'd0;
            end else begin
              element <= '0;
              address <= '0;
              wait_count <= '0;
              if (session == 2'(SESSIONS))
                state <= DRAIN;
              else
                session <= session + 2'd1;
            end
          end
        end

        // Let the last reads reach the fail bits before run falls
        DRAIN: begin
          wait_count <= wait_count + 3'd1;
          if (wait_count == 3'(QUIET_CYCLES - 1)) begin
            wait_count <= '0;
            state <= RUN_OFF;
          end
        end

        // A start that waits for this test keeps the holds, so that no pixel
        // beat is taken between the two tests
        RUN_OFF: begin
          wait_count <= wait_count + 3'd1;
          if (wait_count == 3'(QUIET_CYCLES - 1)) begin
            vec_hold <= start;
            func_hold <= start;
            done <= 1'b1;
            state <= FINISH;
          end
        end

        // Done is high here, and the gate closes once it has fallen
        FINISH: begin
          state <= IDLE;
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Broadcast bus
  // The run flag fans out to every collar's select register as a multicycle
  // path of 4 cycles, so it changes only in WAIT_SET and DRAIN, each followed
  // by 4 cycles with no operation on the bus. The reset flag carries the core
  // reset to the collars' fail bits, since the units' own resets are also held
  // through a test and would clear them.
  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      bist <= '0;
      bist.reset <= 1'b1;
    end else begin
      bist.reset <= 1'b0;
      if (state == WAIT_SET && !vec_in_set)
        bist.run <= 1'b1;
      else if (state == DRAIN && wait_count == 3'(QUIET_CYCLES - 1))
        bist.run <= 1'b0;

      bist.session <= session;
      bist.ce <= state == MARCH;
      bist.we <= op_write;
      bist.addr <= address;
      bist.data <= op_data;
      bist.compare <= (state == MARCH) & ~op_write;
      bist.inject <= inject_taken;
      bist.inject_macro <= inject_macro_taken;
    end
  end

  // Fail bits, registered once from the collars
  logic [MACROS-1:0] macro_fail_taken;
  logic [15:0]       cycle_count;

  always_ff @(posedge gclk) begin
    macro_fail_taken <= macro_fail;
  end

  // Result
  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      cycle_count <= '0;
      fail <= '0;
      cycles <= '0;
    end else begin
      if (state == IDLE)
        cycle_count <= 16'd1;
      else if (cycle_count != 16'hFFFF)
        cycle_count <= cycle_count + 16'd1;

      if (state == RUN_OFF && wait_count == 3'(QUIET_CYCLES - 1)) begin
        fail <= macro_fail_taken;
        cycles <= cycle_count;
      end
    end
  end

endmodule
