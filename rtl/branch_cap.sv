// ============================================================================
// branch_cap.sv  Scaled branch metric capped at 255 less the cost
// ============================================================================

module branch_cap (
  input  logic [16:0] square,
  input  logic        big,
  input  logic [7:0]  cost,
  input  logic [14:0] threshold,
  input  logic [2:0]  shift,
  output logic [7:0]  metric
);

  logic [16:0] scaled;
  logic        cap;

  // The sum cost + metric saturates exactly when square >> shift reaches 255 - cost
  assign scaled = square >> shift;
  assign cap    = big | (square >= {2'd0, threshold});
  assign metric = cap ? ~cost : scaled[7:0];

endmodule
