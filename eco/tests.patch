diff --git a/tests/formal/run.sh b/tests/formal/run.sh
index 7cddf85..f4f23e8 100755
--- a/tests/formal/run.sh
+++ b/tests/formal/run.sh
@@ -9,18 +9,21 @@
 # checker reports it proved; a time-out or any other end fails the run.
 # fft_withheld is left out by default: its counterexample lies beyond the
 # end of pass four, about 1,350 cycles deep, and 900 s reached 310 frames.
+# The runs ending in _released check the slot sequencer as released in
+# 1.0.1, a copy that mutate.py makes from the RTL, which loses a question
+# in the first cycle of a receive slot.
 set -u
 
 ROOT=$(cd "$(dirname "$0")/../.." && pwd)
 BUILD=${BUILD:-$ROOT/build/formal}
 PDR_SECONDS=${PDR_SECONDS:-600}
-RUNS=${*:-fft_answered fft_idle fft_pilot_paired slot_answer slot_every_question}
+RUNS=${*:-fft_answered fft_idle fft_pilot_paired slot_answer slot_every_question slot_answer_released slot_every_question_released}
 mkdir -p "$BUILD"
 
 FFT_RTL="$ROOT/rtl/lib/sram_256x128.sv $(ls "$ROOT"/rtl/fft_*.sv | tr '\n' ' ')"
 SLOT_RTL="$ROOT/rtl/julier_pkg.sv $ROOT/rtl/lib/sync_2ff.sv $ROOT/rtl/lib/rst_sync.sv
   $ROOT/rtl/lib/peer_rst_sync.sv $ROOT/rtl/lib/req_ack_source.sv $ROOT/rtl/lib/req_ack_sink.sv
-  $ROOT/rtl/slot_seq.sv $ROOT/tb/models/INVx1_ASAP7_75t_R.v $ROOT/tb/models/AO22x2_ASAP7_75t_R.v"
+  $ROOT/tb/models/INVx1_ASAP7_75t_R.v $ROOT/tb/models/AO22x2_ASAP7_75t_R.v"
 KEEP_ANSWERED=u_view.g_engine.u_engine.answered
 KEEP_PILOT=u_view.g_engine.u_engine.u_pair.fd_pilot
 
@@ -101,11 +104,16 @@ EOF
 # Slot sequencer: its answer to each question
 # ----------------------------------------------------------------------------
 slot_check() {
-  local work=$1 whole=$2
+  local work=$1 whole=$2 released=$3
+  local slot_file=$ROOT/rtl/slot_seq.sv
   rm -rf "$work"
   mkdir -p "$work"
+  if [ "$released" -eq 1 ]; then
+    python3 "$ROOT/tests/unit/mutants/mutate.py" slot_released "$work/rtl" > /dev/null || return 1
+    slot_file=$work/rtl/slot_seq.sv
+  fi
   cat > "$work/check.ys" <<EOF
-read_slang --ignore-assertions --top slot_seq $(echo $SLOT_RTL)
+read_slang --ignore-assertions --top slot_seq $(echo $SLOT_RTL) $slot_file
 proc
 expose w:receive_begin
 read_slang -G WHOLE=$whole --top slot_answer_check $ROOT/tests/formal/slot_answer.sv
@@ -147,12 +155,22 @@ for name in $RUNS; do
     fft_withheld)
       expect=counterexample
       fft_miter "$work" 90 1 "$KEEP_ANSWERED" "$KEEP_PILOT" ;;
+    # slot_answer excepts a question in a receive slot's first cycle and
+    # holds that it goes unanswered, as the released sequencer did. With
+    # slot_every_question proved, its counterexample can only be such a
+    # question, reached and answered.
     slot_answer)
-      expect=proved
-      slot_check "$work" 0 ;;
+      expect=counterexample
+      slot_check "$work" 0 0 ;;
     slot_every_question)
       expect=proved
-      slot_check "$work" 1 ;;
+      slot_check "$work" 1 0 ;;
+    slot_answer_released)
+      expect=proved
+      slot_check "$work" 0 1 ;;
+    slot_every_question_released)
+      expect=counterexample
+      slot_check "$work" 1 1 ;;
     *)
       echo "unknown run $name"
       status=1
@@ -169,7 +187,7 @@ for name in $RUNS; do
     "$expect"*) verdict=PASS ;;
     *)          verdict=FAIL; status=1 ;;
   esac
-  printf '%-4s %-20s expected %-15s got %s (%d s)\n' "$verdict" "$name" "$expect" "$result" "$seconds"
+  printf '%-4s %-29s expected %-15s got %s (%d s)\n' "$verdict" "$name" "$expect" "$result" "$seconds"
   if [ -f "$work/merge.log" ]; then
     sed 's/^/     /' "$work/merge.log" | head -3
   fi
diff --git a/tests/formal/slot_answer.sv b/tests/formal/slot_answer.sv
index 2466e59..331e293 100644
--- a/tests/formal/slot_answer.sv
+++ b/tests/formal/slot_answer.sv
@@ -5,7 +5,8 @@
 // Every other input of the sequencer is left open, and so free in every
 // cycle. receive_begin is the sequencer's own net, made a port by the proof
 // script. With WHOLE set, every question must be answered in the next cycle;
-// otherwise a question in the first cycle of a receive slot is excepted.
+// otherwise a question in the first cycle of a receive slot is excepted and
+// must go unanswered.
 module slot_answer_check #(
   parameter bit WHOLE = 1'b0
 ) (
diff --git a/tests/gate/reset_x_tb.sv b/tests/gate/reset_x_tb.sv
index 4664b2a..316ed6a 100644
--- a/tests/gate/reset_x_tb.sv
+++ b/tests/gate/reset_x_tb.sv
@@ -14,7 +14,8 @@ module reset_x_tb;
   localparam int RING_HALF    = 5_000;
   localparam int SCAN_HALF    = 5_000;
   localparam int RESET_START  = 100_000;
-  localparam int RESET_LENGTH = 20_000;
+  // Minimum reset length of the interface specification, section 5.3
+  localparam int RESET_LENGTH = 40_000;
   localparam int RUN_LENGTH   = 4_000_000;
 
   `include "core_clock.svh"
diff --git a/tests/unit/ctrl/slot_tb.sv b/tests/unit/ctrl/slot_tb.sv
index 67346f6..29a032b 100644
--- a/tests/unit/ctrl/slot_tb.sv
+++ b/tests/unit/ctrl/slot_tb.sv
@@ -83,6 +83,7 @@ module slot_tb;
   logic                   fft_tx_zero;
   logic                   fft_tx_taken = 1'b0;
   logic                   fft_rx_ask = 1'b0;
+  logic                   rx_ask;
   logic                   fft_rx_go;
   logic                   fft_rx_drop;
   logic                   fft_rx_pilot;
@@ -170,7 +171,7 @@ module slot_tb;
     .fft_busy           (tx_busy_left != 0),
     .fft_idle           ((tx_busy_left == 0) && (rx_hold == 0) && !rx_collecting),
     .fft_tx_taken       (fft_tx_taken),
-    .fft_rx_ask         (fft_rx_ask),
+    .fft_rx_ask         (rx_ask),
     .fft_rx_go          (fft_rx_go),
     .fft_rx_drop        (fft_rx_drop),
     .fft_rx_pilot       (fft_rx_pilot),
@@ -408,6 +409,37 @@ module slot_tb;
     end
   end
 
+  // Question in the first cycle of a receive slot
+  // Once armed, the FFT asks in the cycle in which u_slot sees the slot
+  // begin, and the answer in the next cycle must be go with the pilot flag.
+  logic begin_armed = 1'b0;
+  logic begin_ask;
+  logic begin_asked = 1'b0;
+  int   questions = 0;
+  int   begin_pilot_answers = 0;
+
+  assign begin_ask = begin_armed && u_slot.receive_begin;
+  assign rx_ask    = fft_rx_ask || begin_ask;
+
+  always @(posedge core_clk) begin
+    begin_asked <= core_rst_n && begin_ask;
+    if (core_rst_n && rx_ask) begin
+      questions++;
+    end
+    if (begin_ask) begin
+      begin_armed <= 1'b0;
+    end
+    if (begin_asked) begin
+      if (fft_rx_go && fft_rx_pilot && !fft_rx_drop) begin
+        begin_pilot_answers++;
+      end else begin
+        $display("ERROR %0t: question in the first cycle of a receive slot answered go %0b, drop %0b, pilot %0b",
+                 $time, fft_rx_go, fft_rx_drop, fft_rx_pilot);
+        errors++;
+      end
+    end
+  end
+
   task automatic ask_rx(input logic lost);
     @(posedge core_clk);
     if (lost) begin
@@ -428,6 +460,57 @@ module slot_tb;
     end
   endtask
 
+  // A receive slot of four symbols whose first question falls in its first
+  // cycle. The slot is disabled after that question, so the frame ends.
+  // Every question is answered, the first as the pilot, and each of the
+  // other three symbols goes through the IDFT and the demapper or is
+  // dropped and counted.
+  task automatic first_question_slot(input string what);
+    int questions_before;
+    int answers_before;
+    int goes_before;
+    int pilots_before;
+    int drop_answers_before;
+    int drops_before;
+    int demaps_before;
+    int begin_before;
+    int data_goes;
+    int drops;
+
+    wait (begin_asked);
+    questions_before    = questions - 1;
+    answers_before      = rx_go_count + rx_drop_count;
+    goes_before         = rx_go_count;
+    pilots_before       = pilot_go_count;
+    drop_answers_before = rx_drop_count;
+    drops_before        = int'(u_slot.rx_drops);
+    demaps_before       = demap_count;
+    begin_before        = begin_pilot_answers;
+    @(posedge ring_clk);
+    pend_enable = 1'b0;
+    cfg_dirty   = 1'b1;
+
+    repeat (1500) @(posedge core_clk);
+    ask_rx(1'b0);
+    repeat (1500) @(posedge core_clk);
+    ask_rx(1'b0);
+    repeat (1500) @(posedge core_clk);
+    ask_rx(1'b0);
+    wait (!slot_running);
+    wait (!demap_busy && !dft_busy && (eq_left == 0) && (rx_hold == 0));
+    repeat (10) @(posedge core_clk);
+
+    data_goes = (rx_go_count - goes_before) - (pilot_go_count - pilots_before);
+    drops     = int'(u_slot.rx_drops) - drops_before;
+    check({what, ": questions"}, questions - questions_before, 4);
+    check({what, ": answers"}, rx_go_count + rx_drop_count - answers_before, 4);
+    check({what, ": first question answered as the pilot"}, begin_pilot_answers - begin_before, 1);
+    check({what, ": pilot answers"}, pilot_go_count - pilots_before, 1);
+    check({what, ": data symbols transformed or dropped and counted"}, data_goes + drops, 3);
+    check({what, ": drops counted against drop answers"}, drops, rx_drop_count - drop_answers_before);
+    check({what, ": data symbols through the demapper"}, demap_count - demaps_before, data_goes);
+  endtask
+
   // ==========================================================================
   // Sequence
   // ==========================================================================
@@ -656,6 +739,28 @@ module slot_tb;
       demap_cycles = 400;
     end
 
+    // Seventh frame: the FFT asks in the first cycle of the first receive
+    // slot after the start
+    begin_armed = 1'b1;
+    @(posedge ring_clk);
+    pend_enable = 1'b1;
+    cfg_dirty   = 1'b1;
+    first_question_slot("first cycle of a receive slot after a start");
+
+    // Eighth frame: a sample domain reset of 40 ns in mid-slot restarts the
+    // slot sequence, and the FFT asks in the first cycle of the new slot
+    @(posedge ring_clk);
+    pend_enable = 1'b1;
+    cfg_dirty   = 1'b1;
+    wait (slot_rx_enable);
+    repeat (1000) @(posedge core_clk);
+    #(123);
+    smp_arst_n = 1'b0;
+    #(40_000);
+    begin_armed = 1'b1;
+    smp_arst_n  = 1'b1;
+    first_question_slot("first cycle of a receive slot after a sample reset");
+
     $display("SLOT receive %0d go, %0d drop; transmit %s; transforms %s", rx_go_count, rx_drop_count, tx_symbols, transforms);
     if (errors == 0) begin
       $display("1 passed, 0 failed");
diff --git a/tests/unit/mutants/mutate.py b/tests/unit/mutants/mutate.py
index cb0cd73..d4cea5a 100755
--- a/tests/unit/mutants/mutate.py
+++ b/tests/unit/mutants/mutate.py
@@ -75,19 +75,83 @@ STATUS_INSTANCE = (
     "  req_ack_source_smp u_smp_status (\n",
 )
 
+# The slot sequencer as released in 1.0.1, for the failing runs of the
+# proof and the unit test of a question in a receive slot's first cycle.
+# The edits undo the first-question fix and the deadline's symbol define,
+# so that the copy is the released file byte for byte.
+RELEASED_SLOT = [
+    (
+        "rtl/slot_seq.sv",
+        "  logic [7:0] rx_count;\n"
+        "  logic [7:0] rx_count_now;\n",
+        "  logic [7:0] rx_count;\n",
+    ),
+    (
+        "rtl/slot_seq.sv",
+        "  // symbol goes on, and one that waits for the IDFT is dropped. A question\n"
+        "  // in the first cycle of a receive slot is the first of that slot.\n"
+        "  assign rx_count_now  = receive_begin ? 8'd0 : rx_count;\n"
+        "  assign rx_pilot_next = rx_count_now == 8'd0;\n"
+        "  assign rx_room       = dft_load_free && !rx_loaded && !rx_yield && (rx_count_now < engine_rx_symbols);\n",
+        "  // symbol goes on, and one that waits for the IDFT is dropped.\n"
+        "  assign rx_pilot_next = rx_count == 8'd0;\n"
+        "  assign rx_room       = dft_load_free && !rx_loaded && !rx_yield && (rx_count < engine_rx_symbols);\n",
+    ),
+    (
+        "rtl/slot_seq.sv",
+        "      if (fft_rx_ask) begin\n"
+        "        if (rx_count_now != 8'hFF) begin\n"
+        "          rx_count <= rx_count_now + 8'd1;\n",
+        "      if (receive_begin) begin\n"
+        "        rx_count <= 8'd0;\n"
+        "      end else if (fft_rx_ask) begin\n"
+        "        if (rx_count != 8'hFF) begin\n"
+        "          rx_count <= rx_count + 8'd1;\n",
+    ),
+    (
+        "rtl/slot_seq.sv",
+        "          rx_loaded <= 1'b1;\n"
+        "        end\n"
+        "      end else if (receive_begin) begin\n"
+        "        rx_count <= 8'd0;\n"
+        "      end\n",
+        "          rx_loaded <= 1'b1;\n"
+        "        end\n"
+        "      end\n",
+    ),
+    (
+        "rtl/slot_seq.sv",
+        "  // The gap is G symbols from the end of the receive slot, G x 1,562.5\n"
+        "  // core cycles at 1.125 GHz, and the deadline is taken only three cycles\n"
+        "  // after the copy at the slot end, once the new G has passed its two\n"
+        "  // registers.\n",
+        "  // The gap is G x 1,562.5 cycles from the end of the receive slot, and\n"
+        "  // the deadline is taken only three cycles after the copy at the slot end,\n"
+        "  // once the new G has passed its two registers.\n",
+    ),
+    (
+        "rtl/slot_seq.sv",
+        "    gap_budget <= 16'((20'(cfg_gap) * 20'(TWO_SYMBOL_CYCLES)) >> 1);\n",
+        "    gap_budget <= {2'd0, cfg_gap, 10'd0} + {3'd0, cfg_gap, 9'd0} + {8'd0, cfg_gap, 4'd0}\n"
+        "                + {9'd0, cfg_gap, 3'd0} + {11'd0, cfg_gap, 1'b0} + {13'd0, cfg_gap[3:1]};\n",
+    ),
+]
+
 MUTANTS = {
     "19": {"edits": [STATUS_INSTANCE], "added": [(STATUS_LAUNCH, "req_ack_source_smp")]},
     "90": {"edits": [FFT_ANSWERED], "added": []},
     "101": {"edits": [DEMAP_HOLD], "added": []},
     "fft_idle": {"edits": [FFT_IDLE], "added": []},
+    "slot_released": {"edits": RELEASED_SLOT, "added": []},
 }
 
 
 # An edit must match exactly once, so that a change of the RTL stops the
-# script instead of leaving a copy unmutated
-def apply(edit):
+# script instead of leaving a copy unmutated. Edits of one file apply in turn.
+def apply(edit, text=None):
     path, old, new = edit
-    text = (ROOT / path).read_text()
+    if text is None:
+        text = (ROOT / path).read_text()
     if text.count(old) != 1:
         sys.exit(f"mutate.py: the text to change is found {text.count(old)} times in {path}")
     return text.replace(old, new)
@@ -108,13 +172,16 @@ def main():
     folder.mkdir(parents=True, exist_ok=True)
     mutant = MUTANTS[args.mutant]
 
+    changed = {}
     for edit in mutant["edits"]:
-        text = apply(edit)
+        changed[edit[0]] = apply(edit, changed.get(edit[0]))
+
+    for path, text in changed.items():
         if args.suffix:
             text = rename_modules(text, args.suffix)
-        copy = folder / Path(edit[0]).name
+        copy = folder / Path(path).name
         copy.write_text(text)
-        print(f"replace {edit[0]} {copy}")
+        print(f"replace {path} {copy}")
 
     for edit, module in mutant["added"]:
         text = apply(edit)
diff --git a/tests/unit/mutants/run.sh b/tests/unit/mutants/run.sh
index e8a1d60..14261d5 100755
--- a/tests/unit/mutants/run.sh
+++ b/tests/unit/mutants/run.sh
@@ -1,18 +1,19 @@
 #!/usr/bin/env bash
 # ============================================================================
-# run.sh  Unit tests of the surviving mutants, on the RTL and each mutant
+# run.sh  Unit tests of mutant survivors and the released sequencer
 # ============================================================================
-# Usage: tests/unit/mutants/run.sh [19 90 101]
+# Usage: tests/unit/mutants/run.sh [19 90 101 slot_released]
 #
 # Each test must pass on the RTL and fail on a copy with its mutant applied
-# (mutate.py), with the failure that the mutant causes. Copies and builds
-# stay in the build folder.
+# (mutate.py), with the failure that the mutant causes. slot_released is
+# the slot sequencer as released in 1.0.1, which loses a question in the
+# first cycle of a receive slot. Copies and builds stay in the build folder.
 set -u
 
 ROOT=$(cd "$(dirname "$0")/../../.." && pwd)
 BUILD=${BUILD:-$ROOT/build/mutants/unit}
 JOBS=${JOBS:-2}
-MUTANTS=${*:-19 90 101}
+MUTANTS=${*:-19 90 101 slot_released}
 VERILATOR=(verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -j "$JOBS")
 mkdir -p "$BUILD"
 
@@ -28,6 +29,12 @@ sources() {
     90)  echo "tb/models/fakeram_256x128.v rtl/lib/sram_256x128.sv $(cd "$ROOT" && ls rtl/fft_*.sv | tr '\n' ' ')
                tests/unit/fft/tb_fft.sv" ;;
     101) echo "rtl/demapper.sv rtl/demap_square.sv tests/unit/core_dp/demap_tb.sv" ;;
+    slot_released)
+         echo "rtl/julier_pkg.sv rtl/lib/sync_2ff.sv rtl/lib/rst_sync.sv rtl/lib/peer_rst_sync.sv
+               rtl/lib/clk_mux.sv rtl/lib/clk_gate.sv rtl/lib/req_ack_source.sv rtl/lib/req_ack_sink.sv
+               rtl/async_fifo.sv rtl/occ.sv rtl/ring_node.sv rtl/reg_file.sv rtl/slot_seq.sv
+               rtl/slot_seq_smp.sv tb/models/ICGx1_ASAP7_75t_R.v tb/models/INVx1_ASAP7_75t_R.v
+               tb/models/AO22x2_ASAP7_75t_R.v tests/unit/ctrl/slot_tb.sv" ;;
   esac
 }
 
@@ -36,6 +43,7 @@ top() {
     19)  echo status_tb ;;
     90)  echo tb_fft ;;
     101) echo demap_tb ;;
+    slot_released) echo slot_tb ;;
   esac
 }
 
@@ -45,6 +53,35 @@ failure() {
     19)  echo "never reached the sample domain" ;;
     90)  echo "FAIL [0-9]+: receive symbol [67]" ;;
     101) echo "last 1, expected .* last 0" ;;
+    slot_released) echo "first question answered as the pilot 0, expected 1" ;;
+  esac
+}
+
+# The line of a passing run, and the options of the control unit tests
+# (random start state, seed 1)
+passed() {
+  case $1 in
+    slot_released) echo "^1 passed, 0 failed" ;;
+    *)             echo "PASS" ;;
+  esac
+}
+
+build_options() {
+  case $1 in
+    slot_released) echo "--x-assign unique --x-initial unique" ;;
+  esac
+}
+
+run_options() {
+  case $1 in
+    slot_released) echo "+verilator+rand+reset+2 +verilator+seed+1" ;;
+  esac
+}
+
+copy_name() {
+  case $1 in
+    slot_released) echo "the released slot sequencer" ;;
+    *)             echo "the mutant" ;;
   esac
 }
 
@@ -67,12 +104,12 @@ run_test() {
   local files=("$@")
   mkdir -p "$work/vectors"
   vectors "$mutant" "$work/vectors" || return 2
-  if ! "${VERILATOR[@]}" --top-module "$(top "$mutant")" -I"$work/vectors" --Mdir "$work/obj" \
-       -o test "${files[@]}" > "$work/build.log" 2>&1; then
+  if ! "${VERILATOR[@]}" $(build_options "$mutant") --top-module "$(top "$mutant")" -I"$work/vectors" \
+       --Mdir "$work/obj" -o test "${files[@]}" > "$work/build.log" 2>&1; then
     return 2
   fi
-  (cd "$work/vectors" && "$work/obj/test" +vectors="$work/vectors") > "$work/run.log" 2>&1
-  if [ $? -eq 0 ] && grep -q "PASS" "$work/run.log" && ! grep -q -E "FAIL|%Error" "$work/run.log"; then
+  (cd "$work/vectors" && "$work/obj/test" +vectors="$work/vectors" $(run_options "$mutant")) > "$work/run.log" 2>&1
+  if [ $? -eq 0 ] && grep -q -E "$(passed "$mutant")" "$work/run.log" && ! grep -q -E "FAIL|%Error" "$work/run.log"; then
     return 0
   fi
   return 1
@@ -110,10 +147,10 @@ for mutant in $MUTANTS; do
 
   message=$(grep -m1 -E "$(failure "$mutant")" "$BUILD/$mutant/mutant/run.log" 2>/dev/null)
   if [ $on_real -eq 0 ] && [ $on_mutant -eq 1 ] && [ -n "$message" ]; then
-    echo "PASS $mutant $(top "$mutant"): passes on the RTL, fails on the mutant:"
+    echo "PASS $mutant $(top "$mutant"): passes on the RTL, fails on $(copy_name "$mutant"):"
     echo "     $message"
   else
-    echo "FAIL $mutant $(top "$mutant"): RTL $on_real, mutant $on_mutant (0 pass, 1 fail, 2 no build), see $BUILD/$mutant"
+    echo "FAIL $mutant $(top "$mutant"): RTL $on_real, copy $on_mutant (0 pass, 1 fail, 2 no build), see $BUILD/$mutant"
     status=1
   fi
 done
