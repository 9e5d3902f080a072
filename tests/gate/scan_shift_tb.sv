// ============================================================================
// scan_shift_tb.sv  Shift and capture through every scan chain
// ============================================================================

`timescale 1ps / 100fs

module scan_shift_tb;

  `include "scan_chains.svh"

  // ==========================================================================
  // Clocks
  // ==========================================================================
  localparam int CHAINS    = 40;
  localparam int SMP_HALF  = 678;
  localparam int RING_HALF = 5_000;
  localparam int SCAN_HALF = 5_000;

  `include "core_clock.svh"

  logic smp_clk  = 1'b0;
  logic ring_clk = 1'b0;
  logic scan_clk = 1'b0;

  always #(SMP_HALF)  smp_clk  = !smp_clk;
  always #(RING_HALF) ring_clk = !ring_clk;

  // ==========================================================================
  // Design
  // ==========================================================================
  logic              test_mode = 1'b1;
  logic              scan_en   = 1'b1;
  logic [CHAINS-1:0] scan_in   = '0;
  logic [CHAINS-1:0] scan_out;
  logic [63:0]       m_axis_tdata;
  logic [7:0]        m_axis_tkeep;
  logic              m_axis_tvalid;
  logic              m_axis_tlast;
  logic              s_axis_tready;
  logic [31:0]       cnv_tx_data;
  logic              cnv_tx_valid;
  logic              cnv_tx_en;
  logic [15:0]       ring_out_data;
  logic              ring_out_valid;

  julier_bb dut (
    .core_clk       (core_clk),
    .smp_clk        (smp_clk),
    .ring_clk       (ring_clk),
    .scan_clk       (scan_clk),
    .core_rst_n     (1'b1),
    .smp_rst_n      (1'b1),
    .ring_rst_n     (1'b1),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .s_axis_tdata   (64'h0),
    .s_axis_tvalid  (1'b0),
    .s_axis_tready  (s_axis_tready),
    .s_axis_tlast   (1'b0),
    .s_axis_tuser   (1'b0),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tkeep   (m_axis_tkeep),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tready  (1'b1),
    .m_axis_tlast   (m_axis_tlast),
    .cnv_rx_data    (32'h0),
    .cnv_rx_valid   (1'b0),
    .cnv_tx_data    (cnv_tx_data),
    .cnv_tx_valid   (cnv_tx_valid),
    .cnv_tx_en      (cnv_tx_en),
    .ring_in_data   (16'h0),
    .ring_in_valid  (1'b0),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid)
  );

  // ==========================================================================
  // Patterns
  // ==========================================================================
  // The stream of each chain is a walking one, then pseudo-random bits, then
  // alternating bits, then a random tail that stays in the chain for the
  // capture. Positions and seeds differ between chains, so that crossed or
  // swapped chains show.
  function automatic int longest();
    int result = 0;
    for (int chain = 0; chain < TRACED_CHAINS; chain++) begin
      if (CHAIN_LENGTH[chain] > result) result = CHAIN_LENGTH[chain];
    end
    return result;
  endfunction

  localparam int MAX_LENGTH  = longest();
  localparam int WALK_END    = MAX_LENGTH + 8;
  localparam int RANDOM_END  = WALK_END + MAX_LENGTH + 8;
  localparam int ALTERNATE_END = RANDOM_END + 64;
  localparam int STREAM      = ALTERNATE_END + MAX_LENGTH;

  function automatic logic hash_bit(input int chain, input int index);
    logic [31:0] value;
    value = 32'h9E37_79B9 * (chain + 1) ^ (index * 32'h85EB_CA6B);
    value = value ^ (value >> 15);
    value = value * 32'h2C1B_3C6D;
    value = value ^ (value >> 12);
    return value[7];
  endfunction

  function automatic logic stream_bit(input int chain, input int index);
    if (index < WALK_END) begin
      return index == 5 + 7 * chain;
    end else if (index < RANDOM_END) begin
      return hash_bit(chain, index);
    end else if (index < ALTERNATE_END) begin
      return logic'((index + chain) % 2);
    end
    return hash_bit(chain + 100, index);
  endfunction

  // ==========================================================================
  // Shift
  // ==========================================================================
  // Inputs change and outputs are sampled while scan_clk is low; an output
  // sampled before rising edge k shows the bit that entered k - length
  // edges earlier, complemented where the chain inverts.
  logic [CHAINS-1:0] sampled [STREAM];
  logic [CHAINS-1:0] unloaded [MAX_LENGTH];
  int                errors = 0;

  task automatic scan_cycle(input logic [CHAINS-1:0] data, output logic [CHAINS-1:0] seen);
    scan_in = data;
    #(SCAN_HALF - 100);
    seen = scan_out;
    #100;
    scan_clk = 1'b1;
    #(SCAN_HALF);
    scan_clk = 1'b0;
  endtask

  task automatic report(input int chain, input string text);
    if (errors < 40) begin
      $display("ERROR chain %0d: %s", chain, text);
    end
    errors++;
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================
  logic [CHAINS-1:0] data;
  int                chain_errors [CHAINS];
  int                changed;
  int                unknown;
  logic              expected;
  logic              loaded;

  initial begin
    if (TRACED_CHAINS != CHAINS) begin
      $display("ERROR %0d chains traced, %0d scan ports", TRACED_CHAINS, CHAINS);
      $fatal(1, "chain count");
    end
    $display("NOTE stream of %0d bits, longest chain %0d", STREAM, MAX_LENGTH);
    #(100_000);

    // Shift of the whole stream
    for (int index = 0; index < STREAM; index++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        data[chain] = stream_bit(chain, index);
      end
      scan_cycle(data, sampled[index]);
    end

    // Every chain from its traced length on
    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic int length = CHAIN_LENGTH[chain];
      chain_errors[chain] = 0;
      for (int index = 0; index < STREAM; index++) begin
        if (index < length) begin
          // The flops start unknown, so nothing known may leave before the
          // first bit has passed the whole chain
          if (!$isunknown(sampled[index][chain])) begin
            report(chain, $sformatf("known bit %0d before the traced length %0d", index, length));
            chain_errors[chain]++;
          end
        end else begin
          expected = stream_bit(chain, index - length) ^ CHAIN_INVERT[chain];
          if (sampled[index][chain] !== expected) begin
            report(chain, $sformatf("bit %0d is %b, expected %b (stream bit %0d)",
                                    index, sampled[index][chain], expected, index - length));
            chain_errors[chain]++;
          end
        end
      end
      $display("CHAIN %0d length %0d inverted %0d: %0d bits checked, %0d errors",
               chain, length, CHAIN_INVERT[chain], STREAM - length, chain_errors[chain]);
    end

    // ========================================================================
    // Capture
    // ========================================================================
    // Two controller pulses in the core and sample domains, and one scan_clk
    // pulse for the ring domain, which runs from scan_clk in test mode.
    #(2 * SCAN_HALF);
    scan_en = 1'b0;
    #(20 * SCAN_HALF);
    scan_clk = 1'b1;
    #(SCAN_HALF);
    scan_clk = 1'b0;
    #(4 * SCAN_HALF);
    scan_en = 1'b1;
    #(4 * SCAN_HALF);

    // Unload; without a capture the chains would give back their tails
    for (int index = 0; index < MAX_LENGTH; index++) begin
      scan_cycle('0, unloaded[index]);
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic int length = CHAIN_LENGTH[chain];
      changed = 0;
      unknown = 0;
      for (int index = 0; index < length; index++) begin
        loaded = stream_bit(chain, STREAM - length + index) ^ CHAIN_INVERT[chain];
        if ($isunknown(unloaded[index][chain])) begin
          if (unknown < 3) begin
            report(chain, $sformatf("unknown capture in flop %0d from scan_out", index));
          end else begin
            errors++;
          end
          unknown++;
        end else if (unloaded[index][chain] !== loaded) begin
          changed++;
        end
      end
      $display("CAPTURE chain %0d: %0d of %0d flops changed, %0d unknown", chain, changed, length, unknown);
      if (changed == 0) begin
        report(chain, "capture changed no flop");
      end
    end

    if (errors == 0) begin
      $display("GATESIM PASS scan: %0d chains, %0d shift cycles, capture unloaded", CHAINS, STREAM);
    end else begin
      $display("GATESIM FAIL scan: %0d errors", errors);
      $fatal(1, "scan check failed");
    end
    $finish;
  end

endmodule
