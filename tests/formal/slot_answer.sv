// ============================================================================
// slot_answer.sv  Slot sequencer's answers to the pass-five question
// ============================================================================

// Every other input of the sequencer is left open, and so free in every
// cycle, fft_rx_started, the pilot mark and the slot numbers included. receive_begin is the sequencer's own net,
// made a port by the proof script. With WHOLE set, every question must be
// answered in the next cycle; otherwise a question in the first cycle of a
// receive slot is excepted and must go unanswered.
module slot_answer_check #(
  parameter bit WHOLE = 1'b0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic fft_rx_ask,
  input  logic fft_rx_started
);

  logic receive_begin;
  logic fft_rx_go;
  logic fft_rx_drop;
  logic asked;
  logic started;

  slot_seq u_slot (
    .clk            (clk),
    .rst_n          (rst_n),
    .fft_rx_ask     (fft_rx_ask),
    .fft_rx_started (fft_rx_started),
    .fft_rx_go      (fft_rx_go),
    .fft_rx_drop    (fft_rx_drop),
    .receive_begin  (receive_begin)
  );

  // Question of the last cycle
  always_ff @(posedge clk) begin
    asked   <= rst_n && fft_rx_ask && (WHOLE || !receive_begin);
    started <= 1'b1;
  end

  // One answer, go or drop, exactly in the cycle after each question
  always_comb begin
    if (started) begin
      assert ((fft_rx_go || fft_rx_drop) == asked);
      assert (!(fft_rx_go && fft_rx_drop));
    end
  end

endmodule
