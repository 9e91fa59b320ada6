// ============================================================================
// ext_tx.sv  Extrinsic FIFO and decoder credit counter
// ============================================================================

module ext_tx
  import flint_pkg::*;
#(
  parameter int DEPTH = 16
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ports_quiet,
  input  logic         push,
  input  logic [41:0]  push_data,
  input  logic         push_last,
  input  logic         reserve,
  output logic         room,
  output logic [41:0]  dec_ext_data,
  output logic         dec_ext_valid,
  input  logic         dec_ext_credit,
  output logic         request_done,
  output logic [1:0]   request_index
);

  localparam int POINTER_WIDTH = $clog2(DEPTH);

  // ==========================================================================
  // FIFO
  // ==========================================================================

  logic [DEPTH-1:0][42:0]  entry;
  logic [POINTER_WIDTH-1:0]           write_ptr;
  logic [POINTER_WIDTH-1:0]           read_ptr;
  logic [POINTER_WIDTH:0]             count;
  logic [POINTER_WIDTH:0]             committed;
  logic [42:0]             head;
  logic                    send;
  logic [4:0]              credits;
  logic                    credit_in;

  assign head = entry[read_ptr];
  assign send = (count != '0) & (credits != 5'd0) & ~ports_quiet;

  always_ff @(posedge clk) begin
    if (push) begin
      entry[write_ptr] <= {push_last, push_data};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr  <= '0;
      count     <= '0;
    end else begin
      if (push) begin
        write_ptr <= write_ptr + 1'b1;
      end
      if (send) begin
        read_ptr <= read_ptr + 1'b1;
      end
      count <= count + (POINTER_WIDTH + 1)'(push) - (POINTER_WIDTH + 1)'(send);
    end
  end

  // Steps are issued only with a place reserved, so the FIFO never overflows
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      committed <= '0;
    end else begin
      committed <= committed + (POINTER_WIDTH + 1)'(reserve) - (POINTER_WIDTH + 1)'(send);
    end
  end

  assign room = committed < (POINTER_WIDTH + 1)'(DEPTH);

  // ==========================================================================
  // Port registers and credits
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dec_ext_valid <= 1'b0;
      credit_in     <= 1'b0;
      credits       <= 5'(EXT_CREDITS);
    end else begin
      dec_ext_valid <= send;
      credit_in     <= dec_ext_credit;
      credits       <= credits + 5'(credit_in) - 5'(send);
    end
  end

  always_ff @(posedge clk) begin
    if (send) begin
      dec_ext_data <= head[41:0];
    end
  end

  // The last beat of a requested rail opens that rail's a priori return
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_done <= 1'b0;
    end else begin
      request_done <= send & head[42] & head[41];
    end
  end

  always_ff @(posedge clk) begin
    if (send) begin
      request_index <= {head[40], head[39]};
    end
  end

endmodule
