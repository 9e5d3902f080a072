// ============================================================================
// demap_square.sv  Two-stage square of a 17-bit residual
// ============================================================================

module demap_square (
  input  logic               clk,
  input  logic signed [16:0] value,
  output logic        [33:0] square
);

  // ==========================================================================
  // Stage 1: partial products
  // ==========================================================================
  logic signed [26:0] partial_low;
  logic signed [25:0] partial_high;

  always_ff @(posedge clk) begin
    partial_low  <= value * $signed({1'b0, value[8:0]});
    partial_high <= value * $signed(value[16:9]);
  end

  // ==========================================================================
  // Stage 2: sum
  // ==========================================================================
  logic signed [34:0] total;

  assign total = (35'(partial_high) <<< 9) + 35'(partial_low);

  always_ff @(posedge clk) begin
    square <= total[33:0];
  end

endmodule
