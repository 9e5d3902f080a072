// ============================================================================
// rst_sync.sv  Reset synchronizer, asynchronous assert, synchronous release
// ============================================================================

module rst_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_n
);

  // Release stages
  // These are the only flops of the design with an asynchronous clear.
  (* async_reg = "true" *) logic sync_stage1;
  (* async_reg = "true" *) logic sync_stage2;

  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      sync_stage1 <= 1'b0;
      sync_stage2 <= 1'b0;
    end else begin
      sync_stage1 <= 1'b1;
      sync_stage2 <= sync_stage1;
    end
  end

  // Test bypass
  // In test_mode the tester drives the reset directly, so that scan capture
  // never depends on the synchronizer state. The mux is built from library
  // cells: a synthesized one keeps a hazard term (rst_in_n OR sync_stage2)
  // that case analysis on test_mode cannot block, and functional timing then
  // sees a path from the reset port past the synchronizer.
  logic test_mode_n;

  INVx1_ASAP7_75t_R u_bypass_inv (
    .A (test_mode),
    .Y (test_mode_n)
  );

  AO22x2_ASAP7_75t_R u_bypass_mux (
    .A1 (sync_stage2),
    .A2 (test_mode_n),
    .B1 (rst_in_n),
    .B2 (test_mode),
    .Y  (rst_n)
  );

endmodule
