// ============================================================================
// occ_pulse_tb.sv  Clock controllers and ring clock of the netlist
// ============================================================================

`timescale 1ps / 100fs

module occ_pulse_tb;

  `include "ring_clock.svh"

  // ==========================================================================
  // Clocks
  // ==========================================================================
  localparam int CHAINS      = 40;
  localparam int SMP_HALF    = 678;
  localparam int RING_HALF   = 5_000;
  localparam int RING_OFFSET = 2_500;
  localparam int SCAN_HALF   = 5_000;
  localparam int CAPTURES    = 24;
  localparam int CYCLES      = 100;

  `include "core_clock.svh"

  logic smp_clk   = 1'b0;
  logic ring_clk  = 1'b0;
  logic scan_clk  = 1'b0;
  logic scan_run  = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en   = 1'b0;

  always #(SMP_HALF)  smp_clk  = !smp_clk;

  // Rising edges of ring_clk and scan_clk are stamped before the clock
  // moves, so that a flop edge in the same time step finds its source's
  // stamp whatever the order of processes.
  realtime ring_rise_time = -1;
  realtime scan_rise_time = -1;
  int     ring_rises     = 0;
  int     scan_rises     = 0;

  // ring_clk edges fall on odd multiples of 2,500 ps and scan_clk edges on
  // multiples of 5,000 ps, so the two never coincide and ring_clk leaking
  // into test mode shows as an edge of its own.
  initial begin
    #(RING_OFFSET);
    forever begin
      #(RING_HALF);
      ring_rise_time = $realtime;
      ring_rises++;
      ring_clk = 1'b1;
      #(RING_HALF);
      ring_clk = 1'b0;
    end
  end

  always begin
    #(SCAN_HALF);
    if (scan_run) begin
      scan_rise_time = $realtime;
      scan_rises++;
    end
    scan_clk = scan_run;
    #(SCAN_HALF);
    scan_clk = 1'b0;
  end

  // ==========================================================================
  // Design
  // ==========================================================================
  logic [CHAINS-1:0] scan_out;
  logic [63:0]       m_axis_tdata;
  logic [7:0]        m_axis_tkeep;
  logic              m_axis_tvalid;
  logic              m_axis_tlast;
  logic              s_axis_tready;
  logic [31:0]       cnv_tx_data;
  logic              cnv_tx_valid;
  logic              cnv_tx_en;
  logic [15:0]       ring_out_data;
  logic              ring_out_valid;

  julier_bb dut (
    .core_clk       (core_clk),
    .smp_clk        (smp_clk),
    .ring_clk       (ring_clk),
    .scan_clk       (scan_clk),
    .core_rst_n     (1'b1),
    .smp_rst_n      (1'b1),
    .ring_rst_n     (1'b1),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        ('0),
    .scan_out       (scan_out),
    .s_axis_tdata   (64'h0),
    .s_axis_tvalid  (1'b0),
    .s_axis_tready  (s_axis_tready),
    .s_axis_tlast   (1'b0),
    .s_axis_tuser   (1'b0),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tkeep   (m_axis_tkeep),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tready  (1'b1),
    .m_axis_tlast   (m_axis_tlast),
    .cnv_rx_data    (32'h0),
    .cnv_rx_valid   (1'b0),
    .cnv_tx_data    (cnv_tx_data),
    .cnv_tx_valid   (cnv_tx_valid),
    .cnv_tx_en      (cnv_tx_en),
    .ring_in_data   (16'h0),
    .ring_in_valid  (1'b0),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid)
  );

  // Controller outputs, taken at the mode mux cells of the netlist
  wire [1:0] clock_out = {dut.\u_occ_smp.u_mode_mux.u_mux .Y, dut.\u_occ_core.u_mode_mux.u_mux .Y};
  wire [1:0] master    = {smp_clk, core_clk};

  // Half periods of the masters; times hold whole 100 fs steps, so a
  // width within 0.05 ps of one is that width
  function automatic real half_period(input int unit);
    return (unit == 0) ? core_half : SMP_HALF;
  endfunction

  function automatic bit same_time(input real first, input real second);
    return (first - second < 0.05) && (second - first < 0.05);
  endfunction
  localparam string NAME [2] = '{"u_occ_core", "u_occ_smp"};

  // ==========================================================================
  // Pulse monitors
  // ==========================================================================
  // Every high pulse is measured. A pulse of the master's high phase is
  // fast, one of scan_clk's is slow, anything else (a glitch of zero width
  // included) is an error.
  int errors = 0;
  int fast_pulses [2];
  int slow_pulses [2];
  int all_pulses [2];
  real widths [2][$];

  for (genvar unit = 0; unit < 2; unit++) begin : g_monitor
    realtime rise_time = 0;
    realtime last_fast = 0;
    bit  rise_seen  = 1'b0;

    always @(posedge clock_out[unit]) begin
      rise_time = $realtime;
      rise_seen = 1'b1;
    end

    always @(negedge clock_out[unit]) begin
      if (rise_seen) begin
        all_pulses[unit]++;
        widths[unit].push_back($realtime - rise_time);
        if (same_time($realtime - rise_time, half_period(unit))) begin
          if (test_mode && fast_pulses[unit] > 0 && !same_time(rise_time - last_fast, 2 * half_period(unit))) begin
            $display("ERROR %0t: %s capture pulses not on consecutive cycles", $time, NAME[unit]);
            errors++;
          end
          fast_pulses[unit]++;
          last_fast = rise_time;
        end else if (same_time($realtime - rise_time, SCAN_HALF)) begin
          slow_pulses[unit]++;
        end else begin
          $display("ERROR %0t: %s pulse of %0.1f ps", $time, NAME[unit], $realtime - rise_time);
          errors++;
        end
      end
    end

    // Functional mode passes the master unchanged
    always @(master[unit]) begin
      #1;
      if (!test_mode && clock_out[unit] !== master[unit]) begin
        $display("ERROR %0t: %s functional clock differs", $time, NAME[unit]);
        errors++;
      end
    end
  end

  task automatic clear_counts();
    fast_pulses = '{0, 0};
    slow_pulses = '{0, 0};
    widths[0].delete();
    widths[1].delete();
  endtask

  task automatic expect_counts(input string phase, input int fast, input int slow);
    for (int unit = 0; unit < 2; unit++) begin
      if (fast_pulses[unit] != fast || slow_pulses[unit] != slow) begin
        $display("ERROR %0t: %s in %s gave %0d fast and %0d scan pulses, expected %0d and %0d",
                 $time, NAME[unit], phase, fast_pulses[unit], slow_pulses[unit], fast, slow);
        errors++;
      end
    end
  endtask

  // ==========================================================================
  // Ring domain monitor
  // ==========================================================================
  // Every clock pin of a ring domain flop is watched. A rising edge must
  // coincide with one of scan_clk in test mode and with one of ring_clk in
  // functional mode. Each window checks that every pin saw every edge of
  // its mode's clock.
  localparam string MODE [3] = '{"functional", "shift", "capture"};
  int leaf_edges [RING_LEAVES];
  int stray_edges [3];
  int mode_windows [3];
  int mode_scan_rises [3];
  int mode_ring_rises [3];
  int mode_fewest [3];
  int mode_most [3];
  int window_scan;
  int window_ring;
  int window_edges;

  function automatic int mode_now();
    if (!test_mode) begin
      return 0;
    end
    return scan_en ? 1 : 2;
  endfunction

  for (genvar leaf = 0; leaf < RING_LEAVES; leaf++) begin : g_ring_leaf
    always @(posedge ring_leaf_clk[leaf]) begin
      leaf_edges[leaf]++;
      if (!same_time($realtime, test_mode ? scan_rise_time : ring_rise_time)) begin
        if (stray_edges.sum() < 10) begin
          $display("ERROR %0t: ring clock pin %0d rose in %s with no %s edge", $time, leaf,
                   MODE[mode_now()], test_mode ? "scan_clk" : "ring_clk");
        end
        stray_edges[mode_now()]++;
        errors++;
      end
    end
  end

  task automatic ring_window_start();
    leaf_edges  = '{default: 0};
    window_scan = scan_rises;
    window_ring = ring_rises;
  endtask

  task automatic ring_window_check(input int mode);
    int expected;
    int fewest;
    int most;
    expected = mode == 0 ? ring_rises - window_ring : scan_rises - window_scan;
    fewest   = leaf_edges[0];
    most     = leaf_edges[0];
    foreach (leaf_edges[leaf]) begin
      if (leaf_edges[leaf] < fewest) fewest = leaf_edges[leaf];
      if (leaf_edges[leaf] > most)   most   = leaf_edges[leaf];
    end
    if (expected == 0 || fewest != expected || most != expected) begin
      $display("ERROR %0t: ring clock pins saw %0d to %0d rising edges in %s, %s gave %0d",
               $time, fewest, most, MODE[mode], mode == 0 ? "ring_clk" : "scan_clk", expected);
      errors++;
    end
    mode_windows[mode]++;
    mode_scan_rises[mode] += scan_rises - window_scan;
    mode_ring_rises[mode] += ring_rises - window_ring;
    mode_fewest[mode]     += fewest;
    mode_most[mode]       += most;
    window_edges           = most;
  endtask

  // ==========================================================================
  // Capture log
  // ==========================================================================
  function automatic string pulse_list(input int unit);
    string text = $sformatf("%0d/%0d", fast_pulses[unit], slow_pulses[unit]);
    foreach (widths[unit][pulse]) begin
      text = $sformatf("%s %0.1f", text, widths[unit][pulse]);
    end
    return text;
  endfunction

  // ==========================================================================
  // Sequence
  // ==========================================================================
  int    counted [2];
  int    shift_cycles;
  string shift_log;

  task automatic functional_window(input string phase);
    int fewest;
    counted = all_pulses;
    #(CYCLES * 3 * core_period_ps);
    for (int unit = 0; unit < 2; unit++) begin
      fewest = int'($floor(CYCLES * 3 * core_half / half_period(unit) + 0.001));
      if (all_pulses[unit] - counted[unit] < fewest || all_pulses[unit] - counted[unit] > fewest + 1) begin
        $display("ERROR %s: %s gave %0d pulses in %0.1f ps", phase, NAME[unit],
                 all_pulses[unit] - counted[unit], CYCLES * 3 * core_period_ps);
        errors++;
      end
    end
  endtask

  // test_mode is static in use; it changes here only while every clock is
  // low, because each mode mux is a plain AO22 and cuts a high phase.
  task automatic all_low();
    forever begin
      @(negedge smp_clk);
      #1;
      if (!core_clk && !ring_clk && !scan_clk) break;
    end
  endtask

  initial begin
    // Functional, after the unknown start has settled
    #(50_000);
    ring_window_start();
    functional_window("functional");
    ring_window_check(0);

    // Shift and capture from random phases of the masters
    all_low();
    test_mode = 1'b1;
    $display("CAPTURE  no  shift  core shift  smp shift  ring shift  core capture               smp capture               ring capture");
    $display("CAPTURE             fast/scan   fast/scan  edges       fast/scan widths (ps)     fast/scan widths (ps)     edges");
    for (int capture = 1; capture <= CAPTURES; capture++) begin
      clear_counts();
      ring_window_start();
      scan_en = 1'b1;
      #(3 * SCAN_HALF);
      shift_cycles = $urandom_range(3, 12);
      scan_run = 1'b1;
      repeat (shift_cycles) @(negedge scan_clk);
      scan_run = 1'b0;
      #(2 * SCAN_HALF);
      expect_counts("shift", 0, shift_cycles);
      ring_window_check(1);
      shift_log = $sformatf("%-10s  %-9s  %-10d", $sformatf("%0d/%0d", fast_pulses[0], slow_pulses[0]),
                            $sformatf("%0d/%0d", fast_pulses[1], slow_pulses[1]), window_edges);

      // The ring domain captures on one scan_clk pulse after the fast ones
      clear_counts();
      ring_window_start();
      #($urandom_range(1, 2 * SMP_HALF));
      scan_en = 1'b0;
      #(4 * SCAN_HALF);
      scan_run = 1'b1;
      @(negedge scan_clk);
      scan_run = 1'b0;
      #(2 * SCAN_HALF);
      expect_counts("capture", 2, 0);
      ring_window_check(2);
      $display("CAPTURE  %2d  %5d  %s  %-25s  %-24s  %0d", capture, shift_cycles, shift_log,
               pulse_list(0), pulse_list(1), window_edges);
    end

    // Back to functional, with scan_clk left running
    clear_counts();
    scan_en = 1'b1;
    #(3 * SCAN_HALF);
    all_low();
    test_mode = 1'b0;
    scan_en   = 1'b0;
    scan_run  = 1'b1;
    #(10 * SCAN_HALF);
    ring_window_start();
    functional_window("functional after test");
    ring_window_check(0);
    scan_run = 1'b0;

    $display("RING  mode        windows  scan_clk rises  ring_clk rises  edges at each pin  stray edges  pins (traced)");
    for (int mode = 0; mode < 3; mode++) begin
      $display("RING  %-10s  %7d  %14d  %14d  %17s  %11d  %0d (%0d)", MODE[mode], mode_windows[mode],
               mode_scan_rises[mode], mode_ring_rises[mode],
               $sformatf("%0d..%0d", mode_fewest[mode], mode_most[mode]),
               stray_edges[mode], RING_LEAVES, RING_TRACED);
    end

    if (errors == 0) begin
      $display("GATESIM PASS occ: both controllers, %0d captures of two pulses, no fast pulse in shift, ring domain on scan_clk in test mode and ring_clk in functional mode at %0d clock pins",
               CAPTURES, RING_LEAVES);
    end else begin
      $display("GATESIM FAIL occ: %0d errors", errors);
      $fatal(1, "clock controller check failed");
    end
    $finish;
  end

endmodule
