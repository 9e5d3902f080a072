// ============================================================================
// reg_file.sv  Register file, pending set and ring-side crossings
// ============================================================================

module reg_file
  import julier_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     test_mode,
  input  logic                     ring_arst_n,
  input  logic                     core_arst_n,
  input  logic                     smp_arst_n,

  // Register access
  input  logic                     reg_access,
  input  logic                     reg_write,
  input  logic [7:0]               reg_addr,
  input  logic [31:0]              reg_wdata,
  output logic [31:0]              reg_rdata,

  // Pending set to the core shadow
  input  logic                     cfg_req,
  output logic                     cfg_ack,
  output logic                     cfg_dirty,
  output logic [11:0]              pend_written,
  output logic                     pend_enable,
  output logic [9:0]               pend_m,
  output logic [1:0]               pend_mod,
  output logic [1:0]               pend_user,
  output logic [9:0]               pend_k0,
  output logic [23:0]              pend_sigma2,
  output logic [2*CORR_TAPS-1:0]   pend_pattern,
  output logic [23:0]              pend_threshold,
  output logic [4:0]               pend_search,
  output logic [7:0]               pend_rx_symbols,
  output logic [7:0]               pend_tx_symbols,
  output logic [3:0]               pend_gap,

  // Core status snapshots
  output logic                     core_status_req,
  input  logic                     core_status_ack,
  output logic                     clear_rx_drops,
  output logic                     clear_tx_underruns,
  output logic                     clear_frame_errors,
  output logic                     clear_fft_cycles,
  input  logic                     snap_running,
  input  logic                     snap_transmit,
  input  logic [15:0]              snap_rx_drops,
  input  logic [15:0]              snap_tx_underruns,
  input  logic [15:0]              snap_frame_errors,
  input  logic [31:0]              snap_uw_residual,
  input  logic [15:0]              snap_fft_cycles,

  // Sample-domain status snapshots
  output logic                     smp_status_req,
  input  logic                     smp_status_ack,
  output logic                     clear_fifo_errors,
  output logic                     clear_window_cycles,
  input  logic                     snap_locked,
  input  logic [15:0]              snap_rx_overflows,
  input  logic [15:0]              snap_tx_fifo_underruns,
  input  logic [10:0]              snap_timing_error,
  input  logic [15:0]              snap_peaks,
  input  logic [15:0]              snap_window_cycles,

  // Unique-word writes, core_clk domain
  input  logic                     core_clk,
  output logic                     uw_we,
  output logic [7:0]               uw_addr,
  output logic [31:0]              uw_wdata
);

  localparam int PATTERN_BITS = 2 * CORR_TAPS;

  // ==========================================================================
  // Access decode
  // ==========================================================================
  logic write_access;
  logic read_access;
  logic symbol_valid;
  logic search_valid;
  logic uw_push;
  logic uw_ready;

  assign write_access = reg_access && reg_write;
  assign read_access  = reg_access && !reg_write;

  always_comb begin
    symbol_valid = 1'b0;
    if ((reg_wdata[9:0] == 10'd32) || (reg_wdata[9:0] == 10'd96) || (reg_wdata[9:0] == 10'd160) || (reg_wdata[9:0] == 10'd480)) begin
      symbol_valid = 1'b1;
    end
    if (reg_wdata[13:12] == 2'd3) begin
      symbol_valid = 1'b0;
    end
    if (reg_wdata[21:20] != 2'd0) begin
      symbol_valid = 1'b0;
    end
  end

  assign search_valid = (reg_wdata[4:0] != 5'd0) && (reg_wdata[4:0] <= 5'd16);

  assign uw_push = write_access && (reg_addr == REG_UW_DATA) && uw_ready;

  // ==========================================================================
  // Pending set
  // ==========================================================================
  logic                    ctrl_enable;
  logic [9:0]              symbol_m;
  logic [1:0]              symbol_mod;
  logic [1:0]              symbol_user;
  logic [9:0]              symbol_k0;
  logic [23:0]             sigma2;
  logic [PATTERN_BITS-1:0] pattern;
  logic [23:0]             threshold;
  logic [4:0]              search;
  logic [7:0]              slot_rx_symbols;
  logic [7:0]              slot_tx_symbols;
  logic [3:0]              slot_gap;
  logic [7:0]              uw_address;
  logic                    config_refused;
  logic                    pending_write;

  always_comb begin
    pending_write = 1'b0;
    if (write_access) begin
      if ((reg_addr == REG_CTRL) || (reg_addr == REG_SIGMA2) || (reg_addr == REG_CORR_THRESHOLD) || (reg_addr == REG_SLOT)) begin
        pending_write = 1'b1;
      end
      if ((reg_addr == REG_SEARCH) && search_valid) begin
        pending_write = 1'b1;
      end
      if ((reg_addr >= REG_CORR_PATTERN0) && (reg_addr < REG_CORR_THRESHOLD)) begin
        pending_write = 1'b1;
      end
      if ((reg_addr == REG_SYMBOL) && symbol_valid) begin
        pending_write = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctrl_enable     <= 1'b0;
      symbol_m        <= 10'd480;
      symbol_mod      <= MOD_QPSK;
      symbol_user     <= 2'd0;
      symbol_k0       <= 10'd0;
      sigma2          <= 24'd0;
      pattern         <= '0;
      threshold       <= 24'hFF_FFFF;
      search          <= 5'd8;
      slot_rx_symbols <= 8'd4;
      slot_tx_symbols <= 8'd4;
      slot_gap        <= 4'd4;
      uw_address      <= 8'd0;
      config_refused  <= 1'b0;
    end else if (write_access) begin
      case (reg_addr)
        REG_CTRL: begin
          ctrl_enable <= reg_wdata[0];
        end
        REG_SYMBOL: begin
          if (symbol_valid) begin
            symbol_m    <= reg_wdata[9:0];
            symbol_mod  <= reg_wdata[13:12];
            symbol_user <= reg_wdata[17:16];
            symbol_k0   <= reg_wdata[29:20];
          end else begin
            config_refused <= 1'b1;
          end
        end
        REG_SIGMA2: begin
          sigma2 <= reg_wdata[23:0];
        end
        REG_CORR_THRESHOLD: begin
          threshold <= reg_wdata[23:0];
        end
        REG_SEARCH: begin
          if (search_valid) begin
            search <= reg_wdata[4:0];
          end else begin
            config_refused <= 1'b1;
          end
        end
        REG_STATUS: begin
          config_refused <= 1'b0;
        end
        REG_SLOT: begin
          slot_rx_symbols <= reg_wdata[7:0];
          slot_tx_symbols <= reg_wdata[15:8];
          slot_gap        <= reg_wdata[19:16];
        end
        REG_UW_ADDR: begin
          uw_address <= reg_wdata[7:0];
        end
        REG_UW_DATA: begin
          if (uw_ready) begin
            uw_address <= uw_address + 8'd1;
          end else begin
            config_refused <= 1'b1;
          end
        end
        default: begin
          for (int bit_index = 0; bit_index < PATTERN_BITS; bit_index++) begin
            if (reg_addr == REG_CORR_PATTERN0 + 8'(bit_index / 32)) begin
              pattern[bit_index] <= reg_wdata[bit_index % 32];
            end
          end
        end
      endcase
    end
  end

  // ==========================================================================
  // Held sets
  // ==========================================================================
  // CFG_COMMIT[0] holds the pending writes back from the copies. While it is
  // set, a copy takes only the committed set: a write of CFG_COMMIT with
  // bits 1 and 0 set makes the pending registers as they are then the
  // committed set, and the writes after it wait for the next commit, so a
  // slot end can never fall inside a set that software writes in several
  // accesses. Clearing bit 0 lets every held write go with the next copy,
  // as without the hold.
  //
  // The committed bank holds the set that the core has, or will have at the
  // next copy: it is loaded at each copy while not held and at each commit.
  logic                    cfg_hold;
  logic                    commit_write;
  logic                    commit_now;
  logic                    release_now;
  logic [11:0]             commit_written;
  logic                    c_enable;
  logic [9:0]              c_m;
  logic [1:0]              c_mod;
  logic [1:0]              c_user;
  logic [9:0]              c_k0;
  logic [23:0]             c_sigma2;
  logic [PATTERN_BITS-1:0] c_pattern;
  logic [23:0]             c_threshold;
  logic [4:0]              c_search;
  logic [7:0]              c_rx_symbols;
  logic [7:0]              c_tx_symbols;
  logic [3:0]              c_gap;

  assign commit_write = write_access && (reg_addr == REG_CFG_COMMIT);
  assign commit_now   = commit_write && reg_wdata[0] && reg_wdata[1];
  assign release_now  = commit_write && !reg_wdata[0] && cfg_hold;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_hold <= 1'b0;
    end else if (commit_write) begin
      cfg_hold <= reg_wdata[0];
    end
  end

  // ==========================================================================
  // Pending set crossing
  // ==========================================================================
  // The core asks for the pending set at a slot boundary while cfg_dirty is
  // high. The set is copied into the payload registers when the request is
  // taken, and they stay unchanged until the next request, so the core reads
  // them stable after it sees the acknowledge.
  //
  // Each copy marks the registers written since the previous one, bit
  // address - 1, and the core takes only those. After a ring reset the other
  // registers hold reset values that were never written, and must not
  // replace the running configuration. A core reset marks every register
  // for the full reload. While held, the marks are those of the commits
  // since the previous copy, and the reload takes the committed bank.
  //
  // The marks and the changed flag are set once, when this domain's view
  // of the core reset rises. The core leaves reset and takes the reload
  // before the view falls, and a level would set them again after that take.
  logic        cfg_take;
  logic        core_in_reset;
  logic        core_reset_seen;
  logic        core_reset_begin;
  logic [11:0] written;
  logic [11:0] write_mask;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_reset_seen <= 1'b0;
    end else begin
      core_reset_seen <= core_in_reset;
    end
  end

  assign core_reset_begin = core_in_reset && !core_reset_seen;

  always_comb begin
    for (int index = 0; index < 12; index++) begin
      write_mask[index] = pending_write && (reg_addr == 8'(index + 1));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      written <= 12'd0;
    end else if (core_reset_begin && !cfg_hold) begin
      written <= 12'hFFF;
    end else if (commit_now) begin
      written <= 12'd0;
    end else if (release_now) begin
      written <= written | commit_written;
    end else if (cfg_hold) begin
      written <= written | write_mask;
    end else if (cfg_take) begin
      written <= write_mask;
    end else begin
      written <= written | write_mask;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      commit_written <= 12'd0;
    end else if (release_now) begin
      commit_written <= 12'd0;
    end else if (commit_now) begin
      commit_written <= ((cfg_take && cfg_hold) ? 12'd0 : commit_written) | written
                        | (core_reset_begin ? 12'hFFF : 12'd0);
    end else if (cfg_hold && core_reset_begin) begin
      commit_written <= 12'hFFF;
    end else if (cfg_take && cfg_hold) begin
      commit_written <= 12'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      c_enable     <= 1'b0;
      c_m          <= 10'd480;
      c_mod        <= MOD_QPSK;
      c_user       <= 2'd0;
      c_k0         <= 10'd0;
      c_sigma2     <= 24'd0;
      c_pattern    <= '0;
      c_threshold  <= 24'hFF_FFFF;
      c_search     <= 5'd8;
      c_rx_symbols <= 8'd4;
      c_tx_symbols <= 8'd4;
      c_gap        <= 4'd4;
    end else if (commit_now || (cfg_take && !cfg_hold)) begin
      c_enable     <= ctrl_enable;
      c_m          <= symbol_m;
      c_mod        <= symbol_mod;
      c_user       <= symbol_user;
      c_k0         <= symbol_k0;
      c_sigma2     <= sigma2;
      c_pattern    <= pattern;
      c_threshold  <= threshold;
      c_search     <= search;
      c_rx_symbols <= slot_rx_symbols;
      c_tx_symbols <= slot_tx_symbols;
      c_gap        <= slot_gap;
    end
  end

  req_ack_sink u_cfg_sink (
    .clk    (clk),
    .rst_n  (rst_n),
    .req    (cfg_req),
    .accept (1'b1),
    .ack    (cfg_ack),
    .take   (cfg_take)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_dirty <= 1'b0;
    end else if (core_reset_begin || commit_now || (pending_write && !cfg_hold)
                 || (release_now && ((written | commit_written) != 12'd0))) begin
      cfg_dirty <= 1'b1;
    end else if (cfg_take) begin
      cfg_dirty <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (cfg_take) begin
      if (cfg_hold) begin
        pend_written    <= commit_written;
        pend_enable     <= c_enable;
        pend_m          <= c_m;
        pend_mod        <= c_mod;
        pend_user       <= c_user;
        pend_k0         <= c_k0;
        pend_sigma2     <= c_sigma2;
        pend_pattern    <= c_pattern;
        pend_threshold  <= c_threshold;
        pend_search     <= c_search;
        pend_rx_symbols <= c_rx_symbols;
        pend_tx_symbols <= c_tx_symbols;
        pend_gap        <= c_gap;
      end else begin
        pend_written    <= written;
        pend_enable     <= ctrl_enable;
        pend_m          <= symbol_m;
        pend_mod        <= symbol_mod;
        pend_user       <= symbol_user;
        pend_k0         <= symbol_k0;
        pend_sigma2     <= sigma2;
        pend_pattern    <= pattern;
        pend_threshold  <= threshold;
        pend_search     <= search;
        pend_rx_symbols <= slot_rx_symbols;
        pend_tx_symbols <= slot_tx_symbols;
        pend_gap        <= slot_gap;
      end
    end
  end

  // ==========================================================================
  // Unique-word write crossing
  // ==========================================================================
  logic [39:0] uw_fifo_data;
  logic        uw_fifo_valid;

  async_fifo #(
    .WIDTH     (40),
    .ADDR_BITS (2)
  ) u_uw_fifo (
    .test_mode   (test_mode),
    .wr_clk      (clk),
    .wr_rst_n    (ring_arst_n),
    .wr_data     ({uw_address, reg_wdata}),
    .wr_valid    (uw_push),
    .wr_ready    (uw_ready),
    .wr_overflow (),
    .wr_in_reset (),
    .rd_clk      (core_clk),
    .rd_rst_n    (core_arst_n),
    .rd_data     (uw_fifo_data),
    .rd_valid    (uw_fifo_valid),
    .rd_ready    (1'b1),
    .rd_underrun (),
    .rd_in_reset ()
  );

  always_ff @(posedge core_clk) begin
    uw_we    <= uw_fifo_valid;
    uw_addr  <= uw_fifo_data[39:32];
    uw_wdata <= uw_fifo_data[31:0];
  end

  // ==========================================================================
  // Clear requests
  // ==========================================================================
  // A clear zeroes the local copy at once and travels with the next snapshot
  // request. Snapshots taken before the clear reached the far side are
  // discarded for that register. Read-cleared registers are zeroed one cycle
  // after the read, once the response has taken the old value.
  logic       read_fft_cycles;
  logic       read_window_cycles;
  logic [3:0] core_clear_now;
  logic [1:0] smp_clear_now;
  logic [3:0] core_clear_pending;
  logic [1:0] smp_clear_pending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_fft_cycles    <= 1'b0;
      read_window_cycles <= 1'b0;
    end else begin
      read_fft_cycles    <= read_access && (reg_addr == REG_FFT_CYCLES);
      read_window_cycles <= read_access && (reg_addr == REG_WINDOW_CYCLES);
    end
  end

  assign core_clear_now[0] = write_access && (reg_addr == REG_RX_DROPS);
  assign core_clear_now[1] = write_access && (reg_addr == REG_TX_UNDERRUNS);
  assign core_clear_now[2] = write_access && (reg_addr == REG_FRAME_ERRORS);
  assign core_clear_now[3] = read_fft_cycles;
  assign smp_clear_now[0]  = write_access && (reg_addr == REG_FIFO_ERRORS);
  assign smp_clear_now[1]  = read_window_cycles;

  // ==========================================================================
  // Core status crossing
  // ==========================================================================
  logic core_launch;
  logic core_done;
  logic core_stat_running;
  logic core_stat_transmit;
  logic [15:0] core_stat_rx_drops;
  logic [15:0] core_stat_tx_underruns;
  logic [15:0] core_stat_frame_errors;
  logic [31:0] core_stat_uw_residual;
  logic [15:0] core_stat_fft_cycles;
  logic [3:0]  core_keep;

  req_ack_source u_core_status (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .peer_rst_n    (core_arst_n),
    .start         (1'b1),
    .ack           (core_status_ack),
    .req           (core_status_req),
    .launch        (core_launch),
    .done          (core_done),
    .idle          (),
    .peer_in_reset (core_in_reset)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_clear_pending <= 4'd0;
    end else if (core_launch) begin
      core_clear_pending <= 4'd0;
    end else begin
      core_clear_pending <= core_clear_pending | core_clear_now;
    end
  end

  // The clears are the payload of the request and have no reset: they are
  // set at each launch and held until the next, so a ring reset while the
  // core domain takes them does not change them.
  always_ff @(posedge clk) begin
    if (core_launch) begin
      clear_rx_drops     <= core_clear_pending[0] || core_clear_now[0];
      clear_tx_underruns <= core_clear_pending[1] || core_clear_now[1];
      clear_frame_errors <= core_clear_pending[2] || core_clear_now[2];
      clear_fft_cycles   <= core_clear_pending[3] || core_clear_now[3];
    end
  end

  // Clears requested after the launch are not in the returning snapshot
  assign core_keep = core_clear_pending | core_clear_now;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_stat_running      <= 1'b0;
      core_stat_transmit     <= 1'b0;
      core_stat_rx_drops     <= 16'd0;
      core_stat_tx_underruns <= 16'd0;
      core_stat_frame_errors <= 16'd0;
      core_stat_uw_residual  <= 32'd0;
      core_stat_fft_cycles   <= 16'd0;
    end else begin
      if (core_done) begin
        core_stat_running     <= snap_running;
        core_stat_transmit    <= snap_transmit;
        core_stat_uw_residual <= snap_uw_residual;
      end
      if (core_keep[0]) begin
        core_stat_rx_drops <= 16'd0;
      end else if (core_done) begin
        core_stat_rx_drops <= snap_rx_drops;
      end
      if (core_keep[1]) begin
        core_stat_tx_underruns <= 16'd0;
      end else if (core_done) begin
        core_stat_tx_underruns <= snap_tx_underruns;
      end
      if (core_keep[2]) begin
        core_stat_frame_errors <= 16'd0;
      end else if (core_done) begin
        core_stat_frame_errors <= snap_frame_errors;
      end
      if (core_keep[3]) begin
        core_stat_fft_cycles <= 16'd0;
      end else if (core_done) begin
        core_stat_fft_cycles <= snap_fft_cycles;
      end
    end
  end

  // ==========================================================================
  // Sample-domain status crossing
  // ==========================================================================
  logic        smp_launch;
  logic        smp_done;
  logic        smp_stat_locked;
  logic [15:0] smp_stat_rx_overflows;
  logic [15:0] smp_stat_tx_fifo_underruns;
  logic [10:0] smp_stat_timing_error;
  logic [15:0] smp_stat_peaks;
  logic [15:0] smp_stat_window_cycles;
  logic [1:0]  smp_keep;

  req_ack_source u_smp_status (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .peer_rst_n    (smp_arst_n),
    .start         (1'b1),
    .ack           (smp_status_ack),
    .req           (smp_status_req),
    .launch        (smp_launch),
    .done          (smp_done),
    .idle          (),
    .peer_in_reset ()
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      smp_clear_pending <= 2'd0;
    end else if (smp_launch) begin
      smp_clear_pending <= 2'd0;
    end else begin
      smp_clear_pending <= smp_clear_pending | smp_clear_now;
    end
  end

  // Request payload without reset, as for the core status crossing
  always_ff @(posedge clk) begin
    if (smp_launch) begin
      clear_fifo_errors   <= smp_clear_pending[0] || smp_clear_now[0];
      clear_window_cycles <= smp_clear_pending[1] || smp_clear_now[1];
    end
  end

  assign smp_keep = smp_clear_pending | smp_clear_now;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      smp_stat_locked            <= 1'b0;
      smp_stat_rx_overflows      <= 16'd0;
      smp_stat_tx_fifo_underruns <= 16'd0;
      smp_stat_timing_error      <= 11'd0;
      smp_stat_peaks             <= 16'd0;
      smp_stat_window_cycles     <= 16'd0;
    end else begin
      if (smp_done) begin
        smp_stat_locked       <= snap_locked;
        smp_stat_timing_error <= snap_timing_error;
        smp_stat_peaks        <= snap_peaks;
      end
      if (smp_keep[0]) begin
        smp_stat_rx_overflows      <= 16'd0;
        smp_stat_tx_fifo_underruns <= 16'd0;
      end else if (smp_done) begin
        smp_stat_rx_overflows      <= snap_rx_overflows;
        smp_stat_tx_fifo_underruns <= snap_tx_fifo_underruns;
      end
      if (smp_keep[1]) begin
        smp_stat_window_cycles <= 16'd0;
      end else if (smp_done) begin
        smp_stat_window_cycles <= snap_window_cycles;
      end
    end
  end

  // ==========================================================================
  // Read data
  // ==========================================================================
  always_comb begin
    reg_rdata = 32'd0;
    case (reg_addr)
      REG_ID: begin
        reg_rdata = CHIP_ID;
      end
      REG_CTRL: begin
        reg_rdata[0] = ctrl_enable;
      end
      REG_SYMBOL: begin
        reg_rdata[9:0]   = symbol_m;
        reg_rdata[13:12] = symbol_mod;
        reg_rdata[17:16] = symbol_user;
        reg_rdata[29:20] = symbol_k0;
      end
      REG_SIGMA2: begin
        reg_rdata[23:0] = sigma2;
      end
      REG_CORR_THRESHOLD: begin
        reg_rdata[23:0] = threshold;
      end
      REG_SEARCH: begin
        reg_rdata[4:0] = search;
      end
      REG_SLOT: begin
        reg_rdata[7:0]   = slot_rx_symbols;
        reg_rdata[15:8]  = slot_tx_symbols;
        reg_rdata[19:16] = slot_gap;
      end
      REG_UW_ADDR: begin
        reg_rdata[7:0] = uw_address;
      end
      REG_CFG_COMMIT: begin
        reg_rdata[0] = cfg_hold;
        reg_rdata[1] = cfg_dirty;
      end
      REG_STATUS: begin
        reg_rdata[0] = core_stat_running;
        reg_rdata[1] = core_stat_transmit;
        reg_rdata[2] = smp_stat_locked;
        reg_rdata[3] = config_refused;
      end
      REG_RX_DROPS: begin
        reg_rdata[15:0] = core_stat_rx_drops;
      end
      REG_TX_UNDERRUNS: begin
        reg_rdata[15:0] = core_stat_tx_underruns;
      end
      REG_FIFO_ERRORS: begin
        reg_rdata[15:0]  = smp_stat_rx_overflows;
        reg_rdata[31:16] = smp_stat_tx_fifo_underruns;
      end
      REG_FRAME_ERRORS: begin
        reg_rdata[15:0] = core_stat_frame_errors;
      end
      REG_TIMING: begin
        reg_rdata[10:0]  = smp_stat_timing_error;
        reg_rdata[31:16] = smp_stat_peaks;
      end
      REG_UW_RESIDUAL: begin
        reg_rdata = core_stat_uw_residual;
      end
      REG_FFT_CYCLES: begin
        reg_rdata[15:0] = core_stat_fft_cycles;
      end
      REG_WINDOW_CYCLES: begin
        reg_rdata[15:0] = smp_stat_window_cycles;
      end
      default: begin
        for (int bit_index = 0; bit_index < PATTERN_BITS; bit_index++) begin
          if (reg_addr == REG_CORR_PATTERN0 + 8'(bit_index / 32)) begin
            reg_rdata[bit_index % 32] = pattern[bit_index];
          end
        end
      end
    endcase
  end

endmodule
