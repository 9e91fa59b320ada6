// ============================================================================
// eq_store.sv  Six equalized half-block memories
// ============================================================================

module eq_store (
  input  logic             clk,

  input  logic             eq_wr_en,
  input  logic [2:0]       eq_wr_macro,
  input  logic [6:0]       eq_wr_addr,
  input  logic [63:0]      eq_wr_data,

  input  logic [5:0]       eq_rd_ce,
  input  logic [5:0][6:0]  eq_rd_addr,
  output logic [5:0][63:0] eq_rd_data
);

  // Macro 2b+h holds half h of buffer b
  for (genvar index = 0; index < 6; index++) begin : bank

    logic write_hit;

    assign write_hit = eq_wr_en & (eq_wr_macro == index);

    sram_128x64 macro (
      .clk   (clk),
      .ce    (write_hit | eq_rd_ce[index]),
      .we    (write_hit),
      .addr  (write_hit ? eq_wr_addr : eq_rd_addr[index]),
      .wdata (eq_wr_data),
      .rdata (eq_rd_data[index])
    );

    always_ff @(posedge clk) begin
      no_collision : assert ((write_hit & eq_rd_ce[index]) !== 1'b1);
    end

  end

endmodule
