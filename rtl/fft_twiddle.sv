// ============================================================================
// fft_twiddle.sv  Twiddle factors of one radix-4 butterfly
// ============================================================================

// Latency 4 cycles. Entry c - 1 of each array belongs to W^(c e1) with
// 1.0 = 16384: the real part, real plus imaginary, and imaginary minus real.
// The sums fit 16 bits because abs(re) + abs(im) is at most 23171.
module fft_twiddle (
  input  logic             clk,
  input  logic             inverse,
  input  logic [2:0]       pass_index,
  input  logic [5:0]       group,
  input  logic [1:0]       lane,
  output logic [2:0][15:0] twiddle_re,
  output logic [2:0][15:0] twiddle_sum,
  output logic [2:0][15:0] twiddle_diff
);

  logic [9:0]       base_exponent;
  logic [2:0][9:0]  exponent_q;
  logic [2:0][7:0]  index_q;
  logic [2:0]       folded_q;
  logic [2:0][1:0]  quadrant_q;
  logic [2:0][14:0] rom_cosine;
  logic [2:0][14:0] rom_sine;
  logic [2:0][14:0] cosine_q;
  logic [2:0][14:0] sine_q;
  logic [2:0]       folded_qq;
  logic [2:0][1:0]  quadrant_qq;

  // --------------------------------------------------------------------------
  // Exponent of output 1
  // --------------------------------------------------------------------------
  always_comb begin
    case (pass_index)
      3'd0:    base_exponent = {2'b00, group, lane};
      3'd1:    base_exponent = {2'b00, group[3:0], group[5:4], 2'b00};
      3'd2:    base_exponent = {2'b00, group[1:0], group[5:4], 4'b0000};
      3'd3:    base_exponent = {2'b00, group[5:4], 6'b000000};
      default: base_exponent = 10'd0;
    endcase
  end

  always_ff @(posedge clk) begin
    exponent_q[0] <= base_exponent;
    exponent_q[1] <= {base_exponent[8:0], 1'b0};
    exponent_q[2] <= base_exponent + {base_exponent[8:0], 1'b0};
  end

  // --------------------------------------------------------------------------
  // Fold to one eighth wave
  // --------------------------------------------------------------------------
  for (genvar c = 0; c < 3; c++) begin : g_fold
    logic [7:0] residue;
    logic       fold;

    assign residue = exponent_q[c][7:0];
    assign fold    = residue[7] & (|residue[6:0]);

    always_ff @(posedge clk) begin
      index_q[c]    <= fold ? (8'd0 - residue) : residue;
      folded_q[c]   <= fold;
      quadrant_q[c] <= exponent_q[c][9:8];
    end
  end

  // --------------------------------------------------------------------------
  // Table lookup
  // --------------------------------------------------------------------------
  for (genvar c = 0; c < 3; c++) begin : g_rom
    fft_twiddle_rom u_rom (
      .index  (index_q[c]),
      .cosine (rom_cosine[c]),
      .sine   (rom_sine[c])
    );

    always_ff @(posedge clk) begin
      cosine_q[c]    <= rom_cosine[c];
      sine_q[c]      <= rom_sine[c];
      folded_qq[c]   <= folded_q[c];
      quadrant_qq[c] <= quadrant_q[c];
    end
  end

  // --------------------------------------------------------------------------
  // Quadrant signs and direction
  // --------------------------------------------------------------------------
  for (genvar c = 0; c < 3; c++) begin : g_sign
    logic [14:0] cosine_value;
    logic [14:0] sine_value;
    logic [14:0] real_magnitude;
    logic [14:0] imag_magnitude;
    logic        real_negative;
    logic        imag_negative;
    logic [1:0]  quadrant;
    logic [15:0] real_value;
    logic [15:0] real_ones;
    logic [15:0] real_flipped;
    logic [15:0] imag_ones;

    assign quadrant       = quadrant_qq[c];
    assign cosine_value   = folded_qq[c] ? sine_q[c] : cosine_q[c];
    assign sine_value     = folded_qq[c] ? cosine_q[c] : sine_q[c];
    assign real_magnitude = quadrant[0] ? sine_value : cosine_value;
    assign imag_magnitude = quadrant[0] ? cosine_value : sine_value;
    assign real_negative  = quadrant[0] ^ quadrant[1];
    assign imag_negative  = (~quadrant[1]) ^ inverse;

    // A negative value is the ones' complement plus one, and the ones go in
    // as carries of the same add, so that sum and difference each take one
    // carry chain instead of a negation followed by an add.
    assign real_ones    = {1'b0, real_magnitude} ^ {16{real_negative}};
    assign real_flipped = {1'b0, real_magnitude} ^ {16{!real_negative}};
    assign imag_ones    = {1'b0, imag_magnitude} ^ {16{imag_negative}};
    assign real_value   = real_ones + 16'(real_negative);

    always_ff @(posedge clk) begin
      twiddle_re[c]   <= real_value;
      twiddle_sum[c]  <= real_ones + imag_ones + 16'(real_negative) + 16'(imag_negative);
      twiddle_diff[c] <= imag_ones + real_flipped + 16'(imag_negative) + 16'(!real_negative);
    end
  end

endmodule
