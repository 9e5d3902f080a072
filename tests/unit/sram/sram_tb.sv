// ============================================================================
// sram_tb.sv  Unit test of the SRAM wrappers: macro path and test bypass
// ============================================================================
// Each wrapper (256x128, 256x64, 256x32) is written and read through the
// macro in functional mode, then in test mode, where the read data must be
// the write data of the previous rising edge on every bit (the bypass that
// lets at-speed capture time the logic on both sides of the macro).
// +corrupt inverts one expected bit, and the run must then fail.

`timescale 1ps / 1ps

module sram_tb;

  logic clk = 1'b0;
  always #(444) clk = !clk;

  logic         test_mode = 1'b0;
  logic         ce = 1'b0;
  logic         we = 1'b0;
  logic [7:0]   addr = '0;
  logic [127:0] wdata = '0;
  logic [127:0] rdata_128;
  logic [63:0]  rdata_64;
  logic [31:0]  rdata_32;
  int           errors = 0;
  int           checks = 0;
  logic [127:0] corrupt = '0;

  sram_256x128 u_sram_128 (.clk(clk), .test_mode(test_mode), .ce(ce), .we(we), .addr(addr),
                           .wdata(wdata), .rdata(rdata_128));
  sram_256x64  u_sram_64  (.clk(clk), .test_mode(test_mode), .ce(ce), .we(we), .addr(addr),
                           .wdata(wdata[63:0]), .rdata(rdata_64));
  sram_256x32  u_sram_32  (.clk(clk), .test_mode(test_mode), .ce(ce), .we(we), .addr(addr),
                           .wdata(wdata[31:0]), .rdata(rdata_32));

  function automatic logic [127:0] random_word();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  task automatic expect_all(input logic [127:0] expected, input string what);
    logic [127:0] want;
    want = expected ^ corrupt;
    checks++;
    if (rdata_128 !== want || rdata_64 !== want[63:0] || rdata_32 !== want[31:0]) begin
      errors++;
      $display("ERROR %0t: %s: read %h / %h / %h, expected %h", $time, what,
               rdata_128, rdata_64, rdata_32, want);
    end
  endtask

  logic [127:0] memory [256];
  logic [127:0] previous;

  initial begin
    if ($test$plusargs("corrupt")) begin
      corrupt[1] = 1'b1;
      $display("NOTE: one expected bit inverted on purpose");
    end

    // Functional mode: write every address, read back through the macro
    for (int index = 0; index < 256; index++) begin
      @(negedge clk);
      ce = 1'b1; we = 1'b1; addr = 8'(index); wdata = random_word();
      memory[index] = wdata;
    end
    for (int index = 0; index < 256; index++) begin
      @(negedge clk);
      ce = 1'b1; we = 1'b0; addr = 8'(255 - index);
      @(negedge clk);
      ce = 1'b0;
      expect_all(memory[255 - index], "functional read");
    end

    // Test mode: the read data follow the write data one edge late, on
    // every bit, whatever the macro holds or the strobes say
    @(negedge clk);
    test_mode = 1'b1;
    for (int cycle = 0; cycle < 512; cycle++) begin
      ce = 1'($urandom); we = 1'($urandom); addr = 8'($urandom);
      wdata = (cycle < 256) ? (128'h1 << (cycle % 128)) ^ {128{cycle[7]}} : random_word();
      previous = wdata;
      @(negedge clk);
      expect_all(previous, "test-mode bypass");
    end

    if (errors == 0 && checks == 768) begin
      $display("PASS sram: %0d reads through the macro and the test bypass on three wrappers", checks);
    end else begin
      $display("FAIL sram: %0d errors in %0d reads", errors, checks);
    end
    $finish;
  end

endmodule
