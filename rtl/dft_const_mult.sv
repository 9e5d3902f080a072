// ============================================================================
// dft_const_mult.sv  Two-stage product with a Q1.14 kernel constant
// ============================================================================

module dft_const_mult #(
  parameter int COEFFICIENT_A = 16384,
  parameter int COEFFICIENT_B = 16384
) (
  input  logic               clk,
  input  logic               select_b,
  input  logic signed [17:0] value,
  output logic signed [21:0] product
);

  // ==========================================================================
  // Constant split
  // ==========================================================================
  localparam logic signed [27:0] HIGH_A = 28'(COEFFICIENT_A / 128);
  localparam logic signed [27:0] LOW_A  = 28'(COEFFICIENT_A % 128);
  localparam logic signed [27:0] HIGH_B = 28'(COEFFICIENT_B / 128);
  localparam logic signed [27:0] LOW_B  = 28'(COEFFICIENT_B % 128);
  localparam logic signed [27:0] HALF   = 28'sd2048;

  logic signed [27:0] value_wide;
  logic signed [26:0] high_product;
  logic signed [26:0] low_product;
  logic signed [34:0] high_wide;
  logic signed [34:0] low_wide;
  logic signed [34:0] sum;

  assign value_wide = 28'(value);

  // Partial products
  // The low product carries the rounding constant of the 12-bit shift.
  always_ff @(posedge clk) begin
    if (select_b) begin
      high_product <= 27'(value_wide * HIGH_B);
      low_product  <= 27'(value_wide * LOW_B + HALF);
    end else begin
      high_product <= 27'(value_wide * HIGH_A);
      low_product  <= 27'(value_wide * LOW_A + HALF);
    end
  end

  // Sum and rounding shift
  assign high_wide = 35'(high_product);
  assign low_wide  = 35'(low_product);
  assign sum       = (high_wide <<< 7) + low_wide;

  always_ff @(posedge clk) begin
    product <= sum[33:12];
  end

endmodule
