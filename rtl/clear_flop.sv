// ============================================================================
// clear_flop.sv  Kit flop with asynchronous clear
// ============================================================================

module clear_flop (
  input  logic clk,
  input  logic clear_n,
  input  logic d,
  output logic q
);

  logic d_n;

  // Set while cleared, so the inverted output reads 0
  assign d_n = ~d;

  (* keep *)
  DFFASRHQNx1_ASAP7_75t_R u_flop (
    .CLK    (clk),
    .D      (d_n),
    .RESETN (1'b1),
    .SETN   (clear_n),
    .QN     (q)
  );

endmodule
