// ============================================================================
// spec_rx.sv  Spectrum input parser and received-buffer dispatch
// ============================================================================

module spec_rx
  import flint_pkg::*;
(
  input  logic        clk,
  input  logic        core_rst_n,
  input  logic        ports_quiet,

  input  logic [63:0] xf_spec_in_data,
  input  logic        xf_spec_in_valid,
  output logic        xf_spec_in_ready,

  output logic        rx_wr_en,
  output logic        rx_wr_buffer,
  output logic [7:0]  rx_wr_addr,
  output logic [63:0] rx_wr_data,

  output logic        head_valid,
  output logic        head_is_pilot,
  output logic        head_buffer,
  output param_set_t  head_params,
  input  logic        est_head_done,
  input  logic        apply_head_done
);

  typedef enum logic [1:0] {
    EXPECT_HEADER    = 2'd0,
    EXPECT_PARAMETER = 2'd1,
    EXPECT_BLOCK     = 2'd2
  } parse_state_t;

  logic         take;
  logic [1:0]   port_type;
  parse_state_t port_state;
  parse_state_t port_state_next;
  logic [7:0]   port_count;

  logic         beat_valid;
  logic [63:0]  beat_data;
  parse_state_t beat_state;
  logic [7:0]   beat_index;
  logic [1:0]   header_type;
  logic         header_taken;
  logic         block_header;
  logic         last_beat;

  param_set_t   current_params;
  logic         write_pointer;
  logic         head_pointer;
  logic [1:0]   buffer_in_use;
  logic [1:0]   buffer_in_use_next;
  logic [1:0]   buffer_full;
  logic [1:0]   buffer_pilot;
  param_set_t [1:0] buffer_params;
  logic         buffer_free;
  logic         head_done;

  // Stream position at the port
  // The stream is parsed as it is taken, so that the ready register can
  // refuse a header one cycle ahead. Each beat keeps its position in the
  // input register.
  assign take      = xf_spec_in_valid & xf_spec_in_ready;
  assign port_type = xf_spec_in_data[63:62];

  always_comb begin
    port_state_next = port_state;
    if (take) begin
      case (port_state)
        EXPECT_HEADER: begin
          if ((port_type == HDR_DATA) | (port_type == HDR_PILOT)) begin
            port_state_next = EXPECT_BLOCK;
          end else if (port_type == HDR_PARAMETER) begin
            port_state_next = EXPECT_PARAMETER;
          end
        end
        EXPECT_PARAMETER: begin
          port_state_next = EXPECT_HEADER;
        end
        default: begin
          if (port_count == 8'd255) begin
            port_state_next = EXPECT_HEADER;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      port_state <= EXPECT_HEADER;
    end else begin
      port_state <= port_state_next;
    end
  end

  always_ff @(posedge clk) begin
    if (take & (port_state == EXPECT_HEADER)) begin
      port_count <= 8'd0;
    end else if (take) begin
      port_count <= port_count + 8'd1;
    end
  end

  // Ready port
  // Ready falls ahead of a header of any type while both received buffers
  // are held. Block and parameter beats are always taken.
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      xf_spec_in_ready <= 1'b0;
    end else begin
      xf_spec_in_ready <= ~ports_quiet & ((port_state_next != EXPECT_HEADER) | ~&buffer_in_use_next);
    end
  end

  // Input register
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= take;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      beat_data  <= xf_spec_in_data;
      beat_state <= port_state;
      beat_index <= port_count;
    end
  end

  assign header_type  = beat_data[63:62];
  assign header_taken = beat_valid & (beat_state == EXPECT_HEADER);
  assign block_header = header_taken & ((header_type == HDR_DATA) | (header_type == HDR_PILOT));
  assign last_beat    = beat_valid & (beat_state == EXPECT_BLOCK) & (beat_index == 8'd255);

  // Current parameter set
  // The pass count sits in the header and the rest in the next beat, and
  // no block header can come between them.
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      current_params <= PARAM_RESET;
    end else if (header_taken & (header_type == HDR_PARAMETER)) begin
      current_params.two_pass <= beat_data[0];
    end else if (beat_valid & (beat_state == EXPECT_PARAMETER)) begin
      current_params.noise_var <= beat_data[63:48];
      current_params.taps      <= beat_data[47:0];
    end
  end

  // Received-spectrum writes
  assign rx_wr_en     = beat_valid & (beat_state == EXPECT_BLOCK);
  assign rx_wr_buffer = write_pointer;
  assign rx_wr_addr   = beat_index;
  assign rx_wr_data   = beat_data;

  // Buffer bookkeeping
  assign buffer_free = ~buffer_in_use[write_pointer];
  assign head_done   = est_head_done | apply_head_done;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      write_pointer <= 1'b0;
      head_pointer  <= 1'b0;
    end else begin
      if (last_beat) begin
        write_pointer <= ~write_pointer;
      end
      if (head_done) begin
        head_pointer <= ~head_pointer;
      end
    end
  end

  for (genvar buffer = 0; buffer < 2; buffer++) begin : slot

    assign buffer_in_use_next[buffer] = (block_header & (write_pointer == buffer)) |
                                        (buffer_in_use[buffer] & ~(head_done & (head_pointer == buffer)));

    always_ff @(posedge clk) begin
      if (!core_rst_n) begin
        buffer_in_use[buffer] <= 1'b0;
        buffer_full[buffer]   <= 1'b0;
      end else begin
        buffer_in_use[buffer] <= buffer_in_use_next[buffer];
        if (last_beat & (write_pointer == buffer)) begin
          buffer_full[buffer] <= 1'b1;
        end else if (head_done & (head_pointer == buffer)) begin
          buffer_full[buffer] <= 1'b0;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (block_header & (write_pointer == buffer)) begin
        buffer_pilot[buffer]  <= (header_type == HDR_PILOT);
        buffer_params[buffer] <= current_params;
      end
    end

  end

  // Dispatch
  assign head_valid    = buffer_full[head_pointer];
  assign head_is_pilot = buffer_pilot[head_pointer];
  assign head_buffer   = head_pointer;
  assign head_params   = buffer_params[head_pointer];

  // Checks
  always_ff @(posedge clk) begin
    if (core_rst_n) begin
      done_needs_head : assert (!head_done || head_valid);
      one_consumer    : assert (!(est_head_done && apply_head_done));
      header_admitted : assert (!header_taken || buffer_free);
    end
  end

endmodule
