// ============================================================================
// fft_answer.sv  FFT engine closed by the slot sequencer's answers
// ============================================================================

// The pass-five question is answered in the next cycle, go or drop, as the
// slot sequencer does (slot_answer.sv proves it, except for a question in
// the first cycle of a receive slot, which it never answers). With WITHHELD
// set, an answer may be left out, as that question is. fd_pilot is compared
// only with fd_valid, because the equalizer registers it and reads it only
// then. rx_started is left out of the comparison.
module fft_answer_view #(
  parameter bit MUTANT   = 1'b0,
  parameter bit WITHHELD = 1'b0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic [9:0]   cfg_m,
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
  input  logic         answer_go,
  input  logic         answer_withheld,
  input  logic         rx_pilot,
  output logic         rx_first,
  output logic [1:0]   rx_slot,
  output logic         rx_lost,
  output logic         rx_lost_first,
  output logic [1:0]   rx_lost_slot,
  output logic         fd_valid,
  output logic [7:0]   fd_addr,
  output logic [63:0]  fd_data,
  output logic         fd_pilot_valid,
  output logic [6:0]   fd_delta,
  output logic         fd_last,
  input  logic         fft_cycles_clear,
  output logic [15:0]  fft_cycles_max
);

  logic asked;
  logic rx_go;
  logic rx_drop;
  logic fd_pilot;
  logic rx_started;

  // Answer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      asked <= 1'b0;
    end else begin
      asked <= rx_ask && !(WITHHELD && answer_withheld);
    end
  end

  assign rx_go   = asked && answer_go;
  assign rx_drop = asked && !answer_go;

  // Engine
  if (MUTANT) begin : g_engine
    fft_engine_mutant u_engine (.*);
  end else begin : g_engine
    fft_engine u_engine (.*);
  end

  assign fd_pilot_valid = fd_valid && fd_pilot;

endmodule

module fft_answer_real #(
  parameter bit WITHHELD = 1'b0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic [9:0]   cfg_m,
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
  input  logic         answer_go,
  input  logic         answer_withheld,
  input  logic         rx_pilot,
  output logic         rx_first,
  output logic [1:0]   rx_slot,
  output logic         rx_lost,
  output logic         rx_lost_first,
  output logic [1:0]   rx_lost_slot,
  output logic         fd_valid,
  output logic [7:0]   fd_addr,
  output logic [63:0]  fd_data,
  output logic         fd_pilot_valid,
  output logic [6:0]   fd_delta,
  output logic         fd_last,
  input  logic         fft_cycles_clear,
  output logic [15:0]  fft_cycles_max
);

  fft_answer_view #(.MUTANT(1'b0), .WITHHELD(WITHHELD)) u_view (.*);

endmodule

module fft_answer_mutant #(
  parameter bit WITHHELD = 1'b0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic [9:0]   cfg_m,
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
  input  logic         answer_go,
  input  logic         answer_withheld,
  input  logic         rx_pilot,
  output logic         rx_first,
  output logic [1:0]   rx_slot,
  output logic         rx_lost,
  output logic         rx_lost_first,
  output logic [1:0]   rx_lost_slot,
  output logic         fd_valid,
  output logic [7:0]   fd_addr,
  output logic [63:0]  fd_data,
  output logic         fd_pilot_valid,
  output logic [6:0]   fd_delta,
  output logic         fd_last,
  input  logic         fft_cycles_clear,
  output logic [15:0]  fft_cycles_max
);

  fft_answer_view #(.MUTANT(1'b1), .WITHHELD(WITHHELD)) u_view (.*);

endmodule
