// ============================================================================
// occ_pulse_tb.sv  Both clock controllers of the netlist in all modes
// ============================================================================

`timescale 1ps / 1ps

module occ_pulse_tb;

  // ==========================================================================
  // Clocks
  // ==========================================================================
  localparam int CHAINS    = 40;
  localparam int CORE_HALF = 444;
  localparam int SMP_HALF  = 678;
  localparam int RING_HALF = 5_000;
  localparam int SCAN_HALF = 5_000;
  localparam int CAPTURES  = 24;
  localparam int CYCLES    = 100;

  logic core_clk  = 1'b0;
  logic smp_clk   = 1'b0;
  logic ring_clk  = 1'b0;
  logic scan_clk  = 1'b0;
  logic scan_run  = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en   = 1'b0;

  always #(CORE_HALF) core_clk = !core_clk;
  always #(SMP_HALF)  smp_clk  = !smp_clk;
  always #(RING_HALF) ring_clk = !ring_clk;

  always begin
    #(SCAN_HALF);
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
  localparam int HALF [2] = '{CORE_HALF, SMP_HALF};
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

  for (genvar unit = 0; unit < 2; unit++) begin : g_monitor
    time rise_time  = 0;
    time last_fast  = 0;
    bit  rise_seen  = 1'b0;

    always @(posedge clock_out[unit]) begin
      rise_time = $time;
      rise_seen = 1'b1;
    end

    always @(negedge clock_out[unit]) begin
      if (rise_seen) begin
        all_pulses[unit]++;
        if ($time - rise_time == HALF[unit]) begin
          if (test_mode && fast_pulses[unit] > 0 && rise_time - last_fast != 2 * HALF[unit]) begin
            $display("ERROR %0t: %s capture pulses not on consecutive cycles", $time, NAME[unit]);
            errors++;
          end
          fast_pulses[unit]++;
          last_fast = rise_time;
        end else if ($time - rise_time == SCAN_HALF) begin
          slow_pulses[unit]++;
        end else begin
          $display("ERROR %0t: %s pulse of %0d ps", $time, NAME[unit], $time - rise_time);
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
  // Sequence
  // ==========================================================================
  int counted [2];
  int shift_cycles;

  task automatic functional_window(input string phase);
    counted = all_pulses;
    #(CYCLES * 2 * CORE_HALF * 3);
    for (int unit = 0; unit < 2; unit++) begin
      if (all_pulses[unit] - counted[unit] < CYCLES * 3 * CORE_HALF / HALF[unit] ||
          all_pulses[unit] - counted[unit] > CYCLES * 3 * CORE_HALF / HALF[unit] + 1) begin
        $display("ERROR %s: %s gave %0d pulses in %0d ps", phase, NAME[unit],
                 all_pulses[unit] - counted[unit], CYCLES * 2 * CORE_HALF * 3);
        errors++;
      end
    end
  endtask

  // test_mode is static in use; it changes here only while both masters
  // are low, because the mode mux is a plain AO22 and cuts a high phase.
  task automatic both_low();
    forever begin
      @(negedge smp_clk);
      #1;
      if (!core_clk) break;
    end
  endtask

  initial begin
    // Functional, after the unknown start has settled
    #(50_000);
    functional_window("functional");

    // Shift and capture from random phases of both masters
    both_low();
    test_mode = 1'b1;
    for (int capture = 0; capture < CAPTURES; capture++) begin
      clear_counts();
      scan_en = 1'b1;
      #(3 * SCAN_HALF);
      shift_cycles = $urandom_range(3, 12);
      scan_run = 1'b1;
      repeat (shift_cycles) @(negedge scan_clk);
      scan_run = 1'b0;
      #(2 * SCAN_HALF);
      expect_counts("shift", 0, shift_cycles);

      clear_counts();
      #($urandom_range(1, 2 * SMP_HALF));
      scan_en = 1'b0;
      #(8 * SCAN_HALF);
      expect_counts("capture", 2, 0);
    end

    // Back to functional
    clear_counts();
    scan_en = 1'b1;
    #(3 * SCAN_HALF);
    both_low();
    test_mode = 1'b0;
    scan_en   = 1'b0;
    #(10 * SCAN_HALF);
    functional_window("functional after test");

    if (errors == 0) begin
      $display("GATESIM PASS occ: both controllers, %0d captures of two pulses, no fast pulse in shift", CAPTURES);
    end else begin
      $display("GATESIM FAIL occ: %0d errors", errors);
      $fatal(1, "clock controller check failed");
    end
    $finish;
  end

endmodule
