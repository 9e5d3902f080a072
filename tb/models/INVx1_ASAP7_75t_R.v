// ============================================================================
// INVx1_ASAP7_75t_R.v  Behavioural model of the inverter cell
// ============================================================================

module INVx1_ASAP7_75t_R (
  output Y,
  input  A
);

  assign Y = ~A;

endmodule
