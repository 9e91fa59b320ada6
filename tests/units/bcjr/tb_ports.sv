// ============================================================================
// tb_ports.sv  Extrinsic and a priori port units, credits and discards
// ============================================================================

module tb_ports;
  import flint_pkg::*;

  parameter int STATES = 8;

  logic clk = 1'b0;
  logic clock_run = 1'b1;
  logic rst_n = 1'b0;
  logic ports_quiet = 1'b0;
  int   errors = 0;
  int   cycle = 0;

  always #1 clk = clock_run ? ~clk : clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  task automatic check(input logic condition, input string what);
    if (!condition) begin
      $display("ERROR cycle %0d: %s", cycle, what);
      errors = errors + 1;
    end
  endtask

  // ==========================================================================
  // Extrinsic side
  // ==========================================================================

  logic         push = 1'b0;
  logic [41:0]  push_data = '0;
  logic         push_last = 1'b0;
  logic         reserve = 1'b0;
  logic         room;
  logic [41:0]  dec_ext_data;
  logic         dec_ext_valid;
  logic         dec_ext_credit = 1'b0;
  logic         request_done;
  logic [1:0]   request_index;

  ext_tx u_ext (.*);

  int sent = 0;
  int requests_done = 0;
  logic [41:0] last_data;
  logic quiet_last = 1'b0;

  always @(posedge clk) begin
    quiet_last <= ports_quiet;
    if (dec_ext_valid) begin
      sent <= sent + 1;
      last_data <= dec_ext_data;
      check(!quiet_last, "extrinsic beat offered while quiet");
    end
    if (request_done) begin
      requests_done <= requests_done + 1;
    end
  end

  // ==========================================================================
  // A priori side
  // ==========================================================================

  logic [32:0]  dec_apr_data = '0;
  logic         dec_apr_valid = 1'b0;
  logic         dec_apr_credit;
  logic         request_push = 1'b0;
  logic [1:0]   push_index = '0;
  logic [3:0]   complete;
  logic         consume = 1'b0;
  logic [1:0]   consume_index = '0;
  logic         wr_en;
  logic [1:0]   wr_macro;
  logic [7:0]   wr_addr;
  logic [31:0]  wr_data;

  apr_rx u_apr (
    .clk (clk), .rst_n (rst_n), .ports_quiet (ports_quiet),
    .dec_apr_data (dec_apr_data), .dec_apr_valid (dec_apr_valid), .dec_apr_credit (dec_apr_credit),
    .request_push (request_push), .request_index (push_index), .complete (complete),
    .consume (consume), .consume_index (consume_index),
    .wr_en (wr_en), .wr_macro (wr_macro), .wr_addr (wr_addr), .wr_data (wr_data)
  );

  int credits_back = 0;
  int writes = 0;
  logic [1:0] write_macro_seen;
  logic [7:0] write_addr_seen;
  logic [31:0] write_data_seen;

  always @(posedge clk) begin
    if (dec_apr_credit) begin
      credits_back <= credits_back + 1;
      check(!quiet_last, "a priori credit while quiet");
    end
    if (wr_en) begin
      writes <= writes + 1;
      write_macro_seen <= wr_macro;
      write_addr_seen  <= wr_addr;
      write_data_seen  <= wr_data;
      check(wr_data == {8'(wr_addr), 8'(wr_addr), 6'd0, wr_macro, 8'h5a}, "a priori word or address");
    end
  end

  task automatic apr_beat(input logic [1:0] macro, input int index, input logic last);
    dec_apr_data  <= {last, 8'(index), 8'(index), 6'd0, macro, 8'h5a};
    dec_apr_valid <= 1'b1;
    @(posedge clk);
    dec_apr_valid <= 1'b0;
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    int previous;

    repeat (3) @(posedge clk);
    check(!dec_ext_valid && !dec_apr_credit, "port outputs high in reset");
    rst_n <= 1'b1;
    @(posedge clk);

    // Sixteen credits after reset, then the FIFO waits
    for (int beat = 0; beat < 20; beat++) begin
      reserve   <= 1'b1;
      push      <= 1'b1;
      push_data <= 42'(beat) | (42'(beat == 19) << 41) | (42'd1 << 39);
      push_last <= beat == 19;
      @(posedge clk);
    end
    reserve <= 1'b0;
    push    <= 1'b0;
    repeat (10) @(posedge clk);
    check(sent == 16, $sformatf("%0d beats sent on 16 credits", sent));
    check(u_ext.count == 5'd4 && room, "four beats held without credits");

    // A credit in the cycle of a beat leaves the count unchanged
    dec_ext_credit <= 1'b1;
    @(posedge clk);
    dec_ext_credit <= 1'b0;
    repeat (3) @(posedge clk);
    check(sent == 17, "one beat for one credit");
    dec_ext_credit <= 1'b1;
    repeat (3) @(posedge clk);
    dec_ext_credit <= 1'b0;
    repeat (5) @(posedge clk);
    check(sent == 20, "all beats sent");
    check(last_data[18:0] == 19'd19 && requests_done == 1, "last request beat opens the return");
    check(room, "room after sends");

    // Quiet window: beats are held, not dropped
    previous = sent;
    for (int beat = 0; beat < 4; beat++) begin
      reserve   <= 1'b1;
      push      <= 1'b1;
      push_data <= 42'(100 + beat);
      push_last <= 1'b0;
      @(posedge clk);
    end
    reserve <= 1'b0;
    push    <= 1'b0;
    ports_quiet <= 1'b1;
    dec_ext_credit <= 1'b1;
    repeat (4) @(posedge clk);
    dec_ext_credit <= 1'b0;
    repeat (10) @(posedge clk);
    check(sent - previous <= 4, "beats lost or repeated");
    previous = sent;
    repeat (10) @(posedge clk);
    check(sent == previous, "beats sent while quiet");
    ports_quiet <= 1'b0;
    repeat (10) @(posedge clk);
    check(sent == 24 && last_data[7:0] == 8'd103, "held beats sent after the quiet window");

    // A priori beat with no request: dropped, credit returned
    previous = credits_back;
    apr_beat(2'd0, 0, 1'b0);
    repeat (4) @(posedge clk);
    check(writes == 0 && credits_back == previous + 1, "unrequested beat");

    // Two requests: rails fill their macros in request order
    request_push <= 1'b1;
    push_index   <= 2'd2;
    @(posedge clk);
    push_index   <= 2'd1;
    @(posedge clk);
    request_push <= 1'b0;
    for (int beat = 0; beat < 256; beat++) begin
      apr_beat(2'd2, beat, beat == 255);
    end
    repeat (3) @(posedge clk);
    check(writes == 256 && complete == 4'b0100, "first requested rail");
    for (int beat = 0; beat < 258; beat++) begin
      apr_beat(2'd1, beat, 1'b0);
    end
    repeat (3) @(posedge clk);
    check(writes == 512 && complete == 4'b0100, "beats past the 256th are dropped");
    apr_beat(2'd1, 0, 1'b1);
    repeat (3) @(posedge clk);
    check(writes == 512 && complete == 4'b0110, "last bit completes the rail");

    // An early last bit completes the rail
    request_push <= 1'b1;
    push_index   <= 2'd3;
    @(posedge clk);
    request_push <= 1'b0;
    for (int beat = 0; beat < 100; beat++) begin
      apr_beat(2'd3, beat, beat == 99);
    end
    repeat (3) @(posedge clk);
    check(complete == 4'b1110 && write_addr_seen == 8'd99, "early last bit");
    consume       <= 1'b1;
    consume_index <= 2'd2;
    @(posedge clk);
    consume <= 1'b0;
    @(posedge clk);
    check(complete == 4'b1010, "consume clears one rail");

    // Credits due while quiet are held and sent afterwards
    repeat (10) @(posedge clk);
    previous = credits_back;
    ports_quiet <= 1'b1;
    apr_beat(2'd0, 0, 1'b0);
    apr_beat(2'd0, 0, 1'b0);
    apr_beat(2'd0, 0, 1'b0);
    repeat (6) @(posedge clk);
    check(credits_back == previous, "credit while quiet");
    ports_quiet <= 1'b0;
    repeat (8) @(posedge clk);
    check(credits_back == previous + 3, "held credits returned");
    check(credits_back == 1 + 256 + 258 + 1 + 100 + 3, "one credit per beat");

    // Reset with the clock stopped: outputs low and sixteen credits at once
    for (int beat = 0; beat < 3; beat++) begin
      reserve   <= 1'b1;
      push      <= 1'b1;
      push_data <= 42'(200 + beat);
      @(posedge clk);
    end
    reserve <= 1'b0;
    push    <= 1'b0;
    apr_beat(2'd0, 0, 1'b0);
    @(negedge clk);
    clock_run = 1'b0;
    #3;
    rst_n = 1'b0;
    #1;
    check(!dec_ext_valid && !dec_apr_credit && u_ext.credits == 5'd16, "asynchronous reset of the port registers");
    #3;
    clock_run = 1'b1;
    repeat (4) @(posedge clk);
    check(!dec_ext_valid && !dec_apr_credit, "ports quiet in reset");
    rst_n <= 1'b1;
    @(posedge clk);
    check(!dec_ext_valid, "first cycle after reset");

    $display("RESULT %s errors %0d", errors == 0 ? "PASS" : "FAIL", errors);
    $finish;
  end

endmodule
