// Feature words of the labeler: four banks by label mod 4, one operation issued a cycle.
// Operations run in order. An operation reads its word three cycles after issue,
// combines it with its data a cycle later and writes it back a cycle after that;
// a read that is issued while an older write to the same label is still in
// flight takes that write's result instead of the array word.
module otg_labeler_features
  import otg_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,

  input  logic         op_valid,
  input  logic [1:0]   op_kind,
  input  logic [9:0]   op_label,
  input  logic [127:0] op_data,
  output logic [3:0]   op_count,

  output logic         ret_valid,
  output logic [9:0]   ret_label,
  output logic [127:0] ret_data,
  output logic         idle,

  input  otg_bist_t    bist,
  output logic [3:0]   bist_fail
);

  localparam int DEPTH = 8;

  // Operation kinds
  localparam logic [1:0] OP_WRITE = 2'd0;
  localparam logic [1:0] OP_ADD = 2'd1;
  localparam logic [1:0] OP_EXTRACT = 2'd2;
  localparam logic [1:0] OP_READ = 2'd3;

  typedef struct packed {
    logic [9:0]  link;
    logic [11:0] ymax;
    logic [11:0] ymin;
    logic [11:0] xmax;
    logic [11:0] xmin;
    logic [26:0] sum_y;
    logic [26:0] sum_x;
    logic        overflow;
    logic [14:0] area;
  } feature_t;

  // Sums of 27 bits as two halves, the upper one for both carries, so that no
  // carry runs the whole word
  function automatic logic [26:0] sum_split(input logic [26:0] a, input logic [26:0] b);
    logic [14:0] low;
    logic [12:0] high;
    logic [12:0] high_carry;
    low        = {1'b0, a[13:0]} + {1'b0, b[13:0]};
    high       = a[26:14] + b[26:14];
    high_carry = a[26:14] + b[26:14] + 13'd1;
    return {low[14] ? high_carry : high, low[13:0]};
  endfunction

  function automatic feature_t feature_merge(input feature_t a, input feature_t b);
    feature_t    r;
    logic [15:0] area_sum;
    area_sum   = {1'b0, a.area} + {1'b0, b.area};
    r.area     = area_sum[14:0];
    r.overflow = a.overflow | b.overflow | area_sum[15];
    r.sum_x    = sum_split(a.sum_x, b.sum_x);
    r.sum_y    = sum_split(a.sum_y, b.sum_y);
    r.xmin     = (a.xmin < b.xmin) ? a.xmin : b.xmin;
    r.xmax     = (a.xmax > b.xmax) ? a.xmax : b.xmax;
    r.ymin     = (a.ymin < b.ymin) ? a.ymin : b.ymin;
    r.ymax     = (a.ymax > b.ymax) ? a.ymax : b.ymax;
    r.link     = (a.link < b.link) ? a.link : b.link;
    return r;
  endfunction

  // Macros
  logic [3:0]         feat_ce;
  logic [3:0]         feat_we;
  logic [3:0][7:0]    feat_addr;
  logic [3:0][127:0]  feat_wdata;
  logic [3:0][127:0]  feat_rdata;

  for (genvar m = 0; m < 4; m++) begin : g_feature_macro
    otg_sram_256x128 #(
      .INDEX   (MACRO_FEATURES + m),
      .SESSION (2)
    ) u_feature (
      .clk       (clk),
      .test_mode (test_mode),
      .ce        (feat_ce[m]),
      .we        (feat_we[m]),
      .addr      (feat_addr[m]),
      .wdata     (feat_wdata[m]),
      .rdata     (feat_rdata[m]),
      .bist      (bist),
      .fail      (bist_fail[m])
    );
  end

  // Operation queue
  logic [DEPTH-1:0][1:0]   queue_kind;
  logic [DEPTH-1:0][9:0]   queue_label;
  logic [DEPTH-1:0][127:0] queue_data;
  logic [3:0]              queue_count;
  logic                    issue;

  assign op_count = queue_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_count <= '0;
    end else begin
      queue_count <= queue_count + 4'(op_valid) - 4'(issue);
    end
  end

  // Queue entries, one clock gate each
  // The gate opens for the entry that a new operation would take, whether or
  // not one comes, because op_valid arrives late from the labeler's control.
  // The load condition stays in the entry's code.
  for (genvar k = 0; k < DEPTH; k++) begin : g_queue_gate
    logic         entry_clk;
    logic         entry_push;
    logic         entry_shift;
    logic [1:0]   entry_kind;
    logic [9:0]   entry_label;
    logic [127:0] entry_data;

    assign entry_push  = 4'(k) == queue_count - 4'(issue);
    assign entry_shift = issue && k < DEPTH - 1;

    otg_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_shift || entry_push),
      .test_enable (test_mode),
      .gclk        (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (op_valid && entry_push) begin
        entry_kind  <= op_kind;
        entry_label <= op_label;
        entry_data  <= op_data;
      end else if (entry_shift) begin
        entry_kind  <= queue_kind[(k + 1) % DEPTH];
        entry_label <= queue_label[(k + 1) % DEPTH];
        entry_data  <= queue_data[(k + 1) % DEPTH];
      end
    end

    assign queue_kind[k]  = entry_kind;
    assign queue_label[k] = entry_label;
    assign queue_data[k]  = entry_data;
  end

  // Pipeline: stages 1 to 3 wait for the read, stage 4 adds, stage 5 writes,
  // stages 6 and 7 keep the last results for forwarding.
  logic [7:1]        stage_valid;
  logic [7:1]        stage_writes;
  logic [7:1][9:0]   stage_label;
  logic [4:1][1:0]   stage_kind;
  logic [4:1][127:0] stage_data;
  logic [3:1][3:0]   stage_match;
  logic              stage4_forward;
  logic [7:5][127:0] stage_result;
  logic [127:0]      stage4_base;

  logic        head_reads;
  logic [1:0]  head_bank;
  logic [3:0]  head_match;

  assign head_reads = queue_kind[0] != OP_WRITE;
  assign head_bank  = queue_label[0][1:0];
  assign issue      = queue_count != '0
                   && !(head_reads && stage_valid[5] && stage_writes[5] && stage_label[5][1:0] == head_bank);

  always_comb begin
    for (int k = 1; k <= 4; k++) begin
      head_match[k - 1] = stage_valid[k] && stage_writes[k] && stage_label[k] == queue_label[0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[6:1], issue};
    end
  end

  // Forwarding at stage 3 from the results two to four operations ahead,
  // newest first. The result of the operation just ahead is only ready at
  // stage 4, so it is taken there, and the sum has a stage to itself.
  feature_t base;
  feature_t base_final;
  feature_t result;

  always_comb begin
    base = feature_t'(feat_rdata[stage_label[3][1:0]]);
    if (stage_match[3][3]) begin
      base = feature_t'(stage_result[7]);
    end
    if (stage_match[3][2]) begin
      base = feature_t'(stage_result[6]);
    end
    if (stage_match[3][1]) begin
      base = feature_t'(stage_result[5]);
    end
  end

  always_comb begin
    base_final = feature_t'(stage4_base);
    if (stage4_forward) begin
      base_final = feature_t'(stage_result[5]);
    end
    result = feature_t'(stage_data[4]);
    if (stage_kind[4] == OP_ADD) begin
      result = feature_merge(base_final, feature_t'(stage_data[4]));
    end
  end

  always_ff @(posedge clk) begin
    stage_writes[1] <= queue_kind[0] != OP_READ;
    stage_label[1]  <= queue_label[0];
    stage_kind[1]   <= queue_kind[0];
    stage_match[1]  <= head_match;
    for (int k = 2; k <= 3; k++) begin
      stage_match[k] <= stage_match[k - 1];
    end
    for (int k = 2; k <= 4; k++) begin
      stage_writes[k] <= stage_writes[k - 1];
      stage_label[k]  <= stage_label[k - 1];
      stage_kind[k]   <= stage_kind[k - 1];
    end
    stage4_base     <= base;
    stage4_forward  <= stage_match[3][0];
    stage_writes[5] <= stage_writes[4];
    stage_label[5]  <= stage_label[4];
    for (int k = 6; k <= 7; k++) begin
      stage_writes[k] <= stage_writes[k - 1];
      stage_label[k]  <= stage_label[k - 1];
    end
  end

  // Stage data and results, gated by the valid bit of the stage before
  // A word left behind by a bubble is never read: the next stage takes it
  // only under its own valid bit, and forwarding selects only valid stages.
  logic [7:1]        stage_load;
  logic [4:1][127:0] stage_data_next;
  logic [7:5][127:0] stage_result_next;

  assign stage_load        = {stage_valid[6:1], issue};
  assign stage_data_next   = {stage_data[3:1], queue_data[0]};
  assign stage_result_next = {stage_result[6:5], 128'(result)};

  for (genvar k = 1; k <= 4; k++) begin : g_stage_data_gate
    logic         data_clk;
    logic [127:0] data;

    otg_clock_gate u_gate (
      .clk         (clk),
      .enable      (stage_load[k]),
      .test_enable (test_mode),
      .gclk        (data_clk)
    );

    always_ff @(posedge data_clk) begin
      data <= stage_data_next[k];
    end

    assign stage_data[k] = data;
  end

  for (genvar k = 5; k <= 7; k++) begin : g_stage_result_gate
    logic         result_clk;
    logic [127:0] data;

    otg_clock_gate u_gate (
      .clk         (clk),
      .enable      (stage_load[k]),
      .test_enable (test_mode),
      .gclk        (result_clk)
    );

    always_ff @(posedge result_clk) begin
      data <= stage_result_next[k];
    end

    assign stage_result[k] = data;
  end

  // Returned words
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ret_valid <= 1'b0;
    end else begin
      ret_valid <= stage_valid[3] && (stage_kind[3] == OP_EXTRACT || stage_kind[3] == OP_READ);
    end
  end

  assign ret_label = stage_label[4];
  assign ret_data  = base_final;
  assign idle = queue_count == '0 && stage_valid[5:1] == '0;

  // Requests: the issued read and the stage-5 write, never on one bank
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      feat_ce[b]    = 1'b0;
      feat_we[b]    = 1'b0;
      feat_addr[b]  = queue_label[0][9:2];
      feat_wdata[b] = stage_result[5];
      if (rst_n && stage_valid[5] && stage_writes[5] && stage_label[5][1:0] == 2'(b)) begin
        feat_ce[b]   = 1'b1;
        feat_we[b]   = 1'b1;
        feat_addr[b] = stage_label[5][9:2];
      end else if (rst_n && issue && head_reads && head_bank == 2'(b)) begin
        feat_ce[b] = 1'b1;
      end
    end
  end

endmodule
