// ============================================================================
// wgt_store.sv  Weight memory, two weights a word
// ============================================================================

module wgt_store (
  input  logic        clk,

  input  logic        wr_en,
  input  logic [7:0]  wr_addr,
  input  logic [63:0] wr_data,

  input  logic        rd_en,
  input  logic [7:0]  rd_addr,
  output logic [63:0] rd_data
);

  sram_256x64 macro (
    .clk   (clk),
    .ce    (wr_en | rd_en),
    .we    (wr_en),
    .addr  (wr_en ? wr_addr : rd_addr),
    .wdata (wr_data),
    .rdata (rd_data)
  );

  always_ff @(posedge clk) begin
    no_collision : assert ((wr_en & rd_en) !== 1'b1);
  end

endmodule
