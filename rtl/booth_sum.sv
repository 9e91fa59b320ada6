// ============================================================================
// booth_sum.sv  Radix-4 Booth products reduced to carry-save form
// ============================================================================

module booth_sum #(
  parameter int               TERMS        = 2,
  parameter int               FACTOR_WIDTH = 16,
  parameter int               WIDTH        = 33,
  parameter logic [WIDTH-1:0] ADDEND       = '0
) (
  input  logic [TERMS-1:0][FACTOR_WIDTH-1:0] multiplicand,
  input  logic [TERMS-1:0][15:0]             multiplier,
  input  logic [TERMS-1:0]                   subtract,
  output logic [WIDTH-1:0]                   sum,
  output logic [WIDTH-1:0]                   carry
);

  // sum + carry equals the signed sum of the products, each negated when
  // its subtract bit is set, plus ADDEND, modulo 2^WIDTH. A negated
  // product is recoded from the inverted multiplier with a carry-in of
  // one, which is exactly -multiplier.
  localparam int DIGITS = 8;
  localparam int ROWS   = TERMS * (DIGITS + 1) + 1;

  // Rows left after a number of 3:2 levels
  function automatic int rows_after(input int levels);
    int count;
    count = ROWS;
    for (int level = 0; level < levels; level++) begin
      count = 2 * (count / 3) + count % 3;
    end
    return count;
  endfunction

  function automatic int level_count();
    int levels;
    levels = 0;
    while (rows_after(levels) > 2) begin
      levels++;
    end
    return levels;
  endfunction

  // Sign-extension constant
  // Each row carries its inverted sign bit, and the ones that this
  // leaves out are taken back here.
  function automatic logic [WIDTH-1:0] correction();
    logic [WIDTH-1:0] total;
    total = ADDEND;
    for (int term = 0; term < TERMS; term++) begin
      for (int digit = 0; digit < DIGITS; digit++) begin
        total = total - (WIDTH'(1) << (FACTOR_WIDTH + 2 * digit));
      end
    end
    return total;
  endfunction

  localparam int LEVELS = level_count();

  for (genvar level = 0; level <= LEVELS; level++) begin : tree
    logic [WIDTH-1:0] rows [rows_after(level)];
  end

  // Partial products
  for (genvar term = 0; term < TERMS; term++) begin : product

    logic [16:0]             recoded;
    logic [FACTOR_WIDTH+1:0] factor;
    logic [WIDTH-1:0]        negate_row;

    assign recoded = {multiplier[term] ^ {16{subtract[term]}}, subtract[term]};
    assign factor  = {multiplicand[term][FACTOR_WIDTH-1], multiplicand[term], 1'b0};

    for (genvar digit = 0; digit < DIGITS; digit++) begin : row

      logic [2:0]            triple;
      logic                  one;
      logic                  two;
      logic                  negate;
      logic [FACTOR_WIDTH:0] magnitude;
      logic [FACTOR_WIDTH:0] selected;

      assign triple    = recoded[2*digit +: 3];
      assign one       = triple[1] ^ triple[0];
      assign two       = (triple == 3'b100) | (triple == 3'b011);
      assign negate    = triple[2];
      assign magnitude = ({(FACTOR_WIDTH + 1){one}} & factor[FACTOR_WIDTH+1:1])
                       | ({(FACTOR_WIDTH + 1){two}} & factor[FACTOR_WIDTH:0]);
      assign selected  = magnitude ^ {(FACTOR_WIDTH + 1){negate}};

      assign tree[0].rows[term * (DIGITS + 1) + digit] = WIDTH'({~selected[FACTOR_WIDTH], selected[FACTOR_WIDTH-1:0]}) << (2 * digit);
      assign negate_row[2*digit]                  = negate;
      assign negate_row[2*digit+1]                = 1'b0;

    end

    assign negate_row[WIDTH-1:2*DIGITS]               = '0;
    assign tree[0].rows[term * (DIGITS + 1) + DIGITS] = negate_row;

  end

  assign tree[0].rows[ROWS-1] = correction();

  // Carry-save reduction
  for (genvar level = 0; level < LEVELS; level++) begin : reduce

    localparam int COUNT  = rows_after(level);
    localparam int GROUPS = COUNT / 3;

    for (genvar group = 0; group < GROUPS; group++) begin : compress

      logic [WIDTH-1:0] first;
      logic [WIDTH-1:0] second;
      logic [WIDTH-1:0] third;

      assign first  = tree[level].rows[3*group];
      assign second = tree[level].rows[3*group+1];
      assign third  = tree[level].rows[3*group+2];

      assign tree[level+1].rows[2*group]   = first ^ second ^ third;
      assign tree[level+1].rows[2*group+1] = ((first & second) | (first & third) | (second & third)) << 1;

    end

    for (genvar rest = 0; rest < COUNT % 3; rest++) begin : pass
      assign tree[level+1].rows[2*GROUPS+rest] = tree[level].rows[3*GROUPS+rest];
    end

  end

  assign sum   = tree[LEVELS].rows[0];
  assign carry = tree[LEVELS].rows[1];

endmodule
