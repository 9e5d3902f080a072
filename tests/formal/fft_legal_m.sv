// ============================================================================
// fft_legal_m.sv  FFT engine restricted to the supported M values
// ============================================================================
// The register file refuses a SYMBOL write with M outside 32, 96, 160 and
// 480 (Julier-BB ports and registers, section 6.3), and the reset value of
// every shadow is 480, so cfg_m is driven from a two-bit code of those four
// values. Every other input is free, the answer included.
module fft_legal_view #(
  parameter bit MUTANT = 1'b0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic [1:0]   m_code,
  input  logic [9:0]   cfg_k0,
  input  logic         tx_start,
  input  logic         tx_zero,
  input  logic         tx_cancel,
  output logic         tx_taken,
  output logic         busy,
  output logic         idle,
  output logic         dft_rd_en,
  output logic [7:0]   dft_rd_addr,
  input  logic [63:0]  dft_rd_data,
  output logic [31:0]  ftx_data,
  output logic         ftx_start,
  output logic         ftx_valid,
  input  logic         ftx_ready,
  input  logic [31:0]  frx_data,
  input  logic         frx_start,
  input  logic [6:0]   frx_delta,
  input  logic         frx_first,
  input  logic [1:0]   frx_slot,
  input  logic         frx_valid,
  output logic         frx_ready,
  output logic         rx_ask,
  input  logic         rx_go,
  input  logic         rx_drop,
  input  logic         rx_pilot,
  output logic         rx_first,
  output logic [1:0]   rx_slot,
  output logic         rx_lost,
  output logic         rx_lost_first,
  output logic [1:0]   rx_lost_slot,
  output logic         rx_started,
  output logic         fd_valid,
  output logic [7:0]   fd_addr,
  output logic [63:0]  fd_data,
  output logic         fd_pilot,
  output logic [6:0]   fd_delta,
  output logic         fd_last,
  input  logic         fft_cycles_clear,
  output logic [15:0]  fft_cycles_max
);

  logic [9:0] cfg_m;

  // Supported M
  always_comb begin
    case (m_code)
      2'd0:    cfg_m = 10'd32;
      2'd1:    cfg_m = 10'd96;
      2'd2:    cfg_m = 10'd160;
      default: cfg_m = 10'd480;
    endcase
  end

  // Engine
  if (MUTANT) begin : g_engine
    fft_engine_mutant u_engine (.*);
  end else begin : g_engine
    fft_engine u_engine (.*);
  end

endmodule

module fft_legal_real (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic [1:0]   m_code,
  input  logic [9:0]   cfg_k0,
  input  logic         tx_start,
  input  logic         tx_zero,
  input  logic         tx_cancel,
  output logic         tx_taken,
  output logic         busy,
  output logic         idle,
  output logic         dft_rd_en,
  output logic [7:0]   dft_rd_addr,
  input  logic [63:0]  dft_rd_data,
  output logic [31:0]  ftx_data,
  output logic         ftx_start,
  output logic         ftx_valid,
  input  logic         ftx_ready,
  input  logic [31:0]  frx_data,
  input  logic         frx_start,
  input  logic [6:0]   frx_delta,
  input  logic         frx_first,
  input  logic [1:0]   frx_slot,
  input  logic         frx_valid,
  output logic         frx_ready,
  output logic         rx_ask,
  input  logic         rx_go,
  input  logic         rx_drop,
  input  logic         rx_pilot,
  output logic         rx_first,
  output logic [1:0]   rx_slot,
  output logic         rx_lost,
  output logic         rx_lost_first,
  output logic [1:0]   rx_lost_slot,
  output logic         rx_started,
  output logic         fd_valid,
  output logic [7:0]   fd_addr,
  output logic [63:0]  fd_data,
  output logic         fd_pilot,
  output logic [6:0]   fd_delta,
  output logic         fd_last,
  input  logic         fft_cycles_clear,
  output logic [15:0]  fft_cycles_max
);
  fft_legal_view #(.MUTANT(1'b0)) u_view (.*);
endmodule

module fft_legal_mutant (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic [1:0]   m_code,
  input  logic [9:0]   cfg_k0,
  input  logic         tx_start,
  input  logic         tx_zero,
  input  logic         tx_cancel,
  output logic         tx_taken,
  output logic         busy,
  output logic         idle,
  output logic         dft_rd_en,
  output logic [7:0]   dft_rd_addr,
  input  logic [63:0]  dft_rd_data,
  output logic [31:0]  ftx_data,
  output logic         ftx_start,
  output logic         ftx_valid,
  input  logic         ftx_ready,
  input  logic [31:0]  frx_data,
  input  logic         frx_start,
  input  logic [6:0]   frx_delta,
  input  logic         frx_first,
  input  logic [1:0]   frx_slot,
  input  logic         frx_valid,
  output logic         frx_ready,
  output logic         rx_ask,
  input  logic         rx_go,
  input  logic         rx_drop,
  input  logic         rx_pilot,
  output logic         rx_first,
  output logic [1:0]   rx_slot,
  output logic         rx_lost,
  output logic         rx_lost_first,
  output logic [1:0]   rx_lost_slot,
  output logic         rx_started,
  output logic         fd_valid,
  output logic [7:0]   fd_addr,
  output logic [63:0]  fd_data,
  output logic         fd_pilot,
  output logic [6:0]   fd_delta,
  output logic         fd_last,
  input  logic         fft_cycles_clear,
  output logic [15:0]  fft_cycles_max
);
  fft_legal_view #(.MUTANT(1'b1)) u_view (.*);
endmodule
