diff --git a/rtl/fft_engine.sv b/rtl/fft_engine.sv
index c4b5c19..60a3d77 100644
--- a/rtl/fft_engine.sv
+++ b/rtl/fft_engine.sv
@@ -42,6 +42,7 @@ module fft_engine (
   input  logic         rx_drop,
   input  logic         rx_pilot,
   output logic         rx_lost,
+  output logic         rx_started,
 
   // Demapped bins to the equalizer
   output logic         fd_valid,
@@ -443,6 +444,10 @@ module fft_engine (
   assign busy = tx_pending || (state != STATE_IDLE);
   assign idle = !busy && (free_count == 2'd3);
 
+  // A receive symbol's collection starts in a free memory; u_slot counts
+  // the started symbols that have not asked the pass-five question yet
+  assign rx_started = allocate_take;
+
   // Pass five question
   always_ff @(posedge clk) begin
     if (!rst_n) begin
diff --git a/rtl/julier_bb.sv b/rtl/julier_bb.sv
index bf82dec..ba655ea 100644
--- a/rtl/julier_bb.sv
+++ b/rtl/julier_bb.sv
@@ -300,6 +300,7 @@ module julier_bb
   logic        fft_rx_drop;
   logic        fft_rx_pilot;
   logic        fft_rx_lost;
+  logic        fft_rx_started;
   logic        eq_busy;
   logic        eq_done;
   logic        demap_start;
@@ -437,6 +438,7 @@ module julier_bb
     .fft_rx_drop        (fft_rx_drop),
     .fft_rx_pilot       (fft_rx_pilot),
     .fft_rx_lost        (fft_rx_lost),
+    .fft_rx_started     (fft_rx_started),
     .eq_busy            (eq_busy),
     .eq_done            (eq_done),
     .demap_start        (demap_start),
@@ -561,6 +563,7 @@ module julier_bb
     .rx_drop          (fft_rx_drop),
     .rx_pilot         (fft_rx_pilot),
     .rx_lost          (fft_rx_lost),
+    .rx_started       (fft_rx_started),
     .fd_valid         (fd_valid),
     .fd_addr          (fd_addr),
     .fd_data          (fd_data),
diff --git a/rtl/slot_seq.sv b/rtl/slot_seq.sv
index 367cd4e..68f443a 100644
--- a/rtl/slot_seq.sv
+++ b/rtl/slot_seq.sv
@@ -103,6 +103,7 @@ module slot_seq
   output logic                   fft_rx_drop,
   output logic                   fft_rx_pilot,
   input  logic                   fft_rx_lost,
+  input  logic                   fft_rx_started,
 
   // Equalizer
   input  logic                   eq_busy,
@@ -352,6 +353,10 @@ module slot_seq
   logic [7:0] engine_rx_symbols;
   logic       rx_yield;
   logic       rx_yield_drop;
+  logic [1:0] rx_unasked;
+  logic [1:0] rx_unasked_next;
+  logic [1:0] rx_stale;
+  logic       rx_stale_ask;
 
   // A receive symbol goes on to pass five only if the DFT load memory is free
   // and no earlier symbol still waits there for the demapper to release the
@@ -361,7 +366,7 @@ module slot_seq
   assign rx_count_now  = receive_begin ? 8'd0 : rx_count;
   assign rx_pilot_next = rx_count_now == 8'd0;
   assign rx_room       = dft_load_free && !rx_loaded && !rx_yield && (rx_count_now < engine_rx_symbols);
-  assign rx_drop_asked = fft_rx_ask && !rx_pilot_next && !rx_room;
+  assign rx_drop_asked = rx_stale_ask || (fft_rx_ask && !rx_pilot_next && !rx_room);
   assign rx_idft_start = rx_equalized && !dft_busy && !dft_start && !llr_active && !rx_yield;
   assign rx_yield_drop = rx_equalized && rx_yield;
 
@@ -378,7 +383,11 @@ module slot_seq
       fft_rx_go   <= 1'b0;
       fft_rx_drop <= 1'b0;
 
-      if (fft_rx_ask) begin
+      if (rx_stale_ask) begin
+        fft_rx_drop <= 1'b1;
+      end
+
+      if (fft_rx_ask && !rx_stale_ask) begin
         if (rx_count_now != 8'hFF) begin
           rx_count <= rx_count_now + 8'd1;
         end
@@ -413,6 +422,36 @@ module slot_seq
     end
   end
 
+  // Symbols of a slot that a sample domain reset cuts
+  // The FFT collector starts a receive symbol when its start flag finds a
+  // free memory, and the symbol asks the pass-five question once it has
+  // 1,024 samples and four passes. rx_unasked counts the started symbols
+  // that have not asked yet: at most three, two open collections and a
+  // full memory. Every symbol started before or during a sample domain
+  // reset belongs to the slot that the reset cut, whether it was full,
+  // in its passes or still open (an open one is completed by the samples
+  // that follow the release). rx_stale holds how many of those have yet to
+  // ask, and their questions, and every question during the reset, are
+  // answered with a drop and counted in RX_DROPS, without counting as
+  // questions of the next slot, so no such symbol becomes that slot's
+  // pilot or data.
+  assign rx_unasked_next = rx_unasked + {1'b0, fft_rx_started} - {1'b0, fft_rx_ask};
+  assign rx_stale_ask    = fft_rx_ask && (smp_in_reset || (rx_stale != 2'd0));
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      rx_unasked <= 2'd0;
+      rx_stale   <= 2'd0;
+    end else begin
+      rx_unasked <= rx_unasked_next;
+      if (smp_in_reset) begin
+        rx_stale <= rx_unasked_next;
+      end else if (rx_stale_ask) begin
+        rx_stale <= rx_stale - 2'd1;
+      end
+    end
+  end
+
   // The demapper holds the DFT result from its start until demap_busy falls.
   // demap_busy is not looked at in the cycle after the start.
   always_ff @(posedge clk) begin
@@ -515,10 +554,18 @@ module slot_seq
   // Transmit deadline
   // The transmit pilot must wait in the FIFO when the slot opens, and it
   // needs its load (M/2 + 3), the bypass, the IFFT (1,359) and the FIFO,
-  // about M/2 + 1,400 cycles. A stalled m_axis can hold the demapper past
-  // that point, so from M/2 + 1,440 cycles before the transmit slot a
-  // receive symbol that still waits for the IDFT is dropped and counted,
-  // and the pilot is loaded while the demapper finishes the last result.
+  // about M/2 + 1,400 cycles, so its load may start M/2 + 1,440 cycles
+  // before the transmit slot. A receive symbol's IDFT and unload hold the
+  // DFT memories and the demapper, and at full m_axis rate they take
+  // rx_drain_cycles from the IDFT start to the release of the DFT result,
+  // for the M and modulation of the receive slot, which the engines hold
+  // until it has drained (the shadow already holds the transmit slot's).
+  // The deadline is therefore M/2 + 1,440 + rx_drain_cycles before the
+  // transmit slot: from it no receive symbol starts its IDFT or goes on to
+  // pass five, one that waits for the IDFT is dropped and counted, and the
+  // pilot is loaded while the demapper finishes. With m_axis_tready high
+  // the last IDFT started before the deadline has released the DFT result
+  // when the pilot's load may start, and only a stall delays the pilot.
   // The gap is G symbols from the end of the receive slot, G x 1,562.5
   // core cycles at 1.125 GHz, and the deadline is taken only three cycles
   // after the copy at the slot end, once the new G has passed its two
@@ -527,6 +574,7 @@ module slot_seq
   logic [15:0] gap_count;
   logic [15:0] gap_budget;
   logic [16:0] deadline_margin;
+  logic [10:0] rx_drain_cycles;
   logic [15:0] deadline_cycles;
   logic        deadline_reached;
 
@@ -538,7 +586,21 @@ module slot_seq
     end
   end
 
-  assign deadline_margin = {1'b0, gap_budget} - {8'd0, cfg_m[9:1]} - 17'd1440;
+  // Cycles from the IDFT start decision to the demapper's release of the
+  // DFT result with m_axis_tready high: the IDFT (section 3.3 of the
+  // baseband specification) and the unload, which reads one word a cycle
+  // at QPSK and 16-QAM and sends one beat a cycle at 64-QAM. An M outside
+  // the four takes 480's figures, and the reserved modulation code 64-QAM's.
+  always_comb begin
+    case (engine_m)
+      10'd32:  rx_drain_cycles = engine_mod[1] ? 11'd158 : 11'd150;
+      10'd96:  rx_drain_cycles = engine_mod[1] ? 11'd307 : 11'd284;
+      10'd160: rx_drain_cycles = engine_mod[1] ? 11'd549 : 11'd512;
+      default: rx_drain_cycles = engine_mod[1] ? 11'd1435 : 11'd1328;
+    endcase
+  end
+
+  assign deadline_margin = {1'b0, gap_budget} - {8'd0, cfg_m[9:1]} - 17'd1440 - {6'd0, rx_drain_cycles};
 
   always_ff @(posedge clk) begin
     gap_budget <= 16'((20'(cfg_gap) * 20'(TWO_SYMBOL_CYCLES)) >> 1);
@@ -792,5 +854,7 @@ module slot_seq
   assert property (@(posedge clk) disable iff (!rst_n) dft_start |-> !dft_busy);
   assert property (@(posedge clk) disable iff (!rst_n) !(rx_idft_start && tx_transform_start));
   assert property (@(posedge clk) disable iff (!rst_n) dft_start |-> !llr_active);
+  assert property (@(posedge clk) disable iff (!rst_n) fft_rx_ask |-> (rx_unasked != 2'd0 || fft_rx_started));
+  assert property (@(posedge clk) disable iff (!rst_n) fft_rx_started |-> (rx_unasked != 2'd3 || fft_rx_ask));
 
 endmodule
