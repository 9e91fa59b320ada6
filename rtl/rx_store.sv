// ============================================================================
// rx_store.sv  Two received-spectrum buffers, one block each
// ============================================================================

module rx_store (
  input  logic        clk,

  input  logic        wr_en,
  input  logic        wr_buffer,
  input  logic [7:0]  wr_addr,
  input  logic [63:0] wr_data,

  input  logic        rd_buffer,
  input  logic        est_rd_en,
  input  logic [7:0]  est_rd_addr,
  input  logic        apply_rd_en,
  input  logic [7:0]  apply_rd_addr,
  output logic [63:0] rd_data
);

  logic        rd_en;
  logic [7:0]  rd_addr;
  logic        rd_buffer_last;
  logic [63:0] macro_rd_data [2];

  // Read requests
  // Only the unit that owns the head buffer reads, so the two requests
  // never meet.
  assign rd_en   = est_rd_en | apply_rd_en;
  assign rd_addr = est_rd_en ? est_rd_addr : apply_rd_addr;

  always_ff @(posedge clk) begin
    if (rd_en) begin
      rd_buffer_last <= rd_buffer;
    end
  end

  assign rd_data = macro_rd_data[rd_buffer_last];

  // Macros
  for (genvar buffer = 0; buffer < 2; buffer++) begin : bank

    logic write_hit;
    logic read_hit;

    assign write_hit = wr_en & (wr_buffer == buffer);
    assign read_hit  = rd_en & (rd_buffer == buffer);

    sram_256x64 macro (
      .clk   (clk),
      .ce    (write_hit | read_hit),
      .we    (write_hit),
      .addr  (write_hit ? wr_addr : rd_addr),
      .wdata (wr_data),
      .rdata (macro_rd_data[buffer])
    );

    always_ff @(posedge clk) begin
      no_collision : assert ((write_hit & read_hit) !== 1'b1);
    end

  end

  always_ff @(posedge clk) begin
    one_reader : assert ((est_rd_en & apply_rd_en) !== 1'b1);
  end

endmodule
