// ============================================================================
// req_ack_sink.sv  Acknowledging side of a four-phase clock crossing
// ============================================================================

module req_ack_sink (
  input  logic clk,
  input  logic rst_n,
  input  logic req,
  input  logic accept,
  output logic ack,
  output logic take
);

  logic req_seen;

  // Request synchronizer
  sync_2ff #(
    .WIDTH (1)
  ) u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (req),
    .q     (req_seen)
  );

  // Acknowledge
  assign take = req_seen && !ack && accept;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack <= 1'b0;
    end else if (take) begin
      ack <= 1'b1;
    end else if (!req_seen) begin
      ack <= 1'b0;
    end
  end

endmodule
