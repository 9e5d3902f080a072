// ============================================================================
// julier_tb_pkg.sv  Testbench formats, payload pattern and common records
// ============================================================================

`timescale 1ns / 1ps

package julier_tb_pkg;

  // ==========================================================================
  // Formats
  // ==========================================================================
  localparam int M_VALUES [4] = '{32, 96, 160, 480};
  localparam int MOD_BITS [3] = '{2, 4, 6};
  localparam int SYMBOL_SAMPLES = 1024;
  localparam int MAX_SERIALS    = 65536;
  localparam int MAX_LLRS       = 2700;
  localparam int MAX_HISTORY    = 1024;

  // Register addresses
  localparam logic [7:0] REG_ID             = 8'h00;
  localparam logic [7:0] REG_CTRL           = 8'h01;
  localparam logic [7:0] REG_SYMBOL         = 8'h02;
  localparam logic [7:0] REG_SIGMA2         = 8'h03;
  localparam logic [7:0] REG_CORR_PATTERN0  = 8'h04;
  localparam logic [7:0] REG_CORR_THRESHOLD = 8'h0A;
  localparam logic [7:0] REG_SEARCH         = 8'h0B;
  localparam logic [7:0] REG_SLOT           = 8'h0C;
  localparam logic [7:0] REG_UW_ADDR        = 8'h0D;
  localparam logic [7:0] REG_UW_DATA        = 8'h0E;
  localparam logic [7:0] REG_CFG_COMMIT     = 8'h0F;
  localparam logic [7:0] REG_STATUS         = 8'h10;
  localparam logic [7:0] REG_RX_DROPS       = 8'h11;
  localparam logic [7:0] REG_TX_UNDERRUNS   = 8'h12;
  localparam logic [7:0] REG_FIFO_ERRORS    = 8'h13;
  localparam logic [7:0] REG_FRAME_ERRORS   = 8'h14;
  localparam logic [7:0] REG_TIMING         = 8'h15;
  localparam logic [7:0] REG_UW_RESIDUAL    = 8'h16;
  localparam logic [7:0] REG_FFT_CYCLES     = 8'h17;
  localparam logic [7:0] REG_WINDOW_CYCLES  = 8'h18;

  localparam logic [1:0] CMD_RESERVED = 2'b00;
  localparam logic [1:0] CMD_WRITE    = 2'b01;
  localparam logic [1:0] CMD_READ     = 2'b10;
  localparam logic [1:0] CMD_RESPONSE = 2'b11;

  // ==========================================================================
  // Error count
  // ==========================================================================
  int errors;

  function automatic void fail(string message);
    errors++;
    $display("ERROR %0.1f ns: %s", $realtime, message);
  endfunction

  // ==========================================================================
  // Symbol sizes
  // ==========================================================================
  function automatic int uw_length(int m);
    return m / 32;
  endfunction

  function automatic int symbol_llrs(int m, int modulation);
    return (m - 2 * uw_length(m)) * MOD_BITS[modulation];
  endfunction

  function automatic int payload_beats(int llrs);
    return (llrs + 63) / 64;
  endfunction

  function automatic bit legal_llrs(int llrs);
    for (int mi = 0; mi < 4; mi++) begin
      for (int modulation = 0; modulation < 3; modulation++) begin
        if (symbol_llrs(M_VALUES[mi], modulation) == llrs) begin
          return 1'b1;
        end
      end
    end
    return 1'b0;
  endfunction

  // ==========================================================================
  // Payload pattern
  // ==========================================================================
  // Word 0 of each payload symbol holds its serial and the complement, so
  // that the receive side can name a symbol from its LLR signs alone. The
  // same hash is in model/chain.py for the expected LLR vectors.
  function automatic logic [31:0] mix32(logic [31:0] value);
    logic [31:0] h;
    h = value;
    h = h ^ (h >> 16);
    h = h * 32'h85EB_CA6B;
    h = h ^ (h >> 13);
    h = h * 32'hC2B2_AE35;
    h = h ^ (h >> 16);
    return h;
  endfunction

  function automatic logic [31:0] payload_word(int seed, int serial, int index);
    logic [15:0] tag;
    tag = serial[15:0];
    if (index == 0) begin
      return {~tag, tag};
    end
    return mix32(seed * 32'h9E37_79B9 ^ serial * 32'h85EB_CA6B ^ index * 32'hC2B2_AE35);
  endfunction

  function automatic bit payload_bit(int seed, int serial, int index);
    logic [31:0] word;
    word = payload_word(seed, serial, index / 32);
    return word[index % 32];
  endfunction

  // ==========================================================================
  // Crafted unique word for the correlator
  // ==========================================================================
  // Loopback channel 3 replaces each received data symbol's 32-sample head
  // by samples that carry the signs of the pattern taps that meet them,
  // with an amplitude of 1 to 127 after the correlator's rounding to 8
  // bits, and every other sample by zero. At the boundary each tap then
  // adds twice its amplitude to the real part and nothing to the
  // imaginary part.
  int craft_seed;

  function automatic logic [1:0] craft_signs(int tap);
    logic [31:0] h;
    h = mix32(craft_seed * 32'h2545_F491 ^ tap * 32'h9E37_79B9);
    return h[1:0];
  endfunction

  function automatic int craft_amplitude(int head_index);
    logic [31:0] h;
    h = mix32(craft_seed * 32'h27D4_EB2F ^ head_index * 32'h1656_67B1);
    return 1 + int'(h[15:0] % 127);
  endfunction

  function automatic logic [31:0] craft_sample(int head_index, int taps);
    logic [1:0]  signs;
    logic [15:0] level;
    signs = craft_signs(taps - 32 + head_index);
    level = 16'(craft_amplitude(head_index) * 256);
    return {signs[0] ? -level : level, signs[1] ? -level : level};
  endfunction

  function automatic int craft_peak();
    int total;
    total = 0;
    for (int index = 0; index < 32; index++) begin
      total += 2 * craft_amplitude(index);
    end
    return total;
  endfunction

  // ==========================================================================
  // Symbols sent on s_axis
  // ==========================================================================
  // sent_llrs holds the LLR count of each serial accepted whole, 0 for one
  // not sent and -1 for one sent with broken framing on purpose.
  int sent_llrs [MAX_SERIALS];
  int payload_seed;

  // ==========================================================================
  // Expected LLRs from the model
  // ==========================================================================
  // Filled by the top from tests/cases when a vector file exists for the
  // run's configuration and seed.
  int          vector_symbols;
  int          vector_llrs;
  logic [7:0]  vector_data [];

  // ==========================================================================
  // Ring frames seen at ring_out, bit 48 set where the words had gaps
  // ==========================================================================
  logic [48:0] ring_frames [$];

  // Frames to send: {await response, gap between words, idle cycles
  // after, frame}, and the result of the last access
  logic [64:0] ring_requests [$];
  int          ring_accesses_done;
  logic [31:0] ring_response;

endpackage
