// ============================================================================
// tb_loopback.sv  Converter loopback channel and transmit slot monitor
// ============================================================================

`timescale 1ns / 1ps

module tb_loopback
  import julier_tb_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  int          delay,
  input  int          channel,
  input  int          invalid_percent,
  input  int          slot_samples,
  input  int          frame_samples,
  input  logic        check_timeline,
  input  logic [31:0] tx_data,
  input  logic        tx_valid,
  input  logic        tx_en,
  output logic [31:0] rx_data,
  output logic        rx_valid
);

  localparam int DEPTH = 32768;
  localparam int ECHO  = 4;
  localparam int GAIN  = 3;
  localparam int TAPS  = julier_pkg::CORR_TAPS;

  // ==========================================================================
  // Results
  // ==========================================================================
  longint cycle;
  int     slots;
  logic   back_to_back;
  real    slot_start_time [256];
  longint slot_start_cycle [256];
  int     zero_symbols;
  int     data_symbols;
  int     zero_pilots;
  int     cut_pilots;
  int     cut_zero_pilots;
  int     timeline_errors;
  int     last_slot_length;
  int     invalid_cycles;
  // Bit j set when symbol j of the slot was all zero at cnv_tx
  logic [15:0] slot_zero_mask [256];
  // Latest slot's first symbol
  logic [31:0] first_symbol [SYMBOL_SAMPLES];

  logic [31:0] line [DEPTH];
  int          place [DEPTH];
  int          transmit_place;
  longint      previous_start;
  longint      position;
  logic        symbol_zero;
  logic        previous_en;

  initial begin
    cycle           = 0;
    slots           = 0;
    previous_start  = -1;
    zero_symbols    = 0;
    data_symbols    = 0;
    zero_pilots     = 0;
    cut_pilots      = 0;
    cut_zero_pilots = 0;
    timeline_errors = 0;
    last_slot_length = 0;
    invalid_cycles  = 0;
    previous_en     = 1'b0;
    symbol_zero     = 1'b1;
    rx_data         = '0;
    rx_valid        = 1'b1;
    transmit_place  = -1;
    for (int index = 0; index < DEPTH; index++) begin
      line[index]  = '0;
      place[index] = -1;
    end
  end

  // ==========================================================================
  // Channel
  // ==========================================================================
  // Channel 1 is (x[n] - x[n-4]) / 2, which has exact zeros on bins 0, 256,
  // 512 and 768 and deep fades beside them. Its echo stays inside the
  // 32-sample unique word, so each data symbol still sees a circular channel.
  function automatic logic [15:0] half_difference(logic [15:0] a, logic [15:0] b);
    logic signed [16:0] difference;
    difference = $signed({a[15], a}) - $signed({b[15], b});
    return 16'((difference + 17'sd1) >>> 1);
  endfunction

  // Channel 2 is 3 x[n], saturated to 16 bits, which drives the receive
  // FFT into saturation. Channel 3 sends the crafted unique word of the
  // package at the head of each data symbol of a slot and zero elsewhere.
  function automatic logic [15:0] amplified(logic [15:0] value);
    int product;
    product = GAIN * int'($signed(value));
    if (product > 32767) begin
      return 16'sh7FFF;
    end
    if (product < -32768) begin
      return 16'sh8000;
    end
    return 16'(product);
  endfunction

  function automatic logic [31:0] channel_output(longint index);
    logic [31:0] direct;
    logic [31:0] echo;
    int          slot_place;
    direct     = line[int'(index % DEPTH)];
    echo       = line[int'((index - ECHO) % DEPTH)];
    slot_place = place[int'(index % DEPTH)];
    if (channel == 1) begin
      return {half_difference(direct[31:16], echo[31:16]),
              half_difference(direct[15:0], echo[15:0])};
    end
    if (channel == 2) begin
      return {amplified(direct[31:16]), amplified(direct[15:0])};
    end
    if (channel == 3) begin
      if (slot_place >= SYMBOL_SAMPLES && slot_place % SYMBOL_SAMPLES < 32) begin
        return craft_sample(slot_place % SYMBOL_SAMPLES, TAPS);
      end
      return 32'h0;
    end
    return direct;
  endfunction

  // ==========================================================================
  // Delay line
  // ==========================================================================
  // The sample taken from cnv_tx_data at edge e is on cnv_rx_data at edge
  // e + delay, so that a delay of 1024 (T + G) lines each transmit slot up
  // with the next receive slot. A zero sample goes out, at invalid_percent,
  // as a cycle with cnv_rx_valid low and random data, which the block must
  // take as zero.
  logic [31:0] received;

  always @(posedge clk) begin
    line[int'(cycle % DEPTH)] <= tx_valid === 1'b1 ? tx_data : 32'h0;
    transmit_place = (tx_en === 1'b1) ? transmit_place + 1 : -1;
    place[int'(cycle % DEPTH)] <= transmit_place;
    if (cycle + 1 - delay >= ECHO) begin
      received = channel_output(cycle + 1 - delay);
    end else begin
      received = '0;
    end
    if (invalid_percent > 0 && received == 32'h0 && $urandom_range(99) < invalid_percent) begin
      rx_data  <= $urandom;
      rx_valid <= 1'b0;
      invalid_cycles++;
    end else begin
      rx_data  <= received;
      rx_valid <= 1'b1;
    end
    cycle <= cycle + 1;
  end

  // ==========================================================================
  // Transmit slot monitor
  // ==========================================================================
  always @(posedge clk) begin
    if (rst_n) begin
      if ($isunknown({tx_valid, tx_en})) begin
        fail("cnv_tx_valid or cnv_tx_en is X after reset");
      end
      if (tx_valid !== tx_en) begin
        fail("cnv_tx_valid differs from cnv_tx_en");
      end
      if (tx_valid === 1'b1 && $isunknown(tx_data)) begin
        fail("cnv_tx_data is X in a transmit slot");
      end
      if (tx_valid === 1'b0 && tx_data !== 32'h0) begin
        fail("cnv_tx_data is not zero outside a transmit slot");
      end
    end

    // With R = 0 and G = 0 the transmit slots follow each other without a
    // cycle between them, and a slot ends when it has all its samples
    back_to_back = (tx_en === 1'b1) && previous_en && (slot_samples > 0) && (frame_samples == slot_samples)
                   && (position == slot_samples);
    if (back_to_back) begin
      last_slot_length = int'(position);
    end

    if (tx_en === 1'b1 && (!previous_en || back_to_back)) begin
      if (check_timeline && previous_start >= 0 && cycle - previous_start != frame_samples) begin
        timeline_errors++;
        fail($sformatf("transmit slots %0d samples apart, frame is %0d", cycle - previous_start, frame_samples));
      end
      previous_start = check_timeline ? cycle : -1;
      if (slots < 256) begin
        slot_start_time[slots]  = $realtime;
        slot_start_cycle[slots] = cycle;
        slot_zero_mask[slots]   = '0;
      end
      slots++;
      position    = 0;
      symbol_zero = 1'b1;
    end

    if (tx_en === 1'b1) begin
      if (tx_data !== 32'h0) begin
        symbol_zero = 1'b0;
      end
      if (position < SYMBOL_SAMPLES) begin
        first_symbol[int'(position)] = tx_data;
      end
      if (position % SYMBOL_SAMPLES == SYMBOL_SAMPLES - 1) begin
        if (slots <= 256 && position < 16 * SYMBOL_SAMPLES) begin
          slot_zero_mask[slots - 1][position / SYMBOL_SAMPLES] = symbol_zero;
        end
        if (symbol_zero) begin
          if (position < SYMBOL_SAMPLES) begin
            zero_pilots++;
          end else begin
            zero_symbols++;
          end
        end else if (position >= SYMBOL_SAMPLES) begin
          data_symbols++;
        end
        symbol_zero = 1'b1;
      end
      position++;
    end

    if (tx_en !== 1'b1 && previous_en) begin
      last_slot_length = int'(position);
      // A reset ends the slot inside its pilot
      if (position >= 64 && position < SYMBOL_SAMPLES) begin
        cut_pilots++;
        if (symbol_zero) begin
          cut_zero_pilots++;
        end
      end
      if (check_timeline && position != slot_samples) begin
        timeline_errors++;
        fail($sformatf("transmit slot of %0d samples, %0d expected", position, slot_samples));
      end
    end

    if (!check_timeline) begin
      previous_start = -1;
    end
    previous_en = (tx_en === 1'b1);
  end

endmodule
