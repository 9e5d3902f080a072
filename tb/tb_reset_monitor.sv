// ============================================================================
// tb_reset_monitor.sv  Port handshakes held off during and after resets
// ============================================================================

`timescale 1ns / 1ps

module tb_reset_monitor
  import julier_tb_pkg::*;
(
  input  logic core_clk,
  input  logic smp_clk,
  input  logic ring_clk,
  input  logic core_rst_n,
  input  logic smp_rst_n,
  input  logic ring_rst_n,
  input  logic s_axis_tready,
  input  logic m_axis_tvalid,
  input  logic cnv_tx_valid,
  input  logic cnv_tx_en,
  input  logic ring_out_valid
);

  // ==========================================================================
  // Edge counts
  // ==========================================================================
  // A port's own reset must act by the second edge of its clock, and a
  // reset of the other fast domain, which arrives through the FIFO reset
  // synchronizer, by the fourth. The first two edges after the release
  // still see the synchronizer's reset.
  int core_low_own;
  int core_low_other;
  int core_released;
  int core_released_own;
  int smp_low_own;
  int smp_low_other;
  int smp_released;
  int ring_low;
  int ring_released;
  int checks;

  initial begin
    core_low_own      = 0;
    core_low_other    = 0;
    core_released     = 100;
    core_released_own = 100;
    smp_low_own       = 0;
    smp_low_other     = 0;
    smp_released      = 100;
    ring_low          = 0;
    ring_released     = 100;
    checks            = 0;
  end

  // ==========================================================================
  // Core domain ports
  // ==========================================================================
  always @(posedge core_clk) begin
    core_low_own      = core_rst_n ? 0 : core_low_own + 1;
    core_low_other    = smp_rst_n ? 0 : core_low_other + 1;
    core_released     = (core_rst_n && smp_rst_n) ? core_released + 1 : 0;
    core_released_own = core_rst_n ? core_released_own + 1 : 0;

    if (core_low_own >= 2 || core_low_other >= 4 || core_released == 1 || core_released == 2) begin
      checks++;
      if (s_axis_tready !== 1'b0) begin
        fail("s_axis_tready is not low while its logic is in reset");
      end
    end else if (core_released > 2 && $isunknown(s_axis_tready)) begin
      fail("s_axis_tready is X after reset");
    end
    if (core_low_own >= 2 || core_released_own == 1 || core_released_own == 2) begin
      if (m_axis_tvalid !== 1'b0) begin
        fail("m_axis_tvalid is not low while the core domain is in reset");
      end
    end
  end

  // ==========================================================================
  // Sample domain ports
  // ==========================================================================
  always @(posedge smp_clk) begin
    smp_low_own   = smp_rst_n ? 0 : smp_low_own + 1;
    smp_low_other = core_rst_n ? 0 : smp_low_other + 1;
    smp_released  = (core_rst_n && smp_rst_n) ? smp_released + 1 : 0;

    if (smp_low_own >= 2 || smp_low_other >= 4 || smp_released == 1 || smp_released == 2) begin
      checks++;
      if (cnv_tx_valid !== 1'b0 || cnv_tx_en !== 1'b0) begin
        fail("cnv_tx_valid or cnv_tx_en is not low while its logic is in reset");
      end
    end
  end

  // ==========================================================================
  // Ring port
  // ==========================================================================
  always @(posedge ring_clk) begin
    ring_low      = ring_rst_n ? 0 : ring_low + 1;
    ring_released = ring_rst_n ? ring_released + 1 : 0;

    if (ring_low >= 2 || ring_released == 1 || ring_released == 2) begin
      checks++;
      if (ring_out_valid !== 1'b0) begin
        fail("ring_out_valid is not low while the ring node is in reset");
      end
    end
  end

endmodule
