// ============================================================================
// tb_smp.sv  Sample-domain unit test against model vectors
// ============================================================================

`timescale 1ns / 1ps

module tb_smp;

  // ==========================================================================
  // Settings
  // ==========================================================================
  parameter int TAPS         = 64;
  parameter int RESULT_DELAY = 0;

  localparam int MAX_CYCLES  = 1 << 16;
  localparam int PARAMS      = 16;
  localparam int M_FIRST     = 480;
  localparam int M_SECOND    = 96;

  // Parameter word indices
  localparam int P_RX_SYMBOLS   = 0;
  localparam int P_SEARCH       = 1;
  localparam int P_THRESHOLD    = 2;
  localparam int P_CYCLES       = 3;
  localparam int P_WORDS        = 4;
  localparam int P_PEAKS        = 5;
  localparam int P_ERROR        = 6;
  localparam int P_LOCKED       = 7;
  localparam int P_UPDATE       = 8;
  localparam int P_FULL_SEED    = 9;
  localparam int P_TX_WORDS     = 11;
  localparam int P_TX_UNDERRUNS = 13;
  localparam int P_MAGNITUDES   = 14;

  // Stimulus word fields
  localparam int S_VALID = 32;
  localparam int S_RX    = 33;
  localparam int S_TX    = 34;
  localparam int S_PHASE = 35;
  localparam int S_M     = 37;
  localparam int S_RESET = 38;
  localparam int S_CORE  = 39;

  // ==========================================================================
  // Vectors
  // ==========================================================================
  logic [31:0] params      [PARAMS];
  logic [31:0] pattern     [6];
  logic [39:0] stimulus    [MAX_CYCLES];
  logic [42:0] words       [MAX_CYCLES];
  logic [31:0] magnitudes  [MAX_CYCLES];
  logic [32:0] tx_words    [MAX_CYCLES];
  logic [0:0]  tx_mask     [MAX_CYCLES];
  logic [33:0] tx_expected [MAX_CYCLES];
  logic        reset_in_slot = 1'b0;

  string directory;

  // ==========================================================================
  // Device
  // ==========================================================================
  logic              clk;
  logic              rst_n;
  logic              fifo_rst_n;
  logic              core_in_reset;
  logic [31:0]       cnv_rx_data;
  logic              cnv_rx_valid;
  logic [31:0]       cnv_tx_data;
  logic              cnv_tx_valid;
  logic              cnv_tx_en;
  logic              slot_rx_enable;
  logic              slot_tx_enable;
  logic [1:0]        slot_phase;
  logic [7:0]        cfg_rx_symbols;
  logic [4:0]        cfg_search_width;
  logic [9:0]        cfg_m;
  logic [23:0]       cfg_threshold;
  logic [2*TAPS-1:0] cfg_pattern;
  logic [31:0]       rx_data;
  logic              corr_valid;
  logic              tag_window;
  logic              tag_first;
  logic              tag_last;
  logic [5:0]        tag_offset;
  logic              result_valid;
  logic              result_found;
  logic [5:0]        result_offset;
  logic              delayed_valid;
  logic              delayed_found;
  logic [5:0]        delayed_offset;
  logic [42:0]       line_word;
  logic              line_valid;
  logic [42:0]       fifo_rx_data;
  logic              fifo_rx_write;
  logic              fifo_rx_full;
  logic [32:0]       fifo_tx_data;
  logic              fifo_tx_empty;
  logic              fifo_tx_read;
  logic [15:0]       rx_overflows;
  logic [15:0]       tx_underruns;
  logic [10:0]       timing_error;
  logic [15:0]       peaks_found;
  logic              timing_locked;
  logic [7:0]        window_update_cycles_max;

  cnv_if u_cnv (
    .clk               (clk),
    .rst_n             (rst_n),
    .fifo_rst_n        (fifo_rst_n),
    .cnv_rx_data       (cnv_rx_data),
    .cnv_rx_valid      (cnv_rx_valid),
    .cnv_tx_data       (cnv_tx_data),
    .cnv_tx_valid      (cnv_tx_valid),
    .cnv_tx_en         (cnv_tx_en),
    .slot_tx_enable    (slot_tx_enable),
    .slot_phase        (slot_phase),
    .rx_data           (rx_data),
    .line_word         (line_word),
    .line_valid        (line_valid),
    .fifo_rx_data      (fifo_rx_data),
    .fifo_rx_write     (fifo_rx_write),
    .fifo_rx_full      (fifo_rx_full),
    .fifo_tx_data      (fifo_tx_data),
    .fifo_tx_empty     (fifo_tx_empty),
    .fifo_tx_read      (fifo_tx_read),
    .rx_overflows      (rx_overflows),
    .tx_underruns      (tx_underruns),
    .fifo_errors_clear (1'b0)
  );

  correlator #(.TAPS(TAPS)) u_corr (
    .clk           (clk),
    .rst_n         (rst_n),
    .sample_data   (rx_data),
    .sample_valid  (corr_valid),
    .tag_window    (tag_window),
    .tag_first     (tag_first),
    .tag_last      (tag_last),
    .tag_offset    (tag_offset),
    .cfg_pattern   (cfg_pattern),
    .cfg_threshold (cfg_threshold),
    .result_valid  (result_valid),
    .result_found  (result_found),
    .result_offset (result_offset)
  );

  // Optional late result: up to the update budget to show that the line is
  // long enough, past it to show the budget assertion firing
  if (RESULT_DELAY == 0) begin : g_direct
    assign delayed_valid  = result_valid;
    assign delayed_found  = result_found;
    assign delayed_offset = result_offset;
  end else begin : g_delayed
    logic [7:0] delay_line [RESULT_DELAY];
    always_ff @(posedge clk) begin
      delay_line[0] <= {result_valid && rst_n, result_found, result_offset};
      for (int stage = 1; stage < RESULT_DELAY; stage++) begin
        delay_line[stage] <= delay_line[stage-1];
      end
    end
    assign delayed_valid  = delay_line[RESULT_DELAY-1][7];
    assign delayed_found  = delay_line[RESULT_DELAY-1][6];
    assign delayed_offset = delay_line[RESULT_DELAY-1][5:0];
  end

  window_ctrl u_window (
    .clk                      (clk),
    .rst_n                    (rst_n),
    .core_in_reset            (core_in_reset),
    .sample_data              (rx_data),
    .slot_rx_enable           (slot_rx_enable),
    .cfg_rx_symbols           (cfg_rx_symbols),
    .cfg_search_width         (cfg_search_width),
    .cfg_m                    (cfg_m),
    .corr_valid               (corr_valid),
    .tag_window               (tag_window),
    .tag_first                (tag_first),
    .tag_last                 (tag_last),
    .tag_offset               (tag_offset),
    .result_valid             (delayed_valid),
    .result_found             (delayed_found),
    .result_offset            (delayed_offset),
    .line_word                (line_word),
    .line_valid               (line_valid),
    .timing_error             (timing_error),
    .peaks_found              (peaks_found),
    .timing_locked            (timing_locked),
    .window_update_cycles_max (window_update_cycles_max),
    .window_cycles_clear      (1'b0)
  );

  // ==========================================================================
  // Clock
  // ==========================================================================
  initial begin
    clk = 1'b0;
    forever #0.678 clk = ~clk;
  end

  // ==========================================================================
  // Checks
  // ==========================================================================
  int errors;
  int cycle;
  int word_index;
  int magnitude_index;
  int overflow_count;
  int full_state;
  int tx_pointer;

  task automatic fail(input string message);
    errors++;
    if (errors <= 10) begin
      $display("MISMATCH %s", message);
    end
  endtask

  // Receive words toward the FIFO
  always @(posedge clk) begin
    if (rst_n && line_valid) begin
      if (word_index >= int'(params[P_WORDS])) begin
        fail($sformatf("extra word %0d: %h", word_index, line_word));
      end else if (line_word !== words[word_index]) begin
        fail($sformatf("word %0d: got %h expected %h", word_index, line_word, words[word_index]));
      end
      if (fifo_rx_full) begin
        overflow_count++;
      end
      word_index++;
    end
  end

  // Correlator magnitudes, one per sample of each open slot
  always @(posedge clk) begin
    if (rst_n && u_corr.magnitude_valid) begin
      if (magnitude_index >= int'(params[P_MAGNITUDES])) begin
        fail($sformatf("extra magnitude %0d", magnitude_index));
      end else if (magnitudes[magnitude_index] != 32'hFFFF_FFFF) begin
        if (32'(u_corr.magnitude) != magnitudes[magnitude_index]) begin
          fail($sformatf("magnitude %0d: got %0d expected %0d", magnitude_index, u_corr.magnitude, magnitudes[magnitude_index]));
        end
      end
      magnitude_index++;
    end
  end

  // Receive FIFO fullness from a fixed pseudo-random sequence
  always @(negedge clk) begin
    if (params[P_FULL_SEED] == 0) begin
      fifo_rx_full <= 1'b0;
    end else begin
      full_state   = (full_state * 1103515245 + 12345) & 32'h7FFF_FFFF;
      fifo_rx_full <= (full_state % 37) == 0;
    end
  end

  // Transmit FIFO stand-in, head word shown while not empty, cleared by
  // a FIFO reset
  always_comb begin
    fifo_tx_empty = (tx_pointer >= int'(params[P_TX_WORDS])) || !fifo_rst_n
                    || (cycle < int'(params[P_CYCLES]) && tx_mask[cycle][0]);
    fifo_tx_data  = tx_words[tx_pointer];
  end

  always @(posedge clk) begin
    if (!fifo_rst_n) begin
      tx_pointer <= int'(params[P_TX_WORDS]);
    end else if (rst_n && fifo_tx_read) begin
      if (fifo_tx_empty) begin
        fail($sformatf("transmit FIFO read while empty in cycle %0d", cycle));
      end
      tx_pointer <= tx_pointer + 1;
    end
  end

  // Port values show one cycle after their decision
  always @(posedge clk) begin
    if (rst_n && params[P_TX_WORDS] != 0 && cycle >= 1 && cycle <= int'(params[P_CYCLES])) begin
      if ({cnv_tx_en, cnv_tx_valid, cnv_tx_data} !== tx_expected[cycle-1]) begin
        fail($sformatf("transmit cycle %0d: got %b %b %h expected %h", cycle - 1,
                       cnv_tx_en, cnv_tx_valid, cnv_tx_data, tx_expected[cycle-1]));
      end
    end
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================
  // Stimulus word c is applied before rising edge c, counted from the first
  initial begin
    if (!$value$plusargs("case=%s", directory)) begin
      $fatal(1, "no +case=DIRECTORY");
    end
    $readmemh({directory, "/params.hex"}, params);
    $readmemh({directory, "/pattern.hex"}, pattern);
    $readmemh({directory, "/stimulus.hex"}, stimulus, 0, params[P_CYCLES] - 1);
    if (params[P_WORDS] != 0) begin
      $readmemh({directory, "/words.hex"}, words, 0, params[P_WORDS] - 1);
      $readmemh({directory, "/magnitudes.hex"}, magnitudes, 0, params[P_MAGNITUDES] - 1);
    end
    if (params[P_TX_WORDS] != 0) begin
      $readmemh({directory, "/tx_words.hex"}, tx_words, 0, params[P_TX_WORDS] - 1);
      $readmemh({directory, "/tx_mask.hex"}, tx_mask, 0, params[P_CYCLES] - 1);
      $readmemh({directory, "/tx_expected.hex"}, tx_expected, 0, params[P_CYCLES] - 1);
    end

    // A FIFO reset inside a transmit slot tests the quiet flag on its own.
    // The block never makes one, because its minimum reset outlasts the
    // slot, and u_cnv asserts that on every bench run, so its assertion is
    // off in such a case.
    for (int index = 0; index < int'(params[P_CYCLES]); index++) begin
      if (stimulus[index][S_RESET] && stimulus[index][S_TX]) begin
        reset_in_slot = 1'b1;
      end
    end
    if (reset_in_slot) begin
      $display("case holds a FIFO reset inside a transmit slot: u_cnv's assertion is off");
      $assertoff(0, u_cnv);
    end

    errors           = 0;
    cycle            = -1;
    word_index       = 0;
    magnitude_index  = 0;
    overflow_count   = 0;
    full_state       = int'(params[P_FULL_SEED]);
    tx_pointer       = 0;
    rst_n            = 1'b0;
    fifo_rst_n       = 1'b1;
    core_in_reset    = 1'b0;
    cnv_rx_data      = '0;
    cnv_rx_valid     = 1'b0;
    slot_rx_enable   = 1'b0;
    slot_tx_enable   = 1'b0;
    slot_phase       = 2'b01;
    cfg_m            = 10'(M_FIRST);
    cfg_rx_symbols   = params[P_RX_SYMBOLS][7:0];
    cfg_search_width = params[P_SEARCH][4:0];
    cfg_threshold    = params[P_THRESHOLD][23:0];
    cfg_pattern      = (2*TAPS)'({pattern[5], pattern[4], pattern[3], pattern[2], pattern[1], pattern[0]});

    repeat (8) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);

    for (int index = 0; index < int'(params[P_CYCLES]); index++) begin
      cycle          = index;
      cnv_rx_valid   = stimulus[index][S_VALID];
      cnv_rx_data    = stimulus[index][31:0];
      slot_rx_enable = stimulus[index][S_RX];
      slot_tx_enable = stimulus[index][S_TX];
      slot_phase     = stimulus[index][S_PHASE +: 2];
      cfg_m          = stimulus[index][S_M] ? 10'(M_SECOND) : 10'(M_FIRST);
      fifo_rst_n     = !stimulus[index][S_RESET];
      core_in_reset  = stimulus[index][S_CORE];
      @(negedge clk);
    end
    cycle          = int'(params[P_CYCLES]);
    fifo_rst_n     = 1'b1;
    core_in_reset  = 1'b0;
    cnv_rx_valid   = 1'b0;
    slot_rx_enable = 1'b0;
    slot_tx_enable = 1'b0;
    repeat (4) @(negedge clk);

    if (u_window.state != u_window.IDLE) begin
      fail("window control not idle after the run");
    end
    if (word_index != int'(params[P_WORDS])) begin
      fail($sformatf("words %0d expected %0d", word_index, params[P_WORDS]));
    end
    if (magnitude_index != int'(params[P_MAGNITUDES])) begin
      fail($sformatf("magnitudes %0d expected %0d", magnitude_index, params[P_MAGNITUDES]));
    end
    if (peaks_found != 16'(params[P_PEAKS])) begin
      fail($sformatf("peaks found %0d expected %0d", peaks_found, params[P_PEAKS]));
    end
    if (timing_error != 11'(params[P_ERROR])) begin
      fail($sformatf("timing error %h expected %h", timing_error, params[P_ERROR]));
    end
    if (timing_locked != params[P_LOCKED][0]) begin
      fail($sformatf("timing locked %b expected %b", timing_locked, params[P_LOCKED][0]));
    end
    if (params[P_RX_SYMBOLS] > 1 && window_update_cycles_max != 8'(params[P_UPDATE] + RESULT_DELAY)) begin
      fail($sformatf("update cycles %0d expected %0d", window_update_cycles_max, params[P_UPDATE] + RESULT_DELAY));
    end
    if (rx_overflows != 16'(overflow_count)) begin
      fail($sformatf("overflows %0d counted %0d", rx_overflows, overflow_count));
    end
    if (tx_underruns != 16'(params[P_TX_UNDERRUNS])) begin
      fail($sformatf("transmit underruns %0d expected %0d", tx_underruns, params[P_TX_UNDERRUNS]));
    end
    if (tx_pointer != int'(params[P_TX_WORDS])) begin
      fail($sformatf("transmit words read %0d of %0d", tx_pointer, params[P_TX_WORDS]));
    end
    $display("receive: %0d words, %0d magnitudes, %0d peaks, update %0d cycles, %0d overflows; transmit: %0d words, %0d underruns",
             word_index, magnitude_index, peaks_found, window_update_cycles_max, rx_overflows, tx_pointer, tx_underruns);

    if (errors == 0) begin
      $display("PASS %s", directory);
      $finish;
    end else begin
      $display("FAIL %s: %0d mismatches", directory, errors);
      $fatal(1, "unit test failed");
    end
  end

  // Time limit
  initial begin
    #(1.356 * MAX_CYCLES * 2);
    $fatal(1, "time limit reached");
  end

endmodule
