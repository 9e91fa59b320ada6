// ============================================================================
// load_flop.sv  Flop loaded asynchronously while load_n is low
// ============================================================================

module load_flop (
  input  logic clk,
  input  logic load_n,
  input  logic load_value,
  input  logic d,
  output logic q
);

  logic value_n;
  logic set_n;
  logic reset_n;
  logic d_n;

  // Load pins
  // Kit gates are kept here because a hazard on either pin would corrupt the
  // flop. With load_n high both pins stay high whatever load_value does.
  (* keep *)
  INVx1_ASAP7_75t_R u_value_inv (
    .A (load_value),
    .Y (value_n)
  );

  (* keep *)
  OR2x2_ASAP7_75t_R u_set_or (
    .A (load_n),
    .B (load_value),
    .Y (set_n)
  );

  (* keep *)
  OR2x2_ASAP7_75t_R u_reset_or (
    .A (load_n),
    .B (value_n),
    .Y (reset_n)
  );

  // Flop with inverted output
  assign d_n = ~d;

  (* keep *)
  DFFASRHQNx1_ASAP7_75t_R u_flop (
    .CLK    (clk),
    .D      (d_n),
    .RESETN (reset_n),
    .SETN   (set_n),
    .QN     (q)
  );

endmodule
