// ============================================================================
// cnv_if.sv  Converter port registers, TDD enable and sample gating
// ============================================================================

module cnv_if
  import julier_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  // Converter ports
  input  logic [31:0]  cnv_rx_data,
  input  logic         cnv_rx_valid,
  output logic [31:0]  cnv_tx_data,
  output logic         cnv_tx_valid,
  output logic         cnv_tx_en,

  // Shadow configuration
  input  logic         slot_tx_enable,
  input  logic [7:0]   cfg_tx_symbols,

  // Receive samples to the correlator and window control
  input  logic         rx_armed,
  input  logic         rx_running,
  output logic [31:0]  rx_data,
  output logic         rx_valid,

  // Delayed receive words from window control
  input  logic [32:0]  line_word,
  input  logic         line_valid,

  // u_fifo_rx write side
  output logic [32:0]  fifo_rx_data,
  output logic         fifo_rx_write,
  input  logic         fifo_rx_full,

  // u_fifo_tx read side, head word shown while not empty
  input  logic [32:0]  fifo_tx_data,
  input  logic         fifo_tx_empty,
  output logic         fifo_tx_read,

  // Status
  output logic [15:0]  rx_overflows,
  output logic [15:0]  tx_underruns,
  output logic         tx_active,
  input  logic         fifo_errors_clear
);

  // ==========================================================================
  // Receive
  // ==========================================================================
  logic [31:0] rx_data_q;
  logic        rx_valid_q;

  // A cycle without a valid sample carries zero
  always_ff @(posedge clk) begin
    if (cnv_rx_valid) begin
      rx_data_q <= cnv_rx_data;
    end else begin
      rx_data_q <= '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rx_valid_q <= 1'b0;
    end else begin
      rx_valid_q <= cnv_rx_valid;
    end
  end

  // The first valid sample after arming opens the slot; from then on every
  // cycle is a sample until window control closes the slot
  assign rx_data  = rx_data_q;
  assign rx_valid = (rx_armed && rx_valid_q) || rx_running;

  // Overflow drops the word and counts it
  assign fifo_rx_data  = line_word;
  assign fifo_rx_write = line_valid && !fifo_rx_full;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rx_overflows <= '0;
    end else if (fifo_errors_clear) begin
      rx_overflows <= '0;
    end else if (line_valid && fifo_rx_full && rx_overflows != 16'hFFFF) begin
      rx_overflows <= rx_overflows + 16'd1;
    end
  end

  // ==========================================================================
  // Transmit
  // ==========================================================================
  typedef enum logic [1:0] {
    TX_IDLE,
    TX_ARMED,
    TX_ACTIVE
  } tx_state_t;

  tx_state_t             tx_state;
  logic                  tx_enable_previous;
  logic [9:0]            tx_sample;
  logic [7:0]            tx_symbols_left;
  logic                  tx_symbol_end;
  logic                  tx_final;
  logic                  tx_start_seen;
  logic                  tx_underrun;

  assign fifo_tx_read  = (tx_state != TX_IDLE) && !fifo_tx_empty;
  assign tx_start_seen = (tx_state == TX_ARMED) && !fifo_tx_empty && fifo_tx_data[32];
  assign tx_underrun   = (tx_state == TX_ACTIVE) && fifo_tx_empty;
  assign tx_active     = tx_state == TX_ACTIVE;

  // Position in the slot, counted in FIFO samples
  assign tx_symbol_end = tx_sample == 10'(FFT_POINTS - 1);
  assign tx_final      = tx_symbol_end && (tx_symbols_left == 8'd1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tx_state           <= TX_IDLE;
      tx_enable_previous <= 1'b0;
      tx_sample          <= '0;
      tx_symbols_left    <= '0;
    end else begin
      tx_enable_previous <= slot_tx_enable;

      case (tx_state)
        TX_IDLE: begin
          if (slot_tx_enable && !tx_enable_previous && cfg_tx_symbols != '0) begin
            tx_state <= TX_ARMED;
          end
        end

        // Words before the first start flag are dropped
        TX_ARMED: begin
          if (!slot_tx_enable) begin
            tx_state <= TX_IDLE;
          end else if (tx_start_seen) begin
            tx_state        <= TX_ACTIVE;
            tx_sample       <= 10'd1;
            tx_symbols_left <= cfg_tx_symbols;
          end
        end

        // Zeros fill underruns; the slot ends after its last FIFO sample
        TX_ACTIVE: begin
          if (!fifo_tx_empty) begin
            tx_sample <= tx_sample + 10'd1;
            if (tx_symbol_end) begin
              tx_symbols_left <= tx_symbols_left - 8'd1;
            end
            if (tx_final) begin
              tx_state <= TX_IDLE;
            end
          end
        end

        default: begin
          tx_state <= TX_IDLE;
        end
      endcase
    end
  end

  // Port registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cnv_tx_data  <= '0;
      cnv_tx_valid <= 1'b0;
      cnv_tx_en    <= 1'b0;
    end else begin
      cnv_tx_en    <= tx_start_seen || (tx_state == TX_ACTIVE);
      cnv_tx_valid <= tx_start_seen || (tx_state == TX_ACTIVE);
      if (tx_start_seen || ((tx_state == TX_ACTIVE) && !fifo_tx_empty)) begin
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
    end else if (tx_underrun && tx_underruns != 16'hFFFF) begin
      tx_underruns <= tx_underruns + 16'd1;
    end
  end

endmodule
