// ============================================================================
// window_ctrl.sv  Receive symbol timing, FFT window and sample delay
// ============================================================================

module window_ctrl
  import julier_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         core_in_reset,

  // Port samples from cnv_if, one every cycle
  input  logic [31:0]  sample_data,

  // Shadow configuration and slot timeline
  input  logic         slot_rx_enable,
  input  logic [7:0]   cfg_rx_symbols,
  input  logic [4:0]   cfg_search_width,
  input  logic [9:0]   cfg_m,

  // Samples and search tags to the correlator
  output logic         corr_valid,
  output logic         tag_window,
  output logic         tag_first,
  output logic         tag_last,
  output logic [5:0]   tag_offset,

  // Search result from the correlator
  input  logic         result_valid,
  input  logic         result_found,
  input  logic [5:0]   result_offset,

  // Delayed words toward u_fifo_rx: {slot, first, delta, start, sample}
  output logic [42:0]  line_word,
  output logic         line_valid,

  // Status
  output logic [10:0]  timing_error,
  output logic [15:0]  peaks_found,
  output logic         timing_locked,
  output logic [7:0]   window_update_cycles_max,
  input  logic         window_cycles_clear
);

  // ==========================================================================
  // Sizes
  // ==========================================================================
  localparam int SYMBOL_SAMPLES = FFT_POINTS;
  localparam int HEAD_LAST      = 31;
  localparam int SEARCH_MAX     = 16;
  localparam int UPDATE_BUDGET  = 16;
  localparam int INDEX_BITS     = 19;
  localparam int DRIFT_BITS     = 14;
  localparam int DELTA_BITS     = 7;
  localparam int DELTA_MAX      = 2 ** (DELTA_BITS - 1) - 1;

  // The flag is attached at the line output. A head that starts SEARCH_MAX
  // early is decided SEARCH_MAX late plus the update time, so the line must
  // hold 31 + 2 * SEARCH_MAX + UPDATE_BUDGET samples.
  localparam int LINE_DEPTH     = HEAD_LAST + 2 * SEARCH_MAX + UPDATE_BUDGET;

  // The converter takes a transmit slot's first sample two edges after
  // slot_tx_enable rises. The receive slot opens two cycles after
  // slot_rx_enable rises, on the sample that the port register took at the
  // same point of the timeline. Indices count from 64 samples before slot
  // sample 0, so that a window that starts before the slot stays positive.
  localparam int INDEX_BIAS     = 64;
  localparam int FIRST_BITS     = $clog2(2 * INDEX_BIAS + LINE_DEPTH);

  typedef enum logic {
    IDLE,
    ACTIVE
  } state_t;

  function automatic logic signed [DELTA_BITS-1:0] saturate_delta(input logic signed [DRIFT_BITS-1:0] value);
    if (value > DRIFT_BITS'(DELTA_MAX)) begin
      return DELTA_BITS'(DELTA_MAX);
    end
    if (value < -DRIFT_BITS'(DELTA_MAX + 1)) begin
      return DELTA_BITS'(-(DELTA_MAX + 1));
    end
    return value[DELTA_BITS-1:0];
  endfunction

  // ==========================================================================
  // Slot timeline
  // ==========================================================================
  logic enable_previous;
  logic enable_rise;
  logic slot_open;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable_previous <= 1'b0;
      enable_rise     <= 1'b0;
      slot_open       <= 1'b0;
    end else begin
      enable_previous <= slot_rx_enable;
      enable_rise     <= slot_rx_enable && !enable_previous;
      slot_open       <= enable_rise;
    end
  end

  // ==========================================================================
  // Slot state
  // ==========================================================================
  state_t                       state;
  logic                         take_slot;
  logic [4:0]                   search_width;
  logic [4:0]                   width_limited;
  logic [7:0]                   symbols;
  logic [7:0]                   boundary;
  logic [INDEX_BITS-1:0]        in_count;
  logic [FIRST_BITS-1:0]        exit_first;
  logic [INDEX_BITS-1:0]        exit_end;
  logic                         end_known;
  logic                         slot_done;
  logic [9:0]                   m_seen;
  logic signed [DELTA_BITS-1:0] offset;
  logic signed [DELTA_BITS-1:0] slot_offset;
  logic [INDEX_BITS-1:0]        pilot_start;
  logic [1:0]                   slot_number;
  logic                         flag_first;
  logic                         search_done;

  // A slot that opens while the previous one still drains is not taken.
  // A core reset ends the slot at once, because the core has lost its
  // symbols and restarts with a slot of its own.
  assign take_slot     = slot_open && (state == IDLE) && (cfg_rx_symbols != '0) && !core_in_reset;
  assign width_limited = (cfg_search_width > 5'(SEARCH_MAX)) ? 5'(SEARCH_MAX) : cfg_search_width;
  assign slot_done     = end_known && (in_count == exit_end);
  assign search_done   = result_valid && (state == ACTIVE);
  assign corr_valid    = take_slot || (state == ACTIVE);

  // Offset kept from the last slot, cleared by a change of M
  assign slot_offset   = (cfg_m == m_seen) ? offset : '0;
  assign pilot_start   = INDEX_BITS'(INDEX_BIAS) + INDEX_BITS'(slot_offset);

  // ==========================================================================
  // Search window
  // ==========================================================================
  logic                  searching;
  logic [INDEX_BITS-1:0] window_low;
  logic [INDEX_BITS-1:0] window_relative;
  logic [5:0]            window_span;

  // window_relative is a register that follows in_count - window_low, so
  // that the tag compares start at a flop instead of behind a 19-bit
  // subtraction.
  assign window_span     = {search_width, 1'b0};
  assign tag_window      = searching && (window_relative <= INDEX_BITS'(window_span));
  assign tag_first       = tag_window && (window_relative == '0);
  assign tag_last        = tag_window && (window_relative == INDEX_BITS'(window_span));
  assign tag_offset      = window_relative[5:0];

  // ==========================================================================
  // Window update
  // ==========================================================================
  // start = low - 31 + (offset, or W without a peak)
  // next low = start + 1024 + 31 - W
  logic [5:0]                   chosen_offset;
  logic [INDEX_BITS-1:0]        symbol_start;
  logic [INDEX_BITS-1:0]        next_window_low;
  logic [INDEX_BITS-1:0]        window_step;
  logic signed [6:0]            search_error;
  logic signed [DRIFT_BITS-1:0] drift;
  logic signed [DRIFT_BITS-1:0] next_drift;
  logic [INDEX_BITS-1:0]        flag_exit;
  logic signed [DELTA_BITS-1:0] flag_delta;
  logic                         target_valid;
  logic                         update_running;
  logic [7:0]                   update_count;
  logic [7:0]                   update_cycles;

  assign chosen_offset   = result_found ? result_offset : {1'b0, search_width};
  assign symbol_start    = window_low + INDEX_BITS'(chosen_offset) - INDEX_BITS'(HEAD_LAST);
  assign window_step     = INDEX_BITS'(chosen_offset) + INDEX_BITS'(SYMBOL_SAMPLES) - INDEX_BITS'(search_width);
  assign next_window_low = window_low + window_step;
  assign search_error    = result_found ? 7'(signed'({1'b0, result_offset}) - signed'({2'b0, search_width})) : 7'sd0;
  assign next_drift      = drift + DRIFT_BITS'(search_error);
  assign update_cycles   = update_count + 8'd1;

  // ==========================================================================
  // Sequencing
  // ==========================================================================
  logic line_exit;
  logic flag_now;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state           <= IDLE;
      search_width    <= '0;
      symbols         <= '0;
      boundary        <= '0;
      in_count        <= '0;
      exit_first      <= '0;
      exit_end        <= '0;
      end_known       <= 1'b0;
      searching       <= 1'b0;
      window_low      <= '0;
      window_relative <= '0;
      drift           <= '0;
      flag_exit       <= '0;
      flag_delta      <= '0;
      target_valid    <= 1'b0;
      m_seen          <= '0;
      offset          <= '0;
      slot_number     <= '0;
      flag_first      <= 1'b0;
    end else if (core_in_reset) begin
      state        <= IDLE;
      searching    <= 1'b0;
      target_valid <= 1'b0;
    end else begin
      // Open: the pilot keeps the last slot's offset
      if (take_slot) begin
        state           <= ACTIVE;
        slot_number     <= slot_number + 2'd1;
        flag_first      <= 1'b1;
        search_width    <= width_limited;
        symbols         <= cfg_rx_symbols;
        boundary        <= 8'd1;
        in_count        <= INDEX_BITS'(INDEX_BIAS + 1);
        exit_first      <= FIRST_BITS'(pilot_start + INDEX_BITS'(LINE_DEPTH));
        exit_end        <= pilot_start + INDEX_BITS'(SYMBOL_SAMPLES + LINE_DEPTH);
        end_known       <= cfg_rx_symbols == 8'd1;
        searching       <= cfg_rx_symbols != 8'd1;
        window_low      <= pilot_start + INDEX_BITS'(SYMBOL_SAMPLES + HEAD_LAST) - INDEX_BITS'(width_limited);
        window_relative <= INDEX_BITS'(INDEX_BIAS + 1)
                           - (pilot_start + INDEX_BITS'(SYMBOL_SAMPLES + HEAD_LAST) - INDEX_BITS'(width_limited));
        drift           <= '0;
        flag_exit       <= pilot_start + INDEX_BITS'(LINE_DEPTH);
        flag_delta      <= '0;
        target_valid    <= 1'b1;
        m_seen          <= cfg_m;
        offset          <= slot_offset;
      end

      if (state == ACTIVE) begin
        in_count        <= in_count + 1'b1;
        window_relative <= window_relative + 1'b1;
      end

      if (state == ACTIVE && slot_done) begin
        state <= IDLE;
      end

      // Search input ends with its last sample
      if (tag_last) begin
        searching <= 1'b0;
      end

      if (flag_now) begin
        target_valid <= 1'b0;
        flag_first   <= 1'b0;
      end

      // Offset update
      if (search_done) begin
        flag_exit    <= symbol_start + INDEX_BITS'(LINE_DEPTH);
        flag_delta   <= saturate_delta(next_drift);
        target_valid <= 1'b1;
        drift        <= next_drift;
        boundary     <= boundary + 1'b1;
        if (boundary + 8'd1 < symbols) begin
          searching       <= 1'b1;
          window_low      <= next_window_low;
          window_relative <= window_relative + INDEX_BITS'(state == ACTIVE) - window_step;
        end else begin
          end_known  <= 1'b1;
          exit_end   <= symbol_start + INDEX_BITS'(SYMBOL_SAMPLES + LINE_DEPTH);
          offset     <= saturate_delta(DRIFT_BITS'(offset) + next_drift);
        end
      end
    end
  end

  // ==========================================================================
  // Sample delay line
  // ==========================================================================
  // The line shifts every cycle without an enable, so it also holds the
  // samples before the slot that a window moved earlier needs. Words leave
  // it from the pilot's first sample to the last symbol's 1,024th.
  logic [31:0] line_data [LINE_DEPTH];

  assign line_exit = (state == ACTIVE) && (in_count >= INDEX_BITS'(exit_first)) && !slot_done;
  assign flag_now  = line_exit && target_valid && (in_count == flag_exit);

  always_ff @(posedge clk) begin
    line_data[0] <= sample_data;
    for (int stage = 1; stage < LINE_DEPTH; stage++) begin
      line_data[stage] <= line_data[stage-1];
    end
  end

  always_ff @(posedge clk) begin
    line_word[31:0]  <= line_data[LINE_DEPTH-1];
    line_word[32]    <= flag_now;
    line_word[39:33] <= flag_now ? flag_delta : '0;
    line_word[40]    <= flag_now && flag_first;
    line_word[42:41] <= slot_number;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_valid <= 1'b0;
    end else begin
      line_valid <= line_exit;
    end
  end

  // ==========================================================================
  // Status
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      timing_error   <= '0;
      peaks_found    <= '0;
      timing_locked  <= 1'b0;
      update_running <= 1'b0;
      update_count   <= '0;
    end else begin
      if (tag_last) begin
        update_running <= 1'b1;
        update_count   <= 8'd1;
      end else if (update_running && update_count != 8'hFF) begin
        update_count <= update_count + 8'd1;
      end

      if (result_valid) begin
        update_running <= 1'b0;
        timing_error   <= 11'(search_error);
        timing_locked  <= result_found;
        if (result_found) begin
          peaks_found <= peaks_found + 16'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_update_cycles_max <= '0;
    end else if (result_valid && (window_cycles_clear || update_cycles > window_update_cycles_max)) begin
      window_update_cycles_max <= update_cycles;
    end else if (window_cycles_clear) begin
      window_update_cycles_max <= '0;
    end
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================
  // Update budget: the offset is written within UPDATE_BUDGET cycles of the
  // search window's last sample, both cycles counted.
  assert property (@(posedge clk) disable iff (!rst_n)
    update_running |-> (update_count < 8'(UPDATE_BUDGET)))
    else $error("window_ctrl: window update exceeded %0d cycles", UPDATE_BUDGET);

  // Slot opens and window updates never meet, so the register follows
  // the difference exactly.
  assert property (@(posedge clk) disable iff (!rst_n)
    window_relative == in_count - window_low)
    else $error("window_ctrl: window position register out of step");

  // The corrected start has not yet left the line when it is written.
  assert property (@(posedge clk) disable iff (!rst_n)
    search_done |-> !target_valid)
    else $error("window_ctrl: symbol start written before the previous flag left the line");

  assert property (@(posedge clk) disable iff (!rst_n)
    search_done |=> (flag_exit >= in_count))
    else $error("window_ctrl: symbol start written after its sample left the line");

endmodule
