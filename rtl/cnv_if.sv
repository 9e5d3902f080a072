// ============================================================================
// cnv_if.sv  Converter port registers, TDD enable and sample gating
// ============================================================================

module cnv_if (
  input  logic         clk,
  input  logic         rst_n,

  // Low while the FIFOs are held in reset
  input  logic         fifo_rst_n,

  // Converter ports
  input  logic [31:0]  cnv_rx_data,
  input  logic         cnv_rx_valid,
  output logic [31:0]  cnv_tx_data,
  output logic         cnv_tx_valid,
  output logic         cnv_tx_en,

  // Slot timeline
  input  logic         slot_tx_enable,
  input  logic [1:0]   slot_phase,

  // Port samples to the correlator and window control
  output logic [31:0]  rx_data,

  // Delayed receive words from window control
  input  logic [42:0]  line_word,
  input  logic         line_valid,

  // u_fifo_rx write side
  output logic [42:0]  fifo_rx_data,
  output logic         fifo_rx_write,
  input  logic         fifo_rx_full,

  // u_fifo_tx read side, head word shown while not empty
  input  logic [32:0]  fifo_tx_data,
  input  logic         fifo_tx_empty,
  output logic         fifo_tx_read,

  // Status
  output logic [15:0]  rx_overflows,
  output logic [15:0]  tx_underruns,
  input  logic         fifo_errors_clear
);

  // ==========================================================================
  // Receive
  // ==========================================================================
  // A cycle without a valid sample carries zero
  always_ff @(posedge clk) begin
    if (cnv_rx_valid) begin
      rx_data <= cnv_rx_data;
    end else begin
      rx_data <= '0;
    end
  end

  // Overflow drops the word and counts it
  assign fifo_rx_data  = line_word;
  assign fifo_rx_write = line_valid && !fifo_rx_full;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rx_overflows <= '0;
    end else if (fifo_errors_clear) begin
      rx_overflows <= '0;
    end else if (line_valid && fifo_rx_full && fifo_rst_n && rx_overflows != 16'hFFFF) begin
      rx_overflows <= rx_overflows + 16'd1;
    end
  end

  // ==========================================================================
  // Transmit
  // ==========================================================================
  // Every cycle of the slot sends one sample. A start flag goes out only in
  // a symbol's first cycle and waits at the FIFO head anywhere else. Words
  // of a symbol that did not start on time are read and dropped. Every
  // cycle that sends no FIFO word sends zero and counts an underrun.
  localparam logic [1:0] PHASE_RECEIVE      = 2'b00;
  localparam logic [1:0] PHASE_TRANSMIT_GAP = 2'b10;

  logic [9:0] tx_sample;
  logic       tx_quiet;
  logic       tx_live;
  logic       symbol_first;
  logic       symbol_started;
  logic       head_valid;
  logic       head_start;
  logic       tx_send;
  logic       tx_discard;

  // A FIFO reset silences the rest of a transmit slot and counts nothing
  assign tx_live      = slot_tx_enable && fifo_rst_n && !tx_quiet;
  assign head_valid   = !fifo_tx_empty;
  assign head_start   = fifo_tx_data[32];
  assign symbol_first = tx_sample == 10'd0;
  assign tx_send      = tx_live && head_valid
                        && (symbol_first ? head_start : (symbol_started && !head_start));

  // Leftovers of a transmit slot are read out until the next receive gap,
  // where the core starts filling the FIFO for the next transmit slot
  assign tx_discard   = !slot_tx_enable && head_valid
                        && ((slot_phase == PHASE_TRANSMIT_GAP) || (slot_phase == PHASE_RECEIVE));
  assign fifo_tx_read = tx_send || (tx_live && head_valid && !head_start) || tx_discard;

  // Silenced until the slot ends
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tx_quiet <= 1'b0;
    end else begin
      tx_quiet <= (tx_quiet && slot_tx_enable) || !fifo_rst_n;
    end
  end

  // Position in the slot
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tx_sample      <= '0;
      symbol_started <= 1'b0;
    end else if (slot_tx_enable) begin
      tx_sample <= tx_sample + 10'd1;
      if (symbol_first) begin
        symbol_started <= tx_send;
      end
    end else begin
      tx_sample      <= '0;
      symbol_started <= 1'b0;
    end
  end

  // Port registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cnv_tx_data  <= '0;
      cnv_tx_valid <= 1'b0;
      cnv_tx_en    <= 1'b0;
    end else begin
      cnv_tx_en    <= tx_live;
      cnv_tx_valid <= tx_live;
      if (tx_send) begin
        cnv_tx_data <= fifo_tx_data[31:0];
      end else begin
        cnv_tx_data <= '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tx_underruns <= '0;
    end else if (fifo_errors_clear) begin
      tx_underruns <= '0;
    end else if (tx_live && !tx_send && tx_underruns != 16'hFFFF) begin
      tx_underruns <= tx_underruns + 16'd1;
    end
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================
  // A FIFO reset of the minimum length outlasts the transmit slot that it
  // falls in: the timeline stops before the FIFO sides are released, so
  // the quiet flag never silences a cycle that the FIFO reset view does
  // not; checked on every bench run
  assert property (@(posedge clk) disable iff (!rst_n)
    tx_quiet |-> !(slot_tx_enable && fifo_rst_n));

endmodule
