// ============================================================================
// demapper.sv  Unique-word removal, max-log LLRs and m_axis packing
// ============================================================================

// READ_LATENCY is the DFT result port's latency, 2 or more
module demapper #(
  parameter int READ_LATENCY = 2
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        start,
  input  logic [9:0]  cfg_m,
  input  logic [1:0]  cfg_mod,
  input  logic [1:0]  cfg_user,

  output logic        rd_en,
  output logic [7:0]  rd_addr,
  input  logic [63:0] rd_data,
  input  logic        rd_valid,

  output logic        uwr_en,
  output logic [7:0]  uwr_addr,
  input  logic [31:0] uwr_data,

  output logic [63:0] m_axis_tdata,
  output logic [7:0]  m_axis_tkeep,
  output logic        m_axis_tvalid,
  output logic        m_axis_tlast,
  input  logic        m_axis_tready,

  output logic [31:0] uw_residual,
  output logic        demap_busy,
  output logic        done
);

  localparam int FIFO_DEPTH = (READ_LATENCY <= 2) ? 4 : 8;
  localparam int FIFO_BITS  = $clog2(FIFO_DEPTH);

  // ==========================================================================
  // Symbol configuration
  // ==========================================================================
  logic        active;
  logic [1:0]  mod_q;
  logic [1:0]  user_q;
  logic [4:0]  uw_count;
  logic [7:0]  last_word;
  logic [7:0]  last_data_word;
  logic [8:0]  tail_start;
  logic [4:0]  gain;
  logic [3:0]  sample_bits;
  logic [1:0]  m_select;

  always_ff @(posedge clk) begin
    if (start && !demap_busy) begin
      mod_q  <= cfg_mod;
      user_q <= cfg_user;
      case (cfg_m)
        10'd96: begin
          uw_count       <= 5'd3;
          last_word      <= 8'd47;
          last_data_word <= 8'd46;
          tail_start     <= 9'd93;
          gain           <= 5'd12;
        end
        10'd160: begin
          uw_count       <= 5'd5;
          last_word      <= 8'd79;
          last_data_word <= 8'd77;
          tail_start     <= 9'd155;
          gain           <= 5'd10;
        end
        10'd480: begin
          uw_count       <= 5'd15;
          last_word      <= 8'd239;
          last_data_word <= 8'd232;
          tail_start     <= 9'd465;
          gain           <= 5'd15;
        end
        default: begin
          uw_count       <= 5'd1;
          last_word      <= 8'd15;
          last_data_word <= 8'd15;
          tail_start     <= 9'd31;
          gain           <= 5'd16;
        end
      endcase
      case (cfg_mod)
        2'd1:    sample_bits <= 4'd4;
        2'd2:    sample_bits <= 4'd6;
        default: sample_bits <= 4'd2;
      endcase
      case (cfg_m)
        10'd96:  m_select <= 2'd1;
        10'd160: m_select <= 2'd2;
        10'd480: m_select <= 2'd3;
        default: m_select <= 2'd0;
      endcase
    end
  end

  // Multiples 1 to 6 of Ag = (A G + 8) >> 4 from a table of the
  // configuration, registered to keep the table off the LLR paths. They
  // settle two cycles after start, before the first result word arrives.
  logic [95:0] row;
  logic [15:0] multiple [7];

  always_comb begin
    case ({m_select, mod_q})
      {2'd0, 2'd0}: row = {16'd34758, 16'd28965, 16'd23172, 16'd17379, 16'd11586, 16'd5793};
      {2'd0, 2'd1}: row = {16'd15546, 16'd12955, 16'd10364, 16'd7773, 16'd5182, 16'd2591};
      {2'd0, 2'd2}: row = {16'd7584, 16'd6320, 16'd5056, 16'd3792, 16'd2528, 16'd1264};
      {2'd1, 2'd0}: row = {16'd26070, 16'd21725, 16'd17380, 16'd13035, 16'd8690, 16'd4345};
      {2'd1, 2'd1}: row = {16'd11658, 16'd9715, 16'd7772, 16'd5829, 16'd3886, 16'd1943};
      {2'd1, 2'd2}: row = {16'd5688, 16'd4740, 16'd3792, 16'd2844, 16'd1896, 16'd948};
      {2'd2, 2'd0}: row = {16'd21726, 16'd18105, 16'd14484, 16'd10863, 16'd7242, 16'd3621};
      {2'd2, 2'd1}: row = {16'd9714, 16'd8095, 16'd6476, 16'd4857, 16'd3238, 16'd1619};
      {2'd2, 2'd2}: row = {16'd4740, 16'd3950, 16'd3160, 16'd2370, 16'd1580, 16'd790};
      {2'd3, 2'd0}: row = {16'd32586, 16'd27155, 16'd21724, 16'd16293, 16'd10862, 16'd5431};
      {2'd3, 2'd1}: row = {16'd14574, 16'd12145, 16'd9716, 16'd7287, 16'd4858, 16'd2429};
      {2'd3, 2'd2}: row = {16'd7110, 16'd5925, 16'd4740, 16'd3555, 16'd2370, 16'd1185};
      default:      row = {16'd34758, 16'd28965, 16'd23172, 16'd17379, 16'd11586, 16'd5793};
    endcase
  end

  always_ff @(posedge clk) begin
    multiple[0] <= 16'd0;
    for (int k = 1; k < 7; k++) begin
      multiple[k] <= row[16*(k-1) +: 16];
    end
  end

  // ==========================================================================
  // Read sequencer
  // ==========================================================================
  // A word of two unique-word samples takes two cycles: the UW port gives
  // one sample a cycle, and the word is read in both, so that each UW sample
  // meets its result sample. Words with data are read only when the FIFO
  // has room for them, counting the reads still on their way.
  logic [7:0]  word;
  logic        second;
  logic [8:0]  sample_low;
  logic [8:0]  sample_high;
  logic        tail_low;
  logic        tail_high;
  logic        uw_low;
  logic        uw_high;
  logic        split_first;
  logic        push_needed;
  logic        credit;
  logic        step;
  logic        word_end;
  logic        seq_uw_high;
  logic [8:0]  uw_sample;
  logic        uw_sample_tail;
  logic [8:0]  tail_index;
  logic [4:0]  uw_index;
  logic [FIFO_BITS:0]    fifo_count;
  logic [READ_LATENCY-1:0] push_flight;
  logic [FIFO_BITS:0]    flight_count;

  assign sample_low  = {word, 1'b0};
  assign sample_high = {word, 1'b1};
  assign tail_low    = (sample_low >= tail_start);
  assign tail_high   = (sample_high >= tail_start);
  assign uw_low      = (sample_low < {4'd0, uw_count}) || tail_low;
  assign uw_high     = (sample_high < {4'd0, uw_count}) || tail_high;
  assign split_first = uw_low && uw_high && !second;
  assign push_needed = !(uw_low && uw_high);

  always_comb begin
    flight_count = '0;
    for (int k = 0; k < READ_LATENCY; k++) begin
      flight_count = flight_count + {{FIFO_BITS{1'b0}}, push_flight[k]};
    end
  end

  assign credit   = ((fifo_count + flight_count) < (FIFO_BITS+1)'(FIFO_DEPTH));
  assign step     = active && (!push_needed || credit);
  assign word_end = step && !split_first;

  assign seq_uw_high    = uw_high && !split_first;
  assign uw_sample      = seq_uw_high ? sample_high : sample_low;
  assign uw_sample_tail = seq_uw_high ? tail_high : tail_low;
  assign tail_index     = uw_sample - tail_start;
  assign uw_index       = uw_sample_tail ? tail_index[4:0] : uw_sample[4:0];

  assign rd_en    = step;
  assign rd_addr  = word;
  assign uwr_en   = step && (uw_low || uw_high);
  assign uwr_addr = {user_q, uw_sample_tail, uw_index};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      word   <= 8'd0;
      second <= 1'b0;
    end else if (!active) begin
      active <= start && !demap_busy;
      word   <= 8'd0;
      second <= 1'b0;
    end else if (step) begin
      if (split_first) begin
        second <= 1'b1;
      end else begin
        second <= 1'b0;
        word   <= word + 8'd1;
        if (word == last_word) begin
          active <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      push_flight <= '0;
    end else begin
      push_flight <= {push_flight[READ_LATENCY-2:0], word_end && push_needed};
    end
  end

  // ==========================================================================
  // Read alignment
  // ==========================================================================
  typedef struct packed {
    logic word_end;
    logic uw_read;
    logic uw_low_lane;
    logic uw_high_lane;
    logic uw_high_sample;
    logic push;
    logic last_data;
    logic last_word;
  } slot_t;

  slot_t       slot_new;
  slot_t       slot_delay [READ_LATENCY];
  slot_t       slot_arrive;
  logic [31:0] uw_arrive;

  assign slot_new.word_end     = word_end;
  assign slot_new.uw_read      = uwr_en;
  assign slot_new.uw_low_lane    = uw_low;
  assign slot_new.uw_high_lane   = uw_high;
  assign slot_new.uw_high_sample = seq_uw_high;
  assign slot_new.push         = push_needed;
  assign slot_new.last_data    = (word == last_data_word);
  assign slot_new.last_word    = (word == last_word);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int k = 0; k < READ_LATENCY; k++) begin
        slot_delay[k] <= '0;
      end
    end else begin
      slot_delay[0] <= step ? slot_new : '0;
      for (int k = 1; k < READ_LATENCY; k++) begin
        slot_delay[k] <= slot_delay[k-1];
      end
    end
  end

  assign slot_arrive = slot_delay[READ_LATENCY-1];

  // The UW port answers after two cycles, the DFT port after READ_LATENCY
  if (READ_LATENCY > 2) begin : g_uw_delay
    logic [31:0] uw_delay [READ_LATENCY-2];

    always_ff @(posedge clk) begin
      uw_delay[0] <= uwr_data;
      for (int k = 1; k < READ_LATENCY - 2; k++) begin
        uw_delay[k] <= uw_delay[k-1];
      end
    end

    assign uw_arrive = uw_delay[READ_LATENCY-3];
  end else begin : g_uw_direct
    assign uw_arrive = uwr_data;
  end

  // ==========================================================================
  // Residual: capture
  // ==========================================================================
  logic        cap_valid;
  logic        cap_last;
  logic [31:0] cap_x;
  logic [31:0] cap_uw;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cap_valid <= 1'b0;
      cap_last  <= 1'b0;
    end else begin
      cap_valid <= slot_arrive.uw_read;
      cap_last  <= slot_arrive.word_end && slot_arrive.last_word;
    end
  end

  always_ff @(posedge clk) begin
    if (slot_arrive.uw_read) begin
      cap_x  <= slot_arrive.uw_high_sample ? rd_data[63:32] : rd_data[31:0];
      cap_uw <= uw_arrive;
    end
  end

  // ==========================================================================
  // Residual: g_M u, difference, square, sum
  // ==========================================================================
  function automatic logic signed [15:0] scale_gain(input logic signed [15:0] value,
                                                     input logic [4:0] factor);
    logic signed [21:0] product;
    logic signed [21:0] rounded;
    case (factor)
      5'd12:   product = (22'(value) <<< 3) + (22'(value) <<< 2);
      5'd10:   product = (22'(value) <<< 3) + (22'(value) <<< 1);
      5'd15:   product = (22'(value) <<< 4) - 22'(value);
      default: product = 22'(value) <<< 4;
    endcase
    rounded    = (product + 22'sd8) >>> 4;
    scale_gain = rounded[15:0];
  endfunction

  logic               scaled_valid;
  logic               scaled_last;
  logic signed [15:0] scaled_uw [2];
  logic signed [15:0] scaled_x [2];
  logic signed [16:0] residual [2];
  logic               residual_valid;
  logic               residual_last;
  logic [33:0]        residual_square [2];
  logic [2:0]         square_valid;
  logic [2:0]         square_last;
  logic [34:0]        sample_energy;
  logic [31:0]        energy;
  logic [35:0]        energy_sum;
  logic               residual_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scaled_valid   <= 1'b0;
      scaled_last    <= 1'b0;
      residual_valid <= 1'b0;
      residual_last  <= 1'b0;
    end else begin
      scaled_valid   <= cap_valid;
      scaled_last    <= cap_last;
      residual_valid <= scaled_valid;
      residual_last  <= scaled_last;
    end
  end

  // Axis 0 is Q, axis 1 is I
  for (genvar axis = 0; axis < 2; axis++) begin : g_residual
    always_ff @(posedge clk) begin
      if (cap_valid) begin
        scaled_uw[axis] <= scale_gain(cap_uw[16*axis +: 16], gain);
        scaled_x[axis]  <= cap_x[16*axis +: 16];
      end
    end

    always_ff @(posedge clk) begin
      residual[axis] <= 17'(scaled_x[axis]) - 17'(scaled_uw[axis]);
    end

    demap_square u_square (
      .clk    (clk),
      .value  (residual[axis]),
      .square (residual_square[axis])
    );
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      square_valid <= 3'd0;
      square_last  <= 3'd0;
    end else begin
      square_valid <= {square_valid[1:0], residual_valid};
      square_last  <= {square_last[1:0], residual_last};
    end
  end

  always_ff @(posedge clk) begin
    sample_energy <= {1'b0, residual_square[0]} + {1'b0, residual_square[1]};
  end

  assign energy_sum = {4'd0, energy} + {1'b0, sample_energy};

  // Accumulate, saturated at 2^32 - 1
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      energy        <= 32'd0;
      uw_residual   <= 32'd0;
      residual_done <= 1'b0;
    end else if (start && !demap_busy) begin
      energy        <= 32'd0;
      residual_done <= 1'b0;
    end else begin
      if (square_valid[2]) begin
        energy <= (energy_sum[35:32] != 4'd0) ? 32'hFFFF_FFFF : energy_sum[31:0];
      end
      if (square_last[2]) begin
        uw_residual   <= (energy_sum[35:32] != 4'd0) ? 32'hFFFF_FFFF : energy_sum[31:0];
        residual_done <= 1'b1;
      end
    end
  end

  // ==========================================================================
  // Data FIFO
  // ==========================================================================
  // Entries are written straight from the DFT read data, so the data is
  // registered before any logic uses it.
  logic [63:0]          fifo_data  [FIFO_DEPTH];
  logic [1:0]           fifo_lanes [FIFO_DEPTH];
  logic                 fifo_last  [FIFO_DEPTH];
  logic [FIFO_BITS-1:0] fifo_head;
  logic [FIFO_BITS-1:0] fifo_tail;
  logic                 fifo_push;
  logic                 fifo_pop;
  logic                 advance;

  assign fifo_push = slot_arrive.word_end && slot_arrive.push;
  assign fifo_pop  = advance && (fifo_count != '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fifo_head  <= '0;
      fifo_tail  <= '0;
      fifo_count <= '0;
    end else begin
      if (fifo_push) begin
        fifo_tail <= fifo_tail + 1'b1;
      end
      if (fifo_pop) begin
        fifo_head <= fifo_head + 1'b1;
      end
      fifo_count <= fifo_count + {{FIFO_BITS{1'b0}}, fifo_push} - {{FIFO_BITS{1'b0}}, fifo_pop};
    end
  end

  always_ff @(posedge clk) begin
    if (fifo_push) begin
      fifo_data[fifo_tail]  <= rd_data;
      fifo_lanes[fifo_tail] <= {!slot_arrive.uw_high_lane, !slot_arrive.uw_low_lane};
      fifo_last[fifo_tail]  <= slot_arrive.last_data;
    end
  end

  // ==========================================================================
  // Axis register
  // ==========================================================================
  // The whole LLR pipeline moves only on advance, which depends on the
  // packer fill alone, so m_axis_tready never reaches these enables.
  logic               axis_valid;
  logic [1:0]         axis_lanes;
  logic               axis_last;
  logic signed [15:0] axis_value [4];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      axis_valid <= 1'b0;
    end else if (advance) begin
      axis_valid <= fifo_pop;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      axis_lanes <= fifo_lanes[fifo_head];
      axis_last  <= fifo_last[fifo_head];
      for (int axis = 0; axis < 4; axis++) begin
        axis_value[axis] <= fifo_data[fifo_head][16*axis +: 16];
      end
    end
  end

  // ==========================================================================
  // LLR stage 1: decision regions
  // ==========================================================================
  // Region = number of thresholds 2j Ag (j = -3..3) at or below y; 16-QAM
  // uses j = -1..1 and QPSK j = 0.
  logic               l1_valid;
  logic [1:0]         l1_lanes;
  logic               l1_last;
  logic signed [15:0] l1_axis [4];
  logic [2:0]         l1_region [4];

  function automatic logic [2:0] region(input logic signed [15:0] y, input logic [1:0] modulation,
                                        input logic [15:0] ag2, input logic [15:0] ag4,
                                        input logic [15:0] ag6);
    logic signed [17:0] value;
    logic [6:0]         above;
    value    = 18'(y);
    above[0] = (value >= -$signed({2'b0, ag6}));
    above[1] = (value >= -$signed({2'b0, ag4}));
    above[2] = (value >= -$signed({2'b0, ag2}));
    above[3] = (value >= 18'sd0);
    above[4] = (value >= $signed({2'b0, ag2}));
    above[5] = (value >= $signed({2'b0, ag4}));
    above[6] = (value >= $signed({2'b0, ag6}));
    case (modulation)
      2'd2:    region = 3'(above[0]) + 3'(above[1]) + 3'(above[2]) + 3'(above[3])
                      + 3'(above[4]) + 3'(above[5]) + 3'(above[6]);
      2'd1:    region = 3'(above[2]) + 3'(above[3]) + 3'(above[4]);
      default: region = 3'(above[3]);
    endcase
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      l1_valid <= 1'b0;
    end else if (advance) begin
      l1_valid <= axis_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      l1_lanes <= axis_lanes;
      l1_last  <= axis_last;
      for (int axis = 0; axis < 4; axis++) begin
        l1_axis[axis]   <= axis_value[axis];
        l1_region[axis] <= region(axis_value[axis], mod_q, multiple[2], multiple[4], multiple[6]);
      end
    end
  end

  // ==========================================================================
  // LLR stage 2: slopes
  // ==========================================================================
  // L = k (y - c Ag) is the max-log LLR divided by 4 Ag; k and c come from
  // the nearest levels with the bit 0 and 1 in each region.
  typedef struct packed {
    logic       k_negative;
    logic [2:0] k_size;
    logic       c_negative;
    logic [2:0] c_size;
  } slope_t;

  function automatic slope_t slope(input logic [1:0] modulation, input logic [1:0] bit_index,
                                   input logic [2:0] zone);
    logic signed [7:0] pair;
    logic signed [3:0] k;
    logic signed [3:0] c;
    case ({modulation, bit_index})
      {2'd1, 2'd0}: case (zone)
                      3'd0:    pair = {4'sd2, -4'sd1};
                      3'd3:    pair = {4'sd2, 4'sd1};
                      default: pair = {4'sd1, 4'sd0};
                    endcase
      {2'd1, 2'd1}: case (zone)
                      3'd0, 3'd1: pair = {4'sd1, -4'sd2};
                      default:    pair = {-4'sd1, 4'sd2};
                    endcase
      {2'd2, 2'd0}: case (zone)
                      3'd0:    pair = {4'sd4, -4'sd3};
                      3'd1:    pair = {4'sd3, -4'sd2};
                      3'd2:    pair = {4'sd2, -4'sd1};
                      3'd5:    pair = {4'sd2, 4'sd1};
                      3'd6:    pair = {4'sd3, 4'sd2};
                      3'd7:    pair = {4'sd4, 4'sd3};
                      default: pair = {4'sd1, 4'sd0};
                    endcase
      {2'd2, 2'd1}: case (zone)
                      3'd0:       pair = {4'sd2, -4'sd5};
                      3'd1, 3'd2: pair = {4'sd1, -4'sd4};
                      3'd3:       pair = {4'sd2, -4'sd3};
                      3'd4:       pair = {-4'sd2, 4'sd3};
                      3'd5, 3'd6: pair = {-4'sd1, 4'sd4};
                      default:    pair = {-4'sd2, 4'sd5};
                    endcase
      {2'd2, 2'd2}: case (zone)
                      3'd0, 3'd1: pair = {4'sd1, -4'sd6};
                      3'd2, 3'd3: pair = {-4'sd1, -4'sd2};
                      3'd4, 3'd5: pair = {4'sd1, 4'sd2};
                      default:    pair = {-4'sd1, 4'sd6};
                    endcase
      default: pair = {4'sd1, 4'sd0};
    endcase
    k                = pair[7:4];
    c                = pair[3:0];
    slope.k_negative = k[3];
    slope.k_size     = k[3] ? 3'(-k) : k[2:0];
    slope.c_negative = c[3];
    slope.c_size     = c[3] ? 3'(-c) : c[2:0];
  endfunction

  // Unit u = 6 lane + 2 bit + axis, with axis 0 = I and 1 = Q
  localparam int UNITS = 12;

  logic               l2_valid;
  logic [1:0]         l2_lanes;
  logic               l2_last;
  logic signed [15:0] l2_axis [4];
  logic [15:0]        l2_center [UNITS];
  logic               l2_center_negative [UNITS];
  logic [2:0]         l2_size [UNITS];
  logic               l2_negative [UNITS];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      l2_valid <= 1'b0;
    end else if (advance) begin
      l2_valid <= l1_valid;
    end
  end

  // The magnitude |c| Ag is selected here, so that stage 3 is one adder
  for (genvar u = 0; u < UNITS; u++) begin : g_slope
    localparam int LANE      = u / 6;
    localparam int BIT_INDEX = (u % 6) / 2;
    localparam int AXIS      = 2 * LANE + 1 - (u % 2);

    slope_t unit_slope;

    assign unit_slope = slope(mod_q, 2'(BIT_INDEX), l1_region[AXIS]);

    always_ff @(posedge clk) begin
      if (advance) begin
        l2_center[u]          <= multiple[unit_slope.c_size];
        l2_center_negative[u] <= unit_slope.c_negative;
        l2_size[u]            <= unit_slope.k_size;
        l2_negative[u]        <= unit_slope.k_negative;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      l2_lanes <= l1_lanes;
      l2_last  <= l1_last;
      for (int axis = 0; axis < 4; axis++) begin
        l2_axis[axis] <= l1_axis[axis];
      end
    end
  end

  // ==========================================================================
  // LLR stage 3: t = y - c Ag
  // ==========================================================================
  logic               l3_valid;
  logic [1:0]         l3_lanes;
  logic               l3_last;
  logic signed [17:0] l3_offset [UNITS];
  logic [2:0]         l3_size [UNITS];
  logic               l3_negative [UNITS];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      l3_valid <= 1'b0;
    end else if (advance) begin
      l3_valid <= l2_valid;
    end
  end

  for (genvar u = 0; u < UNITS; u++) begin : g_offset
    localparam int LANE = u / 6;
    localparam int AXIS = 2 * LANE + 1 - (u % 2);

    logic signed [17:0] center;
    logic signed [17:0] value;

    assign center = $signed({2'b0, l2_center[u]});
    assign value  = 18'(l2_axis[AXIS]);

    always_ff @(posedge clk) begin
      if (advance) begin
        if (l2_center_negative[u]) begin
          l3_offset[u] <= value + center;
        end else begin
          l3_offset[u] <= value - center;
        end
        l3_size[u]     <= l2_size[u];
        l3_negative[u] <= l2_negative[u];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      l3_lanes <= l2_lanes;
      l3_last  <= l2_last;
    end
  end

  // ==========================================================================
  // LLR stage 4: k t plus half an LSB
  // ==========================================================================
  // |k| t = term_a + term_b with terms in {0, t, 2t, 4t}. For k < 0 both
  // are inverted and 2 is added, since -x = ~x + 1.
  logic               l4_valid;
  logic [1:0]         l4_lanes;
  logic               l4_last;
  logic signed [20:0] l4_rounded [UNITS];
  logic signed [20:0] half;

  always_comb begin
    case (mod_q)
      2'd1:    half = 21'sd16;
      2'd2:    half = 21'sd8;
      default: half = 21'sd32;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      l4_valid <= 1'b0;
    end else if (advance) begin
      l4_valid <= l3_valid;
    end
  end

  for (genvar u = 0; u < UNITS; u++) begin : g_product
    logic signed [20:0] single;
    logic signed [20:0] term_a;
    logic signed [20:0] term_b;
    logic signed [20:0] constant;

    assign single = 21'(l3_offset[u]);

    always_comb begin
      case (l3_size[u])
        3'd2: begin
          term_a  = single <<< 1;
          term_b = 21'sd0;
        end
        3'd3: begin
          term_a  = single <<< 1;
          term_b = single;
        end
        3'd4: begin
          term_a  = single <<< 2;
          term_b = 21'sd0;
        end
        default: begin
          term_a  = single;
          term_b = 21'sd0;
        end
      endcase
      if (l3_negative[u]) begin
        term_a    = ~term_a;
        term_b   = ~term_b;
        constant = half + 21'sd2;
      end else begin
        constant = half;
      end
    end

    always_ff @(posedge clk) begin
      if (advance) begin
        l4_rounded[u] <= term_a + term_b + constant;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      l4_lanes <= l3_lanes;
      l4_last  <= l3_last;
    end
  end

  // ==========================================================================
  // LLR stage 5: saturated bytes in payload order
  // ==========================================================================
  logic       l5_valid;
  logic       l5_last;
  logic [7:0] l5_bytes [UNITS];
  logic [3:0] l5_count;
  logic [7:0] llr [UNITS];

  function automatic logic [7:0] saturate_llr(input logic signed [20:0] value,
                                              input logic [1:0] modulation);
    logic signed [20:0] shifted;
    case (modulation)
      2'd1:    shifted = value >>> 5;
      2'd2:    shifted = value >>> 4;
      default: shifted = value >>> 6;
    endcase
    if (shifted > 21'sd127) begin
      saturate_llr = 8'h7F;
    end else if (shifted < -21'sd128) begin
      saturate_llr = 8'h80;
    end else begin
      saturate_llr = shifted[7:0];
    end
  endfunction

  always_comb begin
    for (int u = 0; u < UNITS; u++) begin
      llr[u] = saturate_llr(l4_rounded[u], mod_q);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      l5_valid <= 1'b0;
    end else if (advance) begin
      l5_valid <= l4_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      l5_last <= l4_last;
      for (int b = 0; b < UNITS; b++) begin
        l5_bytes[b] <= 8'd0;
      end
      case (l4_lanes)
        2'b11: begin
          for (int b = 0; b < 6; b++) begin
            if (4'(b) < sample_bits) begin
              l5_bytes[b] <= llr[b];
            end
          end
          for (int b = 0; b < 6; b++) begin
            if (4'(b) < sample_bits) begin
              l5_bytes[4'(b) + sample_bits] <= llr[6 + b];
            end
          end
          l5_count <= {sample_bits[2:0], 1'b0};
        end
        2'b10: begin
          for (int b = 0; b < 6; b++) begin
            if (4'(b) < sample_bits) begin
              l5_bytes[b] <= llr[6 + b];
            end
          end
          l5_count <= sample_bits;
        end
        default: begin
          for (int b = 0; b < 6; b++) begin
            if (4'(b) < sample_bits) begin
              l5_bytes[b] <= llr[b];
            end
          end
          l5_count <= sample_bits;
        end
      endcase
    end
  end

  // ==========================================================================
  // Packer
  // ==========================================================================
  // Up to 24 bytes are held. A word of up to 12 bytes is taken while it
  // fits after this cycle's beat, so at 64-QAM a full beat is ready in
  // every cycle. Word sizes are even, so every byte position is even.
  logic [7:0]  pack_bytes [24];
  logic [4:0]  pack_count;
  logic        pack_flush;
  logic        slice_ready;
  logic        beat_valid;
  logic        beat_last;
  logic [7:0]  beat_keep;
  logic [63:0] beat_data;
  logic [4:0]  emitted;
  logic [4:0]  base;
  logic        beat_full;
  logic        insert;

  assign beat_full  = slice_ready && (pack_count >= 5'd8);
  assign advance    = beat_full ? (pack_count <= 5'd20) : (pack_count <= 5'd12);
  assign insert     = advance && l5_valid;
  assign beat_valid = slice_ready && ((pack_count >= 5'd8) || (pack_flush && (pack_count != 5'd0)));
  assign beat_last  = pack_flush && (pack_count <= 5'd8);
  assign emitted    = beat_valid ? ((pack_count >= 5'd8) ? 5'd8 : pack_count) : 5'd0;
  assign base       = pack_count - emitted;

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      beat_data[8*b +: 8] = pack_bytes[b];
      beat_keep[b]        = (5'(b) < pack_count);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pack_count <= 5'd0;
      pack_flush <= 1'b0;
    end else begin
      pack_count <= base + (insert ? {1'b0, l5_count} : 5'd0);
      if (insert && l5_last) begin
        pack_flush <= 1'b1;
      end else if (beat_valid && beat_last) begin
        pack_flush <= 1'b0;
      end
    end
  end

  // Bytes above pack_count are zero, so the new word is ORed in at base
  logic [191:0] held;
  logic [191:0] kept_bytes;
  logic [191:0] word_bytes;
  logic [191:0] placed;

  always_comb begin
    for (int b = 0; b < 24; b++) begin
      held[8*b +: 8] = pack_bytes[b];
    end
    word_bytes = '0;
    for (int b = 0; b < UNITS; b++) begin
      word_bytes[8*b +: 8] = l5_bytes[b];
    end
  end

  assign kept_bytes = beat_valid ? (held >> 64) : held;
  assign placed     = insert ? (word_bytes << {base[4:1], 4'b0000}) : 192'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int b = 0; b < 24; b++) begin
        pack_bytes[b] <= 8'd0;
      end
    end else begin
      for (int b = 0; b < 24; b++) begin
        pack_bytes[b] <= kept_bytes[8*b +: 8] | placed[8*b +: 8];
      end
    end
  end

  // ==========================================================================
  // m_axis register slice
  // ==========================================================================
  // A second register takes the beat that arrives while the output waits,
  // so the packer sees only the registered slice_ready.
  logic        skid_valid;
  logic [63:0] skid_data;
  logic [7:0]  skid_keep;
  logic        skid_last;

  assign slice_ready = !skid_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      m_axis_tvalid <= 1'b0;
      skid_valid    <= 1'b0;
    end else if (!m_axis_tvalid || m_axis_tready) begin
      m_axis_tvalid <= skid_valid || beat_valid;
      skid_valid    <= 1'b0;
    end else if (beat_valid) begin
      skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      m_axis_tkeep <= 8'd0;
      m_axis_tlast <= 1'b0;
    end else if (!m_axis_tvalid || m_axis_tready) begin
      m_axis_tkeep <= skid_valid ? skid_keep : beat_keep;
      m_axis_tlast <= skid_valid ? skid_last : beat_last;
    end
  end

  always_ff @(posedge clk) begin
    if (!m_axis_tvalid || m_axis_tready) begin
      m_axis_tdata <= skid_valid ? skid_data : beat_data;
    end
  end

  // The skid copy is taken on every beat, so m_axis_tready drives only the
  // output register and skid_valid
  always_ff @(posedge clk) begin
    if (beat_valid) begin
      skid_data <= beat_data;
      skid_keep <= beat_keep;
      skid_last <= beat_last;
    end
  end

  // ==========================================================================
  // Symbol completion
  // ==========================================================================
  logic beats_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      demap_busy <= 1'b0;
      beats_done <= 1'b0;
      done       <= 1'b0;
    end else begin
      done <= 1'b0;
      if (start && !demap_busy) begin
        demap_busy <= 1'b1;
        beats_done <= 1'b0;
      end else if (demap_busy) begin
        if (m_axis_tvalid && m_axis_tready && m_axis_tlast) begin
          beats_done <= 1'b1;
        end
        if (beats_done && residual_done) begin
          demap_busy <= 1'b0;
          done       <= 1'b1;
        end
      end
    end
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================
  property axis_held_while_waiting;
    @(posedge clk) disable iff (!rst_n)
      (m_axis_tvalid && !m_axis_tready) |=>
        (m_axis_tvalid && $stable(m_axis_tdata) && $stable(m_axis_tkeep) && $stable(m_axis_tlast));
  endproperty
  assert property (axis_held_while_waiting);

  property read_data_on_time;
    @(posedge clk) disable iff (!rst_n) (slot_arrive.word_end || slot_arrive.uw_read) |-> rd_valid;
  endproperty
  assert property (read_data_on_time);

  property fifo_never_overflows;
    @(posedge clk) disable iff (!rst_n)
      fifo_push |-> (fifo_count != (FIFO_BITS+1)'(FIFO_DEPTH)) || fifo_pop;
  endproperty
  assert property (fifo_never_overflows);

  property start_only_when_idle;
    @(posedge clk) disable iff (!rst_n) start |-> !demap_busy;
  endproperty
  assert property (start_only_when_idle);

  property insert_position_even;
    @(posedge clk) disable iff (!rst_n) insert |-> !base[0];
  endproperty
  assert property (insert_position_even);

  property beat_accepted_when_ready;
    @(posedge clk) disable iff (!rst_n) beat_valid |-> slice_ready;
  endproperty
  assert property (beat_accepted_when_ready);

endmodule
