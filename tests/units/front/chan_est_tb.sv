// ============================================================================
// chan_est_tb.sv  Channel estimate and weight unit test
// ============================================================================

`timescale 1ns/1ps

module chan_est_tb;

  import flint_pkg::*;

  localparam int MAX_PILOTS = 16;
  localparam int TIMEOUT    = 2000;

  logic        clk = 1'b0;
  logic        core_rst_n = 1'b0;

  logic        head_valid = 1'b0;
  logic        head_buffer = 1'b0;
  param_set_t  head_params = PARAM_RESET;
  logic        head_done;
  logic        rx_rd_en;
  logic [7:0]  rx_rd_addr;
  logic [63:0] rx_rd_data;
  logic        rx_wr_en = 1'b0;
  logic [7:0]  rx_wr_addr = '0;
  logic [63:0] rx_wr_data = '0;
  logic        wgt_wr_en;
  logic [7:0]  wgt_wr_addr;
  logic [63:0] wgt_wr_data;
  logic        bench_rd_en = 1'b0;
  logic [7:0]  bench_rd_addr = '0;
  logic [63:0] wgt_rd_data;
  logic        weights_valid;

  logic [63:0] pilots   [MAX_PILOTS * 256];
  logic [15:0] noise    [MAX_PILOTS];
  logic [63:0] expected [MAX_PILOTS * 256];
  logic [31:0] count    [1];
  string       directory;
  int          passed = 0;
  int          failed = 0;
  int          done_count = 0;
  int          latency;

  always #5 clk = ~clk;

  chan_est dut (
    .clk           (clk),
    .core_rst_n    (core_rst_n),
    .head_valid    (head_valid),
    .head_is_pilot (1'b1),
    .head_params   (head_params),
    .head_done     (head_done),
    .rx_rd_en      (rx_rd_en),
    .rx_rd_addr    (rx_rd_addr),
    .rx_rd_data    (rx_rd_data),
    .wgt_wr_en     (wgt_wr_en),
    .wgt_wr_addr   (wgt_wr_addr),
    .wgt_wr_data   (wgt_wr_data),
    .weights_valid (weights_valid)
  );

  rx_store received (
    .clk           (clk),
    .wr_en         (rx_wr_en),
    .wr_buffer     (head_buffer),
    .wr_addr       (rx_wr_addr),
    .wr_data       (rx_wr_data),
    .rd_buffer     (head_buffer),
    .est_rd_en     (rx_rd_en),
    .est_rd_addr   (rx_rd_addr),
    .apply_rd_en   (1'b0),
    .apply_rd_addr (8'd0),
    .rd_data       (rx_rd_data)
  );

  wgt_store weight_memory (
    .clk     (clk),
    .wr_en   (wgt_wr_en),
    .wr_addr (wgt_wr_addr),
    .wr_data (wgt_wr_data),
    .rd_en   (bench_rd_en),
    .rd_addr (bench_rd_addr),
    .rd_data (wgt_rd_data)
  );

  always @(posedge clk) begin
    if (head_done) begin
      done_count <= done_count + 1;
    end
  end

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %s", what);
    end
  endtask

  initial begin
    if (!$value$plusargs("vectors=%s", directory)) begin
      directory = "build/front/vectors/chan_est";
    end
    $readmemh({directory, "/pilots.hex"}, pilots);
    $readmemh({directory, "/noise.hex"}, noise);
    $readmemh({directory, "/weights.hex"}, expected);
    $readmemh({directory, "/count.hex"}, count);

    repeat (4) @(negedge clk);
    core_rst_n = 1'b1;
    @(negedge clk);
    check(weights_valid == 1'b0, "weights_valid low after reset");

    for (int pilot = 0; pilot < int'(count[0]); pilot++) begin

      // Pilot into the received buffer
      head_buffer = pilot[0];
      for (int word = 0; word < 256; word++) begin
        rx_wr_en   = 1'b1;
        rx_wr_addr = word[7:0];
        rx_wr_data = pilots[pilot * 256 + word];
        @(negedge clk);
      end
      rx_wr_en = 1'b0;
      @(negedge clk);

      // Dispatch and wait for the weights
      head_params.noise_var = noise[pilot];
      head_valid = 1'b1;
      latency = 0;
      while (!head_done && latency < TIMEOUT) begin
        @(negedge clk);
        latency++;
      end
      check(head_done, $sformatf("pilot %0d finishes", pilot));
      @(negedge clk);
      head_valid = 1'b0;
      check(weights_valid, $sformatf("weights_valid after pilot %0d", pilot));
      check(done_count == pilot + 1, $sformatf("one done pulse for pilot %0d", pilot));
      $display("pilot %0d: head_valid to head_done %0d cycles", pilot, latency);

      // Weights back
      for (int word = 0; word < 256; word++) begin
        bench_rd_en   = 1'b1;
        bench_rd_addr = word[7:0];
        @(negedge clk);
        check(wgt_rd_data == expected[pilot * 256 + word],
              $sformatf("pilot %0d word %0d: got %h expected %h", pilot, word,
                        wgt_rd_data, expected[pilot * 256 + word]));
      end
      bench_rd_en = 1'b0;
      repeat (3) @(negedge clk);
      check(done_count == pilot + 1, "no extra done pulse");
    end

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
