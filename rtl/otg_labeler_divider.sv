// Centroid divider of the labeler: one candidate a cycle, one quotient bit a stage
module otg_labeler_divider
  import otg_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  // in_valid can be set only while in_active is
  input  logic        in_active,
  input  logic        in_valid,
  input  logic [7:0]  in_index,
  input  logic [26:0] in_sum_x,
  input  logic [26:0] in_sum_y,
  input  otg_cand_t   in_cand,

  output logic        out_valid,
  output logic [7:0]  out_index,
  output otg_cand_t   out_cand
);

  localparam int STAGES = 14;

  // The quotient 4 * sum / area is below 2^14 because the mean coordinate is
  // below 3,840, so the top 15 bits of the 29-bit dividend are below the
  // area and the remainder fits in 15 bits between stages.
  logic [STAGES:0]             valid;
  logic [STAGES:0][7:0]        index;
  otg_cand_t                   cand     [STAGES+1];
  logic [STAGES:0][14:0]       rem_x;
  logic [STAGES:0][14:0]       rem_y;
  logic [STAGES:0][13:0]       low_x;
  logic [STAGES:0][13:0]       low_y;
  logic [STAGES:0][13:0]       quot_x;
  logic [STAGES:0][13:0]       quot_y;

  // Stage 0 inputs
  assign valid[0]  = in_valid;
  assign index[0]  = in_index;
  assign cand[0]   = in_cand;
  assign rem_x[0]  = in_sum_x[26:12];
  assign rem_y[0]  = in_sum_y[26:12];
  assign low_x[0]  = {in_sum_x[11:0], 2'b00};
  assign low_y[0]  = {in_sum_y[11:0], 2'b00};
  assign quot_x[0] = '0;
  assign quot_y[0] = '0;

  // Each stage's data is clocked only when the stage before it is valid, and
  // the first stage while an input can come. Held data is never read, because
  // the next stage loads it only with this stage's valid set and the outputs
  // are used only with out_valid.
  logic [STAGES-1:0] stage_clk;

  for (genvar s = 0; s < STAGES; s++) begin : g_stage_gate
    otg_clock_gate u_gate (
      .clk         (clk),
      .enable      (s == 0 ? in_active : valid[s]),
      .test_enable (test_mode),
      .gclk        (stage_clk[s])
    );
  end

  // Restoring stages
  for (genvar s = 0; s < STAGES; s++) begin : g_stage
    logic [15:0] trial_x;
    logic [15:0] trial_y;
    logic [16:0] diff_x;
    logic [16:0] diff_y;

    assign trial_x = {rem_x[s], low_x[s][13]};
    assign trial_y = {rem_y[s], low_y[s][13]};
    assign diff_x  = {1'b0, trial_x} - {2'b00, cand[s].area};
    assign diff_y  = {1'b0, trial_y} - {2'b00, cand[s].area};

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid[s+1] <= 1'b0;
      end else begin
        valid[s+1] <= valid[s];
      end
    end

    logic [7:0]  index_q;
    otg_cand_t   cand_q;
    logic [13:0] low_x_q;
    logic [13:0] low_y_q;
    logic [13:0] quot_x_q;
    logic [13:0] quot_y_q;
    logic [14:0] rem_x_q;
    logic [14:0] rem_y_q;

    always_ff @(posedge stage_clk[s]) begin
      index_q  <= index[s];
      cand_q   <= cand[s];
      low_x_q  <= {low_x[s][12:0], 1'b0};
      low_y_q  <= {low_y[s][12:0], 1'b0};
      quot_x_q <= {quot_x[s][12:0], ~diff_x[16]};
      quot_y_q <= {quot_y[s][12:0], ~diff_y[16]};
      rem_x_q  <= diff_x[16] ? trial_x[14:0] : diff_x[14:0];
      rem_y_q  <= diff_y[16] ? trial_y[14:0] : diff_y[14:0];
    end

    assign index[s+1]  = index_q;
    assign cand[s+1]   = cand_q;
    assign low_x[s+1]  = low_x_q;
    assign low_y[s+1]  = low_y_q;
    assign quot_x[s+1] = quot_x_q;
    assign quot_y[s+1] = quot_y_q;
    assign rem_x[s+1]  = rem_x_q;
    assign rem_y[s+1]  = rem_y_q;
  end

  // Result
  always_comb begin
    out_cand    = cand[STAGES];
    out_cand.cx = quot_x[STAGES];
    out_cand.cy = quot_y[STAGES];
  end

  assign out_valid = valid[STAGES];
  assign out_index = index[STAGES];

endmodule
