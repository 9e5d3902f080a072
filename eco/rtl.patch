diff --git a/rtl/julier_pkg.sv b/rtl/julier_pkg.sv
index 0c17ad8..a2a0834 100644
--- a/rtl/julier_pkg.sv
+++ b/rtl/julier_pkg.sv
@@ -13,6 +13,17 @@ package julier_pkg;
   localparam int MAX_M         = 480;
   localparam int FIFO_DEPTH    = 16;
 
+  // ==========================================================================
+  // Speed grade
+  // ==========================================================================
+  // Core cycles in two symbols of 1,024 samples, rounded down: 3,125 at
+  // 1.125 GHz and 3,472 at 1.25 GHz. Each grade's design description sets
+  // the define, and a build without it gets the 1.125 GHz value.
+`ifndef JULIER_TWO_SYMBOL_CYCLES
+`define JULIER_TWO_SYMBOL_CYCLES 3125
+`endif
+  localparam int TWO_SYMBOL_CYCLES = `JULIER_TWO_SYMBOL_CYCLES;
+
   // ==========================================================================
   // Modulation codes
   // ==========================================================================
diff --git a/rtl/slot_seq.sv b/rtl/slot_seq.sv
index c4aa13a..367cd4e 100644
--- a/rtl/slot_seq.sv
+++ b/rtl/slot_seq.sv
@@ -338,6 +338,7 @@ module slot_seq
   // Receive path
   // ==========================================================================
   logic [7:0] rx_count;
+  logic [7:0] rx_count_now;
   logic       rx_pilot_next;
   logic       rx_room;
   logic       rx_loaded;
@@ -355,9 +356,11 @@ module slot_seq
   // A receive symbol goes on to pass five only if the DFT load memory is free
   // and no earlier symbol still waits there for the demapper to release the
   // DFT result. The pilot needs neither. From the transmit deadline no
-  // symbol goes on, and one that waits for the IDFT is dropped.
-  assign rx_pilot_next = rx_count == 8'd0;
-  assign rx_room       = dft_load_free && !rx_loaded && !rx_yield && (rx_count < engine_rx_symbols);
+  // symbol goes on, and one that waits for the IDFT is dropped. A question
+  // in the first cycle of a receive slot is the first of that slot.
+  assign rx_count_now  = receive_begin ? 8'd0 : rx_count;
+  assign rx_pilot_next = rx_count_now == 8'd0;
+  assign rx_room       = dft_load_free && !rx_loaded && !rx_yield && (rx_count_now < engine_rx_symbols);
   assign rx_drop_asked = fft_rx_ask && !rx_pilot_next && !rx_room;
   assign rx_idft_start = rx_equalized && !dft_busy && !dft_start && !llr_active && !rx_yield;
   assign rx_yield_drop = rx_equalized && rx_yield;
@@ -375,11 +378,9 @@ module slot_seq
       fft_rx_go   <= 1'b0;
       fft_rx_drop <= 1'b0;
 
-      if (receive_begin) begin
-        rx_count <= 8'd0;
-      end else if (fft_rx_ask) begin
-        if (rx_count != 8'hFF) begin
-          rx_count <= rx_count + 8'd1;
+      if (fft_rx_ask) begin
+        if (rx_count_now != 8'hFF) begin
+          rx_count <= rx_count_now + 8'd1;
         end
         fft_rx_pilot <= rx_pilot_next;
         if (rx_pilot_next || rx_room) begin
@@ -392,6 +393,8 @@ module slot_seq
         end else if (rx_room) begin
           rx_loaded <= 1'b1;
         end
+      end else if (receive_begin) begin
+        rx_count <= 8'd0;
       end
 
       // Equalizer results come back in order: pilot weights, then data
@@ -516,9 +519,10 @@ module slot_seq
   // that point, so from M/2 + 1,440 cycles before the transmit slot a
   // receive symbol that still waits for the IDFT is dropped and counted,
   // and the pilot is loaded while the demapper finishes the last result.
-  // The gap is G x 1,562.5 cycles from the end of the receive slot, and
-  // the deadline is taken only three cycles after the copy at the slot end,
-  // once the new G has passed its two registers.
+  // The gap is G symbols from the end of the receive slot, G x 1,562.5
+  // core cycles at 1.125 GHz, and the deadline is taken only three cycles
+  // after the copy at the slot end, once the new G has passed its two
+  // registers.
   logic [2:0]  gap_settled;
   logic [15:0] gap_count;
   logic [15:0] gap_budget;
@@ -537,8 +541,7 @@ module slot_seq
   assign deadline_margin = {1'b0, gap_budget} - {8'd0, cfg_m[9:1]} - 17'd1440;
 
   always_ff @(posedge clk) begin
-    gap_budget <= {2'd0, cfg_gap, 10'd0} + {3'd0, cfg_gap, 9'd0} + {8'd0, cfg_gap, 4'd0}
-                + {9'd0, cfg_gap, 3'd0} + {11'd0, cfg_gap, 1'b0} + {13'd0, cfg_gap[3:1]};
+    gap_budget <= 16'((20'(cfg_gap) * 20'(TWO_SYMBOL_CYCLES)) >> 1);
     if (deadline_margin[16]) begin
       deadline_cycles <= 16'd0;
     end else begin
