// ============================================================================
// mapper_tb.sv  Unit test of the symbol assembler against its model
// ============================================================================

module mapper_tb;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        start;
  logic        pilot;
  logic [9:0]  cfg_m;
  logic [1:0]  cfg_mod;
  logic [1:0]  cfg_user;
  logic [63:0] pay_data;
  logic        pay_valid;
  logic        pay_ready;
  logic        pay_last;
  logic        ld_valid;
  logic [7:0]  ld_addr;
  logic [63:0] ld_data;
  logic        ld_last;
  logic        busy;
  logic        done;
  logic        uw_we;
  logic [7:0]  uw_addr;
  logic [31:0] uw_wdata;
  logic        uwr_en;
  logic [7:0]  uwr_addr;
  logic [31:0] uwr_data;

  always #1 clk = !clk;

  mapper u_dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (1'b0),
    .start     (start),
    .pilot     (pilot),
    .cfg_m     (cfg_m),
    .cfg_mod   (cfg_mod),
    .cfg_user  (cfg_user),
    .pay_data  (pay_data),
    .pay_valid (pay_valid),
    .pay_ready (pay_ready),
    .pay_last  (pay_last),
    .ld_valid  (ld_valid),
    .ld_addr   (ld_addr),
    .ld_data   (ld_data),
    .ld_last   (ld_last),
    .busy      (busy),
    .done      (done),
    .uw_we     (uw_we),
    .uw_addr   (uw_addr),
    .uw_wdata  (uw_wdata),
    .uwr_en    (uwr_en),
    .uwr_addr  (uwr_addr),
    .uwr_data  (uwr_data)
  );

  // ==========================================================================
  // Vectors
  // ==========================================================================
  string       folder;
  logic [31:0] uw_memory [256];
  logic [63:0] payload_data [$];
  logic        payload_last [$];
  int          failures = 0;

  task automatic load_memory_and_payload();
    int          handle;
    int          address;
    int          last;
    logic [31:0] sample;
    logic [63:0] data;
    string       line;
    handle = $fopen({folder, "/mapper_uw.txt"}, "r");
    if (handle == 0) $fatal(1, "missing mapper_uw.txt");
    void'($fgets(line, handle));
    for (int k = 0; k < 256; k++) begin
      if ($fscanf(handle, "%h %h", address, sample) != 2) $fatal(1, "bad mapper_uw.txt");
      uw_memory[address] = sample;
    end
    $fclose(handle);
    handle = $fopen({folder, "/mapper_payload.txt"}, "r");
    if (handle == 0) $fatal(1, "missing mapper_payload.txt");
    void'($fgets(line, handle));
    while ($fscanf(handle, "%d %h", last, data) == 2) begin
      payload_last.push_back(last[0]);
      payload_data.push_back(data);
    end
    $fclose(handle);
  endtask

  // ==========================================================================
  // Payload source with random gaps
  // ==========================================================================
  always @(negedge clk) begin
    pay_valid = (payload_data.size() != 0) && ($urandom_range(0, 4) != 0);
    pay_data  = (payload_data.size() != 0) ? payload_data[0] : 64'd0;
    pay_last  = (payload_data.size() != 0) ? payload_last[0] : 1'b0;
  end

  always @(posedge clk) begin
    if (pay_valid && pay_ready) begin
      void'(payload_data.pop_front());
      void'(payload_last.pop_front());
    end
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================
  int symbols = 0;
  int words   = 0;

  initial begin
    int          handle;
    string       line;
    string       kind;
    int          m;
    int          modulation;
    int          user;
    int          is_pilot;
    int          count;
    int          load_words;
    int          address;
    logic [63:0] expected;
    int          cycles;
    int          expected_cycles;

    if (!$value$plusargs("vectors=%s", folder)) folder = ".";
    load_memory_and_payload();
    start    = 1'b0;
    pilot    = 1'b0;
    uw_we    = 1'b0;
    uwr_en   = 1'b0;
    cfg_m    = 10'd32;
    cfg_mod  = 2'd0;
    cfg_user = 2'd0;
    repeat (5) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    @(posedge clk);

    // UW memory, one write every third cycle
    for (int a = 0; a < 256; a++) begin
      @(negedge clk);
      uw_we    = 1'b1;
      uw_addr  = 8'(a);
      uw_wdata = uw_memory[a];
      @(negedge clk);
      uw_we = 1'b0;
      @(negedge clk);
    end

    // Read port for the demapper, data two cycles after the request
    for (int a = 0; a < 256; a += 37) begin
      @(negedge clk);
      uwr_en   = 1'b1;
      uwr_addr = 8'(a);
      @(negedge clk);
      uwr_en = 1'b0;
      @(negedge clk);
      if (uwr_data !== uw_memory[a]) begin
        $error("uwr address %0d: got %h, expected %h", a, uwr_data, uw_memory[a]);
        failures++;
      end
    end

    // A write held for two cycles during reads waits and lands once
    @(negedge clk);
    uwr_en   = 1'b1;
    uwr_addr = 8'd7;
    uw_we    = 1'b1;
    uw_addr  = 8'd200;
    uw_wdata = ~uw_memory[200];
    @(negedge clk);
    @(negedge clk);
    uw_we = 1'b0;
    repeat (3) @(negedge clk);
    uwr_en = 1'b0;
    @(negedge clk);
    uwr_en   = 1'b1;
    uwr_addr = 8'd200;
    @(negedge clk);
    uwr_en = 1'b0;
    @(negedge clk);
    if (uwr_data !== ~uw_memory[200]) begin
      $error("UW write during reads: got %h, expected %h", uwr_data, ~uw_memory[200]);
      failures++;
    end
    @(negedge clk);
    uw_we    = 1'b1;
    uw_wdata = uw_memory[200];
    @(negedge clk);
    uw_we = 1'b0;

    handle = $fopen({folder, "/mapper_symbols.txt"}, "r");
    if (handle == 0) $fatal(1, "missing mapper_symbols.txt");
    void'($fgets(line, handle));
    while ($fscanf(handle, "%s %d %d %d %d %d %d %d", kind, m, modulation, user, is_pilot, count,
                   load_words, expected_cycles) == 8) begin
      @(negedge clk);
      cfg_m    = 10'(m);
      cfg_mod  = 2'(modulation);
      cfg_user = 2'(user);
      pilot    = is_pilot[0];
      start    = 1'b1;
      @(negedge clk);
      start = 1'b0;
      pilot = 1'b0;
      cycles = 0;
      for (int w = 0; w < load_words; w++) begin
        if ($fscanf(handle, "%s %h %h", kind, address, expected) != 3) $fatal(1, "bad symbol file");
        do begin
          @(posedge clk);
          cycles++;
          if (cycles > 5000) $fatal(1, "time-out in symbol %0d", symbols);
        end while (!ld_valid);
        if (ld_addr !== 8'(address) || ld_data !== expected || ld_last !== (w == load_words - 1)) begin
          $error("symbol %0d word %0d: got %h at %h last %0d, expected %h at %h", symbols, w,
                 ld_data, ld_addr, ld_last, expected, address);
          failures++;
        end
        words++;
      end
      // A pilot needs no payload, so its timing is exact
      if (is_pilot != 0 && cycles != expected_cycles) begin
        $error("pilot %0d: last word after %0d cycles, expected %0d", symbols, cycles,
               expected_cycles);
        failures++;
      end
      @(posedge clk);
      if (!done) begin
        $error("symbol %0d: no done after the last word", symbols);
        failures++;
      end
      $display("symbol %0d: M %0d modulation %0d pilot %0d, %0d words in %0d cycles", symbols, m,
               modulation, is_pilot, load_words, cycles);
      symbols++;
    end
    $fclose(handle);

    if (payload_data.size() != 0) begin
      $error("%0d payload words left", payload_data.size());
      failures++;
    end
    if (failures != 0) $fatal(1, "mapper: %0d failures", failures);
    $display("mapper: PASS, %0d symbols, %0d words", symbols, words);
    $finish;
  end

endmodule
