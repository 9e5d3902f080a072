// ============================================================================
// fft_saturate.sv  Signed saturation to 16 bits
// ============================================================================

module fft_saturate #(
  parameter int WIDTH = 21
) (
  input  logic signed [WIDTH-1:0] value,
  output logic [15:0]             result
);

  logic in_range;

  assign in_range = (&value[WIDTH-1:15]) | (~|value[WIDTH-1:15]);

  always_comb begin
    if (in_range) begin
      result = value[15:0];
    end else if (value[WIDTH-1]) begin
      result = 16'h8000;
    end else begin
      result = 16'h7FFF;
    end
  end

endmodule
