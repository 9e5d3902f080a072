// ============================================================================
// txbuf_tb.sv  Unit test of the payload buffer against its model
// ============================================================================

module txbuf_tb;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        fifo_rst_n = 1'b0;
  logic [63:0] s_axis_tdata;
  logic        s_axis_tvalid;
  logic        s_axis_tlast;
  logic        s_axis_tuser;
  logic        s_axis_tready;
  logic [63:0] pay_data;
  logic        pay_valid;
  logic        pay_ready;
  logic        pay_last;
  logic [3:0]  pay_symbols;
  logic        frame_error;
  int          frame_errors = 0;
  logic [9:0]  cfg_m;
  logic [1:0]  cfg_mod;

  always #1 clk = !clk;

  txbuf u_dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .fifo_rst_n         (fifo_rst_n),
    .test_mode          (1'b0),
    .cfg_m              (cfg_m),
    .cfg_mod            (cfg_mod),
    .s_axis_tdata       (s_axis_tdata),
    .s_axis_tvalid      (s_axis_tvalid),
    .s_axis_tlast       (s_axis_tlast),
    .s_axis_tuser       (s_axis_tuser),
    .s_axis_tready      (s_axis_tready),
    .pay_data           (pay_data),
    .pay_valid          (pay_valid),
    .pay_ready          (pay_ready),
    .pay_last           (pay_last),
    .pay_symbols        (pay_symbols),
    .frame_error        (frame_error)
  );

  // ==========================================================================
  // Vectors
  // ==========================================================================
  string       folder;
  int          errors_expected;
  int          beat_count;
  int          word_count;
  logic [63:0] beat_data [$];
  logic        beat_first [$];
  logic        beat_last [$];
  logic [63:0] word_data [$];
  logic        word_last [$];
  int          failures = 0;

  task automatic load_vectors();
    int          handle;
    int          m;
    int          modulation;
    int          first;
    int          last;
    logic [63:0] data;
    string       line;
    handle = $fopen({folder, "/txbuf_config.txt"}, "r");
    if (handle == 0) $fatal(1, "missing txbuf_config.txt");
    void'($fgets(line, handle));
    if ($fscanf(handle, "%d %d %d %d %d", m, modulation, errors_expected, beat_count, word_count) != 5) begin
      $fatal(1, "bad txbuf_config.txt");
    end
    $fclose(handle);
    cfg_m   = 10'(m);
    cfg_mod = 2'(modulation);
    handle = $fopen({folder, "/txbuf_beats.txt"}, "r");
    if (handle == 0) $fatal(1, "missing txbuf_beats.txt");
    void'($fgets(line, handle));
    while ($fscanf(handle, "%d %d %h", first, last, data) == 3) begin
      beat_first.push_back(first[0]);
      beat_last.push_back(last[0]);
      beat_data.push_back(data);
    end
    $fclose(handle);
    handle = $fopen({folder, "/txbuf_words.txt"}, "r");
    if (handle == 0) $fatal(1, "missing txbuf_words.txt");
    void'($fgets(line, handle));
    while ($fscanf(handle, "%d %h", last, data) == 2) begin
      word_last.push_back(last[0]);
      word_data.push_back(data);
    end
    $fclose(handle);
    if (beat_data.size() != beat_count || word_data.size() != word_count) begin
      $fatal(1, "vector count mismatch");
    end
  endtask

  // ==========================================================================
  // Stimulus and checks
  // ==========================================================================
  int cycle = 0;
  int sent = 0;
  int received = 0;

  always_ff @(posedge clk) begin
    cycle <= cycle + 1;
    if (frame_error) begin
      frame_errors <= frame_errors + 1;
    end
  end

  // Ready low from the first edge in reset
  logic reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!rst_n && reset_seen && s_axis_tready) begin
      $error("s_axis_tready high in reset");
      failures++;
    end
    reset_seen <= !rst_n;
  end

  initial begin
    if (!$value$plusargs("vectors=%s", folder)) folder = ".";
    load_vectors();
    s_axis_tvalid = 1'b0;
    pay_ready     = 1'b0;
    repeat (5) @(posedge clk);
    @(negedge clk);
    rst_n      = 1'b1;
    fifo_rst_n = 1'b1;

    fork
      begin
        while (sent < beat_count) begin
          @(negedge clk);
          if (!s_axis_tvalid) begin
            s_axis_tvalid = ($urandom_range(0, 3) != 0);
          end
          s_axis_tdata = beat_data[sent];
          s_axis_tuser = beat_first[sent];
          s_axis_tlast = beat_last[sent];
          @(posedge clk);
          if (s_axis_tvalid && s_axis_tready) begin
            sent++;
            @(negedge clk);
            s_axis_tvalid = 1'b0;
          end
        end
        @(negedge clk);
        s_axis_tvalid = 1'b0;
      end
      begin
        // Hold the output until the buffer stops taking beats, then drain
        repeat (300) @(posedge clk);
        if (pay_symbols != 4'd15) begin
          $error("pay_symbols %0d, expected 15 while held", pay_symbols);
          failures++;
        end
        while (received < word_count) begin
          @(negedge clk);
          pay_ready = ($urandom_range(0, 2) != 0);
          @(posedge clk);
          if (pay_valid && pay_ready) begin
            if (pay_data !== word_data[received] || pay_last !== word_last[received]) begin
              $error("word %0d: got %h last %0d, expected %h last %0d", received, pay_data,
                     pay_last, word_data[received], word_last[received]);
              failures++;
            end
            received++;
          end
          if (cycle > 100000) $fatal(1, "time-out");
        end
      end
    join

    repeat (20) @(posedge clk);
    if (pay_valid) begin
      $error("extra payload word");
      failures++;
    end
    if (frame_errors != errors_expected) begin
      $error("frame errors %0d, expected %0d", frame_errors, errors_expected);
      failures++;
    end

    // A change of format empties the buffer
    @(negedge clk);
    pay_ready = 1'b0;
    for (int k = 0; k < 3 * 6; k++) begin
      @(negedge clk);
      s_axis_tvalid = 1'b1;
      s_axis_tdata  = 64'(k);
      s_axis_tuser  = (k % 6 == 0);
      s_axis_tlast  = (k % 6 == 5);
      do @(posedge clk); while (!s_axis_tready);
    end
    @(negedge clk);
    s_axis_tvalid = 1'b0;
    repeat (10) @(posedge clk);
    if (pay_symbols != 4'd3 || !pay_valid) begin
      $error("pay_symbols %0d before the format change, expected 3", pay_symbols);
      failures++;
    end
    cfg_mod = 2'd2;
    repeat (4) @(posedge clk);
    if (pay_symbols != 4'd0 || pay_valid) begin
      $error("pay_symbols %0d after the format change, expected 0", pay_symbols);
      failures++;
    end
    if (frame_errors != errors_expected) begin
      $error("frame error counted by the format change");
      failures++;
    end
    // Beats held in the skid buffer at a format change are dropped too.
    // Six 43-beat symbols and two beats of the seventh fill the 256 words
    // and the four prefetched ones, and the next two beats wait.
    cfg_m   = 10'd480;
    cfg_mod = 2'd2;
    repeat (4) @(posedge clk);
    for (int k = 0; k < 6 * 43 + 4; k++) begin
      @(negedge clk);
      s_axis_tvalid = 1'b1;
      s_axis_tdata  = 64'hDEAD_0000 + 64'(k);
      s_axis_tuser  = (k % 43 == 0);
      s_axis_tlast  = (k % 43 == 42);
      do @(posedge clk); while (!s_axis_tready);
    end
    @(negedge clk);
    s_axis_tvalid = 1'b0;
    repeat (10) @(posedge clk);
    if (pay_symbols != 4'd6 || s_axis_tready || u_dut.skid_count != 2'd2) begin
      $error("pay_symbols %0d, tready %0d, skid %0d with the buffer full, expected 6, 0 and 2",
             pay_symbols, s_axis_tready, u_dut.skid_count);
      failures++;
    end
    cfg_m = 10'd96;
    repeat (4) @(posedge clk);
    for (int k = 0; k < 9; k++) begin
      @(negedge clk);
      s_axis_tvalid = 1'b1;
      s_axis_tdata  = 64'hBEEF_0000 + 64'(k);
      s_axis_tuser  = (k == 0);
      s_axis_tlast  = (k == 8);
      do @(posedge clk); while (!s_axis_tready);
    end
    @(negedge clk);
    s_axis_tvalid = 1'b0;
    pay_ready     = 1'b1;
    for (int k = 0; k < 9; k++) begin
      do @(posedge clk); while (!pay_valid);
      if (pay_data !== 64'hBEEF_0000 + 64'(k) || pay_last !== (k == 8)) begin
        $error("word %0d after the skid flush: got %h last %0d", k, pay_data, pay_last);
        failures++;
      end
    end
    repeat (20) @(posedge clk);
    if (pay_valid) begin
      $error("old payload word %h after the skid flush", pay_data);
      failures++;
    end
    if (frame_errors != errors_expected) begin
      $error("frame errors %0d after the skid flush, expected %0d", frame_errors, errors_expected);
      failures++;
    end

    // Ready low while the FIFOs are in reset, buffered payload kept
    pay_ready = 1'b0;
    for (int k = 0; k < 9; k++) begin
      @(negedge clk);
      s_axis_tvalid = 1'b1;
      s_axis_tdata  = 64'hCAFE_0000 + 64'(k);
      s_axis_tuser  = (k == 0);
      s_axis_tlast  = (k == 8);
      do @(posedge clk); while (!s_axis_tready);
    end
    @(negedge clk);
    s_axis_tvalid = 1'b0;
    fifo_rst_n    = 1'b0;
    @(negedge clk);
    s_axis_tvalid = 1'b1;
    s_axis_tuser  = 1'b1;
    s_axis_tlast  = 1'b0;
    for (int k = 0; k < 20; k++) begin
      if (s_axis_tready) begin
        $error("s_axis_tready high %0d cycles into a FIFO reset", k + 1);
        failures++;
      end
      @(negedge clk);
    end
    if (pay_symbols != 4'd1 || !pay_valid) begin
      $error("pay_symbols %0d after a FIFO reset, expected 1 kept", pay_symbols);
      failures++;
    end
    s_axis_tvalid = 1'b0;
    fifo_rst_n    = 1'b1;
    repeat (2) @(negedge clk);
    if (!s_axis_tready) begin
      $error("s_axis_tready low after the FIFO reset ended");
      failures++;
    end
    pay_ready = 1'b1;
    for (int k = 0; k < 9; k++) begin
      do @(posedge clk); while (!pay_valid);
      if (pay_data !== 64'hCAFE_0000 + 64'(k)) begin
        $error("word %0d after a FIFO reset: got %h", k, pay_data);
        failures++;
      end
    end

    // At most 15 complete symbols, a last beat in the skid buffer included
    pay_ready = 1'b0;
    cfg_mod   = 2'd1;
    repeat (4) @(posedge clk);
    begin
      int accepted;
      accepted = 0;
      for (int cycle_index = 0; cycle_index < 400; cycle_index++) begin
        @(negedge clk);
        s_axis_tvalid = 1'b1;
        s_axis_tdata  = 64'hF00D_0000 + 64'(accepted);
        s_axis_tuser  = (accepted % 6 == 0);
        s_axis_tlast  = (accepted % 6 == 5);
        if (s_axis_tready) begin
          accepted++;
        end
      end
      @(negedge clk);
      s_axis_tvalid = 1'b0;
      repeat (4) @(posedge clk);
      if (accepted != 15 * 6 || s_axis_tready || pay_symbols != 4'd15) begin
        $error("%0d beats accepted, tready %0d, pay_symbols %0d, expected 90, 0 and 15", accepted,
               s_axis_tready, pay_symbols);
        failures++;
      end
    end

    if (failures != 0) $fatal(1, "txbuf: %0d failures", failures);
    $display("txbuf: PASS, %0d beats, %0d words, %0d frame errors", beat_count, word_count,
             errors_expected);
    $finish;
  end

endmodule
