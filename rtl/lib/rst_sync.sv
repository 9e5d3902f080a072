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
  // never depends on the synchronizer state.
  assign rst_n = test_mode ? rst_in_n : sync_stage2;

endmodule
