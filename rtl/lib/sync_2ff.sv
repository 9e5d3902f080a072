// ============================================================================
// sync_2ff.sv  Two-flop synchronizer, with an optional third stage
// ============================================================================

module sync_2ff #(
  parameter int               WIDTH       = 1,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0,
  // 2, or 3 where the output must lag a two-stage reset view (async_fifo)
  parameter int               STAGES      = 2
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  // Synchronizer stages
  // The first stage samples an asynchronous input and may go metastable,
  // so it is left out of the scan chains by its name. The third stage is
  // built only with STAGES = 3.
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

  if (STAGES == 3) begin : g_third
    logic [WIDTH-1:0] sync_stage3;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        sync_stage3 <= RESET_VALUE;
      end else begin
        sync_stage3 <= sync_stage2;
      end
    end

    assign q = sync_stage3;
  end else begin : g_two
    assign q = sync_stage2;
  end

endmodule
