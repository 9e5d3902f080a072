// ============================================================================
// eq_mult.sv  Pipelined signed multiplier for the equalizer
// ============================================================================

// Latency 3 with OPERAND_STAGE = 1 (operands registered first), else 2.
// a_low and a_high carry the same value from two registers, one for each
// partial product, to halve the fan-out of the multiplicand.
module eq_mult #(
  parameter int A_WIDTH       = 16,
  parameter int B_WIDTH       = 16,
  parameter int LOW_WIDTH     = 8,
  parameter bit OPERAND_STAGE = 1'b0
) (
  input  logic                               clk,
  input  logic signed [A_WIDTH-1:0]          a_low,
  input  logic signed [A_WIDTH-1:0]          a_high,
  input  logic signed [B_WIDTH-1:0]          b,
  output logic signed [A_WIDTH+B_WIDTH-1:0]  product
);

  localparam int HIGH_WIDTH = B_WIDTH - LOW_WIDTH;

  // ==========================================================================
  // Operands
  // ==========================================================================
  logic signed [A_WIDTH-1:0] a_low_q;
  logic signed [A_WIDTH-1:0] a_high_q;
  logic signed [B_WIDTH-1:0] b_q;

  if (OPERAND_STAGE) begin : g_operand
    always_ff @(posedge clk) begin
      a_low_q  <= a_low;
      a_high_q <= a_high;
      b_q      <= b;
    end
  end else begin : g_direct
    assign a_low_q  = a_low;
    assign a_high_q = a_high;
    assign b_q      = b;
  end

  // ==========================================================================
  // Partial products
  // ==========================================================================
  logic signed [LOW_WIDTH:0]               b_low;
  logic signed [HIGH_WIDTH-1:0]            b_high;
  logic signed [A_WIDTH+LOW_WIDTH:0]       partial_low;
  logic signed [A_WIDTH+HIGH_WIDTH-1:0]    partial_high;

  assign b_low  = $signed({1'b0, b_q[LOW_WIDTH-1:0]});
  assign b_high = b_q[B_WIDTH-1:LOW_WIDTH];

  always_ff @(posedge clk) begin
    partial_low  <= a_low_q * b_low;
    partial_high <= a_high_q * b_high;
  end

  // ==========================================================================
  // Sum
  // ==========================================================================
  logic signed [A_WIDTH+B_WIDTH-1:0] low_extended;
  logic signed [A_WIDTH+B_WIDTH-1:0] high_extended;

  assign low_extended  = (A_WIDTH+B_WIDTH)'(partial_low);
  assign high_extended = (A_WIDTH+B_WIDTH)'(partial_high) <<< LOW_WIDTH;

  always_ff @(posedge clk) begin
    product <= high_extended + low_extended;
  end

endmodule
