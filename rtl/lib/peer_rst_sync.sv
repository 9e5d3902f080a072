// ============================================================================
// peer_rst_sync.sv  Another domain's reset, seen with synchronous assertion
// ============================================================================

module peer_rst_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_n
);

  // Pulse capture
  // The reset synchronizer holds a reset of any length low until two rising
  // edges of this clock after its release. Its output falls asynchronously,
  // so nothing but the two-flop synchronizer below reads it.
  logic held_rst_n;

  rst_sync u_hold (
    .clk       (clk),
    .rst_in_n  (rst_in_n),
    .test_mode (test_mode),
    .rst_n     (held_rst_n)
  );

  // Synchronous view
  // Logic of this domain that keeps running reads only this output, which
  // changes on rising edges of clk alone: the assertion is seen at the second
  // or third rising edge after it, and the release at the fourth or fifth.
  // The first stage may go metastable and is left out of the scan chains by
  // its name.
  (* async_reg = "true" *) logic sync_stage1;
  (* async_reg = "true" *) logic sync_stage2;

  always_ff @(posedge clk) begin
    sync_stage1 <= held_rst_n;
    sync_stage2 <= sync_stage1;
  end

  assign rst_n = sync_stage2;

endmodule
