// ============================================================================
// fft_drain.sv  Transmit symbol drain in natural order
// ============================================================================

// Sample k sits in word {k[7:6], k[1:0], k[3:2], k[5:4]}, lane k[9:8] after
// pass five, so every sample is one word read. Reads run ahead of the
// transmit FIFO through a four-entry buffer.
module fft_drain (
  input  logic         clk,
  input  logic         rst_n,

  // Control
  input  logic         start,
  input  logic         cancel,
  output logic         active,
  output logic         done,

  // Memory read, data one cycle after read_valid
  output logic         read_valid,
  output logic [7:0]   read_addr,
  input  logic [127:0] read_data,

  // Transmit samples
  output logic [31:0]  ftx_data,
  output logic         ftx_start,
  output logic         ftx_valid,
  input  logic         ftx_ready
);

  localparam int DEPTH = 4;

  logic [10:0]           next_sample;
  logic [1:0]            read_lane;
  logic                  read_first;
  logic                  return_valid;
  logic [1:0]            return_lane;
  logic                  return_first;
  logic [DEPTH-1:0][32:0] buffer;
  logic [32:0]           incoming;
  logic [2:0]            stored;
  logic [2:0]            pending;
  logic                  request;
  logic                  push;
  logic                  pop;
  logic [10:0]           sent;

  assign pending = stored + 3'(read_valid) + 3'(return_valid);
  assign request = active && !next_sample[10] && (pending < 3'(DEPTH));
  assign push    = return_valid;
  assign pop     = ftx_valid && ftx_ready;

  // --------------------------------------------------------------------------
  // Read requests
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active       <= 1'b0;
      next_sample  <= 11'd0;
      read_valid   <= 1'b0;
      return_valid <= 1'b0;
      sent         <= 11'd0;
      done         <= 1'b0;
    end else begin
      read_valid   <= request && !cancel;
      return_valid <= read_valid && !cancel;
      done         <= 1'b0;
      if (cancel) begin
        active <= 1'b0;
      end else if (start) begin
        active      <= 1'b1;
        next_sample <= 11'd0;
        sent        <= 11'd0;
      end else begin
        if (request) begin
          next_sample <= next_sample + 11'd1;
        end
        if (pop) begin
          sent <= sent + 11'd1;
        end
        if (pop && sent == 11'd1023) begin
          active <= 1'b0;
          done   <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    read_addr    <= {next_sample[7:6], next_sample[1:0], next_sample[3:2], next_sample[5:4]};
    read_lane    <= next_sample[9:8];
    read_first   <= (next_sample == 11'd0);
    return_lane  <= read_lane;
    return_first <= read_first;
  end

  // --------------------------------------------------------------------------
  // Output buffer
  // --------------------------------------------------------------------------
  // The memory word is registered after the lane select only; the select is
  // two mux levels behind the macro output. Entries shift towards entry 0,
  // which drives the port directly.
  assign incoming = {return_first, read_data[32 * return_lane +: 32]};

  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic [32:0] above;

    if (e == DEPTH - 1) begin : g_top
      assign above = incoming;
    end else begin : g_below
      assign above = buffer[e + 1];
    end

    always_ff @(posedge clk) begin
      if (pop) begin
        if (push && 3'(e) == stored - 3'd1) begin
          buffer[e] <= incoming;
        end else begin
          buffer[e] <= above;
        end
      end else if (push && 3'(e) == stored) begin
        buffer[e] <= incoming;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || start || cancel) begin
      stored    <= 3'd0;
      ftx_valid <= 1'b0;
    end else begin
      stored    <= stored + 3'(push) - 3'(pop);
      ftx_valid <= (stored + 3'(push) - 3'(pop)) != 3'd0;
    end
  end

  assign ftx_data  = buffer[0][31:0];
  assign ftx_start = buffer[0][32];

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------
  assert property (@(posedge clk) disable iff (!rst_n)
    push |-> (stored != 3'(DEPTH) || pop));

endmodule
