// ============================================================================
// port_flop.sv  Port register cleared asynchronously by the core reset
// ============================================================================

module port_flop #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             clear_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  // Maps to DFFASRHQNx1, which has no scan form, so these stay off the chains
  always_ff @(posedge clk or negedge clear_n) begin
    if (!clear_n) begin
      q <= '0;
    end else begin
      q <= d;
    end
  end

endmodule
