// ============================================================================
// occ.sv  On-chip clock controller for at-speed capture
// ============================================================================

module occ (
  input  logic clk,
  input  logic scan_clk,
  input  logic test_mode,
  input  logic scan_en,
  output logic clk_out
);

  // Every flop here runs on the free-running master clock, ahead of the
  // controlled clock, so none of them can sit in a scan chain.

  // ==========================================================================
  // Capture start
  // ==========================================================================
  logic scan_en_seen;
  logic scan_en_last;
  logic capture_start;

  sync_2ff #(
    .WIDTH (1)
  ) u_scan_en_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (scan_en),
    .q     (scan_en_seen)
  );

  always_ff @(posedge clk) begin
    scan_en_last <= scan_en_seen;
  end

  assign capture_start = test_mode && scan_en_last && !scan_en_seen;

  // ==========================================================================
  // Pulse counter
  // ==========================================================================
  // One bit a pulse still to release, so a stray state empties itself within
  // two cycles. Bit 0 is the gate enable itself.
  logic [1:0] pulse_count;

  always_ff @(posedge clk) begin
    if (capture_start) begin
      pulse_count <= 2'b11;
    end else begin
      pulse_count <= {1'b0, pulse_count[1]};
    end
  end

  // ==========================================================================
  // Pulse gate and clock selection
  // ==========================================================================
  // The functional clock reaches clk_out through one mux only and never
  // through the pulse gate. In shift the tester holds scan_clk low while
  // scan_en changes, and the gate is closed then, so the select of the shift
  // mux changes only while both of its clocks are low.
  logic pulse_clk;
  logic test_clk;

  clk_gate u_pulse_gate (
    .clk       (clk),
    .enable    (pulse_count[0]),
    .scan_en   (1'b0),
    .gated_clk (pulse_clk)
  );

  clk_mux u_shift_mux (
    .clk0    (pulse_clk),
    .clk1    (scan_clk),
    .select  (scan_en),
    .clk_out (test_clk)
  );

  clk_mux u_mode_mux (
    .clk0    (clk),
    .clk1    (test_clk),
    .select  (test_mode),
    .clk_out (clk_out)
  );

endmodule
