// ============================================================================
// mapper.sv  Symbol assembler: QAM mapping, unique words, pilot
// ============================================================================

module mapper (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  input  logic        start,
  input  logic        pilot,
  input  logic [9:0]  cfg_m,
  input  logic [1:0]  cfg_mod,
  input  logic [1:0]  cfg_user,

  input  logic [63:0] pay_data,
  input  logic        pay_valid,
  output logic        pay_ready,
  input  logic        pay_last,

  output logic        ld_valid,
  output logic [7:0]  ld_addr,
  output logic [63:0] ld_data,
  output logic        ld_last,
  output logic        busy,
  output logic        done,

  input  logic        uw_we,
  input  logic [7:0]  uw_addr,
  input  logic [31:0] uw_wdata,

  input  logic        uwr_en,
  input  logic [7:0]  uwr_addr,
  output logic [31:0] uwr_data
);

  // ==========================================================================
  // Symbol configuration
  // ==========================================================================
  logic        active;
  logic        pilot_q;
  logic [1:0]  mod_q;
  logic [1:0]  user_q;
  logic [4:0]  uw_count;
  logic [7:0]  last_word;
  logic [8:0]  tail_start;
  logic [5:0]  symbol_beats;
  logic [3:0]  sample_bits;
  logic [87:0] bit_buffer;
  logic [6:0]  bit_count;

  always_ff @(posedge clk) begin
    if (start && !active) begin
      pilot_q <= pilot;
      mod_q   <= cfg_mod;
      user_q  <= cfg_user;
      case (cfg_m)
        10'd96: begin
          uw_count   <= 5'd3;
          last_word  <= 8'd47;
          tail_start <= 9'd93;
        end
        10'd160: begin
          uw_count   <= 5'd5;
          last_word  <= 8'd79;
          tail_start <= 9'd155;
        end
        10'd480: begin
          uw_count   <= 5'd15;
          last_word  <= 8'd239;
          tail_start <= 9'd465;
        end
        default: begin
          uw_count   <= 5'd1;
          last_word  <= 8'd15;
          tail_start <= 9'd31;
        end
      endcase
      case ({cfg_m, cfg_mod})
        {10'd32,  2'd1}: symbol_beats <= 6'd2;
        {10'd32,  2'd2}: symbol_beats <= 6'd3;
        {10'd96,  2'd0}: symbol_beats <= 6'd3;
        {10'd96,  2'd1}: symbol_beats <= 6'd6;
        {10'd96,  2'd2}: symbol_beats <= 6'd9;
        {10'd160, 2'd0}: symbol_beats <= 6'd5;
        {10'd160, 2'd1}: symbol_beats <= 6'd10;
        {10'd160, 2'd2}: symbol_beats <= 6'd15;
        {10'd480, 2'd0}: symbol_beats <= 6'd15;
        {10'd480, 2'd1}: symbol_beats <= 6'd29;
        {10'd480, 2'd2}: symbol_beats <= 6'd43;
        default:         symbol_beats <= 6'd1;
      endcase
      case (cfg_mod)
        2'd1:    sample_bits <= 4'd4;
        2'd2:    sample_bits <= 4'd6;
        default: sample_bits <= 4'd2;
      endcase
    end
  end

  // ==========================================================================
  // Sequencer
  // ==========================================================================
  // A word whose two samples are both unique-word samples takes two cycles,
  // because the UW SRAM gives one sample a cycle.
  logic [7:0]  word;
  logic        second;
  logic [8:0]  sample_low;
  logic [8:0]  sample_high;
  logic        head_low;
  logic        head_high;
  logic        tail_low;
  logic        tail_high;
  logic        uw_low;
  logic        uw_high;
  logic        split_first;
  logic [3:0]  need;
  logic        enough;
  logic        step;
  logic        word_end;
  logic        seq_uw_read;
  logic        seq_uw_high;
  logic [8:0]  uw_sample;
  logic        uw_sample_tail;
  logic [8:0]  tail_index;
  logic [4:0]  uw_index;
  logic [7:0]  seq_uw_addr;

  assign sample_low  = {word, 1'b0};
  assign sample_high = {word, 1'b1};
  assign head_low    = !pilot_q && (sample_low < {4'd0, uw_count});
  assign head_high   = !pilot_q && (sample_high < {4'd0, uw_count});
  assign tail_low    = !pilot_q && (sample_low >= tail_start);
  assign tail_high   = !pilot_q && (sample_high >= tail_start);
  assign uw_low      = head_low || tail_low;
  assign uw_high     = head_high || tail_high;
  assign split_first = uw_low && uw_high && !second;

  always_comb begin
    if (pilot_q || (uw_low && uw_high)) begin
      need = 4'd0;
    end else if (uw_low || uw_high) begin
      need = sample_bits;
    end else begin
      need = {sample_bits[2:0], 1'b0};
    end
  end

  assign enough   = ({3'd0, need} <= bit_count);
  assign step     = active && enough;
  assign word_end = step && !split_first;

  // UW read: the low sample on the first cycle of a split word
  assign seq_uw_read    = step && (uw_low || uw_high);
  assign seq_uw_high    = uw_high && !split_first;
  assign uw_sample      = seq_uw_high ? sample_high : sample_low;
  assign uw_sample_tail = seq_uw_high ? tail_high : tail_low;
  assign tail_index     = uw_sample - tail_start;
  assign uw_index       = uw_sample_tail ? tail_index[4:0] : uw_sample[4:0];
  assign seq_uw_addr    = {user_q, uw_sample_tail, uw_index};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      word   <= 8'd0;
      second <= 1'b0;
    end else if (!active) begin
      active <= start;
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

  // ==========================================================================
  // Payload bit buffer
  // ==========================================================================
  // A payload word is loaded while fewer than 24 bits remain. After a pair
  // of samples takes at most 12, at least 12 are left for the next pair, so
  // the mapper waits only for the first word of a symbol.
  logic [5:0]  words_loaded;
  logic        load;
  logic [3:0]  used;
  logic [6:0]  kept;
  logic [87:0] kept_bits;
  logic [87:0] loaded_bits;
  logic [11:0] take;
  logic [11:0] take_next;

  assign load      = active && !pilot_q && pay_valid && (bit_count < 7'd24) && (words_loaded != symbol_beats);
  assign pay_ready = load;
  assign used      = step ? need : 4'd0;
  assign kept      = bit_count - {3'd0, used};
  assign kept_bits = bit_buffer >> used;
  assign loaded_bits = {24'd0, pay_data} << kept[4:0];
  assign take      = bit_buffer[11:0];
  assign take_next = take >> sample_bits;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bit_count    <= 7'd0;
      words_loaded <= 6'd0;
    end else if (!active) begin
      bit_count    <= 7'd0;
      words_loaded <= 6'd0;
    end else begin
      bit_count <= kept + (load ? 7'd64 : 7'd0);
      if (load) begin
        words_loaded <= words_loaded + 6'd1;
      end
    end
  end

  // Bits above bit_count stay zero, so the new word can be ORed in
  always_ff @(posedge clk) begin
    if (!active) begin
      bit_buffer <= 88'd0;
    end else if (load) begin
      bit_buffer <= kept_bits | loaded_bits;
    end else begin
      bit_buffer <= kept_bits;
    end
  end

  // ==========================================================================
  // PN9 pilot chips
  // ==========================================================================
  // c[n+9] = c[n] xor c[n+5], chip[0] is c[2w]
  logic [8:0] chip;

  always_ff @(posedge clk) begin
    if (!active) begin
      chip <= 9'h1FF;
    end else if (word_end) begin
      chip <= {chip[1] ^ chip[6], chip[0] ^ chip[5], chip[8:2]};
    end
  end

  // ==========================================================================
  // Stage 1: slot descriptor and bits
  // ==========================================================================
  logic        s1_valid;
  logic        s1_word_end;
  logic        s1_uw_read;
  logic        s1_uw_high;
  logic        s1_uw_low_lane;
  logic        s1_uw_high_lane;
  logic        s1_pilot;
  logic [1:0]  s1_chip;
  logic [5:0]  s1_bits_low;
  logic [5:0]  s1_bits_high;
  logic [7:0]  s1_word;
  logic        s1_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= step;
    end
  end

  // A data sample takes its bits from the bottom of the buffer
  always_ff @(posedge clk) begin
    s1_word_end     <= word_end;
    s1_uw_read      <= seq_uw_read;
    s1_uw_high      <= seq_uw_high;
    s1_uw_low_lane  <= uw_low;
    s1_uw_high_lane <= uw_high;
    s1_pilot        <= pilot_q;
    s1_chip         <= chip[1:0];
    s1_word         <= word;
    s1_last         <= (word == last_word);
    s1_bits_low     <= take[5:0];
    if (uw_low) begin
      s1_bits_high <= take[5:0];
    end else begin
      s1_bits_high <= take_next[5:0];
    end
  end

  // ==========================================================================
  // Stage 2: constellation points
  // ==========================================================================
  logic        s2_valid;
  logic        s2_word_end;
  logic        s2_uw_read;
  logic        s2_uw_high;
  logic        s2_uw_low_lane;
  logic        s2_uw_high_lane;
  logic [31:0] s2_low;
  logic [31:0] s2_high;
  logic [7:0]  s2_word;
  logic        s2_last;

  function automatic logic [15:0] axis_value(input logic [1:0] modulation, input logic sign,
                                             input logic inner, input logic outer);
    logic [15:0] amplitude;
    case (modulation)
      2'd1:    amplitude = inner ? 16'd7773 : 16'd2591;
      2'd2:    case ({inner, outer})
                 2'b00:   amplitude = 16'd3792;
                 2'b01:   amplitude = 16'd1264;
                 2'b10:   amplitude = 16'd6320;
                 default: amplitude = 16'd8848;
               endcase
      default: amplitude = 16'd5793;
    endcase
    axis_value = sign ? (16'd0 - amplitude) : amplitude;
  endfunction

  // Pilot chip 1 gives -8192
  function automatic logic [31:0] point(input logic [1:0] modulation, input logic [5:0] bits,
                                        input logic is_pilot, input logic pilot_chip);
    if (is_pilot) begin
      point = {(pilot_chip ? 16'hE000 : 16'h2000), 16'h0000};
    end else begin
      point = {axis_value(modulation, bits[0], bits[2], bits[4]),
               axis_value(modulation, bits[1], bits[3], bits[5])};
    end
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
    end
  end

  always_ff @(posedge clk) begin
    s2_word_end     <= s1_word_end;
    s2_uw_read      <= s1_uw_read;
    s2_uw_high      <= s1_uw_high;
    s2_uw_low_lane  <= s1_uw_low_lane;
    s2_uw_high_lane <= s1_uw_high_lane;
    s2_word         <= s1_word;
    s2_last         <= s1_last;
    s2_low          <= point(mod_q, s1_bits_low, s1_pilot, s1_chip[0]);
    s2_high         <= point(mod_q, s1_bits_high, s1_pilot, s1_chip[1]);
  end

  // ==========================================================================
  // UW SRAM
  // ==========================================================================
  logic        write_pending;
  logic [7:0]  write_addr;
  logic [31:0] write_data;
  logic        sram_read;
  logic        sram_write;
  logic        sram_ce;
  logic [7:0]  sram_addr;
  logic [31:0] sram_rdata;
  logic [31:0] uw_q;
  logic [31:0] uw_hold;

  // Writes wait for a cycle without a read
  assign sram_read  = uwr_en || seq_uw_read;
  assign sram_write = write_pending && !sram_read;
  assign sram_ce    = sram_read || sram_write;

  always_comb begin
    if (uwr_en) begin
      sram_addr = uwr_addr;
    end else if (seq_uw_read) begin
      sram_addr = seq_uw_addr;
    end else begin
      sram_addr = write_addr;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pending <= 1'b0;
    end else if (uw_we) begin
      write_pending <= 1'b1;
    end else if (sram_write) begin
      write_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (uw_we) begin
      write_addr <= uw_addr;
      write_data <= uw_wdata;
    end
  end

  sram_256x32 u_sram (
    .clk       (clk),
    .test_mode (test_mode),
    .ce        (sram_ce),
    .we        (sram_write),
    .addr      (sram_addr),
    .wdata     (write_data),
    .rdata     (sram_rdata)
  );

  logic read_delay;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_delay <= 1'b0;
    end else begin
      read_delay <= sram_read;
    end
  end

  always_ff @(posedge clk) begin
    if (read_delay) begin
      uw_q <= sram_rdata;
    end
  end

  assign uwr_data = uw_q;

  // Low sample of a split word
  always_ff @(posedge clk) begin
    if (s2_valid && s2_uw_read && !s2_word_end) begin
      uw_hold <= uw_q;
    end
  end

  // ==========================================================================
  // Stage 3: load port
  // ==========================================================================
  logic [31:0] lane_low;
  logic [31:0] lane_high;

  always_comb begin
    lane_low  = s2_low;
    lane_high = s2_high;
    if (s2_uw_low_lane) begin
      lane_low = s2_uw_high ? uw_hold : uw_q;
    end
    if (s2_uw_high_lane) begin
      lane_high = uw_q;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ld_valid <= 1'b0;
      ld_last  <= 1'b0;
      done     <= 1'b0;
    end else begin
      ld_valid <= s2_valid && s2_word_end;
      ld_last  <= s2_valid && s2_word_end && s2_last;
      done     <= ld_valid && ld_last;
    end
  end

  always_ff @(posedge clk) begin
    if (s2_valid && s2_word_end) begin
      ld_addr <= s2_word;
      ld_data <= {lane_high, lane_low};
    end
  end

  assign busy = active || s1_valid || s2_valid || ld_valid;

  // ==========================================================================
  // Assertions
  // ==========================================================================
  property reads_never_collide;
    @(posedge clk) disable iff (!rst_n) !(uwr_en && seq_uw_read);
  endproperty
  assert property (reads_never_collide);

  // A repeated write of the same word may replace a waiting one
  property uw_write_not_lost;
    @(posedge clk) disable iff (!rst_n)
      (uw_we && write_pending && !sram_write) |-> (uw_addr == write_addr) && (uw_wdata == write_data);
  endproperty
  assert property (uw_write_not_lost);

  property last_word_has_last;
    @(posedge clk) disable iff (!rst_n)
      (load && (words_loaded == symbol_beats - 6'd1)) |-> pay_last;
  endproperty
  assert property (last_word_has_last);

  property start_only_when_idle;
    @(posedge clk) disable iff (!rst_n) start |-> !busy;
  endproperty
  assert property (start_only_when_idle);

endmodule
