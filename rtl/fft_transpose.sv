// ============================================================================
// fft_transpose.sv  Double-banked 4x4 sample transpose
// ============================================================================

// Four words of a group fill one bank while the other bank drains one
// butterfly (one sample of each word) a cycle. Rows not written during a
// group read as zero, which gives the empty bins of transmit pass one.
module fft_transpose (
  input  logic                clk,
  input  logic                rst_n,

  // Fill side
  input  logic                fill_valid,
  input  logic [1:0]          fill_slot,
  input  logic [5:0]          fill_group,
  input  logic                fill_last,
  input  logic                fill_row_enable,
  input  logic [1:0]          fill_row,
  input  logic                fill_half_only,
  input  logic                fill_half,
  input  logic [127:0]        fill_data,

  // Drain side, this cycle
  output logic                drain_valid,
  output logic [5:0]          drain_group,
  output logic [1:0]          drain_lane,
  output logic                drain_last,

  // Butterfly inputs, one cycle after the drain side
  output logic [3:0][31:0]    sample
);

  logic [1:0][3:0][127:0] bank;
  logic [1:0][3:0]        row_used;
  logic                   fill_bank;
  logic                   drain_bank;
  logic                   group_end;

  assign group_end = fill_valid & (fill_slot == 2'd3);

  // --------------------------------------------------------------------------
  // Fill
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (fill_valid & fill_row_enable) begin
      if (!fill_half_only) begin
        bank[fill_bank][fill_row] <= fill_data;
      end else if (fill_half) begin
        bank[fill_bank][fill_row][127:64] <= fill_data[63:0];
      end else begin
        bank[fill_bank][fill_row][63:0] <= fill_data[63:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_used  <= '0;
      fill_bank <= 1'b0;
    end else if (fill_valid) begin
      if (fill_slot == 2'd0) begin
        row_used[fill_bank] <= fill_row_enable ? (4'b0001 << fill_row) : 4'b0000;
      end else if (fill_row_enable) begin
        row_used[fill_bank][fill_row] <= 1'b1;
      end
      if (group_end) begin
        fill_bank <= ~fill_bank;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Drain
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_valid <= 1'b0;
      drain_lane  <= 2'd0;
      drain_bank  <= 1'b0;
      drain_group <= 6'd0;
      drain_last  <= 1'b0;
    end else if (group_end) begin
      drain_valid <= 1'b1;
      drain_lane  <= 2'd0;
      drain_bank  <= fill_bank;
      drain_group <= fill_group;
      drain_last  <= fill_last;
    end else if (drain_valid) begin
      drain_valid <= (drain_lane != 2'd3);
      drain_lane  <= drain_lane + 2'd1;
    end
  end

  for (genvar q = 0; q < 4; q++) begin : g_sample
    always_ff @(posedge clk) begin
      sample[q] <= row_used[drain_bank][q] ? bank[drain_bank][q][32 * drain_lane +: 32] : 32'd0;
    end
  end

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------
  // A new group may only end as the previous one finishes draining.
  assert property (@(posedge clk) disable iff (!rst_n)
    group_end |-> (!drain_valid || drain_lane == 2'd3));

endmodule
