// ============================================================================
// spec_rx_tb.sv  Spectrum parser and dispatch unit test
// ============================================================================

`timescale 1ns/1ps

module spec_rx_tb;

  import flint_pkg::*;

  localparam int MAX_WORDS  = 8192;
  localparam int MAX_BLOCKS = 32;
  localparam int TIMEOUT    = 100000;

  logic        clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        ports_quiet = 1'b0;

  logic [63:0] xf_spec_in_data = '0;
  logic        xf_spec_in_valid = 1'b0;
  logic        xf_spec_in_ready;
  logic        rx_wr_en;
  logic        rx_wr_buffer;
  logic [7:0]  rx_wr_addr;
  logic [63:0] rx_wr_data;
  logic        head_valid;
  logic        head_is_pilot;
  logic        head_buffer;
  param_set_t  head_params;
  logic        est_head_done = 1'b0;
  logic        apply_head_done = 1'b0;
  logic        est_rd_en = 1'b0;
  logic        apply_rd_en = 1'b0;
  logic [7:0]  rd_addr = '0;
  logic [63:0] rd_data;

  logic [63:0] stream   [MAX_WORDS];
  logic [67:0] blocks   [MAX_BLOCKS];
  logic [63:0] data     [MAX_BLOCKS * 256];
  logic [31:0] count    [2];
  string       directory;
  int          seed = 1;
  bit          steady;
  int          passed = 0;
  int          failed = 0;

  int          words;
  int          block_count;
  int          taken = 0;
  bit          took = 1'b0;
  int          consumed = 0;
  logic        quiet_seen = 1'b0;
  logic        reset_seen = 1'b0;
  int          first_take = -1;
  int          cycle = 0;
  int          beats_to_header = 0;
  int          held = 0;

  always #5 clk = ~clk;

  spec_rx dut (
    .clk              (clk),
    .core_rst_n       (core_rst_n),
    .ports_quiet      (ports_quiet),
    .xf_spec_in_data  (xf_spec_in_data),
    .xf_spec_in_valid (xf_spec_in_valid),
    .xf_spec_in_ready (xf_spec_in_ready),
    .rx_wr_en         (rx_wr_en),
    .rx_wr_buffer     (rx_wr_buffer),
    .rx_wr_addr       (rx_wr_addr),
    .rx_wr_data       (rx_wr_data),
    .head_valid       (head_valid),
    .head_is_pilot    (head_is_pilot),
    .head_buffer      (head_buffer),
    .head_params      (head_params),
    .est_head_done    (est_head_done),
    .apply_head_done  (apply_head_done)
  );

  rx_store received (
    .clk           (clk),
    .wr_en         (rx_wr_en),
    .wr_buffer     (rx_wr_buffer),
    .wr_addr       (rx_wr_addr),
    .wr_data       (rx_wr_data),
    .rd_buffer     (head_buffer),
    .est_rd_en     (est_rd_en),
    .est_rd_addr   (rd_addr),
    .apply_rd_en   (apply_rd_en),
    .apply_rd_addr (rd_addr),
    .rd_data       (rd_data)
  );

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      if (failed < 20) begin
        $display("FAIL %s", what);
      end
    end
  endtask

  // Input monitor
  always @(posedge clk) begin
    cycle <= cycle + 1;
    quiet_seen <= ports_quiet;
    took <= xf_spec_in_valid && xf_spec_in_ready;
    if (xf_spec_in_valid && xf_spec_in_ready) begin
      taken <= taken + 1;
      if (first_take < 0) begin
        first_take <= cycle;
      end
      if (steady && taken == 513) begin
        check(cycle - first_take == 513, "two blocks taken at one beat a cycle");
      end
    end
    if (!core_rst_n || quiet_seen) begin
      check(!xf_spec_in_ready, "ready low in reset and while quiet");
    end
  end

  // Received-buffer admission
  // The stream is parsed as taken, and a block holds its buffer from its
  // header until its done pulse.
  always @(posedge clk) begin
    reset_seen <= core_rst_n;
    if (reset_seen && core_rst_n && !quiet_seen && beats_to_header == 0 && held < 2) begin
      check(xf_spec_in_ready, $sformatf("ready high at a header with %0d buffers held", held));
    end
    if (xf_spec_in_valid && xf_spec_in_ready) begin
      if (beats_to_header > 0) begin
        beats_to_header--;
      end else begin
        check(held < 2, $sformatf("header %h taken with both received buffers held", xf_spec_in_data));
        case (xf_spec_in_data[63:62])
          HDR_DATA, HDR_PILOT: begin
            beats_to_header = 256;
            held++;
          end
          HDR_PARAMETER: begin
            beats_to_header = 1;
          end
          default: begin
          end
        endcase
      end
    end
    if (est_head_done || apply_head_done) begin
      held--;
    end
  end

  // Sender
  // A beat and its valid are held until taken.
  initial begin
    forever begin
      @(negedge clk);
      if (taken >= words) begin
        xf_spec_in_valid = 1'b0;
      end else if (!xf_spec_in_valid || took) begin
        xf_spec_in_valid = core_rst_n && (steady || $urandom_range(0, 99) < 70);
        xf_spec_in_data  = stream[taken];
      end
    end
  end

  // Quiet windows
  initial begin
    forever begin
      @(negedge clk);
      if (!steady && core_rst_n && $urandom_range(0, 999) < 5) begin
        ports_quiet = 1'b1;
        repeat ($urandom_range(1, 12)) @(negedge clk);
        ports_quiet = 1'b0;
      end
    end
  end

  // Consumer
  // Plays the estimator or the equalizer, reading the head buffer after
  // a random delay and then freeing it.
  initial begin
    if (!$value$plusargs("vectors=%s", directory)) begin
      directory = "build/front/vectors/spec_rx";
    end
    void'($value$plusargs("seed=%d", seed));
    steady = $test$plusargs("steady");
    void'($urandom(seed));
    $readmemh({directory, "/stream.hex"}, stream);
    $readmemh({directory, "/blocks.hex"}, blocks);
    $readmemh({directory, "/data.hex"}, data);
    $readmemh({directory, "/count.hex"}, count);
    words       = int'(count[0]);
    block_count = int'(count[1]);

    repeat (5) @(negedge clk);
    core_rst_n = 1'b1;

    for (int wait_cycles = 0; wait_cycles < TIMEOUT && consumed < block_count; wait_cycles++) begin
      @(negedge clk);
      if (head_valid) begin
        if (!steady) begin
          repeat ($urandom_range(0, 400)) @(negedge clk);
        end
        check(head_is_pilot == blocks[consumed][0], $sformatf("block %0d type", consumed));
        check(head_params.two_pass == blocks[consumed][1], $sformatf("block %0d pass count", consumed));
        check(head_params.noise_var == blocks[consumed][17:2], $sformatf("block %0d noise variance", consumed));
        check(head_params.taps == blocks[consumed][65:18], $sformatf("block %0d taps", consumed));
        check(head_buffer == consumed[0], $sformatf("block %0d buffer", consumed));
        for (int word = 0; word < 256; word++) begin
          est_rd_en   = head_is_pilot;
          apply_rd_en = !head_is_pilot;
          rd_addr     = word[7:0];
          @(negedge clk);
          check(rd_data == data[consumed * 256 + word],
                $sformatf("block %0d word %0d: got %h expected %h", consumed, word, rd_data,
                          data[consumed * 256 + word]));
        end
        est_rd_en       = 1'b0;
        apply_rd_en     = 1'b0;
        est_head_done   = head_is_pilot;
        apply_head_done = !head_is_pilot;
        @(negedge clk);
        est_head_done   = 1'b0;
        apply_head_done = 1'b0;
        consumed++;
      end
    end

    repeat (20) @(negedge clk);
    check(consumed == block_count, $sformatf("%0d of %0d blocks dispatched", consumed, block_count));
    check(taken == words, $sformatf("%0d of %0d beats taken", taken, words));
    check(!head_valid, "no block left after the stream");
    check(xf_spec_in_ready, "ready high with both buffers free");
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
