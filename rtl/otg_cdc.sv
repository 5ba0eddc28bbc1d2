// Clock crossing between the fabric clock and the core clock
//
// Every transfer is a toggle handshake. The sender flips its request while
// the data holds still, and the receiver takes the data and flips its
// acknowledge back. Both halves of every handshake are held in reset while
// either reset is asserted, so they restart together and no stale toggle
// looks like a transfer. The result registers (the core's pending set, the
// fabric's status copy) are reset by their own domain only.
module otg_cdc
  import otg_pkg::*;
(
  input  logic              clk,
  input  logic              core_rst_n,
  input  logic              hclk,
  input  logic              hresetn,
  input  logic              test_mode,

  input  otg_cfg_t          fabric_cfg,
  input  logic              commit_request,
  output logic              commit_busy,
  output logic              core_in_reset,
  output logic              core_cfg_loaded,
  output otg_status_t       fabric_status,
  output logic [EVENTS-1:0] fabric_events,
  input  logic              mbist_request,
  input  logic              mbist_request_inject,
  input  logic [5:0]        mbist_request_macro,
  output logic              mbist_taken,
  output logic              mbist_ended,
  output logic              mbist_ended_aborted,
  output logic [MACROS-1:0] fabric_mbist_fail,
  output logic [15:0]       fabric_mbist_cycles,

  output otg_cfg_t          core_cfg,
  output logic              cfg_loaded,
  input  otg_status_t       core_status,
  input  logic              status_capture,
  input  logic [EVENTS-1:0] core_events,
  output logic              mbist_start,
  output logic              mbist_inject,
  output logic [5:0]        mbist_inject_macro,
  input  logic              mbist_idle,
  input  logic              mbist_done,
  input  logic [MACROS-1:0] mbist_fail,
  input  logic [15:0]       mbist_cycles
);

  // Each reset in the other domain
  logic fabric_reset_in_core_n;
  logic core_reset_in_fabric_n;

  otg_reset_sync u_fabric_reset_sync (
    .clk       (clk),
    .rst_in_n  (hresetn),
    .test_mode (test_mode),
    .rst_out_n (fabric_reset_in_core_n)
  );

  otg_reset_sync u_core_reset_sync (
    .clk       (hclk),
    .rst_in_n  (core_rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_reset_in_fabric_n)
  );

  // Other domain's reset, registered once
  // The synchronizers assert at once, so their outputs may change at any
  // moment. The halves reset on, and qualify with, these registered copies
  // only, so that every flop of a half sees a reset at the same edge.
  // core_in_reset also serves the register file, and hresetn leaves it
  // alone, so it is right in the first cycle after the fabric's release.
  logic fabric_in_reset;

  always_ff @(posedge clk) begin
    fabric_in_reset <= ~fabric_reset_in_core_n;
  end

  always_ff @(posedge hclk) begin
    core_in_reset <= ~core_reset_in_fabric_n;
  end

  // Handshake resets, one per half
  logic core_link_rst_n;
  logic fabric_link_rst_n;

  assign core_link_rst_n = core_rst_n & ~fabric_in_reset;
  assign fabric_link_rst_n = hresetn & ~core_in_reset;

  //--------------------------------------------------------------------------
  // Configuration set, fabric to core

  logic cfg_request;
  logic cfg_pending;
  logic cfg_ack_sync;
  logic cfg_in_flight;
  logic cfg_launch;

  // The pending flag resets to 1, which gives the copy after every release.
  // The launch waits a cycle after the core's release, because the register
  // file lets set writes through until it sees core_in_reset fall.
  assign cfg_in_flight = cfg_request ^ cfg_ack_sync;
  assign cfg_launch = (cfg_pending | commit_request) & ~cfg_in_flight & ~core_in_reset;
  assign commit_busy = cfg_pending | cfg_in_flight;

  always_ff @(posedge hclk) begin
    if (!fabric_link_rst_n) begin
      cfg_request <= 1'b0;
      cfg_pending <= 1'b1;
    end else if (cfg_launch) begin
      cfg_request <= ~cfg_request;
      cfg_pending <= 1'b0;
    end
  end

  logic cfg_request_sync;
  logic cfg_ack;
  logic cfg_take;

  otg_sync #(
    .WIDTH (1)
  ) u_cfg_request_sync (
    .clk   (clk),
    .rst_n (core_link_rst_n),
    .d     (cfg_request),
    .q     (cfg_request_sync)
  );

  assign cfg_take = cfg_request_sync ^ cfg_ack;

  always_ff @(posedge clk) begin
    if (!core_link_rst_n) begin
      cfg_ack <= 1'b0;
    end else begin
      cfg_ack <= cfg_request_sync;
    end
  end

  // The load is also gated by the reset level itself, because the cycle
  // after an asynchronous assertion may see only some flops reset.
  logic cfg_clk;

  otg_clock_gate u_gate_core_cfg (
    .clk         (clk),
    .enable      (~core_rst_n | (core_link_rst_n & cfg_take)),
    .test_enable (test_mode),
    .gclk        (cfg_clk)
  );

  always_ff @(posedge cfg_clk) begin
    if (!core_rst_n) begin
      core_cfg <= '0;
      cfg_loaded <= 1'b0;
    end else begin
      core_cfg <= fabric_cfg;
      cfg_loaded <= 1'b1;
    end
  end

  otg_sync #(
    .WIDTH (1)
  ) u_cfg_ack_sync (
    .clk   (hclk),
    .rst_n (fabric_link_rst_n),
    .d     (cfg_ack),
    .q     (cfg_ack_sync)
  );

  otg_sync #(
    .WIDTH (1)
  ) u_cfg_loaded_sync (
    .clk   (hclk),
    .rst_n (fabric_link_rst_n),
    .d     (cfg_loaded),
    .q     (core_cfg_loaded)
  );

  //--------------------------------------------------------------------------
  // Status copy, core to fabric

  otg_status_t status_hold;
  logic        status_request;
  logic        status_pending;
  logic        status_ack_sync;
  logic        status_in_flight;
  logic        status_launch;

  // A capture that meets a copy in flight waits for it, then takes the
  // counters as they are by then.
  assign status_in_flight = status_request ^ status_ack_sync;
  assign status_launch = (status_capture | status_pending) & ~status_in_flight;

  always_ff @(posedge clk) begin
    if (!core_link_rst_n) begin
      status_request <= 1'b0;
      status_pending <= 1'b0;
    end else begin
      status_request <= status_request ^ status_launch;
      status_pending <= (status_pending | status_capture) & ~status_launch;
    end
  end

  logic status_hold_clk;

  otg_clock_gate u_gate_status_hold (
    .clk         (clk),
    .enable      (core_link_rst_n & status_launch),
    .test_enable (test_mode),
    .gclk        (status_hold_clk)
  );

  always_ff @(posedge status_hold_clk) begin
    status_hold <= core_status;
  end

  logic status_request_sync;
  logic status_ack;
  logic status_take;

  otg_sync #(
    .WIDTH (1)
  ) u_status_request_sync (
    .clk   (hclk),
    .rst_n (fabric_link_rst_n),
    .d     (status_request),
    .q     (status_request_sync)
  );

  assign status_take = status_request_sync ^ status_ack;

  always_ff @(posedge hclk) begin
    if (!fabric_link_rst_n) begin
      status_ack <= 1'b0;
    end else begin
      status_ack <= status_request_sync;
    end
  end

  // Fabric status on its own gate in the hclk domain
  logic fabric_status_clk;

  otg_clock_gate u_gate_fabric_status (
    .clk         (hclk),
    .enable      (~hresetn | (fabric_link_rst_n & status_take)),
    .test_enable (test_mode),
    .gclk        (fabric_status_clk)
  );

  always_ff @(posedge fabric_status_clk) begin
    if (!hresetn) begin
      fabric_status <= '0;
    end else begin
      fabric_status <= status_hold;
    end
  end

  otg_sync #(
    .WIDTH (1)
  ) u_status_ack_sync (
    .clk   (clk),
    .rst_n (core_link_rst_n),
    .d     (status_ack),
    .q     (status_ack_sync)
  );

  //--------------------------------------------------------------------------
  // Self-test request, fabric to core

  logic mbist_request_toggle;
  logic mbist_waiting;
  logic mbist_ack_sync;
  logic mbist_acked;
  logic mbist_launch;

  // The register file drops its request in the cycle of mbist_taken, so no
  // launch in that cycle either.
  assign mbist_acked = mbist_waiting & ~(mbist_request_toggle ^ mbist_ack_sync);
  assign mbist_launch = mbist_request & ~mbist_waiting & ~mbist_taken;

  always_ff @(posedge hclk) begin
    if (!fabric_link_rst_n) begin
      mbist_request_toggle <= 1'b0;
      mbist_waiting <= 1'b0;
      mbist_taken <= 1'b0;
    end else begin
      mbist_taken <= mbist_acked;
      if (mbist_launch) begin
        mbist_request_toggle <= ~mbist_request_toggle;
        mbist_waiting <= 1'b1;
      end else if (mbist_acked) begin
        mbist_waiting <= 1'b0;
      end
    end
  end

  logic mbist_request_sync;
  logic mbist_ack;
  logic mbist_take;

  otg_sync #(
    .WIDTH (1)
  ) u_mbist_request_sync (
    .clk   (clk),
    .rst_n (core_link_rst_n),
    .d     (mbist_request_toggle),
    .q     (mbist_request_sync)
  );

  assign mbist_take = mbist_request_sync ^ mbist_ack;

  // The start is held until the controller takes it, since a test left
  // running by hresetn alone may still be busy
  logic mbist_accept;

  assign mbist_accept = mbist_start & mbist_idle;

  always_ff @(posedge clk) begin
    if (!core_link_rst_n) begin
      mbist_ack <= 1'b0;
      mbist_start <= 1'b0;
    end else begin
      mbist_ack <= mbist_request_sync;
      mbist_start <= mbist_take | (mbist_start & ~mbist_idle);
    end
  end

  always_ff @(posedge clk) begin
    if (core_link_rst_n & mbist_take) begin
      mbist_inject <= mbist_request_inject;
      mbist_inject_macro <= mbist_request_macro;
    end
  end

  otg_sync #(
    .WIDTH (1)
  ) u_mbist_ack_sync (
    .clk   (hclk),
    .rst_n (fabric_link_rst_n),
    .d     (mbist_ack),
    .q     (mbist_ack_sync)
  );

  //--------------------------------------------------------------------------
  // Self-test result, core to fabric

  logic end_request;
  logic end_ack_sync;
  logic end_launch;
  logic mbist_owned;

  // Only the end of a test that the controller accepted since this half's
  // reset is sent, because a test left running by hresetn would otherwise
  // answer a newer request. A second end never meets one in flight, because
  // a test lasts thousands of cycles.
  assign end_launch = mbist_done & mbist_owned & ~(end_request ^ end_ack_sync);

  always_ff @(posedge clk) begin
    if (!core_link_rst_n) begin
      end_request <= 1'b0;
      mbist_owned <= 1'b0;
    end else begin
      end_request <= end_request ^ end_launch;
      if (mbist_accept) begin
        mbist_owned <= 1'b1;
      end else if (end_launch) begin
        mbist_owned <= 1'b0;
      end
    end
  end

  logic mbist_result_clk;

  otg_clock_gate u_gate_mbist_result (
    .clk         (clk),
    .enable      (core_link_rst_n & end_launch),
    .test_enable (test_mode),
    .gclk        (mbist_result_clk)
  );

  always_ff @(posedge mbist_result_clk) begin
    fabric_mbist_fail <= mbist_fail;
    fabric_mbist_cycles <= mbist_cycles;
  end

  logic end_request_sync;
  logic end_ack;
  logic end_take;
  logic mbist_running;
  logic ended_normally;
  logic ended_by_reset;

  otg_sync #(
    .WIDTH (1)
  ) u_end_request_sync (
    .clk   (hclk),
    .rst_n (fabric_link_rst_n),
    .d     (end_request),
    .q     (end_request_sync)
  );

  // The two synchronizers can resolve on different edges, so an end may
  // arrive before the acknowledge of its own start. It is left waiting
  // until that acknowledge is in.
  assign end_take = (end_request_sync ^ end_ack) & ~mbist_waiting;

  always_ff @(posedge hclk) begin
    if (!fabric_link_rst_n) begin
      end_ack <= 1'b0;
    end else if (end_take) begin
      end_ack <= end_request_sync;
    end
  end

  otg_sync #(
    .WIDTH (1)
  ) u_end_ack_sync (
    .clk   (clk),
    .rst_n (core_link_rst_n),
    .d     (end_ack),
    .q     (end_ack_sync)
  );

  // A core reset between the acknowledge and the end aborts the test. The
  // register file samples the result bus in the cycle of mbist_ended, while
  // the core still holds it.
  assign ended_normally = mbist_running & end_take & fabric_link_rst_n;
  assign ended_by_reset = mbist_running & core_in_reset;
  assign mbist_ended = ended_normally | ended_by_reset;
  assign mbist_ended_aborted = ~ended_normally;

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      mbist_running <= 1'b0;
    end else if (mbist_ended) begin
      mbist_running <= 1'b0;
    end else if (mbist_acked & fabric_link_rst_n) begin
      mbist_running <= 1'b1;
    end
  end

  //--------------------------------------------------------------------------
  // Events, core to fabric

  // Each event bit has its own handshake, and an event that meets its last
  // toggle in flight waits, so two quick events never cancel out. MBIST_DONE
  // is raised here with the result instead, so an abort raises it too.
  for (genvar i = 0; i < EVENTS; i++) begin : g_event
    if (i == EV_MBIST_DONE) begin : g_fabric
      assign fabric_events[i] = mbist_ended;
    end else begin : g_crossing
      logic toggle;
      logic pending;
      logic ack_sync;
      logic launch;
      logic toggle_sync;
      logic seen;
      logic pulse;

      assign launch = (core_events[i] | pending) & ~(toggle ^ ack_sync);

      always_ff @(posedge clk) begin
        if (!core_link_rst_n) begin
          toggle <= 1'b0;
          pending <= 1'b0;
        end else begin
          toggle <= toggle ^ launch;
          pending <= (pending | core_events[i]) & ~launch;
        end
      end

      otg_sync #(
        .WIDTH (1)
      ) u_toggle_sync (
        .clk   (hclk),
        .rst_n (fabric_link_rst_n),
        .d     (toggle),
        .q     (toggle_sync)
      );

      always_ff @(posedge hclk) begin
        if (!fabric_link_rst_n) begin
          seen <= 1'b0;
          pulse <= 1'b0;
        end else begin
          seen <= toggle_sync;
          pulse <= toggle_sync ^ seen;
        end
      end

      assign fabric_events[i] = pulse;

      otg_sync #(
        .WIDTH (1)
      ) u_ack_sync (
        .clk   (clk),
        .rst_n (core_link_rst_n),
        .d     (seen),
        .q     (ack_sync)
      );
    end
  end

endmodule
