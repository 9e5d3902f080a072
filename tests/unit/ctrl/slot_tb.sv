// ============================================================================
// slot_tb.sv  Unit test of the slot sequencer and slot timeline
// ============================================================================

`timescale 1ps / 1ps

module slot_tb;
  import julier_pkg::*;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================
  localparam int CORE_HALF  = 444;
  localparam int SMP_HALF   = 678;
  localparam int RING_HALF  = 5_000;
  localparam int DFT_CYCLES = 300;

  logic core_clk = 1'b0;
  logic smp_clk  = 1'b0;
  logic ring_clk = 1'b0;
  logic core_arst_n = 1'b1;
  logic smp_arst_n  = 1'b1;
  logic core_rst_n;
  logic smp_rst_n;

  always #(CORE_HALF) core_clk = !core_clk;
  always #(SMP_HALF) smp_clk = !smp_clk;
  always #(RING_HALF) ring_clk = !ring_clk;

  rst_sync u_core_rst (.clk(core_clk), .rst_in_n(core_arst_n), .test_mode(1'b0), .rst_n(core_rst_n));
  rst_sync u_smp_rst (.clk(smp_clk), .rst_in_n(smp_arst_n), .test_mode(1'b0), .rst_n(smp_rst_n));

  // ==========================================================================
  // Ring-side model of the pending set
  // ==========================================================================
  logic       cfg_req;
  logic       cfg_ack = 1'b0;
  logic       cfg_dirty = 1'b0;
  logic       pend_enable = 1'b0;
  logic [9:0] pend_m = 10'd480;
  logic [1:0] pend_mod = MOD_QAM64;
  logic [7:0] pend_rx_symbols = 8'd4;
  logic [7:0] pend_tx_symbols = 8'd4;
  logic [3:0] pend_gap = 4'd2;
  logic [1:0] ring_req_seen = 2'b00;

  always @(posedge ring_clk) begin
    ring_req_seen <= {ring_req_seen[0], cfg_req};
    if (ring_req_seen[1] && !cfg_ack) begin
      cfg_ack   <= 1'b1;
      cfg_dirty <= 1'b0;
    end else if (!ring_req_seen[1]) begin
      cfg_ack <= 1'b0;
    end
  end

  // ==========================================================================
  // Devices
  // ==========================================================================
  logic                   cfg_enable;
  logic [7:0]             cfg_rx_symbols;
  logic [7:0]             cfg_tx_symbols;
  logic [3:0]             cfg_gap;
  logic [9:0]             cfg_m;
  logic [1:0]             cfg_mod;
  logic [9:0]             engine_m;
  logic [1:0]             engine_mod;
  logic [2*CORR_TAPS-1:0] cfg_pattern;
  logic [23:0]            cfg_threshold;
  logic [4:0]             cfg_search;
  logic                   smp_cfg_req;
  logic                   smp_cfg_ack;
  logic [1:0]             slot_phase;
  logic                   slot_running;
  logic                   slot_rx_enable;
  logic                   slot_tx_enable;
  logic [3:0]             pay_symbols = 4'd0;
  logic                   map_start;
  logic                   map_pilot;
  logic                   map_done = 1'b0;
  logic                   dft_start;
  logic                   dft_inverse;
  logic                   dft_bypass;
  logic                   dft_busy = 1'b0;
  logic                   dft_done = 1'b0;
  logic                   block_load = 1'b0;
  logic                   fft_tx_start;
  logic                   fft_tx_zero;
  logic                   fft_tx_cancel;
  logic                   fft_tx_taken = 1'b0;
  logic                   fft_rx_ask = 1'b0;
  logic                   rx_ask;
  logic                   fft_rx_go;
  logic                   fft_rx_drop;
  logic                   fft_rx_pilot;
  logic                   fft_rx_lost = 1'b0;
  logic                   fft_rx_started = 1'b0;
  logic                   fft_rx_first;
  logic [1:0]             fft_rx_slot;
  logic                   fft_rx_lost_first = 1'b0;
  logic [1:0]             fft_rx_lost_slot = 2'd0;
  logic                   status_req = 1'b0;
  logic                   status_ack;
  logic [15:0]            snap_rx_drops;
  logic                   eq_done = 1'b0;
  logic                   demap_start;
  logic                   demap_busy = 1'b0;
  int                     tx_busy_left = 0;
  int                     rx_hold = 0;
  int                     eq_left = 0;
  logic                   rx_collecting = 1'b0;

  slot_seq u_slot (
    .clk                (core_clk),
    .rst_n              (core_rst_n),
    .test_mode          (1'b0),
    .ring_arst_n        (1'b1),
    .smp_arst_n         (smp_arst_n),
    .cfg_req            (cfg_req),
    .cfg_ack            (cfg_ack),
    .cfg_dirty          (cfg_dirty),
    .pend_written       (12'hFFF),
    .pend_enable        (pend_enable),
    .pend_m             (pend_m),
    .pend_mod           (pend_mod),
    .pend_user          (2'd0),
    .pend_k0            (10'd0),
    .pend_sigma2        (16'd0),
    .pend_pattern       ('0),
    .pend_threshold     (24'd0),
    .pend_search        (5'd4),
    .pend_rx_symbols    (pend_rx_symbols),
    .pend_tx_symbols    (pend_tx_symbols),
    .pend_gap           (pend_gap),
    .cfg_enable         (cfg_enable),
    .cfg_m              (cfg_m),
    .cfg_mod            (cfg_mod),
    .cfg_user           (),
    .cfg_k0             (),
    .cfg_sigma2         (),
    .cfg_pattern        (cfg_pattern),
    .cfg_threshold      (cfg_threshold),
    .cfg_search         (cfg_search),
    .cfg_rx_symbols     (cfg_rx_symbols),
    .cfg_tx_symbols     (cfg_tx_symbols),
    .cfg_gap            (cfg_gap),
    .engine_m           (engine_m),
    .engine_mod         (engine_mod),
    .engine_user        (),
    .engine_k0          (),
    .engine_sigma2      (),
    .smp_cfg_req        (smp_cfg_req),
    .smp_cfg_ack        (smp_cfg_ack),
    .slot_phase         (slot_phase),
    .slot_running       (slot_running),
    .core_status_req    (status_req),
    .core_status_ack    (status_ack),
    .clear_rx_drops     (1'b0),
    .clear_tx_underruns (1'b0),
    .clear_frame_errors (1'b0),
    .clear_fft_cycles   (1'b0),
    .snap_running       (),
    .snap_transmit      (),
    .snap_rx_drops      (snap_rx_drops),
    .snap_tx_underruns  (),
    .snap_frame_errors  (),
    .snap_uw_residual   (),
    .snap_fft_cycles    (),
    .frame_error        (1'b0),
    .uw_residual        (32'd0),
    .fft_cycles_max     (16'd0),
    .fft_cycles_clear   (),
    .pay_symbols        (pay_symbols),
    .map_start          (map_start),
    .map_pilot          (map_pilot),
    .map_done           (map_done),
    .dft_start          (dft_start),
    .dft_inverse        (dft_inverse),
    .dft_bypass         (dft_bypass),
    .dft_busy           (dft_busy),
    .dft_done           (dft_done),
    .dft_load_free      (!dft_busy && !block_load),
    .fft_tx_start       (fft_tx_start),
    .fft_tx_zero        (fft_tx_zero),
    .fft_tx_cancel      (fft_tx_cancel),
    .fft_busy           (tx_busy_left != 0),
    .fft_idle           ((tx_busy_left == 0) && (rx_hold == 0) && !rx_collecting),
    .fft_tx_taken       (fft_tx_taken),
    .fft_rx_ask         (rx_ask),
    .fft_rx_first       (fft_rx_first),
    .fft_rx_slot        (fft_rx_slot),
    .fft_rx_go          (fft_rx_go),
    .fft_rx_drop        (fft_rx_drop),
    .fft_rx_pilot       (fft_rx_pilot),
    .fft_rx_lost        (fft_rx_lost),
    .fft_rx_lost_first  (fft_rx_lost_first),
    .fft_rx_lost_slot   (fft_rx_lost_slot),
    .fft_rx_started     (fft_rx_started),
    .eq_busy            (eq_left != 0),
    .eq_done            (eq_done),
    .demap_start        (demap_start),
    .demap_busy         (demap_busy)
  );

  slot_seq_smp u_slot_smp (
    .clk                      (smp_clk),
    .rst_n                    (smp_rst_n),
    .test_mode                (1'b0),
    .core_arst_n              (core_arst_n),
    .smp_cfg_req              (smp_cfg_req),
    .smp_cfg_ack              (smp_cfg_ack),
    .core_enable              (cfg_enable),
    .core_m                   (10'd480),
    .core_rx_symbols          (cfg_rx_symbols),
    .core_tx_symbols          (cfg_tx_symbols),
    .core_gap                 (cfg_gap),
    .core_pattern             (cfg_pattern),
    .core_threshold           (cfg_threshold),
    .core_search              (cfg_search),
    .cfg_m                    (),
    .cfg_pattern              (),
    .cfg_threshold            (),
    .cfg_search_width         (),
    .cfg_rx_symbols           (),
    .cfg_tx_symbols           (),
    .slot_rx_enable           (slot_rx_enable),
    .slot_tx_enable           (slot_tx_enable),
    .slot_phase               (slot_phase),
    .slot_running             (slot_running),
    .core_in_reset            (),
    .smp_status_req           (1'b0),
    .smp_status_ack           (),
    .clear_fifo_errors        (1'b0),
    .clear_window_cycles      (1'b0),
    .snap_locked              (),
    .snap_rx_overflows        (),
    .snap_tx_fifo_underruns   (),
    .snap_timing_error        (),
    .snap_peaks               (),
    .snap_window_cycles       (),
    .timing_locked            (1'b0),
    .timing_error             (11'd0),
    .peaks_found              (16'd0),
    .window_update_cycles_max (8'd0),
    .window_cycles_clear      (),
    .rx_overflows             (16'd0),
    .tx_underruns             (16'd0),
    .fifo_errors_clear        ()
  );

  // ==========================================================================
  // Engine models
  // ==========================================================================
  int    dft_left = 0;
  int    dft_cycles = DFT_CYCLES;
  int    ifft_cycles = 1_000;
  int    map_left = 0;
  int    demap_left = 0;
  int    demap_cycles = 400;
  logic  demap_stall = 1'b0;
  longint demap_release = -1;
  int    errors = 0;
  int    skew = 0;
  int    rx_go_count = 0;
  int    rx_drop_count = 0;
  int    pilot_go_count = 0;
  int    demap_count = 0;
  int    undrained_starts = 0;
  string transforms = "";
  string tx_symbols = "";

  always @(posedge core_clk) begin
    if (core_rst_n) begin
      engines();
    end
  end

  task automatic engines();
    map_done     <= 1'b0;
    dft_done     <= 1'b0;
    eq_done      <= 1'b0;
    fft_tx_taken <= 1'b0;

    // Symbol assembler: 20 cycles, one payload symbol a data symbol
    if (map_start) begin
      map_left <= 20;
      if ((tx_symbols == "") && ((rx_hold != 0) || dft_busy || demap_busy || (eq_left != 0))) begin
        undrained_starts++;
      end
    end else if (map_left == 1) begin
      map_done <= 1'b1;
      map_left <= 0;
      if (!map_pilot && (pay_symbols != 0)) begin
        pay_symbols <= pay_symbols - 4'd1;
      end
    end else if (map_left > 1) begin
      map_left <= map_left - 1;
    end

    // DFT engine
    if (dft_start) begin
      if (dft_busy) begin
        $display("ERROR %0t: DFT started while busy", $time);
        errors++;
      end
      dft_busy   <= 1'b1;
      dft_left   <= dft_cycles;
      transforms  = {transforms, dft_inverse ? "I" : (dft_bypass ? "B" : "F")};
    end else if (dft_left == 1) begin
      dft_busy <= 1'b0;
      dft_done <= 1'b1;
      dft_left <= 0;
    end else if (dft_left > 1) begin
      dft_left <= dft_left - 1;
    end

    // IFFT: pass one reads the result in 300 cycles, busy for ifft_cycles
    if (fft_tx_start) begin
      if (tx_busy_left != 0) begin
        $display("ERROR %0t: IFFT started while busy", $time);
        errors++;
      end
      tx_symbols   = {tx_symbols, fft_tx_zero ? "0" : "S"};
      tx_busy_left <= ifft_cycles;
    end else if (tx_busy_left > 0) begin
      tx_busy_left <= tx_busy_left - 1;
      if (tx_busy_left == ifft_cycles - 300) begin
        fft_tx_taken <= 1'b1;
      end
    end

    // FFT receive: answers within 15 cycles, then pass five and the equalizer.
    // In the fourth frame the FFT also shows a symbol being collected from
    // the pilot's first sample to the last symbol's question.
    if (fft_rx_go || fft_rx_drop) begin
      rx_hold <= 300;
      if (fft_rx_go) begin
        rx_go_count++;
        eq_left <= 280;
      end else begin
        rx_drop_count++;
      end
      if (fft_rx_go && fft_rx_pilot) begin
        pilot_go_count++;
      end
    end else if (rx_hold > 0) begin
      rx_hold <= rx_hold - 1;
    end

    if (eq_left == 1) begin
      eq_done <= 1'b1;
      eq_left <= 0;
    end else if (eq_left > 1) begin
      eq_left <= eq_left - 1;
    end

    if (demap_start) begin
      demap_left <= demap_cycles;
      demap_count++;
    end else if (demap_left > 0) begin
      demap_left <= demap_left - 1;
    end
    demap_busy <= demap_start || (demap_left > 1) || (demap_busy && demap_stall);
  endtask

  // A stalled unload ends in the cycle after demap_release
  always @(posedge core_clk) begin
    if (cycle == demap_release) begin
      demap_stall <= 1'b0;
    end
  end

  // ==========================================================================
  // Slot trace
  // ==========================================================================
  time rx_enable_rise = 0;
  time tx_enable_rise = 0;
  int  late_change = 0;

  always @(posedge slot_rx_enable) begin
    if (rx_enable_rise == 0) begin
      rx_enable_rise = $time;
    end
  end

  time rx_enable_fall = 0;

  always @(negedge slot_rx_enable) begin
    if ((rx_enable_fall == 0) && (rx_enable_rise != 0)) begin
      rx_enable_fall = $time;
    end
  end

  always @(posedge slot_tx_enable) begin
    if (tx_enable_rise == 0) begin
      tx_enable_rise = $time;
    end
  end

  // Events of the timeline and the transmit path
  longint smp_cycle = 0;
  int     tx_enable_rises = 0;
  int     map_starts = 0;
  int     zero_discards = 0;

  always @(posedge smp_clk) begin
    smp_cycle <= smp_cycle + 1;
  end

  always @(posedge slot_tx_enable) begin
    tx_enable_rises++;
  end

  always @(posedge core_clk) begin
    if (core_rst_n && map_start) begin
      map_starts++;
    end
    if (core_rst_n && u_slot.tx_discard && u_slot.result_zero) begin
      zero_discards++;
    end
  end

  // Disable written once the transmit slot has begun, so that the copy at
  // that slot's end stops the frame after the second gap. A disable copied
  // at the receive slot's end would leave the transmit slot out.
  logic stop_after_transmit = 1'b0;

  always @(posedge slot_tx_enable) begin
    if (stop_after_transmit) begin
      stop_after_transmit = 1'b0;
      @(posedge ring_clk);
      pend_enable = 1'b0;
      cfg_dirty   = 1'b1;
    end
  end

  // Phase code held for at least four smp_clk cycles while running, so that
  // the core's synchronizer sees every value. A run cut by a reset is not
  // judged.
  logic [2:0] code_last = 3'b100;
  int         code_held = 0;
  int         code_runs = 0;
  int         code_short = 0;

  always @(posedge smp_clk) begin
    if (!smp_rst_n || !core_rst_n) begin
      code_last = 3'b100;
      code_held = 0;
    end else if ({slot_phase, slot_running} == code_last) begin
      code_held++;
    end else begin
      if (code_last[0] && (code_held != 0)) begin
        code_runs++;
        if (code_held < 4) begin
          $display("ERROR %0t: running phase %b held %0d smp_clk cycles", $time, code_last[2:1], code_held);
          code_short++;
        end
      end
      code_last = {slot_phase, slot_running};
      code_held = 1;
    end
  end

  // Shadow changes only at a boundary, or at once while stopped
  always @(posedge core_clk) begin
    if (u_slot.cfg_done && !u_slot.boundary && !u_slot.reload && (u_slot.slot_active || u_slot.cfg_enable)) begin
      late_change++;
    end
  end

  // Engine configuration at each receive start and at the transmit pilot's
  // transform. The mapper takes the shadow itself, so the pilot's mapping
  // may start at the deadline while the engines still hold the receive
  // slot's set.
  logic [9:0] slot_m = 10'd480;
  int         rx_m_errors = 0;
  int         tx_m_errors = 0;

  always @(posedge core_clk) begin
    if (core_rst_n) begin
      if ((fft_rx_go || (dft_start && dft_inverse) || demap_start) && (engine_m != slot_m)) begin
        $display("ERROR %0t: receive engine start with M %0d, slot M %0d", $time, engine_m, slot_m);
        rx_m_errors++;
      end
      if (dft_start && dft_bypass && (engine_m != u_slot.cfg_m)) begin
        $display("ERROR %0t: transmit pilot transformed with engine M %0d, shadow M %0d", $time, engine_m, u_slot.cfg_m);
        tx_m_errors++;
      end
    end
  end

  // Transmit pilot loaded while the demapper still holds the last result,
  // and no transform while it does
  int pilot_beside_demap = 0;
  int transform_beside_demap = 0;

  always @(posedge core_clk) begin
    if (core_rst_n) begin
      if (map_start && map_pilot && demap_busy) begin
        pilot_beside_demap++;
      end
      if (dft_start && demap_busy) begin
        $display("ERROR %0t: DFT started while the demapper holds the result", $time);
        transform_beside_demap++;
      end
    end
  end

  // Question in the first cycle of a receive slot
  // Once armed, the FFT asks in the cycle in which u_slot sees the slot
  // begin, and the answer in the next cycle must be go with the pilot flag
  // for a symbol with the slot's pilot mark, or a drop for a symbol of a
  // slot that a sample domain reset cut.
  logic begin_armed = 1'b0;
  logic begin_stale = 1'b0;
  logic begin_ask;
  logic begin_asked = 1'b0;
  int   questions = 0;
  int   begin_pilot_answers = 0;
  int   begin_drop_answers = 0;

  assign begin_ask = begin_armed && u_slot.receive_begin;
  assign rx_ask    = fft_rx_ask || begin_ask;

  always @(posedge core_clk) begin
    begin_asked <= core_rst_n && begin_ask;
    if (core_rst_n && rx_ask) begin
      questions++;
    end
    if (begin_ask) begin
      begin_armed <= 1'b0;
    end
    if (begin_asked && begin_stale) begin
      if (fft_rx_drop && !fft_rx_go) begin
        begin_drop_answers++;
      end else begin
        $display("ERROR %0t: stale question in the first cycle of a receive slot answered go %0b, drop %0b, pilot %0b",
                 $time, fft_rx_go, fft_rx_drop, fft_rx_pilot);
        errors++;
      end
    end else if (begin_asked) begin
      if (fft_rx_go && fft_rx_pilot && !fft_rx_drop) begin
        begin_pilot_answers++;
      end else begin
        $display("ERROR %0t: question in the first cycle of a receive slot answered go %0b, drop %0b, pilot %0b",
                 $time, fft_rx_go, fft_rx_drop, fft_rx_pilot);
        errors++;
      end
    end
  end

  // Slot numbers and pilot marks
  // The window controller numbers its receive slots modulo 4, from 1 after
  // a sample domain reset, and marks the first start flag of each slot. A
  // start takes the number and mark of the slot last opened in the sample
  // domain, and the symbol carries them to its question, or to its loss. A
  // test that starts the next slot's pilot before that slot opens sets
  // mark_early, so that the slot's own first start is not marked again.
  logic [1:0] mark_slot = 2'd0;
  logic       mark_first = 1'b0;
  logic       mark_early = 1'b0;
  logic [2:0] start_mark = 3'd0;
  logic [2:0] front_mark = 3'd0;
  logic [2:0] open_marks [$];

  always @(posedge slot_rx_enable) begin
    mark_slot  = mark_slot + 2'd1;
    mark_first = !mark_early;
    mark_early = 1'b0;
  end

  always @(negedge smp_rst_n) begin
    mark_slot  = 2'd0;
    mark_first = 1'b0;
  end

  function automatic logic [2:0] take_mark();
    take_mark  = {mark_first, mark_slot};
    mark_first = 1'b0;
  endfunction

  // Marks of the started symbols that have not asked, oldest first; the
  // oldest is shown with every question
  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      open_marks.delete();
    end else begin
      if (rx_ask && (open_marks.size() != 0)) begin
        void'(open_marks.pop_front());
      end
      if (fft_rx_started) begin
        open_marks.push_back(start_mark);
      end
    end
    front_mark <= (open_marks.size() != 0) ? open_marks[0] : 3'd0;
  end

  assign fft_rx_first = front_mark[2];
  assign fft_rx_slot  = front_mark[1:0];

  // Collection start of a receive symbol
  task automatic start_rx();
    @(posedge core_clk);
    fft_rx_started <= 1'b1;
    start_mark     <= take_mark();
    @(posedge core_clk);
    fft_rx_started <= 1'b0;
  endtask

  // Collection start with a given {first, slot} mark
  task automatic start_marked(input logic [2:0] mark);
    @(posedge core_clk);
    fft_rx_started <= 1'b1;
    start_mark     <= mark;
    @(posedge core_clk);
    fft_rx_started <= 1'b0;
  endtask

  // Start of the pilot of the receive slot that opens next
  task automatic start_next_pilot();
    if (slot_rx_enable) begin
      $display("ERROR %0t: the next slot's pilot started while a receive slot is open", $time);
      errors++;
    end
    mark_early = 1'b1;
    start_marked({1'b1, mark_slot + 2'd1});
  endtask

  // Outside a sample domain reset only the order of starts and questions
  // matters to u_slot, so a symbol's start is shown in the cycle before its
  // question. A symbol that found no FFT memory never started.
  task automatic ask_rx(input logic lost);
    @(posedge core_clk);
    if (lost) begin
      fft_rx_lost <= 1'b1;
      {fft_rx_lost_first, fft_rx_lost_slot} <= take_mark();
    end else begin
      fft_rx_started <= 1'b1;
      start_mark     <= take_mark();
    end
    @(posedge core_clk);
    fft_rx_started <= 1'b0;
    fft_rx_lost    <= 1'b0;
    fft_rx_ask     <= !lost;
    @(posedge core_clk);
    fft_rx_ask <= 1'b0;
    repeat (20) @(posedge core_clk);
  endtask

  task automatic check(input string what, input int seen, input int expected);
    if (seen != expected + skew) begin
      $display("ERROR: %s %0d, expected %0d", what, seen, expected);
      errors++;
    end
  endtask

  // ==========================================================================
  // Answers, IDFT starts and drops by core cycle
  // ==========================================================================
  longint      cycle = 0;
  longint      end_cycle = 0;
  longint      idft_cycle = 0;
  longint      drop_cycle = 0;
  int          idft_count = 0;
  int          answer_count = 0;
  logic [2:0]  last_answer = 3'b000;
  logic [15:0] drops_seen = 16'd0;

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
    if (core_rst_n) begin
      if (u_slot.receive_end) begin
        end_cycle <= cycle;
      end
      if (dft_start && dft_inverse) begin
        idft_cycle <= cycle;
        idft_count <= idft_count + 1;
      end
      if (fft_rx_go || fft_rx_drop) begin
        answer_count <= answer_count + 1;
        last_answer  <= {fft_rx_go, fft_rx_drop, fft_rx_pilot};
      end
      drops_seen <= u_slot.rx_drops;
      if (u_slot.rx_drops != drops_seen) begin
        drop_cycle <= cycle;
      end
    end
  end

  // Status snapshot through the four-phase crossing, as the ring side takes it
  task automatic snapshot_rx_drops(output int value);
    @(posedge ring_clk);
    status_req <= 1'b1;
    wait (status_ack);
    @(posedge ring_clk);
    value = int'(snap_rx_drops);
    status_req <= 1'b0;
    wait (!status_ack);
  endtask

  // One question and its answer in the next cycle
  typedef enum int {
    EXPECT_DROP,
    EXPECT_PILOT,
    EXPECT_DATA,
    EXPECT_DATA_DROP
  } expect_t;

  task automatic ask_expect(input string what, input logic start, input expect_t expected);
    if (start) begin
      start_rx();
    end
    answer_expect(what, expected);
  endtask

  task automatic ask_expect_marked(input string what, input logic [2:0] mark, input expect_t expected);
    start_marked(mark);
    answer_expect(what, expected);
  endtask

  task automatic answer_expect(input string what, input expect_t expected);
    int   answers_before;
    logic pilot_before;

    @(posedge core_clk);
    answers_before = answer_count;
    pilot_before   = fft_rx_pilot;
    fft_rx_ask <= 1'b1;
    @(posedge core_clk);
    fft_rx_ask <= 1'b0;
    repeat (3) @(posedge core_clk);
    if (answer_count != answers_before + 1) begin
      $display("ERROR %0t: %s: %0d answers, expected 1", $time, what, answer_count - answers_before);
      errors++;
    end else if ((expected == EXPECT_DROP) && (last_answer[2:1] != 2'b01 || last_answer[0] != pilot_before)) begin
      $display("ERROR %0t: %s answered go %0b, drop %0b, pilot %0b (before %0b), expected a drop with the pilot flag held",
               $time, what, last_answer[2], last_answer[1], last_answer[0], pilot_before);
      errors++;
    end else if ((expected == EXPECT_PILOT) && (last_answer != 3'b101)) begin
      $display("ERROR %0t: %s answered go %0b, drop %0b, pilot %0b, expected go as the pilot",
               $time, what, last_answer[2], last_answer[1], last_answer[0]);
      errors++;
    end else if ((expected == EXPECT_DATA) && (last_answer != 3'b100)) begin
      $display("ERROR %0t: %s answered go %0b, drop %0b, pilot %0b, expected go as data",
               $time, what, last_answer[2], last_answer[1], last_answer[0]);
      errors++;
    end else if ((expected == EXPECT_DATA_DROP) && (last_answer != 3'b010)) begin
      $display("ERROR %0t: %s answered go %0b, drop %0b, pilot %0b, expected a drop as data",
               $time, what, last_answer[2], last_answer[1], last_answer[0]);
      errors++;
    end
    repeat (16) @(posedge core_clk);
  endtask

  // Receive drain time D of the receive slot's M and modulation, the IDFT and
  // its unload at full m_axis rate, in core cycles
  function automatic int drain_cycles(input int m, input logic [1:0] modulation);
    int qam64;
    qam64 = (modulation == MOD_QAM64);
    case (m)
      32:      return qam64 ? 158 : 150;
      96:      return qam64 ? 307 : 284;
      160:     return qam64 ? 549 : 512;
      default: return qam64 ? 1435 : 1328;
    endcase
  endfunction

  function automatic string modulation_name(input logic [1:0] modulation);
    case (modulation)
      MOD_QPSK:  return "QPSK";
      MOD_QAM16: return "16-QAM";
      default:   return "64-QAM";
    endcase
  endfunction

  // A receive slot of four symbols whose first question, with the slot's
  // pilot mark, falls in its first cycle. The slot is disabled after that
  // question, so the frame ends. Every question is answered, the first as
  // the pilot, and each of the other three symbols goes through the IDFT and
  // the demapper or is dropped and counted.
  task automatic first_question_slot(input string what);
    int questions_before;
    int answers_before;
    int goes_before;
    int pilots_before;
    int drop_answers_before;
    int drops_before;
    int demaps_before;
    int begin_before;
    int data_goes;
    int drops;

    wait (begin_asked);
    questions_before    = questions - 1;
    answers_before      = rx_go_count + rx_drop_count;
    goes_before         = rx_go_count;
    pilots_before       = pilot_go_count;
    drop_answers_before = rx_drop_count;
    drops_before        = int'(u_slot.rx_drops);
    demaps_before       = demap_count;
    begin_before        = begin_pilot_answers;
    @(posedge ring_clk);
    pend_enable = 1'b0;
    cfg_dirty   = 1'b1;

    repeat (1500) @(posedge core_clk);
    ask_rx(1'b0);
    repeat (1500) @(posedge core_clk);
    ask_rx(1'b0);
    repeat (1500) @(posedge core_clk);
    ask_rx(1'b0);
    wait (!slot_running);
    wait (!demap_busy && !dft_busy && (eq_left == 0) && (rx_hold == 0));
    repeat (10) @(posedge core_clk);

    data_goes = (rx_go_count - goes_before) - (pilot_go_count - pilots_before);
    drops     = int'(u_slot.rx_drops) - drops_before;
    check({what, ": questions"}, questions - questions_before, 4);
    check({what, ": answers"}, rx_go_count + rx_drop_count - answers_before, 4);
    check({what, ": first question answered as the pilot"}, begin_pilot_answers - begin_before, 1);
    check({what, ": pilot answers"}, pilot_go_count - pilots_before, 1);
    check({what, ": data symbols transformed or dropped and counted"}, data_goes + drops, 3);
    check({what, ": drops counted against drop answers"}, drops, rx_drop_count - drop_answers_before);
    check({what, ": data symbols through the demapper"}, demap_count - demaps_before, data_goes);
  endtask

  // Transmit deadline after a receive slot
  // The copy at the receive slot end puts the transmit slot's M and
  // modulation in the shadow, while the engines keep the receive slot's.
  // The first data symbol's unload is stalled, so the second waits for its
  // IDFT, and the stall ends so that the IDFT start decision falls in the
  // last cycle before the deadline, or in the deadline's cycle. The
  // deadline's cycle is the first in which u_slot refuses the IDFT. Its gap
  // count is 0 in the cycle after the one in which it sees the slot end, and
  // the comparison is registered, so the deadline's cycle comes
  // G x TWO_SYMBOL_CYCLES / 2 - M/2 - 1,440 - D + 2 cycles after that one.
  task automatic deadline_frame(input int rx_m, input logic [1:0] rx_mod, input int tx_m, input logic [1:0] tx_mod,
                                input int gap, input logic late);
    string  what;
    string  decision;
    int     deadline;
    int     snap_before;
    int     snap_after;
    int     idfts_before;
    int     drops_before;
    int     m_errors_before;
    longint end_before;
    longint deadline_cycle;

    decision = "one cycle before the deadline";
    if (late) begin
      decision = "in the deadline's cycle";
    end
    what = $sformatf("deadline after M %0d %s with M %0d %s next, G %0d, IDFT decision %s",
                     rx_m, modulation_name(rx_mod), tx_m, modulation_name(tx_mod), gap, decision);
    deadline = gap * TWO_SYMBOL_CYCLES / 2 - tx_m / 2 - 1440 - drain_cycles(rx_m, rx_mod);

    @(posedge ring_clk);
    pend_m          = 10'(rx_m);
    pend_mod        = rx_mod;
    pend_gap        = 4'(gap);
    pend_rx_symbols = 8'd4;
    pend_tx_symbols = 8'd4;
    pend_enable     = 1'b1;
    cfg_dirty       = 1'b1;
    wait (slot_rx_enable);
    slot_m          = 10'(rx_m);
    m_errors_before = rx_m_errors;
    rx_collecting   = 1'b1;
    demap_cycles    = 20;
    snapshot_rx_drops(snap_before);
    @(posedge ring_clk);
    pend_m              = 10'(tx_m);
    pend_mod            = tx_mod;
    cfg_dirty           = 1'b1;
    stop_after_transmit = 1'b1;

    repeat (400) @(posedge core_clk);
    ask_expect({what, ": pilot"}, 1'b1, EXPECT_PILOT);
    repeat (1500) @(posedge core_clk);
    demap_stall = 1'b1;
    ask_expect({what, ": first data symbol"}, 1'b1, EXPECT_DATA);
    repeat (1500) @(posedge core_clk);
    ask_expect({what, ": second data symbol"}, 1'b1, EXPECT_DATA);
    idfts_before = idft_count;
    drops_before = int'(u_slot.rx_drops);

    // The stall ends after cycle demap_release. demap_busy falls in the next
    // cycle, and u_slot frees the DFT result and decides the IDFT start in
    // the one after that.
    end_before = end_cycle;
    wait (end_cycle != end_before);
    deadline_cycle = end_cycle + deadline + 2;
    demap_release  = deadline_cycle - (late ? 3 : 4);
    wait (cycle > demap_release + 1);
    rx_collecting = 1'b0;
    check({what, ": engine M at the deadline"}, int'(engine_m), rx_m);
    check({what, ": engine modulation at the deadline"}, int'(engine_mod), int'(rx_mod));
    check({what, ": shadow M at the deadline"}, int'(cfg_m), tx_m);
    check({what, ": shadow modulation at the deadline"}, int'(cfg_mod), int'(tx_mod));

    wait (slot_tx_enable);
    wait (!slot_running);
    wait (!demap_busy && !dft_busy && (eq_left == 0) && (rx_hold == 0));
    repeat (10) @(posedge core_clk);
    snapshot_rx_drops(snap_after);

    check({what, ": IDFT starts after the slot end"}, idft_count - idfts_before, late ? 0 : 1);
    check({what, ": RX_DROPS added"}, snap_after - snap_before, late ? 1 : 0);
    check({what, ": drops counted in u_slot"}, int'(u_slot.rx_drops) - drops_before, late ? 1 : 0);
    if (late && (int'(u_slot.rx_drops) != drops_before)) begin
      check({what, ": cycles from the deadline to the drop count"}, int'(drop_cycle - deadline_cycle), 2);
    end else if (!late) begin
      check({what, ": cycles from the deadline to the IDFT start"}, int'(idft_cycle - deadline_cycle), 0);
    end
    check({what, ": receive engine starts with another M"}, rx_m_errors - m_errors_before, 0);
    $display("DEADLINE %s: %0d cycles, IDFT starts %0d, RX_DROPS %0d to %0d", what, deadline,
             idft_count - idfts_before, snap_before, snap_after);
    demap_cycles = 400;
  endtask

  // Sample domain reset with receive symbols in the FFT
  // Symbols A and B start before the reset and C during it. A asks during
  // the reset, B in the first cycle of the restarted receive slot and C
  // after that. All three are dropped and counted, and the restarted slot's
  // first symbol of its own goes on as its pilot.
  task automatic reset_cut_frame();
    string what;
    time   reset_start;
    int    snap_before;
    int    snap_after;
    int    answers_before;
    int    goes_before;
    int    pilots_before;
    int    begin_drops_before;
    int    idfts_before;
    int    demaps_before;

    what = "sample reset with symbols in the FFT";
    @(posedge ring_clk);
    pend_m          = 10'd480;
    pend_mod        = MOD_QAM64;
    pend_gap        = 4'd2;
    pend_rx_symbols = 8'd4;
    pend_tx_symbols = 8'd4;
    pend_enable     = 1'b1;
    cfg_dirty       = 1'b1;
    wait (slot_rx_enable);
    slot_m        = 10'd480;
    rx_collecting = 1'b1;
    snapshot_rx_drops(snap_before);

    // Cut slot: its pilot goes, A and B start
    repeat (400) @(posedge core_clk);
    ask_expect({what, ": pilot of the cut slot"}, 1'b1, EXPECT_PILOT);
    answers_before     = answer_count;
    goes_before        = rx_go_count;
    pilots_before      = pilot_go_count;
    begin_drops_before = begin_drop_answers;
    idfts_before       = idft_count;
    demaps_before      = demap_count;
    start_rx();
    repeat (700) @(posedge core_clk);
    start_rx();
    repeat (300) @(posedge core_clk);

    // Reset of 100 ns: C starts and A asks while u_slot sees it
    reset_start = $time;
    smp_arst_n  = 1'b0;
    wait (u_slot.smp_in_reset);
    start_rx();
    ask_expect({what, ": question during the reset"}, 1'b0, EXPECT_DROP);
    if ($time < reset_start + 100_000) begin
      #(reset_start + 100_000 - $time);
    end
    begin_stale = 1'b1;
    smp_arst_n  = 1'b1;
    wait (!u_slot.smp_in_reset);
    begin_armed = 1'b1;

    // Restarted slot: B asks in its first cycle, then C, then its own
    // symbols D and E
    wait (begin_asked);
    repeat (3) @(posedge core_clk);
    begin_stale = 1'b0;
    repeat (300) @(posedge core_clk);
    ask_expect({what, ": symbol started during the reset, asking after it"}, 1'b0, EXPECT_DROP);
    repeat (300) @(posedge core_clk);
    ask_expect({what, ": first symbol started after the reset"}, 1'b1, EXPECT_PILOT);
    repeat (1500) @(posedge core_clk);
    ask_expect({what, ": second symbol started after the reset"}, 1'b1, EXPECT_DATA);
    @(posedge ring_clk);
    pend_enable = 1'b0;
    cfg_dirty   = 1'b1;
    wait (!slot_rx_enable);
    rx_collecting = 1'b0;
    wait (!slot_running);
    wait (!demap_busy && !dft_busy && (eq_left == 0) && (rx_hold == 0));
    repeat (10) @(posedge core_clk);
    snapshot_rx_drops(snap_after);

    check({what, ": answers"}, answer_count - answers_before, 5);
    check({what, ": first-cycle questions answered with a drop"}, begin_drop_answers - begin_drops_before, 1);
    check({what, ": goes"}, rx_go_count - goes_before, 2);
    check({what, ": pilot goes"}, pilot_go_count - pilots_before, 1);
    check({what, ": RX_DROPS added"}, snap_after - snap_before, 3);
    check({what, ": IDFT starts"}, idft_count - idfts_before, 1);
    check({what, ": data symbols through the demapper"}, demap_count - demaps_before, 1);
  endtask

  // Slot settings from the ring, enabled
  task automatic start_frames(input int rx, input int tx, input int gap);
    @(posedge ring_clk);
    pend_m          = 10'd480;
    pend_mod        = MOD_QAM64;
    pend_rx_symbols = 8'(rx);
    pend_tx_symbols = 8'(tx);
    pend_gap        = 4'(gap);
    pend_enable     = 1'b1;
    cfg_dirty       = 1'b1;
  endtask

  // Receive slot whose pilot finds no FFT memory
  // The pilot is lost with its mark, so the estimate held is another slot's,
  // and every data symbol of the slot is dropped and counted, even with the
  // DFT load memory free.
  task automatic lost_pilot_frame();
    string what;
    int    snap_before;
    int    snap_after;
    int    goes_before;
    int    idfts_before;
    int    demaps_before;

    what = "pilot lost";
    start_frames(4, 4, 2);
    wait (slot_rx_enable);
    slot_m              = 10'd480;
    rx_collecting       = 1'b1;
    stop_after_transmit = 1'b1;
    snapshot_rx_drops(snap_before);
    goes_before   = rx_go_count;
    idfts_before  = idft_count;
    demaps_before = demap_count;

    repeat (400) @(posedge core_clk);
    ask_rx(1'b1);
    repeat (1100) @(posedge core_clk);
    ask_expect({what, ": first data symbol"}, 1'b1, EXPECT_DATA_DROP);
    repeat (1500) @(posedge core_clk);
    ask_expect({what, ": second data symbol"}, 1'b1, EXPECT_DATA_DROP);
    repeat (1500) @(posedge core_clk);
    ask_expect({what, ": third data symbol"}, 1'b1, EXPECT_DATA_DROP);
    rx_collecting = 1'b0;
    wait (!slot_running);
    wait (!demap_busy && !dft_busy && (eq_left == 0) && (rx_hold == 0));
    repeat (10) @(posedge core_clk);
    snapshot_rx_drops(snap_after);

    check({what, ": goes"}, rx_go_count - goes_before, 0);
    check({what, ": RX_DROPS added"}, snap_after - snap_before, 4);
    check({what, ": IDFT starts"}, idft_count - idfts_before, 0);
    check({what, ": data symbols through the demapper"}, demap_count - demaps_before, 0);
  endtask

  // A data question of another slot number
  // After the slot's pilot, a data question that carries the number of the
  // slot before is dropped although the load memory is free, and the next
  // one, of the slot's own number, goes on.
  task automatic other_slot_frame();
    string what;
    int    snap_before;
    int    snap_after;
    int    idfts_before;

    what = "data question of another slot";
    start_frames(4, 4, 2);
    wait (slot_rx_enable);
    slot_m              = 10'd480;
    rx_collecting       = 1'b1;
    stop_after_transmit = 1'b1;
    snapshot_rx_drops(snap_before);
    idfts_before = idft_count;

    repeat (400) @(posedge core_clk);
    ask_expect({what, ": pilot"}, 1'b1, EXPECT_PILOT);
    repeat (1500) @(posedge core_clk);
    ask_expect_marked({what, ": data question of the slot before"}, {1'b0, mark_slot - 2'd1}, EXPECT_DATA_DROP);
    repeat (1500) @(posedge core_clk);
    ask_expect({what, ": data question of its own slot"}, 1'b1, EXPECT_DATA);
    rx_collecting = 1'b0;
    wait (!slot_running);
    wait (!demap_busy && !dft_busy && (eq_left == 0) && (rx_hold == 0));
    repeat (10) @(posedge core_clk);
    snapshot_rx_drops(snap_after);

    check({what, ": RX_DROPS added"}, snap_after - snap_before, 1);
    check({what, ": IDFT starts"}, idft_count - idfts_before, 1);
  endtask

  // A lost pilot ends the estimate of its slot number
  // Slot numbers repeat every four slots. The estimate of one slot is held
  // through three slots without questions, and the pilot of the fifth slot,
  // of the same number, is lost. Its data symbol is dropped, not equalized
  // with the estimate of four slots before.
  task automatic lost_pilot_same_number_frame();
    string      what;
    logic [1:0] first_number;
    int         snap_before;
    int         snap_after;
    int         idfts_before;

    what = "pilot lost four slots after the estimate's";
    start_frames(2, 0, 1);
    wait (slot_rx_enable);
    slot_m        = 10'd480;
    first_number  = mark_slot;
    rx_collecting = 1'b1;
    repeat (400) @(posedge core_clk);
    ask_expect({what, ": pilot of the first slot"}, 1'b1, EXPECT_PILOT);
    repeat (1500) @(posedge core_clk);
    ask_expect({what, ": data symbol of the first slot"}, 1'b1, EXPECT_DATA);
    rx_collecting = 1'b0;
    repeat (4) begin
      wait (!slot_rx_enable);
      wait (slot_rx_enable);
    end
    check({what, ": slot number four slots on"}, int'(mark_slot), int'(first_number));
    snapshot_rx_drops(snap_before);
    idfts_before  = idft_count;
    rx_collecting = 1'b1;
    @(posedge ring_clk);
    pend_enable = 1'b0;
    cfg_dirty   = 1'b1;

    repeat (400) @(posedge core_clk);
    ask_rx(1'b1);
    repeat (1100) @(posedge core_clk);
    ask_expect({what, ": data symbol of the fifth slot"}, 1'b1, EXPECT_DATA_DROP);
    rx_collecting = 1'b0;
    wait (!slot_running);
    wait (!demap_busy && !dft_busy && (eq_left == 0) && (rx_hold == 0));
    repeat (10) @(posedge core_clk);
    snapshot_rx_drops(snap_after);

    check({what, ": RX_DROPS added"}, snap_after - snap_before, 2);
    check({what, ": IDFT starts"}, idft_count - idfts_before, 0);
  endtask

  // Disable copied at a receive slot's end
  // The frame stops at the end of the gap after the receive slot, so no
  // transmit slot opens, and u_slot prepares no transmit symbol for it.
  task automatic receive_end_disable_frame();
    string  what;
    int     maps_before;
    int     symbols_before;
    int     rises_before;
    longint rx_fall;
    longint stop;

    what = "disable copied at a receive slot end";
    pay_symbols = 4'd2;
    start_frames(4, 4, 2);
    wait (slot_rx_enable);
    @(posedge ring_clk);
    pend_enable = 1'b0;
    cfg_dirty   = 1'b1;
    wait (u_slot.receive_end);
    maps_before    = map_starts;
    symbols_before = tx_symbols.len();
    rises_before   = tx_enable_rises;
    wait (!slot_rx_enable);
    rx_fall = smp_cycle;
    wait (!slot_running);
    stop = smp_cycle;
    repeat (2000) @(posedge core_clk);

    check({what, ": symbol assembler starts after the receive slot"}, map_starts - maps_before, 0);
    check({what, ": symbols handed to the IFFT"}, tx_symbols.len() - symbols_before, 0);
    check({what, ": transmit slots"}, tx_enable_rises - rises_before, 0);
    check({what, ": smp_clk cycles from the receive slot end to the stop"}, int'(stop - rx_fall), 2 * 1024);
    check({what, ": payload symbols left"}, int'(pay_symbols), 2);
    pay_symbols = 4'd0;
  endtask

  // Zero symbols and a discarded zero symbol in TX_UNDERRUNS
  // Without payload every transmit data symbol is a zero symbol. The IFFT
  // takes 3,500 cycles a symbol, so the third zero symbol still waits when
  // the transmit slot ends and is discarded. TX_UNDERRUNS counts each zero
  // symbol handed to the IFFT once, and the discarded one not at all.
  task automatic zero_symbol_frame();
    string what;
    int    underruns_before;
    int    symbols_before;
    int    discards_before;
    int    zeros;

    what = "zero symbols with a slow IFFT";
    pay_symbols = 4'd0;
    ifft_cycles = 3_500;
    start_frames(4, 4, 2);
    wait (slot_rx_enable);
    stop_after_transmit = 1'b1;
    underruns_before    = int'(u_slot.tx_underruns);
    symbols_before      = tx_symbols.len();
    discards_before     = zero_discards;
    wait (slot_tx_enable);
    wait (!slot_tx_enable);
    wait (!slot_running);
    wait (tx_busy_left == 0);
    repeat (10) @(posedge core_clk);

    zeros = 0;
    for (int index = symbols_before; index < tx_symbols.len(); index++) begin
      if (tx_symbols[index] == "0") begin
        zeros++;
      end
    end
    check({what, ": symbols handed to the IFFT"}, tx_symbols.len() - symbols_before, 3);
    check({what, ": zero symbols handed to the IFFT"}, zeros, 2);
    check({what, ": zero symbols discarded at the slot end"}, zero_discards - discards_before, 1);
    check({what, ": TX_UNDERRUNS added"}, int'(u_slot.tx_underruns) - underruns_before, 2);
    ifft_cycles = 1_000;
  endtask

  // Frame period with a part of 0 symbols
  // Every part lasts exactly its symbols, so a frame is 1,024 (R + T + 2G)
  // smp_clk cycles, measured between the rises of a slot enable in three
  // frames in a row.
  task automatic period_frames(input int rx, input int tx, input int gap);
    string  what;
    longint rises [3];

    what = $sformatf("frame period with R %0d, T %0d, G %0d", rx, tx, gap);
    start_frames(rx, tx, gap);
    for (int index = 0; index < 3; index++) begin
      if (rx != 0) begin
        @(posedge slot_rx_enable);
      end else begin
        @(posedge slot_tx_enable);
      end
      rises[index] = smp_cycle;
    end
    @(posedge ring_clk);
    pend_enable = 1'b0;
    cfg_dirty   = 1'b1;
    wait (!slot_running);
    repeat (20) @(posedge core_clk);

    check({what, ": first period (smp cycles)"}, int'(rises[1] - rises[0]), 1024 * (rx + tx + 2 * gap));
    check({what, ": second period (smp cycles)"}, int'(rises[2] - rises[1]), 1024 * (rx + tx + 2 * gap));
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================
  initial begin
    if ($value$plusargs("skew=%d", skew)) begin
      $display("NOTE: expectations skewed by %0d on purpose", skew);
    end
    #1;
    core_arst_n = 1'b0;
    smp_arst_n  = 1'b0;
    #(5_000);
    core_arst_n = 1'b1;
    smp_arst_n  = 1'b1;

    // Enable: four receive symbols, gap of two, four transmit symbols
    #(20_000);
    @(posedge ring_clk);
    pend_enable = 1'b1;
    cfg_dirty   = 1'b1;
    wait (slot_rx_enable);
    pay_symbols = 4'd1;

    // Receive: pilot, data, data while the load memory is taken, data,
    // and one symbol that the FFT could not collect
    repeat (400) @(posedge core_clk);
    ask_rx(1'b0);
    repeat (1500) @(posedge core_clk);
    ask_rx(1'b0);
    repeat (1500) @(posedge core_clk);
    block_load = 1'b1;
    ask_rx(1'b0);
    block_load = 1'b0;
    repeat (1500) @(posedge core_clk);
    ask_rx(1'b0);
    ask_rx(1'b1);
    check("pilot answers", pilot_go_count, 1);
    check("receive goes", rx_go_count, 3);
    check("receive drop answers", rx_drop_count, 1);
    check("receive drops counted", int'(u_slot.rx_drops), 2);

    // A drop at pass five and a symbol that found no FFT memory in one cycle
    start_rx();
    fft_rx_ask  <= 1'b1;
    fft_rx_lost <= 1'b1;
    {fft_rx_lost_first, fft_rx_lost_slot} <= take_mark();
    @(posedge core_clk);
    fft_rx_ask  <= 1'b0;
    fft_rx_lost <= 1'b0;
    repeat (20) @(posedge core_clk);
    check("receive drops counted with a drop and a lost symbol together", int'(u_slot.rx_drops), 4);

    // Disable, written in the transmit slot; it must wait for that slot's end
    stop_after_transmit = 1'b1;

    // Transmit: prepared in the gap once the engines drained; one payload
    // symbol buffered, so two zero symbols follow the pilot and data symbol
    wait (slot_tx_enable);
    check("transmit symbols handed over before the slot", int'(tx_symbols.len() >= 1), 1);
    wait (!slot_tx_enable);
    repeat (10) @(posedge core_clk);
    if (tx_symbols != "SS00") begin
      $display("ERROR: transmit symbols %s, expected SS00", tx_symbols);
      errors++;
    end
    check("transmit underruns", int'(u_slot.tx_underruns), 2);
    check("transmit starts before the engines drained", undrained_starts, 0);
    check("demapper starts", demap_count, 2);
    if (transforms != "IIBF") begin
      $display("ERROR: transforms %s, expected IIBF", transforms);
      errors++;
    end

    // Receive slot of R symbols, transmit slot R + G symbols after it
    check("receive slot (smp cycles)", int'((rx_enable_fall - rx_enable_rise) / (2 * SMP_HALF)), 4 * 1024);
    check("receive to transmit slot (smp cycles)", int'((tx_enable_rise - rx_enable_rise) / (2 * SMP_HALF)), 6 * 1024);

    // The frame ends after the second gap and the block stops
    wait (!slot_running);
    repeat (10) @(posedge core_clk);
    check("shadow changes outside a boundary", late_change, 0);
    check("enabled after stop", int'(cfg_enable), 0);
    check("sequencer running after stop", int'(u_slot.slot_active), 0);

    // Second frame: the load memory stays taken through the transmit slot,
    // so all four transmit symbols are skipped. They send no zero symbols
    // and are not counted.
    @(posedge ring_clk);
    pend_enable = 1'b1;
    cfg_dirty   = 1'b1;
    wait (slot_rx_enable);
    block_load          = 1'b1;
    stop_after_transmit = 1'b1;
    wait (slot_tx_enable);
    wait (!slot_tx_enable);
    repeat (10) @(posedge core_clk);
    block_load = 1'b0;
    check("transmit underruns with skipped symbols", int'(u_slot.tx_underruns), 2);
    if (tx_symbols != "SS00") begin
      $display("ERROR: transmit symbols %s after the second frame, expected SS00", tx_symbols);
      errors++;
    end
    wait (!slot_running);

    // Third frame: the pilot's DFT outlasts the transmit slot, so its result
    // is discarded and the other three symbols are skipped, none of them
    // counted
    dft_cycles = 12_000;
    @(posedge ring_clk);
    pend_enable = 1'b1;
    cfg_dirty   = 1'b1;
    wait (slot_rx_enable);
    stop_after_transmit = 1'b1;
    wait (slot_tx_enable);
    wait (!slot_tx_enable);
    wait (!dft_busy);
    repeat (10) @(posedge core_clk);
    check("transmit underruns with a discarded result", int'(u_slot.tx_underruns), 2);
    if (tx_symbols != "SS00") begin
      $display("ERROR: transmit symbols %s after the third frame, expected SS00", tx_symbols);
      errors++;
    end
    wait (!slot_running);

    // Fourth frame: M and R written in mid-slot. The last receive symbol
    // asks after the slot end, when the shadow holds the new set, and its
    // FFT, IDFT and demapper must still run with the old one.
    dft_cycles = DFT_CYCLES;
    @(posedge ring_clk);
    pend_enable = 1'b1;
    cfg_dirty   = 1'b1;
    wait (slot_rx_enable);
    rx_go_count   = 0;
    rx_collecting = 1'b1;
    repeat (200) @(posedge core_clk);
    @(posedge ring_clk);
    pend_m              = 10'd160;
    pend_rx_symbols     = 8'd2;
    cfg_dirty           = 1'b1;
    stop_after_transmit = 1'b1;
    repeat (200) @(posedge core_clk);
    ask_rx(1'b0);
    repeat (1500) @(posedge core_clk);
    ask_rx(1'b0);
    wait (!slot_rx_enable);
    repeat (100) @(posedge core_clk);
    check("shadow M copied at the receive slot end", int'(u_slot.cfg_m), 160);
    ask_rx(1'b0);
    rx_collecting = 1'b0;
    wait (slot_tx_enable);
    check("receive goes with R written in mid-slot", rx_go_count, 3);
    check("receive engine starts with another M than the slot's", rx_m_errors, 0);
    check("transmit pilot with an engine M other than the shadow's", tx_m_errors, 0);
    check("engine M in the transmit slot", int'(engine_m), 160);
    wait (!slot_running);

    // Fifth frame: a stalled m_axis holds the demapper for 6,000 cycles
    // across the gap. The symbol waiting for the IDFT is dropped at the
    // transmit deadline, and the pilot is loaded beside the demapper.
    @(posedge ring_clk);
    pend_enable     = 1'b1;
    pend_m          = 10'd480;
    pend_rx_symbols = 8'd4;
    cfg_dirty       = 1'b1;
    wait (slot_rx_enable);
    begin
      int drops_before;
      int symbols_before;
      drops_before   = int'(u_slot.rx_drops);
      symbols_before = tx_symbols.len();
      rx_collecting       = 1'b1;
      demap_cycles        = 6000;
      stop_after_transmit = 1'b1;
      repeat (400) @(posedge core_clk);
      ask_rx(1'b0);
      repeat (1500) @(posedge core_clk);
      ask_rx(1'b0);
      repeat (1500) @(posedge core_clk);
      ask_rx(1'b0);
      wait (!slot_rx_enable);
      repeat (300) @(posedge core_clk);
      ask_rx(1'b0);
      rx_collecting = 1'b0;
      wait (slot_tx_enable);
      check("receive drops with the demapper stalled across the gap", int'(u_slot.rx_drops) - drops_before, 2);
      check("transmit pilot loaded beside the stalled demapper", pilot_beside_demap, 1);
      check("transforms while the demapper holds the result", transform_beside_demap, 0);
      check("pilot handed to the IFFT before the transmit slot", int'(tx_symbols.len() > symbols_before), 1);
      demap_cycles = 400;
    end
    wait (!slot_running);

    // Sixth frame: the same stall without a transmit slot drops nothing at
    // the deadline
    @(posedge ring_clk);
    pend_enable     = 1'b1;
    pend_tx_symbols = 8'd0;
    cfg_dirty       = 1'b1;
    wait (slot_rx_enable);
    begin
      int drops_before;
      drops_before  = int'(u_slot.rx_drops);
      rx_collecting = 1'b1;
      demap_cycles  = 6000;
      @(posedge ring_clk);
      pend_enable = 1'b0;
      cfg_dirty   = 1'b1;
      repeat (400) @(posedge core_clk);
      ask_rx(1'b0);
      repeat (1500) @(posedge core_clk);
      ask_rx(1'b0);
      repeat (1500) @(posedge core_clk);
      ask_rx(1'b0);
      wait (!slot_rx_enable);
      repeat (300) @(posedge core_clk);
      ask_rx(1'b0);
      rx_collecting = 1'b0;
      wait (!slot_running);
      wait (!demap_busy && !dft_busy);
      repeat (10) @(posedge core_clk);
      check("receive drops with the demapper stalled and no transmit slot", int'(u_slot.rx_drops) - drops_before, 1);
      demap_cycles = 400;
    end

    // Seventh frame: the FFT asks in the first cycle of the first receive
    // slot after the start, with that slot's pilot mark
    start_next_pilot();
    begin_armed = 1'b1;
    @(posedge ring_clk);
    pend_enable = 1'b1;
    cfg_dirty   = 1'b1;
    first_question_slot("first cycle of a receive slot after a start");

    // Eighth frame: a sample domain reset of 40 ns in mid-slot restarts the
    // slot sequence, and the FFT asks in the first cycle of the new slot.
    // No symbol has started before the reset, and the asking symbol starts
    // once u_slot no longer sees the reset, so it is the new slot's own.
    @(posedge ring_clk);
    pend_enable = 1'b1;
    cfg_dirty   = 1'b1;
    wait (slot_rx_enable);
    repeat (1000) @(posedge core_clk);
    #(123);
    smp_arst_n = 1'b0;
    #(40_000);
    smp_arst_n = 1'b1;
    wait (u_slot.smp_in_reset);
    wait (!u_slot.smp_in_reset);
    start_next_pilot();
    begin_armed = 1'b1;
    first_question_slot("first cycle of a receive slot after a sample reset");

    // Transmit deadline with the receive slot's drain time, the symbol that
    // waits for its IDFT going on one cycle before it and dropped from it
    deadline_frame(480, MOD_QAM64, 32, MOD_QPSK, 2, 1'b0);
    deadline_frame(480, MOD_QAM64, 32, MOD_QPSK, 2, 1'b1);
    deadline_frame(160, MOD_QPSK, 96, MOD_QAM16, 3, 1'b0);
    deadline_frame(160, MOD_QPSK, 96, MOD_QAM16, 3, 1'b1);

    // Symbols that a sample domain reset cuts from their slot
    reset_cut_frame();

    // Pilot marks and slot numbers
    lost_pilot_frame();
    other_slot_frame();
    lost_pilot_same_number_frame();

    // Transmit slot left out by a disable, and zero symbols counted
    receive_end_disable_frame();
    zero_symbol_frame();

    // Frames with a part of 0 symbols, and the phase hold of every frame
    period_frames(0, 2, 2);
    period_frames(2, 0, 2);
    period_frames(2, 2, 0);
    check("running phase codes held under four smp_clk cycles", code_short, 0);
    $display("PHASE %0d running phase codes held four smp_clk cycles or more", code_runs - code_short);

    $display("SLOT receive %0d go, %0d drop; transmit %s; transforms %s", rx_go_count, rx_drop_count, tx_symbols, transforms);
    if (errors == 0) begin
      $display("1 passed, 0 failed");
    end else begin
      $display("0 passed, 1 failed (%0d errors)", errors);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #(1_000_000_000);
    $display("ERROR: time-out");
    $display("0 passed, 1 failed (time-out)");
    $finish;
  end

endmodule
