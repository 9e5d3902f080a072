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
  // Minimum reset length of the interface specification, section 5.3
  localparam int RESET_MIN  = 40_000;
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
  logic        rx_wr_in_reset;
  logic        rx_rd_in_reset;
  logic        tx_wr_in_reset;
  logic        tx_rd_in_reset;

  async_fifo u_fifo_rx (
    .test_mode   (1'b0),
    .wr_clk      (smp_clk),
    .wr_rst_n    (smp_rst_n),
    .wr_data     (rx_wr_data),
    .wr_valid    (rx_wr_valid),
    .wr_ready    (rx_wr_ready),
    .wr_overflow (rx_overflow),
    .wr_in_reset (rx_wr_in_reset),
    .rd_clk      (core_clk),
    .rd_rst_n    (core_rst_n),
    .rd_data     (rx_rd_data),
    .rd_valid    (rx_rd_valid),
    .rd_ready    (rx_rd_ready),
    .rd_underrun (rx_underrun),
    .rd_in_reset (rx_rd_in_reset)
  );

  async_fifo u_fifo_tx (
    .test_mode   (1'b0),
    .wr_clk      (core_clk),
    .wr_rst_n    (core_rst_n),
    .wr_data     (tx_wr_data),
    .wr_valid    (tx_wr_valid),
    .wr_ready    (tx_wr_ready),
    .wr_overflow (tx_overflow),
    .wr_in_reset (tx_wr_in_reset),
    .rd_clk      (smp_clk),
    .rd_rst_n    (smp_rst_n),
    .rd_data     (tx_rd_data),
    .rd_valid    (tx_rd_valid),
    .rd_ready    (tx_rd_ready),
    .rd_underrun (tx_underrun),
    .rd_in_reset (tx_rd_in_reset)
  );

  // ==========================================================================
  // Scoreboards
  // ==========================================================================
  // Either reset clears both FIFOs. Each side sees a reset at the second or
  // third rising edge of its own clock after the pin falls (interface
  // specification, section 5.1), so words may still move in those cycles:
  // a read then returns the oldest word, and the words accepted before the
  // reset are forgotten once both sides of a FIFO have been seen in reset.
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
  logic [1:0]  rx_seen_in_reset = 2'b11;
  logic [1:0]  tx_seen_in_reset = 2'b11;
  int          core_edges = 0;
  int          smp_edges  = 0;
  // The views of a reset are unknown for the first edges after power-up,
  // while every side is in reset, so traffic starts after the first release
  logic        traffic_on = 1'b0;

  always @(negedge core_rst_n or negedge smp_rst_n) begin
    resets++;
    rx_seen_in_reset = 2'b00;
    tx_seen_in_reset = 2'b00;
    core_edges = 0;
    smp_edges  = 0;
  end

  always @(posedge core_clk) begin
    core_edges++;
    if (rx_rd_in_reset) rx_seen_in_reset[1] = 1'b1;
    if (tx_wr_in_reset) tx_seen_in_reset[0] = 1'b1;
  end

  always @(posedge smp_clk) begin
    smp_edges++;
    if (rx_wr_in_reset) rx_seen_in_reset[0] = 1'b1;
    if (tx_rd_in_reset) tx_seen_in_reset[1] = 1'b1;
  end

  // Forgotten once, at the edge at which the second side is seen in reset
  logic rx_cleared = 1'b1;
  logic tx_cleared = 1'b1;

  always @(negedge core_rst_n or negedge smp_rst_n) begin
    rx_cleared = 1'b0;
    tx_cleared = 1'b0;
  end

  always @(posedge core_clk or posedge smp_clk) begin
    #1;
    if (rx_seen_in_reset == 2'b11 && !rx_cleared) begin
      rx_expected.delete();
      rx_cleared = 1'b1;
    end
    if (tx_seen_in_reset == 2'b11 && !tx_cleared) begin
      tx_expected.delete();
      tx_cleared = 1'b1;
    end
  end

  // Ports not ready in reset, from the third rising edge of the port's own
  // clock after a reset pin falls (the view falls at edge 2 or 3)
  always @(posedge core_clk) begin
    #2;  // reset pins change at odd times, so never in this step
    if ((!core_rst_n || !smp_rst_n) && core_edges >= 3 && (rx_rd_valid || tx_wr_ready)) begin
      $display("ERROR %0t: a core_clk port is ready while a reset is asserted (core_rst_n %b, smp_rst_n %b, edge %0d, rx_rd_valid %b, tx_wr_ready %b)",
               $time, core_rst_n, smp_rst_n, core_edges, rx_rd_valid, tx_wr_ready);
      errors++;
    end
  end

  always @(posedge smp_clk) begin
    #2;  // reset pins change at odd times, so never in this step
    if ((!core_rst_n || !smp_rst_n) && smp_edges >= 3 && (rx_wr_ready || tx_rd_valid)) begin
      $display("ERROR %0t: an smp_clk port is ready while a reset is asserted (core_rst_n %b, smp_rst_n %b, edge %0d, rx_wr_ready %b, tx_rd_valid %b)",
               $time, core_rst_n, smp_rst_n, smp_edges, rx_wr_ready, tx_rd_valid);
      errors++;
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
    rx_wr_valid <= traffic_on && (($urandom_range(0, 9) < 7) || !core_rst_n || !smp_rst_n || (rx_fresh && !rx_wr_ready));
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
    rx_rd_ready <= traffic_on && ($urandom_range(0, 9) < 8);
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
    tx_wr_valid <= traffic_on && (($urandom_range(0, 9) < 5) || !core_rst_n || !smp_rst_n || (tx_fresh && !tx_wr_ready));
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
    tx_rd_ready <= traffic_on && ($urandom_range(0, 9) < 9);
  end

  // ==========================================================================
  // Release
  // ==========================================================================
  // After both resets are released each side's view rises at edge 4 or 5 of
  // its own clock, so each write port must be ready after the fifth, since
  // both FIFOs are empty then, and not before the fourth.
  task automatic check_release();
    fork
      begin
        repeat (3) @(posedge smp_clk);
        #1;
        if (rx_wr_ready || tx_rd_valid) begin
          $display("ERROR %0t: an smp_clk port is ready before edge 4 after the release", $time);
          errors++;
        end
      end
      begin
        repeat (3) @(posedge core_clk);
        #1;
        if (tx_wr_ready || rx_rd_valid) begin
          $display("ERROR %0t: a core_clk port is ready before edge 4 after the release", $time);
          errors++;
        end
      end
    join
    repeat (2) @(posedge smp_clk);
    #1;
    if (!rx_wr_ready) begin
      $display("ERROR %0t: rx write port not ready after release", $time);
      errors++;
    end
    repeat (2) @(posedge core_clk);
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
    traffic_on = 1'b1;

    while ($time < RUN_TIME) begin
      // Traffic, then a reset at a random phase of both clocks
      #($urandom_range(500_000, 3_000_000) + $urandom_range(0, 1_000));
      case ($urandom_range(0, 5))
        0: pulse_reset(0, RESET_MIN);
        1: pulse_reset(1, RESET_MIN);
        2: pulse_reset(2, RESET_MIN);
        3: pulse_reset(0, $urandom_range(RESET_MIN, 80_000));
        4: pulse_reset(1, $urandom_range(RESET_MIN, 80_000));
        default: pulse_reset(2, $urandom_range(RESET_MIN, 80_000));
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
