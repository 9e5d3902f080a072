// ============================================================================
// eq_tb.sv  Unit test of the equalizer against its model
// ============================================================================

module eq_tb;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic [9:0]  cfg_m;
  logic [9:0]  cfg_k0;
  logic [23:0] sigma2;
  logic        fd_valid;
  logic [7:0]  fd_addr;
  logic [63:0] fd_data;
  logic        fd_pilot;
  logic        fd_last;
  logic [6:0]  fd_delta;
  logic        ld_valid;
  logic [7:0]  ld_addr;
  logic [63:0] ld_data;
  logic        ld_last;
  logic        busy;
  logic        eq_done;

  always #1 clk = !clk;

  equalizer u_dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (1'b0),
    .cfg_m     (cfg_m),
    .cfg_k0    (cfg_k0),
    .sigma2    (sigma2),
    .fd_valid  (fd_valid),
    .fd_addr   (fd_addr),
    .fd_data   (fd_data),
    .fd_pilot  (fd_pilot),
    .fd_last   (fd_last),
    .fd_delta  (fd_delta),
    .ld_valid  (ld_valid),
    .ld_addr   (ld_addr),
    .ld_data   (ld_data),
    .ld_last   (ld_last),
    .busy      (busy),
    .eq_done   (eq_done)
  );

  // ==========================================================================
  // Output check
  // ==========================================================================
  logic [7:0]  expected_addr [$];
  logic [63:0] expected_data [$];
  logic        expected_last [$];
  int          expected_cycle [$];
  int          failures = 0;
  int          checked = 0;
  int          cycle = 0;
  int          latency = -1;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  always @(posedge clk) begin
    if (rst_n && ld_valid) begin
      if (expected_addr.size() == 0) begin
        $error("unexpected load word at %h", ld_addr);
        failures++;
      end else begin
        if (ld_addr !== expected_addr[0] || ld_data !== expected_data[0]
            || ld_last !== expected_last[0]) begin
          $error("load word %0d: got %h at %h last %0d, expected %h at %h last %0d", checked,
                 ld_data, ld_addr, ld_last, expected_data[0], expected_addr[0], expected_last[0]);
          failures++;
        end
        // The fd word was taken at the edge after the recorded cycle
        if (latency >= 0 && cycle - expected_cycle[0] - 1 != latency) begin
          $error("load word %0d: %0d cycles after its fd word, expected %0d", checked,
                 cycle - expected_cycle[0] - 1, latency);
          failures++;
        end
        void'(expected_cycle.pop_front());
        void'(expected_addr.pop_front());
        void'(expected_data.pop_front());
        void'(expected_last.pop_front());
        checked++;
      end
    end
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================
  initial begin
    string       folder;
    int          handle;
    string       line;
    string       kind;
    int          m;
    int          k0;
    int          delta;
    int          block_delta;
    int          level;
    int          count;
    int          address;
    logic [63:0] data;
    logic [63:0] result;
    int          cycles;
    int          worst = 0;
    int          expected_cycles;
    logic [7:0]  pilot_addr [$];
    logic [63:0] pilot_data [$];
    logic [7:0]  block_addr [$];
    logic [63:0] block_data [$];
    logic [63:0] block_result [$];

    if (!$value$plusargs("vectors=%s", folder)) folder = ".";
    fd_valid = 1'b0;
    fd_pilot = 1'b0;
    fd_last  = 1'b0;
    fd_delta = 7'd0;
    cfg_m    = 10'd32;
    cfg_k0   = 10'd0;
    sigma2   = 24'd0;
    repeat (5) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    @(posedge clk);

    handle = $fopen({folder, "/eq_symbols.txt"}, "r");
    if (handle == 0) $fatal(1, "missing eq_symbols.txt");
    void'($fgets(line, handle));
    while ($fscanf(handle, "%s", kind) == 1) begin
      if (kind == "L") begin
        if ($fscanf(handle, "%d", latency) != 1) $fatal(1, "bad latency line");
      end else if (kind == "P") begin
        if ($fscanf(handle, "%d %d %d %d %d", m, level, count, expected_cycles, k0) != 5) begin
          $fatal(1, "bad pilot line");
        end
        @(negedge clk);
        cfg_m  = 10'(m);
        cfg_k0 = 10'(k0);
        sigma2 = 24'(level);
        pilot_addr.delete();
        pilot_data.delete();
        for (int w = 0; w < count; w++) begin
          if ($fscanf(handle, "%s %h %h", kind, address, data) != 3) $fatal(1, "bad pilot word");
          pilot_addr.push_back(8'(address));
          pilot_data.push_back(data);
          while ($urandom_range(0, 3) == 0) begin
            @(negedge clk);
          end
          fd_valid = 1'b1;
          fd_pilot = 1'b1;
          fd_addr  = 8'(address);
          fd_data  = data;
          fd_last  = (w == count - 1);
          fd_delta = 7'($urandom_range(0, 127));
          @(negedge clk);
          fd_valid = 1'b0;
          fd_last  = 1'b0;
        end
        cycles = 0;
        while (!eq_done) begin
          @(posedge clk);
          cycles++;
          if (cycles > 1200) $fatal(1, "weights not done within 1200 cycles");
        end
        if (cycles > worst) worst = cycles;
        if (cycles != expected_cycles) begin
          $error("weights done after %0d cycles, expected %0d", cycles, expected_cycles);
          failures++;
        end
        $display("pilot M %0d sigma2 %0d: weights done %0d cycles after the last word", m, level,
                 cycles);
        // k0 is taken with the pilot, so a later change must not matter
        cfg_k0 = 10'($urandom_range(0, 255) * 4);
      end else begin
        if ($fscanf(handle, "%d %d", count, delta) != 2) $fatal(1, "bad data line");
        @(negedge clk);
        block_delta = delta;
        block_addr.delete();
        block_data.delete();
        block_result.delete();
        for (int w = 0; w < count; w++) begin
          if ($fscanf(handle, "%s %h %h %h", kind, address, data, result) != 4) begin
            $fatal(1, "bad data word");
          end
          block_addr.push_back(8'(address));
          block_data.push_back(data);
          block_result.push_back(result);
          while ($urandom_range(0, 3) == 0) begin
            @(negedge clk);
          end
          fd_valid = 1'b1;
          fd_pilot = 1'b0;
          fd_addr  = 8'(address);
          fd_data  = data;
          fd_last  = (w == count - 1);
          fd_delta = 7'(delta);
          expected_cycle.push_back(cycle);
          expected_addr.push_back(8'(address));
          expected_data.push_back(result);
          expected_last.push_back(w == count - 1);
          @(negedge clk);
          fd_valid = 1'b0;
          fd_last  = 1'b0;
        end
        cycles = 0;
        while (!eq_done) begin
          @(posedge clk);
          cycles++;
          if (cycles > 20) $fatal(1, "no eq_done after a data symbol");
        end
        if (expected_addr.size() != 0) begin
          $error("%0d load words missing", expected_addr.size());
          failures++;
        end
      end
    end
    $fclose(handle);

    // Reset in the middle of a weight pass, then the last pilot and data
    for (int round = 0; round < 2; round++) begin
      cfg_k0 = 10'(k0);
      for (int w = 0; w < pilot_addr.size(); w++) begin
        @(negedge clk);
        fd_valid = 1'b1;
        fd_pilot = 1'b1;
        fd_addr  = pilot_addr[w];
        fd_data  = pilot_data[w];
        fd_last  = (w == pilot_addr.size() - 1);
      end
      @(negedge clk);
      fd_valid = 1'b0;
      fd_last  = 1'b0;
      if (round == 0) begin
        repeat (20) @(negedge clk);
        if (!busy) $fatal(1, "weight pass not running at the reset");
        rst_n = 1'b0;
        repeat (3) @(negedge clk);
        rst_n = 1'b1;
      end
    end
    cycles = 0;
    while (!eq_done) begin
      @(posedge clk);
      cycles++;
      if (cycles > 1200) $fatal(1, "weights not done after the reset");
    end
    @(negedge clk);
    for (int w = 0; w < block_addr.size(); w++) begin
      fd_valid = 1'b1;
      fd_pilot = 1'b0;
      fd_addr  = block_addr[w];
      fd_data  = block_data[w];
      fd_last  = (w == block_addr.size() - 1);
      fd_delta = 7'(block_delta);
      expected_cycle.push_back(cycle);
      expected_addr.push_back(block_addr[w]);
      expected_data.push_back(block_result[w]);
      expected_last.push_back(w == block_addr.size() - 1);
      @(negedge clk);
    end
    fd_valid = 1'b0;
    fd_last  = 1'b0;
    repeat (20) @(posedge clk);
    if (expected_addr.size() != 0) begin
      $error("%0d load words missing after the reset", expected_addr.size());
      failures++;
    end

    if (failures != 0) $fatal(1, "equalizer: %0d failures", failures);
    if (latency < 0) $fatal(1, "no data latency in the vectors");
    $display("equalizer: PASS, %0d words, each %0d cycles after its fd word, weights at most %0d cycles after the pilot",
             checked, latency, worst);
    $finish;
  end

endmodule
