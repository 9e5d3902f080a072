// ============================================================================
// demap_tb.sv  Unit test of the soft demapper against its model
// ============================================================================

module demap_tb #(
  parameter int READ_LATENCY = 2
);

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        start;
  logic [9:0]  cfg_m;
  logic [1:0]  cfg_mod;
  logic [1:0]  cfg_user;
  logic        rd_en;
  logic [7:0]  rd_addr;
  logic [63:0] rd_data;
  logic        rd_valid;
  logic        uwr_en;
  logic [7:0]  uwr_addr;
  logic [31:0] uwr_data;
  logic [63:0] m_axis_tdata;
  logic [7:0]  m_axis_tkeep;
  logic        m_axis_tvalid;
  logic        m_axis_tlast;
  logic        m_axis_tready;
  logic [31:0] uw_residual;
  logic        demap_busy;
  logic        done;

  always #1 clk = !clk;

  demapper #(.READ_LATENCY(READ_LATENCY)) u_dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .start         (start),
    .cfg_m         (cfg_m),
    .cfg_mod       (cfg_mod),
    .cfg_user      (cfg_user),
    .rd_en         (rd_en),
    .rd_addr       (rd_addr),
    .rd_data       (rd_data),
    .rd_valid      (rd_valid),
    .uwr_en        (uwr_en),
    .uwr_addr      (uwr_addr),
    .uwr_data      (uwr_data),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tkeep  (m_axis_tkeep),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tready (m_axis_tready),
    .uw_residual   (uw_residual),
    .demap_busy    (demap_busy),
    .done          (done)
  );

  // ==========================================================================
  // Read port models
  // ==========================================================================
  logic [63:0] result_memory [256];
  logic [31:0] uw_memory [256];
  logic [63:0] rd_pipe [READ_LATENCY];
  logic        rd_pipe_valid [READ_LATENCY];
  logic [31:0] uw_pipe [2];
  logic        backpressure;

  always @(posedge clk) begin
    rd_pipe[0]       <= rd_en ? result_memory[rd_addr] : 64'hx;
    rd_pipe_valid[0] <= rd_en;
    for (int k = 1; k < READ_LATENCY; k++) begin
      rd_pipe[k]       <= rd_pipe[k-1];
      rd_pipe_valid[k] <= rd_pipe_valid[k-1];
    end
    uw_pipe[0] <= uwr_en ? uw_memory[uwr_addr] : 32'hx;
    uw_pipe[1] <= uw_pipe[0];
  end

  assign rd_data  = rd_pipe[READ_LATENCY-1];
  assign rd_valid = rd_pipe_valid[READ_LATENCY-1];
  assign uwr_data = uw_pipe[1];

  // ==========================================================================
  // Output check
  // ==========================================================================
  logic [63:0] expected_data [$];
  logic [7:0]  expected_keep [$];
  logic        expected_last [$];
  int          failures = 0;
  int          beats = 0;

  always @(posedge clk) begin
    if (m_axis_tvalid && m_axis_tready) begin
      if (expected_data.size() == 0) begin
        $error("unexpected beat %h", m_axis_tdata);
        failures++;
      end else begin
        // Bytes outside tkeep must be zero too
        if (m_axis_tdata !== expected_data[0]
            || m_axis_tkeep !== expected_keep[0] || m_axis_tlast !== expected_last[0]) begin
          $error("beat %0d: got %h keep %h last %0d, expected %h keep %h last %0d", beats,
                 m_axis_tdata, m_axis_tkeep, m_axis_tlast, expected_data[0], expected_keep[0],
                 expected_last[0]);
          failures++;
        end
        void'(expected_data.pop_front());
        void'(expected_keep.pop_front());
        void'(expected_last.pop_front());
        beats++;
      end
    end
  end

  // m_axis_tready: always, one stall of 16 cycles from the middle beat of a
  // symbol, which holds the LLR pipeline with words in it, or at random
  int stall_at = 0;
  int stall_left = 0;

  always @(negedge clk) begin
    if (stall_left > 0 && beats >= stall_at) begin
      m_axis_tready = 1'b0;
      stall_left--;
    end else begin
      m_axis_tready = backpressure ? ($urandom_range(0, 3) == 0) : 1'b1;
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
    int          modulation;
    int          user;
    int          words;
    int          count;
    int          address;
    int          keep;
    int          last;
    logic [31:0] sample;
    logic [31:0] residual;
    logic [63:0] data;
    int          cycles;
    int          symbols = 0;
    int          expected_cycles;
    logic [63:0] symbol_data [$];
    logic [7:0]  symbol_keep [$];
    logic        symbol_last [$];

    if (!$value$plusargs("vectors=%s", folder)) folder = ".";
    handle = $fopen({folder, "/demap_uw.txt"}, "r");
    if (handle == 0) $fatal(1, "missing demap_uw.txt");
    void'($fgets(line, handle));
    for (int k = 0; k < 256; k++) begin
      if ($fscanf(handle, "%h %h", address, sample) != 2) $fatal(1, "bad demap_uw.txt");
      uw_memory[address] = sample;
    end
    $fclose(handle);

    start        = 1'b0;
    backpressure = 1'b0;
    cfg_m        = 10'd32;
    cfg_mod      = 2'd0;
    cfg_user     = 2'd0;
    repeat (5) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    @(posedge clk);

    handle = $fopen({folder, "/demap_symbols.txt"}, "r");
    if (handle == 0) $fatal(1, "missing demap_symbols.txt");
    void'($fgets(line, handle));
    while ($fscanf(handle, "%s %d %d %d %d %d %h %d", kind, m, modulation, user, words, count,
                   residual, expected_cycles) == 8) begin
      for (int w = 0; w < words; w++) begin
        if ($fscanf(handle, "%s %h", kind, data) != 2) $fatal(1, "bad result word");
        result_memory[w] = data;
      end
      symbol_data.delete();
      symbol_keep.delete();
      symbol_last.delete();
      for (int b = 0; b < count; b++) begin
        if ($fscanf(handle, "%s %h %h %d", kind, data, keep, last) != 4) $fatal(1, "bad beat");
        symbol_data.push_back(data);
        symbol_keep.push_back(8'(keep));
        symbol_last.push_back(last[0]);
      end
      for (int pass = 0; pass < 3; pass++) begin
        for (int b = 0; b < count; b++) begin
          expected_data.push_back(symbol_data[b]);
          expected_keep.push_back(symbol_keep[b]);
          expected_last.push_back(symbol_last[b]);
        end
        backpressure = (pass == 2);
        if (pass == 1) begin
          stall_at   = beats + count / 2;
          stall_left = 16;
        end
        @(negedge clk);
        cfg_m    = 10'(m);
        cfg_mod  = 2'(modulation);
        cfg_user = 2'(user);
        start    = 1'b1;
        @(negedge clk);
        start = 1'b0;
        cycles = 0;
        while (!done) begin
          @(posedge clk);
          cycles++;
          if (cycles > 20000) $fatal(1, "time-out in symbol %0d", symbols);
        end
        if (expected_data.size() != 0) begin
          $error("symbol %0d: %0d beats missing", symbols, expected_data.size());
          failures++;
        end
        // The model's figure holds for a read latency of 2 only
        if (READ_LATENCY == 2 && pass == 0 && cycles != expected_cycles) begin
          $error("symbol %0d: done after %0d cycles, expected %0d", symbols, cycles,
                 expected_cycles);
          failures++;
        end
        if (uw_residual !== residual) begin
          $error("symbol %0d: residual %h, expected %h", symbols, uw_residual, residual);
          failures++;
        end
        $display("symbol %0d: M %0d modulation %0d pass %0d, %0d beats in %0d cycles",
                 symbols, m, modulation, pass, count, cycles);
      end
      symbols++;
    end
    $fclose(handle);

    // Reset in the middle of the last symbol, then the symbol again
    backpressure = 1'b1;
    for (int b = 0; b < count; b++) begin
      expected_data.push_back(symbol_data[b]);
      expected_keep.push_back(symbol_keep[b]);
      expected_last.push_back(symbol_last[b]);
    end
    @(negedge clk);
    start = 1'b1;
    @(negedge clk);
    start = 1'b0;
    repeat (60) @(negedge clk);
    rst_n = 1'b0;
    @(negedge clk);
    if (m_axis_tvalid) begin
      $error("m_axis_tvalid high after the first edge in reset");
      failures++;
    end
    repeat (2) @(negedge clk);
    expected_data.delete();
    expected_keep.delete();
    expected_last.delete();
    rst_n = 1'b1;
    backpressure = 1'b0;
    for (int b = 0; b < count; b++) begin
      expected_data.push_back(symbol_data[b]);
      expected_keep.push_back(symbol_keep[b]);
      expected_last.push_back(symbol_last[b]);
    end
    start = 1'b1;
    @(negedge clk);
    start = 1'b0;
    cycles = 0;
    while (!done) begin
      @(posedge clk);
      cycles++;
      if (cycles > 20000) $fatal(1, "time-out after reset");
    end
    if (expected_data.size() != 0 || uw_residual !== residual) begin
      $error("symbol after reset: %0d beats missing, residual %h, expected %h",
             expected_data.size(), uw_residual, residual);
      failures++;
    end
    $display("symbol after a reset in mid-symbol: %0d beats in %0d cycles", count, cycles);

    if (failures != 0) $fatal(1, "demapper: %0d failures", failures);
    $display("demapper: PASS, %0d symbols, %0d beats", symbols, beats);
    $finish;
  end

endmodule
