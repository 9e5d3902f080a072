// ============================================================================
// correlator.sv  Unique-word sign-pattern correlator with peak hold
// ============================================================================

module correlator
  import julier_pkg::*;
#(
  parameter int TAPS = CORR_TAPS
) (
  input  logic                clk,
  input  logic                rst_n,

  // Samples and search tags
  input  logic [31:0]         sample_data,
  input  logic                sample_valid,
  input  logic                tag_window,
  input  logic                tag_first,
  input  logic                tag_last,
  input  logic [5:0]          tag_offset,

  // Configuration
  input  logic [2*TAPS-1:0]   cfg_pattern,
  input  logic [23:0]         cfg_threshold,

  // Search result
  output logic                result_valid,
  output logic                result_found,
  output logic [5:0]          result_offset
);

  // ==========================================================================
  // Sizes
  // ==========================================================================
  localparam int SAMPLE_BITS      = 8;
  localparam int SAMPLE_MAX       = 2 ** (SAMPLE_BITS - 1) - 1;
  localparam int ROUND_SHIFT      = 16 - SAMPLE_BITS;
  localparam int TERM_BITS        = SAMPLE_BITS + 1;
  localparam int LEAVES           = TAPS;
  localparam int LEVELS           = $clog2(LEAVES);
  localparam int LEVELS_PER_STAGE = 2;
  localparam int TREE_STAGES      = (LEVELS + LEVELS_PER_STAGE - 1) / LEVELS_PER_STAGE;
  localparam int SUM_BITS         = TERM_BITS + LEVELS;
  localparam int COUNT_BITS       = $clog2(TAPS + 1);
  localparam int GROUPS           = (TAPS + 15) / 16;
  localparam int TAG_BITS         = 9;

  function automatic int node_count(input int level);
    int count;
    count = LEAVES;
    for (int step = 0; step < level; step++) begin
      count = (count + 1) / 2;
    end
    return count;
  endfunction

  // Round half up to SAMPLE_BITS; only the largest inputs overflow, upward
  function automatic logic signed [SAMPLE_BITS-1:0] round_component(input logic signed [15:0] value);
    logic signed [16:0]          biased;
    logic signed [SAMPLE_BITS:0] shifted;
    biased  = {value[15], value} + (17'sd1 <<< (ROUND_SHIFT - 1));
    shifted = (SAMPLE_BITS + 1)'(biased >>> ROUND_SHIFT);
    if (shifted > (SAMPLE_BITS + 1)'(SAMPLE_MAX)) begin
      return SAMPLE_BITS'(SAMPLE_MAX);
    end
    return shifted[SAMPLE_BITS-1:0];
  endfunction

  // ==========================================================================
  // Input rounding
  // ==========================================================================
  logic signed [SAMPLE_BITS-1:0] round_i;
  logic signed [SAMPLE_BITS-1:0] round_q;
  logic                          round_valid;
  logic [TAG_BITS-1:0]           round_tag;

  always_ff @(posedge clk) begin
    round_i   <= round_component(sample_data[31:16]);
    round_q   <= round_component(sample_data[15:0]);
    round_tag <= {tag_window, tag_first, tag_last, tag_offset};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      round_valid <= 1'b0;
    end else begin
      round_valid <= sample_valid;
    end
  end

  // ==========================================================================
  // Tap line
  // ==========================================================================
  // Each tap holds u = I + Q and v = Q - I of one sample, so that every sign
  // combination is one of +u, -u, +v, -v. Index 0 is the newest sample.
  // The line shifts every cycle without an enable, because every cycle of a
  // receive slot carries a sample; outside a slot it holds no search.
  logic signed [TERM_BITS-1:0] line_u [TAPS];
  logic signed [TERM_BITS-1:0] line_v [TAPS];
  logic                        line_valid;
  logic [TAG_BITS-1:0]         line_tag;

  always_ff @(posedge clk) begin
    line_u[0] <= TERM_BITS'(round_i) + TERM_BITS'(round_q);
    line_v[0] <= TERM_BITS'(round_q) - TERM_BITS'(round_i);
    for (int tap = 1; tap < TAPS; tap++) begin
      line_u[tap] <= line_u[tap-1];
      line_v[tap] <= line_v[tap-1];
    end
  end

  always_ff @(posedge clk) begin
    line_tag <= round_tag;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_valid <= 1'b0;
    end else begin
      line_valid <= round_valid;
    end
  end

  // ==========================================================================
  // Pattern
  // ==========================================================================
  // Local copy: each bit drives the selects of two leaves of every tap, and
  // the shadow copy sits in another unit.
  logic [2*TAPS-1:0] pattern;

  always_ff @(posedge clk) begin
    pattern <= cfg_pattern;
  end

  // ==========================================================================
  // Negation counts
  // ==========================================================================
  // Negated terms enter the tree as ones' complements; the number of them is
  // added as a third operand of the last node. It follows the pattern two
  // cycles after the leaves do, which is harmless because the pattern changes
  // only between slots.
  logic [4:0]            group_count_real [GROUPS];
  logic [4:0]            group_count_imag [GROUPS];
  logic [COUNT_BITS-1:0] negate_count_real;
  logic [COUNT_BITS-1:0] negate_count_imag;

  always_ff @(posedge clk) begin
    for (int group = 0; group < GROUPS; group++) begin
      logic [4:0] group_real;
      logic [4:0] group_imag;
      group_real = '0;
      group_imag = '0;
      for (int tap = group * 16; tap < group * 16 + 16 && tap < TAPS; tap++) begin
        group_real = group_real + 5'(pattern[2*tap+1]);
        group_imag = group_imag + 5'(pattern[2*tap]);
      end
      group_count_real[group] <= group_real;
      group_count_imag[group] <= group_imag;
    end
  end

  always_ff @(posedge clk) begin
    logic [COUNT_BITS-1:0] total_real;
    logic [COUNT_BITS-1:0] total_imag;
    total_real = '0;
    total_imag = '0;
    for (int group = 0; group < GROUPS; group++) begin
      total_real = total_real + COUNT_BITS'(group_count_real[group]);
      total_imag = total_imag + COUNT_BITS'(group_count_imag[group]);
    end
    negate_count_real <= total_real;
    negate_count_imag <= total_imag;
  end

  // ==========================================================================
  // Leaves
  // ==========================================================================
  // Tap t meets the sample taps-1-t places back: tap 0 the oldest.
  // Real part: u when both signs agree, else v, negated by the Q sign.
  // Imaginary part: v when both signs agree, else u, negated by the I sign.
  logic signed [TERM_BITS-1:0] leaf_real [LEAVES];
  logic signed [TERM_BITS-1:0] leaf_imag [LEAVES];

  for (genvar tap = 0; tap < TAPS; tap++) begin : g_leaf
    logic sign_i;
    logic sign_q;
    logic signs_agree;

    assign sign_i      = pattern[2*tap];
    assign sign_q      = pattern[2*tap+1];
    assign signs_agree = sign_i == sign_q;

    assign leaf_real[tap] = (signs_agree ? line_u[TAPS-1-tap] : line_v[TAPS-1-tap]) ^ {TERM_BITS{sign_q}};
    assign leaf_imag[tap] = (signs_agree ? line_v[TAPS-1-tap] : line_u[TAPS-1-tap]) ^ {TERM_BITS{sign_i}};
  end

  // ==========================================================================
  // Adder tree
  // ==========================================================================
  // A register follows every second level and the last one. Each level is
  // one bit wider than the one before, so that no ones' complement sum
  // overflows. Only the last node adds the count, and its one sum that does
  // not fit, +2^(SUM_BITS-1) with every term at +256, reads as its negative,
  // which has the same magnitude.
  for (genvar level = 1; level <= LEVELS; level++) begin : g_level
    localparam int  COUNT      = node_count(level);
    localparam int  PREVIOUS   = node_count(level - 1);
    localparam int  WIDTH      = TERM_BITS + level;
    localparam bit  REGISTERED = (level % LEVELS_PER_STAGE == 0) || (level == LEVELS);

    logic signed [WIDTH-1:0] sum_real [COUNT];
    logic signed [WIDTH-1:0] sum_imag [COUNT];

    for (genvar node = 0; node < COUNT; node++) begin : g_node
      logic signed [WIDTH-1:0] next_real;
      logic signed [WIDTH-1:0] next_imag;

      if (level == 1) begin : g_first
        if (2 * node + 1 < PREVIOUS) begin : g_pair
          assign next_real = WIDTH'(leaf_real[2*node]) + WIDTH'(leaf_real[2*node+1]);
          assign next_imag = WIDTH'(leaf_imag[2*node]) + WIDTH'(leaf_imag[2*node+1]);
        end else begin : g_single
          assign next_real = WIDTH'(leaf_real[2*node]);
          assign next_imag = WIDTH'(leaf_imag[2*node]);
        end
      end else if (level == LEVELS) begin : g_counted
        assign next_real = WIDTH'(g_level[level-1].sum_real[0]) + WIDTH'(g_level[level-1].sum_real[1]) + WIDTH'(negate_count_real);
        assign next_imag = WIDTH'(g_level[level-1].sum_imag[0]) + WIDTH'(g_level[level-1].sum_imag[1]) + WIDTH'(negate_count_imag);
      end else begin : g_upper
        if (2 * node + 1 < PREVIOUS) begin : g_pair
          assign next_real = WIDTH'(g_level[level-1].sum_real[2*node]) + WIDTH'(g_level[level-1].sum_real[2*node+1]);
          assign next_imag = WIDTH'(g_level[level-1].sum_imag[2*node]) + WIDTH'(g_level[level-1].sum_imag[2*node+1]);
        end else begin : g_single
          assign next_real = WIDTH'(g_level[level-1].sum_real[2*node]);
          assign next_imag = WIDTH'(g_level[level-1].sum_imag[2*node]);
        end
      end

      if (REGISTERED) begin : g_register
        always_ff @(posedge clk) begin
          sum_real[node] <= next_real;
          sum_imag[node] <= next_imag;
        end
      end else begin : g_wire
        assign sum_real[node] = next_real;
        assign sum_imag[node] = next_imag;
      end
    end
  end

  // Tags through the tree
  logic [TAG_BITS-1:0] tree_tag   [TREE_STAGES];
  logic                tree_valid [TREE_STAGES];

  always_ff @(posedge clk) begin
    tree_tag[0] <= line_tag;
    for (int stage = 1; stage < TREE_STAGES; stage++) begin
      tree_tag[stage] <= tree_tag[stage-1];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int stage = 0; stage < TREE_STAGES; stage++) begin
        tree_valid[stage] <= 1'b0;
      end
    end else begin
      tree_valid[0] <= line_valid;
      for (int stage = 1; stage < TREE_STAGES; stage++) begin
        tree_valid[stage] <= tree_valid[stage-1];
      end
    end
  end

  // ==========================================================================
  // Magnitude
  // ==========================================================================
  // max(|re|, |im|) + min(|re|, |im|) / 2, the half rounded up
  logic signed [SUM_BITS-1:0] total_real;
  logic signed [SUM_BITS-1:0] total_imag;

  assign total_real = g_level[LEVELS].sum_real[0];
  assign total_imag = g_level[LEVELS].sum_imag[0];

  logic [SUM_BITS-1:0] absolute_real;
  logic [SUM_BITS-1:0] absolute_imag;
  logic [SUM_BITS-1:0] larger;
  logic [SUM_BITS-1:0] smaller;
  logic [SUM_BITS-1:0] magnitude;
  logic [TAG_BITS-1:0] absolute_tag;
  logic [TAG_BITS-1:0] order_tag;
  logic [TAG_BITS-1:0] magnitude_tag;
  logic                absolute_valid;
  logic                order_valid;
  logic                magnitude_valid;

  always_ff @(posedge clk) begin
    absolute_real <= total_real[SUM_BITS-1] ? SUM_BITS'(-total_real) : SUM_BITS'(total_real);
    absolute_imag <= total_imag[SUM_BITS-1] ? SUM_BITS'(-total_imag) : SUM_BITS'(total_imag);
    absolute_tag  <= tree_tag[TREE_STAGES-1];
  end

  always_ff @(posedge clk) begin
    if (absolute_real >= absolute_imag) begin
      larger  <= absolute_real;
      smaller <= absolute_imag;
    end else begin
      larger  <= absolute_imag;
      smaller <= absolute_real;
    end
    order_tag <= absolute_tag;
  end

  always_ff @(posedge clk) begin
    magnitude     <= larger + (smaller >> 1) + SUM_BITS'(smaller[0]);
    magnitude_tag <= order_tag;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      absolute_valid  <= 1'b0;
      order_valid     <= 1'b0;
      magnitude_valid <= 1'b0;
    end else begin
      absolute_valid  <= tree_valid[TREE_STAGES-1];
      order_valid     <= absolute_valid;
      magnitude_valid <= order_valid;
    end
  end

  // ==========================================================================
  // Peak compare-and-hold
  // ==========================================================================
  logic       magnitude_window;
  logic       magnitude_first;
  logic       magnitude_last;
  logic [5:0] magnitude_offset;

  assign magnitude_window = magnitude_valid && magnitude_tag[8];
  assign magnitude_first  = magnitude_tag[7];
  assign magnitude_last   = magnitude_tag[6];
  assign magnitude_offset = magnitude_tag[5:0];

  logic [SUM_BITS-1:0] held_peak;
  logic [5:0]          held_offset;
  logic                held_found;
  logic                earlier_found;
  logic                above_threshold;
  logic                above_held;
  logic                take;

  assign earlier_found   = held_found && !magnitude_first;
  assign above_threshold = 24'(magnitude) > cfg_threshold;
  assign above_held      = !earlier_found || (magnitude > held_peak);
  assign take            = magnitude_window && above_threshold && above_held;

  always_ff @(posedge clk) begin
    if (take) begin
      held_peak   <= magnitude;
      held_offset <= magnitude_offset;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_found <= 1'b0;
    end else if (magnitude_window) begin
      held_found <= take || earlier_found;
    end
  end

  // Result in the cycle after the window's last sample
  always_ff @(posedge clk) begin
    result_found  <= take || earlier_found;
    result_offset <= take ? magnitude_offset : held_offset;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= magnitude_window && magnitude_last;
    end
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================
  // The compare and the hold complete in one cycle: a winning magnitude is
  // the held peak at the next edge, with no multicycle path.
  assert property (@(posedge clk) disable iff (!rst_n)
    take |=> (held_peak == $past(magnitude)) && (held_offset == $past(magnitude_offset)) && held_found)
    else $error("correlator: peak compare-and-hold took more than one cycle");

endmodule
