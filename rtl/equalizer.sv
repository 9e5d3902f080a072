// ============================================================================
// equalizer.sv  Pilot channel estimate and one-tap MMSE equalizer
// ============================================================================

module equalizer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  input  logic [9:0]  cfg_m,
  input  logic [9:0]  cfg_k0,
  input  logic [23:0] sigma2,

  input  logic        fd_valid,
  input  logic [7:0]  fd_addr,
  input  logic [63:0] fd_data,
  input  logic        fd_pilot,
  input  logic        fd_last,
  input  logic [6:0]  fd_delta,

  output logic        ld_valid,
  output logic [7:0]  ld_addr,
  output logic [63:0] ld_data,
  output logic        ld_last,

  output logic        busy,
  output logic        eq_done
);

  // eq_done pulses once the weights of a pilot are written, and in the cycle
  // after the last load word of a data symbol. A load word follows its fd
  // word by 11 cycles.

  // ==========================================================================
  // Input register
  // ==========================================================================
  logic        in_valid;
  logic [7:0]  in_addr;
  logic [63:0] in_data;
  logic        in_pilot;
  logic        in_last;
  logic [6:0]  in_delta;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= fd_valid;
    end
  end

  always_ff @(posedge clk) begin
    in_addr  <= fd_addr;
    in_data  <= fd_data;
    in_pilot <= fd_pilot;
    in_last  <= fd_last;
    in_delta <= fd_delta;
  end

  // ==========================================================================
  // Weight pass control
  // ==========================================================================
  // The shared multipliers register their operands first, because the
  // operand select and a 16x8 partial product did not fit one cycle. Words
  // are read on even pass cycles and written on odd ones. The weight
  // pipeline is 22 cycles long, so a word read at cycle T is written at
  // T + 25, which is odd.
  localparam int MULT_LATENCY   = 3;
  localparam int WEIGHT_LATENCY = 10 + 4 * MULT_LATENCY;

  logic        pass_active;
  logic [8:0]  pass_cycle;
  logic [7:0]  last_word;
  logic [9:0]  pilot_k0;
  logic        pass_read;
  logic        pass_write;
  logic [7:0]  write_word;
  logic        store_write;
  logic        data_read;
  logic        pass_start;

  assign store_write = in_valid && in_pilot;
  assign data_read   = in_valid && !in_pilot;
  assign pass_start  = store_write && in_last;
  assign pass_read   = pass_active && !pass_cycle[0] && (pass_cycle[8:1] <= last_word);

  // The weights hold for the pilot's bins, so its k0 stays for the slot
  always_ff @(posedge clk) begin
    if (pass_start) begin
      pilot_k0 <= cfg_k0;
    end
  end

  always_ff @(posedge clk) begin
    if (pass_start) begin
      case (cfg_m)
        10'd96:  last_word <= 8'd47;
        10'd160: last_word <= 8'd79;
        10'd480: last_word <= 8'd239;
        default: last_word <= 8'd15;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pass_active <= 1'b0;
      pass_cycle  <= 9'd0;
      write_word  <= 8'd0;
      eq_done     <= 1'b0;
    end else begin
      eq_done <= ld_valid && ld_last;
      if (pass_start) begin
        pass_active <= 1'b1;
        pass_cycle  <= 9'd0;
        write_word  <= 8'd0;
      end else if (pass_active) begin
        pass_cycle <= pass_cycle + 9'd1;
        if (pass_write) begin
          write_word <= write_word + 8'd1;
          if (write_word == last_word) begin
            pass_active <= 1'b0;
            eq_done     <= 1'b1;
          end
        end
      end
    end
  end


  // ==========================================================================
  // Weight SRAM
  // ==========================================================================
  logic        sram_ce;
  logic        sram_we;
  logic [7:0]  sram_addr;
  logic [63:0] sram_wdata;
  logic [63:0] sram_rdata;
  logic [63:0] weight_q;
  logic        read_delay;
  logic [31:0] weight_low;
  logic [31:0] weight_high;

  assign sram_ce = store_write || data_read || pass_read || pass_write;
  assign sram_we = store_write || pass_write;

  always_comb begin
    if (pass_write) begin
      sram_addr  = write_word;
      sram_wdata = {weight_high, weight_low};
    end else if (pass_read) begin
      sram_addr  = pass_cycle[8:1];
      sram_wdata = in_data;
    end else begin
      sram_addr  = in_addr;
      sram_wdata = in_data;
    end
  end

  sram_256x64 u_sram (
    .clk       (clk),
    .test_mode (test_mode),
    .ce        (sram_ce),
    .we        (sram_we),
    .addr      (sram_addr),
    .wdata     (sram_wdata),
    .rdata     (sram_rdata)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_delay <= 1'b0;
    end else begin
      read_delay <= (data_read || pass_read);
    end
  end

  always_ff @(posedge clk) begin
    if (read_delay) begin
      weight_q <= sram_rdata;
    end
  end

  // ==========================================================================
  // Weight pass serializer
  // ==========================================================================
  logic [1:0]  serial_valid;
  logic        chip_valid;
  logic [31:0] serial_sample;
  logic [8:0]  chip;
  logic        serial_chip;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      serial_valid <= 2'b00;
    end else begin
      serial_valid <= {serial_valid[0], read_delay && pass_active};
    end
  end

  assign chip_valid    = serial_valid[0] || serial_valid[1];
  assign serial_sample = serial_valid[1] ? weight_q[63:32] : weight_q[31:0];
  assign serial_chip   = chip[0];

  // c[n+9] = c[n] xor c[n+5]
  always_ff @(posedge clk) begin
    if (pass_start) begin
      chip <= 9'h1FF;
    end else if (chip_valid) begin
      chip <= {chip[0] ^ chip[5], chip[8:1]};
    end
  end

  // ==========================================================================
  // Channel estimate
  // ==========================================================================
  function automatic logic signed [15:0] negate_saturated(input logic signed [15:0] value);
    if (value == 16'sh8000) begin
      negate_saturated = 16'sh7FFF;
    end else begin
      negate_saturated = -value;
    end
  endfunction

  logic signed [15:0] h_i;
  logic signed [15:0] h_q;

  always_ff @(posedge clk) begin
    if (serial_chip) begin
      h_i <= negate_saturated(serial_sample[31:16]);
      h_q <= negate_saturated(serial_sample[15:0]);
    end else begin
      h_i <= serial_sample[31:16];
      h_q <= serial_sample[15:0];
    end
  end

  // ==========================================================================
  // Multipliers of both paths
  // ==========================================================================
  // The weight pass and the data path never run together, so the weight
  // pass borrows six of the eight data multipliers. Every weight operand
  // is kept below 2^15 to fit them.
  logic signed [15:0] operand_a [8];
  logic signed [15:0] operand_b [8];
  logic signed [31:0] product [8];
  logic signed [15:0] data_a [8];
  logic signed [15:0] data_b [8];
  logic signed [15:0] pass_a [8];
  logic signed [15:0] pass_b [8];

  for (genvar k = 0; k < 8; k++) begin : g_mult
    assign operand_a[k] = pass_active ? pass_a[k] : data_a[k];
    assign operand_b[k] = pass_active ? pass_b[k] : data_b[k];

    eq_mult #(.A_WIDTH(16), .B_WIDTH(16), .LOW_WIDTH(8), .OPERAND_STAGE(1'b1)) u_mult (
      .clk     (clk),
      .a_low   (operand_a[k]),
      .a_high  (operand_a[k]),
      .b       (operand_b[k]),
      .product (product[k])
    );
  end

  // ==========================================================================
  // Denominator
  // ==========================================================================
  logic [23:0] sigma2_q;
  logic [31:0] square_sum;
  logic [31:0] denominator;

  always_ff @(posedge clk) begin
    sigma2_q    <= sigma2;
    square_sum  <= product[0] + product[1];
    denominator <= square_sum + {8'd0, sigma2_q};
  end

  // ==========================================================================
  // Normalization
  // ==========================================================================
  function automatic logic [4:0] leading_zeros(input logic [31:0] value);
    leading_zeros = 5'd31;
    for (int k = 0; k < 32; k++) begin
      if (value[k]) begin
        leading_zeros = 5'(31 - k);
      end
    end
  endfunction

  logic [4:0]  norm_shift;
  logic        norm_zero;
  logic [31:0] norm_value;
  logic [31:0] normalized;
  logic [14:0] mantissa;

  always_ff @(posedge clk) begin
    norm_shift <= leading_zeros(denominator);
    norm_zero  <= (denominator == 32'd0);
    norm_value <= denominator;
  end

  assign normalized = norm_value << norm_shift;

  always_ff @(posedge clk) begin
    mantissa <= normalized[31:17];
  end

  // ==========================================================================
  // Reciprocal seed
  // ==========================================================================
  // seed = round(2^22 / (129 + 2 index)), the reciprocal of the middle of
  // each of 64 mantissa intervals
  function automatic logic [14:0] seed(input logic [5:0] index);
    case (index)
      6'd0 : seed = 15'd32514;
      6'd1 : seed = 15'd32018;
      6'd2 : seed = 15'd31536;
      6'd3 : seed = 15'd31069;
      6'd4 : seed = 15'd30615;
      6'd5 : seed = 15'd30175;
      6'd6 : seed = 15'd29747;
      6'd7 : seed = 15'd29331;
      6'd8 : seed = 15'd28926;
      6'd9 : seed = 15'd28533;
      6'd10: seed = 15'd28150;
      6'd11: seed = 15'd27777;
      6'd12: seed = 15'd27414;
      6'd13: seed = 15'd27060;
      6'd14: seed = 15'd26715;
      6'd15: seed = 15'd26379;
      6'd16: seed = 15'd26052;
      6'd17: seed = 15'd25732;
      6'd18: seed = 15'd25420;
      6'd19: seed = 15'd25116;
      6'd20: seed = 15'd24818;
      6'd21: seed = 15'd24528;
      6'd22: seed = 15'd24245;
      6'd23: seed = 15'd23967;
      6'd24: seed = 15'd23697;
      6'd25: seed = 15'd23432;
      6'd26: seed = 15'd23173;
      6'd27: seed = 15'd22920;
      6'd28: seed = 15'd22672;
      6'd29: seed = 15'd22429;
      6'd30: seed = 15'd22192;
      6'd31: seed = 15'd21960;
      6'd32: seed = 15'd21732;
      6'd33: seed = 15'd21509;
      6'd34: seed = 15'd21291;
      6'd35: seed = 15'd21077;
      6'd36: seed = 15'd20867;
      6'd37: seed = 15'd20662;
      6'd38: seed = 15'd20460;
      6'd39: seed = 15'd20262;
      6'd40: seed = 15'd20068;
      6'd41: seed = 15'd19878;
      6'd42: seed = 15'd19692;
      6'd43: seed = 15'd19508;
      6'd44: seed = 15'd19329;
      6'd45: seed = 15'd19152;
      6'd46: seed = 15'd18979;
      6'd47: seed = 15'd18809;
      6'd48: seed = 15'd18641;
      6'd49: seed = 15'd18477;
      6'd50: seed = 15'd18316;
      6'd51: seed = 15'd18157;
      6'd52: seed = 15'd18001;
      6'd53: seed = 15'd17848;
      6'd54: seed = 15'd17697;
      6'd55: seed = 15'd17549;
      6'd56: seed = 15'd17404;
      6'd57: seed = 15'd17261;
      6'd58: seed = 15'd17120;
      6'd59: seed = 15'd16981;
      6'd60: seed = 15'd16845;
      6'd61: seed = 15'd16710;
      6'd62: seed = 15'd16578;
      6'd63: seed = 15'd16448;
      default: seed = 15'd0;
    endcase
  endfunction

  logic [14:0] seed_value;
  logic [14:0] seed_mantissa;

  always_ff @(posedge clk) begin
    seed_value    <= seed(mantissa[13:8]);
    seed_mantissa <= mantissa;
  end

  // ==========================================================================
  // Newton step
  // ==========================================================================
  // r1 = r0 (2 - f r0) with f = mantissa / 2^14, about 2^29 / mantissa.
  // The seed waits one multiply and one cycle for the error term.
  localparam int SEED_DELAY = MULT_LATENCY + 1;

  logic [14:0] error_term;
  logic [14:0] seed_delay [SEED_DELAY];
  logic [14:0] reciprocal;
  logic [30:0] error_full;
  logic [31:0] newton_shifted;

  assign error_full = 31'h4000_0000 - {1'b0, product[2][29:0]};

  always_ff @(posedge clk) begin
    seed_delay[0] <= seed_value;
    for (int k = 1; k < SEED_DELAY; k++) begin
      seed_delay[k] <= seed_delay[k-1];
    end
    error_term    <= error_full[29:15];
  end

  assign newton_shifted = product[3] >>> 14;

  // Clamped below 2^15 to stay a positive 16-bit operand
  always_ff @(posedge clk) begin
    if (newton_shifted > 32'sd32767) begin
      reciprocal <= 15'h7FFF;
    end else begin
      reciprocal <= newton_shifted[14:0];
    end
  end

  // ==========================================================================
  // Channel estimate delay
  // ==========================================================================
  // H waits for the reciprocal (16 cycles), s and the zero flag for the
  // weight product (13)
  localparam int H_DELAY     = 7 + 3 * MULT_LATENCY;
  localparam int SHIFT_DELAY = 4 + 3 * MULT_LATENCY;

  logic signed [15:0] h_i_delay [H_DELAY];
  logic signed [15:0] h_q_delay [H_DELAY];
  logic [4:0]         shift_delay [SHIFT_DELAY];
  logic               zero_delay [SHIFT_DELAY];

  always_ff @(posedge clk) begin
    h_i_delay[0] <= h_i;
    h_q_delay[0] <= h_q;
    for (int k = 1; k < H_DELAY; k++) begin
      h_i_delay[k] <= h_i_delay[k-1];
      h_q_delay[k] <= h_q_delay[k-1];
    end
    shift_delay[0] <= norm_shift;
    zero_delay[0]  <= norm_zero;
    for (int k = 1; k < SHIFT_DELAY; k++) begin
      shift_delay[k] <= shift_delay[k-1];
      zero_delay[k]  <= zero_delay[k-1];
    end
  end

  // ==========================================================================
  // Weight operands
  // ==========================================================================
  assign pass_a[0] = h_i;
  assign pass_b[0] = h_i;
  assign pass_a[1] = h_q;
  assign pass_b[1] = h_q;
  assign pass_a[2] = $signed({1'b0, seed_mantissa});
  assign pass_b[2] = $signed({1'b0, seed_value});
  assign pass_a[3] = $signed({1'b0, seed_delay[SEED_DELAY-1]});
  assign pass_b[3] = $signed({1'b0, error_term});
  assign pass_a[4] = h_i_delay[H_DELAY-1];
  assign pass_b[4] = $signed({1'b0, reciprocal});
  assign pass_a[5] = h_q_delay[H_DELAY-1];
  assign pass_b[5] = $signed({1'b0, reciprocal});
  assign pass_a[6] = 16'sd0;
  assign pass_b[6] = 16'sd0;
  assign pass_a[7] = 16'sd0;
  assign pass_b[7] = 16'sd0;

  // ==========================================================================
  // Weight
  // ==========================================================================
  // Rounding: W = (P + 2^(sh-1)) >> sh with sh = 21 - s. For s >= 22 the
  // denominator is below 2^10 and every nonzero component saturates.
  logic [4:0]         round_shift;
  logic               round_saturate;
  logic signed [33:0] round_half;
  logic signed [33:0] rounded_i;
  logic signed [33:0] rounded_q;
  logic               rounded_saturate;
  logic               rounded_zero;
  logic [4:0]         rounded_shift;

  assign round_saturate = (shift_delay[SHIFT_DELAY-1] >= 5'd22);
  assign round_shift    = 5'd21 - shift_delay[SHIFT_DELAY-1];

  always_comb begin
    if (round_saturate || (round_shift == 5'd0)) begin
      round_half = 34'sd0;
    end else begin
      round_half = 34'sd1 <<< (round_shift - 5'd1);
    end
  end

  always_ff @(posedge clk) begin
    rounded_i        <= 34'(product[4]) + round_half;
    rounded_q        <= round_half - 34'(product[5]);
    rounded_saturate <= round_saturate;
    rounded_zero     <= zero_delay[SHIFT_DELAY-1];
    rounded_shift    <= round_shift;
  end

  function automatic logic [15:0] final_weight(input logic signed [33:0] value,
                                               input logic [4:0] shift,
                                               input logic saturate,
                                               input logic zero);
    logic signed [33:0] shifted;
    shifted = value >>> shift;
    if (zero || (saturate && (value == 34'sd0))) begin
      final_weight = 16'h0000;
    end else if (saturate) begin
      final_weight = value[33] ? 16'h8000 : 16'h7FFF;
    end else if (shifted > 34'sd32767) begin
      final_weight = 16'h7FFF;
    end else if (shifted < -34'sd32768) begin
      final_weight = 16'h8000;
    end else begin
      final_weight = shifted[15:0];
    end
  endfunction

  logic [31:0] weight_result;

  always_ff @(posedge clk) begin
    weight_result <= {final_weight(rounded_i, rounded_shift, rounded_saturate, rounded_zero),
                      final_weight(rounded_q, rounded_shift, rounded_saturate, rounded_zero)};
  end

  // ==========================================================================
  // Weight write-back
  // ==========================================================================
  logic [WEIGHT_LATENCY-1:0] result_valid;
  logic                      result_high;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_valid <= '0;
    end else begin
      result_valid <= {result_valid[WEIGHT_LATENCY-2:0], chip_valid};
    end
  end

  // The last result_valid marks weight_result; the second of each pair is high
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_high <= 1'b0;
    end else if (result_valid[WEIGHT_LATENCY-1]) begin
      result_high <= !result_high;
    end
  end

  always_ff @(posedge clk) begin
    if (result_valid[WEIGHT_LATENCY-1] && !result_high) begin
      weight_low <= weight_result;
    end
  end

  assign weight_high = weight_result;
  assign pass_write  = result_valid[WEIGHT_LATENCY-1] && result_high;

  // ==========================================================================
  // Data path: Z = W Y, turned back by the window ramp
  // ==========================================================================
  localparam int LOAD_DELAY = 10;

  logic [63:0]           data_delay [2];
  logic [7:0]            addr_delay [LOAD_DELAY];
  logic [LOAD_DELAY-1:0] valid_delay;
  logic [LOAD_DELAY-1:0] last_delay;

  always_ff @(posedge clk) begin
    data_delay[0] <= in_data;
    data_delay[1] <= data_delay[0];
    addr_delay[0] <= in_addr;
    for (int k = 1; k < LOAD_DELAY; k++) begin
      addr_delay[k] <= addr_delay[k-1];
    end
    last_delay <= {last_delay[LOAD_DELAY-2:0], in_last};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_delay <= '0;
    end else begin
      valid_delay <= {valid_delay[LOAD_DELAY-2:0], data_read};
    end
  end

  logic signed [21:0] sum_i [2];
  logic signed [21:0] sum_q [2];
  logic [31:0]        lane_result [2];
  logic [31:0]        ramp_result [2];
  logic [1:0][15:0]   twiddle_re;
  logic [1:0][15:0]   twiddle_sum;
  logic [1:0][15:0]   twiddle_diff;

  // The sums are kept from bit 12 up, after the rounding constant is added
  function automatic logic [15:0] saturate_sum(input logic signed [21:0] value);
    if (value > 22'sd32767) begin
      saturate_sum = 16'h7FFF;
    end else if (value < -22'sd32768) begin
      saturate_sum = 16'h8000;
    end else begin
      saturate_sum = value[15:0];
    end
  endfunction

  // Ramp sums are kept from bit 14 up, after the rounding constant is added
  function automatic logic [15:0] saturate_ramp(input logic signed [18:0] value);
    if (value > 19'sd32767) begin
      saturate_ramp = 16'h7FFF;
    end else if (value < -19'sd32768) begin
      saturate_ramp = 16'h8000;
    end else begin
      saturate_ramp = value[15:0];
    end
  endfunction

  eq_ramp u_ramp (
    .clk          (clk),
    .k0           (pilot_k0),
    .addr         (in_addr),
    .delta        (in_delta),
    .twiddle_re   (twiddle_re),
    .twiddle_sum  (twiddle_sum),
    .twiddle_diff (twiddle_diff)
  );

  // Lane l uses multipliers 4l + (II, QQ, IQ, QI) for the pass layout 0 to 3
  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    logic signed [15:0] w_i;
    logic signed [15:0] w_q;
    logic signed [15:0] y_i;
    logic signed [15:0] y_q;

    assign w_i = weight_q[32*lane+16 +: 16];
    assign w_q = weight_q[32*lane    +: 16];
    assign y_i = data_delay[1][32*lane+16 +: 16];
    assign y_q = data_delay[1][32*lane    +: 16];

    assign data_a[4*lane]     = w_i;
    assign data_b[4*lane]     = y_i;
    assign data_a[4*lane + 1] = w_q;
    assign data_b[4*lane + 1] = y_q;
    assign data_a[4*lane + 2] = w_i;
    assign data_b[4*lane + 2] = y_q;
    assign data_a[4*lane + 3] = w_q;
    assign data_b[4*lane + 3] = y_i;

    logic signed [33:0] full_i;
    logic signed [33:0] full_q;

    assign full_i = 34'(product[4*lane]) - 34'(product[4*lane + 1]) + 34'sd2048;
    assign full_q = 34'(product[4*lane + 2]) + 34'(product[4*lane + 3]) + 34'sd2048;

    always_ff @(posedge clk) begin
      sum_i[lane] <= full_i[33:12];
      sum_q[lane] <= full_q[33:12];
    end

    assign lane_result[lane] = {saturate_sum(sum_i[lane]), saturate_sum(sum_q[lane])};

    // Window ramp: R = Z T, rounded at 14 bits. T = 16384 for a move of 0,
    // which passes Z unchanged. Three exact products as in the FFT:
    // k1 = TI (ZI + ZQ), k2 = ZI (TQ - TI), k3 = ZQ (TI + TQ),
    // RI = k1 - k3, RQ = k1 + k2.
    logic signed [15:0] z_i [2];
    logic signed [15:0] z_q [2];
    logic signed [16:0] z_sum [2];
    logic signed [32:0] k1;
    logic signed [31:0] k2;
    logic signed [31:0] k3;
    logic signed [32:0] ramp_full_i;
    logic signed [32:0] ramp_full_q;
    logic signed [18:0] ramp_i;
    logic signed [18:0] ramp_q;

    // Two copies, one for each partial product
    always_ff @(posedge clk) begin
      for (int copy = 0; copy < 2; copy++) begin
        z_i[copy]   <= lane_result[lane][31:16];
        z_q[copy]   <= lane_result[lane][15:0];
        z_sum[copy] <= 17'($signed(lane_result[lane][31:16])) + 17'($signed(lane_result[lane][15:0]));
      end
    end

    eq_mult #(.A_WIDTH(17), .B_WIDTH(16), .LOW_WIDTH(8)) u_ramp_k1 (
      .clk     (clk),
      .a_low   (z_sum[0]),
      .a_high  (z_sum[1]),
      .b       (twiddle_re[lane]),
      .product (k1)
    );

    eq_mult #(.A_WIDTH(16), .B_WIDTH(16), .LOW_WIDTH(8)) u_ramp_k2 (
      .clk     (clk),
      .a_low   (z_i[0]),
      .a_high  (z_i[1]),
      .b       (twiddle_diff[lane]),
      .product (k2)
    );

    eq_mult #(.A_WIDTH(16), .B_WIDTH(16), .LOW_WIDTH(8)) u_ramp_k3 (
      .clk     (clk),
      .a_low   (z_q[0]),
      .a_high  (z_q[1]),
      .b       (twiddle_sum[lane]),
      .product (k3)
    );

    assign ramp_full_i = k1 - 33'(k3) + 33'sd8192;
    assign ramp_full_q = k1 + 33'(k2) + 33'sd8192;

    always_ff @(posedge clk) begin
      ramp_i <= ramp_full_i[32:14];
      ramp_q <= ramp_full_q[32:14];
    end

    assign ramp_result[lane] = {saturate_ramp(ramp_i), saturate_ramp(ramp_q)};
  end

  // ==========================================================================
  // Load port
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ld_valid <= 1'b0;
      ld_last  <= 1'b0;
    end else begin
      ld_valid <= valid_delay[LOAD_DELAY-1];
      ld_last  <= valid_delay[LOAD_DELAY-1] && last_delay[LOAD_DELAY-1];
    end
  end

  always_ff @(posedge clk) begin
    if (valid_delay[LOAD_DELAY-1]) begin
      ld_addr <= addr_delay[LOAD_DELAY-1];
      ld_data <= {ramp_result[1], ramp_result[0]};
    end
  end

  // Weight pass or data words on their way
  assign busy = pass_active || in_valid || (valid_delay != '0) || ld_valid;

  // ==========================================================================
  // Assertions
  // ==========================================================================
  property pass_read_write_apart;
    @(posedge clk) disable iff (!rst_n) !(pass_read && pass_write);
  endproperty
  assert property (pass_read_write_apart);

  property no_input_during_pass;
    @(posedge clk) disable iff (!rst_n) pass_active |-> !in_valid;
  endproperty
  assert property (no_input_during_pass);

endmodule
