// ============================================================================
// slot_seq.sv  TDD slot sequencer and core configuration shadow
// ============================================================================

module slot_seq
  import julier_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   test_mode,
  input  logic                   ring_arst_n,
  input  logic                   smp_arst_n,

  // Pending set from the ring domain
  output logic                   cfg_req,
  input  logic                   cfg_ack,
  input  logic                   cfg_dirty,
  input  logic [11:0]            pend_written,
  input  logic                   pend_enable,
  input  logic [9:0]             pend_m,
  input  logic [1:0]             pend_mod,
  input  logic [1:0]             pend_user,
  input  logic [9:0]             pend_k0,
  input  logic [23:0]            pend_sigma2,
  input  logic [2*CORR_TAPS-1:0] pend_pattern,
  input  logic [23:0]            pend_threshold,
  input  logic [4:0]             pend_search,
  input  logic [7:0]             pend_rx_symbols,
  input  logic [7:0]             pend_tx_symbols,
  input  logic [3:0]             pend_gap,

  // Core shadow, also the payload of the sample-domain forwarding
  output logic                   cfg_enable,
  output logic [9:0]             cfg_m,
  output logic [1:0]             cfg_mod,
  output logic [1:0]             cfg_user,
  output logic [9:0]             cfg_k0,
  output logic [23:0]            cfg_sigma2,
  output logic [2*CORR_TAPS-1:0] cfg_pattern,
  output logic [23:0]            cfg_threshold,
  output logic [4:0]             cfg_search,
  output logic [7:0]             cfg_rx_symbols,
  output logic [7:0]             cfg_tx_symbols,
  output logic [3:0]             cfg_gap,

  // Engine configuration, held until a receive slot has drained
  output logic [9:0]             engine_m,
  output logic [1:0]             engine_mod,
  output logic [1:0]             engine_user,
  output logic [9:0]             engine_k0,
  output logic [23:0]            engine_sigma2,

  // Sample-domain shadow and slot timeline
  output logic                   smp_cfg_req,
  input  logic                   smp_cfg_ack,
  input  logic [1:0]             slot_phase,
  input  logic                   slot_running,

  // Status snapshots to the ring domain
  input  logic                   core_status_req,
  output logic                   core_status_ack,
  input  logic                   clear_rx_drops,
  input  logic                   clear_tx_underruns,
  input  logic                   clear_frame_errors,
  input  logic                   clear_fft_cycles,
  output logic                   snap_running,
  output logic                   snap_transmit,
  output logic [15:0]            snap_rx_drops,
  output logic [15:0]            snap_tx_underruns,
  output logic [15:0]            snap_frame_errors,
  output logic [31:0]            snap_uw_residual,
  output logic [15:0]            snap_fft_cycles,
  input  logic                   frame_error,
  input  logic [31:0]            uw_residual,
  input  logic [15:0]            fft_cycles_max,
  output logic                   fft_cycles_clear,

  // Payload buffer
  input  logic [3:0]             pay_symbols,
  output logic                   cfg_reloading,

  // Symbol assembler
  output logic                   map_start,
  output logic                   map_pilot,
  input  logic                   map_done,

  // DFT engine
  output logic                   dft_start,
  output logic                   dft_inverse,
  output logic                   dft_bypass,
  input  logic                   dft_busy,
  input  logic                   dft_done,
  input  logic                   dft_load_free,

  // FFT engine
  output logic                   fft_tx_start,
  output logic                   fft_tx_zero,
  output logic                   fft_tx_cancel,
  input  logic                   fft_busy,
  input  logic                   fft_idle,
  input  logic                   fft_tx_taken,
  input  logic                   fft_rx_ask,
  input  logic                   fft_rx_first,
  input  logic [1:0]             fft_rx_slot,
  output logic                   fft_rx_go,
  output logic                   fft_rx_drop,
  output logic                   fft_rx_pilot,
  input  logic                   fft_rx_lost,
  input  logic                   fft_rx_lost_first,
  input  logic [1:0]             fft_rx_lost_slot,
  input  logic                   fft_rx_started,

  // Equalizer
  input  logic                   eq_busy,
  input  logic                   eq_done,

  // Soft demapper
  output logic                   demap_start,
  input  logic                   demap_busy
);

  // The slot timeline is counted in the sample domain, which shows its phase
  // here. Each slot end opens a configuration boundary, and the end of a
  // receive slot also starts the transmit preparation once the engines have
  // drained, or at a deadline before the transmit slot, so that the first
  // symbol waits in the transmit FIFO when the transmit slot opens.
  //
  // Minimum gap after a receive slot, from the transform schedule at 64-QAM
  // (last receive symbol through FFT, equalizer, IDFT and demapper, then the
  // first transmit symbol through mapper, DFT and IFFT into the FIFO):
  //   M = 32: 2 symbols, M = 96: 3, M = 160: 3, M = 480: 3 (4,533 cycles)
  // The gap after a transmit slot has no minimum. A shorter gap is not
  // refused: the transmit slot then starts with zeros, counted by the
  // converter interface as FIFO underruns.

  // ==========================================================================
  // Slot phase
  // ==========================================================================
  // Gray-coded phase and a running flag; the sample domain changes one bit
  // at a time and holds every value for at least four of its cycles.
  localparam logic [1:0] PHASE_RECEIVE      = 2'b00;
  localparam logic [1:0] PHASE_TRANSMIT     = 2'b11;
  localparam logic [1:0] PHASE_TRANSMIT_GAP = 2'b10;

  logic [1:0] phase_seen;
  logic       running_seen;
  logic [2:0] phase_holdoff;
  logic       slot_active;
  logic       smp_in_reset;
  logic       in_receive;
  logic       in_transmit;
  logic       was_receive;
  logic       was_transmit;
  logic       receive_begin;
  logic       receive_end;
  logic       transmit_end;

  sync_2ff #(
    .WIDTH       (3),
    .RESET_VALUE ({PHASE_TRANSMIT_GAP, 1'b0})
  ) u_phase_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     ({slot_phase, slot_running}),
    .q     ({phase_seen, running_seen})
  );

  // A sample-domain reset moves several code bits at once, so the phase is
  // ignored during that reset and for four cycles after it.
  always_ff @(posedge clk) begin
    if (!rst_n || smp_in_reset) begin
      phase_holdoff <= 3'd4;
    end else if (phase_holdoff != 3'd0) begin
      phase_holdoff <= phase_holdoff - 3'd1;
    end
  end

  assign slot_active = running_seen && (phase_holdoff == 3'd0) && !smp_in_reset;
  assign in_receive  = slot_active && (phase_seen == PHASE_RECEIVE);
  assign in_transmit = slot_active && (phase_seen == PHASE_TRANSMIT);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      was_receive  <= 1'b0;
      was_transmit <= 1'b0;
    end else begin
      was_receive  <= in_receive;
      was_transmit <= in_transmit;
    end
  end

  assign receive_begin = in_receive && !was_receive;
  assign receive_end   = was_receive && !in_receive;
  assign transmit_end  = was_transmit && !in_transmit;

  // ==========================================================================
  // Pending set crossing
  // ==========================================================================
  logic dirty_seen;
  logic boundary;
  logic reload;
  logic ring_in_reset;
  logic cfg_start;
  logic cfg_done;
  logic smp_dirty;
  logic smp_launch;
  logic smp_idle;
  logic smp_ready;

  sync_2ff #(
    .WIDTH (1)
  ) u_dirty_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (cfg_dirty),
    .q     (dirty_seen)
  );

  // A boundary stays open until the set is fetched or nothing is pending.
  // With the block stopped and disabled, the set is fetched at once, and so
  // it is after a core reset, which the ring answers by marking its set
  // changed. A ring reset cancels that reload.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reload <= 1'b1;
    end else if (cfg_done || ring_in_reset) begin
      reload <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      boundary <= 1'b0;
    end else if (receive_end || transmit_end) begin
      boundary <= 1'b1;
    end else if (cfg_done || (!dirty_seen && !cfg_req)) begin
      boundary <= 1'b0;
    end
  end

  // The shadow changes only while the forwarding to the sample domain is
  // idle, so the shadow itself is the stable payload of that crossing. A
  // sample domain in reset does not hold the core back.
  assign smp_ready = (smp_idle && !smp_dirty) || smp_in_reset;
  assign cfg_start = dirty_seen && smp_ready && (boundary || reload || (!slot_active && !cfg_enable));

  // The payload port stays closed after a core reset until the reload has
  // replaced the reset values, so that no symbol is framed with them
  assign cfg_reloading = reload;

  req_ack_source u_cfg_source (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .peer_rst_n    (ring_arst_n),
    .start         (cfg_start),
    .ack           (cfg_ack),
    .req           (cfg_req),
    .launch        (),
    .done          (cfg_done),
    .idle          (),
    .peer_in_reset (ring_in_reset)
  );

  // Only the registers written since the last copy are taken
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_enable     <= 1'b0;
      cfg_m          <= 10'd480;
      cfg_mod        <= MOD_QPSK;
      cfg_user       <= 2'd0;
      cfg_k0         <= 10'd0;
      cfg_sigma2     <= 24'd0;
      cfg_pattern    <= '0;
      cfg_threshold  <= 24'hFF_FFFF;
      cfg_search     <= 5'd8;
      cfg_rx_symbols <= 8'd4;
      cfg_tx_symbols <= 8'd4;
      cfg_gap        <= 4'd4;
    end else if (cfg_done) begin
      if (pend_written[REG_CTRL - 8'd1]) begin
        cfg_enable <= pend_enable;
      end
      if (pend_written[REG_SYMBOL - 8'd1]) begin
        cfg_m    <= pend_m;
        cfg_mod  <= pend_mod;
        cfg_user <= pend_user;
        cfg_k0   <= pend_k0;
      end
      if (pend_written[REG_SIGMA2 - 8'd1]) begin
        cfg_sigma2 <= pend_sigma2;
      end
      for (int bit_index = 0; bit_index < 2 * CORR_TAPS; bit_index++) begin
        if (pend_written[REG_CORR_PATTERN0 - 8'd1 + 8'(bit_index / 32)]) begin
          cfg_pattern[bit_index] <= pend_pattern[bit_index];
        end
      end
      if (pend_written[REG_CORR_THRESHOLD - 8'd1]) begin
        cfg_threshold <= pend_threshold;
      end
      if (pend_written[REG_SEARCH - 8'd1]) begin
        cfg_search <= pend_search;
      end
      if (pend_written[REG_SLOT - 8'd1]) begin
        cfg_rx_symbols <= pend_rx_symbols;
        cfg_tx_symbols <= pend_tx_symbols;
        cfg_gap        <= pend_gap;
      end
    end
  end

  // ==========================================================================
  // Forwarding to the sample domain
  // ==========================================================================
  // No forwarding starts while a fetch from the ring is open, because the
  // fetch ends by changing the shadow.
  req_ack_source u_smp_source (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .peer_rst_n    (smp_arst_n),
    .start         (smp_dirty && !cfg_req),
    .ack           (smp_cfg_ack),
    .req           (smp_cfg_req),
    .launch        (smp_launch),
    .done          (),
    .idle          (smp_idle),
    .peer_in_reset (smp_in_reset)
  );

  // Sent after every fetch and every sample-domain reset. After a core
  // reset the sample domain keeps its shadow until the reload arrives.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      smp_dirty <= 1'b0;
    end else if (cfg_done || smp_in_reset) begin
      smp_dirty <= 1'b1;
    end else if (smp_launch) begin
      smp_dirty <= 1'b0;
    end
  end

  // ==========================================================================
  // Receive path
  // ==========================================================================
  logic [7:0] rx_count;
  logic [7:0] rx_count_now;
  logic       rx_pilot_next;
  logic       rx_room;
  logic       rx_loaded;
  logic       rx_equalized;
  logic       eq_pilot_pending;
  logic       rx_idft_start;
  logic       result_valid;
  logic       dft_receive;
  logic       llr_active;
  logic       demap_started;
  logic       rx_drop_asked;
  logic [7:0] engine_rx_symbols;
  logic       rx_yield;
  logic       rx_yield_drop;
  logic [1:0] rx_unasked;
  logic [1:0] rx_unasked_next;
  logic [1:0] rx_stale;
  logic       rx_stale_ask;
  logic       estimate_valid;
  logic [1:0] estimate_slot;
  logic       rx_own_estimate;

  // Each collected symbol carries the number of its slot and a mark on the
  // slot's first symbol, its pilot. The pilot goes on to pass five without
  // a free load memory. A data symbol goes on only with the estimate of its
  // own slot's pilot, a free DFT load memory and no earlier symbol waiting
  // there for the demapper to release the DFT result, so the data of a slot
  // whose pilot found no FFT memory are dropped. From the transmit deadline
  // no symbol goes on, and one that waits for the IDFT is dropped.
  assign rx_count_now    = receive_begin ? 8'd0 : rx_count;
  assign rx_pilot_next   = fft_rx_first;
  assign rx_own_estimate = estimate_valid && (estimate_slot == fft_rx_slot);
  assign rx_room         = dft_load_free && !rx_loaded && !rx_yield && (rx_count_now < engine_rx_symbols);
  assign rx_drop_asked   = rx_stale_ask || (fft_rx_ask && !rx_pilot_next && !(rx_room && rx_own_estimate));
  assign rx_idft_start = rx_equalized && !dft_busy && !dft_start && !llr_active && !rx_yield && !result_valid;
  assign rx_yield_drop = rx_equalized && rx_yield;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rx_count     <= 8'd0;
      fft_rx_go    <= 1'b0;
      fft_rx_drop  <= 1'b0;
      fft_rx_pilot <= 1'b0;
      rx_loaded        <= 1'b0;
      rx_equalized     <= 1'b0;
      eq_pilot_pending <= 1'b0;
    end else begin
      fft_rx_go   <= 1'b0;
      fft_rx_drop <= 1'b0;

      if (rx_stale_ask) begin
        fft_rx_drop <= 1'b1;
      end

      if (fft_rx_ask && !rx_stale_ask) begin
        if (rx_count_now != 8'hFF) begin
          rx_count <= rx_count_now + 8'd1;
        end
        fft_rx_pilot <= rx_pilot_next;
        if (rx_pilot_next || (rx_room && rx_own_estimate)) begin
          fft_rx_go <= 1'b1;
        end else begin
          fft_rx_drop <= 1'b1;
        end
        if (rx_pilot_next) begin
          eq_pilot_pending <= 1'b1;
        end else if (rx_room && rx_own_estimate) begin
          rx_loaded <= 1'b1;
        end
      end else if (receive_begin) begin
        rx_count <= 8'd0;
      end

      // Equalizer results come back in order: pilot weights, then data
      if (eq_done) begin
        if (eq_pilot_pending) begin
          eq_pilot_pending <= 1'b0;
        end else if (rx_loaded) begin
          rx_equalized <= 1'b1;
        end
      end

      if (rx_idft_start || rx_yield_drop) begin
        rx_equalized <= 1'b0;
        rx_loaded    <= 1'b0;
      end
    end
  end

  // Slot of the channel estimate. A lost pilot ends an estimate of the same
  // slot number, which can only be four slots old, and a sample domain
  // reset ends every estimate.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      estimate_valid <= 1'b0;
      estimate_slot  <= 2'd0;
    end else if (smp_in_reset) begin
      estimate_valid <= 1'b0;
    end else if (fft_rx_ask && !rx_stale_ask && rx_pilot_next) begin
      estimate_valid <= 1'b1;
      estimate_slot  <= fft_rx_slot;
    end else if (fft_rx_lost && fft_rx_lost_first && (fft_rx_lost_slot == estimate_slot)) begin
      estimate_valid <= 1'b0;
    end
  end

  // Symbols of a slot that a sample domain reset cuts
  // The FFT collector starts a receive symbol when its start flag finds a
  // free memory, and the symbol asks the pass-five question once it has
  // 1,024 samples and four passes. rx_unasked counts the started symbols
  // that have not asked yet: at most three, two open collections and a
  // full memory. Every symbol started before or during a sample domain
  // reset belongs to the slot that the reset cut, whether it was full,
  // in its passes or still open (an open one is completed by the samples
  // that follow the release). rx_stale holds how many of those have yet to
  // ask, and their questions, and every question during the reset, are
  // answered with a drop and counted in RX_DROPS, without counting as
  // questions of the next slot, so no such symbol becomes that slot's
  // pilot or data.
  assign rx_unasked_next = rx_unasked + {1'b0, fft_rx_started} - {1'b0, fft_rx_ask};
  assign rx_stale_ask    = fft_rx_ask && (smp_in_reset || (rx_stale != 2'd0));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rx_unasked <= 2'd0;
      rx_stale   <= 2'd0;
    end else begin
      rx_unasked <= rx_unasked_next;
      if (smp_in_reset) begin
        rx_stale <= rx_unasked_next;
      end else if (rx_stale_ask) begin
        rx_stale <= rx_stale - 2'd1;
      end
    end
  end

  // The demapper holds the DFT result from its start until demap_busy falls.
  // demap_busy is not looked at in the cycle after the start.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      demap_start   <= 1'b0;
      demap_started <= 1'b0;
      llr_active    <= 1'b0;
    end else begin
      demap_start   <= dft_done && dft_receive;
      demap_started <= demap_start;
      if (dft_done && dft_receive) begin
        llr_active <= 1'b1;
      end else if (llr_active && !demap_start && !demap_started && !demap_busy) begin
        llr_active <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Engine configuration
  // ==========================================================================
  // The engines take their configuration when a symbol starts (FFT, DFT,
  // demapper) or at the pilot's last bin (equalizer), and the last symbols
  // of a receive slot are still in them for up to two symbols after the
  // copy at the slot end. The engines therefore get the shadow through a
  // copy that is held from the start of a receive slot until its symbols
  // have left the demapper. The transmit transforms start only after that,
  // so a transmit slot sees the new set throughout, and the payload buffer
  // and the mapper take the shadow itself.
  logic rx_hold;
  logic receive_drained;

  assign receive_drained = fft_idle && !dft_busy && !dft_start && !dft_done && !demap_busy && !llr_active && !demap_start
                           && !rx_loaded && !rx_equalized && !eq_busy && !eq_pilot_pending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rx_hold <= 1'b0;
    end else if (receive_begin) begin
      rx_hold <= 1'b1;
    end else if (!in_receive && receive_drained) begin
      rx_hold <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      engine_m          <= 10'd480;
      engine_mod        <= MOD_QPSK;
      engine_user       <= 2'd0;
      engine_k0         <= 10'd0;
      engine_sigma2     <= 24'd0;
      engine_rx_symbols <= 8'd4;
    end else if (!rx_hold) begin
      engine_m          <= cfg_m;
      engine_mod        <= cfg_mod;
      engine_user       <= cfg_user;
      engine_k0         <= cfg_k0;
      engine_sigma2     <= cfg_sigma2;
      engine_rx_symbols <= cfg_rx_symbols;
    end
  end

  // ==========================================================================
  // Transmit path
  // ==========================================================================
  typedef enum logic [1:0] {
    STAGE_EMPTY,
    STAGE_MAPPING,
    STAGE_MAPPED,
    STAGE_TRANSFORM
  } stage_state_t;

  stage_state_t build_state;
  logic         build_zero;
  logic         build_pilot;
  logic         result_zero;
  logic         result_sent;
  logic         tx_armed;
  logic         tx_active;
  logic [7:0]   tx_queued;
  logic         tx_queue;
  logic         tx_queue_pilot;
  logic         tx_queue_zero;
  logic         tx_transform_start;
  logic         tx_underrun_event;
  logic         tx_discard;
  logic         tx_flush;
  logic         tx_flushing;
  logic         tx_zero_sent;
  logic         engines_idle;
  logic         load_side_free;

  // The done cycle of a receive IDFT has dft_busy low and llr_active not yet
  // set. It must not count as idle, or the transmit pilot's bypass flips the
  // DFT result memory while the demapper still reads it.
  assign engines_idle = fft_idle && !dft_busy && !dft_start && !dft_done && !demap_busy && !llr_active && !demap_start
                        && !rx_loaded && !eq_busy && !eq_pilot_pending && (build_state == STAGE_EMPTY) && !result_valid;

  // Transmit deadline
  // The transmit pilot must wait in the FIFO when the slot opens, and it
  // needs its load (M/2 + 3), the bypass, the IFFT (1,359) and the FIFO,
  // about M/2 + 1,400 cycles, so its load may start M/2 + 1,440 cycles
  // before the transmit slot. A receive symbol's IDFT and unload hold the
  // DFT memories and the demapper, and at full m_axis rate they take
  // rx_drain_cycles from the IDFT start to the release of the DFT result,
  // for the M and modulation of the receive slot, which the engines hold
  // until it has drained (the shadow already holds the transmit slot's).
  // The deadline is therefore M/2 + 1,440 + rx_drain_cycles before the
  // transmit slot: from it no receive symbol starts its IDFT or goes on to
  // pass five, one that waits for the IDFT is dropped and counted, and the
  // pilot is loaded while the demapper finishes. With m_axis_tready high
  // the last IDFT started before the deadline has released the DFT result
  // when the pilot's load may start, and only a stall delays the pilot.
  // The gap is G symbols from the end of the receive slot, G x 1,562.5
  // core cycles at 1.125 GHz, and the deadline is taken only three cycles
  // after the copy at the slot end, once the new G has passed its two
  // registers.
  logic [2:0]  gap_settled;
  logic [15:0] gap_count;
  logic [15:0] gap_budget;
  logic [16:0] deadline_margin;
  logic [10:0] rx_drain_cycles;
  logic [15:0] deadline_cycles;
  logic        deadline_reached;

  always_ff @(posedge clk) begin
    if (!rst_n || receive_end) begin
      gap_count <= 16'd0;
    end else if (gap_count != 16'hFFFF) begin
      gap_count <= gap_count + 16'd1;
    end
  end

  // Cycles from the IDFT start decision to the demapper's release of the
  // DFT result with m_axis_tready high: the IDFT (section 3.3 of the
  // baseband specification) and the unload, which reads one word a cycle
  // at QPSK and 16-QAM and sends one beat a cycle at 64-QAM. An M outside
  // the four takes 480's figures, and the reserved modulation code 64-QAM's.
  always_comb begin
    case (engine_m)
      10'd32:  rx_drain_cycles = engine_mod[1] ? 11'd158 : 11'd150;
      10'd96:  rx_drain_cycles = engine_mod[1] ? 11'd307 : 11'd284;
      10'd160: rx_drain_cycles = engine_mod[1] ? 11'd549 : 11'd512;
      default: rx_drain_cycles = engine_mod[1] ? 11'd1435 : 11'd1328;
    endcase
  end

  assign deadline_margin = {1'b0, gap_budget} - {8'd0, cfg_m[9:1]} - 17'd1440 - {6'd0, rx_drain_cycles};

  always_ff @(posedge clk) begin
    gap_budget <= 16'((20'(cfg_gap) * 20'(TWO_SYMBOL_CYCLES)) >> 1);
    if (deadline_margin[16]) begin
      deadline_cycles <= 16'd0;
    end else begin
      deadline_cycles <= deadline_margin[15:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || receive_end) begin
      deadline_reached <= 1'b0;
    end else begin
      deadline_reached <= gap_count >= deadline_cycles;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || receive_end) begin
      gap_settled <= 3'd0;
    end else begin
      gap_settled <= {gap_settled[1:0], !boundary && !cfg_req};
    end
  end

  assign rx_yield = tx_armed && (cfg_tx_symbols != 8'd0) && deadline_reached && gap_settled[2];

  // The load memory is free once no receive symbol is in pass five, in the
  // equalizer or waiting for the IDFT
  assign load_side_free = fft_idle && !rx_loaded && !eq_busy && !eq_pilot_pending
                          && (build_state == STAGE_EMPTY) && !result_valid;

  // Transmit preparation runs from the drained end of a receive slot, or
  // from the transmit deadline, to the end of the transmit slot. From the
  // deadline only the load memory must be free, and the transforms wait
  // for the demapper's release. Symbols not queued by then are skipped, and a
  // result not yet handed to the IFFT is discarded, so that no late samples
  // reach the FIFO after the slot. A disable taken by the copy at the
  // receive slot's end cancels the preparation, because the sample domain
  // then stops before the transmit slot.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tx_armed  <= 1'b0;
      tx_active <= 1'b0;
    end else if (transmit_end || !slot_active) begin
      tx_armed  <= 1'b0;
      tx_active <= 1'b0;
    end else if (receive_end) begin
      tx_armed <= 1'b1;
    end else if (tx_armed && !boundary && !cfg_req && !cfg_enable) begin
      tx_armed <= 1'b0;
    end else if (tx_armed && !boundary && !cfg_req
                 && ((engines_idle && !rx_hold) || (rx_yield && load_side_free))) begin
      tx_armed  <= 1'b0;
      tx_active <= 1'b1;
    end
  end

  // Transmit symbols of a slot that a sample domain reset cuts
  // Every symbol that the core holds is discarded: one in the mapper or the
  // DFT is dropped when it completes, and a result is dropped before its
  // hand-over. The FFT engine drops a handed-over symbol, wherever it is,
  // and reports the DFT result read. Until then no receive IDFT starts,
  // because the IFFT may still read that result.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tx_flush <= 1'b0;
    end else if (smp_in_reset) begin
      tx_flush <= 1'b1;
    end else if ((build_state == STAGE_EMPTY) && !result_valid) begin
      tx_flush <= 1'b0;
    end
  end

  assign tx_flushing   = smp_in_reset || tx_flush;
  assign fft_tx_cancel = smp_in_reset;

  assign tx_queue           = tx_active && !transmit_end && (tx_queued < cfg_tx_symbols) && (build_state == STAGE_EMPTY) && dft_load_free && !dft_start;
  assign tx_queue_pilot     = tx_queued == 8'd0;
  assign tx_queue_zero      = !tx_queue_pilot && (pay_symbols == 4'd0);
  assign tx_transform_start = (build_state == STAGE_MAPPED) && !build_zero && !result_valid && !dft_busy && !dft_start && !rx_hold && !tx_flushing;
  assign tx_discard         = result_valid && !result_sent && (!tx_active || tx_flushing);
  assign tx_zero_sent       = result_valid && !result_sent && !fft_busy && !fft_tx_start && !rx_hold && result_zero;
  assign tx_underrun_event  = !tx_discard && tx_zero_sent;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      build_state  <= STAGE_EMPTY;
      build_zero   <= 1'b0;
      build_pilot  <= 1'b0;
      result_valid <= 1'b0;
      result_zero  <= 1'b0;
      result_sent  <= 1'b0;
      tx_queued    <= 8'd0;
      map_start    <= 1'b0;
      map_pilot    <= 1'b0;
      fft_tx_start <= 1'b0;
      fft_tx_zero  <= 1'b0;
    end else begin
      map_start    <= 1'b0;
      fft_tx_start <= 1'b0;

      if (receive_end) begin
        tx_queued <= 8'd0;
      end

      // Symbol assembly
      if (tx_queue) begin
        tx_queued   <= tx_queued + 8'd1;
        build_zero  <= tx_queue_zero;
        build_pilot <= tx_queue_pilot;
        if (tx_queue_zero) begin
          build_state <= STAGE_MAPPED;
        end else begin
          build_state <= STAGE_MAPPING;
          map_start   <= 1'b1;
          map_pilot   <= tx_queue_pilot;
        end
      end else if ((build_state == STAGE_MAPPING) && map_done) begin
        build_state <= tx_flushing ? STAGE_EMPTY : STAGE_MAPPED;
      end else if ((build_state == STAGE_MAPPED) && tx_flushing) begin
        build_state <= STAGE_EMPTY;
      end else if (tx_transform_start) begin
        build_state <= STAGE_TRANSFORM;
      end else if ((build_state == STAGE_TRANSFORM) && dft_done) begin
        build_state  <= STAGE_EMPTY;
        result_valid <= !tx_flushing;
        result_zero  <= 1'b0;
      end else if ((build_state == STAGE_MAPPED) && build_zero && !result_valid) begin
        build_state  <= STAGE_EMPTY;
        result_valid <= 1'b1;
        result_zero  <= 1'b1;
      end

      // Hand-over to the IFFT
      if (tx_discard) begin
        result_valid <= 1'b0;
      end else if (result_valid && !result_sent && !fft_busy && !fft_tx_start && !rx_hold) begin
        fft_tx_start <= 1'b1;
        fft_tx_zero  <= result_zero;
        result_sent  <= 1'b1;
      end

      // The IFFT has read the DFT result
      if (result_sent && fft_tx_taken) begin
        result_valid <= 1'b0;
        result_sent  <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // DFT control
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dft_start   <= 1'b0;
      dft_inverse <= 1'b0;
      dft_bypass  <= 1'b0;
      dft_receive <= 1'b0;
    end else begin
      dft_start <= rx_idft_start || tx_transform_start;
      if (rx_idft_start) begin
        dft_inverse <= 1'b1;
        dft_bypass  <= 1'b0;
        dft_receive <= 1'b1;
      end else if (tx_transform_start) begin
        dft_inverse <= 1'b0;
        dft_bypass  <= build_pilot;
        dft_receive <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Status snapshots
  // ==========================================================================
  logic        status_take;
  logic [15:0] rx_drops;
  logic [15:0] tx_underruns;
  logic [15:0] frame_errors;
  logic [16:0] tx_underruns_sum;

  req_ack_sink u_status_sink (
    .clk    (clk),
    .rst_n  (rst_n),
    .req    (core_status_req),
    .accept (1'b1),
    .ack    (core_status_ack),
    .take   (status_take)
  );

  // Events are counted one cycle late. A drop at pass five and a symbol
  // that found no FFT memory can fall in one cycle and count two. A zero
  // symbol counts as a transmit underrun when it is handed to the IFFT.
  logic [1:0]  rx_drop_seen;
  logic        tx_underrun_seen;
  logic [16:0] rx_drops_sum;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rx_drop_seen     <= 2'd0;
      tx_underrun_seen <= 1'b0;
    end else begin
      rx_drop_seen     <= {1'b0, rx_drop_asked} + {1'b0, fft_rx_lost} + {1'b0, rx_yield_drop};
      tx_underrun_seen <= tx_underrun_event;
    end
  end

  assign rx_drops_sum     = {1'b0, rx_drops} + 17'(rx_drop_seen);
  assign tx_underruns_sum = {1'b0, tx_underruns} + 17'(tx_underrun_seen);

  // Saturating event counters, cleared by a snapshot that carries a clear
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rx_drops     <= 16'd0;
      tx_underruns <= 16'd0;
      frame_errors <= 16'd0;
    end else begin
      if (status_take && clear_rx_drops) begin
        rx_drops <= 16'(rx_drop_seen);
      end else if (rx_drops_sum[16]) begin
        rx_drops <= 16'hFFFF;
      end else begin
        rx_drops <= rx_drops_sum[15:0];
      end
      if (status_take && clear_tx_underruns) begin
        tx_underruns <= 16'(tx_underrun_seen);
      end else if (tx_underruns_sum[16]) begin
        tx_underruns <= 16'hFFFF;
      end else begin
        tx_underruns <= tx_underruns_sum[15:0];
      end
      if (status_take && clear_frame_errors) begin
        frame_errors <= 16'(frame_error);
      end else if (frame_error && (frame_errors != 16'hFFFF)) begin
        frame_errors <= frame_errors + 16'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fft_cycles_clear <= 1'b0;
    end else begin
      fft_cycles_clear <= status_take && clear_fft_cycles;
    end
  end

  // The snapshot is the payload of the crossing and has no reset: it changes
  // only at a take, so a core reset while the ring domain reads it after
  // the acknowledge does not change it.
  always_ff @(posedge clk) begin
    if (status_take) begin
      snap_running      <= slot_active;
      snap_transmit     <= in_transmit;
      snap_rx_drops     <= clear_rx_drops ? 16'd0 : rx_drops;
      snap_tx_underruns <= clear_tx_underruns ? 16'd0 : tx_underruns;
      snap_frame_errors <= clear_frame_errors ? 16'd0 : frame_errors;
      snap_uw_residual  <= uw_residual;
      snap_fft_cycles   <= clear_fft_cycles ? 16'd0 : fft_cycles_max;
    end
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================
  assert property (@(posedge clk) disable iff (!rst_n) !(fft_rx_go && fft_rx_drop));
  assert property (@(posedge clk) disable iff (!rst_n) dft_start |-> !dft_busy);
  assert property (@(posedge clk) disable iff (!rst_n) !(rx_idft_start && tx_transform_start));
  assert property (@(posedge clk) disable iff (!rst_n) dft_start |-> !llr_active);
  assert property (@(posedge clk) disable iff (!rst_n) fft_rx_ask |-> (rx_unasked != 2'd0 || fft_rx_started));
  assert property (@(posedge clk) disable iff (!rst_n) fft_rx_started |-> (rx_unasked != 2'd3 || fft_rx_ask));

endmodule
