// ============================================================================
// window_ctrl.sv  Receive symbol timing, FFT window and sample delay
// ============================================================================

module window_ctrl
  import julier_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  // Gated samples from cnv_if
  input  logic [31:0]  sample_data,
  input  logic         sample_valid,
  output logic         rx_armed,
  output logic         rx_running,

  // Shadow configuration
  input  logic         slot_rx_enable,
  input  logic [7:0]   cfg_rx_symbols,
  input  logic [4:0]   cfg_search_width,

  // Search tags to the correlator
  output logic         tag_window,
  output logic         tag_first,
  output logic         tag_last,
  output logic [5:0]   tag_offset,

  // Search result from the correlator
  input  logic         result_valid,
  input  logic         result_found,
  input  logic [5:0]   result_offset,

  // Delayed samples toward u_fifo_rx
  output logic [32:0]  line_word,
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

  // The flag is attached at the line output. A head that starts SEARCH_MAX
  // early is decided SEARCH_MAX late plus the update time, so the line must
  // hold 31 + 2 * SEARCH_MAX + UPDATE_BUDGET samples.
  localparam int LINE_DEPTH     = HEAD_LAST + 2 * SEARCH_MAX + UPDATE_BUDGET;
  localparam int FILL_BITS      = $clog2(LINE_DEPTH + 1);

  typedef enum logic [1:0] {
    IDLE,
    ARMED,
    ACTIVE,
    DRAIN
  } state_t;

  // ==========================================================================
  // Slot state
  // ==========================================================================
  state_t                state;
  logic                  enable_previous;
  logic                  arm_request;
  logic [4:0]            search_width;
  logic [7:0]            symbols;
  logic [7:0]            boundary;
  logic [INDEX_BITS-1:0] in_count;
  logic [INDEX_BITS-1:0] out_count;
  logic [INDEX_BITS-1:0] end_index;
  logic                  end_known;
  logic [FILL_BITS-1:0]  line_fill;
  logic                  input_done;
  logic [4:0]            width_limited;

  assign width_limited = (cfg_search_width > 5'(SEARCH_MAX)) ? 5'(SEARCH_MAX) : cfg_search_width;
  assign input_done    = end_known && (in_count == end_index);
  assign rx_armed      = state == ARMED;
  assign rx_running    = (state == ACTIVE) && !input_done;

  // ==========================================================================
  // Search window
  // ==========================================================================
  logic                  searching;
  logic [INDEX_BITS-1:0] window_low;
  logic [INDEX_BITS-1:0] window_relative;
  logic [5:0]            window_span;

  assign window_relative = in_count - window_low;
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
  logic [5:0]            chosen_offset;
  logic [INDEX_BITS-1:0] symbol_start;
  logic [INDEX_BITS-1:0] next_window_low;
  logic signed [6:0]     search_error;
  logic [INDEX_BITS-1:0] flag_target;
  logic                  target_valid;
  logic                  update_running;
  logic [7:0]            update_count;
  logic [7:0]            update_cycles;

  assign chosen_offset   = result_found ? result_offset : {1'b0, search_width};
  assign symbol_start    = window_low + INDEX_BITS'(chosen_offset) - INDEX_BITS'(HEAD_LAST);
  assign next_window_low = window_low + INDEX_BITS'(chosen_offset) + INDEX_BITS'(SYMBOL_SAMPLES)
                           - INDEX_BITS'(search_width);
  assign search_error    = result_found ? 7'(signed'({1'b0, result_offset}) - signed'({2'b0, search_width})) : 7'sd0;
  assign update_cycles   = update_count + 8'd1;

  // ==========================================================================
  // Sequencing
  // ==========================================================================
  logic line_exit;
  logic flag_now;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state           <= IDLE;
      enable_previous <= 1'b0;
      arm_request     <= 1'b0;
      search_width    <= '0;
      symbols         <= '0;
      boundary        <= '0;
      in_count        <= '0;
      out_count       <= '0;
      end_index       <= '0;
      end_known       <= 1'b0;
      line_fill       <= '0;
      searching       <= 1'b0;
      window_low      <= '0;
      flag_target     <= '0;
      target_valid    <= 1'b0;
    end else begin
      enable_previous <= slot_rx_enable;

      if (slot_rx_enable && !enable_previous) begin
        arm_request <= 1'b1;
      end

      // Arm
      if (state == IDLE && arm_request) begin
        arm_request <= 1'b0;
        if (cfg_rx_symbols != '0) begin
          state        <= ARMED;
          search_width <= width_limited;
          symbols      <= cfg_rx_symbols;
          boundary     <= 8'd1;
          in_count     <= '0;
          out_count    <= '0;
          line_fill    <= '0;
          flag_target  <= '0;
          target_valid <= 1'b1;
          end_index    <= INDEX_BITS'(SYMBOL_SAMPLES);
          end_known    <= cfg_rx_symbols == 8'd1;
          searching    <= cfg_rx_symbols != 8'd1;
          window_low   <= INDEX_BITS'(SYMBOL_SAMPLES + HEAD_LAST) - INDEX_BITS'(width_limited);
        end
      end

      // Input count and slot phases
      if (sample_valid) begin
        in_count <= in_count + 1'b1;
      end

      if (state == ARMED && sample_valid) begin
        state <= ACTIVE;
      end

      if (state == ACTIVE && input_done) begin
        state <= DRAIN;
      end

      if (state == DRAIN && line_fill == '0) begin
        state <= IDLE;
      end

      // Search input ends with its last sample
      if (sample_valid && tag_last) begin
        searching <= 1'b0;
      end

      // Samples in the line and output count
      if (sample_valid && !line_exit) begin
        line_fill <= line_fill + 1'b1;
      end else if (line_exit && !sample_valid) begin
        line_fill <= line_fill - 1'b1;
      end

      if (line_exit) begin
        out_count <= out_count + 1'b1;
      end

      if (flag_now) begin
        target_valid <= 1'b0;
      end

      // Offset update
      if (result_valid) begin
        flag_target  <= symbol_start;
        target_valid <= 1'b1;
        boundary     <= boundary + 1'b1;
        if (boundary + 8'd1 < symbols) begin
          searching  <= 1'b1;
          window_low <= next_window_low;
        end else begin
          end_known  <= 1'b1;
          end_index  <= symbol_start + INDEX_BITS'(SYMBOL_SAMPLES);
        end
      end
    end
  end

  // ==========================================================================
  // Sample delay line
  // ==========================================================================
  // The line shifts every cycle without an enable: from a slot's first sample
  // to its last every cycle carries one. Samples fill it from the input end
  // and, once the input has closed, leave it from the output end, so the
  // oldest stage holds a sample when the line is full or, after the input
  // closed, when any sample is left.
  logic [31:0] line_data [LINE_DEPTH];

  assign line_exit = input_done ? (line_fill != '0) : (line_fill == FILL_BITS'(LINE_DEPTH));
  assign flag_now  = line_exit && target_valid && (out_count == flag_target);

  always_ff @(posedge clk) begin
    line_data[0] <= sample_data;
    for (int stage = 1; stage < LINE_DEPTH; stage++) begin
      line_data[stage] <= line_data[stage-1];
    end
  end

  always_ff @(posedge clk) begin
    line_word <= {flag_now, line_data[LINE_DEPTH-1]};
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
      if (sample_valid && tag_last) begin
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

  // The corrected start has not yet left the line when it is written.
  assert property (@(posedge clk) disable iff (!rst_n)
    result_valid |-> !target_valid)
    else $error("window_ctrl: symbol start written before the previous flag left the line");

  assert property (@(posedge clk) disable iff (!rst_n)
    result_valid |=> (flag_target >= out_count))
    else $error("window_ctrl: symbol start written after its sample left the line");

endmodule
