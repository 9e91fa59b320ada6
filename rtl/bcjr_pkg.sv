// ============================================================================
// bcjr_pkg.sv  Detector operation and slot context types
// ============================================================================

package bcjr_pkg;

  // One step of one slot as it travels the detector pipeline
  typedef struct packed {
    logic       valid;
    logic       prefetch;
    logic       slot;
    logic       second;
    logic       busy;
    logic       rail;
    logic       pass2;
    logic       request;
    logic [7:0] step;
  } op_t;

  // Per-slot values that the pipeline reads for the running rail-pass
  typedef struct packed {
    logic [1:0]        buffer;
    logic [2:0]        shift;
    logic [12:0]       base;
    logic [5:0][9:0]   triple;
    logic [5:0][7:0]   taps;
  } slot_ctx_t;

  // Tap times symbol code, h * c for c = 0 to 3
  function automatic logic signed [9:0] tap_code(input logic [7:0] tap, input logic [9:0] triple, input logic [1:0] code);
    logic signed [9:0] single;
    single = {{2{tap[7]}}, tap};
    case (code)
      2'd0:    tap_code = 10'sd0;
      2'd1:    tap_code = single;
      2'd2:    tap_code = single <<< 1;
      default: tap_code = triple;
    endcase
  endfunction

  // A priori cost of input code u
  function automatic logic [8:0] branch_cost(input logic [15:0] apriori, input logic [1:0] code);
    logic signed [8:0] la0;
    logic signed [8:0] la1;
    logic        [8:0] cost0;
    logic        [8:0] cost1;
    la0 = {apriori[7], apriori[7:0]};
    la1 = {apriori[15], apriori[15:8]};
    if (code[1]) begin
      cost0 = la0[8] ? 9'd0 : la0;
    end else begin
      cost0 = la0[8] ? -la0 : 9'd0;
    end
    if (code[1] ^ code[0]) begin
      cost1 = la1[8] ? 9'd0 : la1;
    end else begin
      cost1 = la1[8] ? -la1 : 9'd0;
    end
    branch_cost = cost0 + cost1;
  endfunction

endpackage
