// ============================================================================
// fft_collect.sv  Receive symbol collection into the free memory
// ============================================================================

// Up to two symbols are open at once. A start flag that arrives before the
// open symbol holds 1,024 samples opens a second one in another memory, and
// the shared samples are written to both. Samples are registered on entry,
// so that no engine decision waits for the FIFO outputs.
module fft_collect (
  input  logic                 clk,
  input  logic                 rst_n,

  // Receive samples
  input  logic [31:0]          frx_data,
  input  logic                 frx_start,
  input  logic [6:0]           frx_delta,
  input  logic                 frx_first,
  input  logic [1:0]           frx_slot,
  input  logic                 frx_valid,
  output logic                 frx_ready,

  // Memory allocation
  input  logic                 allocate_ok,
  input  logic [1:0]           allocate_memory,
  output logic                 allocate_take,
  output logic [6:0]           allocate_delta,
  output logic                 allocate_first,
  output logic [1:0]           allocate_slot,

  // Memory writes, one per open symbol
  output logic [1:0]           write_valid,
  output logic [1:0][2:0]      write_select,
  output logic [1:0][7:0]      write_addr,
  output logic [1:0][127:0]    write_data,

  // Events
  output logic                 full_valid,
  output logic [1:0]           full_memory,
  output logic                 lost,
  output logic                 lost_first,
  output logic [1:0]           lost_slot
);

  logic [1:0]             open;
  logic [1:0][1:0]        memory;
  logic [1:0][9:0]        count;
  logic [1:0][2:0][31:0]  pack;
  logic                   accept;
  logic [31:0]            sample_data;
  logic                   sample_start;
  logic                   new_slot;
  logic                   slot_free;
  logic [1:0]             active;
  logic [1:0][9:0]        position;

  assign slot_free     = ~(open[0] & open[1]);
  assign new_slot      = open[0];
  assign allocate_take = accept & sample_start & slot_free & allocate_ok;

  for (genvar s = 0; s < 2; s++) begin : g_active
    assign active[s]   = open[s] | (allocate_take & (new_slot == 1'(s)));
    assign position[s] = open[s] ? count[s] : 10'd0;
  end

  // --------------------------------------------------------------------------
  // Input register, ready after reset
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frx_ready <= 1'b0;
      accept    <= 1'b0;
    end else begin
      frx_ready <= 1'b1;
      accept    <= frx_valid & frx_ready;
    end
  end

  always_ff @(posedge clk) begin
    sample_data    <= frx_data;
    sample_start   <= frx_start;
    allocate_delta <= frx_delta;
    allocate_first <= frx_first;
    allocate_slot  <= frx_slot;
  end

  // --------------------------------------------------------------------------
  // Open symbols
  // --------------------------------------------------------------------------
  for (genvar s = 0; s < 2; s++) begin : g_slot
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        open[s]  <= 1'b0;
        count[s] <= 10'd0;
      end else if (accept && active[s]) begin
        open[s]  <= (position[s] != 10'd1023);
        count[s] <= position[s] + 10'd1;
      end
    end

    always_ff @(posedge clk) begin
      if (allocate_take && new_slot == 1'(s)) begin
        memory[s] <= allocate_memory;
      end
      if (accept && active[s] && position[s][1:0] != 2'd3) begin
        pack[s][position[s][1:0]] <= sample_data;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_valid[s] <= 1'b0;
      end else begin
        write_valid[s] <= accept && active[s] && (position[s][1:0] == 2'd3);
      end
    end

    always_ff @(posedge clk) begin
      write_select[s] <= 3'b001 << memory[s];
      write_addr[s]   <= position[s][9:2];
      write_data[s]   <= {sample_data, pack[s][2], pack[s][1], pack[s][0]};
    end
  end

  // --------------------------------------------------------------------------
  // Events
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      full_valid <= 1'b0;
      lost       <= 1'b0;
    end else begin
      full_valid <= accept && ((active[0] && position[0] == 10'd1023) || (active[1] && position[1] == 10'd1023));
      lost       <= accept && sample_start && !allocate_take;
    end
  end

  always_ff @(posedge clk) begin
    full_memory <= (active[0] && position[0] == 10'd1023) ? memory[0] : memory[1];
    lost_first  <= allocate_first;
    lost_slot   <= allocate_slot;
  end

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------
  assert property (@(posedge clk) disable iff (!rst_n)
    !(accept && active[0] && active[1] && position[0] == 10'd1023 && position[1] == 10'd1023));

  assert property (@(posedge clk) disable iff (!rst_n)
    !(write_valid[0] && write_valid[1] && write_select[0] == write_select[1]));

endmodule
