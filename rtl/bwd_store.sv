// ============================================================================
// bwd_store.sv  Backward metric store, shared in place
// ============================================================================

module bwd_store #(
  parameter int STATES = 4
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  wr_en,
  input  logic [7:0]            wr_addr,
  input  logic [STATES*8-1:0]   wr_data,
  input  logic                  rd_en,
  input  logic [7:0]            rd_addr,
  output logic [STATES*8-1:0]   rd_data,
  input  logic                  epoch,
  input  logic                  reader_busy
);

  localparam int GROUP = STATES / 4;

  // ==========================================================================
  // Write lag
  // ==========================================================================

  // Every write goes out two cycles after its step, so the slot in its second
  // half has read the address first in both pairings of the slots
  logic                 lag_en1;
  logic                 lag_en2;
  logic [7:0]           lag_addr;
  logic [STATES*8-1:0]  lag_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lag_en1 <= 1'b0;
      lag_en2 <= 1'b0;
    end else begin
      lag_en1 <= wr_en;
      lag_en2 <= lag_en1;
    end
  end

  always_ff @(posedge clk) begin
    if (wr_en) begin
      lag_addr <= wr_addr;
      lag_data <= wr_data;
    end
  end

  // ==========================================================================
  // Macros, four states each
  // ==========================================================================

  for (genvar macro = 0; macro < GROUP; macro++) begin : g_macro
    sram_256x32 u_sram (
      .clk   (clk),
      .ce    (lag_en2 | rd_en),
      .we    (lag_en2),
      .addr  (lag_en2 ? lag_addr : rd_addr),
      .wdata (lag_data[32 * macro +: 32]),
      .rdata (rd_data[32 * macro +: 32])
    );
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  // Addresses read in the current half-period
  logic [255:0] read_seen;
  logic         reader_active;

  always_ff @(posedge clk) begin
    if (epoch) begin
      read_seen     <= '0;
      reader_active <= reader_busy;
    end
    if (rd_en) begin
      read_seen[rd_addr] <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(lag_en2 && rd_en));
      if (lag_en2 && reader_active && !epoch) begin
        assert (read_seen[lag_addr]);
      end
    end
  end

endmodule
