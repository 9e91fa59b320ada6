// ============================================================================
// bcjr_fwd.sv  Forward recursion with per-survivor tails
// ============================================================================

module bcjr_fwd
  import bcjr_pkg::*;
#(
  parameter int STATES = 4
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  op_t                          op_in,
  input  logic [15:0]                  sample,
  input  logic [15:0]                  apriori,
  input  slot_ctx_t [1:0]              ctx,
  output logic                         store_wr_en,
  output logic [7:0]                   store_wr_addr,
  output logic [STATES*16-1:0]         store_wr_data,
  output logic                         partner_rd_en,
  output logic [7:0]                   partner_rd_addr,
  output logic                         llr_load,
  output op_t                          llr_op,
  output logic [15:0]                  llr_apriori,
  output logic [STATES-1:0][3:0][8:0]  llr_metric,
  output logic [3:0][8:0]              llr_offset
);

  localparam int ORDER = $clog2(STATES);

  // ==========================================================================
  // Sample stage: expected-sample offsets, costs, cap thresholds
  // ==========================================================================

  op_t                     op5;
  logic [15:0]             sample5;
  logic [15:0]             apriori5;
  slot_ctx_t               ctx5;
  logic signed [11:0]      coarse5;
  logic [3:0][3:0][13:0]   offset5;
  logic [3:0][8:0]         cost5;
  logic [13:0]             threshold5;
  logic [14:0]             threshold_full5;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      op5 <= '0;
    end else begin
      op5 <= op_in;
    end
  end

  always_ff @(posedge clk) begin
    sample5  <= sample;
    apriori5 <= apriori;
  end

  assign ctx5    = ctx[op5.slot];
  assign coarse5 = 12'($signed(sample5) >>> 4);

  // offset[a][u] = (r >> 4) + 3 * sum(h) - 2 * (h0 * u + h1 * a)
  for (genvar last = 0; last < 4; last++) begin : g_last
    for (genvar code = 0; code < 4; code++) begin : g_code
      logic signed [10:0] pair;
      assign pair                 = 11'(tap_code(ctx5.taps[0], ctx5.triple[0], 2'(code))) + 11'(tap_code(ctx5.taps[1], ctx5.triple[1], 2'(last)));
      assign offset5[last][code]  = 14'(coarse5) + 14'($signed(ctx5.base)) - (14'(pair) <<< 1);
    end
  end

  for (genvar code = 0; code < 4; code++) begin : g_cost
    assign cost5[code] = branch_cost(apriori5, 2'(code));
  end

  // 255 << shift without bit 7, which every shift sets (branch_cap forms it)
  assign threshold_full5 = 15'(8'd255) << ctx5.shift;
  assign threshold5      = {threshold_full5[14:8], threshold_full5[6:0]};

  // ==========================================================================
  // Loop stage one: branch squares, normalization, next tail sums
  // ==========================================================================

  op_t                     op6;
  logic [15:0]             apriori6;
  logic                    low_zero6;
  logic [3:0][3:0][13:0]   offset6;
  logic [3:0][8:0]         cost6;
  logic [13:0]             threshold6;
  slot_ctx_t               ctx6;
  logic                    advance;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      op6 <= '0;
    end else begin
      op6 <= op5;
    end
  end

  always_ff @(posedge clk) begin
    apriori6   <= apriori5;
    low_zero6  <= sample5[3:0] == 4'd0;
    offset6    <= offset5;
    cost6      <= cost5;
    threshold6 <= threshold5;
  end

  assign ctx6    = ctx[op6.slot];
  assign advance = op6.valid;

  // Survivor state of the slot whose step is in stage one
  logic [STATES-1:0][7:0]          alpha;
  logic [STATES-1:0][7:0]          tail;
  logic [STATES-1:0][11:0]         tail_sum;

  logic [STATES-1:0][3:0][16:0]    square1;
  logic [STATES-1:0][3:0]          big1;
  logic [7:0]                      alpha_min1;
  logic [STATES-1:0][7:0]          alpha_norm1;
  logic [STATES-1:0][11:0]         tail_sum_next1;

  min_tree #(.COUNT(STATES), .WIDTH(8)) u_alpha_min (
    .values  (alpha),
    .minimum (alpha_min1)
  );

  for (genvar state = 0; state < STATES; state++) begin : g_stage1
    localparam logic [1:0] LAST = 2'(state >> (ORDER - 2));

    logic signed [11:0] sum_next;

    for (genvar code = 0; code < 4; code++) begin : g_branch
      logic signed [14:0] error;
      assign error = 15'($signed(offset6[LAST][code])) - 15'($signed({tail_sum[state], 1'b0}));
      branch_square u_square (
        .error    (error),
        .low_zero (low_zero6),
        .square   (square1[state][code]),
        .big      (big1[state][code])
      );
    end

    assign alpha_norm1[state] = alpha[state] - alpha_min1;

    // Tail sum of the survivor that leaves this state: h2 * a(p) + h3 * t2 + h4 * t3 + h5 * t4
    assign sum_next = 12'(tap_code(ctx6.taps[2], ctx6.triple[2], LAST))
                    + 12'(tap_code(ctx6.taps[3], ctx6.triple[3], tail[state][1:0]))
                    + 12'(tap_code(ctx6.taps[4], ctx6.triple[4], tail[state][3:2]))
                    + 12'(tap_code(ctx6.taps[5], ctx6.triple[5], tail[state][5:4]));
    assign tail_sum_next1[state] = sum_next;
  end

  // Survivor words are written in stage one, before the step changes them
  assign store_wr_en     = op6.valid & op6.busy & ~op6.second;
  assign store_wr_addr   = op6.step ^ {8{~op6.slot}};
  assign store_wr_data   = {tail, alpha};
  assign partner_rd_en   = op6.valid & op6.busy & op6.second;
  assign partner_rd_addr = op6.step ^ {8{op6.slot}};

  // ==========================================================================
  // Loop stage two: compare and select
  // ==========================================================================

  op_t                             op7;
  logic                            entered7;
  logic [15:0]                     apriori7;
  logic [STATES-1:0][3:0][16:0]    square7;
  logic [STATES-1:0][3:0]          big7;
  logic [STATES-1:0][7:0]          alpha_norm7;
  logic [STATES-1:0][11:0]         tail_sum_next7;
  logic [STATES-1:0][7:0]          tail7;
  logic [3:0][8:0]                 cost7;
  logic [13:0]                     threshold7;
  logic [2:0]                      shift7;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      op7 <= '0;
    end else if (advance) begin
      op7 <= op6;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entered7 <= 1'b0;
    end else begin
      entered7 <= advance;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      apriori7       <= apriori6;
      square7        <= square1;
      big7           <= big1;
      alpha_norm7    <= alpha_norm1;
      tail_sum_next7 <= tail_sum_next1;
      tail7          <= tail;
      cost7          <= cost6;
      threshold7     <= threshold6;
      shift7         <= ctx6.shift;
    end
  end

  logic [STATES-1:0][3:0][8:0]     path;
  logic [STATES-1:0][7:0]          alpha_next;
  logic [STATES-1:0][7:0]          tail_next;
  logic [STATES-1:0][11:0]         tail_sum_next;
  logic                            restart;

  for (genvar state = 0; state < STATES; state++) begin : g_path
    for (genvar code = 0; code < 4; code++) begin : g_branch
      logic [7:0] metric;
      branch_cap u_cap (
        .square    (square7[state][code]),
        .big       (big7[state][code]),
        .threshold (threshold7),
        .shift     (shift7),
        .metric    (metric)
      );
      assign path[state][code] = {1'b0, alpha_norm7[state]} + {1'b0, metric};
    end
  end

  for (genvar state = 0; state < STATES; state++) begin : g_select
    localparam int GROUP = state % (STATES / 4);
    localparam int CODE  = state >> (ORDER - 2);

    logic [3:0][8:0]  candidate;
    logic [3:0][7:0]  candidate_tail;
    logic [3:0][11:0] candidate_sum;
    logic [5:0]       not_above;
    logic [3:0]      pick;
    logic [8:0]      best;
    logic [9:0]      total;

    for (genvar j = 0; j < 4; j++) begin : g_candidate
      localparam int PREDECESSOR = (GROUP << 2) | j;
      assign candidate[j]      = path[PREDECESSOR][CODE];
      assign candidate_tail[j] = {tail7[PREDECESSOR][5:0], 2'(PREDECESSOR >> (ORDER - 2))};
      assign candidate_sum[j]  = tail_sum_next7[PREDECESSOR];
    end

    // Lowest predecessor index wins a tie
    assign not_above[0] = candidate[0] <= candidate[1];
    assign not_above[1] = candidate[0] <= candidate[2];
    assign not_above[2] = candidate[0] <= candidate[3];
    assign not_above[3] = candidate[1] <= candidate[2];
    assign not_above[4] = candidate[1] <= candidate[3];
    assign not_above[5] = candidate[2] <= candidate[3];
    assign pick[0] = not_above[0] & not_above[1] & not_above[2];
    assign pick[1] = ~not_above[0] & not_above[3] & not_above[4];
    assign pick[2] = ~not_above[1] & ~not_above[3] & not_above[5];
    assign pick[3] = ~not_above[2] & ~not_above[4] & ~not_above[5];

    always_comb begin
      best                 = '0;
      tail_next[state]     = '0;
      tail_sum_next[state] = '0;
      for (int j = 0; j < 4; j++) begin
        best                 = best | ({9{pick[j]}} & candidate[j]);
        tail_next[state]     = tail_next[state] | ({8{pick[j]}} & candidate_tail[j]);
        tail_sum_next[state] = tail_sum_next[state] | ({12{pick[j]}} & candidate_sum[j]);
      end
    end

    assign total             = {1'b0, best} + {1'b0, cost7[CODE]};
    assign alpha_next[state] = (total > 10'd255) ? 8'd255 : total[7:0];
  end

  // A new rail-pass starts from zero metrics and all-zero tails
  assign restart = ~op7.valid | (op7.second & (op7.step == 8'd255));

  always_ff @(posedge clk) begin
    if (advance) begin
      for (int state = 0; state < STATES; state++) begin
        alpha[state]    <= restart ? 8'd0 : alpha_next[state];
        tail[state]     <= restart ? 8'd0 : tail_next[state];
        tail_sum[state] <= restart ? 12'd0 : tail_sum_next[state];
      end
    end
  end

  // ==========================================================================
  // LLR inputs of the step in stage two
  // ==========================================================================

  // Load in the step's first cycle here, not when the next step arrives,
  // because the last step of a half-period must leave during the turnaround
  assign llr_load    = entered7 & op7.valid & op7.busy & op7.second;
  assign llr_op      = op7;
  assign llr_apriori = apriori7;
  assign llr_metric  = path;
  assign llr_offset  = cost7;

endmodule
