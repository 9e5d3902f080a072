// ============================================================================
// fft_cmul.sv  Twiddle multiply with rounding and saturation
// ============================================================================

// Latency 4 cycles. result = saturate16((value * twiddle + 2^14) >> 15),
// with three real products:
//   k1 = wr (yr + yi), k2 = yr (wi - wr), k3 = yi (wr + wi)
//   real = k1 - k3, imag = k1 + k2
// The sums are exact, so the result equals the four-product form. Each
// product is split into partial products on the low (unsigned) and high
// (signed) twiddle bytes, so no stage holds a full multiply.
module fft_cmul (
  input  logic               clk,
  input  logic signed [17:0] value_re,
  input  logic signed [17:0] value_im,
  input  logic signed [18:0] value_sum,
  input  logic signed [15:0] twiddle_re,
  input  logic signed [15:0] twiddle_sum,
  input  logic signed [15:0] twiddle_diff,
  output logic [31:0]        result
);

  localparam logic signed [29:0] ROUND_HALF = 30'sd16384;

  logic signed [8:0]  re_low;
  logic signed [8:0]  sum_low;
  logic signed [8:0]  diff_low;
  logic signed [7:0]  re_high;
  logic signed [7:0]  sum_high;
  logic signed [7:0]  diff_high;
  logic signed [27:0] k1_low;
  logic signed [26:0] k2_low;
  logic signed [26:0] k3_low;
  logic signed [26:0] k1_high;
  logic signed [25:0] k2_high;
  logic signed [25:0] k3_high;
  logic signed [29:0] real_low;
  logic signed [29:0] imag_low;
  logic signed [27:0] real_high;
  logic signed [27:0] imag_high;
  logic signed [36:0] real_total;
  logic signed [36:0] imag_total;
  logic signed [21:0] real_sum;
  logic signed [21:0] imag_sum;
  logic [15:0]        real_result;
  logic [15:0]        imag_result;

  assign re_low    = {1'b0, twiddle_re[7:0]};
  assign sum_low   = {1'b0, twiddle_sum[7:0]};
  assign diff_low  = {1'b0, twiddle_diff[7:0]};
  assign re_high   = twiddle_re[15:8];
  assign sum_high  = twiddle_sum[15:8];
  assign diff_high = twiddle_diff[15:8];

  // --------------------------------------------------------------------------
  // Partial products
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    k1_low  <= value_sum * re_low;
    k2_low  <= value_re * diff_low;
    k3_low  <= value_im * sum_low;
    k1_high <= value_sum * re_high;
    k2_high <= value_re * diff_high;
    k3_high <= value_im * sum_high;
  end

  // --------------------------------------------------------------------------
  // Complex combine, rounding constant in the low half
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    real_low  <= 30'(k1_low) - 30'(k3_low) + ROUND_HALF;
    imag_low  <= 30'(k1_low) + 30'(k2_low) + ROUND_HALF;
    real_high <= 28'(k1_high) - 28'(k3_high);
    imag_high <= 28'(k1_high) + 28'(k2_high);
  end

  // --------------------------------------------------------------------------
  // Full sums, shifted by 15
  // --------------------------------------------------------------------------
  assign real_total = (37'(real_high) <<< 8) + 37'(real_low);
  assign imag_total = (37'(imag_high) <<< 8) + 37'(imag_low);

  always_ff @(posedge clk) begin
    real_sum <= real_total[36:15];
    imag_sum <= imag_total[36:15];
  end

  // --------------------------------------------------------------------------
  // Shift and saturate
  // --------------------------------------------------------------------------
  fft_saturate #(.WIDTH(22)) u_saturate_re (
    .value  (real_sum),
    .result (real_result)
  );

  fft_saturate #(.WIDTH(22)) u_saturate_im (
    .value  (imag_sum),
    .result (imag_result)
  );

  always_ff @(posedge clk) begin
    result <= {real_result, imag_result};
  end

endmodule
