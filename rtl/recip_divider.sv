// ============================================================================
// recip_divider.sv  Pipelined reciprocal floor(2^32 / D), two bits a stage
// ============================================================================

module recip_divider (
  input  logic        clk,
  input  logic [22:0] divisor,
  output logic [22:0] reciprocal
);

  // The divisor is at least 1024, so the quotient fits 23 bits and the
  // first partial remainder is 2^32 >> 23 = 512. The divisor is
  // registered, then twelve stages take two quotient bits each (one in
  // the last), so the result appears 13 cycles after its divisor.
  localparam int STAGES = 12;

  // Each stage's registers are declared inside its generate block, so that
  // every flop keeps a name of its own through synthesis.
  logic [22:0] divisor_held;

  // One restoring step: quotient bit and new remainder
  function automatic logic [23:0] divide_step(input logic [22:0] remainder, input logic [22:0] divisor_value);
    logic [23:0] difference;
    difference = {remainder, 1'b0} - {1'b0, divisor_value};
    if (difference[23]) begin
      divide_step = {1'b0, remainder[21:0], 1'b0};
    end else begin
      divide_step = {1'b1, difference[22:0]};
    end
  endfunction

  always_ff @(posedge clk) begin
    divisor_held <= divisor;
  end

  for (genvar stage = 0; stage < STAGES; stage++) begin : pipeline

    logic [22:0] divisor_in;
    logic [22:0] remainder_in;
    logic [22:0] quotient_in;
    logic [23:0] high_step;
    logic [23:0] low_step;
    logic [22:0] divisor_q;
    logic [22:0] remainder_q;
    logic [22:0] quotient_q;

    if (stage == 0) begin : first
      assign divisor_in   = divisor_held;
      assign remainder_in = 23'd512;
      assign quotient_in  = 23'd0;
    end else begin : later
      assign divisor_in   = pipeline[stage-1].divisor_q;
      assign remainder_in = pipeline[stage-1].remainder_q;
      assign quotient_in  = pipeline[stage-1].quotient_q;
    end

    assign high_step = divide_step(remainder_in, divisor_in);
    assign low_step  = divide_step(high_step[22:0], divisor_in);

    if (stage < STAGES - 1) begin : pair
      always_ff @(posedge clk) begin
        divisor_q   <= divisor_in;
        remainder_q <= low_step[22:0];
        quotient_q  <= {quotient_in[20:0], high_step[23], low_step[23]};
      end
    end else begin : single
      // The last stage needs neither divisor nor remainder
      assign divisor_q   = '0;
      assign remainder_q = '0;
      always_ff @(posedge clk) begin
        quotient_q <= {quotient_in[21:0], high_step[23]};
      end
    end

  end

  assign reciprocal = pipeline[STAGES-1].quotient_q;

endmodule
