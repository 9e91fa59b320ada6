// ============================================================================
// branch_cap.sv  Scaled channel metric capped at 255
// ============================================================================

module branch_cap (
  input  logic [16:0] square,
  input  logic        big,
  input  logic [13:0] threshold,
  input  logic [2:0]  shift,
  output logic [7:0]  metric
);

  logic [16:0] scaled;
  logic        cap;

  // The threshold is 255 << shift, so the compare runs beside the shifter.
  // Bit 7 of 255 << shift is set for every shift, so the port carries the
  // other 14 bits (14:8 and 6:0) and bit 7 is formed here.
  assign scaled = square >> shift;
  assign cap    = big | (square >= {2'd0, threshold[13:7], 1'b1, threshold[6:0]});
  assign metric = scaled[7:0] | {8{cap}};

endmodule
