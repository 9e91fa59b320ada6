// ============================================================================
// sram_model.sv  Behavioural single-port SRAMs for detector unit tests
// ============================================================================

module sram_256x32 (
  input  logic         clk,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [31:0]  wdata,
  output logic [31:0]  rdata
);

  logic [31:0] memory [256];
  logic        read_last;
  logic [31:0] read_word;

  // Read data is defined only in the cycle after a read; other cycles show noise
  always_ff @(posedge clk) begin
    read_last <= ce & ~we;
    if (ce && we) begin
      memory[addr] <= wdata;
    end
    if (ce && !we) begin
      read_word <= memory[addr];
    end
  end

  assign rdata = read_last ? read_word : 32'hdead_beef ^ {addr, addr, addr, addr};

endmodule
