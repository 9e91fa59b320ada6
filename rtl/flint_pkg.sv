// ============================================================================
// flint_pkg.sv  Shared types and sizes of the slice
// ============================================================================

package flint_pkg;

  // Parameter set, laid out as the parameter beat plus the pass count
  typedef struct packed {
    logic             two_pass;
    logic [15:0]      noise_var;
    logic [5:0][7:0]  taps;
  } param_set_t;

  localparam param_set_t PARAM_RESET = {1'b1, 16'd4096, 48'd64};

  // Spectrum header types
  localparam logic [1:0] HDR_DATA      = 2'd0;
  localparam logic [1:0] HDR_PILOT     = 2'd1;
  localparam logic [1:0] HDR_PARAMETER = 2'd2;

  // Block sizes
  localparam int BEATS_PER_BLOCK   = 256;
  localparam int SAMPLES_PER_BLOCK = 512;
  localparam int EQ_BUFFERS        = 3;

  // Credits after reset
  localparam int EXT_CREDITS = 16;
  localparam int APR_CREDITS = 4;

endpackage
