diff --git a/tb/julier_bb_tb.sv b/tb/julier_bb_tb.sv
index 2f44444..c37ad52 100644
--- a/tb/julier_bb_tb.sv
+++ b/tb/julier_bb_tb.sv
@@ -1527,9 +1527,95 @@ module julier_bb_tb;
       check(u_sink.cut_by_reset == 0, "receive symbol cut by a sample domain reset");
       check(held_resets >= stepped / 2,
             $sformatf("only %0d of %0d sample domain resets met a waiting m_axis beat", held_resets, stepped));
+      test_question_at_slot_start();
     end
   endtask
 
+  // ==========================================================================
+  // Test: receive slot that starts in the cycle of a pass-five question
+  // ==========================================================================
+  // The FFT engine asks whether a receive symbol goes on to pass five
+  // 1,084 cycles after the symbol's last sample is in its memory, and that
+  // sample reaches the memory 81 samples and 3 core cycles after the port
+  // (baseband specification, sections 3.4 and 5.3). A sample domain reset
+  // after a receive slot restarts the timeline with a receive slot, so its
+  // release sets the cycle in which the next slot begins. Each reset below
+  // follows the receive slot that the last one started and is released so
+  // that the next slot begins near the question of that slot's data
+  // symbol, half a core cycle later each time, from 28 cycles before the
+  // question that those figures give to 4 cycles before it, which covers
+  // the pipeline latencies that the specification leaves out. The core and
+  // sample clocks drift against each other from reset to reset, so each
+  // core cycle is met at more than one phase. Every data symbol of these
+  // slots must come out on m_axis or be counted in RX_DROPS, and traffic
+  // must go on.
+  task automatic test_question_at_slot_start();
+    localparam int STEPS = 49;
+    real         slot_end;
+    real         released;
+    real         start_latency;
+    real         question;
+    real         offset;
+    int          symbols_before;
+    int          drops_before;
+    int          drops;
+    int          data_symbols;
+    int          answered;
+    int          attempt;
+
+    // Start latency of the timeline after a release, from the transmit slot
+    // of the restarted frame
+    loop_check = 1'b0;
+    sink_stall = 1'b0;
+    wait_transmit_slot();
+    slot_end = u_loop.slot_start_time[u_loop.slots - 1] + (cfg_t + cfg_g + cfg_r) * SYMBOL_NS;
+    #(slot_end + 150.0 - $realtime);
+    smp_rst_n = 1'b0;
+    #(RESET_NS);
+    smp_rst_n = 1'b1;
+    released = $realtime;
+    wait_transmit_slot();
+    start_latency = u_loop.slot_start_time[u_loop.slots - 1] - (cfg_r + cfg_g) * SYMBOL_NS - released;
+    question = 81 * SMP_PERIOD + (3 + 1084) * core_period;
+    $display("question: receive slot starts %0.1f ns after a release, question expected %0.1f ns after the slot end",
+             start_latency, question);
+
+    // The next receive slot carries the transmit slot just seen
+    slot_end = u_loop.slot_start_time[u_loop.slots - 1] + (cfg_t + cfg_g + cfg_r) * SYMBOL_NS;
+    symbols_before = u_sink.symbols;
+    read_counter(REG_RX_DROPS, drops_before);
+    data_symbols = 0;
+    for (attempt = 0; attempt < STEPS; attempt++) begin
+      offset = question - start_latency + (attempt - 56) * 0.5 * core_period;
+      #(slot_end + 150.0 - $realtime);
+      smp_rst_n = 1'b0;
+      #(slot_end + offset - $realtime);
+      smp_rst_n = 1'b1;
+      released  = $realtime;
+      data_symbols += cfg_r - 1;
+      slot_end = released + start_latency + cfg_r * SYMBOL_NS;
+    end
+    data_symbols += cfg_r - 1;
+
+    // Outputs of the last slot, before the next receive slot
+    #(slot_end + 3 * SYMBOL_NS - $realtime);
+    read_counter(REG_RX_DROPS, drops);
+    answered = u_sink.symbols - symbols_before + drops - drops_before;
+    $display("question: %0d sample resets, %0d receive data symbols, %0d on m_axis, %0d counted in RX_DROPS",
+             STEPS, data_symbols, u_sink.symbols - symbols_before, drops - drops_before);
+    check(answered == data_symbols,
+          $sformatf("%0d receive data symbols in slots that began near a pass-five question, %0d on m_axis or counted in RX_DROPS",
+                    data_symbols, answered));
+
+    // Traffic goes on after the resets
+    wait_transmit_slot();
+    loop_check = 1'b1;
+    released = $realtime + (cfg_t + cfg_g) * SYMBOL_NS;
+    wait_symbols(cfg_t + cfg_g + cfg_r + 4);
+    check(named_after(released) >= cfg_r - 1,
+          $sformatf("%0d symbols named in the receive slot after the resets near a question", named_after(released)));
+  endtask
+
   // ==========================================================================
   // Test: configuration write in mid-slot
   // ==========================================================================
@@ -1786,6 +1872,112 @@ module julier_bb_tb;
     test_residual_saturation();
   endtask
 
+  // ==========================================================================
+  // Test: transmit deadline with m_axis stalled
+  // ==========================================================================
+  // From G x (TWO_SYMBOL_CYCLES / 2) - M/2 - 1,440 core cycles after the
+  // end of a receive slot, a receive symbol of that slot that has not
+  // started its IDFT is dropped whole and counted (interface specification,
+  // section 3.2, and baseband specification, section 5.2). TWO_SYMBOL_CYCLES
+  // is the core cycles in two symbols of 1,024 samples at 737.28 Msps,
+  // rounded down. At M = 32, QPSK, R = 3, T = 3 and G = 2, m_axis is
+  // stalled from the start of a receive slot, so the first data symbol
+  // holds the LLR path and the second waits for its IDFT. The stall ends
+  // DEADLINE_MARGIN cycles before the deadline in one slot, and the second
+  // symbol must come out, and as many after it in another, where it must be
+  // dropped and counted. The first symbol comes out whole in both.
+  localparam int DEADLINE_MARGIN = 40;
+
+  function automatic int deadline_cycles(int m, int g, real period);
+    int two_symbol_cycles;
+    two_symbol_cycles = int'($floor(2.0 * 1024.0 / (0.73728 * period)));
+    return (g * two_symbol_cycles) / 2 - m / 2 - 1440;
+  endfunction
+
+  task automatic test_deadline();
+    int  deadline;
+    real receive_start;
+    real receive_end;
+    int  symbols_before;
+    int  drops_before;
+    int  drops;
+    int  late;
+    string when;
+
+    stop_slots();
+    sink_ready = 100;
+    configure(0, 0, 0, 3, 3, 2, 256, 1'b0);
+    deadline = deadline_cycles(cfg_m, cfg_g, core_period);
+    $display("deadline: %0d core cycles after the end of a receive slot at M = %0d, G = %0d, core_clk %0.4f ns",
+             deadline, cfg_m, cfg_g, core_period);
+    start_traffic();
+
+    for (late = 0; late < 2; late++) begin
+      // A slot without a stall between the two, so that each stalled slot
+      // starts with its pilot on time
+      if (late) begin
+        wait_transmit_slot();
+      end
+      wait_transmit_slot();
+      loop_check = 1'b1;
+      receive_start = u_loop.slot_start_time[u_loop.slots - 1] + (cfg_t + cfg_g) * SYMBOL_NS;
+      receive_end   = receive_start + cfg_r * SYMBOL_NS;
+      #(receive_start - $realtime);
+      sink_stall     = 1'b1;
+      symbols_before = u_sink.symbols;
+      read_counter(REG_RX_DROPS, drops_before);
+      #(receive_end + (deadline + (late ? DEADLINE_MARGIN : -DEADLINE_MARGIN)) * core_period - $realtime);
+      sink_stall = 1'b0;
+      if (late) begin
+        when = "after";
+      end else begin
+        when = "before";
+      end
+      wait_symbols(2);
+      read_counter(REG_RX_DROPS, drops);
+      $display("deadline: stall ended %0d cycles %s the deadline: %0d symbols on m_axis, %0d dropped",
+               DEADLINE_MARGIN, when, u_sink.symbols - symbols_before, drops - drops_before);
+      check(u_sink.symbols - symbols_before == (late ? cfg_r - 2 : cfg_r - 1),
+            $sformatf("stall ended %0d cycles %s the transmit deadline: %0d receive symbols on m_axis, %0d expected",
+                      DEADLINE_MARGIN, when, u_sink.symbols - symbols_before,
+                      late ? cfg_r - 2 : cfg_r - 1));
+      check(drops - drops_before == (late ? 1 : 0),
+            $sformatf("stall ended %0d cycles %s the transmit deadline: RX_DROPS rose by %0d, %0d expected",
+                      DEADLINE_MARGIN, when, drops - drops_before, late ? 1 : 0));
+    end
+    check(u_sink.length_errors == 0, "receive symbols of the wrong length around the transmit deadline");
+  endtask
+
+  // ==========================================================================
+  // Test: QPSK with a random m_axis_tready
+  // ==========================================================================
+  // At QPSK a demapper word holds fewer LLRs than a beat, so a stall
+  // empties the packer within a few cycles. Every symbol must still end
+  // with m_axis_tlast on its own last beat, with its full length.
+  task automatic test_random_ready();
+    int start_count;
+    int start_symbols;
+
+    stop_slots();
+    configure(1, 0, 1, 3, 3, 3, 256, 1'b0);
+    sink_ready = 50;
+    start_count   = u_sink.matched;
+    start_symbols = u_sink.symbols;
+    start_traffic();
+    wait_transmit_slot();
+    loop_check = 1'b1;
+    wait_matched(start_count + 4, 40, "QPSK with a random m_axis_tready");
+    $display("random ready: %0d QPSK symbols at M = 96 named, %0d on m_axis", u_sink.matched - start_count,
+             u_sink.symbols - start_symbols);
+    for (int index = start_symbols; index < u_sink.symbols && index < MAX_HISTORY; index++) begin
+      check(u_sink.history_llrs[index] == source_llrs,
+            $sformatf("receive symbol %0d of %0d LLRs with a random m_axis_tready, QPSK at M = 96 gives %0d",
+                      index, u_sink.history_llrs[index], source_llrs));
+    end
+    check(u_sink.bit_errors == 0, "LLR sign errors with a random m_axis_tready");
+    sink_ready = 100;
+  endtask
+
   // ==========================================================================
   // Test: unique words replaced while their user runs
   // ==========================================================================
@@ -1943,6 +2135,149 @@ module julier_bb_tb;
     reg_expect(REG_FIFO_ERRORS, 32'h0, "FIFO_ERRORS after its clear");
     ring_idle(64);
     reg_expect(REG_FIFO_ERRORS, 32'h0, "FIFO_ERRORS after its clear has crossed");
+
+    test_reset_fifo_errors();
+    test_deadline();
+    test_random_ready();
+  endtask
+
+  // ==========================================================================
+  // Test: FIFO_ERRORS across a sample domain reset
+  // ==========================================================================
+  // With R = 0 and G = 0 the transmit slot opens right after the release
+  // with an empty transmit FIFO, so every slot cycle sends a zero sample
+  // and counts a transmit underrun until a symbol arrives (interface
+  // specification, sections 4.1 and 4.2). A burst of FIFO_ERRORS reads on
+  // consecutive ring cycles spans the release. The first read that shows a
+  // snapshot taken after the release may hold only underruns that came after
+  // the release, at most one for each zero sample seen at cnv_tx from the
+  // release to its response. The same reset with a FIFO_ERRORS clear
+  // written while the sample domain is in reset, released at the same
+  // ring_clk phase, carries the clear with the first snapshot request
+  // after the release (section 6.5), so that snapshot reads 0.
+  localparam int BURST_READS = 32;
+
+  longint tx_zero_samples = 0;
+
+  always @(posedge smp_clk) begin
+    if (cnv_tx_en === 1'b1 && cnv_tx_data === 32'h0) begin
+      tx_zero_samples++;
+    end
+  end
+
+  task automatic reset_with_reads(bit clear, output logic [31:0] values [BURST_READS],
+                                  output real times [BURST_READS], output longint zeros [BURST_READS],
+                                  output real released);
+    logic [31:0] value;
+    logic [47:0] frame;
+    longint      zeros_seen [BURST_READS];
+    longint      zeros_at_release;
+    real         edge_zero;
+    int          count;
+
+    @(posedge ring_clk);
+    edge_zero = $realtime;
+    #(2.0);
+    smp_rst_n = 1'b0;
+    fork
+      begin
+        #(edge_zero + 32 * RING_PERIOD + 2.0 - $realtime);
+        smp_rst_n        = 1'b1;
+        released         = $realtime;
+        zeros_at_release = tx_zero_samples;
+      end
+      begin
+        if (clear) begin
+          reg_write(REG_FIFO_ERRORS, 32'h0, value);
+          check(value == 32'h0, $sformatf("FIFO_ERRORS clear during a sample domain reset answered %h", value));
+          check($realtime < edge_zero + 16 * RING_PERIOD, "FIFO_ERRORS clear not answered within 16 ring cycles");
+        end
+        #(edge_zero + 16 * RING_PERIOD + 1.0 - $realtime);
+        while (ring_lock) @(posedge ring_clk);
+        ring_lock = 1'b1;
+        check(ring_frames.size() == 0, "ring frame waiting before the read burst");
+        for (int index = 0; index < BURST_READS; index++) begin
+          send_frame(CMD_READ, 6'd0, REG_FIFO_ERRORS, 32'h0, 0, 0);
+        end
+        count = 0;
+        for (int cycle = 0; cycle < 40 * BURST_READS && count < BURST_READS; cycle++) begin
+          @(posedge ring_clk);
+          while (ring_frames.size() != 0 && count < BURST_READS) begin
+            frame             = ring_frames.pop_front();
+            values[count]     = frame[31:0];
+            times[count]      = $realtime;
+            zeros_seen[count] = tx_zero_samples;
+            check(frame[47:32] == {CMD_RESPONSE, 6'd0, REG_FIFO_ERRORS},
+                  $sformatf("ring frame %h in a burst of FIFO_ERRORS reads", frame));
+            count++;
+          end
+        end
+        ring_lock = 1'b0;
+        check(count == BURST_READS, $sformatf("%0d of %0d reads of a burst answered", count, BURST_READS));
+      end
+    join
+
+    for (int index = 0; index < BURST_READS; index++) begin
+      zeros[index] = (times[index] > released) ? zeros_seen[index] - zeros_at_release : 0;
+    end
+    check(times[0] < released, "the read burst began after the release");
+  endtask
+
+  task automatic test_reset_fifo_errors();
+    logic [31:0] values [BURST_READS];
+    real         times [BURST_READS];
+    longint      zeros [BURST_READS];
+    real         offsets [BURST_READS];
+    real         released;
+    int          first;
+
+    stop_slots();
+    configure(1, 0, 1, 0, 2, 0, 256, 1'b0);
+    start_traffic();
+    wait_transmit_slot();
+    wait_transmit_slot();
+
+    // No clear: underruns after the release
+    reset_with_reads(1'b0, values, times, zeros, released);
+    first = -1;
+    for (int index = 1; index < BURST_READS; index++) begin
+      offsets[index] = times[index] - released;
+      if (first < 0 && times[index] > released && values[index] !== values[0]) begin
+        first = index;
+      end
+    end
+    check(first > 0, "FIFO_ERRORS never changed after a sample domain reset");
+    if (first > 0) begin
+      $display("fifo_errors: first snapshot after a sample domain reset, R = 0 and G = 0: FIFO_ERRORS %h, read %0.1f ns after the release, %0d zero samples at cnv_tx from the release to the response (%0d to the read before it)",
+               values[first], offsets[first], zeros[first], zeros[first - 1]);
+      check(values[first][15:0] == 16'h0, $sformatf("%0d receive overflows with R = 0", values[first][15:0]));
+      check(values[first][31:16] > 0, "no transmit underrun in the first snapshot after the release");
+      for (int index = first; index < BURST_READS; index++) begin
+        check(longint'(values[index][31:16]) <= zeros[index],
+              $sformatf("FIFO_ERRORS[31:16] %0d at %0.1f ns after a release, only %0d zero samples sent since",
+                        values[index][31:16], offsets[index], zeros[index]));
+      end
+    end
+
+    // FIFO_ERRORS cleared during the reset: the first snapshot after the
+    // release carries the clear
+    wait_transmit_slot();
+    wait_transmit_slot();
+    reset_with_reads(1'b1, values, times, zeros, released);
+    for (int index = 0; index < BURST_READS; index++) begin
+      check(longint'(values[index][31:16]) <= zeros[index],
+            $sformatf("FIFO_ERRORS[31:16] %0d at %0.1f ns after a release with a clear, only %0d zero samples sent since",
+                      values[index][31:16], times[index] - released, zeros[index]));
+    end
+    if (first > 0) begin
+      check(times[first] - released > offsets[first] - 0.1 && times[first] - released < offsets[first] + 0.1,
+            "FIFO_ERRORS reads of the two bursts at different ring cycles");
+      $display("fifo_errors: with a clear during the reset, FIFO_ERRORS %h at %0.1f ns after the release",
+               values[first], times[first] - released);
+      check(values[first] == 32'h0,
+            $sformatf("FIFO_ERRORS %h in the first snapshot after a sample domain reset during which it was cleared",
+                      values[first]));
+    end
   endtask
 
   // ==========================================================================
@@ -2065,7 +2400,7 @@ module julier_bb_tb;
   // ==========================================================================
   initial begin
     wait (phases_set);
-    #((test_name == "modes") ? 700_000.0 : 400_000.0);
+    #((test_name == "modes" || test_name == "reset_smp") ? 700_000.0 : 400_000.0);
     fail("watchdog: the test did not end in time");
     finish_bench();
   end
diff --git a/tb/run_bench.sh b/tb/run_bench.sh
index 34b60cb..4158555 100755
--- a/tb/run_bench.sh
+++ b/tb/run_bench.sh
@@ -3,9 +3,10 @@
 # run_bench.sh  Builds the top-level testbench in Verilator and runs it
 # =============================================================================
 # Run from anywhere: tb/run_bench.sh. DESIGN may name other design sources,
-# and BENCH_PERIOD_NS the core_clk period in ns (the bench's default, the
-# 1.125 GHz grade, if unset), added last to every run as the sign-off
-# command does.
+# BENCH_DEFINES the design's defines as NAME=VALUE words (a grade's, as its
+# design description gives them), and BENCH_PERIOD_NS the core_clk period
+# in ns (the bench's default, the 1.125 GHz grade, if unset), added last to
+# every run as the sign-off command does.
 set -u
 
 root=$(cd "$(dirname "$0")/.." && pwd)
@@ -23,8 +24,13 @@ if [ -z "${DESIGN:-}" ]; then
 fi
 
 # Build
+defines=""
+for define in ${BENCH_DEFINES:-}; do
+  defines="$defines -D$define"
+done
+[ -z "$defines" ] || echo "defines$defines"
 verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 2 \
-  --top-module julier_bb_tb --Mdir "$build/obj" -o julier_bb_tb \
+  --top-module julier_bb_tb --Mdir "$build/obj" -o julier_bb_tb $defines \
   $DESIGN -f tb/files.f > "$build/build.log" 2>&1
 if [ $? -ne 0 ]; then
   tail -30 "$build/build.log"
