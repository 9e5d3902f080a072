// ============================================================================
// occ_tb.sv  Unit test of the clock controller in all three modes
// ============================================================================

`timescale 1ps / 1ps

module occ_tb;

  // ==========================================================================
  // Clocks
  // ==========================================================================
  localparam int CORE_HALF = 444;
  localparam int SCAN_HALF = 5_000;
  localparam int CAPTURES  = 40;

  logic clk       = 1'b0;
  logic scan_clk  = 1'b0;
  logic scan_run  = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en   = 1'b0;
  logic clk_out;

  always #(CORE_HALF) clk = !clk;

  always begin
    #(SCAN_HALF);
    scan_clk = scan_run;
    #(SCAN_HALF);
    scan_clk = 1'b0;
  end

  occ u_occ (
    .clk       (clk),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .clk_out   (clk_out)
  );

  // ==========================================================================
  // Pulse monitor
  // ==========================================================================
  // Every high pulse of clk_out is measured. Functional and capture pulses
  // must be exactly one core high phase, shift pulses one scan high phase.
  int   errors = 0;
  int   expected_pulses = 2;
  int   pulses = 0;
  int   fast_pulses = 0;
  int   slow_pulses = 0;
  time  rise_time = 0;
  time  last_fast_rise = 0;
  time  width;

  logic rise_seen = 1'b0;

  always @(posedge clk_out) begin
    rise_time = $time;
    rise_seen = 1'b1;
  end

  // A fall at time 0 is the initial value settling, not a pulse
  always @(negedge clk_out) begin
    if (rise_seen) begin
      measure_pulse();
    end
  end

  task automatic measure_pulse();
    width = $time - rise_time;
    pulses++;
    if (width == CORE_HALF) begin
      if ((fast_pulses > 0) && (rise_time - last_fast_rise != 2 * CORE_HALF) && test_mode) begin
        $display("ERROR %0t: capture pulses not on consecutive cycles", $time);
        errors++;
      end
      fast_pulses++;
      last_fast_rise = rise_time;
    end else if (width == SCAN_HALF) begin
      slow_pulses++;
    end else begin
      $display("ERROR %0t: pulse of %0d ps", $time, width);
      errors++;
    end
  endtask

  // Functional mode passes the clock unchanged
  always @(clk) begin
    #1;
    if (!test_mode && (clk_out !== clk)) begin
      $display("ERROR %0t: functional clock differs", $time);
      errors++;
    end
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================
  task automatic shift(input int cycles);
    scan_en = 1'b1;
    fast_pulses = 0;
    slow_pulses = 0;
    #(3 * SCAN_HALF);
    scan_run = 1'b1;
    repeat (cycles) @(negedge scan_clk);
    scan_run = 1'b0;
    #(2 * SCAN_HALF);
    if (fast_pulses != 0) begin
      $display("ERROR %0t: %0d fast pulses in shift", $time, fast_pulses);
      errors++;
    end
    if (slow_pulses != cycles) begin
      $display("ERROR %0t: %0d shift pulses for %0d scan cycles", $time, slow_pulses, cycles);
      errors++;
    end
  endtask

  task automatic capture();
    fast_pulses = 0;
    slow_pulses = 0;
    #($urandom_range(0, 2 * CORE_HALF - 1) | 1);
    scan_en = 1'b0;
    #(4 * SCAN_HALF);
    if (fast_pulses != expected_pulses) begin
      $display("ERROR %0t: %0d capture pulses", $time, fast_pulses);
      errors++;
    end
    if (slow_pulses != 0) begin
      $display("ERROR %0t: scan pulse in capture", $time);
      errors++;
    end
  endtask

  int functional_pulses;

  initial begin
    if ($value$plusargs("pulses=%d", expected_pulses)) begin
      $display("NOTE: expecting %0d capture pulses on purpose", expected_pulses);
    end

    // Functional
    #(20_000);
    functional_pulses = pulses;
    #(100 * 2 * CORE_HALF);
    if (pulses - functional_pulses != 100) begin
      $display("ERROR: %0d functional pulses in 100 cycles", pulses - functional_pulses);
      errors++;
    end

    // Shift and capture, from a random phase of the core clock
    @(negedge clk);
    #1;
    test_mode = 1'b1;
    for (int capture_index = 0; capture_index < CAPTURES; capture_index++) begin
      shift($urandom_range(3, 12));
      capture();
    end
    shift(5);

    // Back to functional
    #(3 * SCAN_HALF);
    @(negedge clk);
    #1;
    scan_en   = 1'b0;
    test_mode = 1'b0;
    functional_pulses = pulses;
    #(100 * 2 * CORE_HALF);
    if (pulses - functional_pulses != 100) begin
      $display("ERROR: %0d functional pulses after test mode", pulses - functional_pulses);
      errors++;
    end

    $display("OCC captures %0d, pulses seen %0d", CAPTURES, pulses);
    if (errors == 0) begin
      $display("1 passed, 0 failed");
    end else begin
      $display("0 passed, 1 failed (%0d errors)", errors);
    end
    $finish;
  end

endmodule
