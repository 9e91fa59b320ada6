// ============================================================================
// bcjr_fetch.sv  Sample, a priori and decision fetch per step
// ============================================================================

module bcjr_fetch
  import bcjr_pkg::*;
#(
  parameter int STATES = 4
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  op_t                   op_issue,
  input  slot_ctx_t [1:0]       ctx,
  output logic [5:0]            eq_rd_ce,
  output logic [5:0][6:0]       eq_rd_addr,
  input  logic [5:0][63:0]      eq_rd_data,
  output logic                  apr_rd1_ce,
  output logic [1:0]            apr_rd1_macro,
  output logic [7:0]            apr_rd1_addr,
  output logic                  apr_rd2_ce,
  output logic [1:0]            apr_rd2_macro,
  output logic [7:0]            apr_rd2_addr,
  input  logic [3:0][31:0]      apr_rd_data,
  output logic                  tail_rd_ce,
  output logic [7:0]            tail_rd_addr,
  input  logic [STATES*8-1:0]   tail_rd_data,
  output op_t                   op_out,
  output slot_ctx_t             ctx_out,
  output logic [15:0]           sample_fwd,
  output logic [15:0]           sample_bwd,
  output logic [15:0]           apriori_fwd,
  output logic [15:0]           apriori_bwd,
  output logic [3:0][1:0]       decisions,
  output logic [STATES*8-1:0]   tails
);

  // ==========================================================================
  // Read requests, first pipeline stage
  // ==========================================================================

  op_t        op1;
  logic [1:0] buffer1;
  logic       word_read1;
  logic       decide1;
  logic [7:0] decide_word1;

  assign op1          = op_issue;
  assign buffer1      = ctx[op1.slot].buffer;
  assign word_read1   = op1.valid & op1.busy & ~op1.step[0];
  assign decide1      = op1.busy & ((op1.valid & ~op1.second & op1.step[0]) | op1.prefetch);
  assign decide_word1 = op1.prefetch ? (8'd254 - {7'd0, op1.step[0]}) : (8'd252 - {1'b0, op1.step[7:1]});

  // Equalized macros: forward and backward halves, or the decision word
  for (genvar macro = 0; macro < 6; macro++) begin : g_eq
    logic own;
    logic forward_hit;
    logic backward_hit;
    logic decide_hit;

    assign own          = buffer1 == 2'(macro / 2);
    assign forward_hit  = word_read1 & (op1.second == 1'(macro % 2));
    assign backward_hit = word_read1 & (op1.second != 1'(macro % 2));
    assign decide_hit   = decide1 & ~op1.pass2 & (decide_word1[7] == 1'(macro % 2));

    assign eq_rd_ce[macro]   = own & (forward_hit | backward_hit | decide_hit);
    assign eq_rd_addr[macro] = forward_hit ? op1.step[7:1] : (backward_hit ? ~op1.step[7:1] : decide_word1[6:0]);
  end

  // A priori, forward word or decision word
  assign apr_rd1_ce    = op1.pass2 & (word_read1 | decide1);
  assign apr_rd1_macro = {op1.slot, op1.rail};
  assign apr_rd1_addr  = word_read1 ? {op1.second, op1.step[7:1]} : decide_word1;

  // ==========================================================================
  // Second stage: macro data, word holds
  // ==========================================================================

  op_t                 op2;
  logic [7:0]          decide_word2;
  logic [1:0]          buffer2;
  logic                fresh2;
  logic [63:0]         word_forward2;
  logic [63:0]         word_backward2;
  logic [63:0]         word_decide2;
  logic [31:0]         word_apriori2;
  logic [15:0]         low_forward2;
  logic [15:0]         high_forward2;
  logic [15:0]         low_backward2;
  logic [15:0]         high_backward2;
  logic [31:0]         decide_samples2;
  logic [1:0][15:0]    hold_forward;
  logic [1:0][15:0]    hold_backward;
  logic [1:0][15:0]    hold_apriori_forward;
  logic [15:0]         sample_forward2;
  logic [15:0]         sample_backward2;
  logic [15:0]         apriori_forward2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      op2 <= '0;
    end else begin
      op2 <= op1;
    end
  end

  always_ff @(posedge clk) begin
    decide_word2 <= decide_word1;
  end

  assign buffer2        = ctx[op2.slot].buffer;
  assign fresh2         = op2.valid & op2.busy & ~op2.step[0];
  assign word_forward2  = eq_rd_data[{buffer2, op2.second}];
  assign word_backward2 = eq_rd_data[{buffer2, ~op2.second}];
  assign word_decide2   = eq_rd_data[{buffer2, decide_word2[7]}];
  assign word_apriori2  = apr_rd_data[{op2.slot, op2.rail}];

  // Rail I is bits [15:0] and [47:32], rail Q bits [31:16] and [63:48]
  assign low_forward2    = op2.rail ? word_forward2[31:16] : word_forward2[15:0];
  assign high_forward2   = op2.rail ? word_forward2[63:48] : word_forward2[47:32];
  assign low_backward2   = op2.rail ? word_backward2[31:16] : word_backward2[15:0];
  assign high_backward2  = op2.rail ? word_backward2[63:48] : word_backward2[47:32];
  assign decide_samples2 = op2.rail ? {word_decide2[63:48], word_decide2[31:16]} : {word_decide2[47:32], word_decide2[15:0]};

  // Forward steps ascend, so the even step takes the low sample; backward steps descend
  assign sample_forward2  = fresh2 ? low_forward2 : hold_forward[op2.slot];
  assign sample_backward2 = fresh2 ? high_backward2 : hold_backward[op2.slot];
  assign apriori_forward2 = op2.pass2 ? (fresh2 ? word_apriori2[15:0] : hold_apriori_forward[op2.slot]) : 16'd0;

  always_ff @(posedge clk) begin
    if (fresh2) begin
      hold_forward[op2.slot]         <= high_forward2;
      hold_backward[op2.slot]        <= low_backward2;
      hold_apriori_forward[op2.slot] <= word_apriori2[31:16];
    end
  end

  // Forward tails for the backward second half, read four cycles before stage one
  // so that the read and the lagged writes of the other slot fall in different cycles
  assign tail_rd_ce   = op2.valid & op2.busy & op2.second;
  assign tail_rd_addr = op2.step ^ {8{op2.slot}};

  // A priori, backward word
  assign apr_rd2_ce    = op2.pass2 & fresh2;
  assign apr_rd2_macro = {op2.slot, op2.rail};
  assign apr_rd2_addr  = {~op2.second, ~op2.step[7:1]};

  // ==========================================================================
  // Third stage: backward a priori, decision window
  // ==========================================================================

  op_t                  op3;
  logic [15:0]          sample_forward3;
  logic [15:0]          sample_backward3;
  logic [15:0]          apriori_forward3;
  logic [31:0]          decide_raw3;
  logic                 fresh3;
  logic                 decide3;
  logic [31:0]          word_apriori3;
  logic [1:0][15:0]     hold_apriori_backward;
  logic [15:0]          apriori_backward3;
  logic signed [13:0]   threshold3;
  logic [1:0][1:0]      new_codes3;
  logic [1:0][5:0][1:0] window;
  logic [5:0][1:0]      window_old3;
  logic [5:0][1:0]      window_new3;
  logic [3:0][1:0]      decisions3;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      op3 <= '0;
    end else begin
      op3 <= op2;
    end
  end

  always_ff @(posedge clk) begin
    sample_forward3  <= sample_forward2;
    sample_backward3 <= sample_backward2;
    apriori_forward3 <= apriori_forward2;
    decide_raw3      <= op2.pass2 ? word_apriori2 : decide_samples2;
  end

  assign fresh3            = op3.valid & op3.busy & ~op3.step[0];
  assign decide3           = op3.busy & ((op3.valid & ~op3.second & op3.step[0]) | op3.prefetch);
  assign word_apriori3     = apr_rd_data[{op3.slot, op3.rail}];
  assign apriori_backward3 = op3.pass2 ? (fresh3 ? word_apriori3[31:16] : hold_apriori_backward[op3.slot]) : 16'd0;

  always_ff @(posedge clk) begin
    if (fresh3) begin
      hold_apriori_backward[op3.slot] <= word_apriori3[15:0];
    end
  end

  // Hard decisions: slice the samples against 32 * h0, or take the a priori signs
  assign threshold3 = {{1{ctx[op3.slot].taps[0][7]}}, ctx[op3.slot].taps[0], 5'd0};

  for (genvar half = 0; half < 2; half++) begin : g_code
    logic signed [15:0] sample;
    logic               negative0;
    logic               negative1;

    assign sample    = decide_raw3[16 * half +: 16];
    assign negative0 = decide_raw3[16 * half + 7];
    assign negative1 = decide_raw3[16 * half + 15];

    always_comb begin
      if (op3.pass2) begin
        new_codes3[half] = {negative0, negative0 ^ negative1};
      end else if (17'(sample) < -17'(threshold3)) begin
        new_codes3[half] = 2'd0;
      end else if (sample < 16'sd0) begin
        new_codes3[half] = 2'd1;
      end else if (17'(sample) < 17'(threshold3)) begin
        new_codes3[half] = 2'd2;
      end else begin
        new_codes3[half] = 2'd3;
      end
    end
  end

  // The window holds six decisions, lowest step first; a new word brings the two below it
  assign window_old3 = window[op3.slot];
  assign window_new3 = {window_old3[3:0], new_codes3[1], new_codes3[0]};

  always_ff @(posedge clk) begin
    if (decide3) begin
      window[op3.slot] <= window_new3;
    end
  end

  // d[n-2] to d[n-5]
  assign decisions3 = op3.step[0] ? {window_new3[1], window_new3[2], window_new3[3], window_new3[4]} : {window_old3[0], window_old3[1], window_old3[2], window_old3[3]};

  // ==========================================================================
  // Outputs
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      op_out <= '0;
    end else begin
      op_out <= op3;
    end
  end

  // Context of the step, so that the backward tail sums start from registers
  always_ff @(posedge clk) begin
    ctx_out     <= ctx[op3.slot];
    sample_fwd  <= sample_forward3;
    sample_bwd  <= sample_backward3;
    apriori_fwd <= apriori_forward3;
    apriori_bwd <= apriori_backward3;
    decisions   <= decisions3;
    tails       <= tail_rd_data;
  end

endmodule
