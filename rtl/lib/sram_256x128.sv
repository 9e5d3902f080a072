// ============================================================================
// sram_256x128.sv  fakeram_256x128 macro with test bypass
// ============================================================================

module sram_256x128 (
  input  logic         clk,
  input  logic         test_mode,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [127:0] wdata,
  output logic [127:0] rdata
);

  logic [127:0] macro_rdata;
  logic [127:0] bypass_q;

  // Macro
  fakeram_256x128 u_macro (
    .clk     (clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (macro_rdata)
  );

  // Test bypass
  // In test mode the write data is captured here and read back in place of
  // the macro, so that at-speed capture times the logic on both sides.
  always_ff @(posedge clk) begin
    bypass_q <= wdata;
  end

  assign rdata = test_mode ? bypass_q : macro_rdata;

endmodule
