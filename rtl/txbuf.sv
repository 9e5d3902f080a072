// ============================================================================
// txbuf.sv  Transmit payload buffer with symbol framing
// ============================================================================

module txbuf (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        fifo_rst_n,
  input  logic        test_mode,

  input  logic [9:0]  cfg_m,
  input  logic [1:0]  cfg_mod,

  input  logic [63:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  input  logic        s_axis_tlast,
  input  logic        s_axis_tuser,
  output logic        s_axis_tready,

  output logic [63:0] pay_data,
  output logic        pay_valid,
  input  logic        pay_ready,
  output logic        pay_last,
  output logic [3:0]  pay_symbols,

  output logic        frame_error
);

  // ==========================================================================
  // Symbol length
  // ==========================================================================
  logic [5:0] symbol_beats;
  logic [5:0] last_beat;

  always_ff @(posedge clk) begin
    case ({cfg_m, cfg_mod})
      {10'd32,  2'd0}: symbol_beats <= 6'd1;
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
  end

  assign last_beat = symbol_beats - 6'd1;

  // ==========================================================================
  // Flush on a change of M or modulation
  // ==========================================================================
  // Buffered payload of the old format is dropped whole, together with the
  // reads on their way. The skid buffer is emptied one cycle earlier, at the
  // first edge after the change, so that every beat taken up to the edge of
  // the change is dropped and a beat taken at that first edge is framed in
  // the new format.
  logic [11:0] format_q;
  logic        format_change;
  logic        flush;
  logic        clear;

  assign format_change = rst_n && ({cfg_m, cfg_mod} != format_q);

  always_ff @(posedge clk) begin
    format_q <= {cfg_m, cfg_mod};
    flush    <= format_change;
  end

  assign clear = !rst_n || flush;

  // ==========================================================================
  // Input skid buffer
  // ==========================================================================
  // tready is a port register, so two entries absorb the beat that arrives
  // in the cycle after the buffer fills. It falls at the first clock edge
  // in reset, and while the FIFOs are held in reset by either domain.
  logic [63:0] skid_data  [2];
  logic        skid_first [2];
  logic        skid_last  [2];
  logic        skid_head;
  logic        skid_tail;
  logic [1:0]  skid_count;
  logic [1:0]  skid_count_next;
  logic        skid_push;
  logic        skid_pop;
  logic [3:0]  port_symbols_next;

  assign skid_push = s_axis_tvalid && s_axis_tready;

  always_comb begin
    if (format_change) begin
      skid_count_next = {1'b0, skid_push};
    end else begin
      skid_count_next = skid_count + {1'b0, skid_push} - {1'b0, skid_pop};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_head     <= 1'b0;
      skid_tail     <= 1'b0;
      skid_count    <= 2'd0;
      s_axis_tready <= 1'b0;
    end else begin
      if (skid_push) begin
        skid_tail <= !skid_tail;
      end
      if (format_change) begin
        skid_head <= skid_tail;
      end else if (skid_pop) begin
        skid_head <= !skid_head;
      end
      skid_count    <= skid_count_next;
      s_axis_tready <= (skid_count_next < 2'd2) && (port_symbols_next != 4'd15) && fifo_rst_n;
    end
  end

  always_ff @(posedge clk) begin
    if (skid_push) begin
      skid_data[skid_tail]  <= s_axis_tdata;
      skid_first[skid_tail] <= s_axis_tuser;
      skid_last[skid_tail]  <= s_axis_tlast;
    end
  end

  // ==========================================================================
  // Framing
  // ==========================================================================
  logic        head_valid;
  logic        head_first;
  logic        head_last;
  logic        frame_open;
  logic        frame_discard;
  logic [5:0]  beat_index;
  logic [8:0]  write_ptr;
  logic [8:0]  commit_ptr;
  logic [8:0]  read_ptr;
  logic [8:0]  write_base;
  logic [5:0]  index_now;
  logic        at_last_beat;
  logic        beat_write;
  logic        beat_commit;
  logic        beat_error;
  logic        beat_abort;
  logic        beat_rollback;
  logic        beat_discard_start;
  logic        space_free;
  logic        symbols_free;
  logic        write_grant;
  logic        symbol_taken;

  assign head_valid = (skid_count != 2'd0);
  assign head_first = skid_first[skid_head];
  assign head_last  = skid_last[skid_head];

  // A first beat restarts the symbol at the committed pointer
  assign write_base   = head_first ? commit_ptr : write_ptr;
  assign index_now    = head_first ? 6'd0 : beat_index;
  assign at_last_beat = (index_now == last_beat);
  assign beat_abort   = head_first && frame_open;

  always_comb begin
    beat_write         = 1'b0;
    beat_commit        = 1'b0;
    beat_error         = 1'b0;
    beat_rollback      = 1'b0;
    beat_discard_start = 1'b0;
    if (head_first || frame_open) begin
      if (head_last && at_last_beat) begin
        beat_write  = 1'b1;
        beat_commit = 1'b1;
      end else if (head_last || at_last_beat) begin
        beat_error         = 1'b1;
        beat_rollback      = 1'b1;
        beat_discard_start = 1'b1;
      end else begin
        beat_write = 1'b1;
      end
    end else if (!frame_discard) begin
      beat_error         = 1'b1;
      beat_discard_start = 1'b1;
    end
  end

  assign space_free   = ((write_base - read_ptr) != 9'd256);
  assign symbols_free = (pay_symbols != 4'd15);

  // Beats that need no write leave at once
  assign skid_pop = head_valid
                 && !flush
                 && !format_change
                 && (!beat_write || (write_grant && space_free))
                 && (!beat_commit || symbols_free);

  always_ff @(posedge clk) begin
    if (clear) begin
      frame_open    <= 1'b0;
      frame_discard <= 1'b0;
      beat_index    <= 6'd0;
      write_ptr     <= 9'd0;
      commit_ptr    <= 9'd0;
    end else if (skid_pop) begin
      if (beat_rollback) begin
        write_ptr  <= commit_ptr;
        frame_open <= 1'b0;
      end else if (beat_commit) begin
        write_ptr  <= write_base + 9'd1;
        commit_ptr <= write_base + 9'd1;
        frame_open <= 1'b0;
      end else if (beat_write) begin
        write_ptr  <= write_base + 9'd1;
        frame_open <= 1'b1;
        beat_index <= index_now + 6'd1;
      end
      // Beats are dropped until the next first beat
      if (head_first || frame_open) begin
        frame_discard <= beat_discard_start;
      end else begin
        frame_discard <= 1'b1;
      end
    end
  end

  // ==========================================================================
  // Error pulses
  // ==========================================================================
  // One pulse a discarded symbol. A first beat that cuts an open symbol and
  // is itself wrongly framed gives two, the second one cycle later. The next
  // beats add at most one each, so at most one pulse waits.
  logic [1:0] error_step;
  logic [1:0] error_pending;
  logic [2:0] error_total;

  assign error_step  = skid_pop ? ({1'b0, beat_abort} + {1'b0, beat_error}) : 2'd0;
  assign error_total = {1'b0, error_pending} + {1'b0, error_step};

  always_ff @(posedge clk) begin
    if (clear) begin
      error_pending <= 2'd0;
      frame_error   <= 1'b0;
    end else begin
      frame_error   <= (error_total != 3'd0);
      error_pending <= (error_total == 3'd0) ? 2'd0 : 2'(error_total - 3'd1);
    end
  end

  // ==========================================================================
  // Payload SRAM
  // ==========================================================================
  logic        read_start;
  logic        read_pending;
  logic        read_pending_last;
  logic [5:0]  read_beat;
  logic        read_last;
  logic [2:0]  fetch_count;
  logic        sram_ce;
  logic        sram_we;
  logic [7:0]  sram_addr;
  logic [63:0] sram_rdata;

  assign read_last   = (read_beat == last_beat);
  assign read_start  = (read_ptr != commit_ptr)
                    && ((fetch_count + {2'd0, read_pending}) < 3'd4);
  assign write_grant = !read_start;

  assign sram_ce   = read_start || (skid_pop && beat_write);
  assign sram_we   = !read_start;
  assign sram_addr = read_start ? read_ptr[7:0] : write_base[7:0];

  sram_256x64 u_sram (
    .clk       (clk),
    .test_mode (test_mode),
    .ce        (sram_ce),
    .we        (sram_we),
    .addr      (sram_addr),
    .wdata     (skid_data[skid_head]),
    .rdata     (sram_rdata)
  );

  always_ff @(posedge clk) begin
    if (clear) begin
      read_ptr          <= 9'd0;
      read_beat         <= 6'd0;
      read_pending      <= 1'b0;
      read_pending_last <= 1'b0;
    end else begin
      read_pending      <= read_start;
      read_pending_last <= read_last;
      if (read_start) begin
        read_ptr  <= read_ptr + 9'd1;
        read_beat <= read_last ? 6'd0 : read_beat + 6'd1;
      end
    end
  end

  // ==========================================================================
  // Prefetch FIFO
  // ==========================================================================
  logic [63:0] fetch_data [4];
  logic        fetch_last [4];
  logic [1:0]  fetch_head;
  logic [1:0]  fetch_tail;
  logic        fetch_pop;

  assign fetch_pop = pay_valid && pay_ready;

  always_ff @(posedge clk) begin
    if (clear) begin
      fetch_head  <= 2'd0;
      fetch_tail  <= 2'd0;
      fetch_count <= 3'd0;
    end else begin
      if (read_pending) begin
        fetch_tail <= fetch_tail + 2'd1;
      end
      if (fetch_pop) begin
        fetch_head <= fetch_head + 2'd1;
      end
      fetch_count <= fetch_count + {2'd0, read_pending} - {2'd0, fetch_pop};
    end
  end

  always_ff @(posedge clk) begin
    if (read_pending) begin
      fetch_data[fetch_tail] <= sram_rdata;
      fetch_last[fetch_tail] <= read_pending_last;
    end
  end

  assign pay_valid = (fetch_count != 3'd0);
  assign pay_data  = fetch_data[fetch_head];
  assign pay_last  = fetch_last[fetch_head];

  // ==========================================================================
  // Complete symbols
  // ==========================================================================
  assign symbol_taken = fetch_pop && pay_last;

  always_ff @(posedge clk) begin
    if (clear) begin
      pay_symbols <= 4'd0;
    end else if (skid_pop && beat_commit && !symbol_taken) begin
      pay_symbols <= pay_symbols + 4'd1;
    end else if (symbol_taken && !(skid_pop && beat_commit)) begin
      pay_symbols <= pay_symbols - 4'd1;
    end
  end

  // ==========================================================================
  // Complete symbols at the port
  // ==========================================================================
  // Counted from the accepted tlast beat, so that a symbol whose last beat
  // still waits in the skid buffer counts against the limit of 15.
  logic [3:0] port_symbols;
  logic       port_last;
  logic       last_discard;

  assign port_last    = skid_push && s_axis_tlast;
  assign last_discard = skid_pop && head_last && !beat_commit;

  always_comb begin
    if (format_change) begin
      port_symbols_next = {3'd0, port_last};
    end else if (flush) begin
      port_symbols_next = port_symbols + {3'd0, port_last};
    end else begin
      port_symbols_next = port_symbols + {3'd0, port_last} - {3'd0, symbol_taken} - {3'd0, last_discard};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_symbols <= 4'd0;
    end else begin
      port_symbols <= port_symbols_next;
    end
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================
  property no_symbol_underflow;
    @(posedge clk) disable iff (!rst_n) symbol_taken |-> (pay_symbols != 4'd0);
  endproperty
  assert property (no_symbol_underflow);

  property no_fetch_overflow;
    @(posedge clk) disable iff (!rst_n) read_pending |-> (fetch_count != 3'd4) || fetch_pop;
  endproperty
  assert property (no_fetch_overflow);

  property ready_low_in_reset;
    @(posedge clk) !rst_n |=> !s_axis_tready;
  endproperty
  assert property (ready_low_in_reset);

  property error_pulses_bounded;
    @(posedge clk) disable iff (!rst_n) error_total <= 3'd2;
  endproperty
  assert property (error_pulses_bounded);

  property ready_low_in_fifo_reset;
    @(posedge clk) !fifo_rst_n |=> !s_axis_tready;
  endproperty
  assert property (ready_low_in_fifo_reset);

  property ready_low_at_symbol_limit;
    @(posedge clk) disable iff (!rst_n) (port_symbols == 4'd15) |-> !s_axis_tready;
  endproperty
  assert property (ready_low_at_symbol_limit);

  property port_symbols_match;
    @(posedge clk) disable iff (!rst_n)
      !flush |-> port_symbols == pay_symbols + 4'(skid_count != 2'd0 && skid_last[skid_head]) + 4'(skid_count == 2'd2 && skid_last[!skid_head]);
  endproperty
  assert property (port_symbols_match);

  property ready_low_when_skid_full;
    @(posedge clk) disable iff (!rst_n) (skid_count == 2'd2) |-> !s_axis_tready;
  endproperty
  assert property (ready_low_when_skid_full);

endmodule
