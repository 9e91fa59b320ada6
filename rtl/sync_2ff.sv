// ============================================================================
// sync_2ff.sv  Two-flop synchronizer with asynchronous clear
// ============================================================================

module sync_2ff (
  input  logic clk,
  input  logic clear_n,
  input  logic d,
  output logic q
);

  logic first_qn;

  // The kit flops have only an inverted output, so the first stage is cleared
  // and the second is set. Then q equals d two edges later and reads 0 in clear.
  (* keep *)
  DFFASRHQNx1_ASAP7_75t_R u_first (
    .CLK    (clk),
    .D      (d),
    .RESETN (clear_n),
    .SETN   (1'b1),
    .QN     (first_qn)
  );

  (* keep *)
  DFFASRHQNx1_ASAP7_75t_R u_second (
    .CLK    (clk),
    .D      (first_qn),
    .RESETN (1'b1),
    .SETN   (clear_n),
    .QN     (q)
  );

endmodule
