// ============================================================================
// ring_node.sv  Register ring frame decode, forward and response
// ============================================================================

module ring_node
  import julier_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // Ring
  input  logic [15:0] ring_in_data,
  input  logic        ring_in_valid,
  output logic [15:0] ring_out_data,
  output logic        ring_out_valid,

  // Register access
  output logic        reg_access,
  output logic        reg_write,
  output logic [7:0]  reg_addr,
  output logic [31:0] reg_wdata,
  input  logic [31:0] reg_rdata
);

  // Every forwarded word leaves exactly four cycles after it arrives. A frame
  // executed here is replaced by its response in the three consecutive slots
  // that end with the slot of the request's last word. Those slots are free,
  // because frames do not interleave on the ring.

  // ==========================================================================
  // Input register
  // ==========================================================================
  logic [15:0] in_data;
  logic        in_valid;

  // Framing starts at the first valid word after a cycle without one, so a
  // frame already running when the reset ends is dropped whole.
  logic framing;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      framing  <= !ring_in_valid;
      in_valid <= 1'b0;
    end else begin
      if (!ring_in_valid) begin
        framing <= 1'b1;
      end
      in_valid <= ring_in_valid && framing;
    end
  end

  always_ff @(posedge clk) begin
    in_data <= ring_in_data;
  end

  // ==========================================================================
  // Frame decode
  // ==========================================================================
  logic [1:0]  word_index;
  logic        frame_execute;
  logic        frame_write;
  logic [15:0] frame_data_high;
  logic [1:0]  word_cmd;
  logic [5:0]  word_hop;
  logic        word_request;
  logic        word_execute;
  logic        word_last;
  logic [15:0] decoded_data;
  logic        decoded_valid;

  assign word_cmd     = in_data[15:14];
  assign word_hop     = in_data[13:8];
  assign word_request = (word_cmd == RING_WRITE) || (word_cmd == RING_READ);
  assign word_execute = word_request && (word_hop == 6'd0);
  assign word_last    = in_valid && (word_index == 2'd2);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_index    <= 2'd0;
      frame_execute <= 1'b0;
      frame_write   <= 1'b0;
      reg_addr      <= 8'd0;
    end else if (in_valid) begin
      if (word_index == 2'd0) begin
        word_index    <= 2'd1;
        frame_execute <= word_execute;
        frame_write   <= word_cmd == RING_WRITE;
        reg_addr      <= in_data[7:0];
      end else if (word_index == 2'd1) begin
        word_index <= 2'd2;
      end else begin
        word_index <= 2'd0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid && (word_index == 2'd1)) begin
      frame_data_high <= in_data;
    end
  end

  // Forwarded word
  always_comb begin
    decoded_valid = in_valid;
    decoded_data  = in_data;
    if (word_index == 2'd0) begin
      if (word_execute) begin
        decoded_valid = 1'b0;
      end else if (word_request) begin
        decoded_data = {word_cmd, word_hop - 6'd1, in_data[7:0]};
      end
    end else if (frame_execute) begin
      decoded_valid = 1'b0;
    end
  end

  // ==========================================================================
  // Register access
  // ==========================================================================
  assign reg_access = word_last && frame_execute;
  assign reg_write  = frame_write;
  assign reg_wdata  = {frame_data_high, in_data};

  // ==========================================================================
  // Delay line and output
  // ==========================================================================
  logic [15:0] pipe1_data;
  logic        pipe1_valid;
  logic [15:0] pipe2_data;
  logic        pipe2_valid;
  logic        response_high;
  logic        response_low;
  logic [15:0] response_low_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pipe1_valid    <= 1'b0;
      pipe2_valid    <= 1'b0;
      ring_out_valid <= 1'b0;
      response_high  <= 1'b0;
      response_low   <= 1'b0;
    end else begin
      pipe1_valid   <= decoded_valid;
      pipe2_valid   <= pipe1_valid;
      response_high <= reg_access;
      response_low  <= response_high;
      if (reg_access || response_high || response_low) begin
        ring_out_valid <= 1'b1;
      end else begin
        ring_out_valid <= pipe2_valid;
      end
    end
  end

  always_ff @(posedge clk) begin
    pipe1_data <= decoded_data;
    pipe2_data <= pipe1_data;
    if (response_high) begin
      response_low_data <= reg_rdata[15:0];
    end
  end

  // Output port register, known from reset on
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ring_out_data <= 16'd0;
    end else if (reg_access) begin
      ring_out_data <= {RING_RESPONSE, 6'd0, reg_addr};
    end else if (response_high) begin
      ring_out_data <= reg_rdata[31:16];
    end else if (response_low) begin
      ring_out_data <= response_low_data;
    end else begin
      ring_out_data <= pipe2_data;
    end
  end

  // Response slots are free
  assert property (@(posedge clk) disable iff (!rst_n) (reg_access || response_high || response_low) |-> !pipe2_valid);

endmodule
