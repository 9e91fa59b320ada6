// ============================================================================
// reset_sync.sv  Reset synchronizer, asynchronous assertion
// ============================================================================

module reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic rst_sync_n
);

  sync_2ff u_sync (
    .clk     (clk),
    .clear_n (rst_n),
    .d       (1'b1),
    .q       (rst_sync_n)
  );

endmodule
