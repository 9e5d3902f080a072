diff --git a/tb/julier_bb_tb.sv b/tb/julier_bb_tb.sv
index c37ad52..938a074 100644
--- a/tb/julier_bb_tb.sv
+++ b/tb/julier_bb_tb.sv
@@ -323,6 +323,21 @@ module julier_bb_tb;
     end
   end
 
+  // The simulator rounds each half period to the time precision, so the
+  // sample clock runs slightly faster than SMP_PERIOD. Cases that place
+  // events to the cycle count slot edges with the measured period.
+  real smp_cycle_ns;
+
+  initial begin
+    real first_edge;
+    smp_cycle_ns = SMP_PERIOD;
+    wait (phases_set);
+    @(posedge smp_clk);
+    first_edge = $realtime;
+    @(posedge smp_clk);
+    smp_cycle_ns = $realtime - first_edge;
+  end
+
   // ==========================================================================
   // Core period
   // ==========================================================================
@@ -1528,9 +1543,14 @@ module julier_bb_tb;
       check(held_resets >= stepped / 2,
             $sformatf("only %0d of %0d sample domain resets met a waiting m_axis beat", held_resets, stepped));
       test_question_at_slot_start();
+      test_cut_slot();
     end
   endtask
 
+  // Sample edges from the first one after a release to the first sample of
+  // the restarted receive slot
+  longint start_edges;
+
   // ==========================================================================
   // Test: receive slot that starts in the cycle of a pass-five question
   // ==========================================================================
@@ -1551,6 +1571,7 @@ module julier_bb_tb;
   // must go on.
   task automatic test_question_at_slot_start();
     localparam int STEPS = 49;
+    longint      release_edge;
     real         slot_end;
     real         released;
     real         start_latency;
@@ -1574,8 +1595,10 @@ module julier_bb_tb;
     #(RESET_NS);
     smp_rst_n = 1'b1;
     released = $realtime;
+    release_edge = u_loop.cycle;
     wait_transmit_slot();
     start_latency = u_loop.slot_start_time[u_loop.slots - 1] - (cfg_r + cfg_g) * SYMBOL_NS - released;
+    start_edges = u_loop.slot_start_cycle[u_loop.slots - 1] - SYMBOL_SAMPLES * (cfg_r + cfg_g) - release_edge;
     question = 81 * SMP_PERIOD + (3 + 1084) * core_period;
     $display("question: receive slot starts %0.1f ns after a release, question expected %0.1f ns after the slot end",
              start_latency, question);
@@ -1616,6 +1639,106 @@ module julier_bb_tb;
           $sformatf("%0d symbols named in the receive slot after the resets near a question", named_after(released)));
   endtask
 
+  // ==========================================================================
+  // Test: receive slot cut with its last symbol in the FFT engine
+  // ==========================================================================
+  // Case echo_m96_qam64 of the model, at R = T = 3 and G = 3. Its
+  // modulation differs from the run's, so the change empties the payload
+  // buffer and the first transmit slot carries serials 0 and 1. The receive
+  // slot after it takes them through loopback channel 0, and a sample domain
+  // reset 150 ns after the slot's end cuts it while its last data symbol is
+  // in the FFT engine and has not asked for pass five. The release starts
+  // the next receive slot on a sample edge near that question, which the
+  // case above estimates, moved by the grade's CUT_EDGE_OFFSETS samples.
+  // These are the latest edges at which release 1.1's RTL took the
+  // question into the new slot, found at the ports: one sample later it
+  // came before the slot at 1.125 GHz, and at 1.25 GHz the slot started no
+  // later. The question therefore falls in the slot's first core cycles.
+  // The frame's loopback delay would give the new slot's pilot window part
+  // of a data symbol, so for this slot the delay brings the first transmit
+  // slot again from its pilot, through channel 1, and is restored after
+  // it. The start of the slot after a release can move by a sample with
+  // the phase of the two clocks, so the case checks that the slot started
+  // where placed. The cut symbol must be dropped and counted, and the new
+  // slot's data symbols, equalized with its own pilot, must equal the
+  // model's.
+  localparam int CUT_EDGE_OFFSETS [2] = '{-7, -5};
+
+  task automatic test_cut_slot();
+    real         transmit_time;
+    longint      transmit_cycle;
+    real         receive_start;
+    real         slot_end;
+    real         question;
+    longint      start_edge;
+    real         next_start;
+    int          symbols_before;
+    int          drops_before;
+    int          drops;
+    int          checked_before;
+    int          errors_before;
+    int          offset;
+
+    offset = (core_period < 0.85) ? CUT_EDGE_OFFSETS[1] : CUT_EDGE_OFFSETS[0];
+    restart_case();
+    configure(1, 2, 0, 3, 3, 3, 16, 1'b0);
+    start_traffic();
+    wait_transmit_slot();
+    transmit_time  = u_loop.slot_start_time[u_loop.slots - 1];
+    transmit_cycle = u_loop.slot_start_cycle[u_loop.slots - 1];
+
+    receive_start = transmit_time + SYMBOL_SAMPLES * (cfg_t + cfg_g) * smp_cycle_ns;
+    slot_end      = receive_start + SYMBOL_SAMPLES * cfg_r * smp_cycle_ns;
+    #(receive_start - $realtime);
+    symbols_before = u_sink.symbols;
+    read_counter(REG_RX_DROPS, drops_before);
+    #(slot_end + 150.0 - $realtime);
+    loop_check = 1'b0;
+    smp_rst_n  = 1'b0;
+
+    // Released half a sample before the edge that starts the slot
+    question   = 81 * smp_cycle_ns + (3 + 1084) * core_period;
+    start_edge = transmit_cycle + SYMBOL_SAMPLES * (cfg_t + cfg_g + cfg_r) + longint'($floor(question / smp_cycle_ns)) + offset;
+    #(transmit_time + (start_edge - start_edges - transmit_cycle - 0.5) * smp_cycle_ns - $realtime);
+    smp_rst_n = 1'b1;
+    check(u_loop.cycle == start_edge - start_edges, "cut slot: release not between the planned sample edges");
+
+    loop_delay   = int'(start_edge - transmit_cycle);
+    loop_channel = 1;
+    u_sink.restart();
+    use_case_llrs("echo_m96_qam64", 6, 540);
+    checked_before = u_sink.exact_checked;
+    errors_before  = u_sink.exact_errors;
+
+    // The new slot's outputs are out before its transmit slot
+    wait_transmit_slot();
+    loop_delay   = SYMBOL_SAMPLES * (cfg_t + cfg_g);
+    loop_channel = 0;
+    read_counter(REG_RX_DROPS, drops);
+    $display("cut slot: new slot %0d samples after the cut slot, %0d symbols on m_axis, %0d dropped, %0d compared with the model, %0d LLRs differ",
+             start_edge - transmit_cycle - SYMBOL_SAMPLES * (cfg_t + cfg_g + cfg_r), u_sink.symbols - symbols_before,
+             drops - drops_before, u_sink.exact_checked - checked_before, u_sink.exact_errors - errors_before);
+    check(u_loop.slot_start_cycle[u_loop.slots - 1] - SYMBOL_SAMPLES * (cfg_r + cfg_g) == start_edge,
+          $sformatf("cut slot: new receive slot started %0d samples from its planned edge",
+                    u_loop.slot_start_cycle[u_loop.slots - 1] - SYMBOL_SAMPLES * (cfg_r + cfg_g) - start_edge));
+    check(u_sink.exact_checked - checked_before == cfg_r - 1 && u_sink.exact_errors == errors_before,
+          $sformatf("cut slot: %0d of the new slot's %0d data symbols equal the model's, %0d LLRs differ",
+                    u_sink.exact_checked - checked_before, cfg_r - 1, u_sink.exact_errors - errors_before));
+    check(drops - drops_before == 1,
+          $sformatf("cut slot: RX_DROPS rose by %0d, the cut slot's last symbol must be dropped", drops - drops_before));
+    check(u_sink.symbols - symbols_before == 2 * (cfg_r - 1) - 1,
+          $sformatf("cut slot: %0d symbols on m_axis, %0d expected from the two slots",
+                    u_sink.symbols - symbols_before, 2 * (cfg_r - 1) - 1));
+    vector_symbols = 0;
+
+    // Traffic goes on with the frame's delay
+    next_start = u_loop.slot_start_time[u_loop.slots - 1] + SYMBOL_SAMPLES * (cfg_t + cfg_g) * smp_cycle_ns;
+    loop_check = 1'b1;
+    #(next_start + (cfg_r + 1.5) * SYMBOL_NS - $realtime);
+    check(named_after(next_start) >= cfg_r - 1,
+          $sformatf("cut slot: %0d symbols named in the receive slot after the restored loopback", named_after(next_start)));
+  endtask
+
   // ==========================================================================
   // Test: configuration write in mid-slot
   // ==========================================================================
@@ -1870,62 +1993,124 @@ module julier_bb_tb;
     check(start_count == 0, $sformatf("FIFO_ERRORS %h with backpressure", start_count));
 
     test_residual_saturation();
+    test_deadline_edges();
   endtask
 
   // ==========================================================================
   // Test: transmit deadline with m_axis stalled
   // ==========================================================================
-  // From G x (TWO_SYMBOL_CYCLES / 2) - M/2 - 1,440 core cycles after the
+  // From G x (TWO_SYMBOL_CYCLES / 2) - M/2 - 1,440 - D core cycles after the
   // end of a receive slot, a receive symbol of that slot that has not
   // started its IDFT is dropped whole and counted (interface specification,
   // section 3.2, and baseband specification, section 5.2). TWO_SYMBOL_CYCLES
   // is the core cycles in two symbols of 1,024 samples at 737.28 Msps,
-  // rounded down. At M = 32, QPSK, R = 3, T = 3 and G = 2, m_axis is
-  // stalled from the start of a receive slot, so the first data symbol
-  // holds the LLR path and the second waits for its IDFT. The stall ends
-  // DEADLINE_MARGIN cycles before the deadline in one slot, and the second
-  // symbol must come out, and as many after it in another, where it must be
-  // dropped and counted. The first symbol comes out whole in both.
+  // rounded down, M is the transmit slot's, and D is the receive drain time
+  // of the receive slot's M and modulation. At M = 32, QPSK, R = 3, T = 3
+  // and G = 2, m_axis is stalled from the start of a receive slot, so the
+  // first data symbol holds the LLR path and the second waits for its IDFT.
+  // That IDFT starts at most D - 117 + 1 = 34 cycles after the stall ends
+  // (the rest of the first symbol's unload at full rate, and a cycle for the
+  // registered m_axis_tready). The stall ends DEADLINE_MARGIN cycles before
+  // the deadline in one slot, and the second symbol must come out, and as
+  // many after it in the next, where it must be dropped and counted. The
+  // first symbol comes out whole in both, and the transmit slot after each
+  // opens with its pilot.
   localparam int DEADLINE_MARGIN = 40;
 
-  function automatic int deadline_cycles(int m, int g, real period);
+  // Receive drain time D, from an IDFT start to the release of its result
+  function automatic int drain_cycles(int m, int modulation);
+    case (m)
+      32:      return (modulation == 2) ? 158 : 150;
+      96:      return (modulation == 2) ? 307 : 284;
+      160:     return (modulation == 2) ? 549 : 512;
+      default: return (modulation == 2) ? 1435 : 1328;
+    endcase
+  endfunction
+
+  function automatic int deadline_cycles(int transmit_m, int g, real period, int receive_m, int receive_modulation);
     int two_symbol_cycles;
     two_symbol_cycles = int'($floor(2.0 * 1024.0 / (0.73728 * period)));
-    return (g * two_symbol_cycles) / 2 - m / 2 - 1440;
+    return (g * two_symbol_cycles) / 2 - transmit_m / 2 - 1440 - drain_cycles(receive_m, receive_modulation);
   endfunction
 
+  // Start of the next receive slot that begins at least 100 ns from now
+  task automatic next_receive_start(output real start);
+    start = u_loop.slot_start_time[u_loop.slots - 1] + SYMBOL_SAMPLES * (cfg_t + cfg_g) * smp_cycle_ns;
+    while (start < $realtime + 100.0) begin
+      wait_transmit_slot();
+      start = u_loop.slot_start_time[u_loop.slots - 1] + SYMBOL_SAMPLES * (cfg_t + cfg_g) * smp_cycle_ns;
+    end
+  endtask
+
+  // Counts around one receive slot and the transmit slot after it
+  typedef struct {
+    int symbols;
+    int drops;
+    int underruns;
+    int zero_pilots;
+    int stalls;
+  } slot_counts_t;
+
+  task automatic take_counts(output slot_counts_t counts);
+    logic [31:0] word;
+    counts.symbols     = u_sink.symbols;
+    counts.zero_pilots = u_loop.zero_pilots;
+    counts.stalls      = m_axis_stalls;
+    read_counter(REG_RX_DROPS, counts.drops);
+    reg_read(REG_FIFO_ERRORS, word);
+    counts.underruns = int'(word[31:16]);
+  endtask
+
+  // Counts once the transmit slot after the receive slot has been sent. A
+  // status snapshot is at most 320 ns old in a response.
+  task automatic counts_after_transmit(output slot_counts_t counts);
+    wait_transmit_slot();
+    #(cfg_t * SYMBOL_NS + 400.0);
+    take_counts(counts);
+  endtask
+
+  task automatic check_pilot(slot_counts_t start_counts, slot_counts_t end_counts, string what);
+    check(end_counts.zero_pilots == start_counts.zero_pilots && end_counts.underruns == start_counts.underruns,
+          $sformatf("%s: the transmit slot after it did not open with its pilot (%0d zero pilots, %0d transmit underruns)",
+                    what, end_counts.zero_pilots - start_counts.zero_pilots, end_counts.underruns - start_counts.underruns));
+  endtask
+
+  // Cycles in which a beat waits at m_axis
+  int m_axis_stalls = 0;
+
+  always @(posedge core_clk) begin
+    if (m_axis_tvalid === 1'b1 && m_axis_tready === 1'b0) begin
+      m_axis_stalls++;
+    end
+  end
+
   task automatic test_deadline();
-    int  deadline;
-    real receive_start;
-    real receive_end;
-    int  symbols_before;
-    int  drops_before;
-    int  drops;
-    int  late;
-    string when;
+    int           deadline;
+    int           drain;
+    real          receive_start;
+    real          receive_end;
+    slot_counts_t start_counts;
+    slot_counts_t end_counts;
+    int           late;
+    string        when;
 
     stop_slots();
     sink_ready = 100;
     configure(0, 0, 0, 3, 3, 2, 256, 1'b0);
-    deadline = deadline_cycles(cfg_m, cfg_g, core_period);
+    deadline = deadline_cycles(cfg_m, cfg_g, core_period, cfg_m, cfg_modulation);
+    drain    = drain_cycles(cfg_m, cfg_modulation);
     $display("deadline: %0d core cycles after the end of a receive slot at M = %0d, G = %0d, core_clk %0.4f ns",
              deadline, cfg_m, cfg_g, core_period);
     start_traffic();
+    wait_transmit_slot();
+    loop_check = 1'b1;
 
     for (late = 0; late < 2; late++) begin
-      // A slot without a stall between the two, so that each stalled slot
-      // starts with its pilot on time
-      if (late) begin
-        wait_transmit_slot();
-      end
-      wait_transmit_slot();
-      loop_check = 1'b1;
-      receive_start = u_loop.slot_start_time[u_loop.slots - 1] + (cfg_t + cfg_g) * SYMBOL_NS;
-      receive_end   = receive_start + cfg_r * SYMBOL_NS;
+      next_receive_start(receive_start);
+      receive_end = receive_start + SYMBOL_SAMPLES * cfg_r * smp_cycle_ns;
       #(receive_start - $realtime);
-      sink_stall     = 1'b1;
-      symbols_before = u_sink.symbols;
-      read_counter(REG_RX_DROPS, drops_before);
+      sink_stall = 1'b1;
+      take_counts(start_counts);
       #(receive_end + (deadline + (late ? DEADLINE_MARGIN : -DEADLINE_MARGIN)) * core_period - $realtime);
       sink_stall = 1'b0;
       if (late) begin
@@ -1933,21 +2118,186 @@ module julier_bb_tb;
       end else begin
         when = "before";
       end
-      wait_symbols(2);
-      read_counter(REG_RX_DROPS, drops);
+      counts_after_transmit(end_counts);
       $display("deadline: stall ended %0d cycles %s the deadline: %0d symbols on m_axis, %0d dropped",
-               DEADLINE_MARGIN, when, u_sink.symbols - symbols_before, drops - drops_before);
-      check(u_sink.symbols - symbols_before == (late ? cfg_r - 2 : cfg_r - 1),
+               DEADLINE_MARGIN, when, end_counts.symbols - start_counts.symbols, end_counts.drops - start_counts.drops);
+      check(end_counts.symbols - start_counts.symbols == (late ? cfg_r - 2 : cfg_r - 1),
             $sformatf("stall ended %0d cycles %s the transmit deadline: %0d receive symbols on m_axis, %0d expected",
-                      DEADLINE_MARGIN, when, u_sink.symbols - symbols_before,
+                      DEADLINE_MARGIN, when, end_counts.symbols - start_counts.symbols,
                       late ? cfg_r - 2 : cfg_r - 1));
-      check(drops - drops_before == (late ? 1 : 0),
+      check(end_counts.drops - start_counts.drops == (late ? 1 : 0),
             $sformatf("stall ended %0d cycles %s the transmit deadline: RX_DROPS rose by %0d, %0d expected",
-                      DEADLINE_MARGIN, when, drops - drops_before, late ? 1 : 0));
+                      DEADLINE_MARGIN, when, end_counts.drops - start_counts.drops, late ? 1 : 0));
+      check_pilot(start_counts, end_counts, $sformatf("stall ended %0d cycles %s the transmit deadline", DEADLINE_MARGIN, when));
     end
+
+    // A few cycles each side of the deadline, then inside the band in
+    // which release 1.1, whose deadline came D cycles later, let the symbol
+    // go on and delayed the pilot
+    place_last_symbol(-3, placing_stall(-3, deadline, cfg_m, cfg_modulation, core_period), "deadline at M = 32");
+    place_last_symbol(3, placing_stall(3, deadline, cfg_m, cfg_modulation, core_period), "deadline at M = 32");
+    place_last_symbol(drain - 30, placing_stall(drain - 30, deadline, cfg_m, cfg_modulation, core_period), "deadline at M = 32");
     check(u_sink.length_errors == 0, "receive symbols of the wrong length around the transmit deadline");
   endtask
 
+  // ==========================================================================
+  // Test: last receive symbol placed against the transmit deadline
+  // ==========================================================================
+  // With m_axis stalled from the start of a receive slot of R = 3, the first
+  // data symbol holds the DFT result and the second waits for its IDFT until
+  // the first one's release. The first symbol starts its IDFT a symbol
+  // period before the second one's natural start, and each cycle in which
+  // its beat waits at m_axis delays its release by one. The natural start,
+  // in core cycles after the receive slot end with m_axis_tready high, is
+  // the bench's measured figure at 1.125 GHz (1,500 at M = 32, 1,503 at
+  // M = 480), moved by the 81 samples of the receive path at another core
+  // period. The core counts the deadline from its view of the slot end,
+  // which the phase synchronizer gives PHASE_CROSSING cycles after the
+  // port. At QPSK the demapper reads ahead of a waiting beat, so the
+  // release comes QPSK_READ_AHEAD cycles sooner (measured at the ports, the
+  // same at both grades). The placement then holds to within two cycles,
+  // and the cases at the edge keep 3 cycles from the deadline.
+  localparam real PHASE_CROSSING  = 2.5;
+  localparam int  QPSK_READ_AHEAD = 3;
+
+  function automatic real natural_idft_start(int m, real period);
+    return ((m == 480) ? 1503.0 : 1500.0) + 81.0 * smp_cycle_ns * (1.0 / period - 1.0 / CORE_GRADES[0]);
+  endfunction
+
+  // Cycles that the first data symbol's beat must wait for the second
+  // symbol's IDFT to start place cycles after the deadline
+  function automatic int placing_stall(int place, int deadline, int m, int modulation, real period);
+    real previous_start;
+    previous_start = natural_idft_start(m, period) - SYMBOL_SAMPLES * smp_cycle_ns / period;
+    return int'(deadline + place + PHASE_CROSSING - drain_cycles(m, modulation) - previous_start) +
+           ((modulation == 0) ? QPSK_READ_AHEAD : 0);
+  endfunction
+
+  // One receive slot with m_axis stalled from its start until the first
+  // data symbol has waited stall cycles. A symbol placed after the deadline
+  // must be dropped and counted, one placed at it or before must come out,
+  // and the transmit slot after it must open with its pilot. With change
+  // set, SYMBOL is written in the slot, so that the copy at its end gives
+  // the transmit slot other settings than the receive slot's.
+  task automatic place_last_symbol(int place, int stall, string what, bit change = 1'b0,
+                                   logic [31:0] symbol = '0);
+    real          receive_start;
+    real          limit;
+    slot_counts_t start_counts;
+    slot_counts_t end_counts;
+    int           out;
+    int           dropped;
+
+    next_receive_start(receive_start);
+    #(receive_start - $realtime);
+    sink_stall = 1'b1;
+    take_counts(start_counts);
+    if (change) begin
+      reg_set(REG_SYMBOL, symbol);
+    end
+    limit = $realtime + (cfg_r + cfg_g) * SYMBOL_NS;
+    while (m_axis_stalls - start_counts.stalls < stall - 1 && $realtime < limit) @(negedge core_clk);
+    sink_stall = 1'b0;
+    counts_after_transmit(end_counts);
+
+    out     = end_counts.symbols - start_counts.symbols;
+    dropped = end_counts.drops - start_counts.drops;
+    $display("%s: IDFT start placed %0d cycles from the deadline, stall of %0d cycles: %0d symbols on m_axis, %0d dropped",
+             what, place, end_counts.stalls - start_counts.stalls, out, dropped);
+    check(end_counts.stalls - start_counts.stalls == stall,
+          $sformatf("%s: m_axis stalled %0d cycles, %0d placed", what, end_counts.stalls - start_counts.stalls, stall));
+    check(out + dropped == cfg_r - 1,
+          $sformatf("%s, IDFT start %0d cycles from the deadline: %0d of %0d data symbols on m_axis or counted in RX_DROPS",
+                    what, place, out + dropped, cfg_r - 1));
+    check(dropped == ((place > 0) ? 1 : 0),
+          $sformatf("%s, IDFT start %0d cycles from the deadline: RX_DROPS rose by %0d, %0d expected",
+                    what, place, dropped, (place > 0) ? 1 : 0));
+    check_pilot(start_counts, end_counts, $sformatf("%s, IDFT start %0d cycles from the deadline", what, place));
+  endtask
+
+  // Stall of the last data symbol itself, from its first beat. A symbol
+  // whose IDFT started k cycles before the deadline absorbs a stall of
+  // M/2 + 67 + k cycles at 1.125 GHz and M/2 + 64 + k at 1.25 GHz, where M is
+  // the transmit slot's. A longer one makes the pilot late, and the
+  // transmit slot of the pilot alone sends zeros in all its cycles.
+  task automatic stall_last_symbol(int stall, bit late, string what);
+    real          receive_start;
+    real          limit;
+    slot_counts_t start_counts;
+    slot_counts_t end_counts;
+    int           stalls;
+
+    next_receive_start(receive_start);
+    #(receive_start - $realtime);
+    take_counts(start_counts);
+    limit = $realtime + (cfg_r + cfg_g) * SYMBOL_NS;
+    while (u_sink.symbols == start_counts.symbols && $realtime < limit) @(posedge core_clk);
+    sink_stall = 1'b1;
+    stalls = m_axis_stalls;
+    while (m_axis_stalls - stalls < stall - 1 && $realtime < limit) @(negedge core_clk);
+    sink_stall = 1'b0;
+    counts_after_transmit(end_counts);
+
+    $display("%s: last symbol stalled %0d cycles: %0d symbols on m_axis, %0d dropped, %0d zero pilots, %0d transmit underruns",
+             what, m_axis_stalls - stalls, end_counts.symbols - start_counts.symbols, end_counts.drops - start_counts.drops,
+             end_counts.zero_pilots - start_counts.zero_pilots, end_counts.underruns - start_counts.underruns);
+    check(m_axis_stalls - stalls == stall,
+          $sformatf("%s: last symbol stalled %0d cycles, %0d placed", what, m_axis_stalls - stalls, stall));
+    check(end_counts.symbols - start_counts.symbols == cfg_r - 1 && end_counts.drops == start_counts.drops,
+          $sformatf("%s: %0d data symbols on m_axis and %0d dropped, %0d expected on m_axis", what,
+                    end_counts.symbols - start_counts.symbols, end_counts.drops - start_counts.drops, cfg_r - 1));
+    if (late) begin
+      check(end_counts.zero_pilots - start_counts.zero_pilots == 1 &&
+            end_counts.underruns - start_counts.underruns == SYMBOL_SAMPLES * cfg_t,
+            $sformatf("%s: %0d zero pilots and %0d transmit underruns, a late pilot gives 1 and %0d", what,
+                      end_counts.zero_pilots - start_counts.zero_pilots, end_counts.underruns - start_counts.underruns,
+                      SYMBOL_SAMPLES * cfg_t));
+    end else begin
+      check_pilot(start_counts, end_counts, what);
+    end
+  endtask
+
+  // M = 480 and 64-QAM in slots of R = 3, T = 1 and G = 3, whose transmit
+  // slots hold the pilot alone and take no payload
+  task automatic test_deadline_edges();
+    int deadline;
+    int drain;
+    int absorbed;
+
+    stop_slots();
+    sink_ready = 100;
+    configure(3, 2, 0, 3, 1, 3, 256, 1'b0);
+    deadline = deadline_cycles(cfg_m, cfg_g, core_period, cfg_m, cfg_modulation);
+    drain    = drain_cycles(cfg_m, cfg_modulation);
+    $display("deadline: %0d core cycles after the end of a receive slot at M = %0d, G = %0d", deadline, cfg_m, cfg_g);
+    start_slots();
+    wait_transmit_slot();
+
+    // Each side of the deadline, and inside release 1.1's band
+    place_last_symbol(-3, placing_stall(-3, deadline, cfg_m, cfg_modulation, core_period), "deadline at M = 480");
+    place_last_symbol(3, placing_stall(3, deadline, cfg_m, cfg_modulation, core_period), "deadline at M = 480");
+    place_last_symbol(drain - 100, placing_stall(drain - 100, deadline, cfg_m, cfg_modulation, core_period),
+                      "deadline at M = 480");
+
+    // The last symbol at its natural start, stalled just short of and just
+    // past what it absorbs. The 8 cycles cover the 3 by which the clock
+    // crossing moves the edge and the error of the natural start.
+    absorbed = cfg_m / 2 + ((core_period < 0.85) ? 64 : 67) +
+               int'(deadline - natural_idft_start(cfg_m, core_period));
+    stall_last_symbol(absorbed - 8, 1'b0, $sformatf("stall of the last symbol, %0d cycles absorbed", absorbed));
+    stall_last_symbol(absorbed + 8, 1'b1, $sformatf("stall of the last symbol, %0d cycles absorbed", absorbed));
+
+    // Transmit slot at M = 32 and QPSK after a receive slot at M = 480 and
+    // 64-QAM. The copy at the receive slot's end puts M = 32 in the shadow,
+    // while the deadline must still hold the receive slot's D of 1,435
+    // cycles and not the 150 of M = 32 and QPSK. The symbol placed 200
+    // cycles late would delay the pilot if it went on.
+    deadline = deadline_cycles(32, cfg_g, core_period, cfg_m, cfg_modulation);
+    place_last_symbol(200, placing_stall(200, deadline, cfg_m, cfg_modulation, core_period),
+                      "deadline after a copy of M = 32 and QPSK", 1'b1,
+                      symbol_value(32, 0, 0, pattern_words[table_entry(0, 0, 7)]));
+  endtask
+
   // ==========================================================================
   // Test: QPSK with a random m_axis_tready
   // ==========================================================================
@@ -2328,6 +2678,9 @@ module julier_bb_tb;
       $readmemh("tests/cases/level3_m480_qam64/llr.hex", case_llrs, 12 * 900, 12 * 900 + 3 * 2700 - 1);
       $readmemh("tests/cases/level3_k512_m480_qam16/llr.hex", case_llrs, 12 * 900 + 3 * 2700, 12 * 900 + 3 * 2700 + 3 * 1800 - 1);
     end
+    if (test_name == "reset_smp") begin
+      $readmemh("tests/cases/echo_m96_qam64/llr.hex", case_llrs, 0, 6 * 540 - 1);
+    end
     if (test_name == "delay") begin
       $readmemh("tests/cases/delay4_m480_qpsk/llr.hex", case_llrs, 0, 3 * 900 - 1);
       $readmemh("tests/cases/delay2_m480_qam16/llr.hex", case_llrs, 3 * 900, 3 * 900 + 3 * 1800 - 1);
diff --git a/tb/tb_loopback.sv b/tb/tb_loopback.sv
index bac800c..6cb4c94 100644
--- a/tb/tb_loopback.sv
+++ b/tb/tb_loopback.sv
@@ -33,6 +33,7 @@ module tb_loopback
   longint cycle;
   int     slots;
   real    slot_start_time [256];
+  longint slot_start_cycle [256];
   int     zero_symbols;
   int     data_symbols;
   int     zero_pilots;
@@ -175,7 +176,8 @@ module tb_loopback
       end
       previous_start = check_timeline ? cycle : -1;
       if (slots < 256) begin
-        slot_start_time[slots] = $realtime;
+        slot_start_time[slots]  = $realtime;
+        slot_start_cycle[slots] = cycle;
       end
       slots++;
       position    = 0;
