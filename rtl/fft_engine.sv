// ============================================================================
// fft_engine.sv  1024-point radix-4 FFT and IFFT engine
// ============================================================================

module fft_engine (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,

  // Configuration, sampled when a symbol starts
  input  logic [9:0]   cfg_m,
  input  logic [9:0]   cfg_k0,

  // Transmit control
  input  logic         tx_start,
  input  logic         tx_zero,
  input  logic         tx_cancel,
  output logic         tx_taken,
  output logic         busy,
  output logic         idle,

  // DFT result read port, data two cycles after dft_rd_en
  output logic         dft_rd_en,
  output logic [7:0]   dft_rd_addr,
  input  logic [63:0]  dft_rd_data,

  // Transmit samples to the transmit FIFO
  output logic [31:0]  ftx_data,
  output logic         ftx_start,
  output logic         ftx_valid,
  input  logic         ftx_ready,

  // Receive samples from the receive FIFO
  input  logic [31:0]  frx_data,
  input  logic         frx_start,
  input  logic [6:0]   frx_delta,
  input  logic         frx_first,
  input  logic [1:0]   frx_slot,
  input  logic         frx_valid,
  output logic         frx_ready,

  // Receive pass five decision
  output logic         rx_ask,
  input  logic         rx_go,
  input  logic         rx_drop,
  input  logic         rx_pilot,
  output logic         rx_first,
  output logic [1:0]   rx_slot,
  output logic         rx_lost,
  output logic         rx_lost_first,
  output logic [1:0]   rx_lost_slot,
  output logic         rx_started,

  // Demapped bins to the equalizer
  output logic         fd_valid,
  output logic [7:0]   fd_addr,
  output logic [63:0]  fd_data,
  output logic         fd_pilot,
  output logic [6:0]   fd_delta,
  output logic         fd_last,

  // Status
  input  logic         fft_cycles_clear,
  output logic [15:0]  fft_cycles_max
);

  // ==========================================================================
  // Constants
  // ==========================================================================
  localparam int RESULT_DELAY = 8;
  localparam int PASS_LIMIT   = 280;
  localparam int SYMBOL_LIMIT = 1400;

  typedef enum logic [2:0] {
    ROLE_FREE    = 3'd0,
    ROLE_COLLECT = 3'd1,
    ROLE_FULL    = 3'd2,
    ROLE_WORK    = 3'd3,
    ROLE_RESULT  = 3'd4,
    ROLE_DRAIN   = 3'd5
  } role_t;

  typedef enum logic [2:0] {
    STATE_IDLE    = 3'd0,
    STATE_PROLOG  = 3'd1,
    STATE_READ    = 3'd2,
    STATE_WAIT    = 3'd3,
    STATE_ANSWER  = 3'd4
  } state_t;

  // Word address of a group with one digit in the butterfly slot
  function automatic logic [7:0] slot_address(logic [2:0] pass_index, logic [5:0] group, logic [1:0] digit);
    case (pass_index)
      3'd1:    slot_address = {group[5:4], digit, group[3:0]};
      3'd2:    slot_address = {group[5:2], digit, group[1:0]};
      3'd3:    slot_address = {group, digit};
      default: slot_address = {digit, group};
    endcase
  endfunction

  // ==========================================================================
  // Declarations
  // ==========================================================================
  // Memory roles
  role_t [2:0]        role;
  logic [2:0]         free_mask;
  logic [1:0]         free_count;
  logic [1:0]         lowest_free;
  logic [1:0]         highest_free;
  logic               full_present;
  logic [1:0]         full_index;
  logic               result_present;
  logic [1:0]         result_index;

  // Sequencer
  state_t             state;
  logic [2:0]         pass_index;
  logic               receive;
  logic               inverse;
  logic               zero_symbol;
  logic [1:0]         memory_a;
  logic [1:0]         memory_b;
  logic [1:0]         source_memory;
  logic [1:0]         target_memory;
  logic [2:0]         source_select;
  logic [2:0]         target_select;
  logic               source_dft;
  logic [7:0]         step;
  logic [1:0]         prolog_count;
  logic [9:0]         symbol_m;
  logic [9:0]         symbol_k0;
  logic               tx_pending;
  logic               tx_zero_pending;
  logic               tx_cancelled;
  logic               tx_dropped;
  logic               start_receive;
  logic               start_transmit;
  logic               pass_end;
  logic               finish;
  logic               asking;
  logic               answered;
  logic               answer_go;
  logic               answer_pilot;
  logic               answered_now;
  logic               go_now;
  logic               pair_start;
  logic [15:0]        symbol_cycles;
  logic [8:0]         pass_cycles;

  // Transmit pass one occupancy
  logic [9:0]         distance_next;
  logic [3:0][9:0]    quarter_offset;
  logic [3:0]         quarter_used;
  logic [3:0][9:0]    quarter_offset_q;
  logic [3:0]         quarter_used_q;
  logic [1:0]         first_quarter;
  logic [1:0]         second_quarter;
  logic [1:0]         quarter_count;
  logic [6:0]         first_word;
  logic [6:0]         second_word;

  // Request stage
  logic               request_valid;
  logic [5:0]         request_group;
  logic [1:0]         request_slot;
  logic               request_row_enable;
  logic [1:0]         request_row;
  logic [7:0]         request_addr;

  // Fill pipeline
  typedef struct packed {
    logic       valid;
    logic [1:0] slot;
    logic [5:0] group;
    logic       last;
    logic       row_enable;
    logic [1:0] row;
  } fill_t;

  fill_t              request_fill;
  fill_t [4:1]        fill_pipe;
  fill_t              fill;
  logic [7:0]         read_addr_q;
  logic               read_memory_q;
  logic [127:0]       read_word_q;
  logic [63:0]        dft_word_q;

  // Butterfly datapath
  logic               drain_valid;
  logic [5:0]         drain_group;
  logic [1:0]         drain_lane;
  logic               drain_last;
  logic [3:0][31:0]   sample;
  logic [3:0][17:0]   butterfly_re;
  logic [3:0][17:0]   butterfly_im;
  logic [3:0][17:0]   butterfly_re_q;
  logic [3:0][17:0]   butterfly_im_q;
  logic [2:0][15:0]   twiddle_re;
  logic [2:0][15:0]   twiddle_sum;
  logic [2:0][15:0]   twiddle_diff;
  logic [3:1][18:0]   butterfly_sum_q;
  logic [31:0]        direct_result;
  logic [2:0][31:0]   direct_delay;
  logic [15:0]        direct_re;
  logic [15:0]        direct_im;
  logic [2:0][31:0]   rotated;
  logic [127:0]       result_word;

  typedef struct packed {
    logic       valid;
    logic [5:0] group;
    logic [1:0] lane;
    logic       last;
  } result_t;

  result_t [RESULT_DELAY-1:0] result_pipe;
  result_t            result;
  logic               result_write;
  logic [7:0]         result_addr;

  // Collection and drain
  logic               allocate_take;
  logic [6:0]         allocate_delta;
  logic [2:0][6:0]    memory_delta;
  logic [6:0]         symbol_delta;
  logic               allocate_first;
  logic [1:0]         allocate_slot;
  logic [2:0]         memory_first;
  logic [2:0][1:0]    memory_slot;
  logic [1:0]         collect_write_valid;
  logic [1:0][2:0]    collect_write_select;
  logic [1:0][7:0]    collect_write_addr;
  logic [1:0][127:0]  collect_write_data;
  logic               collect_full;
  logic [1:0]         collect_full_memory;
  logic               drain_start;
  logic               drain_active;
  logic               drain_done;
  logic [1:0]         drain_memory;
  logic [2:0]         drain_select;
  logic               drain_read_valid;
  logic [7:0]         drain_read_addr;
  logic               pair_done;

  // Memories
  logic [2:0]         memory_ce;
  logic [2:0]         memory_we;
  logic [2:0][7:0]    memory_addr;
  logic [2:0][127:0]  memory_wdata;
  logic [2:0][127:0]  memory_rdata;

  // ==========================================================================
  // Memory roles
  // ==========================================================================
  for (genvar i = 0; i < 3; i++) begin : g_free
    assign free_mask[i] = (role[i] == ROLE_FREE);
  end

  assign free_count   = 2'(free_mask[0]) + 2'(free_mask[1]) + 2'(free_mask[2]);
  assign lowest_free  = free_mask[0] ? 2'd0 : (free_mask[1] ? 2'd1 : 2'd2);
  assign highest_free = free_mask[2] ? 2'd2 : (free_mask[1] ? 2'd1 : 2'd0);
  assign full_present = (role[0] == ROLE_FULL) | (role[1] == ROLE_FULL) | (role[2] == ROLE_FULL);
  assign full_index   = (role[0] == ROLE_FULL) ? 2'd0 : ((role[1] == ROLE_FULL) ? 2'd1 : 2'd2);
  assign result_present = (role[0] == ROLE_RESULT) | (role[1] == ROLE_RESULT) | (role[2] == ROLE_RESULT);
  assign result_index   = (role[0] == ROLE_RESULT) ? 2'd0 : ((role[1] == ROLE_RESULT) ? 2'd1 : 2'd2);

  // The collector takes the lowest free memory and a symbol start the
  // highest, so both can start in one cycle when two memories are free.
  assign start_receive  = (state == STATE_IDLE) && full_present
                        && (free_count >= 2'd2 || (free_count == 2'd1 && !allocate_take));
  assign start_transmit = (state == STATE_IDLE) && tx_pending && !full_present
                        && free_count >= 2'd2 && !allocate_take && !tx_cancel;
  assign drain_start    = !drain_active && result_present && !tx_cancel;

  for (genvar i = 0; i < 3; i++) begin : g_role
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        role[i] <= ROLE_FREE;
      end else if (allocate_take && lowest_free == 2'(i)) begin
        role[i] <= ROLE_COLLECT;
      end else if (collect_full && collect_full_memory == 2'(i)) begin
        role[i] <= ROLE_FULL;
      end else if (start_receive && (full_index == 2'(i) || highest_free == 2'(i))) begin
        role[i] <= ROLE_WORK;
      end else if (start_transmit && (lowest_free == 2'(i) || highest_free == 2'(i))) begin
        role[i] <= ROLE_WORK;
      end else if (finish && !receive && !tx_dropped && memory_b == 2'(i)) begin
        role[i] <= ROLE_RESULT;
      end else if (finish && (memory_a == 2'(i) || memory_b == 2'(i))) begin
        role[i] <= ROLE_FREE;
      end else if (tx_cancel && (role[i] == ROLE_RESULT || role[i] == ROLE_DRAIN)) begin
        role[i] <= ROLE_FREE;
      end else if (drain_start && result_index == 2'(i)) begin
        role[i] <= ROLE_DRAIN;
      end else if (drain_done && drain_memory == 2'(i)) begin
        role[i] <= ROLE_FREE;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (drain_start) begin
      drain_memory <= result_index;
      drain_select <= 3'b001 << result_index;
    end
  end

  // ==========================================================================
  // Sequencer
  // ==========================================================================
  assign source_memory = pass_index[0] ? memory_b : memory_a;
  assign target_memory = pass_index[0] ? memory_a : memory_b;
  assign source_dft    = !receive && (pass_index == 3'd0);

  // The memory selects are registered. A pass sends its first read one
  // cycle after the pass index changes, so the delay costs nothing.
  always_ff @(posedge clk) begin
    source_select <= 3'b001 << source_memory;
    target_select <= 3'b001 << target_memory;
  end

  assign answered_now  = answered || (asking && (rx_go || rx_drop));
  assign go_now        = answered ? answer_go : rx_go;
  assign pass_end      = (receive && pass_index == 3'd4) ? pair_done
                       : (result.valid && result.last);

  always_comb begin
    finish = 1'b0;
    if (state == STATE_WAIT && pass_end) begin
      finish = (pass_index == 3'd4)
            || (receive && pass_index == 3'd3 && answered_now && !go_now);
    end else if (state == STATE_ANSWER && answered_now) begin
      finish = !go_now;
    end
  end

  assign pair_start = ((state == STATE_WAIT && pass_end) || state == STATE_ANSWER)
                    && receive && pass_index == 3'd3 && answered_now && go_now;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state        <= STATE_IDLE;
      pass_index   <= 3'd0;
      receive      <= 1'b0;
      inverse      <= 1'b0;
      step         <= 8'd0;
      prolog_count <= 2'd0;
    end else begin
      case (state)
        STATE_IDLE: begin
          if (start_receive) begin
            state      <= STATE_READ;
            pass_index <= 3'd0;
            receive    <= 1'b1;
            inverse    <= 1'b0;
            step       <= 8'd0;
          end else if (start_transmit) begin
            state        <= STATE_PROLOG;
            pass_index   <= 3'd0;
            receive      <= 1'b0;
            inverse      <= 1'b1;
            step         <= 8'd0;
            prolog_count <= 2'd0;
          end
        end
        STATE_PROLOG: begin
          prolog_count <= prolog_count + 2'd1;
          if (prolog_count == 2'd2) begin
            state <= STATE_READ;
          end
        end
        STATE_READ: begin
          step <= step + 8'd1;
          if (step == 8'd255) begin
            state <= STATE_WAIT;
          end
        end
        STATE_WAIT: begin
          if (pass_end) begin
            if (finish) begin
              state <= STATE_IDLE;
            end else if (receive && pass_index == 3'd3 && !answered_now) begin
              state <= STATE_ANSWER;
            end else begin
              state      <= STATE_READ;
              pass_index <= pass_index + 3'd1;
              step       <= 8'd0;
            end
          end
        end
        STATE_ANSWER: begin
          if (answered_now) begin
            if (finish) begin
              state <= STATE_IDLE;
            end else begin
              state      <= STATE_READ;
              pass_index <= 3'd4;
              step       <= 8'd0;
            end
          end
        end
        default: begin
          state <= STATE_IDLE;
        end
      endcase
    end
  end

  // Window offset, slot number and first-of-slot mark of each collected
  // symbol, taken with its start flag
  for (genvar i = 0; i < 3; i++) begin : g_delta
    always_ff @(posedge clk) begin
      if (allocate_take && lowest_free == 2'(i)) begin
        memory_delta[i] <= allocate_delta;
        memory_first[i] <= allocate_first;
        memory_slot[i]  <= allocate_slot;
      end
    end
  end

  // Held from the start of the transform to pass five's last pair
  always_ff @(posedge clk) begin
    if (start_receive) begin
      symbol_delta <= memory_delta[full_index];
      rx_first     <= memory_first[full_index];
      rx_slot      <= memory_slot[full_index];
    end
  end

  always_ff @(posedge clk) begin
    fd_delta <= symbol_delta;
  end

  // Symbol memories and configuration
  always_ff @(posedge clk) begin
    if (start_receive) begin
      memory_a    <= full_index;
      memory_b    <= highest_free;
      symbol_m    <= cfg_m;
      symbol_k0   <= cfg_k0;
      zero_symbol <= 1'b0;
    end else if (start_transmit) begin
      memory_a    <= highest_free;
      memory_b    <= lowest_free;
      symbol_m    <= cfg_m;
      symbol_k0   <= cfg_k0;
      zero_symbol <= tx_zero_pending;
    end
  end

  // Transmit request
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tx_pending      <= 1'b0;
      tx_zero_pending <= 1'b0;
    end else if (tx_cancel) begin
      tx_pending <= 1'b0;
    end else if (tx_start) begin
      tx_pending      <= 1'b1;
      tx_zero_pending <= tx_zero;
    end else if (start_transmit) begin
      tx_pending <= 1'b0;
    end
  end

  // Cancelled transmit symbol
  // A transmit transform that a cancel finds in its passes runs to its end,
  // because its reads and writes are in flight, and then frees both
  // memories without a drain. A result or a drain is freed at once.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tx_cancelled <= 1'b0;
    end else if (finish) begin
      tx_cancelled <= 1'b0;
    end else if (tx_cancel && (state != STATE_IDLE) && !receive) begin
      tx_cancelled <= 1'b1;
    end
  end

  assign tx_dropped = tx_cancel || tx_cancelled;

  assign busy = tx_pending || (state != STATE_IDLE);
  assign idle = !busy && (free_count == 2'd3);

  // A receive symbol's collection starts in a free memory; u_slot counts
  // the started symbols that have not asked the pass-five question yet
  assign rx_started = allocate_take;

  // Pass five question
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rx_ask    <= 1'b0;
      asking    <= 1'b0;
      answered  <= 1'b0;
      answer_go <= 1'b0;
    end else begin
      rx_ask <= (state == STATE_READ) && receive && (pass_index == 3'd3) && (step == 8'd255);
      if ((state == STATE_READ) && receive && (pass_index == 3'd3) && (step == 8'd255)) begin
        asking   <= 1'b1;
        answered <= 1'b0;
      end else if (asking && (rx_go || rx_drop)) begin
        asking    <= 1'b0;
        answered  <= 1'b1;
        answer_go <= rx_go;
      end else if (state == STATE_IDLE) begin
        answered <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (asking && rx_go) begin
      answer_pilot <= rx_pilot;
    end
  end

  // Cycle count, first request to last output
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      symbol_cycles  <= 16'd0;
      fft_cycles_max <= 16'd0;
    end else begin
      if (start_receive || start_transmit) begin
        symbol_cycles <= 16'd1;
      end else if (state != STATE_IDLE) begin
        symbol_cycles <= symbol_cycles + 16'd1;
      end
      if (finish && (fft_cycles_clear || symbol_cycles > fft_cycles_max)) begin
        fft_cycles_max <= symbol_cycles;
      end else if (fft_cycles_clear) begin
        fft_cycles_max <= 16'd0;
      end
    end
  end

  // ==========================================================================
  // Transmit pass one occupancy
  // ==========================================================================
  // Group g of pass one holds bins 256 q + 4 g + lane. Each quarter q is
  // either four occupied bins (two DFT words) or empty, and at most two
  // quarters of a group are occupied because M is at most 480.
  for (genvar q = 0; q < 4; q++) begin : g_quarter
    assign quarter_offset[q] = {distance_next[9:8] + 2'(q), distance_next[7:0]};
    assign quarter_used[q]   = !zero_symbol && (quarter_offset[q] < symbol_m);
  end

  always_ff @(posedge clk) begin
    quarter_offset_q <= quarter_offset;
    quarter_used_q   <= quarter_used;
  end

  always_ff @(posedge clk) begin
    if (state == STATE_PROLOG && prolog_count == 2'd0) begin
      distance_next <= 10'd0 - symbol_k0;
    end else if ((state == STATE_PROLOG && prolog_count == 2'd1)
              || (state == STATE_READ && step[1:0] == 2'd3)) begin
      distance_next <= distance_next + 10'd4;
    end
  end

  always_ff @(posedge clk) begin
    if ((state == STATE_PROLOG && prolog_count == 2'd2)
     || (state == STATE_READ && step[1:0] == 2'd3)) begin
      first_quarter  <= quarter_used_q[0] ? 2'd0 : (quarter_used_q[1] ? 2'd1 : (quarter_used_q[2] ? 2'd2 : 2'd3));
      second_quarter <= quarter_used_q[3] ? 2'd3 : (quarter_used_q[2] ? 2'd2 : (quarter_used_q[1] ? 2'd1 : 2'd0));
      quarter_count  <= 2'(quarter_used_q[0]) + 2'(quarter_used_q[1]) + 2'(quarter_used_q[2]) + 2'(quarter_used_q[3]);
      first_word     <= quarter_offset_q[quarter_used_q[0] ? 0 : (quarter_used_q[1] ? 1 : (quarter_used_q[2] ? 2 : 3))][8:2];
      second_word    <= quarter_offset_q[quarter_used_q[3] ? 3 : (quarter_used_q[2] ? 2 : (quarter_used_q[1] ? 1 : 0))][8:2];
    end
  end

  // ==========================================================================
  // Request stage
  // ==========================================================================
  assign request_valid = (state == STATE_READ);
  assign request_slot  = step[1:0];
  assign request_group = (pass_index == 3'd4) ? {step[3:2], step[7:4]} : step[7:2];

  always_comb begin
    request_row_enable = 1'b1;
    request_row        = request_slot;
    request_addr       = slot_address(pass_index, request_group, request_slot);
    if (source_dft) begin
      request_row_enable = request_slot[1] ? (quarter_count == 2'd2) : (quarter_count != 2'd0);
      request_row        = request_slot[1] ? second_quarter : first_quarter;
      request_addr       = {request_slot[1] ? second_word : first_word, request_slot[0]};
    end
  end

  always_comb begin
    request_fill.valid      = request_valid;
    request_fill.slot       = request_slot;
    request_fill.group      = request_group;
    request_fill.last       = (step == 8'd255);
    request_fill.row_enable = request_row_enable;
    request_fill.row        = request_row;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_pipe <= '0;
    end else begin
      fill_pipe[1] <= request_fill;
      fill_pipe[2] <= fill_pipe[1];
      fill_pipe[3] <= fill_pipe[2];
      fill_pipe[4] <= fill_pipe[3];
    end
  end

  always_ff @(posedge clk) begin
    read_addr_q   <= request_addr;
    read_memory_q <= request_valid && !source_dft;
  end

  assign dft_rd_en   = fill_pipe[1].valid && fill_pipe[1].row_enable && source_dft;
  assign dft_rd_addr = read_addr_q;

  // The DFT result is free one cycle after the last read of pass one, or
  // at once for a request that a cancel drops before its start
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tx_taken <= 1'b0;
    end else begin
      tx_taken <= (fill_pipe[1].valid && fill_pipe[1].last && source_dft)
               || (tx_cancel && (tx_pending || tx_start));
    end
  end

  // Memory and DFT data registers
  always_ff @(posedge clk) begin
    read_word_q <= ({128{source_select[0]}} & memory_rdata[0])
                 | ({128{source_select[1]}} & memory_rdata[1])
                 | ({128{source_select[2]}} & memory_rdata[2]);
    dft_word_q  <= dft_rd_data;
  end

  // Memory data fills at stage 3, DFT data at stage 4
  assign fill = source_dft ? fill_pipe[4] : fill_pipe[3];

  // ==========================================================================
  // Transpose, butterfly and twiddles
  // ==========================================================================
  fft_transpose u_transpose (
    .clk             (clk),
    .rst_n           (rst_n),
    .fill_valid      (fill.valid),
    .fill_slot       (fill.slot),
    .fill_group      (fill.group),
    .fill_last       (fill.last),
    .fill_row_enable (fill.row_enable),
    .fill_row        (fill.row),
    .fill_half_only  (source_dft),
    .fill_half       (fill.slot[0]),
    .fill_data       (source_dft ? {64'd0, dft_word_q} : read_word_q),
    .drain_valid     (drain_valid),
    .drain_group     (drain_group),
    .drain_lane      (drain_lane),
    .drain_last      (drain_last),
    .sample          (sample)
  );

  fft_bfly4 u_butterfly (
    .clk       (clk),
    .inverse   (inverse),
    .sample    (sample),
    .result_re (butterfly_re),
    .result_im (butterfly_im)
  );

  fft_twiddle u_twiddle (
    .clk          (clk),
    .inverse      (inverse),
    .pass_index   (pass_index),
    .group        (drain_group),
    .lane         (drain_lane),
    .twiddle_re   (twiddle_re),
    .twiddle_sum  (twiddle_sum),
    .twiddle_diff (twiddle_diff)
  );

  // Butterfly outputs wait one cycle for the twiddles
  always_ff @(posedge clk) begin
    butterfly_re_q <= butterfly_re;
    butterfly_im_q <= butterfly_im;
    for (int c = 1; c < 4; c++) begin
      butterfly_sum_q[c] <= 19'($signed(butterfly_re[c])) + 19'($signed(butterfly_im[c]));
    end
  end

  // ==========================================================================
  // Rounding
  // ==========================================================================
  // Output 0 has the twiddle 1, so (y + 1) >> 1 gives the same result as the
  // multiplier with 16384.
  fft_saturate #(.WIDTH(18)) u_direct_re (
    .value  (18'((19'($signed(butterfly_re_q[0])) + 19'sd1) >>> 1)),
    .result (direct_re)
  );

  fft_saturate #(.WIDTH(18)) u_direct_im (
    .value  (18'((19'($signed(butterfly_im_q[0])) + 19'sd1) >>> 1)),
    .result (direct_im)
  );

  always_ff @(posedge clk) begin
    direct_result   <= {direct_re, direct_im};
    direct_delay[0] <= direct_result;
    direct_delay[1] <= direct_delay[0];
    direct_delay[2] <= direct_delay[1];
  end

  for (genvar c = 1; c < 4; c++) begin : g_rotate
    fft_cmul u_cmul (
      .clk          (clk),
      .value_re     (butterfly_re_q[c]),
      .value_im     (butterfly_im_q[c]),
      .value_sum    (butterfly_sum_q[c]),
      .twiddle_re   (twiddle_re[c - 1]),
      .twiddle_sum  (twiddle_sum[c - 1]),
      .twiddle_diff (twiddle_diff[c - 1]),
      .result       (rotated[c - 1])
    );
  end

  assign result_word = {rotated[2], rotated[1], rotated[0], direct_delay[2]};

  // Butterfly position, drain stage to result stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_pipe <= '0;
    end else begin
      result_pipe[0].valid <= drain_valid;
      result_pipe[0].group <= drain_group;
      result_pipe[0].lane  <= drain_lane;
      result_pipe[0].last  <= drain_valid && drain_last && (drain_lane == 2'd3);
      for (int stage = 1; stage < RESULT_DELAY; stage++) begin
        result_pipe[stage] <= result_pipe[stage - 1];
      end
    end
  end

  assign result       = result_pipe[RESULT_DELAY-1];
  assign result_write = result.valid && !(receive && pass_index == 3'd4);
  assign result_addr  = slot_address(pass_index, result.group, result.lane);

  // ==========================================================================
  // Receive pass five output
  // ==========================================================================
  fft_pair u_pair (
    .clk            (clk),
    .rst_n          (rst_n),
    .start          (pair_start),
    .cfg_m          (symbol_m),
    .cfg_k0         (symbol_k0),
    .pilot          (answered ? answer_pilot : rx_pilot),
    .position_valid (result_pipe[RESULT_DELAY-3].valid && receive && pass_index == 3'd4),
    .position_group (result_pipe[RESULT_DELAY-3].group),
    .position_lane  (result_pipe[RESULT_DELAY-3].lane),
    .result_valid   (result.valid && receive && pass_index == 3'd4),
    .result_last    (result.last),
    .result         (result_word),
    .fd_valid       (fd_valid),
    .fd_addr        (fd_addr),
    .fd_data        (fd_data),
    .fd_pilot       (fd_pilot),
    .fd_last        (fd_last),
    .done           (pair_done)
  );

  // ==========================================================================
  // Receive collection and transmit drain
  // ==========================================================================
  fft_collect u_collect (
    .clk             (clk),
    .rst_n           (rst_n),
    .frx_data        (frx_data),
    .frx_start       (frx_start),
    .frx_delta       (frx_delta),
    .frx_first       (frx_first),
    .frx_slot        (frx_slot),
    .frx_valid       (frx_valid),
    .frx_ready       (frx_ready),
    .allocate_ok     (free_count != 2'd0),
    .allocate_memory (lowest_free),
    .allocate_take   (allocate_take),
    .allocate_delta  (allocate_delta),
    .allocate_first  (allocate_first),
    .allocate_slot   (allocate_slot),
    .write_valid     (collect_write_valid),
    .write_select    (collect_write_select),
    .write_addr      (collect_write_addr),
    .write_data      (collect_write_data),
    .full_valid      (collect_full),
    .full_memory     (collect_full_memory),
    .lost            (rx_lost),
    .lost_first      (rx_lost_first),
    .lost_slot       (rx_lost_slot)
  );

  fft_drain u_drain (
    .clk        (clk),
    .rst_n      (rst_n),
    .start      (drain_start),
    .cancel     (tx_cancel),
    .active     (drain_active),
    .done       (drain_done),
    .read_valid (drain_read_valid),
    .read_addr  (drain_read_addr),
    .read_data  (({128{drain_select[0]}} & memory_rdata[0])
               | ({128{drain_select[1]}} & memory_rdata[1])
               | ({128{drain_select[2]}} & memory_rdata[2])),
    .ftx_data   (ftx_data),
    .ftx_start  (ftx_start),
    .ftx_valid  (ftx_valid),
    .ftx_ready  (ftx_ready)
  );

  // ==========================================================================
  // Memories
  // ==========================================================================
  // Every driver below is a register; the roles make them exclusive.
  for (genvar i = 0; i < 3; i++) begin : g_memory
    logic pass_read;
    logic pass_write;
    logic collect_write_0;
    logic collect_write_1;
    logic drain_read;

    assign pass_read       = read_memory_q && source_select[i];
    assign pass_write      = result_write && target_select[i];
    assign collect_write_0 = collect_write_valid[0] && collect_write_select[0][i];
    assign collect_write_1 = collect_write_valid[1] && collect_write_select[1][i];
    assign drain_read      = drain_read_valid && drain_select[i];

    always_comb begin
      memory_ce[i]    = pass_read | pass_write | collect_write_0 | collect_write_1 | drain_read;
      memory_we[i]    = pass_write | collect_write_0 | collect_write_1;
      memory_addr[i]  = read_addr_q;
      memory_wdata[i] = result_word;
      if (pass_write) begin
        memory_addr[i] = result_addr;
      end else if (collect_write_0) begin
        memory_addr[i]  = collect_write_addr[0];
        memory_wdata[i] = collect_write_data[0];
      end else if (collect_write_1) begin
        memory_addr[i]  = collect_write_addr[1];
        memory_wdata[i] = collect_write_data[1];
      end else if (drain_read) begin
        memory_addr[i] = drain_read_addr;
      end
    end

    sram_256x128 u_sram (
      .clk       (clk),
      .test_mode (test_mode),
      .ce        (memory_ce[i]),
      .we        (memory_we[i]),
      .addr      (memory_addr[i]),
      .wdata     (memory_wdata[i]),
      .rdata     (memory_rdata[i])
    );

    // One user a memory a cycle
    assert property (@(posedge clk) disable iff (!rst_n)
      $onehot0({pass_read, pass_write, collect_write_0, collect_write_1, drain_read}));
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (!rst_n || state == STATE_IDLE || state == STATE_ANSWER || pass_end) begin
      pass_cycles <= 9'd0;
    end else begin
      pass_cycles <= pass_cycles + 9'd1;
    end
  end

  // Pass length, 256 reads plus pipeline
  assert property (@(posedge clk) disable iff (!rst_n)
    pass_cycles <= 9'(PASS_LIMIT));

  // Symbol budget, which holds while u_slot answers rx_ask within 54 cycles
  assert property (@(posedge clk) disable iff (!rst_n)
    finish |-> (symbol_cycles <= 16'(SYMBOL_LIMIT)));

  // A transmit start waits for the engine
  assert property (@(posedge clk) disable iff (!rst_n)
    tx_start |-> !busy);

  // Answers only to a question
  assert property (@(posedge clk) disable iff (!rst_n)
    (rx_go || rx_drop) |-> asking);

  // Source and target differ
  assert property (@(posedge clk) disable iff (!rst_n)
    result_write |-> (target_memory != source_memory));

  // Every symbol takes a supported M (the register file refuses others),
  // so bit 5 of symbol_m is 1 in every symbol; checked on every bench run
  assert property (@(posedge clk) disable iff (!rst_n)
    (start_receive || start_transmit) |->
      ((cfg_m == 10'd32) || (cfg_m == 10'd96) || (cfg_m == 10'd160) || (cfg_m == 10'd480)));

endmodule
