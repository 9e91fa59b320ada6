// ============================================================================
// bcjr_bwd.sv  Backward recursion from decisions and forward tails
// ============================================================================

module bcjr_bwd
  import bcjr_pkg::*;
#(
  parameter int STATES = 4
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  op_t                          op_in,
  input  logic [15:0]                  sample,
  input  logic [15:0]                  apriori,
  input  logic [3:0][1:0]              decisions,
  input  logic [STATES*8-1:0]          tails,
  input  slot_ctx_t [1:0]              ctx,
  input  slot_ctx_t                    ctx_step,
  output logic                         store_wr_en,
  output logic [7:0]                   store_wr_addr,
  output logic [STATES*8-1:0]          store_wr_data,
  output logic                         partner_rd_en,
  output logic [7:0]                   partner_rd_addr,
  output logic                         llr_load,
  output op_t                          llr_op,
  output logic [15:0]                  llr_apriori,
  output logic [STATES-1:0][3:0][9:0]  llr_metric
);

  localparam int ORDER = $clog2(STATES);

  // ==========================================================================
  // Tail stage: tail sums per state and expected-sample offsets
  // ==========================================================================

  slot_ctx_t                  ctx4;
  logic signed [11:0]         coarse4;
  logic [3:0][3:0][13:0]      offset4;
  logic [STATES-1:0][11:0]    tail_sum4;
  logic signed [11:0]         decided_sum4;

  assign ctx4    = ctx_step;
  assign coarse4 = 12'($signed(sample) >>> 4);

  for (genvar last = 0; last < 4; last++) begin : g_last
    for (genvar code = 0; code < 4; code++) begin : g_code
      logic signed [10:0] pair;
      assign pair                = 11'(tap_code(ctx4.taps[0], ctx4.triple[0], 2'(code))) + 11'(tap_code(ctx4.taps[1], ctx4.triple[1], 2'(last)));
      assign offset4[last][code] = 14'(coarse4) + 14'($signed(ctx4.base)) - (14'(pair) <<< 1);
    end
  end

  // First half: t3 to t5 from decisions; second half: the forward tail of the state
  assign decided_sum4 = 12'(tap_code(ctx4.taps[3], ctx4.triple[3], decisions[1]))
                      + 12'(tap_code(ctx4.taps[4], ctx4.triple[4], decisions[2]))
                      + 12'(tap_code(ctx4.taps[5], ctx4.triple[5], decisions[3]));

  for (genvar state = 0; state < STATES; state++) begin : g_tail
    logic [1:0]         near_code;
    logic [7:0]         stored;
    logic signed [11:0] stored_sum;
    logic signed [11:0] decided_total;

    if (STATES == 4) begin : g_four
      assign near_code = decisions[0];
    end else if (STATES == 8) begin : g_eight
      assign near_code = {1'(state & 1), ~(1'(state & 1) ^ ~(decisions[0][1] ^ decisions[0][0]))};
    end else begin : g_sixteen
      assign near_code = 2'(state & 3);
    end

    assign stored        = tails[8 * state +: 8];
    assign stored_sum    = 12'(tap_code(ctx4.taps[2], ctx4.triple[2], stored[1:0]))
                         + 12'(tap_code(ctx4.taps[3], ctx4.triple[3], stored[3:2]))
                         + 12'(tap_code(ctx4.taps[4], ctx4.triple[4], stored[5:4]))
                         + 12'(tap_code(ctx4.taps[5], ctx4.triple[5], stored[7:6]));
    assign decided_total = 12'(tap_code(ctx4.taps[2], ctx4.triple[2], near_code)) + decided_sum4;
    assign tail_sum4[state] = op_in.second ? stored_sum : decided_total;
  end

  // ==========================================================================
  // Square stage
  // ==========================================================================

  op_t                        op5;
  logic [15:0]                apriori5;
  logic                       low_zero5;
  logic [3:0][3:0][13:0]      offset5;
  logic [STATES-1:0][11:0]    tail_sum5;
  slot_ctx_t                  ctx5;
  logic [STATES-1:0][3:0][16:0] square5;
  logic [STATES-1:0][3:0]     big5;
  logic [3:0][8:0]            cost5;
  logic [13:0]                threshold5;
  logic [14:0]                threshold_full5;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      op5 <= '0;
    end else begin
      op5 <= op_in;
    end
  end

  always_ff @(posedge clk) begin
    apriori5  <= apriori;
    low_zero5 <= sample[3:0] == 4'd0;
    offset5   <= offset4;
    tail_sum5 <= tail_sum4;
  end

  assign ctx5 = ctx[op5.slot];

  for (genvar state = 0; state < STATES; state++) begin : g_square
    for (genvar code = 0; code < 4; code++) begin : g_branch
      logic signed [14:0] error;
      assign error = 15'($signed(offset5[state >> (ORDER - 2)][code])) - 15'($signed({tail_sum5[state], 1'b0}));
      branch_square u_square (
        .error    (error),
        .low_zero (low_zero5),
        .square   (square5[state][code]),
        .big      (big5[state][code])
      );
    end
  end

  for (genvar code = 0; code < 4; code++) begin : g_cost
    assign cost5[code] = branch_cost(apriori5, 2'(code));
  end

  // 255 << shift without bit 7, which every shift sets (branch_cap forms it)
  assign threshold_full5 = 15'(8'd255) << ctx5.shift;
  assign threshold5      = {threshold_full5[14:8], threshold_full5[6:0]};

  // ==========================================================================
  // Loop stage one: branch metrics, normalization
  // ==========================================================================

  op_t                           op6;
  logic [15:0]                   apriori6;
  logic [STATES-1:0][3:0][16:0]  square6;
  logic [STATES-1:0][3:0]        big6;
  logic [3:0][8:0]               cost6;
  logic [13:0]                   threshold6;
  logic [2:0]                    shift6;
  logic                          advance;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      op6 <= '0;
    end else begin
      op6 <= op5;
    end
  end

  always_ff @(posedge clk) begin
    apriori6   <= apriori5;
    square6    <= square5;
    big6       <= big5;
    cost6      <= cost5;
    threshold6 <= threshold5;
    shift6     <= ctx5.shift;
  end

  assign advance = op6.valid;

  logic [STATES-1:0][7:0]        beta;
  logic [STATES-1:0][3:0][8:0]   metric1;
  logic [7:0]                    beta_min1;
  logic [STATES-1:0][7:0]        beta_norm1;

  for (genvar state = 0; state < STATES; state++) begin : g_metric
    for (genvar code = 0; code < 4; code++) begin : g_branch
      logic [7:0] capped;
      branch_cap u_cap (
        .square    (square6[state][code]),
        .big       (big6[state][code]),
        .threshold (threshold6),
        .shift     (shift6),
        .metric    (capped)
      );
      assign metric1[state][code] = {1'b0, capped} + cost6[code];
    end
  end

  min_tree #(.COUNT(STATES), .WIDTH(8)) u_beta_min (
    .values  (beta),
    .minimum (beta_min1)
  );

  for (genvar state = 0; state < STATES; state++) begin : g_norm
    assign beta_norm1[state] = beta[state] - beta_min1;
  end

  // beta_{n+1} is written in stage one, before the step changes it
  assign store_wr_en     = op6.valid & op6.busy & ~op6.second;
  assign store_wr_addr   = op6.step ^ {8{~op6.slot}};
  assign store_wr_data   = beta;
  assign partner_rd_en   = op6.valid & op6.busy & op6.second;
  assign partner_rd_addr = op6.step ^ {8{op6.slot}};

  // ==========================================================================
  // Loop stage two: add and compare over the four inputs
  // ==========================================================================

  op_t                           op7;
  logic                          entered7;
  logic [15:0]                   apriori7;
  logic [STATES-1:0][3:0][8:0]   metric7;
  logic [STATES-1:0][7:0]        beta_norm7;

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
      apriori7   <= apriori6;
      metric7    <= metric1;
      beta_norm7 <= beta_norm1;
    end
  end

  logic [STATES-1:0][3:0][9:0]   path;
  logic [STATES-1:0][7:0]        beta_next;
  logic                          restart;

  for (genvar state = 0; state < STATES; state++) begin : g_path
    logic [9:0] best;

    for (genvar code = 0; code < 4; code++) begin : g_branch
      localparam int NEXT = (code << (ORDER - 2)) | (state >> 2);
      assign path[state][code] = {1'b0, metric7[state][code]} + {2'd0, beta_norm7[NEXT]};
    end

    min_tree #(.COUNT(4), .WIDTH(10)) u_best (
      .values  (path[state]),
      .minimum (best)
    );

    assign beta_next[state] = (best > 10'd255) ? 8'd255 : best[7:0];
  end

  // A new rail-pass starts from zero metrics at step 511
  assign restart = ~op7.valid | (op7.second & (op7.step == 8'd255));

  always_ff @(posedge clk) begin
    if (advance) begin
      for (int state = 0; state < STATES; state++) begin
        beta[state] <= restart ? 8'd0 : beta_next[state];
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

endmodule
