// ============================================================================
// fakeram7_256x32.sv  Behavioural model of the 256x32 kit SRAM
// ============================================================================

module fakeram7_256x32 (
  output reg  [31:0] rd_out,
  input  wire [7:0]  addr_in,
  input  wire        we_in,
  input  wire [31:0] wd_in,
  input  wire        clk,
  input  wire        ce_in
);

  reg [31:0] mem [0:255];

  // Read before write
  // A write replaces the word, and the read port takes the old one. With
  // ce_in low rd_out holds, but readers may rely on it only after a read.
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
      rd_out <= mem[addr_in];
    end
  end

endmodule
