// ============================================================================
// tb_fft.sv  FFT engine unit test against model vectors
// ============================================================================

`timescale 1ns/1ps

module tb_fft;

  `include "sizes.vh"

  localparam int SYMBOL_LIMIT  = 1400;
  localparam int CANCEL_CYCLES = 45;
  localparam int IDLE_LIMIT    = 1500;
  localparam int FREE_LIMIT    = 1;
  localparam int PLACE_LIMIT   = 4000;

  // ==========================================================================
  // Vectors
  // ==========================================================================
  logic [42:0] rx_stream [RX_STREAM_LENGTH];
  logic [63:0] rx_expect [RX_SYMBOL_COUNT * 256];
  logic [39:0] rx_config [RX_SYMBOL_COUNT];
  logic [63:0] tx_dft    [TX_SYMBOL_COUNT * 256];
  logic [31:0] tx_expect [TX_SYMBOL_COUNT * 1024];
  logic [23:0] tx_config [TX_SYMBOL_COUNT];

  initial begin
    $readmemh("rx_stream.hex", rx_stream);
    $readmemh("rx_expect.hex", rx_expect);
    $readmemh("rx_config.hex", rx_config);
    $readmemh("tx_dft.hex", tx_dft);
    $readmemh("tx_expect.hex", tx_expect);
    $readmemh("tx_config.hex", tx_config);
  end

  // ==========================================================================
  // Device
  // ==========================================================================
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic [9:0]   cfg_m;
  logic [9:0]   cfg_k0;
  logic         tx_start = 1'b0;
  logic         tx_zero = 1'b0;
  logic         tx_cancel = 1'b0;
  logic         tx_taken;
  logic         busy;
  logic         idle;
  logic         dft_rd_en;
  logic [7:0]   dft_rd_addr;
  logic [63:0]  dft_rd_data;
  logic [31:0]  ftx_data;
  logic         ftx_start;
  logic         ftx_valid;
  logic         ftx_ready = 1'b0;
  logic [31:0]  frx_data = 32'd0;
  logic         frx_start = 1'b0;
  logic [6:0]   frx_delta = 7'd0;
  logic         frx_first = 1'b0;
  logic [1:0]   frx_slot = 2'd0;
  logic         frx_valid = 1'b0;
  logic         frx_ready;
  logic         rx_ask;
  logic         rx_go = 1'b0;
  logic         rx_drop = 1'b0;
  logic         rx_pilot = 1'b0;
  logic         rx_first;
  logic [1:0]   rx_slot;
  logic         rx_lost;
  logic         rx_lost_first;
  logic [1:0]   rx_lost_slot;
  logic         fd_valid;
  logic [7:0]   fd_addr;
  logic [63:0]  fd_data;
  logic         fd_pilot;
  logic [6:0]   fd_delta;
  logic         fd_last;
  logic         fft_cycles_clear = 1'b0;
  logic [15:0]  fft_cycles_max;

  always #0.444 clk = ~clk;

  fft_engine u_dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .test_mode        (1'b0),
    .cfg_m            (cfg_m),
    .cfg_k0           (cfg_k0),
    .tx_start         (tx_start),
    .tx_zero          (tx_zero),
    .tx_cancel        (tx_cancel),
    .tx_taken         (tx_taken),
    .busy             (busy),
    .idle             (idle),
    .dft_rd_en        (dft_rd_en),
    .dft_rd_addr      (dft_rd_addr),
    .dft_rd_data      (dft_rd_data),
    .ftx_data         (ftx_data),
    .ftx_start        (ftx_start),
    .ftx_valid        (ftx_valid),
    .ftx_ready        (ftx_ready),
    .frx_data         (frx_data),
    .frx_start        (frx_start),
    .frx_delta        (frx_delta),
    .frx_first        (frx_first),
    .frx_slot         (frx_slot),
    .frx_valid        (frx_valid),
    .frx_ready        (frx_ready),
    .rx_ask           (rx_ask),
    .rx_go            (rx_go),
    .rx_drop          (rx_drop),
    .rx_pilot         (rx_pilot),
    .rx_first         (rx_first),
    .rx_slot          (rx_slot),
    .rx_lost          (rx_lost),
    .rx_lost_first    (rx_lost_first),
    .rx_lost_slot     (rx_lost_slot),
    .fd_valid         (fd_valid),
    .fd_addr          (fd_addr),
    .fd_data          (fd_data),
    .fd_pilot         (fd_pilot),
    .fd_delta         (fd_delta),
    .fd_last          (fd_last),
    .fft_cycles_clear (fft_cycles_clear),
    .fft_cycles_max   (fft_cycles_max)
  );

  // ==========================================================================
  // Bookkeeping
  // ==========================================================================
  int errors = 0;
  int symbol_errors = 0;
  int rx_symbols = RX_SYMBOL_COUNT;
  int stream_length = RX_STREAM_LENGTH;
  int lost_count = 0;
  int cycle = 0;
  int rx_started = 0;
  int rx_checked = 0;
  int tx_symbol = 0;
  bit transmit_phase = 1'b0;
  int worst_cycles = 0;
  int symbol_start_cycle = 0;
  int answer_delay = 0;
  bit answer_drop = 1'b0;
  int transmit_finishes = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  task automatic fail(input string message);
    errors++;
    symbol_errors++;
    $display("FAIL %0d: %s", cycle, message);
    if (errors > 20) begin
      $fatal(1, "too many errors");
    end
  endtask

  // Configuration of the symbol whose transform starts next
  always_comb begin
    if (transmit_phase) begin
      cfg_m  = tx_config[tx_symbol < TX_SYMBOL_COUNT ? tx_symbol : 0][21:12];
      cfg_k0 = tx_config[tx_symbol < TX_SYMBOL_COUNT ? tx_symbol : 0][11:2];
    end else begin
      cfg_m  = rx_config[rx_started < rx_symbols ? rx_started : 0][21:12];
      cfg_k0 = rx_config[rx_started < rx_symbols ? rx_started : 0][11:2];
    end
  end

  // Transform duration seen from outside, start to last output
  always @(posedge clk) begin
    if (u_dut.start_receive || u_dut.start_transmit) begin
      symbol_start_cycle <= cycle;
    end
    if (u_dut.finish) begin
      automatic int late = answer_delay > ANSWER_FREE ? answer_delay - ANSWER_FREE : 0;
      automatic int expected = !u_dut.receive ? TRANSMIT_CYCLES
                             : (answer_drop ? DROP_CYCLES : RECEIVE_CYCLES) + late;
      if (u_dut.receive) begin
        $display("receive transform: %0d cycles", cycle - symbol_start_cycle);
      end else begin
        $display("transmit transform: %0d cycles", cycle - symbol_start_cycle);
      end
      if (cycle - symbol_start_cycle != expected) begin
        fail($sformatf("transform took %0d cycles, the model gives %0d", cycle - symbol_start_cycle, expected));
      end
      if (cycle - symbol_start_cycle > worst_cycles) begin
        worst_cycles <= cycle - symbol_start_cycle;
      end
      if (!u_dut.receive) begin
        transmit_finishes++;
      end
    end
    if (u_dut.start_receive) begin
      rx_started <= rx_started + 1;
    end
  end

  // ==========================================================================
  // DFT result memory, two-cycle read
  // ==========================================================================
  logic [63:0] dft_memory [256];
  logic [63:0] dft_stage;

  always @(posedge clk) begin
    if (dft_rd_en) begin
      dft_stage <= dft_memory[dft_rd_addr];
    end else begin
      dft_stage <= 64'hxxxx_xxxx_xxxx_xxxx;
    end
    dft_rd_data <= dft_stage;
  end

  // ==========================================================================
  // Receive answers and bin check
  // ==========================================================================
  int rx_answer_symbol = 0;
  int fd_count = 0;
  bit [255:0] fd_seen;

  // Driven on the falling edge to keep clear of the sampling edge
  initial begin
    forever begin
      @(negedge clk);
      if (rx_ask) begin
        if ({rx_slot, rx_first} !== rx_config[rx_answer_symbol][39:37]) begin
          fail($sformatf("receive symbol %0d asks with slot %0d, first %b, expected slot %0d, first %b",
                         rx_answer_symbol, rx_slot, rx_first, rx_config[rx_answer_symbol][39:38],
                         rx_config[rx_answer_symbol][37]));
        end
        answer_delay = int'(rx_config[rx_answer_symbol][29:22]);
        answer_drop  = !rx_config[rx_answer_symbol][1];
        repeat (rx_config[rx_answer_symbol][29:22]) @(negedge clk);
        rx_go    = rx_config[rx_answer_symbol][1];
        rx_drop  = !rx_config[rx_answer_symbol][1];
        rx_pilot = rx_config[rx_answer_symbol][0];
        @(negedge clk);
        rx_go   = 1'b0;
        rx_drop = 1'b0;
        if (!rx_config[rx_answer_symbol][1]) begin
          $display("receive symbol %0d dropped", rx_answer_symbol);
          rx_answer_symbol++;
          rx_checked++;
        end
      end
    end
  end

  always @(posedge clk) begin
    if (rst_n && fd_valid) begin
      automatic int symbol = rx_answer_symbol;
      automatic int half_m = int'(rx_config[symbol][21:12]) / 2;
      if (fd_addr >= half_m) begin
        fail($sformatf("receive symbol %0d pair address %0d beyond M", symbol, fd_addr));
      end else if (fd_seen[fd_addr]) begin
        fail($sformatf("receive symbol %0d pair %0d repeated", symbol, fd_addr));
      end else if (fd_data !== rx_expect[symbol * 256 + int'(fd_addr)]) begin
        fail($sformatf("receive symbol %0d pair %0d: %h, expected %h", symbol, fd_addr,
                       fd_data, rx_expect[symbol * 256 + int'(fd_addr)]));
      end
      if (fd_pilot !== rx_config[symbol][0]) begin
        fail($sformatf("receive symbol %0d pilot flag %b", symbol, fd_pilot));
      end
      if (fd_delta !== rx_config[symbol][36:30]) begin
        fail($sformatf("receive symbol %0d window offset %0d, expected %0d", symbol,
                       $signed(fd_delta), $signed(rx_config[symbol][36:30])));
      end
      fd_seen[fd_addr] = 1'b1;
      fd_count++;
      if (fd_last !== (fd_count == half_m)) begin
        fail($sformatf("receive symbol %0d fd_last %b at pair %0d", symbol, fd_last, fd_count));
      end
      if (fd_last) begin
        if (fd_count != half_m) begin
          fail($sformatf("receive symbol %0d gave %0d pairs", symbol, fd_count));
        end
        if (symbol_errors == 0) begin
          $display("receive symbol %0d: %0d pairs match the model", symbol, fd_count);
        end else begin
          $display("receive symbol %0d: %0d pairs, %0d errors", symbol, fd_count, symbol_errors);
        end
        symbol_errors = 0;
        fd_count = 0;
        fd_seen = '0;
        rx_answer_symbol++;
        rx_checked++;
      end
    end
  end

  // ==========================================================================
  // Transmit sample check
  // ==========================================================================
  int tx_checked = 0;
  int tx_sample = 0;

  always @(posedge clk) begin
    if (rst_n && ftx_valid && ftx_ready) begin
      if (ftx_start !== (tx_sample == 0)) begin
        fail($sformatf("transmit symbol %0d start flag %b at sample %0d", tx_checked, ftx_start, tx_sample));
      end
      if (ftx_data !== tx_expect[tx_checked * 1024 + tx_sample]) begin
        fail($sformatf("transmit symbol %0d sample %0d: %h, expected %h", tx_checked, tx_sample,
                       ftx_data, tx_expect[tx_checked * 1024 + tx_sample]));
      end
      tx_sample++;
      if (tx_sample == 1024) begin
        if (symbol_errors == 0) begin
          $display("transmit symbol %0d: 1024 samples match the model", tx_checked);
        end else begin
          $display("transmit symbol %0d: %0d errors", tx_checked, symbol_errors);
        end
        symbol_errors = 0;
        tx_sample = 0;
        tx_checked++;
      end
    end
  end

  // Transmit FIFO takes about two samples in three cycles, and stops for
  // 300 cycles once to fill the drain buffer
  always @(posedge clk) begin
    ftx_ready <= ((cycle % 3) != 0) && !(cycle >= 12000 && cycle < 12300);
  end

  // A lost symbol shows the mark of its start flag
  logic [2:0] lost_mark = 3'd0;

  always @(posedge clk) begin
    if (rst_n && rx_lost) begin
      lost_count++;
      if ({rx_lost_slot, rx_lost_first} !== lost_mark) begin
        fail($sformatf("lost symbol with slot %0d, first %b, expected slot %0d, first %b",
                       rx_lost_slot, rx_lost_first, lost_mark[2:1], lost_mark[0]));
      end
    end
  end

  // No DFT read between tx_taken and the next transmit start, and pass one
  // reads M / 2 words before its tx_taken unless the symbol is zero
  bit dft_released = 1'b1;
  int taken_count = 0;
  int taken_cycle = 0;
  int dft_reads = 0;

  always @(posedge clk) begin
    if (rst_n && u_dut.start_transmit) begin
      dft_released <= 1'b0;
      dft_reads = 0;
    end
    if (rst_n && dft_rd_en) begin
      dft_reads++;
    end
    if (rst_n && tx_taken) begin
      automatic int expected = tx_config[tx_symbol][0] ? 0 : int'(tx_config[tx_symbol][21:12]) / 2;
      if (!dft_released && dft_reads != expected) begin
        fail($sformatf("transmit symbol %0d: %0d DFT reads before tx_taken, expected %0d",
                       tx_symbol, dft_reads, expected));
      end
      dft_released <= 1'b1;
      taken_count++;
      taken_cycle = cycle;
    end
    if (rst_n && dft_rd_en && dft_released) begin
      fail("DFT read after tx_taken");
    end
  end

  // No transmit sample from the cycle after a cancel is first seen until
  // the test clears the block, and no transmit start during a cancel
  bit tx_blocked = 1'b0;
  int cancel_cycle = 0;
  int idle_cycle = 0;

  always @(posedge clk) begin
    if (idle_cycle < 0 && idle) begin
      idle_cycle = cycle;
    end
    if (rst_n && tx_blocked && ftx_valid) begin
      fail("transmit sample after cancel");
    end
    if (rst_n && tx_cancel && (u_dut.start_transmit || u_dut.drain_start)) begin
      fail("transmit transform or drain started during cancel");
    end
    if (tx_cancel) begin
      tx_blocked = 1'b1;
    end
  end

  // Control outputs are never unknown after reset (four-state runs)
  always @(posedge clk) begin
    if (rst_n && $isunknown({busy, idle, dft_rd_en, ftx_valid, frx_ready, rx_ask, rx_lost,
                             fd_valid, fd_last, fft_cycles_max})) begin
      fail("control output unknown");
    end
  end

  // ==========================================================================
  // Stimulus
  // ==========================================================================
  bit stream_stop = 1'b0;
  int request_cycle = 0;

  // Receive stream, about two samples in three cycles as at 737.28 Msps
  task automatic stream_receive();
    for (int index = 0; index < stream_length && !stream_stop; index++) begin
      frx_valid = 1'b1;
      frx_data  = rx_stream[index][31:0];
      frx_start = rx_stream[index][32];
      frx_delta = rx_stream[index][39:33];
      frx_first = rx_stream[index][40];
      frx_slot  = rx_stream[index][42:41];
      while (!frx_ready) begin
        @(negedge clk);
      end
      @(negedge clk);
      if (index % 2 == 1) begin
        frx_valid = 1'b0;
        @(negedge clk);
      end
    end
    frx_valid = 1'b0;
    frx_start = 1'b0;
    frx_delta = 7'd0;
    frx_first = 1'b0;
    frx_slot  = 2'd0;
  endtask

  task automatic wait_receive(input string what);
    for (int count = 0; count < 20000 && rx_checked != rx_symbols; count++) begin
      @(negedge clk);
    end
    if (rx_checked != rx_symbols) begin
      fail($sformatf("%s did not finish", what));
    end
  endtask

  task automatic wait_transmit();
    for (int count = 0; count < 20000 && tx_checked != TX_SYMBOL_COUNT; count++) begin
      @(negedge clk);
    end
    if (tx_checked != TX_SYMBOL_COUNT) begin
      fail("transmit symbols did not finish");
    end
  endtask

  // The last pair can leave a few cycles before the transform ends
  task automatic wait_idle();
    repeat (20) @(negedge clk);
    if (!idle) begin
      fail("engine not idle");
    end
  endtask

  task automatic restart_receive_checks();
    rx_started       = 0;
    rx_answer_symbol = 0;
    rx_checked       = 0;
    fd_count         = 0;
    fd_seen          = '0;
    symbol_errors    = 0;
  endtask

  // One transmit request, its DFT result loaded first
  task automatic send_transmit(input int symbol);
    for (int word = 0; word < 256; word++) begin
      dft_memory[word] = tx_dft[symbol * 256 + word];
    end
    tx_symbol = symbol;
    tx_zero   = tx_config[symbol][0];
    tx_start  = 1'b1;
    @(negedge clk);
    tx_start  = 1'b0;
  endtask

  // Cancel places
  function automatic bit at_place(input string place);
    if (place == "pass one") begin
      return u_dut.state == 3'd2 && u_dut.pass_index == 3'd0 && u_dut.step >= 8'd100;
    end else if (place == "later pass") begin
      return u_dut.state == 3'd2 && u_dut.pass_index == 3'd2 && u_dut.step >= 8'd128;
    end else if (place == "last cycle") begin
      return u_dut.finish && !u_dut.receive;
    end else if (place == "drain start") begin
      return u_dut.drain_start;
    end else if (place == "waiting result") begin
      return u_dut.result_present && u_dut.drain_active;
    end else if (place == "drain") begin
      return u_dut.drain_active && tx_sample >= 512;
    end else if (place == "receive start") begin
      return u_dut.start_receive;
    end
    return 1'b0;
  endfunction

  task automatic wait_place(input string place);
    for (int count = 0; count < PLACE_LIMIT && !at_place(place); count++) begin
      @(negedge clk);
    end
    if (!at_place(place)) begin
      fail($sformatf("cancel place %s not reached", place));
    end
  endtask

  // Cancel at its minimum length
  int taken_mark = 0;
  int finish_mark = 0;

  task automatic raise_cancel();
    tx_cancel    = 1'b1;
    cancel_cycle = cycle;
    idle_cycle   = -1;
    taken_mark   = taken_count;
    finish_mark  = transmit_finishes;
  endtask

  task automatic lower_cancel();
    while (cycle - cancel_cycle < CANCEL_CYCLES) begin
      @(negedge clk);
    end
    tx_cancel = 1'b0;
  endtask

  // The cancelled symbol leaves nothing behind, and the next one is bit-exact
  task automatic check_cancel(input string place, input int taken, input int taken_at,
                              input int finishes, input int idle_limit, input int next_symbol);
    while (idle_cycle < 0 && cycle - cancel_cycle <= idle_limit) begin
      @(negedge clk);
    end
    $display("cancel at %s: idle %0d cycles after it, %0d tx_taken, %0d transform ends", place,
             idle_cycle - cancel_cycle, taken_count - taken_mark, transmit_finishes - finish_mark);
    if (idle_cycle < 0 || idle_cycle - cancel_cycle > idle_limit) begin
      fail($sformatf("cancel at %s: engine not idle within %0d cycles", place, idle_limit));
    end
    if (taken_count - taken_mark != taken) begin
      fail($sformatf("cancel at %s: tx_taken %0d times, expected %0d", place,
                     taken_count - taken_mark, taken));
    end else if (taken_at >= 0 && taken_cycle != taken_at) begin
      fail($sformatf("cancel at %s: tx_taken in cycle %0d, expected %0d", place, taken_cycle, taken_at));
    end
    if (transmit_finishes - finish_mark != finishes) begin
      fail($sformatf("cancel at %s: %0d transmit transforms ended, expected %0d", place,
                     transmit_finishes - finish_mark, finishes));
    end

    tx_checked    = next_symbol;
    tx_sample     = 0;
    symbol_errors = 0;
    finish_mark   = transmit_finishes;
    send_transmit(next_symbol);

    // Samples stay blocked until the next symbol's own drain can start
    for (int count = 0; count < PLACE_LIMIT && transmit_finishes == finish_mark; count++) begin
      @(negedge clk);
    end
    tx_blocked = 1'b0;
    for (int count = 0; count < PLACE_LIMIT && tx_checked == next_symbol; count++) begin
      @(negedge clk);
    end
    if (tx_checked == next_symbol) begin
      fail($sformatf("cancel at %s: next transmit symbol did not finish", place));
    end
    wait_idle();
  endtask

  task automatic check_cycle_figure(input string phase);
    $display("FIGURE fft_cycles %0d (%s)", fft_cycles_max, phase);
    if (fft_cycles_max > SYMBOL_LIMIT || fft_cycles_max == 0) begin
      fail($sformatf("fft_cycles_max %0d outside 1..%0d", fft_cycles_max, SYMBOL_LIMIT));
    end
    if (fft_cycles_max != worst_cycles) begin
      fail($sformatf("fft_cycles_max %0d differs from the measured %0d", fft_cycles_max, worst_cycles));
    end
  endtask

  initial begin
    fd_seen = '0;
    repeat (5) @(negedge clk);
    rst_n = 1'b1;
    repeat (5) @(negedge clk);

    // Receive, early and late start flags, a drop, a late answer
    stream_receive();
    wait_receive("receive symbols");
    wait_idle();
    check_cycle_figure("receive");

    // Status clear
    fft_cycles_clear = 1'b1;
    @(negedge clk);
    fft_cycles_clear = 1'b0;
    worst_cycles     = 0;
    if (fft_cycles_max != 16'd0) begin
      fail("fft_cycles_max not cleared");
    end

    // Transmit, back to back as soon as the engine takes a start
    transmit_phase = 1'b1;
    for (int symbol = 0; symbol < TX_SYMBOL_COUNT; symbol++) begin
      @(negedge clk);
      while (busy) begin
        @(negedge clk);
      end
      send_transmit(symbol);
      @(negedge clk);
    end
    wait_transmit();
    wait_idle();
    check_cycle_figure("transmit");
    if (taken_count != TX_SYMBOL_COUNT) begin
      fail($sformatf("tx_taken %0d times for %0d symbols", taken_count, TX_SYMBOL_COUNT));
    end

    // Cancel in the cycle after a request
    send_transmit(2);
    raise_cancel();
    if (!u_dut.tx_pending || u_dut.state != 3'd0) begin
      fail("request not pending at the cancel");
    end
    lower_cancel();
    check_cancel("request", 1, cancel_cycle + 1, 0, FREE_LIMIT, 3);

    // Request during a cancel
    raise_cancel();
    repeat (10) @(negedge clk);
    request_cycle = cycle;
    send_transmit(4);
    lower_cancel();
    check_cancel("request during cancel", 1, request_cycle + 1, 0, FREE_LIMIT, 5);

    // Cancel while pass one reads the DFT result
    send_transmit(0);
    wait_place("pass one");
    raise_cancel();
    lower_cancel();
    check_cancel("pass one", 1, -1, 1, IDLE_LIMIT, 2);

    // Cancel in pass three
    send_transmit(4);
    wait_place("later pass");
    raise_cancel();
    lower_cancel();
    check_cancel("later pass", 0, -1, 1, IDLE_LIMIT, 0);

    // Cancel in the last cycle of a transform
    send_transmit(5);
    wait_place("last cycle");
    raise_cancel();
    lower_cancel();
    check_cancel("last cycle", 0, -1, 1, FREE_LIMIT, 4);

    // Cancel in the cycle that a drain would start
    send_transmit(3);
    wait_place("drain start");
    raise_cancel();
    lower_cancel();
    check_cancel("drain start", 0, -1, 0, FREE_LIMIT, 5);

    // Cancel with one symbol draining, its successor's result waiting and
    // a request pending behind both
    tx_checked = 3;
    tx_sample  = 0;
    send_transmit(3);
    @(negedge clk);
    while (busy) begin
      @(negedge clk);
    end
    send_transmit(4);
    wait_place("waiting result");
    send_transmit(5);
    repeat (20) @(negedge clk);
    raise_cancel();
    if (!(u_dut.tx_pending && u_dut.result_present && u_dut.drain_active)) begin
      fail("drain, result and request not all present at the cancel");
    end
    lower_cancel();
    check_cancel("waiting result", 1, cancel_cycle + 1, 0, FREE_LIMIT, 2);

    // Cancel in the middle of a drain
    tx_checked = 0;
    tx_sample  = 0;
    send_transmit(0);
    wait_place("drain");
    raise_cancel();
    lower_cancel();
    check_cancel("drain", 0, -1, 0, FREE_LIMIT, 3);

    // Request held by a receive transform and cancelled there, while the
    // receive symbols go on
    transmit_phase = 1'b0;
    restart_receive_checks();
    fork
      stream_receive();
      begin
        wait_place("receive start");
        send_transmit(2);
        repeat (100) @(negedge clk);
        raise_cancel();
        if (!(u_dut.tx_pending && u_dut.receive && u_dut.state != 3'd0)) begin
          fail("request not held by a receive transform at the cancel");
        end
        lower_cancel();
      end
    join
    wait_receive("receive symbols around a cancel");
    wait_idle();
    transmit_phase = 1'b1;
    check_cancel("receive", 1, cancel_cycle + 1, 0, cycle - cancel_cycle, 0);

    // Reset in the third pass of a receive symbol, then the whole receive
    // run again from the first cycle after reset
    transmit_phase = 1'b0;
    fork
      stream_receive();
      begin
        wait (u_dut.state == 3'd2 && u_dut.pass_index == 3'd2);
        @(negedge clk);
        rst_n       = 1'b0;
        stream_stop = 1'b1;
      end
    join
    repeat (4) @(negedge clk);
    restart_receive_checks();
    worst_cycles = 0;
    stream_stop  = 1'b0;
    rst_n        = 1'b1;
    $display("reset in a receive transform");
    stream_receive();
    wait_receive("receive symbols after reset");
    wait_idle();
    check_cycle_figure("receive after reset");
    if (lost_count != 0) begin
      fail($sformatf("%0d receive symbols lost", lost_count));
    end

    // Three start flags 100 samples apart: two symbols open at once, the
    // third is lost, and the second waits for a memory to start
    $readmemh("crowd_stream.hex", rx_stream);
    $readmemh("crowd_expect.hex", rx_expect);
    $readmemh("crowd_config.hex", rx_config);
    rx_symbols    = CROWD_SYMBOL_COUNT;
    lost_mark     = 3'(CROWD_LOST_MARK);
    stream_length = CROWD_STREAM_LENGTH;
    restart_receive_checks();
    $display("crowded start flags");
    stream_receive();
    wait_receive("crowded receive symbols");
    wait_idle();
    if (lost_count != 1) begin
      fail($sformatf("%0d receive symbols lost, expected 1", lost_count));
    end

    if (errors != 0) begin
      $fatal(1, "FAIL: %0d errors", errors);
    end
    $display("PASS");
    $finish;
  end

endmodule
