// ============================================================================
// julier_pkg.sv  Julier-BB parameters, formats and register map
// ============================================================================

package julier_pkg;

  // ==========================================================================
  // Sizes
  // ==========================================================================
  localparam int SCAN_CHAINS   = 40;
  localparam int CORR_TAPS     = 32;
  localparam int FFT_POINTS    = 1024;
  localparam int MAX_M         = 480;
  localparam int FIFO_DEPTH    = 16;

  // ==========================================================================
  // Speed grade
  // ==========================================================================
  // Core cycles in two symbols of 1,024 samples, rounded down: 3,125 at
  // 1.125 GHz and 3,472 at 1.25 GHz. Each grade's design description sets
  // the define, and a build without it gets the 1.125 GHz value.
`ifndef JULIER_TWO_SYMBOL_CYCLES
`define JULIER_TWO_SYMBOL_CYCLES 3125
`endif
  localparam int TWO_SYMBOL_CYCLES = `JULIER_TWO_SYMBOL_CYCLES;

  // ==========================================================================
  // Modulation codes
  // ==========================================================================
  localparam logic [1:0] MOD_QPSK  = 2'd0;
  localparam logic [1:0] MOD_QAM16 = 2'd1;
  localparam logic [1:0] MOD_QAM64 = 2'd2;

  // ==========================================================================
  // Ring commands
  // ==========================================================================
  localparam logic [1:0] RING_WRITE    = 2'b01;
  localparam logic [1:0] RING_READ     = 2'b10;
  localparam logic [1:0] RING_RESPONSE = 2'b11;

  // ==========================================================================
  // Register addresses
  // ==========================================================================
  localparam logic [7:0] REG_ID             = 8'h00;
  localparam logic [7:0] REG_CTRL           = 8'h01;
  localparam logic [7:0] REG_SYMBOL         = 8'h02;
  localparam logic [7:0] REG_SIGMA2         = 8'h03;
  localparam logic [7:0] REG_CORR_PATTERN0  = 8'h04;
  localparam logic [7:0] REG_CORR_THRESHOLD = 8'h0A;
  localparam logic [7:0] REG_SEARCH         = 8'h0B;
  localparam logic [7:0] REG_SLOT           = 8'h0C;
  localparam logic [7:0] REG_UW_ADDR        = 8'h0D;
  localparam logic [7:0] REG_UW_DATA        = 8'h0E;
  localparam logic [7:0] REG_CFG_COMMIT     = 8'h0F;
  localparam logic [7:0] REG_STATUS         = 8'h10;
  localparam logic [7:0] REG_RX_DROPS       = 8'h11;
  localparam logic [7:0] REG_TX_UNDERRUNS   = 8'h12;
  localparam logic [7:0] REG_FIFO_ERRORS    = 8'h13;
  localparam logic [7:0] REG_FRAME_ERRORS   = 8'h14;
  localparam logic [7:0] REG_TIMING         = 8'h15;
  localparam logic [7:0] REG_UW_RESIDUAL    = 8'h16;
  localparam logic [7:0] REG_FFT_CYCLES     = 8'h17;
  localparam logic [7:0] REG_WINDOW_CYCLES  = 8'h18;

  localparam logic [31:0] CHIP_ID = 32'h4A42_0001;

endpackage
