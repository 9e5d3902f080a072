// ============================================================================
// ring_tb.sv  Unit test of the ring node, registers and crossings
// ============================================================================

`timescale 1ps / 1ps

module ring_tb;
  import julier_pkg::*;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================
  localparam int RING_HALF = 5_000;
  localparam int CORE_HALF = 444;
  localparam int SMP_HALF  = 678;
  localparam int LATENCY   = 4;

  logic ring_clk = 1'b0;
  logic core_clk = 1'b0;
  logic smp_clk  = 1'b0;
  logic ring_arst_n = 1'b1;
  logic core_arst_n = 1'b1;
  logic smp_arst_n  = 1'b1;
  logic ring_rst_n;
  logic core_rst_n;
  logic smp_rst_n;

  always #(RING_HALF) ring_clk = !ring_clk;
  always #(CORE_HALF) core_clk = !core_clk;
  always #(SMP_HALF) smp_clk = !smp_clk;

  rst_sync u_ring_rst (.clk(ring_clk), .rst_in_n(ring_arst_n), .test_mode(1'b0), .rst_n(ring_rst_n));
  rst_sync u_core_rst (.clk(core_clk), .rst_in_n(core_arst_n), .test_mode(1'b0), .rst_n(core_rst_n));
  rst_sync u_smp_rst (.clk(smp_clk), .rst_in_n(smp_arst_n), .test_mode(1'b0), .rst_n(smp_rst_n));

  // ==========================================================================
  // Devices
  // ==========================================================================
  logic [15:0] ring_in_data = 16'd0;
  logic        ring_in_valid = 1'b0;
  logic [15:0] ring_out_data;
  logic        ring_out_valid;
  logic        reg_access;
  logic        reg_write;
  logic [7:0]  reg_addr;
  logic [31:0] reg_wdata;
  logic [31:0] reg_rdata;

  ring_node u_ring (
    .clk            (ring_clk),
    .rst_n          (ring_rst_n),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .reg_access     (reg_access),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_rdata      (reg_rdata)
  );

  logic                   cfg_req;
  logic                   cfg_ack;
  logic                   cfg_dirty;
  logic [11:0]            pend_written;
  logic                   pend_enable;
  logic [9:0]             pend_m;
  logic [1:0]             pend_mod;
  logic [1:0]             pend_user;
  logic [9:0]             pend_k0;
  logic [23:0]            pend_sigma2;
  logic [2*CORR_TAPS-1:0] pend_pattern;
  logic [23:0]            pend_threshold;
  logic [4:0]             pend_search;
  logic [7:0]             pend_rx_symbols;
  logic [7:0]             pend_tx_symbols;
  logic [3:0]             pend_gap;
  logic                   core_status_req;
  logic                   core_status_ack;
  logic                   clear_rx_drops;
  logic                   clear_tx_underruns;
  logic                   clear_frame_errors;
  logic                   clear_fft_cycles;
  logic                   snap_running;
  logic                   snap_transmit;
  logic [15:0]            snap_rx_drops;
  logic [15:0]            snap_tx_underruns;
  logic [15:0]            snap_frame_errors;
  logic [31:0]            snap_uw_residual;
  logic [15:0]            snap_fft_cycles;
  logic                   smp_status_req;
  logic                   smp_status_ack;
  logic                   clear_fifo_errors;
  logic                   clear_window_cycles;
  logic                   snap_locked;
  logic [15:0]            snap_rx_overflows;
  logic [15:0]            snap_tx_fifo_underruns;
  logic [10:0]            snap_timing_error;
  logic [15:0]            snap_peaks;
  logic [15:0]            snap_window_cycles;
  logic                   uw_we;
  logic [7:0]             uw_addr;
  logic [31:0]            uw_wdata;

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
    .cfg_req                (cfg_req),
    .cfg_ack                (cfg_ack),
    .cfg_dirty              (cfg_dirty),
    .pend_written           (pend_written),
    .pend_enable            (pend_enable),
    .pend_m                 (pend_m),
    .pend_mod               (pend_mod),
    .pend_user              (pend_user),
    .pend_k0                (pend_k0),
    .pend_sigma2            (pend_sigma2),
    .pend_pattern           (pend_pattern),
    .pend_threshold         (pend_threshold),
    .pend_search            (pend_search),
    .pend_rx_symbols        (pend_rx_symbols),
    .pend_tx_symbols        (pend_tx_symbols),
    .pend_gap               (pend_gap),
    .core_status_req        (core_status_req),
    .core_status_ack        (core_status_ack),
    .clear_rx_drops         (clear_rx_drops),
    .clear_tx_underruns     (clear_tx_underruns),
    .clear_frame_errors     (clear_frame_errors),
    .clear_fft_cycles       (clear_fft_cycles),
    .snap_running           (snap_running),
    .snap_transmit          (snap_transmit),
    .snap_rx_drops          (snap_rx_drops),
    .snap_tx_underruns      (snap_tx_underruns),
    .snap_frame_errors      (snap_frame_errors),
    .snap_uw_residual       (snap_uw_residual),
    .snap_fft_cycles        (snap_fft_cycles),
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
    .uw_we                  (uw_we),
    .uw_addr                (uw_addr),
    .uw_wdata               (uw_wdata)
  );

  // Core-domain sequencer with engine responders
  logic                   cfg_enable;
  logic [9:0]             cfg_m;
  logic [1:0]             cfg_mod;
  logic [1:0]             cfg_user;
  logic [9:0]             cfg_k0;
  logic [23:0]            cfg_sigma2;
  logic [2*CORR_TAPS-1:0] cfg_pattern;
  logic [23:0]            cfg_threshold;
  logic [4:0]             cfg_search;
  logic [7:0]             cfg_rx_symbols;
  logic [7:0]             cfg_tx_symbols;
  logic [3:0]             cfg_gap;
  logic                   smp_cfg_req;
  logic                   smp_cfg_ack;
  logic [1:0]             slot_phase;
  logic                   slot_running;
  logic                   frame_error = 1'b0;
  logic [15:0]            fft_cycles_max = 16'd0;
  logic                   fft_cycles_load = 1'b0;
  logic                   fft_cycles_clear;
  logic                   map_start;
  logic                   map_pilot;
  logic                   map_done = 1'b0;
  logic                   dft_start;
  logic                   dft_inverse;
  logic                   dft_bypass;
  logic                   dft_busy = 1'b0;
  logic                   dft_done = 1'b0;
  logic                   fft_tx_start;
  logic                   fft_tx_zero;
  logic                   fft_tx_taken = 1'b0;
  logic                   fft_rx_go;
  logic                   fft_rx_drop;
  logic                   fft_rx_pilot;
  logic                   demap_start;

  slot_seq u_slot (
    .clk                (core_clk),
    .rst_n              (core_rst_n),
    .test_mode          (1'b0),
    .ring_arst_n        (ring_arst_n),
    .smp_arst_n         (smp_arst_n),
    .cfg_req            (cfg_req),
    .cfg_ack            (cfg_ack),
    .cfg_dirty          (cfg_dirty),
    .pend_written       (pend_written),
    .pend_enable        (pend_enable),
    .pend_m             (pend_m),
    .pend_mod           (pend_mod),
    .pend_user          (pend_user),
    .pend_k0            (pend_k0),
    .pend_sigma2        (pend_sigma2),
    .pend_pattern       (pend_pattern),
    .pend_threshold     (pend_threshold),
    .pend_search        (pend_search),
    .pend_rx_symbols    (pend_rx_symbols),
    .pend_tx_symbols    (pend_tx_symbols),
    .pend_gap           (pend_gap),
    .cfg_enable         (cfg_enable),
    .cfg_m              (cfg_m),
    .cfg_mod            (cfg_mod),
    .cfg_user           (cfg_user),
    .cfg_k0             (cfg_k0),
    .cfg_sigma2         (cfg_sigma2),
    .cfg_pattern        (cfg_pattern),
    .cfg_threshold      (cfg_threshold),
    .cfg_search         (cfg_search),
    .cfg_rx_symbols     (cfg_rx_symbols),
    .cfg_tx_symbols     (cfg_tx_symbols),
    .cfg_gap            (cfg_gap),
    .smp_cfg_req        (smp_cfg_req),
    .smp_cfg_ack        (smp_cfg_ack),
    .slot_phase         (slot_phase),
    .slot_running       (slot_running),
    .core_status_req    (core_status_req),
    .core_status_ack    (core_status_ack),
    .clear_rx_drops     (clear_rx_drops),
    .clear_tx_underruns (clear_tx_underruns),
    .clear_frame_errors (clear_frame_errors),
    .clear_fft_cycles   (clear_fft_cycles),
    .snap_running       (snap_running),
    .snap_transmit      (snap_transmit),
    .snap_rx_drops      (snap_rx_drops),
    .snap_tx_underruns  (snap_tx_underruns),
    .snap_frame_errors  (snap_frame_errors),
    .snap_uw_residual   (snap_uw_residual),
    .snap_fft_cycles    (snap_fft_cycles),
    .frame_error        (frame_error),
    .uw_residual        (32'h0001_2345),
    .fft_cycles_max     (fft_cycles_max),
    .fft_cycles_clear   (fft_cycles_clear),
    .pay_symbols        (4'd0),
    .map_start          (map_start),
    .map_pilot          (map_pilot),
    .map_done           (map_done),
    .dft_start          (dft_start),
    .dft_inverse        (dft_inverse),
    .dft_bypass         (dft_bypass),
    .dft_busy           (dft_busy),
    .dft_done           (dft_done),
    .dft_load_free      (!dft_busy),
    .fft_tx_start       (fft_tx_start),
    .fft_tx_zero        (fft_tx_zero),
    .fft_busy           (1'b0),
    .fft_idle           (1'b1),
    .fft_tx_taken       (fft_tx_taken),
    .fft_rx_ask         (1'b0),
    .fft_rx_go          (fft_rx_go),
    .fft_rx_drop        (fft_rx_drop),
    .fft_rx_pilot       (fft_rx_pilot),
    .fft_rx_lost        (1'b0),
    .fft_rx_started     (1'b0),
    .eq_busy            (1'b0),
    .eq_done            (1'b0),
    .demap_start        (demap_start),
    .demap_busy         (1'b0)
  );

  // Engine responders: fixed short latencies
  always @(posedge core_clk) begin
    map_done    <= map_start;
    fft_tx_taken <= fft_tx_start;
    if (fft_cycles_clear) begin
      fft_cycles_max <= 16'd0;
    end else if (fft_cycles_load) begin
      fft_cycles_max <= 16'd1234;
    end
    if (dft_start) begin
      dft_busy <= 1'b1;
    end
    dft_done <= 1'b0;
    if (dft_busy && ($urandom_range(0, 7) == 0)) begin
      dft_busy <= 1'b0;
      dft_done <= 1'b1;
    end
  end

  logic [2*CORR_TAPS-1:0] corr_pattern;
  logic [9:0]             smp_m;
  logic [23:0]            corr_threshold;
  logic [4:0]             window_search;
  logic [7:0]             smp_rx_symbols;
  logic [7:0]             smp_tx_symbols;
  logic                   slot_rx_enable;
  logic                   slot_tx_enable;
  logic                   window_cycles_clear;
  logic                   fifo_errors_clear;

  slot_seq_smp u_slot_smp (
    .clk                    (smp_clk),
    .rst_n                  (smp_rst_n),
    .test_mode                (1'b0),
    .core_arst_n              (core_arst_n),
    .smp_cfg_req            (smp_cfg_req),
    .smp_cfg_ack            (smp_cfg_ack),
    .core_enable            (cfg_enable),
    .core_m                 (cfg_m),
    .core_rx_symbols        (cfg_rx_symbols),
    .core_tx_symbols        (cfg_tx_symbols),
    .core_gap               (cfg_gap),
    .core_pattern           (cfg_pattern),
    .core_threshold         (cfg_threshold),
    .core_search            (cfg_search),
    .cfg_m                  (smp_m),
    .cfg_pattern            (corr_pattern),
    .cfg_threshold          (corr_threshold),
    .cfg_search_width       (window_search),
    .cfg_rx_symbols         (smp_rx_symbols),
    .cfg_tx_symbols         (smp_tx_symbols),
    .slot_rx_enable         (slot_rx_enable),
    .slot_tx_enable         (slot_tx_enable),
    .slot_phase             (slot_phase),
    .slot_running           (slot_running),
    .core_in_reset          (),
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
    .timing_locked          (1'b1),
    .timing_error           (11'h7FE),
    .peaks_found            (16'd77),
    .window_update_cycles_max (8'd11),
    .window_cycles_clear    (window_cycles_clear),
    .rx_overflows           (16'd0),
    .tx_underruns           (16'd0),
    .fifo_errors_clear      (fifo_errors_clear)
  );

  // ==========================================================================
  // Ring driver and output check
  // ==========================================================================
  // Input words are counted by the ring edge that samples them; output words
  // by the ring edge at which the monitor sees them.
  int          edge_count = 0;
  int          errors = 0;
  int          skew = 0;
  int          responses = 0;
  int          forwarded = 0;
  logic [15:0] expected_data [int];
  logic        expected_response [int];

  always @(posedge ring_clk) begin
    edge_count <= edge_count + 1;
    if (expected_data.exists(edge_count)) begin
      if (!ring_out_valid || (ring_out_data !== expected_data[edge_count])) begin
        $display("ERROR %0t: ring out valid %b data %h, expected %h", $time, ring_out_valid, ring_out_data, expected_data[edge_count]);
        errors++;
      end else if (expected_response[edge_count]) begin
        responses++;
      end else begin
        forwarded++;
      end
      expected_data.delete(edge_count);
    end else if (ring_out_valid && ring_rst_n) begin
      $display("ERROR %0t: unexpected ring word %h", $time, ring_out_data);
      errors++;
    end
  end

  // One word, sampled at the next ring edge; returns that edge's number.
  // With first_word_now the word is driven at once, not after an edge.
  logic first_word_now = 1'b0;
  int   first_edge_after_reset = 0;
  int   reset_release_edge = 0;

  always @(posedge ring_rst_n) begin
    reset_release_edge = edge_count;
  end

  task automatic drive_word(input logic [15:0] word, input int gap, output int sample_edge);
    if (first_word_now) begin
      first_word_now = 1'b0;
      ring_in_valid  = 1'b1;
      ring_in_data   = word;
      sample_edge    = edge_count;
      first_edge_after_reset = edge_count;
      return;
    end
    repeat (gap) begin
      @(posedge ring_clk);
      #1;
      ring_in_valid = 1'b0;
    end
    @(posedge ring_clk);
    #1;
    ring_in_valid = 1'b1;
    ring_in_data  = word;
    sample_edge   = edge_count;
  endtask

  task automatic idle_ring();
    @(posedge ring_clk);
    #1;
    ring_in_valid = 1'b0;
  endtask

  // A frame; value is the expected response data where this node executes it.
  // Each word's expectation is set as soon as it is driven, because a gap
  // may be longer than the latency.
  task automatic expect_word(input int sample_edge, input logic [15:0] word, input logic response);
    expected_data[sample_edge + LATENCY]     = word;
    expected_response[sample_edge + LATENCY] = response;
  endtask

  task automatic frame(input logic [1:0] cmd, input logic [5:0] hop, input logic [7:0] addr, input logic [31:0] data,
                       input logic [31:0] value, input int gap1, input int gap2);
    int  edge0;
    int  edge1;
    int  edge2;
    logic request;
    logic execute;
    request = (cmd == RING_WRITE) || (cmd == RING_READ);
    execute = request && (hop == 6'd0);
    drive_word({cmd, hop, addr}, 0, edge0);
    if (execute) begin
    end else if (request) begin
      expect_word(edge0, {cmd, hop - 6'd1, addr}, 1'b0);
    end else begin
      expect_word(edge0, {cmd, hop, addr}, 1'b0);
    end
    drive_word(data[31:16], gap1, edge1);
    if (!execute) begin
      expect_word(edge1, data[31:16], 1'b0);
    end
    drive_word(data[15:0], gap2, edge2);
    if (execute) begin
      expect_word(edge2 - 2, {RING_RESPONSE, 6'd0, addr}, 1'b1);
      expect_word(edge2 - 1, value[31:16], 1'b1);
      expect_word(edge2, value[15:0], 1'b1);
    end else begin
      expect_word(edge2, data[15:0], 1'b0);
    end
  endtask

  task automatic write_reg(input logic [7:0] addr, input logic [31:0] data, input logic [31:0] value);
    frame(RING_WRITE, 6'd0, addr, data, value, 0, 0);
  endtask

  task automatic read_reg(input logic [7:0] addr, input logic [31:0] value);
    frame(RING_READ, 6'd0, addr, 32'h0, value, 0, 0);
  endtask

  task automatic settle(input int cycles);
    repeat (cycles) idle_ring();
  endtask

  // ==========================================================================
  // Unique-word writes seen in the core domain
  // ==========================================================================
  logic [39:0] uw_seen [$];

  always @(posedge core_clk) begin
    if (uw_we && core_rst_n) begin
      uw_seen.push_back({uw_addr, uw_wdata});
    end
  end

  // Shadow changes happen only at a slot boundary, or at once while stopped
  logic boundary_change = 1'b0;

  always @(posedge core_clk) begin
    if (u_slot.cfg_done) begin
      boundary_change <= u_slot.boundary || u_slot.reload || (!u_slot.slot_active && !u_slot.cfg_enable);
    end
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================
  localparam logic [31:0] SYMBOL_480 = (32'd8 << 20) | (32'd1 << 16) | (32'd2 << 12) | 32'd480;

  initial begin
    if ($value$plusargs("skew=%d", skew)) begin
      $display("NOTE: expectations skewed by %0d on purpose", skew);
    end

    #1;
    ring_arst_n = 1'b0;
    core_arst_n = 1'b0;
    smp_arst_n  = 1'b0;
    #(40_000);
    ring_arst_n = 1'b1;
    core_arst_n = 1'b1;
    smp_arst_n  = 1'b1;
    settle(10);

    // Identification
    read_reg(REG_ID, CHIP_ID + 32'(skew));
    settle(2);

    // Write, read back, refused write
    write_reg(REG_SYMBOL, SYMBOL_480, SYMBOL_480);
    read_reg(REG_SYMBOL, SYMBOL_480);
    write_reg(REG_SYMBOL, 32'd100, SYMBOL_480);
    write_reg(REG_SYMBOL, SYMBOL_480 | 32'h3000, SYMBOL_480);
    write_reg(REG_SYMBOL, (32'd6 << 20) | 32'd32, SYMBOL_480);
    settle(20);
    read_reg(REG_STATUS, 32'hC);
    settle(2);

    // Forwarding: requests for further nodes, responses and reserved words
    frame(RING_WRITE, 6'd2, REG_SYMBOL, 32'd32, 32'd0, 0, 0);
    frame(RING_READ, 6'd1, REG_ID, 32'd0, 32'd0, 1, 0);
    frame(RING_RESPONSE, 6'd0, REG_CTRL, 32'h1234_5678, 32'd0, 0, 2);
    frame(2'b00, 6'd0, REG_CTRL, 32'hCAFE_F00D, 32'd0, 0, 0);
    read_reg(REG_SYMBOL, SYMBOL_480);

    // Gapped frame executed here
    frame(RING_WRITE, 6'd0, REG_SIGMA2, 32'hFFFF_0123, 32'h00FF_0123, 3, 6);
    frame(RING_READ, 6'd3, REG_SIGMA2, 32'd0, 32'd0, 0, 0);
    frame(RING_READ, 6'd0, REG_SIGMA2, 32'd0, 32'h00FF_0123, 5, 0);
    settle(6);

    // Pending registers, unmapped address
    write_reg(REG_SLOT, 32'h0002_0304, 32'h0002_0304);
    write_reg(REG_CORR_PATTERN0, 32'hDEAD_BEEF, 32'hDEAD_BEEF);
    write_reg(REG_CORR_PATTERN0 + 8'd1, 32'h8765_4321, 32'h8765_4321);
    write_reg(REG_CORR_PATTERN0 + 8'd5, 32'hFFFF_FFFF, 32'h0);
    write_reg(REG_CORR_THRESHOLD, 32'hFF12_3456, 32'h0012_3456);
    write_reg(REG_SEARCH, 32'd9, 32'd9);
    write_reg(REG_SEARCH, 32'd0, 32'd9);
    write_reg(REG_SEARCH, 32'd17, 32'd9);
    read_reg(8'h0F, 32'd0);
    read_reg(8'h40, 32'd0);
    settle(40);

    // The core shadow takes the set at once while it is disabled
    if ((cfg_m != 10'd480) || (cfg_mod != 2'd2) || (cfg_user != 2'd1) || (cfg_k0 != 10'd8) || (cfg_sigma2 != 24'hFF_0123)
        || (cfg_rx_symbols != 8'd4) || (cfg_tx_symbols != 8'd3) || (cfg_gap != 4'd2)) begin
      $display("ERROR: core shadow not loaded");
      errors++;
    end
    if ((corr_pattern[31:0] != 32'hDEAD_BEEF) || (corr_pattern[63:32] != 32'h8765_4321) || (corr_threshold != 24'h12_3456)
        || (window_search != 5'd9)) begin
      $display("ERROR: sample-domain shadow not loaded");
      errors++;
    end

    // Unique-word writes, back to back
    write_reg(REG_UW_ADDR, 32'd5, 32'd5);
    write_reg(REG_UW_DATA, 32'h1111_0001, 32'd0);
    write_reg(REG_UW_DATA, 32'h2222_0002, 32'd0);
    write_reg(REG_UW_DATA, 32'h3333_0003, 32'd0);
    read_reg(REG_UW_ADDR, 32'd8);
    settle(10);
    if ((uw_seen.size() != 3) || (uw_seen[0] != {8'd5, 32'h1111_0001}) || (uw_seen[1] != {8'd6, 32'h2222_0002})
        || (uw_seen[2] != {8'd7, 32'h3333_0003})) begin
      $display("ERROR: unique-word writes %p", uw_seen);
      errors++;
    end

    // Counters: write clears, read of the worst-case register clears it
    repeat (3) begin
      @(posedge core_clk);
      frame_error <= 1'b1;
      @(posedge core_clk);
      frame_error <= 1'b0;
    end
    @(posedge core_clk);
    fft_cycles_load <= 1'b1;
    @(posedge core_clk);
    fft_cycles_load <= 1'b0;
    settle(20);
    read_reg(REG_FRAME_ERRORS, 32'd3);
    write_reg(REG_FRAME_ERRORS, 32'd0, 32'd0);
    read_reg(REG_FRAME_ERRORS, 32'd0);
    read_reg(REG_FFT_CYCLES, 32'd1234);
    read_reg(REG_FFT_CYCLES, 32'd0);
    read_reg(REG_TIMING, {16'd77, 5'd0, 11'h7FE});
    read_reg(REG_WINDOW_CYCLES, 32'd11);
    read_reg(REG_WINDOW_CYCLES, 32'd0);
    read_reg(REG_UW_RESIDUAL, 32'h0001_2345);
    settle(20);
    read_reg(REG_FRAME_ERRORS, 32'd0);
    read_reg(REG_FFT_CYCLES, 32'd0);
    read_reg(REG_WINDOW_CYCLES, 32'd11);

    // A write to STATUS clears the refusal flag
    read_reg(REG_STATUS, 32'hC);
    write_reg(REG_STATUS, 32'd0, 32'h4);
    read_reg(REG_STATUS, 32'h4);

    // Enable: the sequencer runs, the status shows it
    write_reg(REG_CTRL, 32'd1, 32'd1);
    settle(30);
    read_reg(REG_STATUS, 32'h5);
    settle(10);

    // A write in mid-slot reaches the core shadow only at the next boundary
    write_reg(REG_SYMBOL, 32'd96, 32'd96);
    settle(20);
    if (cfg_m != 10'd480) begin
      $display("ERROR: M changed in mid-slot");
      errors++;
    end
    wait (cfg_m == 10'd96);
    if (!boundary_change) begin
      $display("ERROR: M changed outside a slot boundary");
      errors++;
    end

    // Core reset alone, shorter than one core cycle: full reload
    @(posedge ring_clk);
    #1234;
    core_arst_n = 1'b0;
    #300;
    core_arst_n = 1'b1;
    repeat (3) @(posedge core_clk);
    if (cfg_enable || (cfg_m != 10'd480)) begin
      $display("ERROR: core shadow not reset");
      errors++;
    end
    settle(10);
    if (!cfg_enable || (cfg_m != 10'd96) || (cfg_sigma2 != 24'hFF_0123) || (corr_pattern[31:0] != 32'hDEAD_BEEF)) begin
      $display("ERROR: core shadow not reloaded after a core reset");
      errors++;
    end

    // The changed flag, CFG_COMMIT[1], falls once the reload is taken, after
    // a short core reset and after one of 40 ns. The restarted receive slot
    // brings no slot end before the read.
    read_reg(REG_CFG_COMMIT, 32'd0);
    settle(10);
    #2345;
    core_arst_n = 1'b0;
    #40_000;
    core_arst_n = 1'b1;
    settle(40);
    read_reg(REG_CFG_COMMIT, 32'd0);
    settle(10);

    // Sample-domain reset alone: the core sends its shadow again
    #777;
    smp_arst_n = 1'b0;
    #300;
    smp_arst_n = 1'b1;
    repeat (3) @(posedge smp_clk);
    if (corr_pattern != '0) begin
      $display("ERROR: sample-domain shadow not reset");
      errors++;
    end
    settle(3);
    if ((corr_pattern[31:0] != 32'hDEAD_BEEF) || (window_search != 5'd9)) begin
      $display("ERROR: sample-domain shadow not reloaded");
      errors++;
    end

    // Ring reset alone: the crossings stay idle, the core keeps its shadow,
    // and a frame in the first cycle after the release is executed
    // The reset falls in the middle of a frame, whose words are then lost
    begin
      int partial_edge;
      drive_word({RING_READ, 6'd0, REG_ID}, 0, partial_edge);
      drive_word(16'h0000, 0, partial_edge);
    end
    #333;
    ring_arst_n = 1'b0;
    #300;
    ring_arst_n = 1'b1;
    ring_in_valid = 1'b0;
    expected_data.delete();
    // First word in the first cycle out of reset
    wait (ring_rst_n);
    #1;
    first_word_now = 1'b1;
    read_reg(REG_SYMBOL, 32'd480);
    // Both numbers name the first edge at which the node is out of reset
    if (first_edge_after_reset != reset_release_edge) begin
      $display("ERROR: first frame not sampled in the first cycle after the reset (%0d, release %0d)", first_edge_after_reset, reset_release_edge);
      errors++;
    end
    settle(30);
    if (!cfg_enable || (cfg_m != 10'd96) || (corr_pattern[31:0] != 32'hDEAD_BEEF)) begin
      $display("ERROR: a ring reset changed the shadows");
      errors++;
    end
    read_reg(REG_STATUS, 32'h5);
    settle(10);

    // A write after the ring reset carries that register alone, and the
    // reset values of the others never reach the shadows
    write_reg(REG_SIGMA2, 32'h0000_0456, 32'h0000_0456);
    read_reg(REG_SLOT, 32'h0004_0404);
    settle(2);
    wait (cfg_sigma2 == 24'h00_0456);
    settle(10);
    if (!boundary_change || !cfg_enable || (cfg_m != 10'd96) || (cfg_rx_symbols != 8'd4) || (cfg_tx_symbols != 8'd3)
        || (cfg_gap != 4'd2) || (cfg_threshold != 24'h12_3456) || (corr_pattern[31:0] != 32'hDEAD_BEEF)
        || (window_search != 5'd9) || (smp_m != 10'd96)) begin
      $display("ERROR: a write after a ring reset carried reset values (enable %0d, M %0d, slot %0d/%0d/%0d)",
               cfg_enable, cfg_m, cfg_rx_symbols, cfg_tx_symbols, cfg_gap);
      errors++;
    end
    read_reg(REG_STATUS, 32'h5);
    settle(10);

    // Words that run through the end of a ring reset are dropped until the
    // first cycle without a valid word
    @(posedge ring_clk);
    #1;
    ring_in_valid = 1'b1;
    ring_in_data  = {RING_READ, 6'd0, REG_ID};
    #333;
    ring_arst_n = 1'b0;
    #300;
    ring_arst_n = 1'b1;
    wait (ring_rst_n);
    repeat (4) begin
      @(posedge ring_clk);
      #1;
      ring_in_data = {RING_READ, 6'd0, REG_ID};
    end
    idle_ring();
    read_reg(REG_ID, CHIP_ID);
    settle(10);

    // Stopped, a write of M reaches the sample domain at once
    write_reg(REG_CTRL, 32'd0, 32'd0);
    settle(2);
    wait (!u_slot.slot_active);
    settle(10);
    write_reg(REG_SYMBOL, 32'd32, 32'd32);
    settle(10);
    if ((cfg_m != 10'd32) || (smp_m != 10'd32)) begin
      $display("ERROR: M written while stopped reached the core as %0d and the sample domain as %0d", cfg_m, smp_m);
      errors++;
    end

    if (expected_data.size() != 0) begin
      $display("ERROR: %0d expected ring words never seen", expected_data.size());
      errors++;
    end
    $display("RING responses %0d words, forwarded %0d words", responses, forwarded);
    if (errors == 0) begin
      $display("1 passed, 0 failed");
    end else begin
      $display("0 passed, 1 failed (%0d errors)", errors);
    end
    $finish;
  end

endmodule
