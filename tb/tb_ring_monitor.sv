// ============================================================================
// tb_ring_monitor.sv  Frame collector at the ring output
// ============================================================================

`timescale 1ns / 1ps

module tb_ring_monitor
  import julier_tb_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic [15:0] data,
  input  logic        valid
);

  logic [15:0] words [3];
  int          count;
  logic        gapped;

  initial begin
    count  = 0;
    gapped = 1'b0;
  end

  // A forwarded frame keeps the spacing of its words, so frames are
  // collected across gaps and marked as gapped in bit 48.
  always @(posedge clk) begin
    if (!rst_n) begin
      count  = 0;
      gapped = 1'b0;
    end else begin
      if ($isunknown(valid)) begin
        fail("ring_out_valid is X after reset");
      end
      if (valid === 1'b1) begin
        if ($isunknown(data)) begin
          fail("ring_out_data is X in a valid word");
        end
        words[count] = data;
        count++;
        if (count == 3) begin
          ring_frames.push_back({gapped, words[0], words[1], words[2]});
          count  = 0;
          gapped = 1'b0;
        end
      end else if (count != 0) begin
        gapped = 1'b1;
      end
    end
  end

endmodule
