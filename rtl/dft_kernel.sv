// ============================================================================
// dft_kernel.sv  Component-serial radix-2, 4, 5 and 6 butterfly
// ============================================================================

module dft_kernel (
  input  logic              clk,
  input  logic [1:0]        radix_code,
  input  logic [1:0]        shift,
  input  logic              phase_im,
  input  logic [5:0][15:0]  in_re,
  input  logic [5:0][15:0]  in_im,
  output logic [5:0][15:0]  out
);

  // ==========================================================================
  // Codes and constants
  // ==========================================================================
  localparam logic [1:0] RADIX_2 = 2'd0;
  localparam logic [1:0] RADIX_4 = 2'd1;
  localparam logic [1:0] RADIX_5 = 2'd2;
  localparam logic [1:0] RADIX_6 = 2'd3;

  // Q1.14 constants, as in the model
  localparam int SIN_60  = 14189;
  localparam int C5_DIFF = 9159;
  localparam int S5_144  = 9630;
  localparam int S5_DIFF = 5952;
  localparam int S5_SUM  = 25212;

  // Every output is y = U + (-j) V or y = U - (-j) V, where U and V are
  // linear in the inputs and come from disjoint input terms.  One operation
  // takes two cycles: the U lane works on the real parts and the V lane on
  // the imaginary parts, then the other way round, so that the last stage
  // forms y.re = U.re +- V.im and then y.im = U.im -+ V.re.  Radix 2 needs
  // no V lane and takes both butterflies of a pair in one operation.

  // ==========================================================================
  // Radix, shift and phase copies per stage
  // ==========================================================================
  // radix_code and shift hold for a whole pass, and the pipeline drains
  // between passes.  Each stage takes its select from its own register to
  // keep the fan-out of one flop small, and the two adder stages have one
  // copy for each of their six outputs.
  logic [1:0] radix_stage [6];
  logic [1:0] radix_lane_1 [6];
  logic [1:0] radix_lane_2 [6];
  logic [1:0] shift_stage;
  logic [4:0] phase_stage;

  always_ff @(posedge clk) begin
    radix_stage[0] <= radix_code;
    for (int i = 1; i < 6; i++) begin
      radix_stage[i] <= radix_stage[i - 1];
    end
    for (int i = 0; i < 6; i++) begin
      radix_lane_1[i] <= radix_code;
      radix_lane_2[i] <= radix_lane_1[i];
    end
    shift_stage <= shift;
    phase_stage <= {phase_stage[3:0], phase_im};
  end

  // ==========================================================================
  // Stage 1: lane inputs and first additions
  // ==========================================================================
  logic signed [15:0] u_in [6];
  logic signed [15:0] v_in [6];
  logic signed [16:0] s1_radix_2 [6];
  logic signed [16:0] s1_radix_4 [6];
  logic signed [16:0] s1_radix_5 [6];
  logic signed [16:0] s1_radix_6 [6];
  logic signed [16:0] s1 [6];

  always_comb begin
    for (int i = 0; i < 6; i++) begin
      u_in[i] = phase_im ? in_im[i] : in_re[i];
      v_in[i] = phase_im ? in_re[i] : in_im[i];
    end
  end

  always_comb begin
    for (int i = 0; i < 6; i++) begin
      s1_radix_2[i] = '0;
      s1_radix_4[i] = '0;
      s1_radix_5[i] = '0;
      s1_radix_6[i] = '0;
    end

    // two butterflies: inputs 0, 1 and 2, 3
    s1_radix_2[0] = u_in[0] + u_in[1];
    s1_radix_2[1] = u_in[0] - u_in[1];
    s1_radix_2[2] = u_in[2] + u_in[3];
    s1_radix_2[3] = u_in[2] - u_in[3];

    // U: a0 + a2, a0 - a2, a1 + a3; V: a1 - a3
    s1_radix_4[0] = u_in[0] + u_in[2];
    s1_radix_4[1] = u_in[0] - u_in[2];
    s1_radix_4[2] = u_in[1] + u_in[3];
    s1_radix_4[3] = v_in[1] - v_in[3];

    // U: a0, t1, t2; V: t3, t4
    s1_radix_5[0] = 17'(u_in[0]);
    s1_radix_5[1] = u_in[1] + u_in[4];
    s1_radix_5[2] = u_in[2] + u_in[3];
    s1_radix_5[3] = v_in[1] - v_in[4];
    s1_radix_5[4] = v_in[2] - v_in[3];

    // 2x3 prime-factor groups x0, x2, x4 and x3, x5, x1
    // U: x0, s0, x3, s1; V: d0, d1
    s1_radix_6[0] = 17'(u_in[0]);
    s1_radix_6[1] = u_in[2] + u_in[4];
    s1_radix_6[2] = 17'(u_in[3]);
    s1_radix_6[3] = u_in[5] + u_in[1];
    s1_radix_6[4] = v_in[2] - v_in[4];
    s1_radix_6[5] = v_in[5] - v_in[1];
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 6; i++) begin
      case (radix_lane_1[i])
        RADIX_2 : s1[i] <= s1_radix_2[i];
        RADIX_4 : s1[i] <= s1_radix_4[i];
        RADIX_5 : s1[i] <= s1_radix_5[i];
        default : s1[i] <= s1_radix_6[i];
      endcase
    end
  end

  // ==========================================================================
  // Stage 2: second additions, two fraction bits from here
  // ==========================================================================
  logic signed [20:0] w1 [6];
  logic signed [20:0] s2_radix_2 [6];
  logic signed [20:0] s2_radix_4 [6];
  logic signed [20:0] s2_radix_5 [6];
  logic signed [20:0] s2_radix_6 [6];
  logic signed [20:0] s2 [6];

  always_comb begin
    for (int i = 0; i < 6; i++) begin
      w1[i] = 21'(s1[i]);
    end
  end

  always_comb begin
    for (int i = 0; i < 6; i++) begin
      s2_radix_2[i] = '0;
      s2_radix_4[i] = '0;
      s2_radix_5[i] = '0;
      s2_radix_6[i] = '0;
    end

    for (int i = 0; i < 4; i++) begin
      s2_radix_2[i] = w1[i] <<< 2;
    end

    // U0 = y0, U2 = y2, U1 = 4 (a0 - a2), V1 = 4 (a1 - a3)
    s2_radix_4[0] = (w1[0] + w1[2]) <<< 2;
    s2_radix_4[1] = (w1[0] - w1[2]) <<< 2;
    s2_radix_4[2] = w1[1] <<< 2;
    s2_radix_4[3] = w1[3] <<< 2;

    // U: a0, t5, t1 - t2; V: t3 + t4, t3, t4 (integers)
    s2_radix_5[0] = w1[0];
    s2_radix_5[1] = w1[1] + w1[2];
    s2_radix_5[2] = w1[1] - w1[2];
    s2_radix_5[3] = w1[3] + w1[4];
    s2_radix_5[4] = w1[3];
    s2_radix_5[5] = w1[4];

    // U: c0 and 4 b0 - 2 s of each group; V: d0, d1 (integers)
    s2_radix_6[0] = (w1[0] + w1[1]) <<< 2;
    s2_radix_6[1] = (w1[0] <<< 2) - (w1[1] <<< 1);
    s2_radix_6[2] = (w1[2] + w1[3]) <<< 2;
    s2_radix_6[3] = (w1[2] <<< 2) - (w1[3] <<< 1);
    s2_radix_6[4] = w1[4];
    s2_radix_6[5] = w1[5];
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 6; i++) begin
      case (radix_lane_2[i])
        RADIX_2 : s2[i] <= s2_radix_2[i];
        RADIX_4 : s2[i] <= s2_radix_4[i];
        RADIX_5 : s2[i] <= s2_radix_5[i];
        default : s2[i] <= s2_radix_6[i];
      endcase
    end
  end

  // ==========================================================================
  // Stages 3 and 4: constant products
  // ==========================================================================
  logic signed [17:0] mult_in [4];
  logic signed [21:0] product [4];
  logic [3:2]         select_six;

  // Slot 0: t1 - t2 (radix 5); slots 1 to 3: t3 + t4, t3, t4 (radix 5) or
  // d0, d1 (radix 6, slots 2 and 3).
  always_comb begin
    mult_in[0] = 18'(s2[2]);
    mult_in[1] = 18'(s2[3]);
    mult_in[2] = 18'(s2[4]);
    mult_in[3] = 18'(s2[5]);
  end

  // One registered radix-6 select for each switched slot
  always_ff @(posedge clk) begin
    select_six[2] <= (radix_lane_2[4] == RADIX_6);
    select_six[3] <= (radix_lane_2[5] == RADIX_6);
  end

  dft_const_mult #(.COEFFICIENT_A(C5_DIFF), .COEFFICIENT_B(C5_DIFF)) u_slot_0 (
    .clk      (clk),
    .select_b (1'b0),
    .value    (mult_in[0]),
    .product  (product[0])
  );

  dft_const_mult #(.COEFFICIENT_A(S5_144), .COEFFICIENT_B(S5_144)) u_slot_1 (
    .clk      (clk),
    .select_b (1'b0),
    .value    (mult_in[1]),
    .product  (product[1])
  );

  dft_const_mult #(.COEFFICIENT_A(S5_DIFF), .COEFFICIENT_B(SIN_60)) u_slot_2 (
    .clk      (clk),
    .select_b (select_six[2]),
    .value    (mult_in[2]),
    .product  (product[2])
  );

  dft_const_mult #(.COEFFICIENT_A(S5_SUM), .COEFFICIENT_B(SIN_60)) u_slot_3 (
    .clk      (clk),
    .select_b (select_six[3]),
    .value    (mult_in[3]),
    .product  (product[3])
  );

  // Values beside the products
  logic signed [20:0] s3 [4];
  logic signed [20:0] s4 [4];

  always_ff @(posedge clk) begin
    case (radix_stage[2])
      RADIX_5 : begin
        // y0 = 4 (a0 + t5), base = 4 a0 - t5
        s3[0] <= (s2[0] + s2[1]) <<< 2;
        s3[1] <= (s2[0] <<< 2) - s2[1];
        s3[2] <= '0;
        s3[3] <= '0;
      end

      default : begin
        for (int i = 0; i < 4; i++) begin
          s3[i] <= s2[i];
        end
      end
    endcase

    for (int i = 0; i < 4; i++) begin
      s4[i] <= s3[i];
    end
  end

  // ==========================================================================
  // Stage 5: combine products
  // ==========================================================================
  logic signed [20:0] s5 [6];

  always_ff @(posedge clk) begin
    for (int i = 0; i < 6; i++) begin
      s5[i] <= '0;
    end

    case (radix_stage[4])
      RADIX_5 : begin
        // U: y0, P = base + M2, N = base - M2; V: Q1 = M0 + MA, Q2 = M0 - MB
        s5[0] <= s4[0];
        s5[1] <= s4[1] + 21'(product[0]);
        s5[2] <= s4[1] - 21'(product[0]);
        s5[3] <= 21'(product[1]) + 21'(product[2]);
        s5[4] <= 21'(product[1]) - 21'(product[3]);
      end

      RADIX_6 : begin
        // U: X0, X3, e0 + e1, e0 - e1; V: D0 + D1, D0 - D1
        s5[0] <= s4[0] + s4[2];
        s5[1] <= s4[0] - s4[2];
        s5[2] <= s4[1] + s4[3];
        s5[3] <= s4[1] - s4[3];
        s5[4] <= 21'(product[2]) + 21'(product[3]);
        s5[5] <= 21'(product[2]) - 21'(product[3]);
      end

      default : begin
        for (int i = 0; i < 4; i++) begin
          s5[i] <= s4[i];
        end
      end
    endcase
  end

  // ==========================================================================
  // Stage 6: y = U + (-j) V and y = U - (-j) V, one part a cycle
  // ==========================================================================
  // The V lane holds the other part, so y = U + (-j) V is U + V in the real
  // phase and U - V in the imaginary phase.
  logic signed [20:0] s6 [6];
  logic               phase_final;

  assign phase_final = phase_stage[4];

  function automatic logic signed [20:0] plus_rotated(input logic signed [20:0] u,
                                                      input logic signed [20:0] v,
                                                      input logic               imaginary);
    return imaginary ? (u - v) : (u + v);
  endfunction

  always_ff @(posedge clk) begin
    for (int i = 0; i < 6; i++) begin
      s6[i] <= '0;
    end

    case (radix_stage[5])
      RADIX_4 : begin
        s6[0] <= s5[0];
        s6[1] <= plus_rotated(s5[2], s5[3], phase_final);
        s6[2] <= s5[1];
        s6[3] <= plus_rotated(s5[2], s5[3], !phase_final);
      end

      RADIX_5 : begin
        s6[0] <= s5[0];
        s6[1] <= plus_rotated(s5[1], s5[3], phase_final);
        s6[2] <= plus_rotated(s5[2], s5[4], phase_final);
        s6[3] <= plus_rotated(s5[2], s5[4], !phase_final);
        s6[4] <= plus_rotated(s5[1], s5[3], !phase_final);
      end

      RADIX_6 : begin
        s6[0] <= s5[0];
        s6[1] <= plus_rotated(s5[3], s5[5], phase_final);
        s6[2] <= plus_rotated(s5[2], s5[4], !phase_final);
        s6[3] <= s5[1];
        s6[4] <= plus_rotated(s5[2], s5[4], phase_final);
        s6[5] <= plus_rotated(s5[3], s5[5], !phase_final);
      end

      default : begin
        for (int i = 0; i < 4; i++) begin
          s6[i] <= s5[i];
        end
      end
    endcase
  end

  // ==========================================================================
  // Stage 7: pass shift, rounding and saturation
  // ==========================================================================
  always_ff @(posedge clk) begin
    for (int i = 0; i < 6; i++) begin
      out[i] <= dft_round(s6[i], shift_stage);
    end
  end

  // Round half up by shift + 2 bits, saturate to 16 bits
  function automatic logic [15:0] dft_round(input logic signed [20:0] value,
                                            input logic [1:0]         pass_shift);
    logic signed [21:0] biased;
    logic signed [21:0] shifted;

    case (pass_shift)
      2'd0    : biased = 22'(value) + 22'sd2;
      2'd1    : biased = 22'(value) + 22'sd4;
      default : biased = 22'(value) + 22'sd8;
    endcase

    case (pass_shift)
      2'd0    : shifted = biased >>> 2;
      2'd1    : shifted = biased >>> 3;
      default : shifted = biased >>> 4;
    endcase

    if (shifted > 22'sd32767) begin
      return 16'h7FFF;
    end
    if (shifted < -22'sd32768) begin
      return 16'h8000;
    end
    return shifted[15:0];
  endfunction

endmodule
