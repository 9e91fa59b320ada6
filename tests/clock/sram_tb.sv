// ============================================================================
// sram_tb.sv  SRAM wrappers on the behavioural macro models
// ============================================================================

`timescale 1ns/1ps

module sram_tb;

  logic        clk;
  logic        ce;
  logic        we;
  logic [7:0]  addr;
  logic [63:0] wdata;
  logic [63:0] rdata_wide;
  logic [63:0] rdata_half;
  logic [31:0] rdata_metric;
  int          passed;
  int          failed;

  sram_256x64 u_wide (
    .clk   (clk),
    .ce    (ce),
    .we    (we),
    .addr  (addr),
    .wdata (wdata),
    .rdata (rdata_wide)
  );

  sram_128x64 u_half (
    .clk   (clk),
    .ce    (ce),
    .we    (we),
    .addr  (addr[6:0]),
    .wdata (wdata),
    .rdata (rdata_half)
  );

  sram_256x32 u_metric (
    .clk   (clk),
    .ce    (ce),
    .we    (we),
    .addr  (addr),
    .wdata (wdata[31:0]),
    .rdata (rdata_metric)
  );

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL at %0.3f ns: %s", $realtime, what);
    end
  endtask

  task automatic access(input logic enable, input logic write, input logic [7:0] address, input logic [63:0] data);
    @(negedge clk);
    ce    = enable;
    we    = write;
    addr  = address;
    wdata = data;
    @(posedge clk);
    #0.1;
  endtask

  function automatic logic [63:0] pattern(input int index);
    return {32'(index * 32'h9e3779b9), 32'(index ^ 32'h5a5a0f0f)};
  endfunction

  function automatic logic [31:0] pattern_low(input int index);
    logic [63:0] word;
    word = pattern(index);
    return word[31:0];
  endfunction

  always #0.625 clk = ~clk;

  initial begin
    clk    = 1'b0;
    passed = 0;
    failed = 0;
    ce     = 1'b0;
    we     = 1'b0;

    // Fill, then read back
    for (int index = 0; index < 128; index++) access(1'b1, 1'b1, 8'(index), pattern(index));
    for (int index = 0; index < 128; index++) begin
      access(1'b1, 1'b0, 8'(index), '0);
      check(rdata_wide == pattern(index) && rdata_half == pattern(index) &&
            rdata_metric == pattern_low(index), $sformatf("read of word %0d", index));
    end

    // A write replaces the word and returns the old one
    access(1'b1, 1'b1, 8'd5, 64'h0);
    check(rdata_wide == pattern(5) && rdata_half == pattern(5) && rdata_metric == pattern_low(5),
          "write does not return the old word");
    access(1'b1, 1'b0, 8'd5, '1);
    check(rdata_wide == 64'h0 && rdata_half == 64'h0 && rdata_metric == 32'h0, "write did not replace the word");

    // Disabled cycles change nothing
    access(1'b1, 1'b0, 8'd9, '0);
    access(1'b0, 1'b1, 8'd9, '1);
    check(rdata_wide == pattern(9), "rd_out moved with ce_in low");
    access(1'b1, 1'b0, 8'd9, '0);
    check(rdata_wide == pattern(9) && rdata_metric == pattern_low(9), "write with ce_in low took effect");

    $display("sram_tb: %0d passed, %0d failed", passed, failed);
    if (failed == 0 && passed > 100) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
