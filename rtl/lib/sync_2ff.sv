// ============================================================================
// sync_2ff.sv  Two-flop synchronizer
// ============================================================================

module sync_2ff #(
  parameter int             WIDTH       = 1,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  // Synchronizer stages
  // The first stage samples an asynchronous input and may go metastable,
  // so it is left out of the scan chains by its name.
  (* async_reg = "true" *) logic [WIDTH-1:0] sync_stage1;
  (* async_reg = "true" *) logic [WIDTH-1:0] sync_stage2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sync_stage1 <= RESET_VALUE;
      sync_stage2 <= RESET_VALUE;
    end else begin
      sync_stage1 <= d;
      sync_stage2 <= sync_stage1;
    end
  end

  assign q = sync_stage2;

endmodule
