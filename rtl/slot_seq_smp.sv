// ============================================================================
// slot_seq_smp.sv  Sample-domain shadow, slot timeline and status
// ============================================================================

module slot_seq_smp
  import julier_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   test_mode,
  input  logic                   core_arst_n,

  // Shadow forwarding from the core domain
  input  logic                   smp_cfg_req,
  output logic                   smp_cfg_ack,
  input  logic                   core_enable,
  input  logic [9:0]             core_m,
  input  logic [7:0]             core_rx_symbols,
  input  logic [7:0]             core_tx_symbols,
  input  logic [3:0]             core_gap,
  input  logic [2*CORR_TAPS-1:0] core_pattern,
  input  logic [23:0]            core_threshold,
  input  logic [4:0]             core_search,

  // Sample-domain shadow
  output logic [9:0]             cfg_m,
  output logic [2*CORR_TAPS-1:0] cfg_pattern,
  output logic [23:0]            cfg_threshold,
  output logic [4:0]             cfg_search_width,
  output logic [7:0]             cfg_rx_symbols,
  output logic [7:0]             cfg_tx_symbols,

  // Slot timeline
  output logic                   slot_rx_enable,
  output logic                   slot_tx_enable,
  output logic [1:0]             slot_phase,
  output logic                   slot_running,

  // Status snapshots to the ring domain
  input  logic                   smp_status_req,
  output logic                   smp_status_ack,
  input  logic                   clear_fifo_errors,
  input  logic                   clear_window_cycles,
  output logic                   snap_locked,
  output logic [15:0]            snap_rx_overflows,
  output logic [15:0]            snap_tx_fifo_underruns,
  output logic [10:0]            snap_timing_error,
  output logic [15:0]            snap_peaks,
  output logic [15:0]            snap_window_cycles,
  input  logic                   timing_locked,
  input  logic [10:0]            timing_error,
  input  logic [15:0]            peaks_found,
  input  logic [7:0]             window_update_cycles_max,
  output logic                   window_cycles_clear,
  input  logic [15:0]            rx_overflows,
  input  logic [15:0]            tx_underruns,
  output logic                   fifo_errors_clear
);

  // ==========================================================================
  // Shadow
  // ==========================================================================
  logic shadow_take;
  logic shadow_enable;
  logic [3:0] shadow_gap;
  logic core_seen_rst_n;

  // A core reset stops the timeline here too; the core forwards its
  // configuration again after the release.
  peer_rst_sync u_core_rst_seen (
    .clk       (clk),
    .rst_in_n  (core_arst_n),
    .test_mode (test_mode),
    .rst_n     (core_seen_rst_n)
  );

  req_ack_sink u_shadow_sink (
    .clk    (clk),
    .rst_n  (rst_n),
    .req    (smp_cfg_req),
    .accept (1'b1),
    .ack    (smp_cfg_ack),
    .take   (shadow_take)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      shadow_enable    <= 1'b0;
      shadow_gap       <= 4'd4;
      cfg_m            <= 10'd480;
      cfg_rx_symbols   <= 8'd4;
      cfg_tx_symbols   <= 8'd4;
      cfg_pattern      <= '0;
      cfg_threshold    <= 24'hFF_FFFF;
      cfg_search_width <= 5'd8;
    end else if (!core_seen_rst_n) begin
      shadow_enable    <= 1'b0;
    end else if (shadow_take) begin
      shadow_enable    <= core_enable;
      shadow_gap       <= core_gap;
      cfg_m            <= core_m;
      cfg_rx_symbols   <= core_rx_symbols;
      cfg_tx_symbols   <= core_tx_symbols;
      cfg_pattern      <= core_pattern;
      cfg_threshold    <= core_threshold;
      cfg_search_width <= core_search;
    end
  end

  // ==========================================================================
  // Slot timeline
  // ==========================================================================
  // Frame: receive slot, gap, transmit slot, gap, each a whole number of
  // 1,024-sample symbols, repeated while enabled. The phase is Gray coded for
  // the core and changes one bit at a time. A phase of zero symbols lasts
  // four cycles, so the core sees every phase. Stopped, the phase rests at
  // the second gap; a start first moves it to receive, then sets running.
  localparam logic [1:0] PHASE_RECEIVE      = 2'b00;
  localparam logic [1:0] PHASE_RECEIVE_GAP  = 2'b01;
  localparam logic [1:0] PHASE_TRANSMIT     = 2'b11;
  localparam logic [1:0] PHASE_TRANSMIT_GAP = 2'b10;

  logic [17:0] phase_cycles;
  logic [7:0]  phase_symbols;
  logic [17:0] phase_last;
  logic        phase_end;

  always_comb begin
    case (slot_phase)
      PHASE_RECEIVE: begin
        phase_symbols = cfg_rx_symbols;
      end
      PHASE_TRANSMIT: begin
        phase_symbols = cfg_tx_symbols;
      end
      default: begin
        phase_symbols = {4'd0, shadow_gap};
      end
    endcase
  end

  assign phase_last = (phase_symbols == 8'd0) ? 18'd3 : {phase_symbols - 8'd1, 10'd1023};
  assign phase_end  = phase_cycles >= phase_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_running <= 1'b0;
      slot_phase   <= PHASE_TRANSMIT_GAP;
      phase_cycles <= 18'd0;
    end else if (!core_seen_rst_n) begin
      slot_running <= 1'b0;
      slot_phase   <= PHASE_TRANSMIT_GAP;
      phase_cycles <= 18'd0;
    end else if (!slot_running) begin
      phase_cycles <= 18'd0;
      if (shadow_enable && (slot_phase == PHASE_TRANSMIT_GAP)) begin
        slot_phase <= PHASE_RECEIVE;
      end else if (shadow_enable) begin
        slot_running <= 1'b1;
      end else begin
        slot_phase <= PHASE_TRANSMIT_GAP;
      end
    end else if (phase_end) begin
      phase_cycles <= 18'd0;
      case (slot_phase)
        PHASE_RECEIVE: begin
          slot_phase <= PHASE_RECEIVE_GAP;
        end
        PHASE_RECEIVE_GAP: begin
          slot_phase <= PHASE_TRANSMIT;
        end
        PHASE_TRANSMIT: begin
          slot_phase <= PHASE_TRANSMIT_GAP;
        end
        default: begin
          if (shadow_enable) begin
            slot_phase <= PHASE_RECEIVE;
          end else begin
            slot_running <= 1'b0;
          end
        end
      endcase
    end else begin
      phase_cycles <= phase_cycles + 18'd1;
    end
  end

  // Slot enables, one cycle after the phase
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_rx_enable <= 1'b0;
      slot_tx_enable <= 1'b0;
    end else begin
      slot_rx_enable <= slot_running && (slot_phase == PHASE_RECEIVE) && (cfg_rx_symbols != 8'd0);
      slot_tx_enable <= slot_running && (slot_phase == PHASE_TRANSMIT) && (cfg_tx_symbols != 8'd0);
    end
  end

  // ==========================================================================
  // Status snapshots
  // ==========================================================================
  logic status_take;

  req_ack_sink u_status_sink (
    .clk    (clk),
    .rst_n  (rst_n),
    .req    (smp_status_req),
    .accept (1'b1),
    .ack    (smp_status_ack),
    .take   (status_take)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_cycles_clear <= 1'b0;
      fifo_errors_clear   <= 1'b0;
    end else begin
      window_cycles_clear <= status_take && clear_window_cycles;
      fifo_errors_clear   <= status_take && clear_fifo_errors;
    end
  end

  // The snapshot is the payload of the crossing and has no reset: it changes
  // only at a take, so a sample-domain reset while the ring domain reads it
  // after the acknowledge does not change it.
  always_ff @(posedge clk) begin
    if (status_take) begin
      snap_locked            <= timing_locked;
      snap_rx_overflows      <= clear_fifo_errors ? 16'd0 : rx_overflows;
      snap_tx_fifo_underruns <= clear_fifo_errors ? 16'd0 : tx_underruns;
      snap_timing_error      <= timing_error;
      snap_peaks             <= peaks_found;
      snap_window_cycles     <= clear_window_cycles ? 16'd0 : {8'd0, window_update_cycles_max};
    end
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================
  // One phase bit at a time, and never with the running flag, except by a
  // reset of either domain; the core is in reset while a core reset makes
  // the phase jump, so it never samples the change.
  logic [2:0] last_code;
  logic       last_in_reset;

  always_ff @(posedge clk) begin
    last_code     <= {slot_phase, slot_running};
    last_in_reset <= !rst_n || !core_seen_rst_n;
  end

  assert property (@(posedge clk) disable iff (!rst_n || last_in_reset) $countones({slot_phase, slot_running} ^ last_code) <= 1);

endmodule
