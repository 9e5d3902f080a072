// ============================================================================
// shown_tb.sv  Shown slot phase across a change of the gap
// ============================================================================

`timescale 1ps / 1ps

// A frame of one transmit symbol (R = 0, T = 1, G = 0) runs from each
// transmit slot into the next, and the shown phase then steps through the
// three parts of 0 symbols behind the timeline, four cycles each. A new
// SLOT with G = 4 arrives in that time, its request raised in each of the
// 12 cycles after the shown slot end in turn. From the take on, a gap part
// has symbols, so the shown phase must leave a gap part in the cycle after
// it is behind the timeline. The timeline's part is read inside the unit.
module shown_tb;
  import julier_pkg::*;

  localparam int SMP_HALF = 678;
  localparam logic [1:0] PHASE_RECEIVE      = 2'b00;
  localparam logic [1:0] PHASE_RECEIVE_GAP  = 2'b01;
  localparam logic [1:0] PHASE_TRANSMIT     = 2'b11;
  localparam logic [1:0] PHASE_TRANSMIT_GAP = 2'b10;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic smp_cfg_req = 1'b0;
  logic smp_cfg_ack;
  logic [3:0] core_gap = 4'd0;
  logic [9:0] cfg_m;
  logic slot_rx_enable;
  logic slot_tx_enable;
  logic [1:0] slot_phase;
  logic slot_running;
  logic core_in_reset;

  always #(SMP_HALF) clk = !clk;

  slot_seq_smp u_dut (
    .clk                      (clk),
    .rst_n                    (rst_n),
    .test_mode                (1'b0),
    .core_arst_n              (1'b1),
    .smp_cfg_req              (smp_cfg_req),
    .smp_cfg_ack              (smp_cfg_ack),
    .core_enable              (1'b1),
    .core_m                   (10'd96),
    .core_rx_symbols          (8'd0),
    .core_tx_symbols          (8'd1),
    .core_gap                 (core_gap),
    .core_pattern             ('0),
    .core_threshold           (24'd1000),
    .core_search              (5'd8),
    .cfg_m                    (cfg_m),
    .cfg_pattern              (),
    .cfg_threshold            (),
    .cfg_search_width         (),
    .cfg_rx_symbols           (),
    .cfg_tx_symbols           (),
    .slot_rx_enable           (slot_rx_enable),
    .slot_tx_enable           (slot_tx_enable),
    .slot_phase               (slot_phase),
    .slot_running             (slot_running),
    .core_in_reset            (core_in_reset),
    .smp_status_req           (1'b0),
    .smp_status_ack           (),
    .clear_fifo_errors        (1'b0),
    .clear_window_cycles      (1'b0),
    .snap_locked              (),
    .snap_rx_overflows        (),
    .snap_tx_fifo_underruns   (),
    .snap_timing_error        (),
    .snap_peaks               (),
    .snap_window_cycles       (),
    .timing_locked            (1'b0),
    .timing_error             (11'd0),
    .peaks_found              (16'd0),
    .window_update_cycles_max (8'd0),
    .window_cycles_clear      (),
    .rx_overflows             (16'd0),
    .tx_underruns             (16'd0),
    .fifo_errors_clear        ()
  );

  // ==========================================================================
  // Gap in force, taken with the acknowledge
  // ==========================================================================
  logic [3:0] gap_taken = 4'd0;
  logic       ack_before = 1'b0;

  always @(posedge clk) begin
    ack_before <= smp_cfg_ack;
    if (smp_cfg_ack && !ack_before) begin
      gap_taken <= core_gap;
    end
  end

  // ==========================================================================
  // Check: a gap part with symbols is left as soon as it is behind
  // ==========================================================================
  int   errors = 0;
  int   held_behind = 0;
  logic behind_before = 1'b0;
  logic [1:0] phase_before;
  logic gap_before = 1'b0;

  always @(posedge clk) begin
    if (rst_n && behind_before && gap_before && (slot_phase == phase_before)) begin
      held_behind <= held_behind + 1;
      errors      <= errors + 1;
      if (errors < 4) begin
        $display("ERROR %0t: shown gap part %0d held behind the timeline's part %0d with G %0d",
                 $time, slot_phase, u_dut.part, gap_taken);
      end
    end
    phase_before  <= slot_phase;
    behind_before <= slot_running && u_dut.part_running && (slot_phase != u_dut.part);
    gap_before    <= ((slot_phase == PHASE_RECEIVE_GAP) || (slot_phase == PHASE_TRANSMIT_GAP))
                     && (gap_taken != 4'd0);
  end

  // ==========================================================================
  // Forwarding
  // ==========================================================================
  task automatic forward(input logic [3:0] gap);
    core_gap    = gap;
    smp_cfg_req = 1'b1;
    wait (smp_cfg_ack);
    @(posedge clk);
    smp_cfg_req = 1'b0;
    wait (!smp_cfg_ack);
    @(posedge clk);
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================
  int hits = 0;

  initial begin
    for (int offset = 0; offset < 12; offset++) begin
      rst_n = 1'b0;
      repeat (4) @(posedge clk);
      #1 rst_n = 1'b1;
      repeat (8) @(posedge clk);
      forward(4'd0);
      wait (slot_running && (slot_phase == PHASE_TRANSMIT));
      wait (slot_phase == PHASE_TRANSMIT_GAP);
      @(posedge clk);
      repeat (offset) @(posedge clk);
      #1;
      forward(4'd4);
      repeat (40) @(posedge clk);
      if (u_dut.part_running && (slot_phase != u_dut.part)) begin
        $display("ERROR: offset %0d, shown phase %0d not at the timeline's part %0d 40 cycles after the take",
                 offset, slot_phase, u_dut.part);
        errors++;
      end
      #1;
    end
    if (errors == 0) begin
      $display("PASS shown phase across a change of the gap, 12 take cycles");
    end else begin
      $display("ERROR: %0d cycles with a gap part held behind the timeline", errors);
    end
    $finish;
  end

endmodule
