// ============================================================================
// slot_rules.sv  Slot sequencer rules for cut slots and the deadline
// ============================================================================

// Every input of the sequencer is free, except where a checker below ties
// the pass-five questions to the collection starts. The pilot mark and the
// slot numbers of questions and lost symbols are free in every cycle, and
// no rule needs them held while a symbol asks, because each question is
// one cycle long and answered in the next. The nets other than ports
// (receive_begin, smp_in_reset and the like) are the sequencer's own, made
// ports by the proof script.

// ============================================================================
// Open receive symbols
// ============================================================================
// Symbols whose collection has started and that have not asked, oldest
// first, each marked when a sample domain reset has seen it. The FFT engine
// is taken to ask in the order of the starts and to hold at most three such
// symbols (fft_started.sv states the count part for the engine). A trace in
// which a question has no open symbol, or a fourth one opens, sets broken
// until the next core reset, and the checkers look at no cycle of it from
// then on.
module open_symbols (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       ask,
  input  logic       started,
  input  logic       in_reset,
  output logic [1:0] count,
  output logic [1:0] stale_count,
  output logic       ask_stale,
  output logic       broken,
  output logic       legal
);

  logic [2:0] stale;
  logic [2:0] stale_left;
  logic [1:0] count_left;
  logic [2:0] stale_next;

  assign legal = !(ask && !started && (count == 2'd0)) && !(started && !ask && (count == 2'd3));

  // A question in an empty queue belongs to the symbol that starts with it
  assign ask_stale   = ask && (in_reset || ((count != 2'd0) ? stale[0] : 1'b0));
  assign stale_count = 2'(stale[0] && count > 2'd0) + 2'(stale[1] && count > 2'd1) + 2'(stale[2] && count > 2'd2);

  // Question first, then the start joins at the back
  always_comb begin
    stale_left = stale;
    count_left = count;
    if (ask && count != 2'd0) begin
      stale_left = {1'b0, stale[2:1]};
      count_left = count - 2'd1;
    end
    stale_next = stale_left;
    if (started && !(ask && count == 2'd0)) begin
      stale_next[count_left] = in_reset;
    end
    if (in_reset) begin
      stale_next = 3'b111;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= 2'd0;
      stale <= 3'b000;
    end else begin
      count <= count_left + 2'(started && !(ask && count == 2'd0));
      stale <= stale_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      broken <= 1'b0;
    end else if (!legal) begin
      broken <= 1'b1;
    end
  end

endmodule

// ============================================================================
// Questions of a cut slot
// ============================================================================
// A question asked while u_slot sees a sample domain reset, or one of a
// symbol started before the reset's end, is answered with a drop and
// nothing else: no go, the pilot flag held, and the slot's question count
// left as it was (or cleared, in a receive slot's first cycle).
module slot_stale_check (
  input  logic clk,
  input  logic rst_n,
  input  logic fft_rx_ask,
  input  logic fft_rx_started
);

  logic       receive_begin;
  logic       smp_in_reset;
  logic [7:0] rx_count;
  logic       fft_rx_go;
  logic       fft_rx_drop;
  logic       fft_rx_pilot;
  logic [1:0] count;
  logic [1:0] stale_count;
  logic       ask_stale;
  logic       broken;
  logic       legal;
  logic       checked;
  logic       asked_stale;
  logic       pilot_before;
  logic [7:0] count_before;

  slot_seq u_slot (
    .clk            (clk),
    .rst_n          (rst_n),
    .fft_rx_ask     (fft_rx_ask),
    .fft_rx_started (fft_rx_started),
    .fft_rx_go      (fft_rx_go),
    .fft_rx_drop    (fft_rx_drop),
    .fft_rx_pilot   (fft_rx_pilot),
    .receive_begin  (receive_begin),
    .smp_in_reset   (smp_in_reset),
    .rx_count       (rx_count)
  );

  open_symbols u_open (
    .clk         (clk),
    .rst_n       (rst_n),
    .ask         (fft_rx_ask),
    .started     (fft_rx_started),
    .in_reset    (smp_in_reset),
    .count       (count),
    .stale_count (stale_count),
    .ask_stale   (ask_stale),
    .broken      (broken),
    .legal       (legal)
  );

  always_ff @(posedge clk) begin
    asked_stale  <= rst_n && ask_stale;
    pilot_before <= fft_rx_pilot;
    count_before <= receive_begin ? 8'd0 : rx_count;
    checked      <= 1'b1;
  end

  always_comb begin
    if (checked && !broken && asked_stale) begin
      assert (fft_rx_drop && !fft_rx_go);
      assert (fft_rx_pilot == pilot_before);
      assert (rx_count == count_before);
    end
  end

endmodule

// ============================================================================
// Pilot of a receive slot
// ============================================================================
// A question with the pilot mark that is not of a cut slot goes on as the
// pilot, whether in a receive slot's first cycle or later.
module slot_pilot_check (
  input  logic clk,
  input  logic rst_n,
  input  logic fft_rx_ask,
  input  logic fft_rx_first,
  input  logic fft_rx_started
);

  logic       smp_in_reset;
  logic       fft_rx_go;
  logic       fft_rx_drop;
  logic       fft_rx_pilot;
  logic [1:0] count;
  logic [1:0] stale_count;
  logic       ask_stale;
  logic       broken;
  logic       legal;
  logic       checked;
  logic       asked_first;

  slot_seq u_slot (
    .clk            (clk),
    .rst_n          (rst_n),
    .fft_rx_ask     (fft_rx_ask),
    .fft_rx_first   (fft_rx_first),
    .fft_rx_started (fft_rx_started),
    .fft_rx_go      (fft_rx_go),
    .fft_rx_drop    (fft_rx_drop),
    .fft_rx_pilot   (fft_rx_pilot),
    .smp_in_reset   (smp_in_reset)
  );

  open_symbols u_open (
    .clk         (clk),
    .rst_n       (rst_n),
    .ask         (fft_rx_ask),
    .started     (fft_rx_started),
    .in_reset    (smp_in_reset),
    .count       (count),
    .stale_count (stale_count),
    .ask_stale   (ask_stale),
    .broken      (broken),
    .legal       (legal)
  );

  always_ff @(posedge clk) begin
    asked_first <= rst_n && fft_rx_ask && !ask_stale && fft_rx_first;
    checked     <= 1'b1;
  end

  always_comb begin
    if (checked && !broken && asked_first) begin
      assert (fft_rx_go && fft_rx_pilot && !fft_rx_drop);
    end
  end

endmodule

// ============================================================================
// Estimate of a data question
// ============================================================================
// A question without the pilot mark that is not of a cut slot goes on only
// while the estimate held is that of its own slot number, and never as the
// pilot. The estimate is that of the last such question with the mark. A
// sample domain reset ends it, and so does a lost symbol with the mark and
// the estimate's slot number. A marked question and such a lost symbol in
// one cycle cannot both occur in the block, whose lost pilot would be four
// slots younger, so the estimate is left unjudged after one until the next
// marked question or reset.
module slot_estimate_check (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       fft_rx_ask,
  input  logic       fft_rx_first,
  input  logic [1:0] fft_rx_slot,
  input  logic       fft_rx_lost,
  input  logic       fft_rx_lost_first,
  input  logic [1:0] fft_rx_lost_slot,
  input  logic       fft_rx_started
);

  logic       smp_in_reset;
  logic       fft_rx_go;
  logic       fft_rx_drop;
  logic       fft_rx_pilot;
  logic [1:0] count;
  logic [1:0] stale_count;
  logic       ask_stale;
  logic       broken;
  logic       legal;
  logic       checked;
  logic       own_ask;
  logic       lost_pilot;
  logic       held_valid;
  logic       held_known;
  logic [1:0] held_slot;
  logic       asked_data;
  logic       asked_own;

  slot_seq u_slot (
    .clk               (clk),
    .rst_n             (rst_n),
    .fft_rx_ask        (fft_rx_ask),
    .fft_rx_first      (fft_rx_first),
    .fft_rx_slot       (fft_rx_slot),
    .fft_rx_lost       (fft_rx_lost),
    .fft_rx_lost_first (fft_rx_lost_first),
    .fft_rx_lost_slot  (fft_rx_lost_slot),
    .fft_rx_started    (fft_rx_started),
    .fft_rx_go         (fft_rx_go),
    .fft_rx_drop       (fft_rx_drop),
    .fft_rx_pilot      (fft_rx_pilot),
    .smp_in_reset      (smp_in_reset)
  );

  open_symbols u_open (
    .clk         (clk),
    .rst_n       (rst_n),
    .ask         (fft_rx_ask),
    .started     (fft_rx_started),
    .in_reset    (smp_in_reset),
    .count       (count),
    .stale_count (stale_count),
    .ask_stale   (ask_stale),
    .broken      (broken),
    .legal       (legal)
  );

  assign own_ask    = fft_rx_ask && !ask_stale;
  assign lost_pilot = fft_rx_lost && fft_rx_lost_first && (fft_rx_lost_slot == held_slot);

  // Estimate held
  always_ff @(posedge clk) begin
    if (!rst_n || smp_in_reset) begin
      held_valid <= 1'b0;
      held_known <= 1'b1;
    end else if (own_ask && fft_rx_first && lost_pilot && held_valid) begin
      held_known <= 1'b0;
    end else if (own_ask && fft_rx_first) begin
      held_valid <= 1'b1;
      held_known <= 1'b1;
      held_slot  <= fft_rx_slot;
    end else if (lost_pilot) begin
      held_valid <= 1'b0;
    end
  end

  // Data question of the last cycle, with the estimate it found
  always_ff @(posedge clk) begin
    asked_data <= rst_n && own_ask && !fft_rx_first && held_known;
    asked_own  <= held_valid && (held_slot == fft_rx_slot);
    checked    <= 1'b1;
  end

  always_comb begin
    if (checked && !broken && asked_data) begin
      assert (!fft_rx_go || asked_own);
      assert (!fft_rx_pilot);
    end
  end

endmodule

// ============================================================================
// Open symbol counts
// ============================================================================
// rx_unasked and rx_stale hold the open and the cut symbols of the model,
// so neither wraps while questions follow starts.
module slot_unasked_check (
  input  logic clk,
  input  logic rst_n,
  input  logic fft_rx_ask,
  input  logic fft_rx_started
);

  logic       smp_in_reset;
  logic [1:0] rx_unasked;
  logic [1:0] rx_stale;
  logic [1:0] count;
  logic [1:0] stale_count;
  logic       ask_stale;
  logic       broken;
  logic       legal;
  logic       checked;

  slot_seq u_slot (
    .clk            (clk),
    .rst_n          (rst_n),
    .fft_rx_ask     (fft_rx_ask),
    .fft_rx_started (fft_rx_started),
    .smp_in_reset   (smp_in_reset),
    .rx_unasked     (rx_unasked),
    .rx_stale       (rx_stale)
  );

  open_symbols u_open (
    .clk         (clk),
    .rst_n       (rst_n),
    .ask         (fft_rx_ask),
    .started     (fft_rx_started),
    .in_reset    (smp_in_reset),
    .count       (count),
    .stale_count (stale_count),
    .ask_stale   (ask_stale),
    .broken      (broken),
    .legal       (legal)
  );

  always_ff @(posedge clk) begin
    checked <= rst_n;
  end

  always_comb begin
    if (checked && rst_n && !broken) begin
      assert (rx_unasked == count);
      assert (rx_stale == stale_count);
    end
  end

endmodule

// ============================================================================
// Transmit deadline
// ============================================================================
// With a transmit slot armed and the copy at the receive slot end settled,
// a receive symbol that waits for its IDFT while the DFT engine, its result
// and the demapper are free starts it exactly while no more than
//   G x TWO_SYMBOL_CYCLES / 2 - M/2 - 1,440 - D
// cycles have passed from the first cycle after u_slot saw the slot end
// (only in that first cycle when the figure is negative). M is the
// shadow's (the transmit slot's) and D the drain time of the engines' M
// and modulation. The rule is checked while the terms have held for three
// cycles, because the sequencer takes them through two registers, and for
// the M and modulations that the register file accepts.
module slot_deadline_check (
  input  logic clk,
  input  logic rst_n
);
  import julier_pkg::*;

  logic        receive_end;
  logic        rx_idft_start;
  logic        rx_equalized;
  logic        llr_active;
  logic        dft_busy;
  logic        dft_start;
  logic        result_valid;
  logic        tx_armed;
  logic [2:0]  gap_settled;
  logic [15:0] gap_count;
  logic [9:0]  cfg_m;
  logic [3:0]  cfg_gap;
  logic [7:0]  cfg_tx_symbols;
  logic [9:0]  engine_m;
  logic [1:0]  engine_mod;
  logic [15:0] elapsed;
  logic [25:0] terms;
  logic [25:0] terms_1;
  logic [25:0] terms_2;
  logic [25:0] terms_3;
  logic [1:0]  held;
  logic        supported;
  logic        waiting;
  logic        before_deadline;
  logic [10:0] drain;
  logic [17:0] budget;
  logic signed [19:0] deadline;

  slot_seq u_slot (
    .clk            (clk),
    .rst_n          (rst_n),
    .cfg_m          (cfg_m),
    .cfg_gap        (cfg_gap),
    .cfg_tx_symbols (cfg_tx_symbols),
    .engine_m       (engine_m),
    .engine_mod     (engine_mod),
    .receive_end    (receive_end),
    .rx_idft_start  (rx_idft_start),
    .rx_equalized   (rx_equalized),
    .llr_active     (llr_active),
    .dft_busy       (dft_busy),
    .dft_start      (dft_start),
    .result_valid   (result_valid),
    .tx_armed       (tx_armed),
    .gap_settled    (gap_settled),
    .gap_count      (gap_count)
  );

  // Receive drain time D
  always_comb begin
    case ({engine_m, engine_mod == MOD_QAM64})
      {10'd32, 1'b0}:  drain = 11'd150;
      {10'd32, 1'b1}:  drain = 11'd158;
      {10'd96, 1'b0}:  drain = 11'd284;
      {10'd96, 1'b1}:  drain = 11'd307;
      {10'd160, 1'b0}: drain = 11'd512;
      {10'd160, 1'b1}: drain = 11'd549;
      {10'd480, 1'b0}: drain = 11'd1328;
      default:         drain = 11'd1435;
    endcase
  end

  assign supported = ((engine_m == 10'd32) || (engine_m == 10'd96) || (engine_m == 10'd160) || (engine_m == 10'd480))
                     && (engine_mod != 2'd3);
  assign budget   = 18'((22'(cfg_gap) * 22'(TWO_SYMBOL_CYCLES)) >> 1);
  assign deadline = 20'(budget) - 20'(cfg_m / 10'd2) - 20'sd1440 - 20'(drain);

  // Cycles since the first cycle after the slot end, saturating
  always_ff @(posedge clk) begin
    if (!rst_n || receive_end) begin
      elapsed <= 16'd0;
    end else if (elapsed != 16'hFFFF) begin
      elapsed <= elapsed + 16'd1;
    end
  end

  // Terms of the last three cycles
  assign terms = {cfg_gap, cfg_m, engine_m, engine_mod};

  always_ff @(posedge clk) begin
    terms_1 <= terms;
    terms_2 <= terms_1;
    terms_3 <= terms_2;
    if (held != 2'd3) begin
      held <= held + 2'd1;
    end
  end

  // The sequencer's gap count is the elapsed count, so that the rule needs
  // no invariant across the whole gap and k-induction can prove it
  always_comb begin
    assert (gap_count == elapsed);
  end

  assign waiting         = rx_equalized && !dft_busy && !dft_start && !llr_active && !result_valid;
  assign before_deadline = (deadline < 0) ? (elapsed == 16'd0) : (20'(elapsed) <= deadline);

  always_comb begin
    if (rst_n && supported && (held == 2'd3) && (terms == terms_1) && (terms == terms_2) && (terms == terms_3)
        && waiting && tx_armed && (cfg_tx_symbols != 8'd0) && gap_settled[2]) begin
      assert (rx_idft_start == before_deadline);
    end
  end

endmodule
