// ============================================================================
// bcjr_llr.sv  Bit LLRs and extrinsic values of one step
// ============================================================================

module bcjr_llr
  import bcjr_pkg::*;
#(
  parameter int STATES  = 4,
  parameter bit FORWARD = 1'b1
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         load,
  input  op_t                          op_in,
  input  logic [15:0]                  apriori,
  input  logic [STATES-1:0][3:0][9:0]  metric,
  input  logic [3:0][8:0]              offset,
  input  logic                         partner_strobe,
  input  logic [STATES*8-1:0]          partner_data,
  output logic                         valid,
  output op_t                          op_out,
  output logic [7:0]                   extrinsic0,
  output logic [7:0]                   extrinsic1
);

  localparam int ORDER = $clog2(STATES);
  localparam int FIRST = (STATES >= 4) ? STATES / 4 : 1;

  // ==========================================================================
  // Inputs: path metrics of the step, partner metrics from the store
  // ==========================================================================

  logic                          valid0;
  op_t                           op0;
  logic [15:0]                   apriori0;
  logic [STATES-1:0][3:0][9:0]   metric0;
  logic [3:0][8:0]               offset0;
  logic [STATES-1:0][7:0]        partner_hold;
  logic [STATES-1:0][7:0]        partner0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid0 <= 1'b0;
    end else begin
      valid0 <= load;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      op0      <= op_in;
      apriori0 <= apriori;
      metric0  <= metric;
      offset0  <= offset;
    end
  end

  // Store read data is valid only in the cycle after the read, so it is held here until used
  always_ff @(posedge clk) begin
    if (partner_strobe) begin
      partner_hold <= partner_data;
    end
  end

  assign partner0 = partner_hold;

  // ==========================================================================
  // Stage one: full sums, first levels of the minimum per input code
  // ==========================================================================

  logic [3:0][STATES-1:0][9:0]   sum1;
  logic [3:0][3:0][9:0]          part1;

  for (genvar code = 0; code < 4; code++) begin : g_code
    for (genvar state = 0; state < STATES; state++) begin : g_state
      localparam int NEXT    = (code << (ORDER - 2)) | (state >> 2);
      localparam int PARTNER = FORWARD ? NEXT : state;
      assign sum1[code][state] = metric0[state][code] + {2'd0, partner0[PARTNER]};
    end

    // Reduce to four values, or to fewer for four states
    for (genvar group = 0; group < 4; group++) begin : g_group
      if (group < FIRST) begin : g_used
        localparam int SPAN = STATES / FIRST;
        logic [SPAN-1:0][9:0] members;
        for (genvar member = 0; member < SPAN; member++) begin : g_member
          assign members[member] = sum1[code][group * SPAN + member];
        end
        min_tree #(.COUNT(SPAN), .WIDTH(10)) u_part (
          .values  (members),
          .minimum (part1[code][group])
        );
      end else begin : g_unused
        assign part1[code][group] = '1;
      end
    end
  end

  logic                          valid1;
  op_t                           op1;
  logic [15:0]                   apriori1;
  logic [3:0][8:0]               offset1;
  logic [3:0][3:0][9:0]          part1_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid1 <= 1'b0;
    end else begin
      valid1 <= valid0;
    end
  end

  always_ff @(posedge clk) begin
    op1      <= op0;
    apriori1 <= apriori0;
    offset1  <= offset0;
    part1_q  <= part1;
  end

  // ==========================================================================
  // Stage two: last minimum level, per-code offset, pair minima
  // ==========================================================================

  logic [3:0][10:0]  code_metric2;
  logic [3:0][10:0]  pair2;

  for (genvar code = 0; code < 4; code++) begin : g_final
    logic [9:0] best;
    if (FIRST == 1) begin : g_single
      assign best = part1_q[code][0];
    end else begin : g_tree
      logic [FIRST-1:0][9:0] members;
      for (genvar group = 0; group < FIRST; group++) begin : g_member
        assign members[group] = part1_q[code][group];
      end
      min_tree #(.COUNT(FIRST), .WIDTH(10)) u_final (
        .values  (members),
        .minimum (best)
      );
    end
    assign code_metric2[code] = {1'b0, best} + {2'd0, offset1[code]};
  end

  // Bit 0 is 1 for codes 2 and 3; bit 1 is 1 for codes 1 and 2
  assign pair2[0] = (code_metric2[3] < code_metric2[2]) ? code_metric2[3] : code_metric2[2];
  assign pair2[1] = (code_metric2[1] < code_metric2[0]) ? code_metric2[1] : code_metric2[0];
  assign pair2[2] = (code_metric2[2] < code_metric2[1]) ? code_metric2[2] : code_metric2[1];
  assign pair2[3] = (code_metric2[3] < code_metric2[0]) ? code_metric2[3] : code_metric2[0];

  logic                 valid2;
  op_t                  op2;
  logic [15:0]          apriori2;
  logic [3:0][10:0]     pair2_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid2 <= 1'b0;
    end else begin
      valid2 <= valid1;
    end
  end

  always_ff @(posedge clk) begin
    op2      <= op1;
    apriori2 <= apriori1;
    pair2_q  <= pair2;
  end

  // ==========================================================================
  // Stage three: LLR less a priori, scaled by three quarters, saturated
  // ==========================================================================

  logic signed [12:0] extrinsic_difference0;
  logic signed [12:0] extrinsic_difference1;
  logic signed [13:0] extrinsic_triple0;
  logic signed [13:0] extrinsic_triple1;
  logic signed [12:0] extrinsic_wide0;
  logic signed [12:0] extrinsic_wide1;
  logic        [7:0]  extrinsic_sat0;
  logic        [7:0]  extrinsic_sat1;

  assign extrinsic_difference0 = 13'(pair2_q[0]) - 13'(pair2_q[1]) - 13'($signed(apriori2[7:0]));
  assign extrinsic_difference1 = 13'(pair2_q[2]) - 13'(pair2_q[3]) - 13'($signed(apriori2[15:8]));

  assign extrinsic_triple0 = {extrinsic_difference0[12], extrinsic_difference0} + {extrinsic_difference0, 1'b0};
  assign extrinsic_triple1 = {extrinsic_difference1[12], extrinsic_difference1} + {extrinsic_difference1, 1'b0};

  // Arithmetic shift, so negative values round toward minus infinity
  assign extrinsic_wide0 = 13'(extrinsic_triple0 >>> 2);
  assign extrinsic_wide1 = 13'(extrinsic_triple1 >>> 2);

  assign extrinsic_sat0 = (extrinsic_wide0 > 13'sd127) ? 8'd127 : ((extrinsic_wide0 < -13'sd128) ? 8'h80 : extrinsic_wide0[7:0]);
  assign extrinsic_sat1 = (extrinsic_wide1 > 13'sd127) ? 8'd127 : ((extrinsic_wide1 < -13'sd128) ? 8'h80 : extrinsic_wide1[7:0]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= 1'b0;
    end else begin
      valid <= valid2;
    end
  end

  always_ff @(posedge clk) begin
    op_out     <= op2;
    extrinsic0 <= extrinsic_sat0;
    extrinsic1 <= extrinsic_sat1;
  end

endmodule
