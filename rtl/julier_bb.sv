// ============================================================================
// julier_bb.sv  Julier-BB baseband top level
// ============================================================================

module julier_bb
  import julier_pkg::*;
(
  // Clocks and resets
  input  logic                   core_clk,
  input  logic                   smp_clk,
  input  logic                   ring_clk,
  input  logic                   scan_clk,
  input  logic                   core_rst_n,
  input  logic                   smp_rst_n,
  input  logic                   ring_rst_n,

  // Test
  input  logic                   test_mode,
  input  logic                   scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out,

  // Payload stream
  input  logic [63:0]            s_axis_tdata,
  input  logic                   s_axis_tvalid,
  output logic                   s_axis_tready,
  input  logic                   s_axis_tlast,
  input  logic                   s_axis_tuser,

  // LLR stream
  output logic [63:0]            m_axis_tdata,
  output logic [7:0]             m_axis_tkeep,
  output logic                   m_axis_tvalid,
  input  logic                   m_axis_tready,
  output logic                   m_axis_tlast,

  // Converter
  input  logic [31:0]            cnv_rx_data,
  input  logic                   cnv_rx_valid,
  output logic [31:0]            cnv_tx_data,
  output logic                   cnv_tx_valid,
  output logic                   cnv_tx_en,

  // Register ring
  input  logic [15:0]            ring_in_data,
  input  logic                   ring_in_valid,
  output logic [15:0]            ring_out_data,
  output logic                   ring_out_valid
);

  // ==========================================================================
  // Clock roots
  // ==========================================================================
  logic core_root_clk;
  logic smp_root_clk;
  logic ring_root_clk;

  occ u_occ_core (
    .clk       (core_clk),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .clk_out   (core_root_clk)
  );

  occ u_occ_smp (
    .clk       (smp_clk),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .clk_out   (smp_root_clk)
  );

  // Ring domain runs from scan_clk in both test modes
  clk_mux u_ring_clk_mux (
    .clk0    (ring_clk),
    .clk1    (scan_clk),
    .select  (test_mode),
    .clk_out (ring_root_clk)
  );

  // ==========================================================================
  // Reset synchronizers
  // ==========================================================================
  logic core_sync_rst_n;
  logic smp_sync_rst_n;
  logic ring_sync_rst_n;

  rst_sync u_core_rst_sync (
    .clk       (core_root_clk),
    .rst_in_n  (core_rst_n),
    .test_mode (test_mode),
    .rst_n     (core_sync_rst_n)
  );

  rst_sync u_smp_rst_sync (
    .clk       (smp_root_clk),
    .rst_in_n  (smp_rst_n),
    .test_mode (test_mode),
    .rst_n     (smp_sync_rst_n)
  );

  rst_sync u_ring_rst_sync (
    .clk       (ring_root_clk),
    .rst_in_n  (ring_rst_n),
    .test_mode (test_mode),
    .rst_n     (ring_sync_rst_n)
  );

  // Chains are stitched in the layout flow
  assign scan_out = '0;

  // ==========================================================================
  // Ring domain
  // ==========================================================================
  logic        reg_access;
  logic        reg_write;
  logic [7:0]  reg_addr;
  logic [31:0] reg_wdata;
  logic [31:0] reg_rdata;

  ring_node u_ring (
    .clk            (ring_root_clk),
    .rst_n          (ring_sync_rst_n),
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

  // Pending set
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

  // Status snapshots
  logic        core_status_req;
  logic        core_status_ack;
  logic        clear_rx_drops;
  logic        clear_tx_underruns;
  logic        clear_frame_errors;
  logic        clear_fft_cycles;
  logic        snap_running;
  logic        snap_transmit;
  logic [15:0] snap_rx_drops;
  logic [15:0] snap_tx_underruns;
  logic [15:0] snap_frame_errors;
  logic [31:0] snap_uw_residual;
  logic [15:0] snap_fft_cycles;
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

  // Unique-word writes
  logic        uw_we;
  logic [7:0]  uw_addr;
  logic [31:0] uw_wdata;

  reg_file u_regs (
    .clk                    (ring_root_clk),
    .rst_n                  (ring_sync_rst_n),
    .test_mode              (test_mode),
    .ring_arst_n            (ring_rst_n),
    .core_arst_n            (core_rst_n),
    .smp_arst_n             (smp_rst_n),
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
    .core_clk               (core_root_clk),
    .uw_we                  (uw_we),
    .uw_addr                (uw_addr),
    .uw_wdata               (uw_wdata)
  );

  // ==========================================================================
  // Core domain
  // ==========================================================================
  // Core shadow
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
  logic                   cfg_reloading;

  // Engine copy of the shadow, held until a receive slot has drained
  logic [9:0]             engine_m;
  logic [1:0]             engine_mod;
  logic [1:0]             engine_user;
  logic [9:0]             engine_k0;
  logic [23:0]            engine_sigma2;

  // Slot timeline from the sample domain
  logic       smp_cfg_req;
  logic       smp_cfg_ack;
  logic [1:0] slot_phase;
  logic       slot_running;

  // Payload
  logic [63:0] pay_data;
  logic        pay_valid;
  logic        pay_ready;
  logic        pay_last;
  logic [3:0]  pay_symbols;
  logic        frame_error;

  // Engine control
  logic        map_start;
  logic        map_pilot;
  logic        map_busy;
  logic        map_done;
  logic        dft_start;
  logic        dft_inverse;
  logic        dft_bypass;
  logic        dft_busy;
  logic        dft_done;
  logic        dft_load_free;
  logic        dft_result_valid;
  logic        dft_result_select;
  logic        fft_tx_start;
  logic        fft_tx_zero;
  logic        fft_tx_cancel;
  logic        fft_busy;
  logic        fft_idle;
  logic        fft_tx_taken;
  logic        fft_rx_ask;
  logic        fft_rx_go;
  logic        fft_rx_drop;
  logic        fft_rx_pilot;
  logic        fft_rx_first;
  logic [1:0]  fft_rx_slot;
  logic        fft_rx_lost;
  logic        fft_rx_lost_first;
  logic [1:0]  fft_rx_lost_slot;
  logic        fft_rx_started;
  logic        eq_busy;
  logic        eq_done;
  logic        demap_start;
  logic        demap_busy;
  logic        demap_done;
  logic [31:0] uw_residual;
  logic [15:0] fft_cycles_max;
  logic        fft_cycles_clear;

  // DFT load port, shared by the mapper and the equalizer
  logic        map_ld_valid;
  logic [7:0]  map_ld_addr;
  logic [63:0] map_ld_data;
  logic        map_ld_last;
  logic        eq_ld_valid;
  logic [7:0]  eq_ld_addr;
  logic [63:0] eq_ld_data;
  logic        eq_ld_last;
  logic        dft_ld_valid;
  logic [7:0]  dft_ld_addr;
  logic [63:0] dft_ld_data;

  // DFT read port, shared by the FFT (transmit) and the demapper (receive)
  logic        fft_dft_rd_en;
  logic [7:0]  fft_dft_rd_addr;
  logic        demap_rd_en;
  logic [7:0]  demap_rd_addr;
  logic        dft_rd_en;
  logic [7:0]  dft_rd_addr;
  logic [63:0] dft_rd_data;
  logic        dft_rd_valid;

  // Unique-word reads
  logic        uwr_en;
  logic [7:0]  uwr_addr;
  logic [31:0] uwr_data;

  // FFT bins to the equalizer
  logic        fd_valid;
  logic [7:0]  fd_addr;
  logic [63:0] fd_data;
  logic        fd_pilot;
  logic [6:0]  fd_delta;
  logic        fd_last;

  // FIFO sides in the core domain
  logic [31:0] ftx_data;
  logic        ftx_start;
  logic        ftx_valid;
  logic        ftx_ready;
  logic [31:0] frx_data;
  logic        frx_start;
  logic [6:0]  frx_delta;
  logic        frx_first;
  logic [1:0]  frx_slot;
  logic        frx_valid;
  logic        frx_ready;

  slot_seq u_slot (
    .clk                (core_root_clk),
    .rst_n              (core_sync_rst_n),
    .test_mode          (test_mode),
    .ring_arst_n        (ring_rst_n),
    .smp_arst_n         (smp_rst_n),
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
    .engine_m           (engine_m),
    .engine_mod         (engine_mod),
    .engine_user        (engine_user),
    .engine_k0          (engine_k0),
    .engine_sigma2      (engine_sigma2),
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
    .uw_residual        (uw_residual),
    .fft_cycles_max     (fft_cycles_max),
    .fft_cycles_clear   (fft_cycles_clear),
    .pay_symbols        (pay_symbols),
    .cfg_reloading      (cfg_reloading),
    .map_start          (map_start),
    .map_pilot          (map_pilot),
    .map_done           (map_done),
    .dft_start          (dft_start),
    .dft_inverse        (dft_inverse),
    .dft_bypass         (dft_bypass),
    .dft_busy           (dft_busy),
    .dft_done           (dft_done),
    .dft_load_free      (dft_load_free),
    .fft_tx_start       (fft_tx_start),
    .fft_tx_zero        (fft_tx_zero),
    .fft_tx_cancel      (fft_tx_cancel),
    .fft_busy           (fft_busy),
    .fft_idle           (fft_idle),
    .fft_tx_taken       (fft_tx_taken),
    .fft_rx_ask         (fft_rx_ask),
    .fft_rx_go          (fft_rx_go),
    .fft_rx_drop        (fft_rx_drop),
    .fft_rx_pilot       (fft_rx_pilot),
    .fft_rx_first       (fft_rx_first),
    .fft_rx_slot        (fft_rx_slot),
    .fft_rx_lost        (fft_rx_lost),
    .fft_rx_lost_first  (fft_rx_lost_first),
    .fft_rx_lost_slot   (fft_rx_lost_slot),
    .fft_rx_started     (fft_rx_started),
    .eq_busy            (eq_busy),
    .eq_done            (eq_done),
    .demap_start        (demap_start),
    .demap_busy         (demap_busy)
  );

  // Payload port held off while the core side of either FIFO is in reset.
  // Both sides' reset views change on core_clk edges alone (async_fifo).
  logic core_fifo_rst_n;
  logic fifo_tx_wr_in_reset;
  logic fifo_rx_rd_in_reset;

  // and, after a core reset, until the configuration reload has landed

  assign core_fifo_rst_n = !fifo_tx_wr_in_reset && !fifo_rx_rd_in_reset && !cfg_reloading;

  txbuf u_txbuf (
    .clk                (core_root_clk),
    .rst_n              (core_sync_rst_n),
    .fifo_rst_n         (core_fifo_rst_n),
    .test_mode          (test_mode),
    .cfg_m              (cfg_m),
    .cfg_mod            (cfg_mod),
    .s_axis_tdata       (s_axis_tdata),
    .s_axis_tvalid      (s_axis_tvalid),
    .s_axis_tlast       (s_axis_tlast),
    .s_axis_tuser       (s_axis_tuser),
    .s_axis_tready      (s_axis_tready),
    .pay_data           (pay_data),
    .pay_valid          (pay_valid),
    .pay_ready          (pay_ready),
    .pay_last           (pay_last),
    .pay_symbols        (pay_symbols),
    .frame_error        (frame_error)
  );

  mapper u_mapper (
    .clk       (core_root_clk),
    .rst_n     (core_sync_rst_n),
    .test_mode (test_mode),
    .start     (map_start),
    .pilot     (map_pilot),
    .cfg_m     (cfg_m),
    .cfg_mod   (cfg_mod),
    .cfg_user  (cfg_user),
    .pay_data  (pay_data),
    .pay_valid (pay_valid),
    .pay_ready (pay_ready),
    .pay_last  (pay_last),
    .ld_valid  (map_ld_valid),
    .ld_addr   (map_ld_addr),
    .ld_data   (map_ld_data),
    .ld_last   (map_ld_last),
    .busy      (map_busy),
    .done      (map_done),
    .uw_we     (uw_we),
    .uw_addr   (uw_addr),
    .uw_wdata  (uw_wdata),
    .uwr_en    (uwr_en),
    .uwr_addr  (uwr_addr),
    .uwr_data  (uwr_data)
  );

  // Load sources never overlap: the mapper works in transmit, the equalizer
  // in receive, and u_slot never starts both.
  assign dft_ld_valid = map_ld_valid | eq_ld_valid;
  assign dft_ld_addr  = map_ld_valid ? map_ld_addr : eq_ld_addr;
  assign dft_ld_data  = map_ld_valid ? map_ld_data : eq_ld_data;

  // Read clients never overlap: IFFT pass one in transmit, the demapper in
  // receive.
  assign dft_rd_en   = fft_dft_rd_en | demap_rd_en;
  assign dft_rd_addr = fft_dft_rd_en ? fft_dft_rd_addr : demap_rd_addr;

  dft_engine u_dft (
    .clk           (core_root_clk),
    .rst_n         (core_sync_rst_n),
    .test_mode     (test_mode),
    .start         (dft_start),
    .inverse       (dft_inverse),
    .bypass        (dft_bypass),
    .cfg_m         (engine_m),
    .busy          (dft_busy),
    .done          (dft_done),
    .result_valid  (dft_result_valid),
    .result_select (dft_result_select),
    .ld_valid      (dft_ld_valid),
    .ld_addr       (dft_ld_addr),
    .ld_data       (dft_ld_data),
    .load_free     (dft_load_free),
    .rd_en         (dft_rd_en),
    .rd_addr       (dft_rd_addr),
    .rd_data       (dft_rd_data),
    .rd_valid      (dft_rd_valid)
  );

  fft_engine u_fft (
    .clk              (core_root_clk),
    .rst_n            (core_sync_rst_n),
    .test_mode        (test_mode),
    .cfg_m            (engine_m),
    .cfg_k0           (engine_k0),
    .tx_start         (fft_tx_start),
    .tx_zero          (fft_tx_zero),
    .tx_cancel        (fft_tx_cancel),
    .busy             (fft_busy),
    .idle             (fft_idle),
    .tx_taken         (fft_tx_taken),
    .dft_rd_en        (fft_dft_rd_en),
    .dft_rd_addr      (fft_dft_rd_addr),
    .dft_rd_data      (dft_rd_data),
    .ftx_data         (ftx_data),
    .ftx_start        (ftx_start),
    .ftx_valid        (ftx_valid),
    .ftx_ready        (ftx_ready),
    .frx_data         (frx_data),
    .frx_start        (frx_start),
    .frx_delta        (frx_delta),
    .frx_first        (frx_first),
    .frx_slot         (frx_slot),
    .frx_valid        (frx_valid),
    .frx_ready        (frx_ready),
    .rx_ask           (fft_rx_ask),
    .rx_go            (fft_rx_go),
    .rx_drop          (fft_rx_drop),
    .rx_pilot         (fft_rx_pilot),
    .rx_first         (fft_rx_first),
    .rx_slot          (fft_rx_slot),
    .rx_lost          (fft_rx_lost),
    .rx_lost_first    (fft_rx_lost_first),
    .rx_lost_slot     (fft_rx_lost_slot),
    .rx_started       (fft_rx_started),
    .fd_valid         (fd_valid),
    .fd_addr          (fd_addr),
    .fd_data          (fd_data),
    .fd_pilot         (fd_pilot),
    .fd_delta         (fd_delta),
    .fd_last          (fd_last),
    .fft_cycles_clear (fft_cycles_clear),
    .fft_cycles_max   (fft_cycles_max)
  );

  equalizer u_eq (
    .clk       (core_root_clk),
    .rst_n     (core_sync_rst_n),
    .test_mode (test_mode),
    .cfg_m     (engine_m),
    .cfg_k0    (engine_k0),
    .sigma2    (engine_sigma2),
    .fd_valid  (fd_valid),
    .fd_addr   (fd_addr),
    .fd_data   (fd_data),
    .fd_pilot  (fd_pilot),
    .fd_delta  (fd_delta),
    .fd_last   (fd_last),
    .ld_valid  (eq_ld_valid),
    .ld_addr   (eq_ld_addr),
    .ld_data   (eq_ld_data),
    .ld_last   (eq_ld_last),
    .busy      (eq_busy),
    .eq_done   (eq_done)
  );

  demapper u_demap (
    .clk           (core_root_clk),
    .rst_n         (core_sync_rst_n),
    .start         (demap_start),
    .cfg_m         (engine_m),
    .cfg_mod       (engine_mod),
    .cfg_user      (engine_user),
    .rd_en         (demap_rd_en),
    .rd_addr       (demap_rd_addr),
    .rd_data       (dft_rd_data),
    .rd_valid      (dft_rd_valid),
    .uwr_en        (uwr_en),
    .uwr_addr      (uwr_addr),
    .uwr_data      (uwr_data),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tkeep  (m_axis_tkeep),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tready (m_axis_tready),
    .uw_residual   (uw_residual),
    .demap_busy    (demap_busy),
    .done          (demap_done)
  );

  // ==========================================================================
  // Clock-domain FIFOs
  // ==========================================================================
  logic [32:0] fifo_tx_data;
  logic        fifo_tx_valid;
  logic        fifo_tx_read;
  logic        fifo_tx_overflow;
  logic        fifo_tx_underrun;
  logic [42:0] fifo_rx_data;
  logic        fifo_rx_write;
  logic        fifo_rx_ready;
  logic        fifo_rx_overflow;
  logic        fifo_rx_underrun;
  logic [42:0] frx_word;
  logic        fifo_tx_rd_in_reset;
  logic        fifo_rx_wr_in_reset;

  async_fifo #(
    .WIDTH     (33),
    .ADDR_BITS (4)
  ) u_fifo_tx (
    .test_mode   (test_mode),
    .wr_clk      (core_root_clk),
    .wr_rst_n    (core_rst_n),
    .wr_data     ({ftx_start, ftx_data}),
    .wr_valid    (ftx_valid),
    .wr_ready    (ftx_ready),
    .wr_overflow (fifo_tx_overflow),
    .wr_in_reset (fifo_tx_wr_in_reset),
    .rd_clk      (smp_root_clk),
    .rd_rst_n    (smp_rst_n),
    .rd_data     (fifo_tx_data),
    .rd_valid    (fifo_tx_valid),
    .rd_ready    (fifo_tx_read),
    .rd_underrun (fifo_tx_underrun),
    .rd_in_reset (fifo_tx_rd_in_reset)
  );

  async_fifo #(
    .WIDTH     (43),
    .ADDR_BITS (4)
  ) u_fifo_rx (
    .test_mode   (test_mode),
    .wr_clk      (smp_root_clk),
    .wr_rst_n    (smp_rst_n),
    .wr_data     (fifo_rx_data),
    .wr_valid    (fifo_rx_write),
    .wr_ready    (fifo_rx_ready),
    .wr_overflow (fifo_rx_overflow),
    .wr_in_reset (fifo_rx_wr_in_reset),
    .rd_clk      (core_root_clk),
    .rd_rst_n    (core_rst_n),
    .rd_data     (frx_word),
    .rd_valid    (frx_valid),
    .rd_ready    (frx_ready),
    .rd_underrun (fifo_rx_underrun),
    .rd_in_reset (fifo_rx_rd_in_reset)
  );

  assign frx_start = frx_word[32];
  assign frx_delta = frx_word[39:33];
  assign frx_first = frx_word[40];
  assign frx_slot  = frx_word[42:41];
  assign frx_data  = frx_word[31:0];

  // ==========================================================================
  // Sample domain
  // ==========================================================================
  logic [9:0]             smp_m;
  logic [2*CORR_TAPS-1:0] smp_pattern;
  logic [23:0]            smp_threshold;
  logic [4:0]             smp_search_width;
  logic [7:0]             smp_rx_symbols;
  logic [7:0]             smp_tx_symbols;
  logic                   slot_rx_enable;
  logic                   slot_tx_enable;
  logic                   timing_locked;
  logic [10:0]            timing_error;
  logic [15:0]            peaks_found;
  logic [7:0]             window_update_cycles_max;
  logic                   window_cycles_clear;
  logic [15:0]            rx_overflows;
  logic [15:0]            tx_underruns;
  logic                   fifo_errors_clear;
  logic                   smp_core_in_reset;

  slot_seq_smp u_slot_smp (
    .clk                      (smp_root_clk),
    .rst_n                    (smp_sync_rst_n),
    .test_mode                (test_mode),
    .core_arst_n              (core_rst_n),
    .smp_cfg_req              (smp_cfg_req),
    .smp_cfg_ack              (smp_cfg_ack),
    .core_enable              (cfg_enable),
    .core_m                   (cfg_m),
    .core_rx_symbols          (cfg_rx_symbols),
    .core_tx_symbols          (cfg_tx_symbols),
    .core_gap                 (cfg_gap),
    .core_pattern             (cfg_pattern),
    .core_threshold           (cfg_threshold),
    .core_search              (cfg_search),
    .cfg_m                    (smp_m),
    .cfg_pattern              (smp_pattern),
    .cfg_threshold            (smp_threshold),
    .cfg_search_width         (smp_search_width),
    .cfg_rx_symbols           (smp_rx_symbols),
    .cfg_tx_symbols           (smp_tx_symbols),
    .slot_rx_enable           (slot_rx_enable),
    .slot_tx_enable           (slot_tx_enable),
    .slot_phase               (slot_phase),
    .slot_running             (slot_running),
    .core_in_reset            (smp_core_in_reset),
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
    .timing_locked            (timing_locked),
    .timing_error             (timing_error),
    .peaks_found              (peaks_found),
    .window_update_cycles_max (window_update_cycles_max),
    .window_cycles_clear      (window_cycles_clear),
    .rx_overflows             (rx_overflows),
    .tx_underruns             (tx_underruns),
    .fifo_errors_clear        (fifo_errors_clear)
  );

  // Receive samples and search
  logic [31:0] rx_data;
  logic        corr_valid;
  logic        tag_window;
  logic        tag_first;
  logic        tag_last;
  logic [5:0]  tag_offset;
  logic        search_valid;
  logic        search_found;
  logic [5:0]  search_offset;
  logic [42:0] line_word;
  logic        line_valid;

  // Converter side held off while the sample side of either FIFO is in
  // reset; both views change on smp_clk edges alone (async_fifo).
  logic smp_fifo_rst_n;

  assign smp_fifo_rst_n = !fifo_tx_rd_in_reset && !fifo_rx_wr_in_reset;

  cnv_if u_cnv (
    .clk               (smp_root_clk),
    .rst_n             (smp_sync_rst_n),
    .fifo_rst_n        (smp_fifo_rst_n),
    .cnv_rx_data       (cnv_rx_data),
    .cnv_rx_valid      (cnv_rx_valid),
    .cnv_tx_data       (cnv_tx_data),
    .cnv_tx_valid      (cnv_tx_valid),
    .cnv_tx_en         (cnv_tx_en),
    .slot_tx_enable    (slot_tx_enable),
    .slot_phase        (slot_phase),
    .rx_data           (rx_data),
    .line_word         (line_word),
    .line_valid        (line_valid),
    .fifo_rx_data      (fifo_rx_data),
    .fifo_rx_write     (fifo_rx_write),
    .fifo_rx_full      (!fifo_rx_ready),
    .fifo_tx_data      (fifo_tx_data),
    .fifo_tx_empty     (!fifo_tx_valid),
    .fifo_tx_read      (fifo_tx_read),
    .rx_overflows      (rx_overflows),
    .tx_underruns      (tx_underruns),
    .fifo_errors_clear (fifo_errors_clear)
  );

  correlator u_corr (
    .clk           (smp_root_clk),
    .rst_n         (smp_sync_rst_n),
    .sample_data   (rx_data),
    .sample_valid  (corr_valid),
    .tag_window    (tag_window),
    .tag_first     (tag_first),
    .tag_last      (tag_last),
    .tag_offset    (tag_offset),
    .cfg_pattern   (smp_pattern),
    .cfg_threshold (smp_threshold),
    .result_valid  (search_valid),
    .result_found  (search_found),
    .result_offset (search_offset)
  );

  window_ctrl u_window (
    .clk                      (smp_root_clk),
    .rst_n                    (smp_sync_rst_n),
    .core_in_reset            (smp_core_in_reset),
    .sample_data              (rx_data),
    .slot_rx_enable           (slot_rx_enable),
    .cfg_rx_symbols           (smp_rx_symbols),
    .cfg_search_width         (smp_search_width),
    .cfg_m                    (smp_m),
    .corr_valid               (corr_valid),
    .tag_window               (tag_window),
    .tag_first                (tag_first),
    .tag_last                 (tag_last),
    .tag_offset               (tag_offset),
    .result_valid             (search_valid),
    .result_found             (search_found),
    .result_offset            (search_offset),
    .line_word                (line_word),
    .line_valid               (line_valid),
    .timing_error             (timing_error),
    .peaks_found              (peaks_found),
    .timing_locked            (timing_locked),
    .window_update_cycles_max (window_update_cycles_max),
    .window_cycles_clear      (window_cycles_clear)
  );

endmodule
