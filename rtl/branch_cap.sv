// ============================================================================
// branch_cap.sv  Scaled channel metric capped at 255
// ============================================================================

module branch_cap (
  input  logic [16:0] square,
  input  logic        big,
  input  logic [14:0] threshold,
  input  logic [2:0]  shift,
  output logic [7:0]  metric
);

  logic [16:0] scaled;
  logic        cap;

  // The threshold is 255 << shift, so the compare runs beside the shifter
  assign scaled = square >> shift;
  assign cap    = big | (square >= {2'd0, threshold});
  assign metric = scaled[7:0] | {8{cap}};

endmodule
