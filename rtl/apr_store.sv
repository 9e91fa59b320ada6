// ============================================================================
// apr_store.sv  A priori store, one macro per slot and rail
// ============================================================================

module apr_store (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             wr_en,
  input  logic [1:0]       wr_macro,
  input  logic [7:0]       wr_addr,
  input  logic [31:0]      wr_data,
  input  logic             rd1_en,
  input  logic [1:0]       rd1_macro,
  input  logic [7:0]       rd1_addr,
  input  logic             rd2_en,
  input  logic [1:0]       rd2_macro,
  input  logic [7:0]       rd2_addr,
  output logic [3:0][31:0] rd_data
);

  for (genvar macro = 0; macro < 4; macro++) begin : g_macro
    logic write;
    logic read1;
    logic read2;

    assign write = wr_en & (wr_macro == 2'(macro));
    assign read1 = rd1_en & (rd1_macro == 2'(macro));
    assign read2 = rd2_en & (rd2_macro == 2'(macro));

    sram_256x32 u_sram (
      .clk   (clk),
      .ce    (write | read1 | read2),
      .we    (write),
      .addr  (write ? wr_addr : (read1 ? rd1_addr : rd2_addr)),
      .wdata (wr_data),
      .rdata (rd_data[macro])
    );

    // One access per macro and cycle
    always_ff @(posedge clk) begin
      if (rst_n) begin
        assert (32'(write) + 32'(read1) + 32'(read2) <= 1);
      end
    end
  end

endmodule
