// ============================================================================
// reset_x_tb.sv  Known control outputs after reset, from X
// ============================================================================

`timescale 1ps / 100fs

module reset_x_tb;

  // ==========================================================================
  // Clocks
  // ==========================================================================
  localparam int CHAINS       = 40;
  localparam int SMP_HALF     = 678;
  localparam int RING_HALF    = 5_000;
  localparam int SCAN_HALF    = 5_000;
  localparam int RESET_START  = 100_000;
  // Minimum reset length of the interface specification, section 5.3
  localparam int RESET_LENGTH = 40_000;
  localparam int RUN_LENGTH   = 4_000_000;

  `include "core_clock.svh"

  logic smp_clk  = 1'b0;
  logic ring_clk = 1'b0;
  logic scan_clk = 1'b0;

  always #(SMP_HALF)  smp_clk  = !smp_clk;
  always #(RING_HALF) ring_clk = !ring_clk;
  always #(SCAN_HALF) scan_clk = !scan_clk;

  // ==========================================================================
  // Design
  // ==========================================================================
  // Every input is known from time 0; the resets start released, so that
  // the design runs from its unknown state until they are asserted.
  logic              core_rst_n    = 1'b1;
  logic              smp_rst_n     = 1'b1;
  logic              ring_rst_n    = 1'b1;
  logic [15:0]       ring_in_data  = '0;
  logic              ring_in_valid = 1'b0;
  logic [CHAINS-1:0] scan_out;
  logic [63:0]       m_axis_tdata;
  logic [7:0]        m_axis_tkeep;
  logic              m_axis_tvalid;
  logic              m_axis_tlast;
  logic              s_axis_tready;
  logic [31:0]       cnv_tx_data;
  logic              cnv_tx_valid;
  logic              cnv_tx_en;
  logic [15:0]       ring_out_data;
  logic              ring_out_valid;

  julier_bb dut (
    .core_clk       (core_clk),
    .smp_clk        (smp_clk),
    .ring_clk       (ring_clk),
    .scan_clk       (scan_clk),
    .core_rst_n     (core_rst_n),
    .smp_rst_n      (smp_rst_n),
    .ring_rst_n     (ring_rst_n),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        ('0),
    .scan_out       (scan_out),
    .s_axis_tdata   (64'h0),
    .s_axis_tvalid  (1'b0),
    .s_axis_tready  (s_axis_tready),
    .s_axis_tlast   (1'b0),
    .s_axis_tuser   (1'b0),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tkeep   (m_axis_tkeep),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tready  (1'b1),
    .m_axis_tlast   (m_axis_tlast),
    .cnv_rx_data    (32'h0),
    .cnv_rx_valid   (1'b0),
    .cnv_tx_data    (cnv_tx_data),
    .cnv_tx_valid   (cnv_tx_valid),
    .cnv_tx_en      (cnv_tx_en),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid)
  );

  // ==========================================================================
  // Monitors
  // ==========================================================================
  // Each output is sampled on the falling edge of its own clock from the
  // second rising edge after the reset is asserted to the end of the run.
  // Control outputs must be 0 or 1 throughout; the valid and ready outputs
  // must also be low until two cycles after the release.
  int errors = 0;

  task automatic check_known(input string name, input logic [7:0] value);
    if ($isunknown(value)) begin
      if (errors < 30) begin
        $display("ERROR %0t: control output %s is %b", $time, name, value);
      end
      errors++;
    end
  endtask

  task automatic check_low(input string name, input logic value);
    if (value !== 1'b0) begin
      if (errors < 30) begin
        $display("ERROR %0t: %s is %b in reset", $time, name, value);
      end
      errors++;
    end
  endtask

  int core_edges = 0;
  int smp_edges  = 0;
  int ring_edges = 0;
  int core_after = 0;
  int smp_after  = 0;
  int ring_after = 0;

  always @(posedge core_clk) if ($time > RESET_START) core_edges++;
  always @(posedge smp_clk)  if ($time > RESET_START) smp_edges++;
  always @(posedge ring_clk) if ($time > RESET_START) ring_edges++;
  always @(posedge core_clk) if ($time > RESET_START + RESET_LENGTH) core_after++;
  always @(posedge smp_clk)  if ($time > RESET_START + RESET_LENGTH) smp_after++;
  always @(posedge ring_clk) if ($time > RESET_START + RESET_LENGTH) ring_after++;

  always @(negedge core_clk) begin
    if (core_edges >= 2) begin
      check_known("s_axis_tready", 8'(s_axis_tready));
      check_known("m_axis_tvalid", 8'(m_axis_tvalid));
      check_known("m_axis_tlast", 8'(m_axis_tlast));
      check_known("m_axis_tkeep", m_axis_tkeep);
      if (core_after <= 2) begin
        check_low("s_axis_tready", s_axis_tready);
        check_low("m_axis_tvalid", m_axis_tvalid);
      end
    end
  end

  always @(negedge smp_clk) begin
    if (smp_edges >= 2) begin
      check_known("cnv_tx_valid", 8'(cnv_tx_valid));
      check_known("cnv_tx_en", 8'(cnv_tx_en));
      if (smp_after <= 2) begin
        check_low("cnv_tx_valid", cnv_tx_valid);
        check_low("cnv_tx_en", cnv_tx_en);
      end
    end
  end

  always @(negedge ring_clk) begin
    if (ring_edges >= 2) begin
      check_known("ring_out_valid", 8'(ring_out_valid));
      if (ring_after <= 2) begin
        check_low("ring_out_valid", ring_out_valid);
      end
      if (ring_out_valid === 1'b1 && $isunknown(ring_out_data)) begin
        $display("ERROR %0t: ring_out_data is %h while valid", $time, ring_out_data);
        errors++;
      end
    end
  end

  // ==========================================================================
  // Data outputs
  // ==========================================================================
  // Reported, not judged: datapath registers have no reset and stay unknown
  // until data passes through them.
  time data_known [4];
  string data_name [4] = '{"m_axis_tdata", "cnv_tx_data", "ring_out_data", "scan_out"};

  function automatic logic data_unknown(input int index);
    case (index)
      0: return $isunknown(m_axis_tdata);
      1: return $isunknown(cnv_tx_data);
      2: return $isunknown(ring_out_data);
      default: return $isunknown(scan_out);
    endcase
  endfunction

  always @(negedge core_clk) begin
    for (int index = 0; index < 4; index++) begin
      if (data_unknown(index)) begin
        data_known[index] = 0;
      end else if (data_known[index] == 0) begin
        data_known[index] = $time;
      end
    end
  end

  // ==========================================================================
  // Ring read after reset
  // ==========================================================================
  // A read of the ID register must come back with known words.
  logic [15:0] response [3];
  int          response_words = 0;

  always @(posedge ring_clk) begin
    if (ring_out_valid === 1'b1 && response_words < 3) begin
      response[response_words] = ring_out_data;
      response_words++;
    end
  end

  task automatic ring_word(input logic [15:0] word);
    @(negedge ring_clk);
    ring_in_data  = word;
    ring_in_valid = 1'b1;
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data  = '0;
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================
  initial begin
    #(RESET_START);
    core_rst_n = 1'b0;
    smp_rst_n  = 1'b0;
    ring_rst_n = 1'b0;
    #(RESET_LENGTH);
    core_rst_n = 1'b1;
    smp_rst_n  = 1'b1;
    ring_rst_n = 1'b1;
    $display("NOTE resets asserted together at %0d ps for %0d ps", RESET_START, RESET_LENGTH);

    #(1_000_000);
    ring_word(16'h8000);
    ring_word(16'h0000);
    ring_word(16'h0000);
    #(RUN_LENGTH - 1_000_000);

    if (response_words != 3) begin
      $display("ERROR ring read answered with %0d words", response_words);
      errors++;
    end else begin
      $display("NOTE ring read answer %h %h %h", response[0], response[1], response[2]);
      if (response[0] !== 16'hC000 || response[1] !== 16'h4A42 || response[2] !== 16'h0001) begin
        $display("ERROR ring read answer is not the ID register");
        errors++;
      end
    end

    $display("OUTPUT control after reset: s_axis_tready %b m_axis_tvalid %b m_axis_tlast %b m_axis_tkeep %b cnv_tx_valid %b cnv_tx_en %b ring_out_valid %b",
             s_axis_tready, m_axis_tvalid, m_axis_tlast, m_axis_tkeep, cnv_tx_valid, cnv_tx_en, ring_out_valid);
    for (int index = 0; index < 4; index++) begin
      if (data_known[index] == 0) begin
        $display("OUTPUT data %s still has unknown bits at the end", data_name[index]);
      end else begin
        $display("OUTPUT data %s known from %0t", data_name[index], data_known[index]);
      end
    end

    if (errors == 0) begin
      $display("GATESIM PASS xcheck: every control output known from the second edge after reset");
    end else begin
      $display("GATESIM FAIL xcheck: %0d errors", errors);
      $fatal(1, "unknown control output");
    end
    $finish;
  end

endmodule
