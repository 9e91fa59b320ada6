// ============================================================================
// branch_square.sv  Squared error magnitude of one branch
// ============================================================================

module branch_square (
  input  logic signed [14:0] error,
  input  logic               low_zero,
  output logic        [16:0] square,
  output logic               big
);

  logic [14:0] magnitude;
  logic        adjust;
  logic [3:0]  high;
  logic [3:0]  low;
  logic [7:0]  high_square;
  logic [7:0]  low_square;
  logic [7:0]  mixed;
  logic [16:0] correction;

  // |e| >> 4 is the one's complement of e >> 4 for a negative e, plus one when e is a multiple of 16
  assign magnitude = error[14] ? ~error : error;
  assign adjust    = error[14] & low_zero;
  assign big       = |magnitude[14:8];

  // Square of magnitude + adjust, split in nibbles
  assign high        = magnitude[7:4];
  assign low         = magnitude[3:0];
  assign high_square = high * high;
  assign low_square  = low * low;
  assign mixed       = high * low;
  assign correction  = adjust ? {8'd0, magnitude[7:0], 1'b1} : 17'd0;
  assign square      = {1'b0, high_square, low_square} + {4'd0, mixed, 5'd0} + correction;

endmodule
