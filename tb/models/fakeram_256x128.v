// ============================================================================
// fakeram_256x128.v  Behavioural model of the fakeram_256x128 macro
// ============================================================================

// The kit's model ORs new data into the old word. This one overwrites it,
// reads the old word during a write, and gives X while ce_in is low.
module fakeram_256x128 (
  output reg [127:0] rd_out,
  input      [7:0]   addr_in,
  input              we_in,
  input      [127:0] wd_in,
  input              clk,
  input              ce_in
);

  reg [127:0] mem [0:255];

  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= {128{1'bx}};
    end
  end

endmodule
