// ============================================================================
// fifo_tb.sv  Unit test of the asynchronous FIFO pair and resets
// ============================================================================

`timescale 1ps / 1ps

module fifo_tb;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================
  localparam int CORE_HALF  = 444;
  localparam int SMP_HALF   = 678;
  localparam int RESET_MIN  = 300;
  localparam int RUN_TIME   = 300_000_000;

  logic core_clk = 1'b0;
  logic smp_clk  = 1'b0;
  logic core_rst_n = 1'b1;
  logic smp_rst_n  = 1'b1;

  always #(CORE_HALF) core_clk = !core_clk;
  always #(SMP_HALF) smp_clk = !smp_clk;

  // Wrong expectation on purpose, to see the checks fail
  int skew_expectation = 0;

  // ==========================================================================
  // Devices
  // ==========================================================================
  // rx: written by smp_clk, read by core_clk; tx: the other way
  logic [32:0] rx_wr_data;
  logic        rx_wr_valid;
  logic        rx_wr_ready;
  logic        rx_overflow;
  logic [32:0] rx_rd_data;
  logic        rx_rd_valid;
  logic        rx_rd_ready;
  logic        rx_underrun;
  logic [32:0] tx_wr_data;
  logic        tx_wr_valid;
  logic        tx_wr_ready;
  logic        tx_overflow;
  logic [32:0] tx_rd_data;
  logic        tx_rd_valid;
  logic        tx_rd_ready;
  logic        tx_underrun;

  async_fifo u_fifo_rx (
    .test_mode   (1'b0),
    .wr_clk      (smp_clk),
    .wr_rst_n    (smp_rst_n),
    .wr_data     (rx_wr_data),
    .wr_valid    (rx_wr_valid),
    .wr_ready    (rx_wr_ready),
    .wr_overflow (rx_overflow),
    .rd_clk      (core_clk),
    .rd_rst_n    (core_rst_n),
    .rd_data     (rx_rd_data),
    .rd_valid    (rx_rd_valid),
    .rd_ready    (rx_rd_ready),
    .rd_underrun (rx_underrun)
  );

  async_fifo u_fifo_tx (
    .test_mode   (1'b0),
    .wr_clk      (core_clk),
    .wr_rst_n    (core_rst_n),
    .wr_data     (tx_wr_data),
    .wr_valid    (tx_wr_valid),
    .wr_ready    (tx_wr_ready),
    .wr_overflow (tx_overflow),
    .rd_clk      (smp_clk),
    .rd_rst_n    (smp_rst_n),
    .rd_data     (tx_rd_data),
    .rd_valid    (tx_rd_valid),
    .rd_ready    (tx_rd_ready),
    .rd_underrun (tx_underrun)
  );

  // ==========================================================================
  // Scoreboards
  // ==========================================================================
  // Either reset clears both FIFOs, so the words accepted before it are
  // forgotten at its assertion. The data carry a running sequence number.
  logic [32:0] rx_expected [$];
  logic [32:0] tx_expected [$];
  int          rx_moved = 0;
  int          tx_moved = 0;
  int          errors   = 0;
  int          resets   = 0;
  int          first_after_reset = 0;
  logic [31:0] rx_sequence = 0;
  logic [31:0] tx_sequence = 0;
  logic        rx_fresh = 1'b0;
  logic        tx_fresh = 1'b0;

  always @(negedge core_rst_n or negedge smp_rst_n) begin
    rx_expected.delete();
    tx_expected.delete();
    resets++;
    #1;
    if (rx_wr_ready || rx_rd_valid || tx_wr_ready || tx_rd_valid) begin
      $display("ERROR %0t: a port is ready at reset assertion", $time);
      errors++;
    end
  end

  // Ports not ready in reset
  always @(posedge core_clk or posedge smp_clk) begin
    if (!core_rst_n || !smp_rst_n) begin
      if (rx_wr_ready || rx_rd_valid || tx_wr_ready || tx_rd_valid) begin
        $display("ERROR %0t: a port is ready while a reset is asserted", $time);
        errors++;
      end
    end
  end

  // rx write side, smp_clk
  // Valid stays high from a reset on, so the first cycle in which the port
  // is ready carries a write.
  always @(posedge smp_clk) begin
    if (rx_wr_valid && rx_wr_ready) begin
      rx_expected.push_back(rx_wr_data);
      rx_sequence <= rx_sequence + 1;
      if (rx_fresh) begin
        first_after_reset++;
      end
      rx_fresh <= 1'b0;
    end
    if (!core_rst_n || !smp_rst_n) begin
      rx_fresh <= 1'b1;
    end
    rx_wr_valid <= ($urandom_range(0, 9) < 7) || !core_rst_n || !smp_rst_n || (rx_fresh && !rx_wr_ready);
  end

  assign rx_wr_data = {rx_sequence[0], rx_sequence};

  // rx read side, core_clk
  always @(posedge core_clk) begin
    if (rx_rd_valid && rx_rd_ready) begin
      if (rx_expected.size() == 0) begin
        $display("ERROR %0t: rx read with nothing written", $time);
        errors++;
      end else if (rx_rd_data != rx_expected[0] + 33'(skew_expectation)) begin
        $display("ERROR %0t: rx read %h, expected %h", $time, rx_rd_data, rx_expected[0]);
        errors++;
        void'(rx_expected.pop_front());
      end else begin
        void'(rx_expected.pop_front());
        rx_moved++;
      end
    end
    rx_rd_ready <= ($urandom_range(0, 9) < 8);
  end

  // tx write side, core_clk
  always @(posedge core_clk) begin
    if (tx_wr_valid && tx_wr_ready) begin
      tx_expected.push_back(tx_wr_data);
      tx_sequence <= tx_sequence + 1;
      if (tx_fresh) begin
        first_after_reset++;
      end
      tx_fresh <= 1'b0;
    end
    if (!core_rst_n || !smp_rst_n) begin
      tx_fresh <= 1'b1;
    end
    tx_wr_valid <= ($urandom_range(0, 9) < 5) || !core_rst_n || !smp_rst_n || (tx_fresh && !tx_wr_ready);
  end

  assign tx_wr_data = {tx_sequence[1], tx_sequence};

  // tx read side, smp_clk
  always @(posedge smp_clk) begin
    if (tx_rd_valid && tx_rd_ready) begin
      if (tx_expected.size() == 0) begin
        $display("ERROR %0t: tx read with nothing written", $time);
        errors++;
      end else if (tx_rd_data != tx_expected[0] + 33'(skew_expectation)) begin
        $display("ERROR %0t: tx read %h, expected %h", $time, tx_rd_data, tx_expected[0]);
        errors++;
        void'(tx_expected.pop_front());
      end else begin
        void'(tx_expected.pop_front());
        tx_moved++;
      end
    end
    tx_rd_ready <= ($urandom_range(0, 9) < 9);
  end

  // ==========================================================================
  // Release
  // ==========================================================================
  // After both resets are released each port must become ready within three
  // cycles of its own clock, since both FIFOs are empty then.
  task automatic check_release();
    repeat (3) @(posedge smp_clk);
    #1;
    if (!rx_wr_ready) begin
      $display("ERROR %0t: rx write port not ready after release", $time);
      errors++;
    end
    repeat (3) @(posedge core_clk);
    #1;
    if (!tx_wr_ready && (tx_expected.size() < 16)) begin
      $display("ERROR %0t: tx write port not ready after release", $time);
      errors++;
    end
  endtask

  // Every clock edge falls on an even picosecond, so resets change on odd
  // ones and never race an edge in zero-delay simulation.
  task automatic odd_time();
    if (($time % 2) == 0) begin
      #1;
    end
  endtask

  task automatic pulse_reset(input int which, input int length);
    odd_time();
    if (which == 0) begin
      core_rst_n = 1'b0;
      #(length);
      odd_time();
      core_rst_n = 1'b1;
    end else if (which == 1) begin
      smp_rst_n = 1'b0;
      #(length);
      odd_time();
      smp_rst_n = 1'b1;
    end else begin
      core_rst_n = 1'b0;
      #($urandom_range(0, length));
      odd_time();
      smp_rst_n = 1'b0;
      #(length);
      odd_time();
      core_rst_n = 1'b1;
      #($urandom_range(0, length));
      odd_time();
      smp_rst_n = 1'b1;
    end
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================
  initial begin
    if ($value$plusargs("skew=%d", skew_expectation)) begin
      $display("NOTE: expectations skewed by %0d on purpose", skew_expectation);
    end
    rx_wr_valid = 1'b0;
    tx_wr_valid = 1'b0;
    rx_rd_ready = 1'b0;
    tx_rd_ready = 1'b0;

    // Reset edges at power-up, since a level at time 0 is no event
    #1;
    core_rst_n = 1'b0;
    smp_rst_n  = 1'b0;
    #(5_000);
    core_rst_n = 1'b1;
    smp_rst_n  = 1'b1;
    check_release();

    while ($time < RUN_TIME) begin
      // Traffic, then a reset at a random phase of both clocks
      #($urandom_range(500_000, 3_000_000) + $urandom_range(0, 1_000));
      case ($urandom_range(0, 5))
        0: pulse_reset(0, RESET_MIN);
        1: pulse_reset(1, RESET_MIN);
        2: pulse_reset(2, RESET_MIN);
        3: pulse_reset(0, $urandom_range(RESET_MIN, 20_000));
        4: pulse_reset(1, $urandom_range(RESET_MIN, 20_000));
        default: pulse_reset(2, $urandom_range(RESET_MIN, 20_000));
      endcase
      check_release();
    end

    $display("FIFO rx words %0d, tx words %0d, resets %0d, writes in the first ready cycle %0d", rx_moved, tx_moved, resets, first_after_reset);
    if ((rx_moved < 10_000) || (tx_moved < 10_000) || (resets < 40) || (first_after_reset < 40)) begin
      $display("ERROR: too little traffic or too few resets");
      errors++;
    end
    if (errors == 0) begin
      $display("1 passed, 0 failed");
    end else begin
      $display("0 passed, 1 failed (%0d errors)", errors);
    end
    $finish;
  end

endmodule
