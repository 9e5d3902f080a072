// ============================================================================
// async_fifo.sv  Gray-pointer asynchronous FIFO in flops
// ============================================================================

module async_fifo #(
  parameter int WIDTH     = 33,
  parameter int ADDR_BITS = 4
) (
  input  logic             test_mode,

  // Write side
  input  logic             wr_clk,
  input  logic             wr_rst_n,
  input  logic [WIDTH-1:0] wr_data,
  input  logic             wr_valid,
  output logic             wr_ready,
  output logic             wr_overflow,
  output logic             wr_in_reset,

  // Read side
  input  logic             rd_clk,
  input  logic             rd_rst_n,
  output logic [WIDTH-1:0] rd_data,
  output logic             rd_valid,
  input  logic             rd_ready,
  output logic             rd_underrun,
  output logic             rd_in_reset
);

  localparam int DEPTH = 1 << ADDR_BITS;

  // ==========================================================================
  // Side resets
  // ==========================================================================
  // wr_rst_n and rd_rst_n are the asynchronous resets of the two domains.
  // Either one resets both sides, and each side sees it through a reset
  // synchronizer and a two-flop synchronizer of its own clock, so that every
  // flop of the side, and the logic that reads wr_ready or rd_valid, sees
  // the assertion at one rising edge: the second or third after it. Each
  // side is released only after both domains have been released.
  //
  // A side's pointer changes under a reset at the earliest at the third
  // rising edge of its clock after the assertion, and reaches the other
  // side through three stages. So the other side sees its own reset no
  // later than the first new pointer bit, whatever the two clock periods
  // are, and never acts on a pointer that jumps back to zero.
  logic both_rst_n;
  logic wr_side_rst_n;
  logic rd_side_rst_n;

  assign both_rst_n = wr_rst_n & rd_rst_n;

  peer_rst_sync u_wr_rst (
    .clk       (wr_clk),
    .rst_in_n  (both_rst_n),
    .test_mode (test_mode),
    .rst_n     (wr_side_rst_n)
  );

  peer_rst_sync u_rd_rst (
    .clk       (rd_clk),
    .rst_in_n  (both_rst_n),
    .test_mode (test_mode),
    .rst_n     (rd_side_rst_n)
  );

  assign wr_in_reset = !wr_side_rst_n;
  assign rd_in_reset = !rd_side_rst_n;

  // ==========================================================================
  // Storage
  // ==========================================================================
  logic [WIDTH-1:0] storage [DEPTH];
  logic [ADDR_BITS:0] wr_bin;
  logic [ADDR_BITS:0] wr_gray;
  logic [ADDR_BITS:0] rd_bin;
  logic [ADDR_BITS:0] rd_gray;
  logic               write_enable;
  logic               read_enable;

  always_ff @(posedge wr_clk) begin
    if (write_enable) begin
      storage[wr_bin[ADDR_BITS-1:0]] <= wr_data;
    end
  end

  assign rd_data = storage[rd_bin[ADDR_BITS-1:0]];

  // ==========================================================================
  // Write side
  // ==========================================================================
  logic [ADDR_BITS:0] rd_gray_seen;
  logic [ADDR_BITS:0] wr_bin_next;
  logic               full;

  sync_2ff #(
    .WIDTH  (ADDR_BITS + 1),
    .STAGES (3)
  ) u_rd_gray_sync (
    .clk   (wr_clk),
    .rst_n (wr_side_rst_n),
    .d     (rd_gray),
    .q     (rd_gray_seen)
  );

  assign full         = wr_gray == {~rd_gray_seen[ADDR_BITS:ADDR_BITS-1], rd_gray_seen[ADDR_BITS-2:0]};
  assign wr_ready     = wr_side_rst_n && !full;
  assign write_enable = wr_valid && wr_ready;
  assign wr_bin_next  = wr_bin + 1'b1;

  always_ff @(posedge wr_clk) begin
    if (!wr_side_rst_n) begin
      wr_bin      <= '0;
      wr_gray     <= '0;
      wr_overflow <= 1'b0;
    end else begin
      if (write_enable) begin
        wr_bin  <= wr_bin_next;
        wr_gray <= wr_bin_next ^ (wr_bin_next >> 1);
      end
      wr_overflow <= wr_valid && full;
    end
  end

  // ==========================================================================
  // Read side
  // ==========================================================================
  logic [ADDR_BITS:0] wr_gray_seen;
  logic [ADDR_BITS:0] rd_bin_next;
  logic               empty;

  sync_2ff #(
    .WIDTH  (ADDR_BITS + 1),
    .STAGES (3)
  ) u_wr_gray_sync (
    .clk   (rd_clk),
    .rst_n (rd_side_rst_n),
    .d     (wr_gray),
    .q     (wr_gray_seen)
  );

  assign empty       = rd_gray == wr_gray_seen;
  assign rd_valid    = rd_side_rst_n && !empty;
  assign read_enable = rd_valid && rd_ready;
  assign rd_bin_next = rd_bin + 1'b1;

  always_ff @(posedge rd_clk) begin
    if (!rd_side_rst_n) begin
      rd_bin      <= '0;
      rd_gray     <= '0;
      rd_underrun <= 1'b0;
    end else begin
      if (read_enable) begin
        rd_bin  <= rd_bin_next;
        rd_gray <= rd_bin_next ^ (rd_bin_next >> 1);
      end
      rd_underrun <= rd_ready && empty;
    end
  end

endmodule
