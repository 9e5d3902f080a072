// ============================================================================
// dft_twiddle.sv  Pipelined twiddle lookup and complex product
// ============================================================================

module dft_twiddle (
  input  logic        clk,
  input  logic        swap,
  input  logic [8:0]  exponent,
  input  logic [15:0] in_re,
  input  logic [15:0] in_im,
  output logic [15:0] out_re,
  output logic [15:0] out_im
);

  // ==========================================================================
  // Stage 1: quadrant and quarter-table lookup
  // ==========================================================================
  logic [1:0]  table_quadrant;
  logic [14:0] table_cosine;
  logic [14:0] table_sine;
  logic [15:0] table_re;
  logic [15:0] table_im;

  logic [1:0]  quadrant;
  logic [6:0]  offset;
  logic [6:0]  offset_mirror;
  logic [14:0] cosine;
  logic [14:0] sine;

  always_comb begin
    if (exponent >= 9'd360) begin
      quadrant = 2'd3;
      offset   = 7'(exponent - 9'd360);
    end else if (exponent >= 9'd240) begin
      quadrant = 2'd2;
      offset   = 7'(exponent - 9'd240);
    end else if (exponent >= 9'd120) begin
      quadrant = 2'd1;
      offset   = 7'(exponent - 9'd120);
    end else begin
      quadrant = 2'd0;
      offset   = 7'(exponent);
    end
  end

  assign offset_mirror = 7'd120 - offset;

  dft_quarter_table u_cosine (.index(offset),        .value(cosine));
  dft_quarter_table u_sine   (.index(offset_mirror), .value(sine));

  always_ff @(posedge clk) begin
    table_quadrant <= quadrant;
    table_cosine   <= cosine;
    table_sine     <= sine;
    table_re       <= in_re;
    table_im       <= in_im;
  end

  // ==========================================================================
  // Stage 2: twiddle signs and sums
  // ==========================================================================
  logic signed [15:0] cosine_signed;
  logic signed [15:0] sine_signed;
  logic signed [16:0] w_re;
  logic signed [16:0] w_sum;
  logic signed [16:0] w_diff;
  logic signed [16:0] t1_sum;
  logic signed [15:0] t1_re;
  logic signed [15:0] t1_im;
  logic signed [16:0] cos_wide;
  logic signed [16:0] sin_wide;

  assign cosine_signed = {1'b0, table_cosine};
  assign sine_signed   = {1'b0, table_sine};
  assign cos_wide      = 17'(cosine_signed);
  assign sin_wide      = 17'(sine_signed);

  // W480^e = c + jd = cos - j sin, signs and order by quadrant.  Three
  // products: k1 = c (a + b), k2 = a (d - c), k3 = b (c + d), so that
  // real = k1 - k3 and imaginary = k1 + k2, exactly as four products give.
  always_ff @(posedge clk) begin
    case (table_quadrant)
      2'd0 : begin
        w_re   <= cos_wide;
        w_sum  <= cos_wide - sin_wide;
        w_diff <= -sin_wide - cos_wide;
      end
      2'd1 : begin
        w_re   <= -sin_wide;
        w_sum  <= -sin_wide - cos_wide;
        w_diff <= sin_wide - cos_wide;
      end
      2'd2 : begin
        w_re   <= -cos_wide;
        w_sum  <= sin_wide - cos_wide;
        w_diff <= sin_wide + cos_wide;
      end
      default : begin
        w_re   <= sin_wide;
        w_sum  <= sin_wide + cos_wide;
        w_diff <= cos_wide - sin_wide;
      end
    endcase

    t1_re  <= table_re;
    t1_im  <= table_im;
    t1_sum <= 17'(signed'(table_re)) + 17'(signed'(table_im));
  end

  // ==========================================================================
  // Stage 3: partial products, one operand split into high and low bytes
  // ==========================================================================
  logic signed [8:0]  w_re_high;
  logic signed [8:0]  w_diff_high;
  logic signed [8:0]  w_sum_high;
  logic signed [8:0]  w_re_low;
  logic signed [8:0]  w_diff_low;
  logic signed [8:0]  w_sum_low;
  logic signed [25:0] k1_high;
  logic signed [25:0] k1_low;
  logic signed [25:0] k2_high;
  logic signed [25:0] k2_low;
  logic signed [25:0] k3_high;
  logic signed [25:0] k3_low;

  assign w_re_high   = w_re[16:8];
  assign w_diff_high = w_diff[16:8];
  assign w_sum_high  = w_sum[16:8];
  assign w_re_low    = {1'b0, w_re[7:0]};
  assign w_diff_low  = {1'b0, w_diff[7:0]};
  assign w_sum_low   = {1'b0, w_sum[7:0]};

  // k1_low carries the rounding constant of the 14-bit shift, because both
  // sums use k1 once.
  always_ff @(posedge clk) begin
    k1_high <= 26'(t1_sum) * 26'(w_re_high);
    k1_low  <= 26'(t1_sum) * 26'(w_re_low) + 26'sd8192;
    k2_high <= 26'(t1_re) * 26'(w_diff_high);
    k2_low  <= 26'(t1_re) * 26'(w_diff_low);
    k3_high <= 26'(t1_im) * 26'(w_sum_high);
    k3_low  <= 26'(t1_im) * 26'(w_sum_low);
  end

  // ==========================================================================
  // Stage 4: sums
  // ==========================================================================
  logic signed [33:0] k1;
  logic signed [33:0] sum_re;
  logic signed [33:0] sum_im;

  assign k1 = (34'(k1_high) <<< 8) + 34'(k1_low);

  always_ff @(posedge clk) begin
    sum_re <= k1 - (34'(k3_high) <<< 8) - 34'(k3_low);
    sum_im <= k1 + (34'(k2_high) <<< 8) + 34'(k2_low);
  end

  // ==========================================================================
  // Stage 5: shift, saturation and inverse swap
  // ==========================================================================
  logic [15:0] result_re;
  logic [15:0] result_im;

  assign result_re = dft_saturate(sum_re);
  assign result_im = dft_saturate(sum_im);

  always_ff @(posedge clk) begin
    if (swap) begin
      out_re <= result_im;
      out_im <= result_re;
    end else begin
      out_re <= result_re;
      out_im <= result_im;
    end
  end

  function automatic logic [15:0] dft_saturate(input logic signed [33:0] value);
    logic signed [19:0] shifted;

    shifted = value[33:14];
    if (shifted > 20'sd32767) begin
      return 16'h7FFF;
    end
    if (shifted < -20'sd32768) begin
      return 16'h8000;
    end
    return shifted[15:0];
  endfunction

endmodule
