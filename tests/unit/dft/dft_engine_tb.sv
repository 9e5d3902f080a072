// ============================================================================
// dft_engine_tb.sv  Unit testbench of the DFT engine against the model
// ============================================================================

module dft_engine_tb;

  // ==========================================================================
  // Clock, reset and DUT
  // ==========================================================================
  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        start = 1'b0;
  logic        inverse = 1'b0;
  logic        bypass = 1'b0;
  logic [9:0]  cfg_m = 10'd32;
  logic        busy;
  logic        done;
  logic        result_valid;
  logic        result_select;
  logic        ld_valid = 1'b0;
  logic [7:0]  ld_addr = 8'd0;
  logic [63:0] ld_data = 64'd0;
  logic        load_free;
  logic        rd_en = 1'b0;
  logic [7:0]  rd_addr = 8'd0;
  logic [63:0] rd_data;
  logic        rd_valid;

  always #1 clk = !clk;

  dft_engine u_dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_mode     (1'b0),
    .start         (start),
    .inverse       (inverse),
    .bypass        (bypass),
    .cfg_m         (cfg_m),
    .busy          (busy),
    .done          (done),
    .result_valid  (result_valid),
    .result_select (result_select),
    .ld_valid      (ld_valid),
    .ld_addr       (ld_addr),
    .ld_data       (ld_data),
    .load_free     (load_free),
    .rd_en         (rd_en),
    .rd_addr       (rd_addr),
    .rd_data       (rd_data),
    .rd_valid      (rd_valid)
  );

  // Inputs change and outputs are sampled on the falling edge, away from the
  // rising edge that the engine uses.

  // ==========================================================================
  // Vectors
  // ==========================================================================
  localparam int MAX_CASES = 32;

  int          case_count;
  int          case_m        [MAX_CASES];
  int          case_inverse  [MAX_CASES];
  int          case_bypass   [MAX_CASES];
  int          case_cycles   [MAX_CASES];
  logic [63:0] case_input    [MAX_CASES][240];
  logic [63:0] case_expected [MAX_CASES][240];
  int          errors = 0;

  task automatic read_vectors(input string path);
    int file;
    int count;

    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s", path);
    end
    count = $fscanf(file, "%d\n", case_count);
    if (count != 1 || case_count < 1 || case_count > MAX_CASES) begin
      $fatal(1, "bad case count in %s", path);
    end
    for (int c = 0; c < case_count; c++) begin
      count = $fscanf(file, "%d %d %d %d\n", case_m[c], case_inverse[c], case_bypass[c], case_cycles[c]);
      if (count != 4) begin
        $fatal(1, "bad header of case %0d", c);
      end
      for (int w = 0; w < case_m[c] / 2; w++) begin
        count = $fscanf(file, "%h\n", case_input[c][w]);
        if (count != 1) begin
          $fatal(1, "bad input word %0d of case %0d", w, c);
        end
      end
      for (int w = 0; w < case_m[c] / 2; w++) begin
        count = $fscanf(file, "%h\n", case_expected[c][w]);
        if (count != 1) begin
          $fatal(1, "bad expected word %0d of case %0d", w, c);
        end
      end
    end
    $fclose(file);
  endtask

  // ==========================================================================
  // Load and unload, side by side
  // ==========================================================================
  task automatic load_case(input int c);
    for (int w = 0; w < case_m[c] / 2; w++) begin
      ld_valid <= 1'b1;
      ld_addr  <= 8'(w);
      ld_data  <= case_input[c][w];
      @(negedge clk);
    end
    ld_valid <= 1'b0;
  endtask

  // Addresses go out in reverse order, to show the port is random access.
  task automatic issue_reads(input int c);
    for (int w = case_m[c] / 2 - 1; w >= 0; w--) begin
      rd_en   <= 1'b1;
      rd_addr <= 8'(w);
      @(negedge clk);
    end
    rd_en <= 1'b0;
  endtask

  task automatic check_reads(input int c);
    int issued;
    int word;

    issued = case_m[c] / 2;
    // Latency 2: the word of the read issued at one rising edge is valid
    // after the second edge from it.
    @(negedge clk);
    for (int w = issued - 1; w >= 0; w--) begin
      @(negedge clk);
      if (!rd_valid) begin
        errors++;
        $display("LATENCY case %0d word %0d: rd_valid low", c, w);
      end
      word = w;
      if (rd_data !== case_expected[c][word]) begin
        errors++;
        if (errors <= 10) begin
          $display("MISMATCH case %0d M %0d inverse %0d word %0d: got %016x expected %016x",
                   c, case_m[c], case_inverse[c], word, rd_data, case_expected[c][word]);
        end
      end
    end
  endtask

  task automatic unload_case(input int c);
    fork
      issue_reads(c);
      check_reads(c);
    join
  endtask

  // ==========================================================================
  // Misuse: each breaks one rule that an assertion in the engine states
  // ==========================================================================
  task automatic misuse(input string name);
    $display("misuse %s", name);
    start   <= 1'b1;
    inverse <= 1'b0;
    bypass  <= 1'b0;
    cfg_m   <= (name == "bad_m") ? 10'd100 : 10'd480;
    if (name == "stray_write") begin
      start <= 1'b0;
      force u_dut.write_track = 5'b10000;
    end
    @(negedge clk);
    start <= 1'b0;
    repeat (5) @(negedge clk);

    case (name)
      "start_busy" : start    <= 1'b1;
      "load_busy"  : ld_valid <= 1'b1;
      "read_busy"  : rd_en    <= 1'b1;
      "overrun"    : begin
        while (!(u_dut.emit_active && u_dut.emit_index == 3'd0)) begin
          @(negedge clk);
        end
        force u_dut.emit_load = 1'b1;
      end
      default      : ;
    endcase
    @(negedge clk);
    release u_dut.emit_load;
    release u_dut.write_track;
    start    <= 1'b0;
    ld_valid <= 1'b0;
    rd_en    <= 1'b0;
    repeat (20) @(negedge clk);
    $fatal(1, "misuse %s was not detected", name);
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================
  initial begin
    string path;
    string misuse_name;
    int    cycles;
    logic  expected_select;

    if (!$value$plusargs("vectors=%s", path)) begin
      $fatal(1, "no +vectors= file given");
    end
    read_vectors(path);

    repeat (4) @(negedge clk);
    rst_n <= 1'b1;
    @(negedge clk);

    // Reset in mid-transform, then load in the first cycle after it
    start <= 1'b1;
    cfg_m <= 10'd480;
    @(negedge clk);
    start <= 1'b0;
    repeat (300) @(negedge clk);
    if (!busy) begin
      $fatal(1, "transform not running before the reset");
    end
    rst_n <= 1'b0;
    repeat (2) @(negedge clk);
    rst_n <= 1'b1;
    if (busy || done || result_valid || !load_free || rd_valid) begin
      $fatal(1, "state not cleared by reset: busy %0d done %0d result_valid %0d load_free %0d",
             busy, done, result_valid, load_free);
    end
    load_case(0);
    repeat (1100) @(negedge clk);
    if (busy || done || result_valid) begin
      $fatal(1, "engine active after reset without a start");
    end
    if ($value$plusargs("misuse=%s", misuse_name)) begin
      misuse(misuse_name);
    end

    for (int c = 0; c < case_count; c++) begin
      if (!load_free || busy) begin
        $fatal(1, "engine not free before case %0d", c);
      end
      expected_select = result_select;
      if (case_bypass[c] != 0 || (case_m[c] == 160 || case_m[c] == 480)) begin
        expected_select = !result_select;
      end

      start   <= 1'b1;
      inverse <= case_inverse[c] != 0;
      bypass  <= case_bypass[c] != 0;
      cfg_m   <= 10'(case_m[c]);
      @(negedge clk);
      start <= 1'b0;

      cycles = 1;
      while (!done) begin
        @(negedge clk);
        cycles++;
        if (cycles > 2000) begin
          $fatal(1, "case %0d: no done", c);
        end
      end
      if (cycles != case_cycles[c]) begin
        errors++;
        $display("CYCLES case %0d M %0d: %0d, expected %0d", c, case_m[c], cycles, case_cycles[c]);
      end
      if (case_m[c] == 480 && case_bypass[c] == 0 && cycles > 1080) begin
        errors++;
        $display("CYCLES case %0d: %0d exceeds the 1,080-cycle budget", c, cycles);
      end
      $display("case %0d M %0d inverse %0d bypass %0d cycles %0d", c, case_m[c], case_inverse[c], case_bypass[c], cycles);
      if (result_select != expected_select || !result_valid) begin
        errors++;
        $display("SELECT case %0d: result_select %0d valid %0d", c, result_select, result_valid);
      end

      // Next load overlaps this unload.
      if (c + 1 < case_count) begin
        fork
          unload_case(c);
          load_case(c + 1);
        join
      end else begin
        unload_case(c);
      end
      @(negedge clk);
    end

    if (errors != 0) begin
      $fatal(1, "FAIL: %0d errors", errors);
    end
    $display("PASS: %0d cases bit-exact with model/dft.py", case_count);
    $finish;
  end

endmodule
