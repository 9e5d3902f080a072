// ============================================================================
// eq_ramp.sv  Window ramp twiddles of one equalizer word
// ============================================================================

// Latency 7 cycles. Lane l belongs to DFT index m = 2 addr + l on bin
// b = (k0 + m) mod 1024 and gives W^e, W = exp(-2 pi i / 1024),
// e = (b delta) mod 1024, from the FFT's table with 1.0 = 16384: the real
// part, real plus imaginary, and imaginary minus real. The sums fit 16 bits
// because abs(re) + abs(im) is at most 23171.
module eq_ramp (
  input  logic             clk,
  input  logic [9:0]       k0,
  input  logic [7:0]       addr,
  input  logic [6:0]       delta,
  output logic [1:0][15:0] twiddle_re,
  output logic [1:0][15:0] twiddle_sum,
  output logic [1:0][15:0] twiddle_diff
);

  // --------------------------------------------------------------------------
  // Bin of the even lane
  // --------------------------------------------------------------------------
  logic [9:0] bin_even;
  logic [9:0] delta_wide [2];

  always_ff @(posedge clk) begin
    bin_even      <= k0 + {1'b0, addr, 1'b0};
    delta_wide[0] <= {{3{delta[6]}}, delta};
  end

  // --------------------------------------------------------------------------
  // Exponents, modulo 1024
  // --------------------------------------------------------------------------
  // Only the low ten bits of the product are kept, which a two's complement
  // delta gives directly.
  logic [9:0] exponent_even;
  logic [9:0] exponent [2];

  always_ff @(posedge clk) begin
    exponent_even <= 10'(bin_even * delta_wide[0]);
    delta_wide[1] <= delta_wide[0];
  end

  always_ff @(posedge clk) begin
    exponent[0] <= exponent_even;
    exponent[1] <= exponent_even + delta_wide[1];
  end

  // --------------------------------------------------------------------------
  // Fold to one eighth wave
  // --------------------------------------------------------------------------
  logic [1:0][7:0] index_q;
  logic [1:0]      folded_q;
  logic [1:0][1:0] quadrant_q;

  for (genvar lane = 0; lane < 2; lane++) begin : g_fold
    logic [7:0] residue;
    logic       fold;

    assign residue = exponent[lane][7:0];
    assign fold    = residue[7] & (|residue[6:0]);

    always_ff @(posedge clk) begin
      index_q[lane]    <= fold ? (8'd0 - residue) : residue;
      folded_q[lane]   <= fold;
      quadrant_q[lane] <= exponent[lane][9:8];
    end
  end

  // --------------------------------------------------------------------------
  // Table lookup
  // --------------------------------------------------------------------------
  logic [1:0][14:0] rom_cosine;
  logic [1:0][14:0] rom_sine;
  logic [1:0][14:0] cosine_q;
  logic [1:0][14:0] sine_q;
  logic [1:0]       folded_qq;
  logic [1:0][1:0]  quadrant_qq;

  for (genvar lane = 0; lane < 2; lane++) begin : g_rom
    fft_twiddle_rom u_rom (
      .index  (index_q[lane]),
      .cosine (rom_cosine[lane]),
      .sine   (rom_sine[lane])
    );

    always_ff @(posedge clk) begin
      cosine_q[lane]    <= rom_cosine[lane];
      sine_q[lane]      <= rom_sine[lane];
      folded_qq[lane]   <= folded_q[lane];
      quadrant_qq[lane] <= quadrant_q[lane];
    end
  end

  // --------------------------------------------------------------------------
  // Quadrant signs, forward direction
  // --------------------------------------------------------------------------
  for (genvar lane = 0; lane < 2; lane++) begin : g_sign
    logic [14:0] cosine_value;
    logic [14:0] sine_value;
    logic [14:0] real_magnitude;
    logic [14:0] imag_magnitude;
    logic        real_negative;
    logic        imag_negative;
    logic [1:0]  quadrant;
    logic [15:0] real_value;
    logic [15:0] imag_value;
    logic [15:0] real_q;
    logic [15:0] imag_q;

    assign quadrant       = quadrant_qq[lane];
    assign cosine_value   = folded_qq[lane] ? sine_q[lane] : cosine_q[lane];
    assign sine_value     = folded_qq[lane] ? cosine_q[lane] : sine_q[lane];
    assign real_magnitude = quadrant[0] ? sine_value : cosine_value;
    assign imag_magnitude = quadrant[0] ? cosine_value : sine_value;
    assign real_negative  = quadrant[0] ^ quadrant[1];
    assign imag_negative  = !quadrant[1];

    assign real_value = real_negative ? (16'd0 - {1'b0, real_magnitude}) : {1'b0, real_magnitude};
    assign imag_value = imag_negative ? (16'd0 - {1'b0, imag_magnitude}) : {1'b0, imag_magnitude};

    always_ff @(posedge clk) begin
      real_q <= real_value;
      imag_q <= imag_value;
    end

    // Sum and difference
    always_ff @(posedge clk) begin
      twiddle_re[lane]   <= real_q;
      twiddle_sum[lane]  <= real_q + imag_q;
      twiddle_diff[lane] <= imag_q - real_q;
    end
  end

endmodule
