// ============================================================================
// dft_pass_table.sv  Pass table of the DFT engine
// ============================================================================

module dft_pass_table (
  input  logic [1:0] m_code,
  input  logic [1:0] pass_index,
  output logic [1:0] radix_code,
  output logic [2:0] radix_last,
  output logic [1:0] shift_forward,
  output logic [1:0] shift_inverse,
  output logic [5:0] span,
  output logic [5:0] half_stride,
  output logic [7:0] group_step,
  output logic [7:0] twiddle_step,
  output logic       first_pass,
  output logic       last_pass,
  output logic [7:0] words_last
);

  // ==========================================================================
  // Codes
  // ==========================================================================
  localparam logic [1:0] RADIX_2 = 2'd0;
  localparam logic [1:0] RADIX_4 = 2'd1;
  localparam logic [1:0] RADIX_5 = 2'd2;
  localparam logic [1:0] RADIX_6 = 2'd3;

  localparam logic [1:0] M_32  = 2'd0;
  localparam logic [1:0] M_96  = 2'd1;
  localparam logic [1:0] M_160 = 2'd2;

  // ==========================================================================
  // Table
  // ==========================================================================
  // span is M/(2r) (read step and group count), half_stride s/2, group_step
  // s r / 2 and twiddle_step 480 s / M.  The first pass is radix 4 for every
  // M, which the output word order of that pass relies on.
  logic [3:0]  key;
  logic [34:0] entry;

  assign key = {m_code, pass_index};

  always_comb begin
    case (key)
      //              radix     forward  inverse  span    half    group    twiddle  last
      // M = 32: radices 4, 4, 2
      4'b00_00 : entry = {RADIX_4, 2'd1,    2'd1,    6'd4  , 6'd0  , 8'd0   , 8'd15 ,  1'b0};
      4'b00_01 : entry = {RADIX_4, 2'd1,    2'd1,    6'd4  , 6'd2  , 8'd8   , 8'd60 ,  1'b0};
      4'b00_10 : entry = {RADIX_2, 2'd1,    2'd0,    6'd8  , 6'd8  , 8'd16  , 8'd0  ,  1'b1};

      // M = 96: radices 4, 4, 6
      4'b01_00 : entry = {RADIX_4, 2'd1,    2'd1,    6'd12 , 6'd0  , 8'd0   , 8'd5  ,  1'b0};
      4'b01_01 : entry = {RADIX_4, 2'd1,    2'd1,    6'd12 , 6'd2  , 8'd8   , 8'd20 ,  1'b0};
      4'b01_10 : entry = {RADIX_6, 2'd2,    2'd1,    6'd8  , 6'd8  , 8'd48  , 8'd0  ,  1'b1};

      // M = 160: radices 4, 4, 2, 5
      4'b10_00 : entry = {RADIX_4, 2'd1,    2'd1,    6'd20 , 6'd0  , 8'd0   , 8'd3  ,  1'b0};
      4'b10_01 : entry = {RADIX_4, 2'd1,    2'd1,    6'd20 , 6'd2  , 8'd8   , 8'd12 ,  1'b0};
      4'b10_10 : entry = {RADIX_2, 2'd1,    2'd1,    6'd40 , 6'd8  , 8'd16  , 8'd48 ,  1'b0};
      4'b10_11 : entry = {RADIX_5, 2'd1,    2'd1,    6'd16 , 6'd16 , 8'd80  , 8'd0  ,  1'b1};

      // M = 480: radices 4, 4, 6, 5
      4'b11_00 : entry = {RADIX_4, 2'd1,    2'd1,    6'd60 , 6'd0  , 8'd0   , 8'd1  ,  1'b0};
      4'b11_01 : entry = {RADIX_4, 2'd1,    2'd1,    6'd60 , 6'd2  , 8'd8   , 8'd4  ,  1'b0};
      4'b11_10 : entry = {RADIX_6, 2'd2,    2'd1,    6'd40 , 6'd8  , 8'd48  , 8'd16 ,  1'b0};
      4'b11_11 : entry = {RADIX_5, 2'd1,    2'd1,    6'd48 , 6'd48 , 8'd240 , 8'd0  ,  1'b1};

      default  : entry = {RADIX_4, 2'd1,    2'd1,    6'd4  , 6'd0  , 8'd0   , 8'd0  ,  1'b1};
    endcase
  end

  assign radix_code    = entry[34:33];
  assign shift_forward = entry[32:31];
  assign shift_inverse = entry[30:29];
  assign span          = entry[28:23];
  assign half_stride   = entry[22:17];
  assign group_step    = entry[16:9];
  assign twiddle_step  = entry[8:1];
  assign last_pass     = entry[0];

  // ==========================================================================
  // Derived values
  // ==========================================================================
  always_comb begin
    case (radix_code)
      RADIX_2 : radix_last = 3'd1;
      RADIX_4 : radix_last = 3'd3;
      RADIX_5 : radix_last = 3'd4;
      default : radix_last = 3'd5;
    endcase
  end

  always_comb begin
    case (m_code)
      M_32    : words_last = 8'd15;
      M_96    : words_last = 8'd47;
      M_160   : words_last = 8'd79;
      default : words_last = 8'd239;
    endcase
  end

  assign first_pass = (pass_index == 2'd0);

endmodule
