// ============================================================================
// status_tb.sv  Sample status clears across a sample-domain reset
// ============================================================================

`timescale 1ps / 1ps

// The sample counters are modelled as the converter interface and the
// window control keep them.
module status_tb;
  import julier_pkg::*;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================
  localparam int RING_HALF = 5_000;
  localparam int CORE_HALF = 444;
  localparam int SMP_HALF  = 678;
  localparam int RESET_PS  = 40_000;

  logic ring_clk = 1'b0;
  logic core_clk = 1'b0;
  logic smp_clk  = 1'b0;
  logic ring_arst_n = 1'b0;
  logic core_arst_n = 1'b0;
  logic smp_arst_n  = 1'b0;
  logic ring_rst_n;
  logic smp_rst_n;

  always #(RING_HALF) ring_clk = !ring_clk;
  always #(CORE_HALF) core_clk = !core_clk;
  always #(SMP_HALF) smp_clk = !smp_clk;

  rst_sync u_ring_rst (.clk(ring_clk), .rst_in_n(ring_arst_n), .test_mode(1'b0), .rst_n(ring_rst_n));
  rst_sync u_smp_rst (.clk(smp_clk), .rst_in_n(smp_arst_n), .test_mode(1'b0), .rst_n(smp_rst_n));

  // ==========================================================================
  // Register file
  // ==========================================================================
  logic        reg_access = 1'b0;
  logic        reg_write = 1'b0;
  logic [7:0]  reg_addr = REG_ID;
  logic [31:0] reg_wdata = 32'd0;
  logic [31:0] reg_rdata;
  logic        smp_status_req;
  logic        smp_status_ack;
  logic        clear_fifo_errors;
  logic        clear_window_cycles;
  logic        snap_locked;
  logic [15:0] snap_rx_overflows;
  logic [15:0] snap_tx_fifo_underruns;
  logic [10:0] snap_timing_error;
  logic [15:0] snap_peaks;
  logic [15:0] snap_window_cycles;

  reg_file u_regs (
    .clk                    (ring_clk),
    .rst_n                  (ring_rst_n),
    .test_mode              (1'b0),
    .ring_arst_n            (ring_arst_n),
    .core_arst_n            (core_arst_n),
    .smp_arst_n             (smp_arst_n),
    .reg_access             (reg_access),
    .reg_write              (reg_write),
    .reg_addr               (reg_addr),
    .reg_wdata              (reg_wdata),
    .reg_rdata              (reg_rdata),
    .cfg_req                (1'b0),
    .cfg_ack                (),
    .cfg_dirty              (),
    .pend_written           (),
    .pend_enable            (),
    .pend_m                 (),
    .pend_mod               (),
    .pend_user              (),
    .pend_k0                (),
    .pend_sigma2            (),
    .pend_pattern           (),
    .pend_threshold         (),
    .pend_search            (),
    .pend_rx_symbols        (),
    .pend_tx_symbols        (),
    .pend_gap               (),
    .core_status_req        (),
    .core_status_ack        (1'b0),
    .clear_rx_drops         (),
    .clear_tx_underruns     (),
    .clear_frame_errors     (),
    .clear_fft_cycles       (),
    .snap_running           (1'b0),
    .snap_transmit          (1'b0),
    .snap_rx_drops          (16'd0),
    .snap_tx_underruns      (16'd0),
    .snap_frame_errors      (16'd0),
    .snap_uw_residual       (32'd0),
    .snap_fft_cycles        (16'd0),
    .smp_status_req         (smp_status_req),
    .smp_status_ack         (smp_status_ack),
    .clear_fifo_errors      (clear_fifo_errors),
    .clear_window_cycles    (clear_window_cycles),
    .snap_locked            (snap_locked),
    .snap_rx_overflows      (snap_rx_overflows),
    .snap_tx_fifo_underruns (snap_tx_fifo_underruns),
    .snap_timing_error      (snap_timing_error),
    .snap_peaks             (snap_peaks),
    .snap_window_cycles     (snap_window_cycles),
    .core_clk               (core_clk),
    .uw_we                  (),
    .uw_addr                (),
    .uw_wdata               ()
  );

  // ==========================================================================
  // Sample-domain sequencer and counters
  // ==========================================================================
  logic       window_cycles_clear;
  logic       fifo_errors_clear;
  logic [7:0] window_max;
  logic [15:0] underruns;
  logic       underrun_event = 1'b0;
  logic       window_event = 1'b0;
  logic [7:0] window_value = 8'd0;

  slot_seq_smp u_slot_smp (
    .clk                      (smp_clk),
    .rst_n                    (smp_rst_n),
    .test_mode                (1'b0),
    .core_arst_n              (core_arst_n),
    .smp_cfg_req              (1'b0),
    .smp_cfg_ack              (),
    .core_enable              (1'b0),
    .core_m                   (10'd480),
    .core_rx_symbols          (8'd4),
    .core_tx_symbols          (8'd4),
    .core_gap                 (4'd4),
    .core_pattern             ('0),
    .core_threshold           (24'hFF_FFFF),
    .core_search              (5'd8),
    .cfg_m                    (),
    .cfg_pattern              (),
    .cfg_threshold            (),
    .cfg_search_width         (),
    .cfg_rx_symbols           (),
    .cfg_tx_symbols           (),
    .slot_rx_enable           (),
    .slot_tx_enable           (),
    .slot_phase               (),
    .slot_running             (),
    .core_in_reset            (),
    .smp_status_req           (smp_status_req),
    .smp_status_ack           (smp_status_ack),
    .clear_fifo_errors        (clear_fifo_errors),
    .clear_window_cycles      (clear_window_cycles),
    .snap_locked              (snap_locked),
    .snap_rx_overflows        (snap_rx_overflows),
    .snap_tx_fifo_underruns   (snap_tx_fifo_underruns),
    .snap_timing_error        (snap_timing_error),
    .snap_peaks               (snap_peaks),
    .snap_window_cycles       (snap_window_cycles),
    .timing_locked            (1'b0),
    .timing_error             (11'd0),
    .peaks_found              (16'd0),
    .window_update_cycles_max (window_max),
    .window_cycles_clear      (window_cycles_clear),
    .rx_overflows             (16'd0),
    .tx_underruns             (underruns),
    .fifo_errors_clear        (fifo_errors_clear)
  );

  // Transmit underruns, as the converter interface counts them
  always_ff @(posedge smp_clk) begin
    if (!smp_rst_n) begin
      underruns <= 16'd0;
    end else if (fifo_errors_clear) begin
      underruns <= 16'd0;
    end else if (underrun_event && underruns != 16'hFFFF) begin
      underruns <= underruns + 16'd1;
    end
  end

  // Worst window update, as the window control keeps it
  always_ff @(posedge smp_clk) begin
    if (!smp_rst_n) begin
      window_max <= 8'd0;
    end else if (window_event && (window_cycles_clear || window_value > window_max)) begin
      window_max <= window_value;
    end else if (window_cycles_clear) begin
      window_max <= 8'd0;
    end
  end

  // ==========================================================================
  // Clears seen in the sample domain
  // ==========================================================================
  // From a clearing access until its clear acts in the sample domain, every
  // read must return 0; after that, at most the counts made since.
  int fifo_clears = 0;
  int window_clears = 0;
  int events_since_clear = 0;
  bit window_since_clear = 1'b0;
  bit fifo_clear_waiting = 1'b0;
  bit window_clear_waiting = 1'b0;

  always @(posedge smp_clk) begin
    if (fifo_errors_clear) begin
      fifo_clears++;
      fifo_clear_waiting = 1'b0;
      events_since_clear = 0;
    end else if (underrun_event) begin
      events_since_clear++;
    end
    if (window_cycles_clear) begin
      window_clears++;
      window_clear_waiting = 1'b0;
      window_since_clear = window_event;
    end else if (window_event) begin
      window_since_clear = 1'b1;
    end
  end

  // ==========================================================================
  // Register access and checks
  // ==========================================================================
  int errors = 0;

  task automatic access(input logic write, input logic [7:0] addr, input logic [31:0] data,
                        output logic [31:0] value);
    @(negedge ring_clk);
    reg_access = 1'b1;
    reg_write  = write;
    reg_addr   = addr;
    reg_wdata  = data;
    @(posedge ring_clk);
    value = reg_rdata;
    #1;
    reg_access = 1'b0;
    reg_write  = 1'b0;
  endtask

  // The values that reads of FIFO_ERRORS and WINDOW_CYCLES return, on every
  // ring cycle, without the read access of WINDOW_CYCLES that clears it
  task automatic watch(input int cycles, input string what);
    logic [31:0] value;
    int          allowed;
    repeat (cycles) begin
      @(negedge ring_clk);
      reg_addr = REG_FIFO_ERRORS;
      #1;
      value   = reg_rdata;
      allowed = fifo_clear_waiting ? 0 : events_since_clear;
      if (int'(value[31:16]) > allowed) begin
        $display("ERROR %0t: %s: FIFO_ERRORS[31:16] %0d, counts from before the clear (%0d allowed)",
                 $time, what, value[31:16], allowed);
        errors++;
      end
      reg_addr = REG_WINDOW_CYCLES;
      #1;
      value = reg_rdata;
      if ((window_clear_waiting || !window_since_clear) && value != 32'd0) begin
        $display("ERROR %0t: %s: WINDOW_CYCLES %0d from a window that ended before the clear",
                 $time, what, value);
        errors++;
      end
    end
  endtask

  task automatic clear_both();
    logic [31:0] value;
    access(1'b1, REG_FIFO_ERRORS, 32'd0, value);
    fifo_clear_waiting = 1'b1;
    access(1'b0, REG_WINDOW_CYCLES, 32'd0, value);
    window_clear_waiting = 1'b1;
  endtask

  initial begin
    logic [31:0] value;
    int          fifo_before;
    int          window_before;

    #(RESET_PS);
    ring_arst_n = 1'b1;
    core_arst_n = 1'b1;
    smp_arst_n  = 1'b1;
    repeat (10) @(posedge ring_clk);

    // Counts, then a clear of each in normal operation
    @(posedge smp_clk);
    #1;
    underrun_event = 1'b1;
    window_value   = 8'd11;
    window_event   = 1'b1;
    @(posedge smp_clk);
    #1;
    window_event = 1'b0;
    repeat (60) @(posedge smp_clk);
    #1;
    underrun_event = 1'b0;
    repeat (40) @(posedge ring_clk);
    access(1'b0, REG_FIFO_ERRORS, 32'd0, value);
    if (value[31:16] != 16'd61) begin
      $display("ERROR: FIFO_ERRORS[31:16] reads %0d after 61 underruns", value[31:16]);
      errors++;
    end
    access(1'b0, REG_WINDOW_CYCLES, 32'd0, value);
    if (value != 32'd11) begin
      $display("ERROR: WINDOW_CYCLES reads %0d, expected 11", value);
      errors++;
    end
    fifo_before   = fifo_clears;
    window_before = window_clears;
    clear_both();
    watch(40, "clears in normal operation");
    if (fifo_clears == fifo_before || window_clears == window_before) begin
      $display("ERROR: a clear in normal operation did not reach the sample domain");
      errors++;
    end
    $display("normal operation: clears seen in the sample domain %0d and %0d", fifo_clears, window_clears);

    // Sample-domain reset: the clears are made while the ring domain sees
    // the sample domain in reset, and underruns and a window end follow
    // its release at once
    @(posedge ring_clk);
    #3_333;
    smp_arst_n = 1'b0;
    repeat (5) @(posedge ring_clk);
    fifo_before   = fifo_clears;
    window_before = window_clears;
    clear_both();
    repeat (4) @(posedge ring_clk);
    #777;
    smp_arst_n = 1'b1;
    wait (smp_rst_n);
    @(posedge smp_clk);
    #1;
    underrun_event = 1'b1;
    window_value   = 8'd9;
    window_event   = 1'b1;
    @(posedge smp_clk);
    #1;
    window_event = 1'b0;
    watch(60, "clears made during a sample-domain reset");
    underrun_event = 1'b0;
    if (fifo_clears == fifo_before) begin
      $display("ERROR: the FIFO_ERRORS clear written during the sample-domain reset never reached the sample domain");
      errors++;
    end
    if (window_clears == window_before) begin
      $display("ERROR: the WINDOW_CYCLES read during the sample-domain reset never cleared it in the sample domain");
      errors++;
    end
    $display("sample-domain reset: clears seen %0d and %0d, %0d underruns since the last",
             fifo_clears - fifo_before, window_clears - window_before, events_since_clear);

    if (errors == 0) begin
      $display("PASS status clears");
    end else begin
      $display("FAIL status clears: %0d errors", errors);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #(20_000_000);
    $display("FAIL status clears: watchdog");
    $finish;
  end

endmodule
