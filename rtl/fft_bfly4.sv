// ============================================================================
// fft_bfly4.sv  Radix-4 butterfly, two pipeline stages
// ============================================================================

// Samples are {real[31:16], imag[15:0]}. Outputs are exact 18-bit values.
module fft_bfly4 (
  input  logic                    clk,
  input  logic                    inverse,
  input  logic [3:0][31:0]        sample,
  output logic signed [3:0][17:0] result_re,
  output logic signed [3:0][17:0] result_im
);

  logic signed [15:0]      input_re [4];
  logic signed [15:0]      input_im [4];
  logic signed [16:0]      sum02_re;
  logic signed [16:0]      sum02_im;
  logic signed [16:0]      diff02_re;
  logic signed [16:0]      diff02_im;
  logic signed [16:0]      sum13_re;
  logic signed [16:0]      sum13_im;
  logic signed [16:0]      diff13_re;
  logic signed [16:0]      diff13_im;

  for (genvar q = 0; q < 4; q++) begin : g_split
    assign input_re[q] = sample[q][31:16];
    assign input_im[q] = sample[q][15:0];
  end

  // --------------------------------------------------------------------------
  // First adder level
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    sum02_re  <= 17'(input_re[0]) + 17'(input_re[2]);
    sum02_im  <= 17'(input_im[0]) + 17'(input_im[2]);
    diff02_re <= 17'(input_re[0]) - 17'(input_re[2]);
    diff02_im <= 17'(input_im[0]) - 17'(input_im[2]);
    sum13_re  <= 17'(input_re[1]) + 17'(input_re[3]);
    sum13_im  <= 17'(input_im[1]) + 17'(input_im[3]);
    diff13_re <= 17'(input_re[1]) - 17'(input_re[3]);
    diff13_im <= 17'(input_im[1]) - 17'(input_im[3]);
  end

  // --------------------------------------------------------------------------
  // Second adder level
  // --------------------------------------------------------------------------
  // Forward output 1 is b - j d and output 3 is b + j d; inverse swaps them.
  always_ff @(posedge clk) begin
    result_re[0] <= 18'(sum02_re) + 18'(sum13_re);
    result_im[0] <= 18'(sum02_im) + 18'(sum13_im);
    result_re[2] <= 18'(sum02_re) - 18'(sum13_re);
    result_im[2] <= 18'(sum02_im) - 18'(sum13_im);
    result_re[1] <= inverse ? 18'(diff02_re) - 18'(diff13_im) : 18'(diff02_re) + 18'(diff13_im);
    result_im[1] <= inverse ? 18'(diff02_im) + 18'(diff13_re) : 18'(diff02_im) - 18'(diff13_re);
    result_re[3] <= inverse ? 18'(diff02_re) + 18'(diff13_im) : 18'(diff02_re) - 18'(diff13_im);
    result_im[3] <= inverse ? 18'(diff02_im) - 18'(diff13_re) : 18'(diff02_im) + 18'(diff13_re);
  end

endmodule
