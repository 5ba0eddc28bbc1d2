// Reset synchronizer: asserted at once, released on the second clock edge
module otg_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  // The kit's flop has only an inverted output. The first stage is reset
  // (QN high) and the second is set (QN low), so the second stage's QN is the
  // released reset without an inverter between the stages.
  logic first_qn;
  logic second_qn;

  DFFASRHQNx1_ASAP7_75t_L u_first (
    .CLK    (clk),
    .D      (1'b1),
    .RESETN (rst_in_n),
    .SETN   (1'b1),
    .QN     (first_qn)
  );

  DFFASRHQNx1_ASAP7_75t_L u_second (
    .CLK    (clk),
    .D      (first_qn),
    .RESETN (1'b1),
    .SETN   (rst_in_n),
    .QN     (second_qn)
  );

  // Scan bypass
  // Scan controls the reset directly. The bypass is built of kit cells so that
  // synthesis can't merge it into the reset logic behind it, and the timer sees
  // test_mode at 0 block the direct path in the functional modes.
  logic test_mode_n;

  INVx1_ASAP7_75t_L u_bypass_invert (
    .A (test_mode),
    .Y (test_mode_n)
  );

  AO22x1_ASAP7_75t_L u_bypass (
    .A1 (rst_in_n),
    .A2 (test_mode),
    .B1 (second_qn),
    .B2 (test_mode_n),
    .Y  (rst_out_n)
  );

endmodule
