// ============================================================================
// fft_pair.sv  Receive pass five bin pairing to the equalizer
// ============================================================================

// Pass five visits group pairs (even, odd) whose bins differ by one. The
// occupied outputs of an even butterfly (at most two) are held, and each odd
// butterfly completes at most two pairs. The first pair leaves at once and
// the second waits for the same lane of the next even group (or the flush
// after the last group), so at most one pair leaves a cycle.
module fft_pair (
  input  logic         clk,
  input  logic         rst_n,

  // Symbol control
  input  logic         start,
  input  logic [9:0]   cfg_m,
  input  logic [9:0]   cfg_k0,
  input  logic         pilot,

  // Butterfly position two cycles ahead of its outputs
  input  logic         position_valid,
  input  logic [5:0]   position_group,
  input  logic [1:0]   position_lane,

  // Butterfly outputs
  input  logic         result_valid,
  input  logic         result_last,
  input  logic [127:0] result,

  // Equalizer port
  output logic         fd_valid,
  output logic [7:0]   fd_addr,
  output logic [63:0]  fd_data,
  output logic         fd_pilot,
  output logic         fd_last,
  output logic         done
);

  // Occupancy pipeline
  logic [9:0]           distance_q;
  logic                 odd_q;
  logic [1:0]           lane_q;
  logic                 position_q;
  logic [3:0][9:0]      bin_offset;
  logic [3:0]           occupied;
  logic [1:0]           first_output;
  logic [1:0]           second_output;
  logic [1:0]           occupied_count;

  // Output schedule of one butterfly
  typedef struct packed {
    logic       valid;
    logic       odd;
    logic [1:0] lane;
    logic [1:0] count;
    logic [1:0] first_output;
    logic [1:0] second_output;
    logic [7:0] first_addr;
    logic [7:0] second_addr;
  } schedule_t;

  schedule_t            schedule_next;
  schedule_t            schedule;

  // Held samples
  logic [3:0][31:0]     even_first;
  logic [3:0][31:0]     even_second;
  logic [3:0]           deferred_valid;
  logic [3:0][31:0]     deferred_data;
  logic [3:0][7:0]      deferred_addr;
  logic                 flushing;
  logic [1:0]           flush_lane;
  logic [7:0]           pair_count;
  logic [7:0]           half_m;

  // Emission
  logic                 emit;
  logic [63:0]          emit_data;
  logic [7:0]           emit_addr;
  logic [31:0]          result_first;
  logic [31:0]          result_second;

  // --------------------------------------------------------------------------
  // Bin distance from k0 of output 0 of the even group
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    distance_q <= {2'b00, position_lane, position_group[1:0], position_group[3:2], position_group[5], 1'b0} - cfg_k0;
    odd_q      <= position_group[4];
    lane_q     <= position_lane;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      position_q <= 1'b0;
    end else begin
      position_q <= position_valid;
    end
  end

  // --------------------------------------------------------------------------
  // Occupied outputs, at most two of four
  // --------------------------------------------------------------------------
  for (genvar c = 0; c < 4; c++) begin : g_occupied
    assign bin_offset[c] = {distance_q[9:8] + 2'(c), distance_q[7:0]};
    assign occupied[c]   = bin_offset[c] < cfg_m;
  end

  always_comb begin
    first_output   = 2'd0;
    second_output  = 2'd0;
    occupied_count = 2'd0;
    for (int c = 3; c >= 0; c--) begin
      if (occupied[c]) begin
        second_output = first_output;
        first_output  = 2'(c);
      end
    end
    for (int c = 0; c < 4; c++) begin
      if (occupied[c] && occupied_count != 2'd2) begin
        occupied_count = occupied_count + 2'd1;
      end
    end
  end

  always_comb begin
    schedule_next.valid         = position_q;
    schedule_next.odd           = odd_q;
    schedule_next.lane          = lane_q;
    schedule_next.count         = occupied_count;
    schedule_next.first_output  = first_output;
    schedule_next.second_output = second_output;
    schedule_next.first_addr    = bin_offset[first_output][8:1];
    schedule_next.second_addr   = bin_offset[second_output][8:1];
  end

  always_ff @(posedge clk) begin
    schedule <= schedule_next;
  end

  // --------------------------------------------------------------------------
  // Pairing
  // --------------------------------------------------------------------------
  assign result_first  = result[32 * schedule.first_output +: 32];
  assign result_second = result[32 * schedule.second_output +: 32];

  always_comb begin
    emit      = 1'b0;
    emit_data = 64'd0;
    emit_addr = 8'd0;
    if (flushing) begin
      emit      = deferred_valid[flush_lane];
      emit_data = {deferred_data[flush_lane], even_second[flush_lane]};
      emit_addr = deferred_addr[flush_lane];
    end else if (result_valid && !schedule.odd) begin
      emit      = deferred_valid[schedule.lane];
      emit_data = {deferred_data[schedule.lane], even_second[schedule.lane]};
      emit_addr = deferred_addr[schedule.lane];
    end else if (result_valid && schedule.odd && schedule.count != 2'd0) begin
      emit      = 1'b1;
      emit_data = {result_first, even_first[schedule.lane]};
      emit_addr = schedule.first_addr;
    end
  end

  // A deferred pair leaves as the next even group overwrites its lower
  // sample, so it reads the old value in that cycle.
  always_ff @(posedge clk) begin
    if (result_valid && !schedule.odd) begin
      even_first[schedule.lane]  <= result_first;
      even_second[schedule.lane] <= result_second;
    end
    if (result_valid && schedule.odd) begin
      deferred_data[schedule.lane] <= result_second;
      deferred_addr[schedule.lane] <= schedule.second_addr;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      deferred_valid <= 4'b0000;
      flushing       <= 1'b0;
      flush_lane     <= 2'd0;
      pair_count     <= 8'd0;
      half_m         <= cfg_m[8:1];
      done           <= 1'b0;
    end else begin
      done <= 1'b0;
      if (flushing) begin
        deferred_valid[flush_lane] <= 1'b0;
        flush_lane                 <= flush_lane + 2'd1;
        flushing                   <= (flush_lane != 2'd3);
        done                       <= (flush_lane == 2'd3);
      end else if (result_valid && !schedule.odd) begin
        deferred_valid[schedule.lane] <= 1'b0;
      end else if (result_valid && schedule.odd) begin
        deferred_valid[schedule.lane] <= (schedule.count == 2'd2);
      end
      if (result_valid && result_last) begin
        flushing   <= 1'b1;
        flush_lane <= 2'd0;
      end
      if (emit) begin
        pair_count <= pair_count + 8'd1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Equalizer port registers
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fd_valid <= 1'b0;
      fd_last  <= 1'b0;
    end else begin
      fd_valid <= emit;
      fd_last  <= emit && (pair_count == half_m - 8'd1);
    end
  end

  always_ff @(posedge clk) begin
    fd_addr  <= emit_addr;
    fd_data  <= emit_data;
    fd_pilot <= pilot;
  end

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------
  // A deferred pair always leaves before its lane defers again.
  assert property (@(posedge clk) disable iff (!rst_n)
    (result_valid && schedule.odd && !flushing) |-> !deferred_valid[schedule.lane]);

  assert property (@(posedge clk) disable iff (!rst_n)
    result_valid |-> schedule.valid);

endmodule
