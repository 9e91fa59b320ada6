// ============================================================================
// cell_models.sv  Behavioural models of the kit cells in use
// ============================================================================

// Written from the Liberty functions for simulators without UDP support.
// Every state element starts at a random value under Verilator.

module DFFASRHQNx1_ASAP7_75t_R (
  output logic QN,
  input  logic D,
  input  logic RESETN,
  input  logic SETN,
  input  logic CLK
);

  logic state;
  bit   start = 1'b0;
  bit   started = 1'b0;

  // The start event applies a set or reset that is already low at time 0
  initial start = 1'b1;

  always @(posedge CLK or negedge SETN or negedge RESETN or posedge start) begin
    if (!SETN) begin
      state <= 1'b1;
    end else if (!RESETN) begin
      state <= 1'b0;
    end else if (started) begin
      state <= D;
    end
    started <= 1'b1;
  end

  assign QN = ~state;

endmodule

module ICGx2_ASAP7_75t_SL (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);

  logic open;

  always_latch begin
    if (!CLK) begin
      open = ENA | SE;
    end
  end

  assign GCLK = CLK & open;

endmodule

module OR2x2_ASAP7_75t_SL (
  output logic Y,
  input  logic A,
  input  logic B
);

  assign Y = A | B;

endmodule

module OR2x2_ASAP7_75t_R (
  output logic Y,
  input  logic A,
  input  logic B
);

  assign Y = A | B;

endmodule

module INVx1_ASAP7_75t_R (
  output logic Y,
  input  logic A
);

  assign Y = ~A;

endmodule
