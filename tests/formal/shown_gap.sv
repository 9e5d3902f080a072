// ============================================================================
// shown_gap.sv  Sample-domain timeline against a changed copy, fixed SLOT
// ============================================================================
// Two copies of the sample-domain sequencer on the same inputs, the resets,
// the forwarding handshake and every status input free. The forwarded
// configuration is free in the first cycle and held from then on, so every
// take copies the same SLOT, M, enable and correlator settings, and only a
// reset returns the shadow to its reset values. A core reset is free too.
// With HELD clear the configuration is free in every cycle. The copies are
// compared at the timeline outputs, the only outputs that the shown phase
// reaches.
module shown_gap_check #(
  parameter bit HELD = 1'b1
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   core_arst_n,
  input  logic                   smp_cfg_req,
  input  logic                   first_enable,
  input  logic [7:0]             first_rx_symbols,
  input  logic [7:0]             first_tx_symbols,
  input  logic [3:0]             first_gap
);

  logic       loaded = 1'b0;
  logic       core_enable;
  logic [7:0] core_rx_symbols;
  logic [7:0] core_tx_symbols;
  logic [3:0] core_gap;

  // Configuration held from the first cycle
  always_ff @(posedge clk) begin
    if (!loaded || !HELD) begin
      loaded          <= 1'b1;
      core_enable     <= first_enable;
      core_rx_symbols <= first_rx_symbols;
      core_tx_symbols <= first_tx_symbols;
      core_gap        <= first_gap;
    end
  end

  logic       real_ack;
  logic       real_rx_enable;
  logic       real_tx_enable;
  logic [1:0] real_phase;
  logic       real_running;
  logic       copy_ack;
  logic       copy_rx_enable;
  logic       copy_tx_enable;
  logic [1:0] copy_phase;
  logic       copy_running;

  slot_seq_smp u_real (
    .clk             (clk),
    .rst_n           (rst_n),
    .test_mode       (1'b0),
    .core_arst_n     (core_arst_n),
    .smp_cfg_req     (smp_cfg_req),
    .smp_cfg_ack     (real_ack),
    .core_enable     (core_enable),
    .core_m          (10'd480),
    .core_rx_symbols (core_rx_symbols),
    .core_tx_symbols (core_tx_symbols),
    .core_gap        (core_gap),
    .slot_rx_enable  (real_rx_enable),
    .slot_tx_enable  (real_tx_enable),
    .slot_phase      (real_phase),
    .slot_running    (real_running)
  );

  slot_seq_smp_mutant u_copy (
    .clk             (clk),
    .rst_n           (rst_n),
    .test_mode       (1'b0),
    .core_arst_n     (core_arst_n),
    .smp_cfg_req     (smp_cfg_req),
    .smp_cfg_ack     (copy_ack),
    .core_enable     (core_enable),
    .core_m          (10'd480),
    .core_rx_symbols (core_rx_symbols),
    .core_tx_symbols (core_tx_symbols),
    .core_gap        (core_gap),
    .slot_rx_enable  (copy_rx_enable),
    .slot_tx_enable  (copy_tx_enable),
    .slot_phase      (copy_phase),
    .slot_running    (copy_running)
  );

  // Timeline outputs equal
  always_comb begin
    if (loaded) begin
      assert (real_ack == copy_ack);
      assert (real_rx_enable == copy_rx_enable);
      assert (real_tx_enable == copy_tx_enable);
      assert (real_phase == copy_phase);
      assert (real_running == copy_running);
    end
  end

endmodule
