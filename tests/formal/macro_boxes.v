// ============================================================================
// macro_boxes.v  Port view of the FFT memory macro for the proofs
// ============================================================================

(* blackbox *)
module fakeram_256x128 (rd_out, addr_in, we_in, wd_in, clk, ce_in);
  output [127:0] rd_out;
  input  [7:0]   addr_in;
  input          we_in;
  input  [127:0] wd_in;
  input          clk;
  input          ce_in;
endmodule
