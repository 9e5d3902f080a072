// ============================================================================
// clk_mux.sv  Two-input clock multiplexer
// ============================================================================

// Built from library cells so that case analysis on the select stops the
// other clock: a synthesized mux adds a hazard term (clk0 AND clk1) that no
// constant on the select can block, and every register then sees both clocks.
module clk_mux (
  input  logic clk0,
  input  logic clk1,
  input  logic select,
  output logic clk_out
);

  logic select_n;

  INVx1_ASAP7_75t_R u_select_inv (
    .A (select),
    .Y (select_n)
  );

  AO22x2_ASAP7_75t_R u_mux (
    .A1 (clk0),
    .A2 (select_n),
    .B1 (clk1),
    .B2 (select),
    .Y  (clk_out)
  );

endmodule
