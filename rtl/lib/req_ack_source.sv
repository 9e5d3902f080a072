// ============================================================================
// req_ack_source.sv  Requesting side of a four-phase clock crossing
// ============================================================================

module req_ack_source (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  input  logic peer_rst_n,
  input  logic start,
  input  logic ack,
  output logic req,
  output logic launch,
  output logic done,
  output logic idle,
  output logic peer_in_reset
);

  logic peer_ready;
  logic ack_seen;

  // Peer reset
  // The peer's asynchronous reset is seen here for at least two cycles of
  // this clock after its release, however short the pulse was. Its
  // assertion reaches launch, done and the request through a two-flop
  // synchronizer of this clock, so that every flop that reads peer_ready
  // sees it change at the same rising edge.
  peer_rst_sync u_peer_rst (
    .clk       (clk),
    .rst_in_n  (peer_rst_n),
    .test_mode (test_mode),
    .rst_n     (peer_ready)
  );

  // Acknowledge synchronizer
  // It resets to 1, so that no new request starts until the peer's
  // acknowledge of a request cut off by this reset has been seen low.
  sync_2ff #(
    .WIDTH       (1),
    .RESET_VALUE (1'b1)
  ) u_ack_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (ack),
    .q     (ack_seen)
  );

  // Request
  assign idle   = !req && !ack_seen;
  assign launch = start && idle && peer_ready;
  assign done   = req && ack_seen && peer_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req <= 1'b0;
    end else if (!peer_ready) begin
      req <= 1'b0;
    end else if (launch) begin
      req <= 1'b1;
    end else if (ack_seen) begin
      req <= 1'b0;
    end
  end

  assign peer_in_reset = !peer_ready;

endmodule
