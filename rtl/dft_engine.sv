// ============================================================================
// dft_engine.sv  Mixed-radix DFT and IDFT on two ping-pong SRAMs
// ============================================================================

module dft_engine (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  // Control
  input  logic        start,
  input  logic        inverse,
  input  logic        bypass,
  input  logic [9:0]  cfg_m,
  output logic        busy,
  output logic        done,
  output logic        result_valid,
  output logic        result_select,

  // Load port
  input  logic        ld_valid,
  input  logic [7:0]  ld_addr,
  input  logic [63:0] ld_data,
  output logic        load_free,

  // Result read port
  input  logic        rd_en,
  input  logic [7:0]  rd_addr,
  output logic [63:0] rd_data,
  output logic        rd_valid
);

  // ==========================================================================
  // Ping-pong state
  // ==========================================================================
  // result_select names the memory that holds the last result (0 or 1), and
  // every load goes to the other one.  A transform starts on the load memory
  // and alternates memories pass by pass, so at done result_select moves to
  // the memory of the last pass: the other memory after an odd pass count
  // (M = 32 and 96), the load memory after an even one (M = 160 and 480) and
  // after a bypass.  Both memories belong to the transform while busy is
  // high, so the read port must finish with a result before the next start.
  logic       busy_q;
  logic       done_q;
  logic       result_valid_q;
  logic       result_select_q;
  logic       source_select;
  logic [1:0] m_code;
  logic       inverse_q;
  logic [1:0] pass_index;

  assign busy          = busy_q;
  assign done          = done_q;
  assign result_valid  = result_valid_q;
  assign result_select = result_select_q;
  assign load_free     = !busy_q;

  // ==========================================================================
  // Pass table
  // ==========================================================================
  // The entry of the next pass is looked up ahead and registered when the
  // pass begins, so that its wide fan-out starts at flops.
  logic [1:0] next_m_code;
  logic [1:0] next_pass_index;
  logic       next_inverse;
  logic [1:0] next_radix_code;
  logic [2:0] next_radix_last;
  logic [1:0] next_shift_forward;
  logic [1:0] next_shift_inverse;
  logic [5:0] next_span;
  logic [5:0] next_half_stride;
  logic [7:0] next_group_step;
  logic [7:0] next_twiddle_step;
  logic       next_first_pass;
  logic       next_last_pass;
  logic [7:0] next_words_last;

  dft_pass_table u_pass_table (
    .m_code        (next_m_code),
    .pass_index    (next_pass_index),
    .radix_code    (next_radix_code),
    .radix_last    (next_radix_last),
    .shift_forward (next_shift_forward),
    .shift_inverse (next_shift_inverse),
    .span          (next_span),
    .half_stride   (next_half_stride),
    .group_step    (next_group_step),
    .twiddle_step  (next_twiddle_step),
    .first_pass    (next_first_pass),
    .last_pass     (next_last_pass),
    .words_last    (next_words_last)
  );

  logic [1:0] radix_code;
  logic [2:0] radix_last;
  logic [1:0] pass_shift;
  logic [5:0] span;
  logic [5:0] half_stride;
  logic [5:0] stride_last;
  logic [7:0] group_step;
  logic [7:0] twiddle_step;
  logic [8:0] twiddle_twice;
  logic [8:0] next_twiddle_twice;
  logic       first_pass;
  logic       last_pass;
  logic [7:0] words_last;

  logic [1:0] cfg_code;
  logic       cfg_legal;

  always_comb begin
    cfg_legal = 1'b1;
    case (cfg_m)
      10'd32  : cfg_code = 2'd0;
      10'd96  : cfg_code = 2'd1;
      10'd160 : cfg_code = 2'd2;
      10'd480 : cfg_code = 2'd3;
      default : begin
        cfg_code  = 2'd3;
        cfg_legal = 1'b0;
      end
    endcase
  end

  // ==========================================================================
  // Sequencing
  // ==========================================================================
  logic       start_transform;
  logic       start_bypass;
  logic       pass_end;
  logic       write_valid;
  logic [7:0] write_count;
  logic       read_active;
  logic       pass_begin;

  assign start_transform = start && !busy_q && !bypass;
  assign start_bypass    = start && !busy_q && bypass;
  assign pass_end        = write_valid && (write_count == words_last);
  assign pass_begin      = start_transform || (pass_end && !last_pass);

  assign next_m_code     = start_transform ? cfg_code : m_code;
  assign next_pass_index = start_transform ? 2'd0 : pass_index + 2'd1;
  assign next_inverse    = start_transform ? inverse : inverse_q;

  // Twice the step, modulo 480, for the first pass's two exponents a word
  assign next_twiddle_twice = ({next_twiddle_step, 1'b0} >= 9'd480) ? ({next_twiddle_step, 1'b0} - 9'd480)
                                                                     : {next_twiddle_step, 1'b0};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      radix_code    <= 2'd0;
      radix_last    <= 3'd1;
      pass_shift    <= 2'd0;
      span          <= 6'd1;
      half_stride   <= 6'd0;
      stride_last   <= 6'h3F;
      group_step    <= 8'd0;
      twiddle_step  <= 8'd0;
      twiddle_twice <= 9'd0;
      first_pass    <= 1'b0;
      last_pass     <= 1'b0;
      words_last    <= 8'd0;
    end else if (pass_begin) begin
      radix_code    <= next_radix_code;
      radix_last    <= next_radix_last;
      pass_shift    <= next_inverse ? next_shift_inverse : next_shift_forward;
      span          <= next_span;
      half_stride   <= next_half_stride;
      stride_last   <= next_half_stride - 6'd1;
      group_step    <= next_group_step;
      twiddle_step  <= next_twiddle_step;
      twiddle_twice <= next_twiddle_twice;
      first_pass    <= next_first_pass;
      last_pass     <= next_last_pass;
      words_last    <= next_words_last;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy_q          <= 1'b0;
      done_q          <= 1'b0;
      result_valid_q  <= 1'b0;
      result_select_q <= 1'b0;
      source_select   <= 1'b0;
      m_code          <= 2'd0;
      inverse_q       <= 1'b0;
      pass_index      <= 2'd0;
    end else begin
      done_q <= 1'b0;

      if (start_bypass) begin
        done_q          <= 1'b1;
        result_valid_q  <= 1'b1;
        result_select_q <= !result_select_q;
      end

      if (start_transform) begin
        busy_q         <= 1'b1;
        result_valid_q <= 1'b0;
        m_code         <= cfg_code;
        inverse_q      <= inverse;
        pass_index     <= 2'd0;
        source_select  <= !result_select_q;
      end

      if (pass_end && !last_pass) begin
        pass_index    <= pass_index + 2'd1;
        source_select <= !source_select;
      end

      if (pass_end && last_pass) begin
        busy_q          <= 1'b0;
        done_q          <= 1'b1;
        result_valid_q  <= 1'b1;
        result_select_q <= !source_select;
      end
    end
  end

  // ==========================================================================
  // Read address generation
  // ==========================================================================
  // Group g reads words g + j M/(2r), j = 0 .. r-1.
  logic [2:0] read_index;
  logic [5:0] read_group;
  logic [7:0] read_address;
  logic       read_last;

  assign read_last = (read_group == span - 6'd1) && (read_index == radix_last);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_active  <= 1'b0;
      read_index   <= 3'd0;
      read_group   <= 6'd0;
      read_address <= 8'd0;
    end else if (pass_begin) begin
      read_active  <= 1'b1;
      read_index   <= 3'd0;
      read_group   <= 6'd0;
      read_address <= 8'd0;
    end else if (read_active) begin
      if (read_index == radix_last) begin
        read_index   <= 3'd0;
        read_group   <= read_group + 6'd1;
        read_address <= 8'(read_group) + 8'd1;
      end else begin
        read_index   <= read_index + 3'd1;
        read_address <= read_address + 8'(span);
      end

      if (read_last) begin
        read_active <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Memories
  // ==========================================================================
  logic        memory_ce    [2];
  logic        memory_we    [2];
  logic [7:0]  memory_addr  [2];
  logic [63:0] memory_wdata [2];
  logic [63:0] memory_rdata [2];
  logic [7:0]  write_address;
  logic [63:0] write_data;

  always_comb begin
    for (int i = 0; i < 2; i++) begin
      if (busy_q) begin
        if (source_select == 1'(i)) begin
          memory_ce[i]   = read_active;
          memory_we[i]   = 1'b0;
          memory_addr[i] = read_address;
        end else begin
          memory_ce[i]   = write_valid;
          memory_we[i]   = 1'b1;
          memory_addr[i] = write_address;
        end
        memory_wdata[i] = write_data;
      end else begin
        if (result_select_q == 1'(i)) begin
          memory_ce[i]   = rd_en;
          memory_we[i]   = 1'b0;
          memory_addr[i] = rd_addr;
        end else begin
          memory_ce[i]   = ld_valid;
          memory_we[i]   = 1'b1;
          memory_addr[i] = ld_addr;
        end
        memory_wdata[i] = ld_data;
      end
    end
  end

  sram_256x64 u_memory_0 (
    .clk       (clk),
    .test_mode (test_mode),
    .ce        (memory_ce[0]),
    .we        (memory_we[0]),
    .addr      (memory_addr[0]),
    .wdata     (memory_wdata[0]),
    .rdata     (memory_rdata[0])
  );

  sram_256x64 u_memory_1 (
    .clk       (clk),
    .test_mode (test_mode),
    .ce        (memory_ce[1]),
    .we        (memory_we[1]),
    .addr      (memory_addr[1]),
    .wdata     (memory_wdata[1]),
    .rdata     (memory_rdata[1])
  );

  // ==========================================================================
  // Result read port (latency 2)
  // ==========================================================================
  logic port_read_issued;
  logic port_read_memory;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_read_issued <= 1'b0;
      rd_valid         <= 1'b0;
    end else begin
      port_read_issued <= rd_en && !busy_q;
      rd_valid         <= port_read_issued;
    end
  end

  always_ff @(posedge clk) begin
    port_read_memory <= result_select_q;
    if (port_read_issued) begin
      rd_data <= memory_rdata[port_read_memory];
    end
  end

  // ==========================================================================
  // Read data register and gather
  // ==========================================================================
  // Inverse: swap real and imaginary parts here and after the twiddle.
  logic        tag_valid;
  logic [2:0]  tag_index;
  logic        gather_valid;
  logic [2:0]  gather_index;
  logic [63:0] gather_data;
  logic [63:0] gather [6];
  logic        gather_full;
  logic [63:0] source_word;

  assign source_word = memory_rdata[source_select];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_valid    <= 1'b0;
      gather_valid <= 1'b0;
      gather_full  <= 1'b0;
    end else begin
      tag_valid    <= read_active;
      gather_valid <= tag_valid;
      gather_full  <= gather_valid && (gather_index == radix_last);
    end
  end

  always_ff @(posedge clk) begin
    tag_index    <= read_index;
    gather_index <= tag_index;
    if (tag_valid) begin
      if (inverse_q) begin
        gather_data <= {source_word[47:32], source_word[63:48], source_word[15:0], source_word[31:16]};
      end else begin
        gather_data <= source_word;
      end
    end
    if (gather_valid) begin
      gather[gather_index] <= gather_data;
    end
  end

  // ==========================================================================
  // Kernel operations
  // ==========================================================================
  // Radix 4, 5 and 6: butterfly b (low halves) is issued at gather_full and
  // butterfly b + 1 (high halves, held) two cycles later.  Radix 2: both
  // butterflies of the pair are one operation.  An operation keeps the
  // kernel for two cycles, real parts first.
  localparam logic [1:0] RADIX_2 = 2'd0;

  logic             radix_two;
  logic [10:0]      group_track;
  logic             second_issue;
  logic             issue;
  logic             issue_delayed;
  logic [5:0][15:0] kernel_in_re;
  logic [5:0][15:0] kernel_in_im;
  logic [5:0][15:0] hold_re;
  logic [5:0][15:0] hold_im;

  assign radix_two    = (radix_code == RADIX_2);
  assign second_issue = group_track[1] && !radix_two;
  assign issue        = gather_full || second_issue;

  // group_track[k] is gather_full delayed by k + 1 cycles.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group_track   <= 11'd0;
      issue_delayed <= 1'b0;
    end else begin
      group_track   <= {group_track[9:0], gather_full};
      issue_delayed <= issue;
    end
  end

  always_ff @(posedge clk) begin
    if (gather_full) begin
      for (int j = 0; j < 6; j++) begin
        hold_re[j] <= gather[j][63:48];
        hold_im[j] <= gather[j][47:32];
      end
    end

    if (gather_full && radix_two) begin
      kernel_in_re[0] <= gather[0][31:16];
      kernel_in_im[0] <= gather[0][15:0];
      kernel_in_re[1] <= gather[1][31:16];
      kernel_in_im[1] <= gather[1][15:0];
      kernel_in_re[2] <= gather[0][63:48];
      kernel_in_im[2] <= gather[0][47:32];
      kernel_in_re[3] <= gather[1][63:48];
      kernel_in_im[3] <= gather[1][47:32];
    end else if (gather_full) begin
      for (int j = 0; j < 6; j++) begin
        kernel_in_re[j] <= gather[j][31:16];
        kernel_in_im[j] <= gather[j][15:0];
      end
    end else if (second_issue) begin
      kernel_in_re <= hold_re;
      kernel_in_im <= hold_im;
    end
  end

  // ==========================================================================
  // Kernel
  // ==========================================================================
  logic [5:0][15:0] kernel_out;

  dft_kernel u_kernel (
    .clk        (clk),
    .radix_code (radix_code),
    .shift      (pass_shift),
    .phase_im   (!issue_delayed),
    .in_re      (kernel_in_re),
    .in_im      (kernel_in_im),
    .out        (kernel_out)
  );

  // ==========================================================================
  // Output buffer
  // ==========================================================================
  // Real parts leave the kernel eight cycles after their issue and imaginary
  // parts nine.
  logic        real_ready;
  logic        first_ready;
  logic        emit_load;
  logic [15:0] out_real  [6];
  logic [31:0] first_out [6];
  logic [31:0] emit_a    [6];
  logic [31:0] emit_b    [6];

  assign real_ready  = group_track[7] || (group_track[9] && !radix_two);
  assign first_ready = group_track[8] && !radix_two;
  assign emit_load   = radix_two ? group_track[8] : group_track[10];

  always_ff @(posedge clk) begin
    if (real_ready) begin
      for (int k = 0; k < 6; k++) begin
        out_real[k] <= kernel_out[k];
      end
    end

    if (first_ready) begin
      for (int k = 0; k < 6; k++) begin
        first_out[k] <= {out_real[k], kernel_out[k]};
      end
    end

    if (emit_load && radix_two) begin
      emit_a[0] <= {out_real[0], kernel_out[0]};
      emit_a[1] <= {out_real[1], kernel_out[1]};
      emit_b[0] <= {out_real[2], kernel_out[2]};
      emit_b[1] <= {out_real[3], kernel_out[3]};
    end else if (emit_load) begin
      for (int k = 0; k < 6; k++) begin
        emit_a[k] <= first_out[k];
        emit_b[k] <= {out_real[k], kernel_out[k]};
      end
    end
  end

  // ==========================================================================
  // Emission: one word a cycle with its address and twiddle exponents
  // ==========================================================================
  // First pass (radix 4, stride 1): words {A1, A0}, {A3, A2}, {B1, B0},
  // {B3, B2}.  Later passes: word k is {B[k], A[k]}.
  logic       emit_active;
  logic [2:0] emit_index;
  logic       emit_at_last;
  logic [8:0] exponent;
  logic [8:0] step;
  logic [8:0] step_twice;
  logic [5:0] stride_index;
  logic [7:0] stride_base;
  logic [7:0] emit_address;

  logic [31:0] lane_0;
  logic [31:0] lane_1;
  logic [8:0]  exponent_1;
  logic [8:0]  exponent_next;
  logic [8:0]  step_next;
  logic [8:0]  step_twice_next;
  logic [8:0]  exponent_add;
  logic [9:0]  exponent_1_sum;
  logic [9:0]  exponent_next_sum;
  logic [9:0]  step_sum;
  logic [9:0]  step_twice_sum;

  always_comb begin
    if (first_pass) begin
      case (emit_index)
        3'd0    : lane_0 = emit_a[0];
        3'd1    : lane_0 = emit_a[2];
        3'd2    : lane_0 = emit_b[0];
        default : lane_0 = emit_b[2];
      endcase
      case (emit_index)
        3'd0    : lane_1 = emit_a[1];
        3'd1    : lane_1 = emit_a[3];
        3'd2    : lane_1 = emit_b[1];
        default : lane_1 = emit_b[3];
      endcase
    end else begin
      case (emit_index)
        3'd0    : lane_0 = emit_a[0];
        3'd1    : lane_0 = emit_a[1];
        3'd2    : lane_0 = emit_a[2];
        3'd3    : lane_0 = emit_a[3];
        3'd4    : lane_0 = emit_a[4];
        default : lane_0 = emit_a[5];
      endcase
      case (emit_index)
        3'd0    : lane_1 = emit_b[0];
        3'd1    : lane_1 = emit_b[1];
        3'd2    : lane_1 = emit_b[2];
        3'd3    : lane_1 = emit_b[3];
        3'd4    : lane_1 = emit_b[4];
        default : lane_1 = emit_b[5];
      endcase
    end
  end

  // Exponents modulo 480. The first pass advances by twice the step, which
  // step_twice keeps, so that the exponent takes one modular add a cycle.
  assign exponent_1_sum    = 10'(exponent) + 10'(step);
  assign exponent_1        = (exponent_1_sum >= 10'd480) ? 9'(exponent_1_sum - 10'd480) : 9'(exponent_1_sum);
  assign exponent_add      = first_pass ? step_twice : step;
  assign exponent_next_sum = 10'(exponent) + 10'(exponent_add);
  assign exponent_next     = (exponent_next_sum >= 10'd480) ? 9'(exponent_next_sum - 10'd480) : 9'(exponent_next_sum);
  assign step_sum          = 10'(step) + 10'(twiddle_step);
  assign step_next         = (step_sum >= 10'd480) ? 9'(step_sum - 10'd480) : 9'(step_sum);
  assign step_twice_sum    = 10'(step_twice) + 10'(twiddle_twice);
  assign step_twice_next   = (step_twice_sum >= 10'd480) ? 9'(step_twice_sum - 10'd480) : 9'(step_twice_sum);

  // emit_at_last is emit_index == radix_last, registered ahead so that the
  // address adders do not wait for the compare. radix_last is never 0.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      emit_active  <= 1'b0;
      emit_index   <= 3'd0;
      emit_at_last <= 1'b0;
    end else if (emit_load) begin
      emit_active  <= 1'b1;
      emit_index   <= 3'd0;
      emit_at_last <= 1'b0;
    end else if (emit_active) begin
      if (emit_at_last) begin
        emit_active <= 1'b0;
      end
      emit_index   <= emit_index + 3'd1;
      emit_at_last <= (emit_index + 3'd1 == radix_last);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || pass_begin) begin
      exponent     <= 9'd0;
      step         <= 9'd0;
      step_twice   <= 9'd0;
      stride_index <= 6'd0;
      stride_base  <= 8'd0;
      emit_address <= 8'd0;
    end else if (emit_active) begin
      if (emit_at_last) begin
        exponent <= 9'd0;
        if (first_pass) begin
          step         <= step_next;
          step_twice   <= step_twice_next;
          emit_address <= emit_address + 8'd1;
        end else if (stride_index == stride_last) begin
          step         <= step_next;
          step_twice   <= step_twice_next;
          stride_index <= 6'd0;
          stride_base  <= stride_base + group_step;
          emit_address <= stride_base + group_step;
        end else begin
          stride_index <= stride_index + 6'd1;
          emit_address <= stride_base + 8'(stride_index) + 8'd1;
        end
      end else if (first_pass && (emit_index == 3'd1)) begin
        exponent     <= 9'd0;
        step         <= step_next;
        step_twice   <= step_twice_next;
        emit_address <= emit_address + 8'd1;
      end else begin
        exponent <= exponent_next;
        if (first_pass) begin
          emit_address <= emit_address + 8'd1;
        end else begin
          emit_address <= emit_address + 8'(half_stride);
        end
      end
    end
  end

  // ==========================================================================
  // Emission register
  // ==========================================================================
  logic        word_valid;
  logic [7:0]  word_address;
  logic [31:0] word_lane_0;
  logic [31:0] word_lane_1;
  logic [8:0]  word_exponent_0;
  logic [8:0]  word_exponent_1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= emit_active;
    end
  end

  always_ff @(posedge clk) begin
    word_address    <= emit_address;
    word_lane_0     <= lane_0;
    word_lane_1     <= lane_1;
    word_exponent_0 <= exponent;
    word_exponent_1 <= first_pass ? exponent_1 : exponent;
  end

  // ==========================================================================
  // Twiddle lanes (five stages)
  // ==========================================================================
  logic [15:0] twiddled_re [2];
  logic [15:0] twiddled_im [2];

  dft_twiddle u_twiddle_0 (
    .clk      (clk),
    .swap     (inverse_q),
    .exponent (word_exponent_0),
    .in_re    (word_lane_0[31:16]),
    .in_im    (word_lane_0[15:0]),
    .out_re   (twiddled_re[0]),
    .out_im   (twiddled_im[0])
  );

  dft_twiddle u_twiddle_1 (
    .clk      (clk),
    .swap     (inverse_q),
    .exponent (word_exponent_1),
    .in_re    (word_lane_1[31:16]),
    .in_im    (word_lane_1[15:0]),
    .out_re   (twiddled_re[1]),
    .out_im   (twiddled_im[1])
  );

  logic [4:0] write_track;
  logic [7:0] write_address_pipe [5];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_track <= 5'd0;
    end else begin
      write_track <= {write_track[3:0], word_valid};
    end
  end

  always_ff @(posedge clk) begin
    write_address_pipe[0] <= word_address;
    for (int i = 1; i < 5; i++) begin
      write_address_pipe[i] <= write_address_pipe[i - 1];
    end
  end

  assign write_valid   = write_track[4];
  assign write_address = write_address_pipe[4];
  assign write_data    = {twiddled_re[1], twiddled_im[1], twiddled_re[0], twiddled_im[0]};

  always_ff @(posedge clk) begin
    if (!rst_n || pass_begin) begin
      write_count <= 8'd0;
    end else if (write_valid) begin
      write_count <= write_count + 8'd1;
    end
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================
  assert property (@(posedge clk) disable iff (!rst_n) start |-> !busy_q)
    else $error("dft_engine: start while busy");

  assert property (@(posedge clk) disable iff (!rst_n) (start && !bypass) |-> cfg_legal)
    else $error("dft_engine: unsupported M %0d", cfg_m);

  assert property (@(posedge clk) disable iff (!rst_n) ld_valid |-> load_free)
    else $error("dft_engine: load while the transform owns the memories");

  assert property (@(posedge clk) disable iff (!rst_n) rd_en |-> !busy_q)
    else $error("dft_engine: result read while the transform owns the memories");

  assert property (@(posedge clk) disable iff (!rst_n) emit_load |-> (!emit_active || (emit_index == radix_last)))
    else $error("dft_engine: output buffer overrun");

  assert property (@(posedge clk) disable iff (!rst_n) write_valid |-> busy_q)
    else $error("dft_engine: write outside a transform");

  assert property (@(posedge clk) disable iff (!rst_n) step_twice == 9'((10'(step) << 1) % 10'd480))
    else $error("dft_engine: doubled twiddle step out of step");

  assert property (@(posedge clk) disable iff (!rst_n) emit_active |-> (emit_at_last == (emit_index == radix_last)))
    else $error("dft_engine: last emission flag out of step");

  assert property (@(posedge clk) disable iff (!rst_n) stride_last == half_stride - 6'd1)
    else $error("dft_engine: last stride index out of step");

endmodule
