// ============================================================================
// min_tree.sv  Minimum of a power-of-two number of values
// ============================================================================

module min_tree #(
  parameter int COUNT = 8,
  parameter int WIDTH = 8
) (
  input  logic [COUNT-1:0][WIDTH-1:0] values,
  output logic [WIDTH-1:0]            minimum
);

  localparam int LEVELS = $clog2(COUNT);

  logic [LEVELS:0][COUNT-1:0][WIDTH-1:0] level;

  assign level[0] = values;

  for (genvar stage = 0; stage < LEVELS; stage++) begin : g_stage
    for (genvar index = 0; index < (COUNT >> (stage + 1)); index++) begin : g_pair
      assign level[stage + 1][index] = (level[stage][2 * index + 1] < level[stage][2 * index]) ? level[stage][2 * index + 1] : level[stage][2 * index];
    end
    for (genvar index = (COUNT >> (stage + 1)); index < COUNT; index++) begin : g_unused
      assign level[stage + 1][index] = '0;
    end
  end

  assign minimum = level[LEVELS][0];

endmodule
