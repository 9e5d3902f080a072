// ============================================================================
// clk_mux.sv  Two-input clock multiplexer
// ============================================================================

// The ASAP7 library has no multiplexer cell, so the mux is plain logic in a
// module that synthesis must not flatten or restructure. The select is static
// in each mode, or changes only while both clocks are low.
(* dont_touch = "true" *)
module clk_mux (
  input  logic clk0,
  input  logic clk1,
  input  logic select,
  output logic clk_out
);

  assign clk_out = select ? clk1 : clk0;

endmodule
