// ============================================================================
// cnv_quiet.sv  Converter interface against a changed copy, sample domain
// ============================================================================
// The sample domain as the block wires it: its reset synchronizer, the
// sample-side reset views of both FIFOs, the slot timeline and two copies
// of the converter interface on the same inputs. Each FIFO view is made as
// async_fifo makes it, from both domains' resets. Every other input of the
// timeline and of the converter interface is free, the configuration
// forwarding and the FIFO words included, and so are the two resets in
// every cycle. A first synchronizer stage takes a reset change at the next
// edge, so views of equal depth see it at the same edge. A metastable stage
// can put one view a cycle later, which is not modelled. The quiet flag
// could then matter only for a FIFO view low for at most two cycles, and a
// reset of the minimum length keeps it low for about 30 (Julier-BB ports
// and registers, section 5.3). test_mode is held low: the functional mode
// holds it so by case analysis, and in test mode the tester loads every
// flop through the scan chains and drives each reset directly, which is no
// functional state.
module cnv_quiet_check (
  input  logic clk,
  input  logic core_rst_n,
  input  logic smp_rst_n
);

  logic        test_mode;

  logic        smp_sync_rst_n;
  logic        both_rst_n;
  logic        tx_side_rst_n;
  logic        rx_side_rst_n;
  logic        fifo_rst_n;
  logic        slot_tx_enable;
  logic [1:0]  slot_phase;
  logic [31:0] cnv_rx_data;
  logic        cnv_rx_valid;
  logic [42:0] line_word;
  logic        line_valid;
  logic        fifo_rx_full;
  logic [32:0] fifo_tx_data;
  logic        fifo_tx_empty;
  logic        fifo_errors_clear;

  assign test_mode = 1'b0;

  // Resets
  rst_sync u_smp_rst_sync (
    .clk       (clk),
    .rst_in_n  (smp_rst_n),
    .test_mode (test_mode),
    .rst_n     (smp_sync_rst_n)
  );

  assign both_rst_n = core_rst_n & smp_rst_n;

  peer_rst_sync u_tx_side_rst (
    .clk       (clk),
    .rst_in_n  (both_rst_n),
    .test_mode (test_mode),
    .rst_n     (tx_side_rst_n)
  );

  peer_rst_sync u_rx_side_rst (
    .clk       (clk),
    .rst_in_n  (both_rst_n),
    .test_mode (test_mode),
    .rst_n     (rx_side_rst_n)
  );

  assign fifo_rst_n = tx_side_rst_n && rx_side_rst_n;

  // Timeline
  slot_seq_smp u_slot_smp (
    .clk            (clk),
    .rst_n          (smp_sync_rst_n),
    .test_mode      (test_mode),
    .core_arst_n    (core_rst_n),
    .slot_tx_enable (slot_tx_enable),
    .slot_phase     (slot_phase)
  );

  // Converter interface and its copy
  logic [42:0] real_fifo_rx_data;
  logic        real_fifo_rx_write;
  logic [31:0] real_cnv_tx_data;
  logic        real_cnv_tx_valid;
  logic        real_cnv_tx_en;
  logic [31:0] real_rx_data;
  logic        real_fifo_tx_read;
  logic [15:0] real_rx_overflows;
  logic [15:0] real_tx_underruns;
  logic [42:0] copy_fifo_rx_data;
  logic        copy_fifo_rx_write;
  logic [31:0] copy_cnv_tx_data;
  logic        copy_cnv_tx_valid;
  logic        copy_cnv_tx_en;
  logic [31:0] copy_rx_data;
  logic        copy_fifo_tx_read;
  logic [15:0] copy_rx_overflows;
  logic [15:0] copy_tx_underruns;

  cnv_if u_real (
    .clk               (clk),
    .rst_n             (smp_sync_rst_n),
    .fifo_rst_n        (fifo_rst_n),
    .cnv_rx_data       (cnv_rx_data),
    .cnv_rx_valid      (cnv_rx_valid),
    .cnv_tx_data       (real_cnv_tx_data),
    .cnv_tx_valid      (real_cnv_tx_valid),
    .cnv_tx_en         (real_cnv_tx_en),
    .slot_tx_enable    (slot_tx_enable),
    .slot_phase        (slot_phase),
    .rx_data           (real_rx_data),
    .line_word         (line_word),
    .line_valid        (line_valid),
    .fifo_rx_data      (real_fifo_rx_data),
    .fifo_rx_write     (real_fifo_rx_write),
    .fifo_rx_full      (fifo_rx_full),
    .fifo_tx_data      (fifo_tx_data),
    .fifo_tx_empty     (fifo_tx_empty),
    .fifo_tx_read      (real_fifo_tx_read),
    .rx_overflows      (real_rx_overflows),
    .tx_underruns      (real_tx_underruns),
    .fifo_errors_clear (fifo_errors_clear)
  );

  cnv_if_mutant u_copy (
    .clk               (clk),
    .rst_n             (smp_sync_rst_n),
    .fifo_rst_n        (fifo_rst_n),
    .cnv_rx_data       (cnv_rx_data),
    .cnv_rx_valid      (cnv_rx_valid),
    .cnv_tx_data       (copy_cnv_tx_data),
    .cnv_tx_valid      (copy_cnv_tx_valid),
    .cnv_tx_en         (copy_cnv_tx_en),
    .slot_tx_enable    (slot_tx_enable),
    .slot_phase        (slot_phase),
    .rx_data           (copy_rx_data),
    .line_word         (line_word),
    .line_valid        (line_valid),
    .fifo_rx_data      (copy_fifo_rx_data),
    .fifo_rx_write     (copy_fifo_rx_write),
    .fifo_rx_full      (fifo_rx_full),
    .fifo_tx_data      (fifo_tx_data),
    .fifo_tx_empty     (fifo_tx_empty),
    .fifo_tx_read      (copy_fifo_tx_read),
    .rx_overflows      (copy_rx_overflows),
    .tx_underruns      (copy_tx_underruns),
    .fifo_errors_clear (fifo_errors_clear)
  );

  // Every output equal
  always_comb begin
    assert (real_cnv_tx_data == copy_cnv_tx_data);
    assert (real_cnv_tx_valid == copy_cnv_tx_valid);
    assert (real_cnv_tx_en == copy_cnv_tx_en);
    assert (real_rx_data == copy_rx_data);
    assert (real_fifo_rx_data == copy_fifo_rx_data);
    assert (real_fifo_rx_write == copy_fifo_rx_write);
    assert (real_fifo_tx_read == copy_fifo_tx_read);
    assert (real_rx_overflows == copy_rx_overflows);
    assert (real_tx_underruns == copy_tx_underruns);
  end

endmodule
