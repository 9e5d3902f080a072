// ============================================================================
// fft_started.sv  Receive symbol starts and questions of the FFT engine
// ============================================================================

// Every input of the engine is free, the memory macros' read data included.
// role, state and receive are the engine's own nets, made ports by the
// proof script. A started symbol holds a memory as it is collected and
// while it is full, and then the transform until it asks, so the open
// symbols are counted from the roles and the transform. The slot sequencer
// relies on the consequence: a question always has an open symbol, and a
// start never makes a fourth.
module fft_started_check (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic [9:0]   cfg_m,
  input  logic [9:0]   cfg_k0,
  input  logic         tx_start,
  input  logic         tx_zero,
  input  logic         tx_cancel,
  input  logic [63:0]  dft_rd_data,
  input  logic         ftx_ready,
  input  logic [31:0]  frx_data,
  input  logic         frx_start,
  input  logic [6:0]   frx_delta,
  input  logic         frx_first,
  input  logic [1:0]   frx_slot,
  input  logic         frx_valid,
  input  logic         rx_go,
  input  logic         rx_drop,
  input  logic         rx_pilot,
  input  logic         fft_cycles_clear
);

  localparam logic [2:0] ROLE_COLLECT = 3'd1;
  localparam logic [2:0] ROLE_FULL    = 3'd2;
  localparam logic [2:0] STATE_IDLE   = 3'd0;

  logic [2:0][2:0] role;
  logic [2:0]      state;
  logic            receive;
  logic            rx_ask;
  logic            rx_started;
  logic [2:0]      open_count;
  logic            asked;
  logic [2:0]      held;
  logic            checked;

  fft_engine u_engine (
    .clk              (clk),
    .rst_n            (rst_n),
    .test_mode        (test_mode),
    .cfg_m            (cfg_m),
    .cfg_k0           (cfg_k0),
    .tx_start         (tx_start),
    .tx_zero          (tx_zero),
    .tx_cancel        (tx_cancel),
    .tx_taken         (),
    .busy             (),
    .idle             (),
    .dft_rd_en        (),
    .dft_rd_addr      (),
    .dft_rd_data      (dft_rd_data),
    .ftx_data         (),
    .ftx_start        (),
    .ftx_valid        (),
    .ftx_ready        (ftx_ready),
    .frx_data         (frx_data),
    .frx_start        (frx_start),
    .frx_delta        (frx_delta),
    .frx_first        (frx_first),
    .frx_slot         (frx_slot),
    .frx_valid        (frx_valid),
    .frx_ready        (),
    .rx_ask           (rx_ask),
    .rx_go            (rx_go),
    .rx_drop          (rx_drop),
    .rx_pilot         (rx_pilot),
    .rx_first         (),
    .rx_slot          (),
    .rx_lost          (),
    .rx_lost_first    (),
    .rx_lost_slot     (),
    .rx_started       (rx_started),
    .fd_valid         (),
    .fd_addr          (),
    .fd_data          (),
    .fd_pilot         (),
    .fd_delta         (),
    .fd_last          (),
    .fft_cycles_clear (fft_cycles_clear),
    .fft_cycles_max   (),
    .role             (role),
    .state            (state),
    .receive          (receive)
  );

  // Started symbols that have not asked, three bits wide to show a wrap
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open_count <= 3'd0;
    end else begin
      open_count <= open_count + 3'(rx_started) - 3'(rx_ask);
    end
  end

  // The running transform has asked
  always_ff @(posedge clk) begin
    if (!rst_n || (state == STATE_IDLE)) begin
      asked <= 1'b0;
    end else if (rx_ask) begin
      asked <= 1'b1;
    end
  end

  always_comb begin
    held = 3'(receive && (state != STATE_IDLE) && !asked);
    for (int i = 0; i < 3; i++) begin
      held = held + 3'((role[i] == ROLE_COLLECT) || (role[i] == ROLE_FULL));
    end
  end

  always_ff @(posedge clk) begin
    checked <= rst_n;
  end

  always_comb begin
    if (checked && rst_n) begin
      assert (open_count == held);
      assert (!rx_ask || (open_count != 3'd0) || rx_started);
      assert (!rx_started || (open_count < 3'd3) || rx_ask);
    end
  end

endmodule
