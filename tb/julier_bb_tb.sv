// ============================================================================
// julier_bb_tb.sv  Self-checking top-level testbench of julier_bb
// ============================================================================

`timescale 1ns / 1ps

module julier_bb_tb;

  import julier_tb_pkg::*;

  // ==========================================================================
  // Clocks and reset lengths
  // ==========================================================================
  localparam real SMP_PERIOD    = 1.3563;
  localparam real RING_PERIOD   = 10.0;
  localparam real SCAN_PERIOD   = 10.0;
  localparam real SYMBOL_NS     = 1024 * SMP_PERIOD;
  // Minimum reset length of the interface specification, section 5.3
  localparam real RESET_NS      = 4 * RING_PERIOD;
  localparam int  SCAN_WIDTH    = julier_pkg::SCAN_CHAINS;
  localparam int  CORR_TAPS     = julier_pkg::CORR_TAPS;

  // core_clk periods of the 1.125 and 1.25 GHz grades, each taken within 1%
  localparam real CORE_GRADES [2] = '{0.8888, 0.800};

  real core_period;
  real symbol_cycles;
  int  min_gaps [4];
  logic core_clk;
  logic smp_clk;
  logic ring_clk;
  logic scan_clk;
  logic core_rst_n;
  logic smp_rst_n;
  logic ring_rst_n;

  // ==========================================================================
  // Device ports
  // ==========================================================================
  logic [SCAN_WIDTH-1:0] scan_in;
  logic [SCAN_WIDTH-1:0] scan_out;
  logic [63:0] s_axis_tdata;
  logic        s_axis_tvalid;
  logic        s_axis_tready;
  logic        s_axis_tlast;
  logic        s_axis_tuser;
  logic [63:0] m_axis_tdata;
  logic [7:0]  m_axis_tkeep;
  logic        m_axis_tvalid;
  logic        m_axis_tready;
  logic        m_axis_tlast;
  logic [31:0] cnv_rx_data;
  logic        cnv_rx_valid;
  logic [31:0] cnv_tx_data;
  logic        cnv_tx_valid;
  logic        cnv_tx_en;
  logic [15:0] ring_in_data;
  logic        ring_in_valid;
  logic [15:0] ring_master_data;
  logic        ring_master_valid;
  logic        ring_master_idle;
  logic        ring_direct;
  logic [15:0] ring_direct_data;
  logic        ring_direct_valid;
  logic [15:0] ring_out_data;
  logic        ring_out_valid;

  // ==========================================================================
  // Bench controls
  // ==========================================================================
  logic source_enable;
  int   source_llrs;
  int   source_idle;
  int   source_bad;
  int   source_ahead;
  int   loop_data_symbols;
  int   sink_ready;
  logic sink_stall;
  int   loop_delay;
  int   loop_channel;
  int   loop_invalid;
  int   loop_slot_samples;
  int   loop_frame_samples;
  logic loop_check;

  string test_name;
  int    seed;

  // Sign errors of earlier model cases of the run, which may have them
  int sign_base;

  // Head and tail residuals of the model case, and the ring lock
  localparam real RESIDUAL_WAIT_NS = 450.0;
  longint case_residuals [0:63];
  int     residual_count;
  int     residual_checked;
  int     residual_late;
  real    residual_after;
  bit     ring_lock;

  // Running configuration
  int cfg_m;
  int cfg_modulation;
  int cfg_k0;
  int cfg_r;
  int cfg_t;
  int cfg_g;
  int cfg_sigma2;

  // Model vectors: unique-word images and patterns per M, LLRs per case
  logic [31:0] uw_words      [0:1023];
  logic [31:0] pattern_words [0:127];
  logic [7:0]  case_llrs     [0:15 * 2700 - 1];

  // ==========================================================================
  // Device
  // ==========================================================================
  julier_bb dut (
    .core_clk       (core_clk),
    .smp_clk        (smp_clk),
    .ring_clk       (ring_clk),
    .scan_clk       (scan_clk),
    .core_rst_n     (core_rst_n),
    .smp_rst_n      (smp_rst_n),
    .ring_rst_n     (ring_rst_n),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tready  (s_axis_tready),
    .s_axis_tlast   (s_axis_tlast),
    .s_axis_tuser   (s_axis_tuser),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tkeep   (m_axis_tkeep),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tready  (m_axis_tready),
    .m_axis_tlast   (m_axis_tlast),
    .cnv_rx_data    (cnv_rx_data),
    .cnv_rx_valid   (cnv_rx_valid),
    .cnv_tx_data    (cnv_tx_data),
    .cnv_tx_valid   (cnv_tx_valid),
    .cnv_tx_en      (cnv_tx_en),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid)
  );

  // ==========================================================================
  // Bench units
  // ==========================================================================
  tb_payload_source u_source (
    .clk          (core_clk),
    .rst_n        (core_rst_n),
    .enable       (source_enable),
    .llrs         (source_llrs),
    .idle_percent (source_idle),
    .bad_frame    (source_bad),
    .ahead_limit  (source_ahead),
    .consumed     (loop_data_symbols),
    .tdata        (s_axis_tdata),
    .tvalid       (s_axis_tvalid),
    .tlast        (s_axis_tlast),
    .tuser        (s_axis_tuser),
    .tready       (s_axis_tready),
    .next_serial  (),
    .busy         (),
    .frame_kind   ()
  );

  tb_llr_sink u_sink (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .ready_percent (sink_ready),
    .stall         (sink_stall),
    .tdata         (m_axis_tdata),
    .tkeep         (m_axis_tkeep),
    .tvalid        (m_axis_tvalid),
    .tlast         (m_axis_tlast),
    .tready        (m_axis_tready)
  );

  tb_loopback u_loop (
    .clk            (smp_clk),
    .rst_n          (smp_rst_n && core_rst_n),
    .delay          (loop_delay),
    .channel        (loop_channel),
    .invalid_percent (loop_invalid),
    .slot_samples   (loop_slot_samples),
    .frame_samples  (loop_frame_samples),
    .check_timeline (loop_check),
    .tx_data        (cnv_tx_data),
    .tx_valid       (cnv_tx_valid),
    .tx_en          (cnv_tx_en),
    .rx_data        (cnv_rx_data),
    .rx_valid       (cnv_rx_valid)
  );

  tb_ring_master u_master (
    .clk   (ring_clk),
    .data  (ring_master_data),
    .valid (ring_master_valid),
    .idle  (ring_master_idle)
  );

  assign loop_data_symbols = u_loop.data_symbols;

  // The bench drives a word itself only right at a ring reset's release
  assign ring_in_valid = ring_direct ? ring_direct_valid : ring_master_valid;
  assign ring_in_data  = ring_direct ? ring_direct_data : ring_master_data;

  tb_ring_monitor u_ring (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .data  (ring_out_data),
    .valid (ring_out_valid)
  );

  tb_reset_monitor u_resets (
    .core_clk       (core_clk),
    .smp_clk        (smp_clk),
    .ring_clk       (ring_clk),
    .core_rst_n     (core_rst_n),
    .smp_rst_n      (smp_rst_n),
    .ring_rst_n     (ring_rst_n),
    .s_axis_tready  (s_axis_tready),
    .m_axis_tvalid  (m_axis_tvalid),
    .cnv_tx_valid   (cnv_tx_valid),
    .cnv_tx_en      (cnv_tx_en),
    .ring_out_valid (ring_out_valid)
  );

  // ==========================================================================
  // First payload symbol after a core reset
  // ==========================================================================
  // Armed while core_rst_n is low. From the release it finds the first
  // cycle with s_axis_tready high and follows the symbol whose first beat
  // is taken there until its last beat.
  typedef enum {OPENING_IDLE, OPENING_WAIT, OPENING_SYMBOL, OPENING_DONE} opening_state_t;
  opening_state_t opening_state = OPENING_IDLE;
  bit opening_offered;
  int opening_wait;
  int opening_cycles;
  int opening_beats;
  int opening_serial;

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      opening_state   = OPENING_WAIT;
      opening_offered = 1'b0;
      opening_wait    = 0;
      opening_cycles  = 0;
      opening_beats   = 0;
      opening_serial  = -1;
    end else if (opening_state == OPENING_WAIT) begin
      opening_wait++;
      if (s_axis_tready === 1'b1) begin
        opening_offered = (s_axis_tvalid === 1'b1) && (s_axis_tuser === 1'b1) &&
                          (s_axis_tdata[31:16] === ~s_axis_tdata[15:0]);
        opening_serial  = opening_offered ? int'(s_axis_tdata[15:0]) : -1;
        opening_cycles  = 1;
        opening_beats   = opening_offered ? 1 : 0;
        opening_state   = (opening_offered && s_axis_tlast !== 1'b1) ? OPENING_SYMBOL : OPENING_DONE;
      end
    end else if (opening_state == OPENING_SYMBOL) begin
      opening_cycles++;
      if (s_axis_tvalid === 1'b1 && s_axis_tready === 1'b1) begin
        opening_beats++;
        if (s_axis_tlast !== 1'b0) begin
          opening_state = OPENING_DONE;
        end
      end
    end
  end

  // ==========================================================================
  // Clock generation
  // ==========================================================================
  // Each clock starts at a phase drawn from the run's seed, so that runs
  // with other seeds meet the crossings at other alignments.
  real  core_phase;
  real  smp_phase;
  real  ring_phase;
  logic phases_set = 1'b0;
  logic fault_case_start = 1'b0;
  logic fault_case_done  = 1'b0;

  initial begin
    core_clk = 1'b0;
    wait (phases_set);
    #(core_phase);
    forever begin
      #(core_period / 2.0);
      core_clk = ~core_clk;
    end
  end

  initial begin
    smp_clk = 1'b0;
    wait (phases_set);
    #(smp_phase);
    forever begin
      #(SMP_PERIOD / 2.0);
      smp_clk = ~smp_clk;
    end
  end

  initial begin
    ring_clk = 1'b0;
    wait (phases_set);
    #(ring_phase);
    forever begin
      #(RING_PERIOD / 2.0);
      ring_clk = ~ring_clk;
    end
  end

  initial begin
    scan_clk = 1'b0;
    forever begin
      #(SCAN_PERIOD / 2.0);
      scan_clk = ~scan_clk;
    end
  end

  // The simulator rounds each half period to the time precision, so the
  // sample clock runs slightly faster than SMP_PERIOD. Cases that place
  // events to the cycle count slot edges with the measured period.
  real smp_cycle_ns;

  initial begin
    real first_edge;
    smp_cycle_ns = SMP_PERIOD;
    wait (phases_set);
    @(posedge smp_clk);
    first_edge = $realtime;
    @(posedge smp_clk);
    smp_cycle_ns = $realtime - first_edge;
  end

  // ==========================================================================
  // Core period
  // ==========================================================================
  function automatic bit core_grade(real period);
    foreach (CORE_GRADES[grade]) begin
      if (period >= 0.99 * CORE_GRADES[grade] && period <= 1.01 * CORE_GRADES[grade]) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // Minimum gap of the baseband specification, section 5.3: the drain of
  // the last receive symbol and the preparation of the first transmit
  // symbol at 64-QAM, in core cycles, over the symbol period in core
  // cycles, rounded up. The delay line and the transmit FIFO count samples,
  // so their share grows as the core period shrinks.
  function automatic int dft_cycles(int m);
    case (m)
      32:      return 117;
      96:      return 219;
      160:     return 414;
      default: return 1060;
    endcase
  endfunction

  function automatic int min_gap(int m, real period);
    real sample_cycles;
    real drain;
    real prepare;
    sample_cycles = SMP_PERIOD / period;
    drain   = 81 * sample_cycles + 3 + 1360 + dft_cycles(m) + (symbol_llrs(m, 2) + 7) / 8 + 8;
    prepare = m / 2 + 4 + 1 + 1359 + 18 * sample_cycles + 3;
    return int'($ceil((drain + prepare) / (SYMBOL_SAMPLES * sample_cycles)));
  endfunction

  // Resets stepped one cycle at a time against another clock
  function automatic int cycles_across(real other_period, real stepped_period);
    int cycles;
    cycles = int'($ceil(other_period / stepped_period));
    return (cycles > 8) ? cycles : 8;
  endfunction

  // ==========================================================================
  // Results
  // ==========================================================================
  task automatic finish_bench();
    $display("summary: symbols %0d matched %0d unmatched %0d bit_errors %0d exact %0d/%0d missing %0d cut %0d",
             u_sink.symbols, u_sink.matched, u_sink.unmatched, u_sink.bit_errors,
             u_sink.exact_checked, u_sink.exact_errors, u_sink.missing, u_sink.cut_by_reset);
    $display("summary: transmit slots %0d zero symbols %0d reset checks %0d",
             u_loop.slots, u_loop.zero_symbols, u_resets.checks);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish(0);
  endtask

  task automatic check(bit condition, string message);
    if (!condition) begin
      fail(message);
    end
  endtask

  // ==========================================================================
  // Register ring
  // ==========================================================================
  task automatic ring_idle(int cycles);
    repeat (cycles) @(posedge ring_clk);
  endtask

  function automatic void send_frame(logic [1:0] cmd, logic [5:0] hop, logic [7:0] addr,
                                     logic [31:0] data, int gap, int idle_after);
    ring_requests.push_back({1'b0, 8'(gap), 8'(idle_after), cmd, hop, addr, data});
  endfunction

  task automatic take_frame(output logic [47:0] frame, output bit found, input int timeout);
    logic [48:0] seen;
    found = 1'b0;
    frame = '0;
    for (int cycle = 0; cycle < timeout && ring_frames.size() == 0; cycle++) begin
      @(posedge ring_clk);
    end
    if (ring_frames.size() != 0) begin
      seen  = ring_frames.pop_front();
      frame = seen[47:0];
      found = 1'b1;
    end
  endtask

  // One access at a time: the ring master sends the frame and takes its
  // response before the next request. The residual check shares the ring
  // with the test, so each access holds the lock until its response.
  task automatic ring_access(logic [1:0] cmd, logic [7:0] addr, logic [31:0] data,
                             output logic [31:0] value);
    int target;
    while (ring_lock) @(posedge ring_clk);
    ring_lock = 1'b1;
    if (ring_frames.size() != 0) begin
      fail($sformatf("ring frame %h arrived with no request", ring_frames.pop_front()));
    end
    target = ring_accesses_done + 1;
    ring_requests.push_back({1'b1, 8'd0, 8'd1, cmd, 6'd0, addr, data});
    while (ring_accesses_done < target) @(posedge ring_clk);
    value = ring_response;
    ring_lock = 1'b0;
  endtask

  task automatic reg_write(logic [7:0] addr, logic [31:0] data, output logic [31:0] value);
    ring_access(CMD_WRITE, addr, data, value);
  endtask

  task automatic reg_set(logic [7:0] addr, logic [31:0] data);
    logic [31:0] value;
    ring_access(CMD_WRITE, addr, data, value);
    if (value !== data) begin
      fail($sformatf("write of %h to register %h answered %h", data, addr, value));
    end
  endtask

  task automatic reg_read(logic [7:0] addr, output logic [31:0] value);
    ring_access(CMD_READ, addr, 32'h0, value);
  endtask

  task automatic reg_expect(logic [7:0] addr, logic [31:0] expected, string what);
    logic [31:0] value;
    reg_read(addr, value);
    if (value !== expected) begin
      fail($sformatf("%s: register %h reads %h, %h expected", what, addr, value, expected));
    end
  endtask

  // ==========================================================================
  // Configuration
  // ==========================================================================
  function automatic logic [31:0] symbol_value(int m, int modulation, int user, int k0);
    logic [31:0] value;
    value        = '0;
    value[9:0]   = m[9:0];
    value[13:12] = modulation[1:0];
    value[17:16] = user[1:0];
    value[29:20] = k0[9:0];
    return value;
  endfunction

  function automatic int table_entry(int mi, int user, int index);
    return 32 * mi + 8 * user + index;
  endfunction

  task automatic load_unique_words(int mi, int user);
    int nuw;
    logic [31:0] value;
    nuw = M_VALUES[mi] / 32;
    for (int tail = 0; tail < 2; tail++) begin
      reg_set(REG_UW_ADDR, {24'h0, user[1:0], tail[0], 5'd0});
      for (int index = 0; index < nuw; index++) begin
        reg_write(REG_UW_DATA, uw_words[256 * mi + 64 * user + 32 * tail + index], value);
        if (value !== 32'h0) begin
          fail($sformatf("UW_DATA write answered %h, it reads 0", value));
        end
      end
    end
    reg_expect(REG_UW_ADDR, {24'h0, user[1:0], 1'b1, 5'(nuw)}, "UW_ADDR after the unique words");
  endtask

  // Writes the unique words of one user into another's place while the
  // slots run, each word first inverted and then right. The reads of the
  // running user come first at the memory, and every write must still land
  // in order.
  task automatic rewrite_unique_words(int mi, int from_user, int to_user);
    int          nuw;
    logic [31:0] word;
    logic [31:0] value;
    nuw = M_VALUES[mi] / 32;
    for (int tail = 0; tail < 2; tail++) begin
      for (int pass = 0; pass < 2; pass++) begin
        reg_set(REG_UW_ADDR, {24'h0, to_user[1:0], tail[0], 5'd0});
        for (int index = 0; index < nuw; index++) begin
          word = uw_words[256 * mi + 64 * from_user + 32 * tail + index];
          reg_write(REG_UW_DATA, (pass == 0) ? ~word : word, value);
        end
      end
    end
    ring_idle(16);
  endtask

  // The model writes the pattern for the package's tap count, so words
  // beyond it must be zero; the register file ignores those bits.
  task automatic write_pattern(int mi, int user);
    logic [31:0] value;
    logic [31:0] word;
    for (int index = 0; index < 6; index++) begin
      word = pattern_words[table_entry(mi, user, index)];
      if (index >= CORR_TAPS / 16 && word != 32'h0) begin
        fail($sformatf("pattern_m%0d.hex holds more taps than CORR_TAPS = %0d", M_VALUES[mi], CORR_TAPS));
      end
      reg_write(REG_CORR_PATTERN0 + 8'(index), word, value);
      if (value !== word) begin
        fail($sformatf("CORR_PATTERN%0d write of %h answered %h", index, word, value));
      end
    end
  endtask

  // Pending registers of one slot configuration; the unique words of the
  // user are written first, because they act at once.
  task automatic configure(int mi, int modulation, int user, int r, int t, int g,
                           int sigma2, bit track);
    cfg_m          = M_VALUES[mi];
    cfg_modulation = modulation;
    cfg_k0         = pattern_words[table_entry(mi, user, 7)];
    cfg_r          = r;
    cfg_t          = t;
    cfg_g          = g;
    cfg_sigma2     = sigma2;

    load_unique_words(mi, user);
    write_pattern(mi, user);
    // Timing correction only at M = 480, where the unique word is long
    // enough for a sharp peak
    reg_set(REG_CORR_THRESHOLD, (track && mi == 3) ? pattern_words[table_entry(mi, user, 6)] : 32'h00FF_FFFF);
    reg_set(REG_SEARCH, 32'd8);
    reg_set(REG_SIGMA2, sigma2);
    reg_set(REG_SLOT, {12'h0, g[3:0], t[7:0], r[7:0]});
    reg_set(REG_SYMBOL, symbol_value(cfg_m, modulation, user, cfg_k0));

    source_llrs        = symbol_llrs(cfg_m, modulation);
    loop_delay         = SYMBOL_SAMPLES * (t + g);
    loop_slot_samples  = SYMBOL_SAMPLES * t;
    loop_frame_samples = SYMBOL_SAMPLES * (r + t + 2 * g);
  endtask

  task automatic start_slots();
    reg_set(REG_CTRL, 32'h1);
  endtask

  // Payload of a new length follows only once the configuration has
  // crossed to the core, or its first beats are framed in the old format.
  task automatic start_traffic();
    start_slots();
    wait_symbols(0.25);
    source_enable = 1'b1;
  endtask

  // Ends the slot sequence and waits until the engines are idle
  task automatic stop_slots();
    logic [31:0] status;
    real         limit;
    source_enable = 1'b0;
    while (u_source.busy) @(posedge core_clk);
    loop_check = 1'b0;
    reg_set(REG_CTRL, 32'h0);
    limit = $realtime + 40 * SYMBOL_NS;
    status = 32'h1;
    while (status[0] && $realtime < limit) begin
      #(SYMBOL_NS / 4);
      reg_read(REG_STATUS, status);
    end
    if (status[0]) begin
      fail("STATUS[0] still set 40 symbols after CTRL.enable was cleared");
    end
  endtask

  // ==========================================================================
  // Waits
  // ==========================================================================
  task automatic wait_symbols(real count);
    #(count * SYMBOL_NS);
  endtask

  task automatic wait_matched(int target, real symbols, string what);
    real limit;
    limit = $realtime + symbols * SYMBOL_NS;
    while (u_sink.matched < target && $realtime < limit) begin
      #(SYMBOL_NS / 8);
    end
    if (u_sink.matched < target) begin
      fail($sformatf("%s: %0d receive symbols matched, %0d expected", what, u_sink.matched, target));
    end
  endtask

  task automatic wait_transmit_slot();
    int slots;
    slots = u_loop.slots;
    while (u_loop.slots == slots) @(posedge smp_clk);
  endtask

  function automatic int named_after(real time_ns);
    int count;
    count = 0;
    for (int index = 0; index < u_sink.symbols && index < MAX_HISTORY; index++) begin
      if (u_sink.history_serial[index] >= 0 && u_sink.history_time[index] > time_ns) begin
        count++;
      end
    end
    return count;
  endfunction

  task automatic read_counter(logic [7:0] addr, output int value);
    logic [31:0] word;
    reg_read(addr, word);
    value = int'(word);
  endtask

  task automatic expect_clean(string what, bit signs);
    int value;
    read_counter(REG_RX_DROPS, value);
    check(value == 0, $sformatf("%s: RX_DROPS %0d", what, value));
    read_counter(REG_FIFO_ERRORS, value);
    check(value == 0, $sformatf("%s: FIFO_ERRORS %h", what, value));
    read_counter(REG_FRAME_ERRORS, value);
    check(value == 0, $sformatf("%s: FRAME_ERRORS %0d", what, value));
    read_counter(REG_TX_UNDERRUNS, value);
    check(value == u_loop.zero_symbols,
          $sformatf("%s: TX_UNDERRUNS %0d, %0d zero symbols seen", what, value, u_loop.zero_symbols));
    if (signs) begin
      check(u_sink.bit_errors == sign_base,
            $sformatf("%s: %0d LLR sign errors", what, u_sink.bit_errors - sign_base));
    end
    check(u_sink.exact_errors == 0, $sformatf("%s: %0d LLRs differ from the model", what, u_sink.exact_errors));
    check(u_loop.zero_pilots == 0, $sformatf("%s: %0d pilots sent as zeros", what, u_loop.zero_pilots));
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================
  task automatic pulse_resets(bit core, bit smp, bit ring, real length);
    #($urandom_range(999) * 0.001);
    if (core) core_rst_n = 1'b0;
    if (smp)  smp_rst_n  = 1'b0;
    if (ring) ring_rst_n = 1'b0;
    #(length);
    if (core) core_rst_n = 1'b1;
    if (smp)  smp_rst_n  = 1'b1;
    if (ring) ring_rst_n = 1'b1;
  endtask

  // A frame offered in the first ring cycle after the release is dropped
  // whole, and the next frame is answered.
  task automatic ring_after_reset();
    logic [47:0] frame;
    bit          found;
    logic [31:0] value;
    ring_frames.delete();
    ring_direct_data  = {CMD_READ, 6'd0, REG_ID};
    ring_direct_valid = 1'b1;
    ring_direct       = 1'b1;
    @(posedge ring_clk);
    ring_direct_data <= 16'h0;
    @(posedge ring_clk);
    @(posedge ring_clk);
    ring_direct_valid <= 1'b0;
    @(posedge ring_clk);
    ring_direct = 1'b0;
    take_frame(frame, found, 40);
    if (found) begin
      fail($sformatf("ring answered %h to a frame sent while its node was in reset", frame));
    end
    reg_read(REG_ID, value);
    check(value == 32'h4A42_0001, $sformatf("ID after ring reset reads %h", value));
  endtask

  // ==========================================================================
  // Model vectors
  // ==========================================================================
  // Expected LLRs of serials 0 to symbols - 1 from one case of the model,
  // which starts at first in the loaded vectors, and the head and tail
  // residual of each serial from the case's description
  task automatic use_case_llrs(string name, int symbols, int llrs, int first = 0);
    bit loaded;
    load_residuals(name, symbols);
    loaded = 1'b0;
    vector_symbols = symbols;
    vector_llrs    = llrs;
    vector_data    = new[symbols * llrs];
    for (int index = 0; index < symbols * llrs; index++) begin
      vector_data[index] = case_llrs[first + index];
      if (case_llrs[first + index] != 8'h00) begin
        loaded = 1'b1;
      end
    end
    check(loaded, "model LLR vectors not loaded");
  endtask

  // The uw_residual line of tests/cases/NAME/case.txt, one value a serial.
  // The echo cases have none.
  task automatic load_residuals(string name, int symbols);
    int     file;
    string  line;
    longint value;
    bit     digits;
    residual_count = 0;
    file = $fopen({"tests/cases/", name, "/case.txt"}, "r");
    if (file == 0) begin
      fail($sformatf("tests/cases/%s/case.txt does not open", name));
      return;
    end
    while (!$feof(file)) begin
      line = "";
      void'($fgets(line, file));
      if (line.len() > 12 && line.substr(0, 10) == "uw_residual") begin
        value  = 0;
        digits = 1'b0;
        for (int index = 11; index < line.len(); index++) begin
          if (line[index] >= "0" && line[index] <= "9") begin
            value  = 10 * value + (line[index] - "0");
            digits = 1'b1;
          end else if (digits) begin
            case_residuals[residual_count] = value;
            residual_count++;
            value  = 0;
            digits = 1'b0;
          end
        end
        if (digits) begin
          case_residuals[residual_count] = value;
          residual_count++;
        end
      end
    end
    $fclose(file);
    check(residual_count == 0 || residual_count == symbols,
          $sformatf("tests/cases/%s/case.txt gives %0d residuals, %0d expected", name, residual_count, symbols));
    residual_checked = 0;
    residual_late    = 0;
    residual_after   = 0.0;
  endtask

  // A named symbol's residual must be on UW_RESIDUAL once its snapshot has
  // crossed, up to 320 ns after its last beat, and stays there until the
  // next symbol's tail has been demapped, about a symbol period later. A
  // read that misses that window for another symbol or a held ring is not
  // compared.
  initial begin
    int          count;
    int          index;
    real         finished;
    logic [31:0] value;
    forever begin
      count = u_sink.symbols;
      @(u_sink.symbols);
      index    = u_sink.symbols - 1;
      finished = $realtime;
      if (residual_count > 0 && u_sink.symbols == count + 1 && index < MAX_HISTORY &&
          u_sink.history_serial[index] >= 0 && u_sink.history_serial[index] < residual_count &&
          u_sink.history_llrs[index] == vector_llrs) begin
        #(RESIDUAL_WAIT_NS);
        if (u_sink.symbols == count + 1) begin
          reg_read(REG_UW_RESIDUAL, value);
          if (u_sink.symbols == count + 1 && $realtime - finished < RESIDUAL_WAIT_NS + 400.0 && residual_count > 0) begin
            residual_checked++;
            if (finished > residual_after) begin
              residual_late++;
            end
            check(longint'(value) == case_residuals[u_sink.history_serial[index]],
                  $sformatf("serial %0d: UW_RESIDUAL %0d, the model gives %0d", u_sink.history_serial[index],
                            value, case_residuals[u_sink.history_serial[index]]));
          end
        end
      end
    end
  end

  task automatic expect_residuals(string what, int minimum);
    $display("%s: %0d head and tail residuals compared with the model", what, residual_checked);
    check(residual_checked >= minimum,
          $sformatf("%s: %0d residuals compared with the model, %0d expected", what, residual_checked, minimum));
  endtask

  // The next model case of a run numbers its payload from serial 0 again.
  // The loopback is left to run empty first, so that no sample of the
  // last configuration reaches the next one.
  task automatic restart_case();
    stop_slots();
    wait_symbols(10);
    residual_count = 0;
    u_source.restart();
    u_sink.restart();
    loop_channel = 0;
    sign_base    = u_sink.bit_errors;
  endtask

  // ==========================================================================
  // Test: workload
  // ==========================================================================
  // Sustained slots at M = 480 and 64-QAM, compared with the model's LLRs
  task automatic test_workload();
    int          fft_worst;
    int          window_worst;
    int          value;
    logic [31:0] status;
    logic [31:0] timing;

    // Case sustained_m480_qam64 of the model: serials 0 to 14, no channel
    configure(3, 2, 1, 4, 4, 4, 16, 1'b1);
    use_case_llrs("sustained_m480_qam64", 15, 2700);

    start_traffic();
    loop_check = 1'b1;

    // User 2 takes user 1's unique words while user 1 runs, then the slots
    // switch to user 2, which must leave every LLR and residual as it was
    rewrite_unique_words(3, 1, 2);
    reg_set(REG_SYMBOL, symbol_value(cfg_m, 2, 2, cfg_k0));
    wait_transmit_slot();
    residual_after = $realtime + (cfg_t + cfg_g) * SYMBOL_NS;

    fft_worst    = 0;
    window_worst = 0;
    while ((u_sink.matched < 9 || residual_late < 2) && $realtime < 130_000.0) begin
      wait_symbols(4);
      read_counter(REG_FFT_CYCLES, value);
      fft_worst = (value > fft_worst) ? value : fft_worst;
      read_counter(REG_WINDOW_CYCLES, value);
      window_worst = (value > window_worst) ? value : window_worst;
    end
    check(u_sink.matched >= 9, $sformatf("workload: %0d symbols matched, 9 expected", u_sink.matched));
    wait_symbols(1);
    read_counter(REG_FFT_CYCLES, value);
    fft_worst = (value > fft_worst) ? value : fft_worst;
    read_counter(REG_WINDOW_CYCLES, value);
    window_worst = (value > window_worst) ? value : window_worst;

    $display("FIGURE fft_cycles %0d", fft_worst);
    $display("FIGURE window_update_cycles %0d", window_worst);
    check(fft_worst > 0, "FFT_CYCLES never read above 0");

    // The FFT counts core cycles and must end inside the symbol period
    $display("workload: FFT %0d core cycles, %0.1f ns of the %0.1f ns symbol (%0.1f core cycles)",
             fft_worst, fft_worst * core_period, SYMBOL_NS, symbol_cycles);
    check(fft_worst * core_period < SYMBOL_NS,
          $sformatf("FFT of %0d cycles at %0.4f ns takes %0.1f ns, longer than the %0.1f ns symbol",
                    fft_worst, core_period, fft_worst * core_period, SYMBOL_NS));
    check(window_worst > 0, "WINDOW_CYCLES never read above 0");

    reg_read(REG_STATUS, status);
    check(status[0], "STATUS[0] low during the workload");
    check(!status[3], "STATUS[3] set with no refused write");
    reg_read(REG_TIMING, timing);
    $display("workload: STATUS %h, timing error %0d, %0d peaks", status, $signed(timing[10:0]), timing[31:16]);
    if (status[2]) begin
      check(timing[10:0] == 0, $sformatf("timing error %0d with a loopback of exact delay", timing[10:0]));
    end

    expect_clean("workload", 1'b1);
    expect_residuals("workload", 4);
    check(residual_late >= 2, $sformatf("workload: %0d residuals compared after the switch to user 2", residual_late));
    check(u_sink.exact_checked >= 9, $sformatf("only %0d symbols compared with the model", u_sink.exact_checked));
    check(u_sink.missing == 0, $sformatf("workload: %0d payload symbols missing", u_sink.missing));
    check(u_sink.first_serial == 0, $sformatf("workload: first symbol received is serial %0d", u_sink.first_serial));
    check(u_loop.zero_symbols == 0, $sformatf("workload: %0d zero symbols sent", u_loop.zero_symbols));
    check(u_sink.unmatched <= cfg_r - 1,
          $sformatf("workload: %0d unnamed receive symbols, only the first slot may have them", u_sink.unmatched));
    for (int index = 0; index < u_sink.symbols && index < MAX_HISTORY; index++) begin
      if (index >= cfg_r - 1) begin
        check(u_sink.history_serial[index] >= 0, $sformatf("workload: receive symbol %0d unnamed", index));
      end
    end
  endtask

  // ==========================================================================
  // Test: every M and modulation at the minimum gap
  // ==========================================================================
  task automatic run_mode(int mi, int modulation, int user);
    int start_count;
    if (u_source.busy || source_enable) begin
      stop_slots();
    end
    configure(mi, modulation, user, 2, 2, min_gaps[mi], 256, 1'b1);
    start_count = u_sink.matched;
    start_traffic();
    wait_transmit_slot();
    loop_check = 1'b1;
    wait_matched(start_count + 1, 40, $sformatf("M = %0d modulation %0d", M_VALUES[mi], modulation));
    check(u_sink.symbols <= MAX_HISTORY, "receive history full");
    for (int index = u_sink.symbols - 1; index >= 0 && index < MAX_HISTORY; index--) begin
      if (u_sink.history_serial[index] >= 0) begin
        check(u_sink.history_llrs[index] == source_llrs,
              $sformatf("last named symbol has %0d LLRs, the configuration gives %0d", u_sink.history_llrs[index], source_llrs));
        break;
      end
    end
    $display("mode M %0d modulation %0d user %0d: matched %0d", M_VALUES[mi], modulation, user,
             u_sink.matched - start_count);
  endtask

  task automatic test_modes();
    logic [31:0] value;
    logic [31:0] old_symbol;
    int          start_count;

    run_mode(0, 0, 0);
    run_mode(1, 1, 1);
    run_mode(2, 2, 2);
    run_mode(3, 0, 3);
    run_mode(0, 2, 1);
    run_mode(1, 0, 2);
    run_mode(2, 0, 3);
    run_mode(3, 1, 0);
    run_mode(0, 1, 2);
    run_mode(1, 2, 3);
    run_mode(2, 1, 1);

    // Refused M while running: old value kept and traffic goes on
    reg_read(REG_SYMBOL, old_symbol);
    reg_write(REG_SYMBOL, symbol_value(64, 0, 0, 0), value);
    check(value == old_symbol, $sformatf("refused SYMBOL write answered %h, old value %h", value, old_symbol));
    reg_expect(REG_SYMBOL, old_symbol, "SYMBOL after a refused M");
    reg_read(REG_STATUS, value);
    check(value[3], "STATUS[3] not set by a refused M");
    check(value[0], "STATUS[0] fell after a refused write");
    start_count = u_sink.matched;
    wait_matched(start_count + 2, 30, "traffic after a refused M");
    expect_clean("modes", 1'b1);
  endtask

  // ==========================================================================
  // Test: timing correction
  // ==========================================================================
  // Case delay4_m480_qpsk of the model: the loopback is 4 samples longer
  // than the frame needs, so the window moves at the first timed boundary
  // of the first slot that carries data and holds for the slots after it.
  task automatic test_delay();
    logic [31:0] timing;

    // Every zero sample, outside the transmit slots, comes at half rate as a
    // cycle with cnv_rx_valid low and random data. The moved windows take
    // some of them into the FFT and the correlator, as zeros.
    configure(3, 0, 3, 4, 4, 4, 16, 1'b1);
    use_case_llrs("delay4_m480_qpsk", 3, 900);
    loop_invalid  = 50;
    loop_delay    = loop_delay + 4;
    start_traffic();
    wait_transmit_slot();
    loop_check = 1'b1;
    wait_matched(6, 60, "delayed loopback");

    reg_read(REG_TIMING, timing);
    $display("delay: %0d symbols compared with the model, %0d LLRs differ, %0d peaks",
             u_sink.exact_checked, u_sink.exact_errors, timing[31:16]);
    check(timing[31:16] > 0, "no correlation peak with a delayed loopback");
    check(u_sink.exact_checked >= 3, $sformatf("only %0d delayed symbols compared with the model", u_sink.exact_checked));
    expect_clean("delay", 1'b1);
    expect_residuals("delay", 2);

    // Case delay2_m480_qam16: a move of 2 at 16-QAM, whose inner LLRs
    // show the phase ramp's exact value on every bin. A sample domain
    // reset clears the offset that the first case left, as its pilot must
    // start at 0.
    begin
      int checked;
      int matched;
      restart_case();
      pulse_resets(1'b0, 1'b1, 1'b0, RESET_NS);
      wait_symbols(1);
      checked = u_sink.exact_checked;
      matched = u_sink.matched;
      configure(3, 1, 3, 4, 4, 4, 16, 1'b1);
      use_case_llrs("delay2_m480_qam16", 3, 1800, 3 * 900);
      loop_delay = loop_delay + 2;
      start_traffic();
      wait_transmit_slot();
      loop_check = 1'b1;
      wait_matched(matched + 3, 60, "delayed loopback at 16-QAM");
      $display("delay: 16-QAM, %0d symbols compared with the model, %0d LLRs differ",
               u_sink.exact_checked - checked, u_sink.exact_errors);
      check(u_sink.exact_checked - checked >= 3,
            $sformatf("only %0d delayed 16-QAM symbols compared with the model", u_sink.exact_checked - checked));
      expect_clean("delay at 16-QAM", 1'b1);
      expect_residuals("delay at 16-QAM", 2);
    end

    test_correlation();

    // A loopback 4 samples short moves the window 4 samples earlier, so
    // that the moved symbol shares its first samples with the symbol before
    // it and two symbols are open at once. QPSK keeps every sign.
    begin
      int          matched;
      int          missing;
      restart_case();
      configure(3, 0, 3, 4, 4, 4, 16, 1'b1);
      loop_delay = loop_delay - 4;
      matched    = u_sink.matched;
      missing    = u_sink.missing;
      start_traffic();
      wait_transmit_slot();
      loop_check = 1'b1;
      wait_matched(matched + 6, 60, "loopback 4 samples short");
      $display("delay: loopback 4 samples short, %0d symbols named, %0d serials missing, %0d signs wrong",
               u_sink.matched - matched, u_sink.missing - missing, u_sink.bit_errors - sign_base);
      check(u_sink.missing == missing,
            $sformatf("%0d serials missing with the window moved earlier", u_sink.missing - missing));
      expect_clean("loopback 4 samples short", 1'b1);
    end
  endtask

  // ==========================================================================
  // Test: correlation value at the threshold
  // ==========================================================================
  // Loopback channel 3 puts the crafted unique word at the head of each
  // data symbol, so that every boundary has the same peak magnitude P,
  // twice the sum of the amplitudes. A peak counts only above
  // CORR_THRESHOLD, so P - 1 finds every boundary at a timing error of 0
  // and P finds none. Half of the zero samples come as cycles with
  // cnv_rx_valid low and random data, which must count as zero, or the
  // correlation moves off P.
  task automatic test_correlation();
    logic [31:0] value;
    logic [31:0] pattern [6];
    int          peak;
    int          peaks;
    int          invalid_before;
    logic [31:0] hold_word;

    restart_case();
    craft_seed = seed;
    peak       = craft_peak();
    configure(2, 0, 0, 3, 3, 3, 16, 1'b0);
    for (int index = 0; index < 6; index++) begin
      pattern[index] = 32'h0;
    end
    for (int tap = 0; tap < CORR_TAPS; tap++) begin
      pattern[tap / 16][2 * (tap % 16) +: 2] = craft_signs(tap);
    end
    for (int index = 0; index < CORR_TAPS / 16; index++) begin
      reg_set(REG_CORR_PATTERN0 + 8'(index), pattern[index]);
    end
    reg_set(REG_CORR_THRESHOLD, 32'(peak - 1));
    loop_channel   = 3;
    loop_invalid   = 50;
    invalid_before = u_loop.invalid_cycles;
    reg_read(REG_TIMING, value);
    peaks = value[31:16];
    start_slots();

    // Receive slot that holds the first transmit slot
    wait_transmit_slot();
    wait_symbols(cfg_t + cfg_g + cfg_r + 0.5);
    reg_read(REG_TIMING, value);
    $display("correlation: peak %0d, %0d peaks at threshold %0d, timing error %0d",
             peak, value[31:16] - peaks, peak - 1, $signed(value[10:0]));
    check(value[31:16] - peaks == cfg_r - 1,
          $sformatf("%0d peaks above a threshold of %0d, %0d boundaries of magnitude %0d",
                    value[31:16] - peaks, peak - 1, cfg_r - 1, peak));
    check(value[10:0] == 11'd0, $sformatf("timing error %0d at the crafted boundaries", $signed(value[10:0])));
    peaks = value[31:16];

    // The threshold at the peak takes effect from the next slot end
    reg_set(REG_CORR_THRESHOLD, 32'(peak));
    wait_transmit_slot();
    reg_read(REG_TIMING, value);
    peaks = value[31:16];
    wait_symbols(cfg_t + cfg_g + cfg_r + 0.5);
    reg_read(REG_TIMING, value);
    $display("correlation: %0d peaks at threshold %0d", value[31:16] - peaks, peak);
    check(value[31:16] == peaks,
          $sformatf("%0d peaks above a threshold of %0d, the boundaries have magnitude %0d",
                    value[31:16] - peaks, peak, peak));
    check(u_loop.invalid_cycles - invalid_before > 10000,
          $sformatf("only %0d cycles with cnv_rx_valid low", u_loop.invalid_cycles - invalid_before));

    // A held set across slot ends (interface specification, 6.4 and 7).
    // The whole pattern negated gives the same magnitude at every boundary,
    // and half of it negated gives no peak, so a receive slot that counts
    // every boundary ran wholly on one pattern. First the threshold P - 1
    // again, then, under a hold, CORR_PATTERN0 negated, slot ends, and
    // only then CORR_PATTERN1 negated and the commit.
    reg_set(REG_CORR_THRESHOLD, 32'(peak - 1));
    count_slot_peaks(peaks);
    check(peaks == cfg_r - 1, $sformatf("%0d peaks with the threshold at P - 1 again, %0d boundaries", peaks, cfg_r - 1));
    // +no_hold leaves the hold out, to see this check fail on a mixed slot
    hold_word = $test$plusargs("no_hold") ? 32'h0 : 32'h1;
    reg_write(REG_CFG_COMMIT, hold_word, value);
    check(value == hold_word, $sformatf("CFG_COMMIT hold answered %h, expected %h", value, hold_word));
    reg_set(REG_CORR_PATTERN0, ~pattern[0]);
    count_slot_peaks(peaks);
    $display("correlation: %0d peaks in the receive slot after a slot end between two held pattern writes", peaks);
    check(peaks == cfg_r - 1,
          $sformatf("%0d peaks, not %0d, in the slot after a slot end between two held pattern writes: the slot ran on a mixed pattern",
                    peaks, cfg_r - 1));
    reg_set(REG_CORR_PATTERN0 + 8'd1, ~pattern[1]);
    reg_write(REG_CFG_COMMIT, 32'h3, value);
    check(value == 32'h3, $sformatf("CFG_COMMIT commit answered %h, expected 3", value));
    // A write after the commit must stay out of its copy
    reg_set(REG_CORR_THRESHOLD, 32'h00FF_FFFF);
    count_slot_peaks(peaks);
    $display("correlation: %0d peaks on the committed negated pattern", peaks);
    check(peaks == cfg_r - 1,
          $sformatf("%0d peaks, not %0d, on the committed negated pattern with the threshold written after the commit",
                    peaks, cfg_r - 1));
    // Ending the hold lets the waiting threshold go with the next copy
    reg_write(REG_CFG_COMMIT, 32'h0, value);
    check(value == 32'h2, $sformatf("CFG_COMMIT end of the hold answered %h, expected 2 (the waiting write asks for a copy)", value));
    count_slot_peaks(peaks);
    check(peaks == 0, $sformatf("%0d peaks after the hold ended with the threshold at its maximum waiting", peaks));
    loop_channel = 0;
  endtask

  // Peaks counted in the receive slot after the next transmit slot, so that
  // at least one slot end has passed since the last write
  task automatic count_slot_peaks(output int count);
    logic [31:0] value;
    int          peaks_start;
    wait_transmit_slot();
    reg_read(REG_TIMING, value);
    peaks_start = value[31:16];
    wait_symbols(cfg_t + cfg_g + cfg_r + 0.5);
    reg_read(REG_TIMING, value);
    count = int'(value[31:16]) - peaks_start;
  endtask

  // ==========================================================================
  // Test: registers and ring
  // ==========================================================================
  task automatic test_registers();
    logic [31:0] value;
    logic [47:0] frame;
    bit          found;

    // Reset values
    reg_expect(REG_ID, 32'h4A42_0001, "ID");
    reg_expect(REG_CTRL, 32'h0, "CTRL reset");
    reg_expect(REG_SYMBOL, 32'h0000_01E0, "SYMBOL reset");
    reg_expect(REG_SIGMA2, 32'h0, "SIGMA2 reset");
    for (int index = 0; index < 6; index++) begin
      reg_expect(REG_CORR_PATTERN0 + 8'(index), 32'h0, "CORR_PATTERN reset");
    end
    reg_expect(REG_CORR_THRESHOLD, 32'h00FF_FFFF, "CORR_THRESHOLD reset");
    reg_expect(REG_SEARCH, 32'h8, "SEARCH reset");
    reg_expect(REG_SLOT, 32'h0004_0404, "SLOT reset");
    reg_expect(REG_UW_ADDR, 32'h0, "UW_ADDR reset");
    reg_expect(REG_UW_DATA, 32'h0, "UW_DATA reads 0");
    for (int addr = 'h10; addr <= 'h18; addr++) begin
      reg_expect(8'(addr), 32'h0, "status reset");
    end
    reg_expect(REG_CFG_COMMIT, 32'h0, "CFG_COMMIT reset, no copy waiting");
    reg_expect(8'h19, 32'h0, "unmapped address 0x19");
    reg_expect(8'hFF, 32'h0, "unmapped address 0xFF");

    // Field widths
    reg_write(REG_SIGMA2, 32'hFFFF_FFFF, value);
    check(value == 32'h00FF_FFFF, $sformatf("SIGMA2 write of all ones answered %h", value));
    reg_write(REG_SLOT, 32'hFFFF_FFFF, value);
    check(value == 32'h000F_FFFF, $sformatf("SLOT write of all ones answered %h", value));
    reg_write(REG_CORR_THRESHOLD, 32'hFFFF_FFFF, value);
    check(value == 32'h00FF_FFFF, $sformatf("CORR_THRESHOLD write of all ones answered %h", value));
    reg_write(REG_UW_ADDR, 32'hFFFF_FFFF, value);
    check(value == 32'h0000_00FF, $sformatf("UW_ADDR write of all ones answered %h", value));
    reg_write(8'h19, 32'h1234_5678, value);
    check(value == 32'h0, "write to an unmapped address answered nonzero");
    reg_expect(8'h19, 32'h0, "unmapped address 0x19 after a write");

    // CFG_COMMIT (interface specification, 6.4), with the block stopped,
    // so that every copy is made at once: a held write asks for no copy,
    // a commit does until the core domain has taken it, and bit 1 written
    // with bit 0 clear ends the hold like 0x0
    reg_write(REG_CFG_COMMIT, 32'hFFFF_FFFD, value);
    check(value == 32'h1, $sformatf("CFG_COMMIT hold answered %h, expected 1", value));
    reg_write(REG_SIGMA2, 32'h0000_0123, value);
    ring_idle(64);
    reg_expect(REG_CFG_COMMIT, 32'h1, "CFG_COMMIT after a held write: no copy asked for");
    reg_write(REG_CFG_COMMIT, 32'h3, value);
    check(value == 32'h3, $sformatf("CFG_COMMIT commit answered %h, expected 3 (copy waiting)", value));
    ring_idle(64);
    reg_expect(REG_CFG_COMMIT, 32'h1, "CFG_COMMIT once the committed set was taken");
    reg_write(REG_CFG_COMMIT, 32'h2, value);
    check(value == 32'h0, $sformatf("CFG_COMMIT write of 2 answered %h, expected the hold ended", value));
    reg_write(REG_SIGMA2, 32'h00FF_FFFF, value);
    reg_expect(REG_SIGMA2, 32'h00FF_FFFF, "SIGMA2 written after the hold ended");
    for (int index = 0; index < 6; index++) begin
      reg_write(REG_CORR_PATTERN0 + 8'(index), 32'hA5A5_0000 + index, value);
    end
    for (int index = 0; index < 6; index++) begin
      reg_expect(REG_CORR_PATTERN0 + 8'(index), (index < CORR_TAPS / 16) ? 32'hA5A5_0000 + index : 32'h0,
                 "CORR_PATTERN read back");
    end

    // UW_ADDR increments and wraps
    reg_set(REG_UW_ADDR, 32'hFE);
    reg_write(REG_UW_DATA, 32'h1111_2222, value);
    reg_write(REG_UW_DATA, 32'h3333_4444, value);
    reg_expect(REG_UW_ADDR, 32'h0, "UW_ADDR wraps after 0xFF");

    // Read-only and clearing registers
    reg_write(REG_ID, 32'h0, value);
    check(value == 32'h4A42_0001, $sformatf("write to ID answered %h", value));
    reg_expect(REG_ID, 32'h4A42_0001, "ID after a write");
    reg_write(REG_RX_DROPS, 32'hFFFF_FFFF, value);
    check(value == 32'h0, "clearing write to RX_DROPS answered nonzero");

    // Legal SYMBOL values, then refusals
    reg_set(REG_SYMBOL, symbol_value(96, 1, 2, 8));
    reg_write(REG_SYMBOL, symbol_value(96, 1, 2, 8) | 32'hC00C_C000, value);
    check(value == symbol_value(96, 1, 2, 8), $sformatf("SYMBOL unused bits answered %h", value));
    foreach (M_VALUES[mi]) begin
      reg_set(REG_SYMBOL, symbol_value(M_VALUES[mi], mi % 3, mi, 4 * mi));
    end
    reg_set(REG_SYMBOL, symbol_value(96, 1, 2, 8));
    reg_expect(REG_STATUS, 32'h0, "STATUS before refusals");
    begin
      int bad_m [6] = '{0, 33, 64, 240, 481, 1023};
      foreach (bad_m[index]) begin
        reg_write(REG_SYMBOL, symbol_value(bad_m[index], 0, 0, 0), value);
        check(value == symbol_value(96, 1, 2, 8), $sformatf("SYMBOL with M %0d answered %h", bad_m[index], value));
      end
    end
    reg_write(REG_SYMBOL, symbol_value(480, 3, 0, 0), value);
    check(value == symbol_value(96, 1, 2, 8), "SYMBOL with modulation 3 not refused");
    reg_write(REG_SYMBOL, symbol_value(480, 0, 0, 2), value);
    check(value == symbol_value(96, 1, 2, 8), "SYMBOL with k0 2 not refused");
    reg_write(REG_SYMBOL, symbol_value(480, 0, 0, 1022), value);
    check(value == symbol_value(96, 1, 2, 8), "SYMBOL with k0 1022 not refused");
    reg_expect(REG_SYMBOL, symbol_value(96, 1, 2, 8), "SYMBOL after refusals");
    reg_read(REG_STATUS, value);
    check(value[3], "STATUS[3] not set by refused writes");
    reg_write(REG_STATUS, 32'h0, value);
    reg_read(REG_STATUS, value);
    check(!value[3], "STATUS[3] not cleared by a write to STATUS");
    reg_set(REG_SEARCH, 32'd16);
    reg_write(REG_SEARCH, 32'd0, value);
    check(value == 32'd16, "SEARCH of 0 not refused");
    reg_write(REG_SEARCH, 32'd17, value);
    check(value == 32'd16, "SEARCH of 17 not refused");
    reg_set(REG_SEARCH, 32'd1);
    reg_read(REG_STATUS, value);
    check(value[3], "STATUS[3] not set by a refused SEARCH");

    // Forwarded frames: hop decremented, responses and reserved unchanged
    send_frame(CMD_WRITE, 6'd1, REG_SIGMA2, 32'h0000_0777, 0, 1);
    take_frame(frame, found, 200);
    check(found && frame == {CMD_WRITE, 6'd0, REG_SIGMA2, 32'h0000_0777},
          $sformatf("write with hop 1 forwarded as %h", frame));
    send_frame(CMD_READ, 6'd63, REG_ID, 32'h0, 2, 1);
    take_frame(frame, found, 200);
    check(found && frame == {CMD_READ, 6'd62, REG_ID, 32'h0}, $sformatf("read with hop 63 forwarded as %h", frame));
    send_frame(CMD_RESPONSE, 6'd5, REG_SLOT, 32'hDEAD_BEEF, 1, 1);
    take_frame(frame, found, 200);
    check(found && frame == {CMD_RESPONSE, 6'd5, REG_SLOT, 32'hDEAD_BEEF}, $sformatf("response forwarded as %h", frame));
    send_frame(CMD_RESERVED, 6'd0, REG_CTRL, 32'h0000_0001, 0, 1);
    take_frame(frame, found, 200);
    check(found && frame == {CMD_RESERVED, 6'd0, REG_CTRL, 32'h0000_0001}, $sformatf("reserved frame forwarded as %h", frame));
    reg_expect(REG_SIGMA2, 32'h00FF_FFFF, "SIGMA2 after forwarded frames");
    reg_expect(REG_CTRL, 32'h0, "CTRL after a reserved frame");

    // Two frames to one register with no idle cycle between them
    send_frame(CMD_WRITE, 6'd0, REG_SIGMA2, 32'h0000_1111, 0, 0);
    send_frame(CMD_WRITE, 6'd0, REG_SIGMA2, 32'h0000_2222, 0, 0);
    send_frame(CMD_READ, 6'd0, REG_SIGMA2, 32'h0, 0, 1);
    take_frame(frame, found, 200);
    check(found && frame == {CMD_RESPONSE, 6'd0, REG_SIGMA2, 32'h1111}, $sformatf("first of two writes answered %h", frame));
    take_frame(frame, found, 200);
    check(found && frame == {CMD_RESPONSE, 6'd0, REG_SIGMA2, 32'h2222}, $sformatf("second of two writes answered %h", frame));
    take_frame(frame, found, 200);
    check(found && frame == {CMD_RESPONSE, 6'd0, REG_SIGMA2, 32'h2222}, $sformatf("read after two writes answered %h", frame));

    // Gapped frame words
    send_frame(CMD_WRITE, 6'd0, REG_SIGMA2, 32'h0000_3333, 3, 1);
    take_frame(frame, found, 200);
    check(found && frame == {CMD_RESPONSE, 6'd0, REG_SIGMA2, 32'h3333}, $sformatf("gapped write answered %h", frame));

    // With the sequence stopped nothing consumes payload, so the buffer
    // takes exactly 15 symbols of 6 beats (M = 96, 16-QAM) and then holds
    // s_axis_tready low
    fill_payload_buffer(15, "stopped sequence");

    // A core reset alone empties the buffer, and no receive symbol, FFT
    // or count follows it in an idle block
    source_enable = 1'b0;
    pulse_resets(1'b1, 1'b0, 1'b0, RESET_NS);
    wait_symbols(2);
    check(u_sink.symbols == 0, $sformatf("%0d receive symbols on m_axis in an idle block", u_sink.symbols));
    reg_expect(REG_FFT_CYCLES, 32'h0, "FFT_CYCLES after a core reset in an idle block");
    reg_expect(REG_RX_DROPS, 32'h0, "RX_DROPS after a core reset in an idle block");
    reg_expect(REG_FIFO_ERRORS, 32'h0, "FIFO_ERRORS after a core reset in an idle block");
    reg_expect(REG_STATUS, 32'h8, "STATUS after a core reset in an idle block, refusal still recorded");
    reg_expect(REG_SYMBOL, symbol_value(96, 1, 2, 8), "SYMBOL after a core reset");
    fill_payload_buffer(30, "core reset");
  endtask

  // Offers 6-beat symbols until s_axis_tready stays low and checks that
  // the next serial is the expected total
  task automatic fill_payload_buffer(int total, string what);
    int serial;
    int still;
    source_llrs   = symbol_llrs(96, 1);
    source_idle   = 0;
    source_enable = 1'b1;
    still         = 0;
    serial        = u_source.next_serial;
    for (int cycle = 0; cycle < 20000 && still < 400; cycle++) begin
      @(posedge core_clk);
      still  = (u_source.next_serial == serial) ? still + 1 : 0;
      serial = u_source.next_serial;
    end
    check(u_source.next_serial == total,
          $sformatf("payload buffer after a %s took symbols up to serial %0d, %0d expected", what,
                    u_source.next_serial, total));
    check(s_axis_tvalid && !s_axis_tready, $sformatf("s_axis_tready high with a full payload buffer after a %s", what));
    source_enable = 1'b0;
  endtask

  // The first payload symbol after a core reset waits at s_axis from the
  // release, so its first beat is taken in the first cycle with
  // s_axis_tready high. The port must stay low until the reload of the
  // running configuration has reached the core (interface specification,
  // 5.1 and 7), so the symbol is framed with that configuration: it is taken
  // whole on consecutive cycles into the emptied buffer, and FRAME_ERRORS
  // stays 0. Framed with the reset values (M = 480, QPSK, 15 beats), a
  // symbol of any other length is discarded and counted.
  task automatic opening_symbol(int reset_index, output int serial);
    int  beats;
    int  value;
    real limit;

    beats = payload_beats(symbol_llrs(cfg_m, cfg_modulation));
    limit = $realtime + 2000.0;
    while (opening_state != OPENING_DONE && $realtime < limit) @(posedge core_clk);
    serial = opening_serial;
    if (opening_state != OPENING_DONE) begin
      fail($sformatf("core reset %0d: first symbol after the release not taken within 2 us", reset_index));
      return;
    end
    check(opening_offered,
          $sformatf("core reset %0d: no first beat waiting in the first cycle with s_axis_tready high", reset_index));
    check(opening_beats == beats,
          $sformatf("core reset %0d: first symbol after the release taken in %0d beats, M = %0d modulation %0d has %0d",
                    reset_index, opening_beats, cfg_m, cfg_modulation, beats));
    check(opening_cycles == opening_beats,
          $sformatf("core reset %0d: first symbol after the release took %0d cycles for %0d beats into an empty buffer",
                    reset_index, opening_cycles, opening_beats));

    // A status snapshot is at most 320 ns old in a response
    #(400.0);
    read_counter(REG_FRAME_ERRORS, value);
    check(value == 0, $sformatf("core reset %0d: FRAME_ERRORS %0d after the first symbol since the release", reset_index, value));
    $display("reset_core: reset %0d, s_axis_tready high %0d cycles after the release, serial %0d taken in %0d beats, FRAME_ERRORS %0d",
             reset_index, opening_wait, serial, opening_beats, value);
  endtask

  // ==========================================================================
  // Test: each reset alone, and all together
  // ==========================================================================
  // kind 0 core, 1 sample, 2 ring, 3 all. Resets at the minimum length,
  // each one cycle later against the other clock, from seeded points in
  // running traffic: eight, or as many as one cycle of the other clock
  // holds cycles of the stepped one, so that the steps cross it whole (all
  // resets together step core cycles against ring_clk, 12 of them at
  // 0.8888 ns and 13 at 0.800 ns). The sample domain gets twelve more inside
  // transmit slots, at samples spread over the slot, while a transmit
  // symbol is being written to the FIFO:
  // the rest of that symbol is written after the release and discarded, so
  // the FIFO runs empty at a pointer that is not a symbol boundary, and the
  // next transmit slot must still open with its pilot. After each core
  // reset alone the first payload symbol is followed through the port
  // (opening_symbol), and the one after the last reset must be received.
  task automatic test_reset(int kind);
    logic [31:0] value;
    int          start_count;
    int          missing_before;
    real         first_reset;
    real         last_reset;
    int          held_resets;
    int          stepped;
    real         settle;
    real         limit;
    int          idle_before;
    int          opening;
    bit          found;

    configure(1, 1, 0, 2, 2, 3, 256, 1'b1);
    start_traffic();
    wait_transmit_slot();
    loop_check = 1'b1;
    wait_matched(1, 40, "traffic before the resets");
    wait_symbols($urandom_range(1000) * 0.01);
    missing_before = u_sink.missing;
    first_reset    = $realtime;
    held_resets    = 0;

    case (kind)
      0:       stepped = cycles_across(SMP_PERIOD, core_period);
      1:       stepped = cycles_across(core_period, SMP_PERIOD);
      2:       stepped = 8;
      default: stepped = cycles_across(RING_PERIOD, core_period);
    endcase
    $display("reset: %0d resets stepped against the other clock", stepped);

    for (int step = 0; step < ((kind == 1) ? stepped + 12 : stepped); step++) begin
      case (kind)
        0: begin
          loop_check = 1'b0;
          @(posedge smp_clk);
          repeat (step) @(posedge core_clk);
          idle_before = source_idle;
          source_idle = 0;
          pulse_resets(1'b1, 1'b0, 1'b0, RESET_NS);
          opening_symbol(step, opening);
          source_idle = idle_before;
        end
        1: if (step >= stepped) begin
          // Reset in a transmit slot, at a different sample each time
          loop_check = 1'b0;
          limit = $realtime + 12 * SYMBOL_NS;
          while (cnv_tx_en !== 1'b1 && $realtime < limit) @(posedge smp_clk);
          check(cnv_tx_en === 1'b1, "no transmit slot for a sample domain reset");
          repeat (64 + 71 * (step - stepped) + $urandom_range(31)) @(posedge smp_clk);
          $display("reset_smp: reset %0d at sample %0d of a transmit slot", step, u_loop.transmit_place);
          pulse_resets(1'b0, 1'b1, 1'b0, RESET_NS);
        end else begin
          // Reset while an m_axis beat waits, which must be held
          loop_check = 1'b0;
          sink_stall = 1'b1;
          limit = $realtime + 12 * SYMBOL_NS;
          while (m_axis_tvalid !== 1'b1 && $realtime < limit) @(posedge core_clk);
          repeat ($urandom_range(40)) @(posedge core_clk);
          if (m_axis_tvalid === 1'b1) begin
            held_resets++;
          end
          @(posedge core_clk);
          repeat (step) @(posedge smp_clk);
          pulse_resets(1'b0, 1'b1, 1'b0, RESET_NS);
          repeat ($urandom_range(20)) @(posedge core_clk);
          sink_stall = 1'b0;
        end
        2: begin
          reg_set(REG_SIGMA2, cfg_sigma2 + step);
          reg_set(REG_UW_ADDR, {24'h0, 2'd3, 1'b0, 5'd31});
          send_frame(CMD_WRITE, 6'd0, REG_UW_DATA, 32'h0, 0, 1);
          while (ring_master_idle) @(posedge ring_clk);
          repeat (3 + step) @(posedge ring_clk);
          pulse_resets(1'b0, 1'b0, 1'b1, RESET_NS);
          ring_after_reset();
          reg_expect(REG_SLOT, 32'h0004_0404, "SLOT after a ring reset");
          reg_read(REG_STATUS, value);
          check(value[0], "the block stopped after a ring reset alone");
          ring_frames.delete();
        end
        default: begin
          loop_check = 1'b0;
          @(posedge ring_clk);
          repeat (step) @(posedge core_clk);
          pulse_resets(1'b1, 1'b1, 1'b1, RESET_NS);
          ring_after_reset();
          reg_expect(REG_CTRL, 32'h0, "CTRL after all resets");
          ring_frames.delete();
          if (step < stepped - 1) begin
            configure(1, 1, 0, 2, 2, 3, 256, 1'b1);
            start_slots();
          end
        end
      endcase
      last_reset = $realtime;
      wait_symbols(0.2 + $urandom_range(100) * 0.02);
    end

    if (kind == 3) begin
      configure(1, 1, 0, 2, 2, 3, 256, 1'b1);
      start_slots();
    end

    // A transmit symbol cut by a reset reaches the receiver in part. Sign
    // errors are allowed only in symbols that arrive before such a symbol
    // has passed the loopback and the receive path after the last reset.
    settle = last_reset + (cfg_t + cfg_g + cfg_r + 4) * SYMBOL_NS;
    wait_transmit_slot();
    loop_check = 1'b1;
    limit = $realtime + 40 * SYMBOL_NS;
    while (named_after(settle) < 2 && $realtime < limit) begin
      #(SYMBOL_NS / 4);
    end
    check(named_after(settle) >= 2, $sformatf("%0d symbols named after the resets settled", named_after(settle)));
    for (int index = 0; index < u_sink.symbols && index < MAX_HISTORY; index++) begin
      if (u_sink.history_time[index] < first_reset || u_sink.history_time[index] > settle || kind == 2) begin
        check(u_sink.history_errors[index] == 0,
              $sformatf("serial %0d: %0d LLR sign errors", u_sink.history_serial[index], u_sink.history_errors[index]));
      end
    end
    check(u_sink.length_errors == 0, "receive symbols of the wrong length after resets");
    check(u_loop.zero_pilots == 0, "pilot sent as zeros after resets");
    read_counter(REG_FIFO_ERRORS, start_count);
    check(start_count == 0, $sformatf("FIFO_ERRORS %h after resets", start_count));
    if (kind == 2) begin
      check(u_sink.missing == missing_before, "payload symbols lost across ring resets");
      check(u_sink.cut_by_reset == 0, "receive symbol cut by a ring reset");
    end
    if (kind == 0) begin
      found = 1'b0;
      for (int index = 0; index < u_sink.symbols && index < MAX_HISTORY; index++) begin
        if (u_sink.history_serial[index] == opening) begin
          found = 1'b1;
          check(u_sink.history_llrs[index] == symbol_llrs(cfg_m, cfg_modulation) && u_sink.history_errors[index] == 0,
                $sformatf("serial %0d, the first symbol after the last core reset, received with %0d LLRs and %0d sign errors",
                          opening, u_sink.history_llrs[index], u_sink.history_errors[index]));
        end
      end
      check(found, $sformatf("serial %0d, the first symbol after the last core reset, never received", opening));
    end
    if (kind == 1) begin
      check(u_sink.cut_by_reset == 0, "receive symbol cut by a sample domain reset");
      // Every transmit slot here follows a gap of at least the minimum, also
      // the first after a release, so its pilot is in the transmit FIFO from
      // the slot's first sample (interface specification, sections 4.1, 4.2
      // and 5.2). A slot that a reset cuts after only zeros lost its pilot.
      check(u_loop.cut_pilots >= 12, $sformatf("only %0d transmit slots cut inside their pilot", u_loop.cut_pilots));
      check(u_loop.cut_zero_pilots == 0,
            $sformatf("%0d of %0d transmit slots cut by a sample domain reset sent only zeros in their pilot",
                      u_loop.cut_zero_pilots, u_loop.cut_pilots));
      check(held_resets >= stepped / 2,
            $sformatf("only %0d of %0d sample domain resets met a waiting m_axis beat", held_resets, stepped));
      test_question_at_slot_start();
      test_cut_slot();
    end
  endtask

  // Sample edges from the first one after a release to the first sample of
  // the restarted receive slot
  longint start_edges;

  // ==========================================================================
  // Test: receive slot that starts in the cycle of a pass-five question
  // ==========================================================================
  // The FFT engine asks whether a receive symbol goes on to pass five
  // 1,084 cycles after the symbol's last sample is in its memory, and that
  // sample reaches the memory 81 samples and 3 core cycles after the port
  // (baseband specification, sections 3.4 and 5.3). A sample domain reset
  // after a receive slot restarts the timeline with a receive slot, so its
  // release sets the cycle in which the next slot begins. Each reset below
  // follows the receive slot that the last one started and is released so
  // that the next slot begins near the question of that slot's data
  // symbol, half a core cycle later each time, from 28 cycles before the
  // question that those figures give to 4 cycles before it, which covers
  // the pipeline latencies that the specification leaves out. The core and
  // sample clocks drift against each other from reset to reset, so each
  // core cycle is met at more than one phase. Every data symbol of these
  // slots must come out on m_axis or be counted in RX_DROPS, and traffic
  // must go on.
  task automatic test_question_at_slot_start();
    localparam int STEPS = 49;
    longint      release_edge;
    real         slot_end;
    real         released;
    real         start_latency;
    real         question;
    real         offset;
    int          symbols_before;
    int          drops_before;
    int          drops;
    int          data_symbols;
    int          answered;
    int          attempt;

    // Start latency of the timeline after a release, from the transmit slot
    // of the restarted frame
    loop_check = 1'b0;
    sink_stall = 1'b0;
    wait_transmit_slot();
    slot_end = u_loop.slot_start_time[u_loop.slots - 1] + (cfg_t + cfg_g + cfg_r) * SYMBOL_NS;
    #(slot_end + 150.0 - $realtime);
    smp_rst_n = 1'b0;
    #(RESET_NS);
    smp_rst_n = 1'b1;
    released = $realtime;
    release_edge = u_loop.cycle;
    wait_transmit_slot();
    start_latency = u_loop.slot_start_time[u_loop.slots - 1] - (cfg_r + cfg_g) * SYMBOL_NS - released;
    start_edges = u_loop.slot_start_cycle[u_loop.slots - 1] - SYMBOL_SAMPLES * (cfg_r + cfg_g) - release_edge;
    question = 81 * SMP_PERIOD + (3 + 1084) * core_period;
    $display("question: receive slot starts %0.1f ns after a release, question expected %0.1f ns after the slot end",
             start_latency, question);

    // The next receive slot carries the transmit slot just seen
    slot_end = u_loop.slot_start_time[u_loop.slots - 1] + (cfg_t + cfg_g + cfg_r) * SYMBOL_NS;
    symbols_before = u_sink.symbols;
    read_counter(REG_RX_DROPS, drops_before);
    data_symbols = 0;
    for (attempt = 0; attempt < STEPS; attempt++) begin
      offset = question - start_latency + (attempt - 56) * 0.5 * core_period;
      #(slot_end + 150.0 - $realtime);
      smp_rst_n = 1'b0;
      #(slot_end + offset - $realtime);
      smp_rst_n = 1'b1;
      released  = $realtime;
      data_symbols += cfg_r - 1;
      slot_end = released + start_latency + cfg_r * SYMBOL_NS;
    end
    data_symbols += cfg_r - 1;

    // Outputs of the last slot, before the next receive slot
    #(slot_end + 3 * SYMBOL_NS - $realtime);
    read_counter(REG_RX_DROPS, drops);
    answered = u_sink.symbols - symbols_before + drops - drops_before;
    $display("question: %0d sample resets, %0d receive data symbols, %0d on m_axis, %0d counted in RX_DROPS",
             STEPS, data_symbols, u_sink.symbols - symbols_before, drops - drops_before);
    check(answered == data_symbols,
          $sformatf("%0d receive data symbols in slots that began near a pass-five question, %0d on m_axis or counted in RX_DROPS",
                    data_symbols, answered));

    // Traffic goes on after the resets
    wait_transmit_slot();
    loop_check = 1'b1;
    released = $realtime + (cfg_t + cfg_g) * SYMBOL_NS;
    wait_symbols(cfg_t + cfg_g + cfg_r + 4);
    check(named_after(released) >= cfg_r - 1,
          $sformatf("%0d symbols named in the receive slot after the resets near a question", named_after(released)));
  endtask

  // ==========================================================================
  // Test: receive slot cut with its last symbol in the FFT engine
  // ==========================================================================
  // Case echo_m96_qam64 of the model, at R = T = 3 and G = 3. Its
  // modulation differs from the run's, so the change empties the payload
  // buffer and the first transmit slot carries serials 0 and 1. The receive
  // slot after it takes them through loopback channel 0, and a sample domain
  // reset 150 ns after the slot's end cuts it while its last data symbol is
  // in the FFT engine and has not asked for pass five. The release starts
  // the next receive slot on a sample edge near that question, which the
  // case above estimates, moved by the grade's CUT_EDGE_OFFSETS samples.
  // These are the latest edges at which release 1.1's RTL took the
  // question into the new slot, found at the ports: one sample later it
  // came before the slot at 1.125 GHz, and at 1.25 GHz the slot started no
  // later. The question therefore falls in the slot's first core cycles.
  // The frame's loopback delay would give the new slot's pilot window part
  // of a data symbol, so for this slot the delay brings the first transmit
  // slot again from its pilot, through channel 1, and is restored after
  // it. The start of the slot after a release can move by a sample with
  // the phase of the two clocks, so the case checks that the slot started
  // where placed. The cut symbol must be dropped and counted, and the new
  // slot's data symbols, equalized with its own pilot, must equal the
  // model's.
  localparam int CUT_EDGE_OFFSETS [2] = '{-7, -5};

  task automatic test_cut_slot();
    real         transmit_time;
    longint      transmit_cycle;
    real         receive_start;
    real         slot_end;
    real         question;
    longint      start_edge;
    real         next_start;
    int          symbols_before;
    int          drops_before;
    int          drops;
    int          checked_before;
    int          errors_before;
    int          offset;

    offset = (core_period < 0.85) ? CUT_EDGE_OFFSETS[1] : CUT_EDGE_OFFSETS[0];
    restart_case();
    configure(1, 2, 0, 3, 3, 3, 16, 1'b0);
    start_traffic();
    wait_transmit_slot();
    transmit_time  = u_loop.slot_start_time[u_loop.slots - 1];
    transmit_cycle = u_loop.slot_start_cycle[u_loop.slots - 1];

    receive_start = transmit_time + SYMBOL_SAMPLES * (cfg_t + cfg_g) * smp_cycle_ns;
    slot_end      = receive_start + SYMBOL_SAMPLES * cfg_r * smp_cycle_ns;
    #(receive_start - $realtime);
    symbols_before = u_sink.symbols;
    read_counter(REG_RX_DROPS, drops_before);
    #(slot_end + 150.0 - $realtime);
    loop_check = 1'b0;
    smp_rst_n  = 1'b0;

    // Released half a sample before the edge that starts the slot
    question   = 81 * smp_cycle_ns + (3 + 1084) * core_period;
    start_edge = transmit_cycle + SYMBOL_SAMPLES * (cfg_t + cfg_g + cfg_r) + longint'($floor(question / smp_cycle_ns)) + offset;
    #(transmit_time + (start_edge - start_edges - transmit_cycle - 0.5) * smp_cycle_ns - $realtime);
    smp_rst_n = 1'b1;
    check(u_loop.cycle == start_edge - start_edges, "cut slot: release not between the planned sample edges");

    loop_delay   = int'(start_edge - transmit_cycle);
    loop_channel = 1;
    u_sink.restart();
    use_case_llrs("echo_m96_qam64", 6, 540);
    checked_before = u_sink.exact_checked;
    errors_before  = u_sink.exact_errors;

    // The new slot's outputs are out before its transmit slot
    wait_transmit_slot();
    loop_delay   = SYMBOL_SAMPLES * (cfg_t + cfg_g);
    loop_channel = 0;
    read_counter(REG_RX_DROPS, drops);
    $display("cut slot: new slot %0d samples after the cut slot, %0d symbols on m_axis, %0d dropped, %0d compared with the model, %0d LLRs differ",
             start_edge - transmit_cycle - SYMBOL_SAMPLES * (cfg_t + cfg_g + cfg_r), u_sink.symbols - symbols_before,
             drops - drops_before, u_sink.exact_checked - checked_before, u_sink.exact_errors - errors_before);
    check(u_loop.slot_start_cycle[u_loop.slots - 1] - SYMBOL_SAMPLES * (cfg_r + cfg_g) == start_edge,
          $sformatf("cut slot: new receive slot started %0d samples from its planned edge",
                    u_loop.slot_start_cycle[u_loop.slots - 1] - SYMBOL_SAMPLES * (cfg_r + cfg_g) - start_edge));
    check(u_sink.exact_checked - checked_before == cfg_r - 1 && u_sink.exact_errors == errors_before,
          $sformatf("cut slot: %0d of the new slot's %0d data symbols equal the model's, %0d LLRs differ",
                    u_sink.exact_checked - checked_before, cfg_r - 1, u_sink.exact_errors - errors_before));
    check(drops - drops_before == 1,
          $sformatf("cut slot: RX_DROPS rose by %0d, the cut slot's last symbol must be dropped", drops - drops_before));
    check(u_sink.symbols - symbols_before == 2 * (cfg_r - 1) - 1,
          $sformatf("cut slot: %0d symbols on m_axis, %0d expected from the two slots",
                    u_sink.symbols - symbols_before, 2 * (cfg_r - 1) - 1));
    vector_symbols = 0;

    // Traffic goes on with the frame's delay
    next_start = u_loop.slot_start_time[u_loop.slots - 1] + SYMBOL_SAMPLES * (cfg_t + cfg_g) * smp_cycle_ns;
    loop_check = 1'b1;
    #(next_start + (cfg_r + 1.5) * SYMBOL_NS - $realtime);
    check(named_after(next_start) >= cfg_r - 1,
          $sformatf("cut slot: %0d symbols named in the receive slot after the restored loopback", named_after(next_start)));
  endtask

  // ==========================================================================
  // Test: configuration write in mid-slot
  // ==========================================================================
  task automatic test_midslot();
    real         transmit_start;
    real         receive_start;
    real         copy_time;
    real         next_receive;
    real         frame_ns;
    int          old_llrs;
    int          new_llrs;
    int          old_seen;
    int          new_seen;
    logic [31:0] value;

    configure(2, 0, 0, 3, 3, 3, 256, 1'b1);
    source_ahead = 4;
    old_llrs = source_llrs;
    new_llrs = symbol_llrs(96, 1);
    load_unique_words(1, 2);
    start_traffic();
    wait_transmit_slot();
    loop_check = 1'b1;
    wait_matched(2, 40, "traffic before the mid-slot write");

    // Middle of the receive slot that follows the next transmit slot
    wait_transmit_slot();
    transmit_start = u_loop.slot_start_time[u_loop.slots - 1];
    frame_ns       = (cfg_r + cfg_t + 2 * cfg_g) * SYMBOL_NS;
    receive_start  = transmit_start + (cfg_t + cfg_g) * SYMBOL_NS;
    copy_time      = receive_start + cfg_r * SYMBOL_NS;
    next_receive   = receive_start + frame_ns;
    #(receive_start + 1.2 * SYMBOL_NS - $realtime);

    source_enable = 1'b0;
    while (u_source.busy) @(posedge core_clk);
    write_pattern(1, 2);
    reg_set(REG_CORR_THRESHOLD, pattern_words[table_entry(1, 2, 6)]);
    reg_set(REG_SIGMA2, 32'd300);
    reg_set(REG_SYMBOL, symbol_value(96, 1, 2, pattern_words[table_entry(1, 2, 7)]));
    reg_expect(REG_SYMBOL, symbol_value(96, 1, 2, pattern_words[table_entry(1, 2, 7)]), "SYMBOL reads the pending value");
    check($realtime < copy_time - 0.2 * SYMBOL_NS, "mid-slot write did not finish inside the slot");
    reg_read(REG_STATUS, value);
    check(value[0], "STATUS[0] low after a mid-slot write");

    #(copy_time + 0.25 * SYMBOL_NS - $realtime);
    while (u_source.busy) @(posedge core_clk);
    source_ahead  = 0;
    source_llrs   = new_llrs;
    source_enable = 1'b1;

    #(next_receive + (cfg_r + 3) * SYMBOL_NS - $realtime);
    old_seen = 0;
    new_seen = 0;
    for (int index = 0; index < u_sink.symbols && index < MAX_HISTORY; index++) begin
      if (u_sink.history_time[index] > receive_start && u_sink.history_time[index] < next_receive) begin
        check(u_sink.history_llrs[index] == old_llrs,
              $sformatf("symbol of the running slot has %0d LLRs, %0d expected", u_sink.history_llrs[index], old_llrs));
        check(u_sink.history_serial[index] >= 0, "symbol of the running slot unnamed after the mid-slot write");
        old_seen++;
      end
      if (u_sink.history_time[index] > next_receive) begin
        check(u_sink.history_llrs[index] == new_llrs,
              $sformatf("symbol after the slot end has %0d LLRs, %0d expected", u_sink.history_llrs[index], new_llrs));
        if (u_sink.history_serial[index] >= 0) begin
          new_seen++;
        end
      end
    end
    check(old_seen == cfg_r - 1, $sformatf("%0d symbols of the running slot, %0d expected", old_seen, cfg_r - 1));
    check(new_seen == cfg_r - 1, $sformatf("%0d named symbols in the new configuration, %0d expected", new_seen, cfg_r - 1));
    expect_clean("mid-slot", 1'b1);

    test_slot_end_writes();
  endtask

  // ==========================================================================
  // Test: pending writes that meet the copy at a slot end
  // ==========================================================================
  // Each transmit slot of one symbol writes SLOT with two transmit symbols,
  // and then SLOT with one again at a point that moves by one ring cycle
  // from slot to slot across the copy at the slot's end. Whichever copy
  // takes the second write, the next transmit slot has one symbol.
  task automatic test_slot_end_writes();
    logic [31:0] one_symbol;
    logic [31:0] two_symbols;
    real         slot_end;

    stop_slots();
    configure(0, 0, 0, 1, 1, min_gaps[0], 256, 1'b0);
    one_symbol  = {12'h0, 4'(min_gaps[0]), 8'd1, 8'd1};
    two_symbols = {12'h0, 4'(min_gaps[0]), 8'd2, 8'd1};

    // The sequence starts with a receive slot at the next symbol boundary,
    // so the first transmit slot follows within R + G + 1 symbols
    start_slots();
    slot_end = $realtime;
    wait_transmit_slot();
    check($realtime - slot_end < (cfg_r + cfg_g + 1) * SYMBOL_NS + 500.0,
          $sformatf("first transmit slot %0.1f ns after CTRL.enable, R + G = %0d symbols", $realtime - slot_end,
                    cfg_r + cfg_g));
    while (cnv_tx_en === 1'b1) @(posedge smp_clk);

    for (int attempt = 0; attempt <= 14; attempt++) begin
      wait_transmit_slot();
      slot_end = u_loop.slot_start_time[u_loop.slots - 1] + SYMBOL_NS;
      if (attempt < 14) begin
        reg_set(REG_SLOT, two_symbols);
        #(slot_end + (attempt - 8) * RING_PERIOD - $realtime);
        reg_set(REG_SLOT, one_symbol);
      end
      while (cnv_tx_en === 1'b1) @(posedge smp_clk);
      @(posedge smp_clk);
      check(u_loop.last_slot_length == SYMBOL_SAMPLES,
            $sformatf("transmit slot %0d of %0d samples, SLOT asks for one symbol", attempt, u_loop.last_slot_length));
    end
  endtask

  // ==========================================================================
  // Test: channel with a zero and deep fades
  // ==========================================================================
  // Case echo_m480_qpsk of the model: the echo channel from the first
  // slot on, serials 0 to 5 compared LLR for LLR
  task automatic test_fade();
    configure(3, 0, 0, 4, 4, 4, 16, 1'b1);
    use_case_llrs("echo_m480_qpsk", 6, 900);
    loop_channel  = 1;
    start_traffic();
    wait_transmit_slot();
    loop_check = 1'b1;
    wait_matched(6, 60, "echo channel");
    wait_symbols(1);

    $display("fade: %0d symbols compared with the model, %0d LLRs differ, %0d signs wrong",
             u_sink.exact_checked, u_sink.exact_errors, u_sink.bit_errors);
    check(u_sink.exact_checked >= 6, $sformatf("only %0d faded symbols compared with the model", u_sink.exact_checked));
    expect_clean("fade", 1'b1);

    // Case echo_m160_qam64: 64-QAM LLRs away from saturation, whose
    // offsets from the constellation's centres are compared value by value.
    // The echo channel gives that case sign errors, so only the exact
    // comparison applies.
    begin
      int checked;
      restart_case();
      checked = u_sink.exact_checked;
      configure(2, 2, 0, 4, 4, min_gaps[2], 16, 1'b1);
      use_case_llrs("echo_m160_qam64", 6, 900, 6 * 900);
      loop_channel = 1;
      start_traffic();
      wait_transmit_slot();
      loop_check = 1'b1;
      for (int step = 0; step < 8 * 60 && u_sink.exact_checked - checked < 6; step++) begin
        #(SYMBOL_NS / 8);
      end
      wait_symbols(1);
      $display("fade: M = 160 64-QAM, %0d symbols compared with the model (%0d of them named by their values), %0d LLRs differ",
               u_sink.exact_checked - checked, u_sink.equal_named, u_sink.exact_errors);
      check(u_sink.exact_checked - checked >= 6,
            $sformatf("only %0d symbols at M = 160 64-QAM compared with the model", u_sink.exact_checked - checked));
      expect_clean("fade at M = 160", 1'b0);
    end

    // Case level3_k512_m480_qam16: three times the transmit level with k0 =
    // 512, which puts the subcarriers on bins 512 to 991, so that the last
    // FFT pass also saturates its third butterfly output (bins 512 to 767).
    // The pattern table holds the centred k0 only, so the window is not
    // corrected. The change of M before it and of the modulation after it
    // empty the payload buffer between the cases.
    begin
      int checked;
      restart_case();
      checked = u_sink.exact_checked;
      configure(3, 1, 0, 4, 4, 4, 16, 1'b0);
      cfg_k0 = 512;
      reg_set(REG_SYMBOL, symbol_value(cfg_m, 1, 0, cfg_k0));
      use_case_llrs("level3_k512_m480_qam16", 3, 1800, 12 * 900 + 3 * 2700);
      loop_channel = 2;
      start_traffic();
      wait_transmit_slot();
      loop_check = 1'b1;
      for (int step = 0; step < 8 * 60 && u_sink.exact_checked - checked < 3; step++) begin
        #(SYMBOL_NS / 8);
      end
      wait_symbols(1);
      $display("fade: receive level 3 at k0 = 512, %0d symbols compared with the model, %0d LLRs differ",
               u_sink.exact_checked - checked, u_sink.exact_errors);
      check(u_sink.exact_checked - checked >= 3,
            $sformatf("only %0d symbols at receive level 3 and k0 = 512 compared with the model",
                      u_sink.exact_checked - checked));
      expect_clean("fade at receive level 3 and k0 = 512", 1'b1);
      expect_residuals("fade at receive level 3 and k0 = 512", 2);
    end

    // Case level3_m480_qam64: three times the transmit level, saturated
    // to 16 bits, drives the receive FFT into saturation
    begin
      int checked;
      restart_case();
      checked = u_sink.exact_checked;
      configure(3, 2, 0, 4, 4, 4, 16, 1'b1);
      use_case_llrs("level3_m480_qam64", 3, 2700, 12 * 900);
      loop_channel = 2;
      start_traffic();
      wait_transmit_slot();
      loop_check = 1'b1;
      for (int step = 0; step < 8 * 60 && u_sink.exact_checked - checked < 3; step++) begin
        #(SYMBOL_NS / 8);
      end
      wait_symbols(1);
      $display("fade: receive level 3, %0d symbols compared with the model, %0d LLRs differ",
               u_sink.exact_checked - checked, u_sink.exact_errors);
      check(u_sink.exact_checked - checked >= 3,
            $sformatf("only %0d symbols at receive level 3 compared with the model", u_sink.exact_checked - checked));
      expect_clean("fade at receive level 3", 1'b1);
      expect_residuals("fade at receive level 3", 2);
    end
  endtask

  // ==========================================================================
  // Test: m_axis backpressure
  // ==========================================================================
  task automatic test_backpressure();
    int drops;
    int start_count;

    configure(2, 2, 2, 4, 4, 3, 256, 1'b1);
    sink_ready    = 60;
    start_traffic();
    wait_transmit_slot();
    loop_check = 1'b1;
    wait_matched(2, 40, "traffic before the stall");

    // Long stall across the output of a whole receive slot
    wait_transmit_slot();
    wait_symbols(cfg_t + cfg_g + 1.5);
    sink_stall = 1'b1;
    wait_symbols(4.5);
    sink_stall = 1'b0;
    sink_ready = 100;

    start_count = u_sink.matched;
    wait_matched(start_count + 2 * (cfg_r - 1), 60, "traffic after the stall");
    read_counter(REG_RX_DROPS, drops);
    $display("backpressure: %0d symbols dropped, %0d serials missing", drops, u_sink.missing);
    check(drops > 0, "no receive symbol dropped by a stall of 4.5 symbols");
    check(drops == u_sink.missing,
          $sformatf("RX_DROPS %0d, but %0d payload symbols are missing", drops, u_sink.missing));
    check(u_sink.bit_errors == 0, "LLR sign errors with backpressure");
    check(u_sink.length_errors == 0, "receive symbols of the wrong length with backpressure");
    read_counter(REG_FIFO_ERRORS, start_count);
    check(start_count == 0, $sformatf("FIFO_ERRORS %h with backpressure", start_count));

    test_residual_saturation();
    test_deadline_edges();
  endtask

  // ==========================================================================
  // Test: transmit deadline with m_axis stalled
  // ==========================================================================
  // From G x (TWO_SYMBOL_CYCLES / 2) - M/2 - 1,440 - D core cycles after the
  // end of a receive slot, a receive symbol of that slot that has not
  // started its IDFT is dropped whole and counted (interface specification,
  // section 3.2, and baseband specification, section 5.2). TWO_SYMBOL_CYCLES
  // is the core cycles in two symbols of 1,024 samples at 737.28 Msps,
  // rounded down, M is the transmit slot's, and D is the receive drain time
  // of the receive slot's M and modulation. At M = 32, QPSK, R = 3, T = 3
  // and G = 2, m_axis is stalled from the start of a receive slot, so the
  // first data symbol holds the LLR path and the second waits for its IDFT.
  // That IDFT starts at most D - 117 + 1 = 34 cycles after the stall ends
  // (the rest of the first symbol's unload at full rate, and a cycle for the
  // registered m_axis_tready). The stall ends DEADLINE_MARGIN cycles before
  // the deadline in one slot, and the second symbol must come out, and as
  // many after it in the next, where it must be dropped and counted. The
  // first symbol comes out whole in both, and the transmit slot after each
  // opens with its pilot.
  localparam int DEADLINE_MARGIN = 40;

  // Receive drain time D, from an IDFT start to the release of its result
  function automatic int drain_cycles(int m, int modulation);
    case (m)
      32:      return (modulation == 2) ? 158 : 150;
      96:      return (modulation == 2) ? 307 : 284;
      160:     return (modulation == 2) ? 549 : 512;
      default: return (modulation == 2) ? 1435 : 1328;
    endcase
  endfunction

  function automatic int deadline_cycles(int transmit_m, int g, real period, int receive_m, int receive_modulation);
    int two_symbol_cycles;
    two_symbol_cycles = int'($floor(2.0 * 1024.0 / (0.73728 * period)));
    return (g * two_symbol_cycles) / 2 - transmit_m / 2 - 1440 - drain_cycles(receive_m, receive_modulation);
  endfunction

  // Start of the next receive slot that begins at least 100 ns from now
  task automatic next_receive_start(output real start);
    start = u_loop.slot_start_time[u_loop.slots - 1] + SYMBOL_SAMPLES * (cfg_t + cfg_g) * smp_cycle_ns;
    while (start < $realtime + 100.0) begin
      wait_transmit_slot();
      start = u_loop.slot_start_time[u_loop.slots - 1] + SYMBOL_SAMPLES * (cfg_t + cfg_g) * smp_cycle_ns;
    end
  endtask

  // Counts around one receive slot and the transmit slot after it
  typedef struct {
    int symbols;
    int drops;
    int underruns;
    int zero_pilots;
    int stalls;
  } slot_counts_t;

  task automatic take_counts(output slot_counts_t counts);
    logic [31:0] word;
    counts.symbols     = u_sink.symbols;
    counts.zero_pilots = u_loop.zero_pilots;
    counts.stalls      = m_axis_stalls;
    read_counter(REG_RX_DROPS, counts.drops);
    reg_read(REG_FIFO_ERRORS, word);
    counts.underruns = int'(word[31:16]);
  endtask

  // Counts once the transmit slot after the receive slot has been sent. A
  // status snapshot is at most 320 ns old in a response.
  task automatic counts_after_transmit(output slot_counts_t counts);
    wait_transmit_slot();
    #(cfg_t * SYMBOL_NS + 400.0);
    take_counts(counts);
  endtask

  task automatic check_pilot(slot_counts_t start_counts, slot_counts_t end_counts, string what);
    check(end_counts.zero_pilots == start_counts.zero_pilots && end_counts.underruns == start_counts.underruns,
          $sformatf("%s: the transmit slot after it did not open with its pilot (%0d zero pilots, %0d transmit underruns)",
                    what, end_counts.zero_pilots - start_counts.zero_pilots, end_counts.underruns - start_counts.underruns));
  endtask

  // Cycles in which a beat waits at m_axis
  int m_axis_stalls = 0;

  always @(posedge core_clk) begin
    if (m_axis_tvalid === 1'b1 && m_axis_tready === 1'b0) begin
      m_axis_stalls++;
    end
  end

  task automatic test_deadline();
    int           deadline;
    int           drain;
    real          receive_start;
    real          receive_end;
    slot_counts_t start_counts;
    slot_counts_t end_counts;
    int           late;
    string        when;

    stop_slots();
    sink_ready = 100;
    configure(0, 0, 0, 3, 3, 2, 256, 1'b0);
    deadline = deadline_cycles(cfg_m, cfg_g, core_period, cfg_m, cfg_modulation);
    drain    = drain_cycles(cfg_m, cfg_modulation);
    $display("deadline: %0d core cycles after the end of a receive slot at M = %0d, G = %0d, core_clk %0.4f ns",
             deadline, cfg_m, cfg_g, core_period);
    start_traffic();
    wait_transmit_slot();
    loop_check = 1'b1;

    for (late = 0; late < 2; late++) begin
      next_receive_start(receive_start);
      receive_end = receive_start + SYMBOL_SAMPLES * cfg_r * smp_cycle_ns;
      #(receive_start - $realtime);
      sink_stall = 1'b1;
      take_counts(start_counts);
      #(receive_end + (deadline + (late ? DEADLINE_MARGIN : -DEADLINE_MARGIN)) * core_period - $realtime);
      sink_stall = 1'b0;
      if (late) begin
        when = "after";
      end else begin
        when = "before";
      end
      counts_after_transmit(end_counts);
      $display("deadline: stall ended %0d cycles %s the deadline: %0d symbols on m_axis, %0d dropped",
               DEADLINE_MARGIN, when, end_counts.symbols - start_counts.symbols, end_counts.drops - start_counts.drops);
      check(end_counts.symbols - start_counts.symbols == (late ? cfg_r - 2 : cfg_r - 1),
            $sformatf("stall ended %0d cycles %s the transmit deadline: %0d receive symbols on m_axis, %0d expected",
                      DEADLINE_MARGIN, when, end_counts.symbols - start_counts.symbols,
                      late ? cfg_r - 2 : cfg_r - 1));
      check(end_counts.drops - start_counts.drops == (late ? 1 : 0),
            $sformatf("stall ended %0d cycles %s the transmit deadline: RX_DROPS rose by %0d, %0d expected",
                      DEADLINE_MARGIN, when, end_counts.drops - start_counts.drops, late ? 1 : 0));
      check_pilot(start_counts, end_counts, $sformatf("stall ended %0d cycles %s the transmit deadline", DEADLINE_MARGIN, when));
    end

    // A few cycles each side of the deadline, then inside the band in
    // which release 1.1, whose deadline came D cycles later, let the symbol
    // go on and delayed the pilot
    place_last_symbol(-3, placing_stall(-3, deadline, cfg_m, cfg_modulation, core_period), "deadline at M = 32");
    place_last_symbol(3, placing_stall(3, deadline, cfg_m, cfg_modulation, core_period), "deadline at M = 32");
    place_last_symbol(drain - 30, placing_stall(drain - 30, deadline, cfg_m, cfg_modulation, core_period), "deadline at M = 32");
    check(u_sink.length_errors == 0, "receive symbols of the wrong length around the transmit deadline");
  endtask

  // ==========================================================================
  // Test: last receive symbol placed against the transmit deadline
  // ==========================================================================
  // With m_axis stalled from the start of a receive slot of R = 3, the first
  // data symbol holds the DFT result and the second waits for its IDFT until
  // the first one's release. The first symbol starts its IDFT a symbol
  // period before the second one's natural start, and each cycle in which
  // its beat waits at m_axis delays its release by one. The natural start,
  // in core cycles after the receive slot end with m_axis_tready high, is
  // the bench's measured figure at 1.125 GHz (1,500 at M = 32, 1,503 at
  // M = 480), moved by the 81 samples of the receive path at another core
  // period. The core counts the deadline from its view of the slot end,
  // which the phase synchronizer gives PHASE_CROSSING cycles after the
  // port. At QPSK the demapper reads ahead of a waiting beat, so the
  // release comes QPSK_READ_AHEAD cycles sooner (measured at the ports, the
  // same at both grades). The placement then holds to within two cycles,
  // and the cases at the edge keep 3 cycles from the deadline.
  localparam real PHASE_CROSSING  = 2.5;
  localparam int  QPSK_READ_AHEAD = 3;

  function automatic real natural_idft_start(int m, real period);
    return ((m == 480) ? 1503.0 : 1500.0) + 81.0 * smp_cycle_ns * (1.0 / period - 1.0 / CORE_GRADES[0]);
  endfunction

  // Cycles that the first data symbol's beat must wait for the second
  // symbol's IDFT to start place cycles after the deadline
  function automatic int placing_stall(int place, int deadline, int m, int modulation, real period);
    real previous_start;
    previous_start = natural_idft_start(m, period) - SYMBOL_SAMPLES * smp_cycle_ns / period;
    return int'(deadline + place + PHASE_CROSSING - drain_cycles(m, modulation) - previous_start) +
           ((modulation == 0) ? QPSK_READ_AHEAD : 0);
  endfunction

  // One receive slot with m_axis stalled from its start until the first
  // data symbol has waited stall cycles. A symbol placed after the deadline
  // must be dropped and counted, one placed at it or before must come out,
  // and the transmit slot after it must open with its pilot. With change
  // set, SYMBOL is written in the slot, so that the copy at its end gives
  // the transmit slot other settings than the receive slot's.
  task automatic place_last_symbol(int place, int stall, string what, bit change = 1'b0,
                                   logic [31:0] symbol = '0);
    real          receive_start;
    real          limit;
    slot_counts_t start_counts;
    slot_counts_t end_counts;
    int           out;
    int           dropped;

    next_receive_start(receive_start);
    #(receive_start - $realtime);
    sink_stall = 1'b1;
    take_counts(start_counts);
    if (change) begin
      reg_set(REG_SYMBOL, symbol);
    end
    limit = $realtime + (cfg_r + cfg_g) * SYMBOL_NS;
    while (m_axis_stalls - start_counts.stalls < stall - 1 && $realtime < limit) @(negedge core_clk);
    sink_stall = 1'b0;
    counts_after_transmit(end_counts);

    out     = end_counts.symbols - start_counts.symbols;
    dropped = end_counts.drops - start_counts.drops;
    $display("%s: IDFT start placed %0d cycles from the deadline, stall of %0d cycles: %0d symbols on m_axis, %0d dropped",
             what, place, end_counts.stalls - start_counts.stalls, out, dropped);
    check(end_counts.stalls - start_counts.stalls == stall,
          $sformatf("%s: m_axis stalled %0d cycles, %0d placed", what, end_counts.stalls - start_counts.stalls, stall));
    check(out + dropped == cfg_r - 1,
          $sformatf("%s, IDFT start %0d cycles from the deadline: %0d of %0d data symbols on m_axis or counted in RX_DROPS",
                    what, place, out + dropped, cfg_r - 1));
    check(dropped == ((place > 0) ? 1 : 0),
          $sformatf("%s, IDFT start %0d cycles from the deadline: RX_DROPS rose by %0d, %0d expected",
                    what, place, dropped, (place > 0) ? 1 : 0));
    check_pilot(start_counts, end_counts, $sformatf("%s, IDFT start %0d cycles from the deadline", what, place));
  endtask

  // Stall of the last data symbol itself, from its first beat. A symbol
  // whose IDFT started k cycles before the deadline absorbs a stall of
  // M/2 + 67 + k cycles at 1.125 GHz and M/2 + 64 + k at 1.25 GHz, where M is
  // the transmit slot's. A longer one makes the pilot late, and the
  // transmit slot of the pilot alone sends zeros in all its cycles.
  task automatic stall_last_symbol(int stall, bit late, string what);
    real          receive_start;
    real          limit;
    slot_counts_t start_counts;
    slot_counts_t end_counts;
    int           stalls;

    next_receive_start(receive_start);
    #(receive_start - $realtime);
    take_counts(start_counts);
    limit = $realtime + (cfg_r + cfg_g) * SYMBOL_NS;
    while (u_sink.symbols == start_counts.symbols && $realtime < limit) @(posedge core_clk);
    sink_stall = 1'b1;
    stalls = m_axis_stalls;
    while (m_axis_stalls - stalls < stall - 1 && $realtime < limit) @(negedge core_clk);
    sink_stall = 1'b0;
    counts_after_transmit(end_counts);

    $display("%s: last symbol stalled %0d cycles: %0d symbols on m_axis, %0d dropped, %0d zero pilots, %0d transmit underruns",
             what, m_axis_stalls - stalls, end_counts.symbols - start_counts.symbols, end_counts.drops - start_counts.drops,
             end_counts.zero_pilots - start_counts.zero_pilots, end_counts.underruns - start_counts.underruns);
    check(m_axis_stalls - stalls == stall,
          $sformatf("%s: last symbol stalled %0d cycles, %0d placed", what, m_axis_stalls - stalls, stall));
    check(end_counts.symbols - start_counts.symbols == cfg_r - 1 && end_counts.drops == start_counts.drops,
          $sformatf("%s: %0d data symbols on m_axis and %0d dropped, %0d expected on m_axis", what,
                    end_counts.symbols - start_counts.symbols, end_counts.drops - start_counts.drops, cfg_r - 1));
    if (late) begin
      check(end_counts.zero_pilots - start_counts.zero_pilots == 1 &&
            end_counts.underruns - start_counts.underruns == SYMBOL_SAMPLES * cfg_t,
            $sformatf("%s: %0d zero pilots and %0d transmit underruns, a late pilot gives 1 and %0d", what,
                      end_counts.zero_pilots - start_counts.zero_pilots, end_counts.underruns - start_counts.underruns,
                      SYMBOL_SAMPLES * cfg_t));
    end else begin
      check_pilot(start_counts, end_counts, what);
    end
  endtask

  // M = 480 and 64-QAM in slots of R = 3, T = 1 and G = 3, whose transmit
  // slots hold the pilot alone and take no payload
  task automatic test_deadline_edges();
    int deadline;
    int drain;
    int absorbed;

    stop_slots();
    sink_ready = 100;
    configure(3, 2, 0, 3, 1, 3, 256, 1'b0);
    deadline = deadline_cycles(cfg_m, cfg_g, core_period, cfg_m, cfg_modulation);
    drain    = drain_cycles(cfg_m, cfg_modulation);
    $display("deadline: %0d core cycles after the end of a receive slot at M = %0d, G = %0d", deadline, cfg_m, cfg_g);
    start_slots();
    wait_transmit_slot();

    // Each side of the deadline, and inside release 1.1's band
    place_last_symbol(-3, placing_stall(-3, deadline, cfg_m, cfg_modulation, core_period), "deadline at M = 480");
    place_last_symbol(3, placing_stall(3, deadline, cfg_m, cfg_modulation, core_period), "deadline at M = 480");
    place_last_symbol(drain - 100, placing_stall(drain - 100, deadline, cfg_m, cfg_modulation, core_period),
                      "deadline at M = 480");

    // The last symbol at its natural start, stalled just short of and just
    // past what it absorbs. The 8 cycles cover the 3 by which the clock
    // crossing moves the edge and the error of the natural start.
    absorbed = cfg_m / 2 + ((core_period < 0.85) ? 64 : 67) +
               int'(deadline - natural_idft_start(cfg_m, core_period));
    stall_last_symbol(absorbed - 8, 1'b0, $sformatf("stall of the last symbol, %0d cycles absorbed", absorbed));
    stall_last_symbol(absorbed + 8, 1'b1, $sformatf("stall of the last symbol, %0d cycles absorbed", absorbed));

    // Transmit slot at M = 32 and QPSK after a receive slot at M = 480 and
    // 64-QAM. The copy at the receive slot's end puts M = 32 in the shadow,
    // while the deadline must still hold the receive slot's D of 1,435
    // cycles and not the 150 of M = 32 and QPSK. The symbol placed 200
    // cycles late would delay the pilot if it went on.
    deadline = deadline_cycles(32, cfg_g, core_period, cfg_m, cfg_modulation);
    place_last_symbol(200, placing_stall(200, deadline, cfg_m, cfg_modulation, core_period),
                      "deadline after a copy of M = 32 and QPSK", 1'b1,
                      symbol_value(32, 0, 0, pattern_words[table_entry(0, 0, 7)]));
  endtask

  // ==========================================================================
  // Test: QPSK with a random m_axis_tready
  // ==========================================================================
  // At QPSK a demapper word holds fewer LLRs than a beat, so a stall
  // empties the packer within a few cycles. Every symbol must still end
  // with m_axis_tlast on its own last beat, with its full length.
  task automatic test_random_ready();
    int start_count;
    int start_symbols;

    stop_slots();
    configure(1, 0, 1, 3, 3, 3, 256, 1'b0);
    sink_ready = 50;
    start_count   = u_sink.matched;
    start_symbols = u_sink.symbols;
    start_traffic();
    wait_transmit_slot();
    loop_check = 1'b1;
    wait_matched(start_count + 4, 40, "QPSK with a random m_axis_tready");
    $display("random ready: %0d QPSK symbols at M = 96 named, %0d on m_axis", u_sink.matched - start_count,
             u_sink.symbols - start_symbols);
    for (int index = start_symbols; index < u_sink.symbols && index < MAX_HISTORY; index++) begin
      check(u_sink.history_llrs[index] == source_llrs,
            $sformatf("receive symbol %0d of %0d LLRs with a random m_axis_tready, QPSK at M = 96 gives %0d",
                      index, u_sink.history_llrs[index], source_llrs));
    end
    check(u_sink.bit_errors == 0, "LLR sign errors with a random m_axis_tready");
    sink_ready = 100;
  endtask

  // ==========================================================================
  // Test: pilot at the edge of a stall
  // ==========================================================================
  // A stall of the last receive symbol close to what it absorbs (interface
  // specification, section 3.2) brings the pilot to the transmit FIFO only
  // a few samples before the transmit slot opens, so that the FIFO is read
  // in every cycle from nearly empty. The pilot must then go out whole and
  // in order, or else be late and leave only zeros, each counted in
  // FIFO_ERRORS[31:16] (section 4.2). The stall steps up after a pilot on
  // time and down after a late one, so that it stays at the edge while
  // each frame meets the clocks at another phase.
  localparam int EDGE_FRAMES = 12;

  task automatic test_pilot_edge();
    logic [31:0]  pilot [SYMBOL_SAMPLES];
    logic [31:0]  word;
    slot_counts_t start_counts;
    slot_counts_t end_counts;
    real          receive_start;
    real          limit;
    int           deadline;
    int           stall;
    int           stalls;
    int           rise;
    int           first_difference;
    int           on_time;
    int           late;
    bit           silent;

    stop_slots();
    sink_ready = 100;
    reg_write(REG_FIFO_ERRORS, 32'h0, word);
    configure(0, 2, 0, 3, 1, 2, 256, 1'b0);
    deadline = deadline_cycles(cfg_m, cfg_g, core_period, cfg_m, cfg_modulation);
    take_counts(start_counts);
    start_slots();

    // Pilot without a stall
    wait_transmit_slot();
    #(cfg_t * SYMBOL_NS + 400.0);
    take_counts(end_counts);
    pilot  = u_loop.first_symbol;
    silent = 1'b1;
    foreach (pilot[index]) begin
      if (pilot[index] !== 32'h0) begin
        silent = 1'b0;
      end
    end
    check(!silent && end_counts.underruns == start_counts.underruns,
          $sformatf("pilot edge: the slot without a stall sent no whole pilot (%0d transmit underruns)",
                    end_counts.underruns - start_counts.underruns));

    // Stalls around the edge
    stall   = cfg_m / 2 + ((core_period < 0.85) ? 64 : 67) + int'(deadline - natural_idft_start(cfg_m, core_period));
    on_time = 0;
    late    = 0;
    for (int frame = 0; frame < EDGE_FRAMES; frame++) begin
      next_receive_start(receive_start);
      #(receive_start - $realtime);
      take_counts(start_counts);
      limit = $realtime + (cfg_r + cfg_g) * SYMBOL_NS;
      while (u_sink.symbols == start_counts.symbols && $realtime < limit) @(posedge core_clk);
      sink_stall = 1'b1;
      stalls     = m_axis_stalls;
      while (m_axis_stalls - stalls < stall - 1 && $realtime < limit) @(negedge core_clk);
      sink_stall = 1'b0;
      counts_after_transmit(end_counts);
      check(m_axis_stalls - stalls == stall,
            $sformatf("pilot edge: m_axis stalled %0d cycles, %0d placed", m_axis_stalls - stalls, stall));
      check(end_counts.symbols - start_counts.symbols == cfg_r - 1 && end_counts.drops == start_counts.drops,
            $sformatf("pilot edge, stall of %0d cycles: %0d data symbols on m_axis and %0d dropped, %0d expected on m_axis",
                      stall, end_counts.symbols - start_counts.symbols, end_counts.drops - start_counts.drops, cfg_r - 1));

      // Whole pilot or counted zeros
      rise             = end_counts.underruns - start_counts.underruns;
      first_difference = -1;
      silent           = 1'b1;
      for (int index = SYMBOL_SAMPLES - 1; index >= 0; index--) begin
        if (u_loop.first_symbol[index] !== pilot[index]) begin
          first_difference = index;
        end
        if (u_loop.first_symbol[index] !== 32'h0) begin
          silent = 1'b0;
        end
      end
      if (first_difference < 0) begin
        on_time++;
        check(rise == 0,
              $sformatf("pilot edge, stall of %0d cycles: the pilot went out whole, but FIFO_ERRORS[31:16] rose by %0d",
                        stall, rise));
        stall++;
      end else if (silent) begin
        late++;
        check(rise == SYMBOL_SAMPLES * cfg_t,
              $sformatf("pilot edge, stall of %0d cycles: a late pilot left %0d zero samples, but FIFO_ERRORS[31:16] rose by %0d",
                        stall, SYMBOL_SAMPLES * cfg_t, rise));
        stall--;
      end else begin
        fail($sformatf("pilot edge, stall of %0d cycles: sample %0d of the transmit slot is %h, the pilot's is %h, and FIFO_ERRORS[31:16] rose by %0d; neither the whole pilot nor zeros alone",
                       stall, first_difference, u_loop.first_symbol[first_difference], pilot[first_difference], rise));
        stall--;
      end
    end
    $display("pilot edge: %0d pilots on time and %0d late in %0d frames, last stall %0d cycles",
             on_time, late, EDGE_FRAMES, stall);
    check(on_time > 0 && late > 0, "pilot edge: the stalls never met the edge between a pilot on time and a late one");
  endtask

  // ==========================================================================
  // Test: unique words replaced while their user runs
  // ==========================================================================
  // After a transmit slot at M = 480 the running user's unique words are
  // written negated. The receive slot that follows takes the symbol sent
  // with the old words against the new ones, whose residual, about 1.6 x
  // 2^32, must read saturated. The next transmit slot is built with the
  // new words, and its symbol's residual is small again.
  function automatic logic [15:0] negated(logic [15:0] value);
    return (value == 16'h8000) ? 16'h7FFF : 16'(-$signed(value));
  endfunction

  task automatic read_next_residual(output logic [31:0] value, output bit found);
    int  count;
    real limit;
    count = u_sink.symbols;
    limit = $realtime + 12 * SYMBOL_NS;
    while (u_sink.symbols == count && $realtime < limit) @(posedge core_clk);
    found = (u_sink.symbols == count + 1);
    #(RESIDUAL_WAIT_NS);
    found = found && (u_sink.symbols == count + 1);
    reg_read(REG_UW_RESIDUAL, value);
  endtask

  task automatic test_residual_saturation();
    logic [31:0] word;
    logic [31:0] value;
    bit          found;

    stop_slots();
    sink_ready = 100;
    configure(3, 0, 0, 2, 2, 3, 256, 1'b0);
    start_traffic();
    wait_transmit_slot();
    loop_check = 1'b1;
    while (cnv_tx_en === 1'b1) @(posedge smp_clk);

    for (int tail = 0; tail < 2; tail++) begin
      reg_set(REG_UW_ADDR, {24'h0, 2'd0, tail[0], 5'd0});
      for (int index = 0; index < 15; index++) begin
        word = uw_words[256 * 3 + 32 * tail + index];
        reg_write(REG_UW_DATA, {negated(word[31:16]), negated(word[15:0])}, value);
      end
    end

    read_next_residual(value, found);
    $display("residual: %h with the unique words negated after transmission", value);
    check(found, "no receive symbol after the unique words were negated");
    check(value == 32'hFFFF_FFFF, $sformatf("UW_RESIDUAL %h against negated unique words, saturation expected", value));

    wait_transmit_slot();
    while (cnv_tx_en === 1'b1) @(posedge smp_clk);
    read_next_residual(value, found);
    $display("residual: %0d with the negated unique words sent and received", value);
    check(found, "no receive symbol sent with the negated unique words");
    check(value < 32'h0100_0000, $sformatf("UW_RESIDUAL %h with matching unique words", value));
    check(u_sink.bit_errors == 0, "LLR sign errors with replaced unique words");
  endtask

  // ==========================================================================
  // Test: s_axis starvation and framing errors
  // ==========================================================================
  task automatic test_starve();
    int value;
    int kinds [4] = '{1, 2, 0, 3};

    configure(1, 2, 1, 3, 3, 3, 256, 1'b1);
    start_slots();
    wait_transmit_slot();
    loop_check = 1'b1;

    // No payload until the last data symbol of the first transmit slot is
    // on the converter, so every data symbol of that slot is a zero symbol.
    wait_symbols(cfg_t - 0.5);

    // Serials 0, 1 and 3 break the framing, each in its own way
    source_enable = 1'b1;
    foreach (kinds[index]) begin
      source_bad = kinds[index];
      while (!(u_source.busy && u_source.next_serial == index)) @(posedge core_clk);
    end
    source_bad = 0;

    wait_transmit_slot();
    wait_transmit_slot();
    wait_symbols(cfg_t + cfg_g + cfg_r + 2);

    read_counter(REG_TX_UNDERRUNS, value);
    $display("starve: %0d underruns, %0d zero symbols seen", value, u_loop.zero_symbols);
    check(value == cfg_t - 1, $sformatf("TX_UNDERRUNS %0d in a transmit slot of %0d data symbols with no payload", value, cfg_t - 1));
    check(value == u_loop.zero_symbols,
          $sformatf("TX_UNDERRUNS %0d, %0d zero symbols seen at cnv_tx", value, u_loop.zero_symbols));
    read_counter(REG_FRAME_ERRORS, value);
    check(value == 3, $sformatf("FRAME_ERRORS %0d after three broken symbols", value));
    check(u_sink.first_serial == 2, $sformatf("first received serial %0d, 2 expected", u_sink.first_serial));
    check(u_sink.missing == 1, $sformatf("%0d serials missing, only the broken serial 3 may be", u_sink.missing));
    check(u_sink.matched >= 2 * (cfg_t - 1), $sformatf("%0d symbols matched after starvation", u_sink.matched));
    check(u_sink.bit_errors == 0, "LLR sign errors after starvation");
    read_counter(REG_FIFO_ERRORS, value);
    check(value == 0, $sformatf("FIFO_ERRORS %h with starvation", value));

    test_counter_clears();
    test_pilot_edge();
  endtask

  // ==========================================================================
  // Test: counters and their clears
  // ==========================================================================
  // A gap of one symbol, below the minimum, starts each transmit slot with
  // an empty FIFO, which counts transmit underruns in FIFO_ERRORS[31:16].
  // With the sequence stopped every counter holds, a write to one counter
  // clears that counter alone, and no read clears FIFO_ERRORS or
  // TX_UNDERRUNS.
  task automatic test_counter_clears();
    int          errors_before;
    int          underruns_before;
    int          value;
    logic [31:0] word;

    stop_slots();
    check(1 < min_gaps[1], $sformatf("a gap of one symbol is not below the minimum of %0d at M = 96", min_gaps[1]));
    configure(1, 2, 1, 3, 3, 1, 256, 1'b0);
    start_slots();
    wait_transmit_slot();
    wait_transmit_slot();
    stop_slots();
    wait_symbols(1);

    read_counter(REG_FIFO_ERRORS, errors_before);
    read_counter(REG_TX_UNDERRUNS, underruns_before);
    $display("counters: FIFO_ERRORS %h, TX_UNDERRUNS %0d after slots with a gap of one symbol",
             errors_before, underruns_before);
    check(errors_before[31:16] > 0, "no transmit FIFO underrun with a gap below the minimum");
    check(underruns_before > 0, "no zero symbol in transmit slots without payload");

    // Writes to the other registers and reads of every counter
    reg_set(REG_SIGMA2, 32'd256);
    reg_write(REG_RX_DROPS, 32'h0, word);
    reg_write(REG_FRAME_ERRORS, 32'h0, word);
    reg_write(REG_STATUS, 32'h0, word);
    for (int addr = 'h10; addr <= 'h18; addr++) begin
      if (addr != 'h13) begin
        reg_read(8'(addr), word);
      end
    end
    ring_idle(64);
    reg_expect(REG_FIFO_ERRORS, 32'(errors_before), "FIFO_ERRORS after writes to other registers");
    reg_expect(REG_FIFO_ERRORS, 32'(errors_before), "FIFO_ERRORS read twice");
    reg_expect(REG_TX_UNDERRUNS, 32'(underruns_before), "TX_UNDERRUNS after writes to other registers");

    // Each clear acts on its own counter
    reg_write(REG_TX_UNDERRUNS, 32'h0, word);
    reg_expect(REG_TX_UNDERRUNS, 32'h0, "TX_UNDERRUNS after its clear");
    reg_expect(REG_FIFO_ERRORS, 32'(errors_before), "FIFO_ERRORS after a clear of TX_UNDERRUNS");
    reg_write(REG_FIFO_ERRORS, 32'h0, word);
    reg_expect(REG_FIFO_ERRORS, 32'h0, "FIFO_ERRORS after its clear");
    ring_idle(64);
    reg_expect(REG_FIFO_ERRORS, 32'h0, "FIFO_ERRORS after its clear has crossed");

    test_reset_fifo_errors();
    test_deadline();
    test_random_ready();
  endtask

  // ==========================================================================
  // Test: FIFO_ERRORS across a sample domain reset
  // ==========================================================================
  // With R = 0 and G = 0 the transmit slot opens right after the release
  // with an empty transmit FIFO, so every slot cycle sends a zero sample
  // and counts a transmit underrun until a symbol arrives (interface
  // specification, sections 4.1 and 4.2). A burst of FIFO_ERRORS reads on
  // consecutive ring cycles spans the release. The first read that shows a
  // snapshot taken after the release may hold only underruns that came after
  // the release, at most one for each zero sample seen at cnv_tx from the
  // release to its response. The same reset with a FIFO_ERRORS clear
  // written while the sample domain is in reset, released at the same
  // ring_clk phase, carries the clear with the first snapshot request
  // after the release (section 6.5), so that snapshot reads 0.
  localparam int BURST_READS = 32;

  longint tx_zero_samples = 0;

  always @(posedge smp_clk) begin
    if (cnv_tx_en === 1'b1 && cnv_tx_data === 32'h0) begin
      tx_zero_samples++;
    end
  end

  task automatic reset_with_reads(bit clear, output logic [31:0] values [BURST_READS],
                                  output real times [BURST_READS], output longint zeros [BURST_READS],
                                  output real released);
    logic [31:0] value;
    logic [47:0] frame;
    longint      zeros_seen [BURST_READS];
    longint      zeros_at_release;
    real         edge_zero;
    int          count;

    @(posedge ring_clk);
    edge_zero = $realtime;
    #(2.0);
    smp_rst_n = 1'b0;
    fork
      begin
        #(edge_zero + 32 * RING_PERIOD + 2.0 - $realtime);
        smp_rst_n        = 1'b1;
        released         = $realtime;
        zeros_at_release = tx_zero_samples;
      end
      begin
        if (clear) begin
          reg_write(REG_FIFO_ERRORS, 32'h0, value);
          check(value == 32'h0, $sformatf("FIFO_ERRORS clear during a sample domain reset answered %h", value));
          check($realtime < edge_zero + 16 * RING_PERIOD, "FIFO_ERRORS clear not answered within 16 ring cycles");
        end
        #(edge_zero + 16 * RING_PERIOD + 1.0 - $realtime);
        while (ring_lock) @(posedge ring_clk);
        ring_lock = 1'b1;
        check(ring_frames.size() == 0, "ring frame waiting before the read burst");
        for (int index = 0; index < BURST_READS; index++) begin
          send_frame(CMD_READ, 6'd0, REG_FIFO_ERRORS, 32'h0, 0, 0);
        end
        count = 0;
        for (int cycle = 0; cycle < 40 * BURST_READS && count < BURST_READS; cycle++) begin
          @(posedge ring_clk);
          while (ring_frames.size() != 0 && count < BURST_READS) begin
            frame             = ring_frames.pop_front();
            values[count]     = frame[31:0];
            times[count]      = $realtime;
            zeros_seen[count] = tx_zero_samples;
            check(frame[47:32] == {CMD_RESPONSE, 6'd0, REG_FIFO_ERRORS},
                  $sformatf("ring frame %h in a burst of FIFO_ERRORS reads", frame));
            count++;
          end
        end
        ring_lock = 1'b0;
        check(count == BURST_READS, $sformatf("%0d of %0d reads of a burst answered", count, BURST_READS));
      end
    join

    for (int index = 0; index < BURST_READS; index++) begin
      zeros[index] = (times[index] > released) ? zeros_seen[index] - zeros_at_release : 0;
    end
    check(times[0] < released, "the read burst began after the release");
  endtask

  task automatic test_reset_fifo_errors();
    logic [31:0] values [BURST_READS];
    real         times [BURST_READS];
    longint      zeros [BURST_READS];
    real         offsets [BURST_READS];
    real         released;
    int          first;

    stop_slots();
    configure(1, 0, 1, 0, 2, 0, 256, 1'b0);
    start_traffic();
    wait_transmit_slot();
    wait_transmit_slot();

    // No clear: underruns after the release
    reset_with_reads(1'b0, values, times, zeros, released);
    first = -1;
    for (int index = 1; index < BURST_READS; index++) begin
      offsets[index] = times[index] - released;
      if (first < 0 && times[index] > released && values[index] !== values[0]) begin
        first = index;
      end
    end
    check(first > 0, "FIFO_ERRORS never changed after a sample domain reset");
    if (first > 0) begin
      $display("fifo_errors: first snapshot after a sample domain reset, R = 0 and G = 0: FIFO_ERRORS %h, read %0.1f ns after the release, %0d zero samples at cnv_tx from the release to the response (%0d to the read before it)",
               values[first], offsets[first], zeros[first], zeros[first - 1]);
      check(values[first][15:0] == 16'h0, $sformatf("%0d receive overflows with R = 0", values[first][15:0]));
      check(values[first][31:16] > 0, "no transmit underrun in the first snapshot after the release");
      for (int index = first; index < BURST_READS; index++) begin
        check(longint'(values[index][31:16]) <= zeros[index],
              $sformatf("FIFO_ERRORS[31:16] %0d at %0.1f ns after a release, only %0d zero samples sent since",
                        values[index][31:16], offsets[index], zeros[index]));
      end
    end

    // FIFO_ERRORS cleared during the reset: the first snapshot after the
    // release carries the clear
    wait_transmit_slot();
    wait_transmit_slot();
    reset_with_reads(1'b1, values, times, zeros, released);
    for (int index = 0; index < BURST_READS; index++) begin
      check(longint'(values[index][31:16]) <= zeros[index],
            $sformatf("FIFO_ERRORS[31:16] %0d at %0.1f ns after a release with a clear, only %0d zero samples sent since",
                      values[index][31:16], times[index] - released, zeros[index]));
    end
    if (first > 0) begin
      check(times[first] - released > offsets[first] - 0.1 && times[first] - released < offsets[first] + 0.1,
            "FIFO_ERRORS reads of the two bursts at different ring cycles");
      $display("fifo_errors: with a clear during the reset, FIFO_ERRORS %h at %0.1f ns after the release",
               values[first], times[first] - released);
      check(values[first] == 32'h0,
            $sformatf("FIFO_ERRORS %h in the first snapshot after a sample domain reset during which it was cleared",
                      values[first]));
    end
  endtask

  // ==========================================================================
  // Receive slots judged at the ports
  // ==========================================================================
  // Times of sample edges, counted as the loopback counts them, from the
  // latest transmit slot start. The sample clock is exactly periodic in
  // the simulator, at the measured period.
  function automatic real edge_time(longint sample_edge);
    int reference;
    reference = (u_loop.slots > 256) ? 255 : u_loop.slots - 1;
    return u_loop.slot_start_time[reference] + (sample_edge - u_loop.slot_start_cycle[reference]) * smp_cycle_ns;
  endfunction

  // Receive slot that a transmit slot lands on with the frame's loopback
  function automatic longint receive_edge_after(int slot);
    return u_loop.slot_start_cycle[slot] + SYMBOL_SAMPLES * (cfg_t + cfg_g);
  endfunction

  function automatic real samples_ns(real samples);
    return samples * smp_cycle_ns;
  endfunction

  // Every symbol on m_axis from one receive slot, taken by the time of its
  // last beat. A symbol is right when it names a serial and every LLR sign
  // equals the payload bit sent. A window that held only zeros at cnv_rx
  // gives a zero estimate (pilot) or a zero symbol (data), and either gives
  // LLR 0 on every sign bit (signless). So a slot whose pilot window held
  // zeros may give only signless symbols, and a slot with a real pilot
  // only right ones, or signless ones where one of its data windows held
  // zeros. Any other symbol was not equalized with its own slot's pilot.
  typedef enum {RECEIVED_DATA, RECEIVED_ZERO_DATA, RECEIVED_ZERO_PILOT} received_t;

  typedef struct {
    int symbols;
    int right;
    int wrong;
  } slot_outputs_t;

  task automatic judge_outputs(real from, real to, received_t received, string what,
                               output slot_outputs_t outputs);
    bit    signless;
    bit    named;
    bit    right;
    string note;
    note = "";
    if (received == RECEIVED_ZERO_PILOT) begin
      note = ", pilot window all zero";
    end
    outputs.symbols = 0;
    outputs.right   = 0;
    outputs.wrong   = 0;
    check(u_sink.symbols <= MAX_HISTORY, "receive history full");
    for (int index = 0; index < u_sink.symbols && index < MAX_HISTORY; index++) begin
      if (u_sink.history_time[index] > from && u_sink.history_time[index] <= to) begin
        outputs.symbols++;
        signless = u_sink.history_signs[index] > 0 &&
                   u_sink.history_sign_zeros[index] == u_sink.history_signs[index];
        named    = u_sink.history_serial[index] >= 0 && u_sink.history_errors[index] == 0;
        case (received)
          RECEIVED_DATA:      right = named;
          RECEIVED_ZERO_DATA: right = named || signless;
          default:            right = signless;
        endcase
        if (right) begin
          outputs.right++;
        end else begin
          outputs.wrong++;
          fail($sformatf("%s: receive symbol at %0.1f ns (%0d LLRs, serial %0d, %0d sign errors, %0d of %0d sign LLRs 0%s) not equalized with its own slot's pilot",
                         what, u_sink.history_time[index], u_sink.history_llrs[index], u_sink.history_serial[index],
                         u_sink.history_errors[index], u_sink.history_sign_zeros[index], u_sink.history_signs[index],
                         note));
        end
      end
    end
  endtask

  // Sample edges from the first edge after a reset's release to the first
  // sample of the restarted receive slot, measured from the transmit slot
  // of the restarted frame, which follows R + G symbols after it
  task automatic restart_edge(output longint sample_edge);
    wait_transmit_slot();
    sample_edge = u_loop.slot_start_cycle[u_loop.slots - 1] - SYMBOL_SAMPLES * (cfg_r + cfg_g);
  endtask

  // Sample domain reset from half a sample before one edge to half a
  // sample before another, so that the release meets a known edge
  task automatic smp_reset_edges(longint assert_edge, longint release_edge);
    #(edge_time(assert_edge) - 0.5 * smp_cycle_ns - $realtime);
    smp_rst_n = 1'b0;
    #(edge_time(release_edge) - 0.5 * smp_cycle_ns - $realtime);
    smp_rst_n = 1'b1;
  endtask

  // Core reset from a time, at least length long, released 2 ns after a
  // ring_clk edge, so that the reload meets the same ring phase each time
  task automatic core_reset_from(real assert_time, real length, output longint release_edge,
                                 output real released);
    #(assert_time - $realtime);
    core_rst_n = 1'b0;
    #(length);
    @(posedge ring_clk);
    #(2.0);
    core_rst_n   = 1'b1;
    released     = $realtime;
    release_edge = u_loop.cycle;
  endtask

  // ==========================================================================
  // Test: pilot lost to a gap below the minimum
  // ==========================================================================
  // M = 480 and 64-QAM with R = T = 4 and G = 0, payload buffered. The
  // transmit symbols are late, as a gap below the minimum allows, so the
  // first transmit windows at cnv_tx can be zero, and their transforms may
  // still hold the FFT memories when the next receive slot opens. Each
  // receive slot must give only symbols equalized with its own pilot, and
  // each of its data symbols must leave m_axis or be counted in RX_DROPS,
  // where a lost pilot may be counted with them. The loopback is 1,024 T samples for the
  // first slots, and then one symbol shorter, which puts every transmit
  // window one place earlier in the receive slot, so that a slot's data
  // windows carry the transmit slot's first symbols whichever its pilot
  // window holds.
  localparam int GAP_FRAMES = 5;

  task automatic test_lost_pilot_gap();
    int            first;
    int            slot;
    int            early;
    real           receive_start;
    real           window_end;
    int            drops;
    int            drops_before;
    logic [15:0]   mask;
    received_t     received;
    slot_outputs_t outputs;
    string         what;

    configure(3, 2, 0, 4, 4, 0, 16, 1'b0);
    check(cfg_g < min_gaps[3], $sformatf("G = %0d is not below the minimum gap of %0d", cfg_g, min_gaps[3]));
    u_sink.bits_per_point = MOD_BITS[cfg_modulation];
    start_traffic();
    wait_transmit_slot();
    first        = u_loop.slots - 1;
    drops_before = 0;

    for (slot = 0; slot < 2 * GAP_FRAMES; slot++) begin
      // Transmit symbols that the shorter loopback skips
      early = (slot > GAP_FRAMES) ? 1 : 0;
      if (slot == 0) begin
        receive_start = edge_time(u_loop.slot_start_cycle[first] - SYMBOL_SAMPLES * (cfg_r + cfg_g));
        mask          = 16'hFFFF;
      end else begin
        receive_start = edge_time(receive_edge_after(first + slot - 1));
        mask          = (u_loop.slot_zero_mask[first + slot - 1] >> early) | (16'hFFFF << (cfg_t - early));
      end
      mask     = mask & ((16'h1 << cfg_r) - 16'h1);
      received = mask[0] ? RECEIVED_ZERO_PILOT : (mask != 16'h0) ? RECEIVED_ZERO_DATA : RECEIVED_DATA;
      window_end = receive_start + samples_ns(SYMBOL_SAMPLES * (cfg_r + 2.5));
      #(window_end - $realtime);
      read_counter(REG_RX_DROPS, drops);
      what = $sformatf("gap below the minimum, loopback %0d samples, receive slot %0d", loop_delay, slot);
      judge_outputs(receive_start + samples_ns(SYMBOL_SAMPLES), window_end, received, what, outputs);
      $display("%s: zero windows received %b, %0d symbols on m_axis (%0d right), RX_DROPS rose by %0d",
               what, mask, outputs.symbols, outputs.right, drops - drops_before);
      check(outputs.symbols + drops - drops_before >= cfg_r - 1 &&
            outputs.symbols + drops - drops_before <= cfg_r,
            $sformatf("%s: %0d symbols on m_axis and %0d counted in RX_DROPS for %0d data symbols and a pilot",
                      what, outputs.symbols, drops - drops_before, cfg_r - 1));
      drops_before = drops;

      // The next receive slot takes the transmit slot now being sent
      if (slot == GAP_FRAMES) begin
        loop_delay = SYMBOL_SAMPLES * (cfg_t + cfg_g - 1);
      end
    end
  endtask

  // ==========================================================================
  // Test: pilot lost after a sample domain reset
  // ==========================================================================
  // M = 480 and QPSK with R = T = 4 at the minimum gap and steady traffic.
  // smp_rst_n is held low for 30 samples (40.7 ns) from 150 to 600 samples
  // into the second, third or fourth symbol of a receive slot, while the
  // symbol before it is in the FFT passes and has not asked for pass five
  // (it asks 81 samples and 3 + 1,084 core cycles after its last sample,
  // baseband specification, sections 3.4 and 5.3) and the cut symbol is being
  // collected. Both are dropped and counted, and the data symbols answered
  // before the reset leave m_axis. The restarted receive slot begins a
  // measured number of edges after the release, and the loopback is set
  // for it to take the transmit slot before the cut one from its pilot, so
  // that its data symbols equalized with its own pilot name their serials
  // with every sign right. A restarted slot whose pilot is lost must have
  // its data symbols dropped and counted instead.
  localparam int RESET_CUT_ROUNDS = 2;
  localparam int PLACE_TOLERANCE  = 3;

  task automatic test_lost_pilot_reset();
    longint        latency;
    longint        release_edge;
    longint        start_edge;
    longint        planned;
    longint        receive_edge;
    longint        assert_edge;
    longint        transmit_cycle;
    int            transmit_slot;
    int            symbol;
    int            place;
    int            drops;
    int            drops_before;
    real           released;
    slot_outputs_t cut;
    slot_outputs_t restarted;
    string         what;

    configure(3, 0, 0, 4, 4, min_gaps[3], 16, 1'b0);
    start_traffic();
    wait_transmit_slot();
    loop_check = 1'b1;
    wait_matched(cfg_r - 1, 40, "traffic before the sample domain resets");

    // Start latency of a restarted slot, from a reset in the gap after a
    // transmit slot
    wait_transmit_slot();
    loop_check   = 1'b0;
    assert_edge  = u_loop.slot_start_cycle[u_loop.slots - 1] + SYMBOL_SAMPLES * cfg_t + 300;
    release_edge = assert_edge + 30;
    smp_reset_edges(assert_edge, release_edge);
    restart_edge(start_edge);
    latency = start_edge - release_edge;
    $display("lost pilot after a sample reset: receive slot restarts %0d edges after the release", latency);

    for (int step = 0; step < 3 * RESET_CUT_ROUNDS; step++) begin
      symbol = 1 + step % 3;
      place  = 150 + $urandom_range(450);
      what   = $sformatf("sample domain reset %0d samples into symbol %0d of a receive slot", place, symbol);

      // Cut slot after the transmit slot just seen, with RX_DROPS read
      // before it
      transmit_slot  = u_loop.slots - 1;
      transmit_cycle = u_loop.slot_start_cycle[transmit_slot];
      receive_edge   = receive_edge_after(transmit_slot);
      read_counter(REG_RX_DROPS, drops_before);
      check($realtime < edge_time(receive_edge), $sformatf("%s: RX_DROPS read after the slot began", what));
      assert_edge  = receive_edge + SYMBOL_SAMPLES * symbol + place;
      release_edge = assert_edge + 30;
      smp_reset_edges(assert_edge, release_edge);
      released = $realtime;
      planned  = release_edge + latency;
      loop_delay = int'(planned - transmit_cycle);

      // Outputs of the cut slot are out before the restarted slot's first
      #(released + samples_ns(1.5 * SYMBOL_SAMPLES) - $realtime);
      u_sink.restart();
      #(edge_time(planned + SYMBOL_SAMPLES * cfg_r + SYMBOL_SAMPLES / 2) - $realtime);
      loop_delay = SYMBOL_SAMPLES * (cfg_t + cfg_g);
      #(edge_time(planned + SYMBOL_SAMPLES * cfg_r) + samples_ns(2.5 * SYMBOL_SAMPLES) - $realtime);
      read_counter(REG_RX_DROPS, drops);

      judge_outputs(edge_time(receive_edge), released + samples_ns(1.5 * SYMBOL_SAMPLES), RECEIVED_DATA,
                    {what, ", cut slot"}, cut);
      judge_outputs(released + samples_ns(1.5 * SYMBOL_SAMPLES), $realtime, RECEIVED_DATA,
                    {what, ", restarted slot"}, restarted);
      restart_edge(start_edge);
      $display("%s: restarted slot %0d edges from its planned start, cut slot %0d symbols on m_axis, restarted slot %0d (%0d right), RX_DROPS rose by %0d",
               what, start_edge - planned, cut.symbols, restarted.symbols, restarted.right, drops - drops_before);
      check(start_edge - planned <= PLACE_TOLERANCE && planned - start_edge <= PLACE_TOLERANCE,
            $sformatf("%s: placement, restarted slot began %0d edges from its planned start", what, start_edge - planned));
      check(cut.symbols == ((symbol > 1) ? symbol - 2 : 0),
            $sformatf("%s: %0d symbols of the cut slot on m_axis, the %0d data symbols answered before the reset expected",
                      what, cut.symbols, (symbol > 1) ? symbol - 2 : 0));
      check(restarted.symbols + drops - drops_before >= cfg_r + 1 &&
            restarted.symbols + drops - drops_before <= cfg_r + 2,
            $sformatf("%s: %0d symbols of the restarted slot on m_axis and %0d counted in RX_DROPS, for its %0d data symbols, its pilot and the 2 cut symbols",
                      what, restarted.symbols, drops - drops_before, cfg_r - 1));
    end
  endtask

  // ==========================================================================
  // Test: core reset in a receive slot
  // ==========================================================================
  // M = 480 and QPSK with R = T = 4 at the minimum gap and steady traffic.
  // core_rst_n is held low for 40 ns or 357 ns at points spread over a
  // receive slot. With CTRL.enable set the sequence restarts with a receive
  // slot a measured number of edges after the release, and the loopback is
  // set for it to take the transmit slot before the cut one from its
  // pilot. Its data symbols must leave m_axis equalized with its own pilot
  // or be counted in RX_DROPS, which the reset cleared, and no symbol of
  // the cut slot may be taken into it.
  localparam int CORE_CUT_PLACES [5]  = '{120, 631, 1700, 2800, 3700};
  localparam real CORE_CUT_LENGTH [5] = '{40.0, 40.0, 40.0, 40.0, 357.0};

  task automatic test_core_reset_receive();
    longint        latency;
    longint        release_edge;
    longint        start_edge;
    longint        planned;
    longint        receive_edge;
    longint        transmit_cycle;
    int            transmit_slot;
    int            drops;
    real           released;
    slot_outputs_t restarted;
    string         what;

    configure(3, 0, 0, 4, 4, min_gaps[3], 16, 1'b0);
    start_traffic();
    wait_transmit_slot();
    loop_check = 1'b1;
    wait_matched(cfg_r - 1, 40, "traffic before the core resets");

    // Start latency of a restarted slot, from a reset in the gap after a
    // transmit slot
    wait_transmit_slot();
    loop_check = 1'b0;
    core_reset_from(edge_time(u_loop.slot_start_cycle[u_loop.slots - 1] + SYMBOL_SAMPLES * cfg_t + 300), RESET_NS,
                    release_edge, released);
    restart_edge(start_edge);
    latency = start_edge - release_edge;
    $display("core reset in a receive slot: receive slot restarts %0d edges after the release", latency);

    foreach (CORE_CUT_PLACES[step]) begin
      what = $sformatf("core reset of %0.0f ns %0d samples into a receive slot", CORE_CUT_LENGTH[step],
                       CORE_CUT_PLACES[step]);
      transmit_slot  = u_loop.slots - 1;
      transmit_cycle = u_loop.slot_start_cycle[transmit_slot];
      receive_edge   = receive_edge_after(transmit_slot);
      core_reset_from(edge_time(receive_edge + CORE_CUT_PLACES[step]), CORE_CUT_LENGTH[step], release_edge, released);
      planned    = release_edge + latency;
      loop_delay = int'(planned - transmit_cycle);
      u_sink.restart();

      #(edge_time(planned + SYMBOL_SAMPLES * cfg_r + SYMBOL_SAMPLES / 2) - $realtime);
      loop_delay = SYMBOL_SAMPLES * (cfg_t + cfg_g);
      #(edge_time(planned + SYMBOL_SAMPLES * cfg_r) + samples_ns(2.5 * SYMBOL_SAMPLES) - $realtime);
      read_counter(REG_RX_DROPS, drops);
      judge_outputs(released, $realtime, RECEIVED_DATA, what, restarted);
      restart_edge(start_edge);
      $display("%s: restarted slot %0d edges from its planned start, %0d symbols on m_axis (%0d right), RX_DROPS %0d",
               what, start_edge - planned, restarted.symbols, restarted.right, drops);
      check(start_edge - planned <= PLACE_TOLERANCE && planned - start_edge <= PLACE_TOLERANCE,
            $sformatf("%s: placement, restarted slot began %0d edges from its planned start", what, start_edge - planned));
      check(restarted.symbols <= cfg_r - 1 && restarted.symbols + drops >= cfg_r - 1 && restarted.symbols + drops <= cfg_r,
            $sformatf("%s: %0d symbols on m_axis and %0d counted in RX_DROPS since the reset, the restarted slot has %0d data symbols",
                      what, restarted.symbols, drops, cfg_r - 1));
    end
  endtask

  // ==========================================================================
  // Test: CTRL.enable cleared in a receive slot
  // ==========================================================================
  // CTRL is written 0 without a hold 300 samples into a receive slot, at
  // M = 96 and 16-QAM with R = T = 2, 3 and 4 at the minimum gap. The copy
  // at the slot's end stops the sequence (interface specification, 6.4):
  // no transmit slot follows, the receive slot's symbols finish, and
  // STATUS[0] falls once the engines are idle, which the minimum gap
  // bounds. No payload may be taken for a transmit slot, so after the
  // sequence is enabled again the first serial received follows the last
  // one received before the stop.
  task automatic test_stop_in_receive();
    for (int slots = 2; slots <= 4; slots++) begin
      stop_in_receive(slots);
    end
  endtask

  task automatic stop_in_receive(int slots);
    longint        receive_edge;
    real           receive_end;
    real           written;
    real           fallen;
    real           restarted;
    int            transmit_slots;
    int            last_serial;
    int            next_serial;
    logic [31:0]   status;
    slot_outputs_t outputs;
    string         what;

    configure(1, 1, 0, slots, slots, min_gaps[1], 256, 1'b0);
    u_sink.bits_per_point = MOD_BITS[cfg_modulation];
    what = $sformatf("CTRL.enable written 0 in a receive slot of R = T = %0d, G = %0d", cfg_r, cfg_g);
    start_traffic();
    wait_transmit_slot();
    wait_transmit_slot();
    receive_edge = receive_edge_after(u_loop.slots - 1);
    receive_end  = edge_time(receive_edge + SYMBOL_SAMPLES * cfg_r);

    #(edge_time(receive_edge + 300) - $realtime);
    transmit_slots = u_loop.slots;
    reg_set(REG_CTRL, 32'h0);
    written = $realtime;
    check(written < receive_end - samples_ns(SYMBOL_SAMPLES / 2), $sformatf("%s: write not inside the slot", what));

    fallen = -1.0;
    while ($realtime < receive_end + samples_ns(SYMBOL_SAMPLES * (2 * cfg_g + cfg_t + 1))) begin
      #(samples_ns(SYMBOL_SAMPLES / 8));
      reg_read(REG_STATUS, status);
      if (!status[0] && fallen < 0.0) begin
        fallen = $realtime;
      end
    end
    judge_outputs(edge_time(receive_edge), receive_end + samples_ns(SYMBOL_SAMPLES * 2.5), RECEIVED_DATA, what, outputs);
    $display("%s: %0d transmit slots after the write, STATUS[0] read 0 first %0.1f ns after the slot end, %0d symbols of the slot on m_axis",
             what, u_loop.slots - transmit_slots, fallen - receive_end, outputs.symbols);
    check(u_loop.slots == transmit_slots,
          $sformatf("%s: %0d transmit slots followed the slot at whose end CTRL.enable 0 was copied", what,
                    u_loop.slots - transmit_slots));
    check(fallen > 0.0 && fallen <= receive_end + samples_ns(SYMBOL_SAMPLES * (cfg_g + 1)),
          $sformatf("%s: STATUS[0] still 1 %0d symbols after the slot end, though the receive drain fits in the gap of %0d",
                    what, cfg_g + 1, cfg_g));
    check(outputs.right == cfg_r - 1,
          $sformatf("%s: %0d of the slot's %0d data symbols on m_axis", what, outputs.right, cfg_r - 1));

    // Enabled again once every sample sent since the stop has passed the
    // loopback
    last_serial = u_sink.last_serial;
    #(receive_end + samples_ns(SYMBOL_SAMPLES * (3 * cfg_g + 2 * cfg_t + 1)) - $realtime);
    reg_set(REG_CTRL, 32'h1);
    restarted = $realtime;
    wait_transmit_slot();
    #(u_loop.slot_start_time[u_loop.slots - 1] + samples_ns(SYMBOL_SAMPLES * (cfg_t + cfg_g + cfg_r + 2.5)) - $realtime);
    next_serial = -1;
    for (int index = 0; index < u_sink.symbols && index < MAX_HISTORY; index++) begin
      if (next_serial < 0 && u_sink.history_time[index] > restarted && u_sink.history_serial[index] >= 0) begin
        next_serial = u_sink.history_serial[index];
      end
    end
    $display("%s: last serial before the stop %0d, first after the restart %0d", what, last_serial, next_serial);
    check(next_serial == last_serial + 1,
          $sformatf("%s: serial %0d received last before the stop and %0d first after it, payload taken for a transmit slot after the stop",
                    what, last_serial, next_serial));
    stop_slots();
  endtask

  // ==========================================================================
  // Test: slots and gaps of 0 symbols
  // ==========================================================================
  // A slot count of 0 leaves that part out (interface specification, 4.1),
  // so the frame is exactly 1,024 (R + T + 2G) samples, which the transmit
  // slot starts at cnv_tx_en show. With T = 0 the receive slots are timed
  // by their data symbols' last beats on m_axis, which follow their last
  // samples by the same processing time in core cycles, within a crossing
  // cycle or two. EMPTY_TOLERANCE in samples bounds that spread.
  localparam int EMPTY_FRAMES    = 4;
  localparam int EMPTY_TOLERANCE = 2;

  task automatic test_empty_part(int r, int t, int g);
    longint frame;
    longint period;
    real    times [$];
    real    spread;
    string  what;

    configure(0, 0, 0, r, t, g, 256, 1'b0);
    frame = SYMBOL_SAMPLES * (r + t + 2 * g);
    what  = $sformatf("SLOT with R = %0d, T = %0d, G = %0d", r, t, g);
    start_traffic();

    if (t > 0) begin
      wait_transmit_slot();
      for (int slot = 1; slot <= EMPTY_FRAMES; slot++) begin
        wait_transmit_slot();
        period = u_loop.slot_start_cycle[u_loop.slots - 1] - u_loop.slot_start_cycle[u_loop.slots - 2];
        $display("%s: transmit slots %0d samples apart", what, period);
        check(period == frame, $sformatf("%s: transmit slots %0d samples apart, the frame is %0d", what, period, frame));
        check(u_loop.last_slot_length == SYMBOL_SAMPLES * t,
              $sformatf("%s: transmit slot of %0d samples", what, u_loop.last_slot_length));
      end
    end else begin
      #(samples_ns(frame * (EMPTY_FRAMES + 2)));
      for (int index = 0; index < u_sink.symbols && index < MAX_HISTORY; index++) begin
        times.push_back(u_sink.history_time[index]);
      end
      check(times.size() >= (EMPTY_FRAMES + 1) * (r - 1),
            $sformatf("%s: %0d receive symbols on m_axis in %0d frames", what, times.size(), EMPTY_FRAMES + 1));
      for (int index = r - 1; index < times.size(); index++) begin
        spread = (times[index] - times[index - (r - 1)]) / smp_cycle_ns - frame;
        $display("%s: symbols of consecutive receive slots %0.2f samples further apart than the frame", what, spread);
        check(spread <= EMPTY_TOLERANCE && spread >= -EMPTY_TOLERANCE,
              $sformatf("%s: receive symbols of consecutive slots %0.1f samples apart, the frame is %0d",
                        what, spread + frame, frame));
      end
    end
  endtask

  // ==========================================================================
  // Test: TX_UNDERRUNS with payload buffered
  // ==========================================================================
  // TX_UNDERRUNS counts zero symbols sent, and a zero symbol is sent only
  // when no payload symbol is buffered at a transmit data symbol's start
  // (interface specification, 2.2 and 6.2). With the source offering
  // payload in every cycle the buffer stays full, so each case must read
  // 0. A late slot's zero samples count in FIFO_ERRORS only.
  task automatic expect_no_underruns(string what);
    int value;
    read_counter(REG_TX_UNDERRUNS, value);
    $display("%s: TX_UNDERRUNS %0d, %0d symbols at cnv_tx all zero", what, value, u_loop.zero_symbols);
    check(value == 0, $sformatf("%s: TX_UNDERRUNS %0d with payload buffered at every transmit symbol", what, value));
  endtask

  // A full buffer holds s_axis_tready low with a beat waiting, except for
  // the few cycles in which it takes the beats of a freed place
  task automatic expect_buffer_full(string what);
    bit full;
    full = 1'b0;
    for (int cycle = 0; cycle < 64 && !full; cycle++) begin
      @(posedge core_clk);
      full = (s_axis_tvalid === 1'b1 && s_axis_tready === 1'b0);
    end
    check(full, $sformatf("%s: payload buffer not full, s_axis_tready high for 64 cycles", what));
  endtask

  // Case a: smp_rst_n low for 40 ns in the gap before a transmit slot,
  // at M = 96 and 16-QAM with 15 payload symbols buffered
  localparam real UNDERRUN_RESET_PLACES [2] = '{1.0, 0.35};

  task automatic test_underrun_reset();
    longint transmit_edge;
    longint assert_edge;
    string  what;

    configure(1, 1, 0, 3, 3, min_gaps[1], 256, 1'b0);
    source_idle = 0;
    start_traffic();
    wait_transmit_slot();
    wait_transmit_slot();
    expect_no_underruns("traffic before the sample domain resets");
    foreach (UNDERRUN_RESET_PLACES[step]) begin
      what = $sformatf("sample domain reset %0.2f symbols before a transmit slot", UNDERRUN_RESET_PLACES[step]);
      wait_transmit_slot();
      transmit_edge = u_loop.slot_start_cycle[u_loop.slots - 1] + SYMBOL_SAMPLES * (cfg_r + cfg_t + 2 * cfg_g);
      assert_edge   = transmit_edge - longint'(UNDERRUN_RESET_PLACES[step] * SYMBOL_SAMPLES);
      #(edge_time(assert_edge) - samples_ns(80) - $realtime);
      expect_buffer_full(what);
      check(u_source.next_serial - u_loop.data_symbols >= 15,
            $sformatf("%s: only %0d payload symbols taken and not sent", what, u_source.next_serial - u_loop.data_symbols));
      smp_reset_edges(assert_edge, assert_edge + 30);
      wait_transmit_slot();
      #(samples_ns(SYMBOL_SAMPLES * cfg_t) + 400.0);
      expect_no_underruns(what);
      check(u_loop.zero_symbols == 0, $sformatf("%s: %0d zero symbols at cnv_tx", what, u_loop.zero_symbols));
    end
  endtask

  // Case b: M = 480 and 64-QAM with R = T = 3 and G = 3, m_axis_tready low
  // from the fifth beat of a receive slot's last symbol for 4,000, 5,000
  // and 6,000 cycles of 0.8888 ns, the same time at either grade, which
  // makes the next transmit slot late in part or whole
  localparam real LATE_STALLS_NS [3] = '{3555.2, 4444.0, 5332.8};

  task automatic test_underrun_late();
    longint receive_edge;
    real    limit;
    int     symbols;
    int     beats;
    int     stall;
    int     stalls;
    int     fifo_before;
    int     fifo_after;
    string  what;

    configure(3, 2, 0, 3, 3, 3, 256, 1'b0);
    source_idle = 0;
    start_traffic();
    wait_transmit_slot();
    expect_no_underruns("traffic before the stalls");

    foreach (LATE_STALLS_NS[step]) begin
      stall = int'(LATE_STALLS_NS[step] / core_period);
      what  = $sformatf("m_axis stalled %0d cycles from the fifth beat of a receive slot's last symbol", stall);
      wait_transmit_slot();
      read_counter(REG_FIFO_ERRORS, fifo_before);
      receive_edge = receive_edge_after(u_loop.slots - 1);
      #(edge_time(receive_edge) - $realtime);
      symbols = u_sink.symbols;
      limit   = $realtime + samples_ns(SYMBOL_SAMPLES * (cfg_r + 7));
      while (u_sink.symbols < symbols + cfg_r - 2 && $realtime < limit) @(posedge core_clk);
      beats = 0;
      while (beats < 5 && $realtime < limit) begin
        @(posedge core_clk);
        if (m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1) begin
          beats++;
        end
      end
      check(beats == 5, $sformatf("%s: the last receive symbol never reached its fifth beat", what));
      @(negedge core_clk);
      sink_stall = 1'b1;
      stalls = m_axis_stalls;
      while (m_axis_stalls - stalls < stall - 1 && $realtime < limit) @(negedge core_clk);
      sink_stall = 1'b0;
      check(m_axis_stalls - stalls >= stall - 1,
            $sformatf("%s: m_axis stalled only %0d cycles", what, m_axis_stalls - stalls));
      expect_buffer_full(what);

      wait_transmit_slot();
      #(samples_ns(SYMBOL_SAMPLES * cfg_t) + 400.0);
      read_counter(REG_FIFO_ERRORS, fifo_after);
      $display("%s: FIFO_ERRORS[31:16] rose by %0d over the next transmit slot of %0d samples", what,
               fifo_after[31:16] - fifo_before[31:16], SYMBOL_SAMPLES * cfg_t);
      expect_no_underruns(what);
    end
  endtask

  // Case c: G = 0 at M = 480 with R = T = 2, so every transmit slot is late
  localparam int NO_GAP_FRAMES = 6;

  task automatic test_underrun_no_gap();
    configure(3, 0, 0, 2, 2, 0, 256, 1'b0);
    source_idle = 0;
    start_traffic();
    wait_transmit_slot();
    repeat (NO_GAP_FRAMES) wait_transmit_slot();
    #(samples_ns(SYMBOL_SAMPLES * cfg_t) + 400.0);
    expect_buffer_full("G = 0");
    expect_no_underruns("G = 0 at M = 480, R = T = 2");
  endtask

  // ==========================================================================
  // Test: CFG_COMMIT after a core reset
  // ==========================================================================
  // M = 32 and QPSK with R = 4, T = 2 and G = 2, running. After a transmit
  // slot no copy waits. core_rst_n is held low for 40 ns, and 40 ring_clk
  // cycles after the release, once s_axis_tready shows that the reload has
  // landed, CFG_COMMIT[1] must read 0 (interface specification, 5.1 and
  // 6.4). Each reset meets another ring_clk phase.
  localparam int COMMIT_RESETS = 3;

  task automatic test_commit_after_reset();
    logic [31:0] value;
    real         released;
    real         ready;
    string       what;

    configure(0, 0, 0, 4, 2, 2, 256, 1'b0);
    start_traffic();
    wait_transmit_slot();
    for (int step = 0; step < COMMIT_RESETS; step++) begin
      what = $sformatf("core reset %0d", step);
      wait_transmit_slot();
      #(samples_ns(SYMBOL_SAMPLES * (cfg_t + 0.25)));
      reg_expect(REG_CFG_COMMIT, 32'h0, $sformatf("%s: CFG_COMMIT after a transmit slot, before the reset", what));
      @(posedge ring_clk);
      #(1.0 + 3.1 * step);
      core_rst_n = 1'b0;
      #(RESET_NS);
      core_rst_n = 1'b1;
      released = $realtime;
      ready    = -1.0;
      while ($realtime < released + 40 * RING_PERIOD) begin
        @(posedge core_clk);
        if (ready < 0.0 && s_axis_tready === 1'b1) begin
          ready = $realtime;
        end
      end
      reg_read(REG_CFG_COMMIT, value);
      $display("%s: s_axis_tready high %0.1f ns after the release, CFG_COMMIT %h read 40 ring_clk cycles after it",
               what, ready - released, value);
      check(ready > 0.0, $sformatf("%s: s_axis_tready still low 40 ring_clk cycles after the release", what));
      check(!value[1],
            $sformatf("%s: CFG_COMMIT %h 40 ring_clk cycles after the release, the reload landed %0.1f ns after it",
                      what, value, ready - released));
    end
  endtask

  // ==========================================================================
  // Test: transmit pilot after a sample domain reset
  // ==========================================================================
  // Steady traffic with payload buffered, at M = 160 and QPSK with R = T = 3
  // and G = 3, or at M = 32 and QPSK with R = T = 2 and G = 2. smp_rst_n is
  // held low for 30 samples (40.7 ns) at places taken from the slot starts
  // at cnv_tx_en: PILOT_RESET_PLACES samples into a transmit slot, inside
  // its pilot, and GAP_RESET_PLACES samples before the timeline would open
  // one. The transmit symbols that a reset cuts are discarded (Julier-BB
  // ports and registers, section 5.2), so the first transmit slot of each
  // restarted sequence must send the model's pilot in its first 1,024
  // samples and no copy of it later (sections 4.1 and 4.2), and no cycle
  // of it may find the transmit FIFO empty: FIFO_ERRORS, which the reset
  // cleared, must read 0 after it, and TX_UNDERRUNS 0 at the end. A design
  // assertion that fires ends the run without a verdict.
  localparam int PILOT_RESET_PLACES [6] = '{150, 310, 470, 630, 790, 950};
  localparam int GAP_RESET_PLACES  [10] = '{1600, 1440, 1280, 1120, 960, 800, 640, 480, 320, 160};

  // Model's transmit slot of the running M, pilot first
  logic [31:0] model_transmit [0:3 * SYMBOL_SAMPLES - 1];

  // Samples of each symbol period of the latest transmit slot at cnv_tx
  // that equal the model's pilot in the same place, and the error energy
  // of its first period against the pilot
  int  slot_place = -1;
  int  slot_periods;
  int  pilot_equal [16];
  real pilot_energy;

  function automatic real sample_energy(logic [31:0] sample);
    return real'($signed(sample[31:16])) ** 2 + real'($signed(sample[15:0])) ** 2;
  endfunction

  function automatic real difference_energy(logic [31:0] sample, logic [31:0] expected);
    return real'(int'($signed(sample[31:16])) - int'($signed(expected[31:16]))) ** 2 +
           real'(int'($signed(sample[15:0])) - int'($signed(expected[15:0]))) ** 2;
  endfunction

  always @(posedge smp_clk) begin
    slot_place = (cnv_tx_en === 1'b1) ? slot_place + 1 : -1;
    if (slot_place == 0) begin
      slot_periods = 0;
      pilot_equal  = '{default: 0};
      pilot_energy = 0.0;
    end
    if (slot_place >= 0 && slot_place < 16 * SYMBOL_SAMPLES) begin
      if (cnv_tx_data === model_transmit[slot_place % SYMBOL_SAMPLES]) begin
        pilot_equal[slot_place / SYMBOL_SAMPLES]++;
      end
      if (slot_place < SYMBOL_SAMPLES) begin
        pilot_energy += difference_energy(cnv_tx_data, model_transmit[slot_place]);
      end
      if (slot_place % SYMBOL_SAMPLES == SYMBOL_SAMPLES - 1) begin
        slot_periods++;
      end
    end
  end

  // A data symbol shares no more than a few samples with the pilot
  localparam int PILOT_COPY_LIMIT = 64;

  // The transmit slot that opened last, once it has ended: its pilot, and
  // no data symbol that repeats the pilot
  task automatic check_transmit_pilot(string what, real model_rms);
    real   pilot_error;
    string counts;
    #(edge_time(u_loop.slot_start_cycle[u_loop.slots - 1] + SYMBOL_SAMPLES * cfg_t) + 400.0 - $realtime);
    pilot_error = $sqrt(pilot_energy / SYMBOL_SAMPLES);
    counts      = "";
    for (int period = 0; period < cfg_t; period++) begin
      counts = {counts, $sformatf(" %0d", pilot_equal[period])};
    end
    $display("%s: %0d symbol periods, samples equal to the pilot in each%s, rms error of the first %0.0f",
             what, slot_periods, counts, pilot_error);
    check(slot_periods == cfg_t, $sformatf("%s: transmit slot of %0d whole symbol periods, %0d expected", what, slot_periods, cfg_t));
    check(pilot_equal[0] == SYMBOL_SAMPLES,
          $sformatf("%s: the transmit slot did not open with its pilot, %0d of %0d samples differ from the model (rms error %0.0f, pilot rms %0.0f)",
                    what, SYMBOL_SAMPLES - pilot_equal[0], SYMBOL_SAMPLES, pilot_error, model_rms));
    for (int period = 1; period < cfg_t; period++) begin
      check(pilot_equal[period] < PILOT_COPY_LIMIT,
            $sformatf("%s: symbol %0d of the transmit slot repeats the pilot in %0d of %0d samples",
                      what, period, pilot_equal[period], SYMBOL_SAMPLES));
    end
  endtask

  task automatic test_pilot_reset(int mi, int r, int t, int g);
    real    model_rms;
    longint transmit_edge;
    longint assert_edge;
    longint release_edge;
    longint start_edge;
    int     slots;
    int     fifo_errors;
    int     places [$];
    string  what;

    $readmemh($sformatf("tests/cases/slot_m%0d_qpsk/cnv_tx.hex", M_VALUES[mi]), model_transmit);
    model_rms = 0.0;
    for (int index = 0; index < SYMBOL_SAMPLES; index++) begin
      model_rms += sample_energy(model_transmit[index]) / SYMBOL_SAMPLES;
    end
    model_rms = $sqrt(model_rms);
    check(model_rms > 0.0, $sformatf("tests/cases/slot_m%0d_qpsk/cnv_tx.hex holds no pilot", M_VALUES[mi]));

    // Positive places are into a slot, negative ones before it
    foreach (PILOT_RESET_PLACES[index]) begin
      places.push_back(PILOT_RESET_PLACES[index]);
    end
    foreach (GAP_RESET_PLACES[index]) begin
      places.push_back(-GAP_RESET_PLACES[index]);
    end

    configure(mi, 0, 0, r, t, g, 16, 1'b0);
    source_idle = 0;
    start_traffic();
    wait_transmit_slot();
    wait_transmit_slot();
    expect_no_underruns("traffic before the sample domain resets");
    $display("pilot after a sample reset: M = %0d, R = T = %0d, G = %0d, pilot rms %0.0f", cfg_m, cfg_r, cfg_g, model_rms);
    check_transmit_pilot("transmit slot before the resets", model_rms);

    foreach (places[step]) begin
      // Next transmit slot on the timeline of the last one seen
      slots         = u_loop.slots;
      transmit_edge = u_loop.slot_start_cycle[slots - 1] + SYMBOL_SAMPLES * (cfg_r + cfg_t + 2 * cfg_g);
      assert_edge   = transmit_edge + places[step];
      if (places[step] > 0) begin
        what = $sformatf("sample domain reset %0d samples into a transmit slot", places[step]);
      end else begin
        what = $sformatf("sample domain reset %0d samples before a transmit slot", -places[step]);
      end
      release_edge = assert_edge + 30;
      smp_reset_edges(assert_edge, release_edge);

      // The reset met the slot that it was placed against
      if (places[step] > 0) begin
        check(u_loop.slots == slots + 1 && u_loop.slot_start_cycle[slots] == transmit_edge,
              $sformatf("%s: the slot did not open on its timeline before the reset", what));
      end else begin
        check(u_loop.slots == slots, $sformatf("%s: a transmit slot opened before the reset", what));
      end

      // First transmit slot of the restarted sequence
      restart_edge(start_edge);
      check_transmit_pilot({what, ", first transmit slot after the release"}, model_rms);
      read_counter(REG_FIFO_ERRORS, fifo_errors);
      $display("%s: receive slot restarted %0d edges after the release, FIFO_ERRORS %h after the transmit slot",
               what, start_edge - release_edge, fifo_errors);
      check(fifo_errors[31:16] == 0,
            $sformatf("%s: FIFO_ERRORS[31:16] %0d after the first transmit slot since the release, zero samples sent for an empty FIFO",
                      what, fifo_errors[31:16]));
    end
    expect_no_underruns("sample domain resets before and in transmit slots");
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================
  initial begin
    errors = 0;

    // The first clock of the design description is core_clk, and a run at
    // any other period than a grade's ends here
    core_period = CORE_GRADES[0];
    if ($value$plusargs("period_ns=%f", core_period) && !core_grade(core_period)) begin
      fail($sformatf("+period_ns=%0.4f is not the core_clk period of a grade (0.8888 or 0.8000 ns within 1%%)",
                     core_period));
      finish_bench();
      // The simulator may end the run only at the next wait
      #1;
    end
    symbol_cycles = SYMBOL_NS / core_period;
    foreach (min_gaps[mi]) begin
      min_gaps[mi] = min_gap(M_VALUES[mi], core_period);
    end
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    core_phase = $urandom_range(999) * 0.001 * core_period;
    smp_phase  = $urandom_range(999) * 0.001 * SMP_PERIOD;
    ring_phase = $urandom_range(999) * 0.001 * RING_PERIOD;
    phases_set = 1'b1;

    // The model's cases use payload seed 1
    payload_seed = 1;

    foreach (M_VALUES[mi]) begin
      $readmemh($sformatf("tests/cases/unique_words/uw_m%0d.hex", M_VALUES[mi]), uw_words, 256 * mi, 256 * mi + 255);
      $readmemh($sformatf("tests/cases/unique_words/pattern_m%0d.hex", M_VALUES[mi]), pattern_words, 32 * mi, 32 * mi + 31);
    end
    if (test_name == "workload") begin
      $readmemh("tests/cases/sustained_m480_qam64/llr.hex", case_llrs, 0, 15 * 2700 - 1);
    end
    if (test_name == "fade") begin
      $readmemh("tests/cases/echo_m480_qpsk/llr.hex", case_llrs, 0, 6 * 900 - 1);
      $readmemh("tests/cases/echo_m160_qam64/llr.hex", case_llrs, 6 * 900, 12 * 900 - 1);
      $readmemh("tests/cases/level3_m480_qam64/llr.hex", case_llrs, 12 * 900, 12 * 900 + 3 * 2700 - 1);
      $readmemh("tests/cases/level3_k512_m480_qam16/llr.hex", case_llrs, 12 * 900 + 3 * 2700, 12 * 900 + 3 * 2700 + 3 * 1800 - 1);
    end
    if (test_name == "reset_smp") begin
      $readmemh("tests/cases/echo_m96_qam64/llr.hex", case_llrs, 0, 6 * 540 - 1);
    end
    if (test_name == "delay") begin
      $readmemh("tests/cases/delay4_m480_qpsk/llr.hex", case_llrs, 0, 3 * 900 - 1);
      $readmemh("tests/cases/delay2_m480_qam16/llr.hex", case_llrs, 3 * 900, 3 * 900 + 3 * 1800 - 1);
    end
    if (pattern_words[7] != 32'd1008 || pattern_words[127] != 32'd784) begin
      fail("tests/cases/unique_words pattern files are missing or short");
    end

    core_rst_n         = 1'b0;
    smp_rst_n          = 1'b0;
    ring_rst_n         = 1'b0;
    scan_in            = '0;
    ring_direct        = 1'b0;
    ring_direct_valid  = 1'b0;
    ring_direct_data   = '0;
    source_enable      = 1'b0;
    source_llrs        = 64;
    source_idle        = 10;
    source_bad         = 0;
    source_ahead       = 0;
    sink_ready         = 100;
    sink_stall         = 1'b0;
    loop_delay         = SYMBOL_SAMPLES;
    loop_channel       = 0;
    loop_invalid       = 0;
    loop_slot_samples  = 0;
    loop_frame_samples = 0;
    loop_check         = 1'b0;
    vector_symbols     = 0;
    vector_llrs        = 0;
    residual_count     = 0;
    residual_checked   = 0;
    residual_late      = 0;
    residual_after     = 0.0;
    ring_lock          = 1'b0;
    sign_base          = 0;

    $display("test %s seed %0d core period %0.4f ns, symbol %0.1f core cycles, minimum gaps %0d %0d %0d %0d",
             test_name, seed, core_period, symbol_cycles, min_gaps[0], min_gaps[1], min_gaps[2], min_gaps[3]);
    #(RESET_NS + 1.0);
    core_rst_n = 1'b1;
    smp_rst_n  = 1'b1;
    ring_rst_n = 1'b1;
    ring_idle(4);

    case (test_name)
      "workload":     test_workload();
      "modes":        test_modes();
      "delay":        test_delay();
      "registers":    test_registers();
      "reset_core":   test_reset(0);
      "reset_smp":    test_reset(1);
      "reset_ring":   test_reset(2);
      "reset_all":    test_reset(3);
      "midslot":      test_midslot();
      "fade":         test_fade();
      "backpressure": test_backpressure();
      "starve":       test_starve();
      "lost_pilot_gap",
      "lost_pilot_reset",
      "core_reset_receive",
      "stop_in_receive",
      "empty_receive",
      "empty_transmit",
      "empty_gap",
      "underrun_reset",
      "underrun_late",
      "underrun_no_gap",
      "commit_after_reset",
      "pilot_reset_m160",
      "pilot_reset_m32": begin
        fault_case_start = 1'b1;
        wait (fault_case_done);
      end
      default:        fail($sformatf("unknown test %s", test_name));
    endcase

    check(u_sink.length_errors == 0, $sformatf("%0d receive symbols of a wrong length", u_sink.length_errors));
    check(u_sink.order_errors == 0, $sformatf("%0d receive symbols out of order", u_sink.order_errors));
    check(u_loop.timeline_errors == 0, "transmit slot timeline broken");
    finish_bench();
  end

  // ==========================================================================
  // Fault cases
  // ==========================================================================
  // The runs of the fault list start here, in a process of their own, so
  // that the simulator compiles them apart from the sign-off runs. One
  // process holding every run took over 20 minutes to compile.
  initial begin
    wait (fault_case_start);
    case (test_name)
      "lost_pilot_gap":     test_lost_pilot_gap();
      "lost_pilot_reset":   test_lost_pilot_reset();
      "core_reset_receive": test_core_reset_receive();
      "stop_in_receive":    test_stop_in_receive();
      "empty_receive":      test_empty_part(0, 2, 2);
      "empty_transmit":     test_empty_part(2, 0, 2);
      "empty_gap":          test_empty_part(2, 2, 0);
      "underrun_reset":     test_underrun_reset();
      "underrun_late":      test_underrun_late();
      "underrun_no_gap":    test_underrun_no_gap();
      "commit_after_reset": test_commit_after_reset();
      "pilot_reset_m160":   test_pilot_reset(2, 3, 3, 3);
      "pilot_reset_m32":    test_pilot_reset(0, 2, 2, 2);
    endcase
    fault_case_done = 1'b1;
  end

  // ==========================================================================
  // Watchdog
  // ==========================================================================
  initial begin
    wait (phases_set);
    #((test_name == "starve" || test_name == "modes" || test_name == "reset_smp" || test_name == "stop_in_receive" ||
       test_name == "pilot_reset_m160") ? 700_000.0 : 400_000.0);
    fail("watchdog: the test did not end in time");
    finish_bench();
  end

endmodule
