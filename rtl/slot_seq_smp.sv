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
  output logic                   core_in_reset,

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

  assign core_in_reset = !core_seen_rst_n;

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
  // 1,024-sample symbols, repeated while enabled. The timeline below runs
  // the parts at their exact lengths and leaves out a part of 0 symbols.
  // The enable is read where the frame would go on into a transmit or a
  // receive part, so a disable copied at a receive slot's end stops the
  // frame before its transmit slot.
  localparam logic [1:0] PHASE_RECEIVE      = 2'b00;
  localparam logic [1:0] PHASE_RECEIVE_GAP  = 2'b01;
  localparam logic [1:0] PHASE_TRANSMIT     = 2'b11;
  localparam logic [1:0] PHASE_TRANSMIT_GAP = 2'b10;

  function automatic logic [1:0] phase_after(input logic [1:0] phase);
    case (phase)
      PHASE_RECEIVE:      return PHASE_RECEIVE_GAP;
      PHASE_RECEIVE_GAP:  return PHASE_TRANSMIT;
      PHASE_TRANSMIT:     return PHASE_TRANSMIT_GAP;
      default:            return PHASE_RECEIVE;
    endcase
  endfunction

  function automatic logic [2:0] phase_distance(input logic [1:0] from, input logic [1:0] to);
    logic [1:0] phase;
    logic [2:0] distance;
    phase    = from;
    distance = 3'd0;
    for (int step = 0; step < 3; step++) begin
      if (phase != to) begin
        phase    = phase_after(phase);
        distance = distance + 3'd1;
      end
    end
    return distance;
  endfunction

  function automatic logic [7:0] phase_length(input logic [1:0] phase, input logic [7:0] rx_symbols,
                                              input logic [7:0] tx_symbols, input logic [3:0] gap);
    case (phase)
      PHASE_RECEIVE:  return rx_symbols;
      PHASE_TRANSMIT: return tx_symbols;
      default:        return {4'd0, gap};
    endcase
  endfunction

  logic [1:0]  part;
  logic        part_running;
  logic [17:0] part_cycles;
  logic [17:0] part_last;
  logic        part_end;
  logic        frame_empty;
  logic [1:0]  part_next;
  logic        part_stop;
  logic        part_advance;
  logic [2:0]  part_steps;
  logic [1:0]  start_part;

  // A frame whose every part has 0 symbols steps through its parts every
  // four cycles, so that slot ends still come and a new SLOT is copied
  assign frame_empty = (cfg_rx_symbols == 8'd0) && (cfg_tx_symbols == 8'd0) && (shadow_gap == 4'd0);
  assign part_last   = (phase_length(part, cfg_rx_symbols, cfg_tx_symbols, shadow_gap) == 8'd0)
                       ? 18'd3 : {phase_length(part, cfg_rx_symbols, cfg_tx_symbols, shadow_gap) - 8'd1, 10'd1023};
  assign part_end    = part_cycles >= part_last;

  // Next part with symbols, and whether the way to it enters a transmit
  // or a receive part with the enable low
  always_comb begin
    logic [1:0] step_phase;
    logic       found;
    step_phase = part;
    part_next  = phase_after(part);
    part_stop  = 1'b0;
    found      = 1'b0;
    for (int step = 0; step < 4; step++) begin
      step_phase = phase_after(step_phase);
      if (!found) begin
        if (!shadow_enable && ((step_phase == PHASE_TRANSMIT) || (step_phase == PHASE_RECEIVE))) begin
          part_stop = 1'b1;
        end
        if (frame_empty || (phase_length(step_phase, cfg_rx_symbols, cfg_tx_symbols, shadow_gap) != 8'd0)) begin
          part_next = step_phase;
          found     = 1'b1;
        end
      end
    end
  end

  // Phase steps from one part to the next, four when the frame has only one
  // part with symbols
  assign part_advance = part_running && part_end && !part_stop;
  assign part_steps   = (part_next == part) ? 3'd4 : phase_distance(part, part_next);

  // First part with symbols of a frame that starts
  always_comb begin
    if (frame_empty || (cfg_rx_symbols != 8'd0)) begin
      start_part = PHASE_RECEIVE;
    end else if (shadow_gap != 4'd0) begin
      start_part = PHASE_RECEIVE_GAP;
    end else begin
      start_part = PHASE_TRANSMIT;
    end
  end

  // Stopped, the timeline rests at the second gap. A start moves it to
  // receive for one cycle and then runs it.
  always_ff @(posedge clk) begin
    if (!rst_n || !core_seen_rst_n) begin
      part_running <= 1'b0;
      part         <= PHASE_TRANSMIT_GAP;
      part_cycles  <= 18'd0;
    end else if (!part_running) begin
      part_cycles <= 18'd0;
      if (shadow_enable && (part == PHASE_TRANSMIT_GAP)) begin
        part <= PHASE_RECEIVE;
      end else if (shadow_enable) begin
        part_running <= 1'b1;
        part         <= start_part;
      end else begin
        part <= PHASE_TRANSMIT_GAP;
      end
    end else if (part_end) begin
      part_cycles <= 18'd0;
      if (part_stop) begin
        part_running <= 1'b0;
        part         <= PHASE_TRANSMIT_GAP;
      end else begin
        part <= part_next;
      end
    end else begin
      part_cycles <= part_cycles + 18'd1;
    end
  end

  // Slot enables, one cycle after the part
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_rx_enable <= 1'b0;
      slot_tx_enable <= 1'b0;
    end else begin
      slot_rx_enable <= part_running && (part == PHASE_RECEIVE) && (cfg_rx_symbols != 8'd0);
      slot_tx_enable <= part_running && (part == PHASE_TRANSMIT) && (cfg_tx_symbols != 8'd0);
    end
  end

  // ==========================================================================
  // Phase shown to the core
  // ==========================================================================
  // The phase is Gray coded with a running flag and changes one bit at a
  // time. It follows the timeline through every part, and shows a part of
  // 0 symbols for four cycles that come out of the start of the next part,
  // so the core sees every slot end. shown_steps counts the phase steps by
  // which the code is behind the timeline. When the timeline stops, the
  // running flag falls first and the code then steps to the second gap, and
  // a start steps it to receive before the flag rises.
  logic [1:0] shown_hold;
  logic [2:0] shown_steps;
  logic       shown_empty;
  logic       shown_step;

  assign shown_empty = phase_length(slot_phase, cfg_rx_symbols, cfg_tx_symbols, shadow_gap) == 8'd0;
  assign shown_step  = (shown_steps != 3'd0) && (!shown_empty || (shown_hold == 2'd3));

  always_ff @(posedge clk) begin
    if (!rst_n || !core_seen_rst_n) begin
      slot_running <= 1'b0;
      slot_phase   <= PHASE_TRANSMIT_GAP;
      shown_hold   <= 2'd0;
      shown_steps  <= 3'd0;
    end else if (slot_running) begin
      if (!part_running) begin
        slot_running <= 1'b0;
        shown_hold   <= 2'd0;
        shown_steps  <= 3'd0;
      end else begin
        shown_steps <= shown_steps + (part_advance ? part_steps : 3'd0) - (shown_step ? 3'd1 : 3'd0);
        if (shown_step) begin
          slot_phase <= phase_after(slot_phase);
          shown_hold <= 2'd0;
        end else if (shown_hold != 2'd3) begin
          shown_hold <= shown_hold + 2'd1;
        end
      end
    end else begin
      shown_hold <= 2'd0;
      if (part_running && (slot_phase == PHASE_RECEIVE)) begin
        slot_running <= 1'b1;
        shown_steps  <= phase_distance(PHASE_RECEIVE, part) + (part_advance ? part_steps : 3'd0);
      end else if (part_running || (slot_phase != part)) begin
        slot_phase <= phase_after(slot_phase);
      end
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
