// ============================================================================
// lrp_pkg.sv
// Kankakee-LRP sizes, record layouts and register map
// ============================================================================

package lrp_pkg;

  // ==========================================================================
  // Sizing
  // ==========================================================================

  localparam int CANDIDATES      = 3;
  localparam int WINDOWS         = CANDIDATES - 2;

  localparam int ROWS            = 32;
  localparam int PARTS           = 4;
  localparam int PART_ROWS       = 8;
  localparam int BINS            = 1024;
  localparam int HEADER_BEATS    = 6;
  localparam int EVENT_BEATS     = HEADER_BEATS + BINS;

  localparam int COL_W           = 10;
  localparam int RANGE_W         = 10;
  localparam int INT_W           = 12;
  localparam int TOTAL_W         = 24;
  localparam int SCORE_W         = 14;
  localparam int MOTION_W        = 8;
  localparam int SUM_W           = 26;

  localparam int INT_MAX         = 2295;

  // ==========================================================================
  // Scan
  // ==========================================================================

  localparam int PART_SCAN_CHAINS = 28;
  localparam int TOP_CLK_CHAINS   = 24;
  localparam int TOP_REG_CHAINS   = 1;
  localparam int SCAN_CHAINS      = PARTS * PART_SCAN_CHAINS + TOP_CLK_CHAINS + TOP_REG_CHAINS;

  // ==========================================================================
  // Candidate: valid, range, intensity
  // ==========================================================================

  localparam int CAND_W          = 23;
  localparam int CAND_VALID      = 22;
  localparam int CAND_RANGE_LSB  = 12;
  localparam int CAND_INT_LSB    = 0;

  // ==========================================================================
  // Window: valid, low bin, high bin (both inclusive)
  // ==========================================================================

  localparam int WIN_W           = 21;
  localparam int WIN_VALID       = 20;
  localparam int WIN_LO_LSB      = 10;
  localparam int WIN_HI_LSB      = 0;

  // ==========================================================================
  // Peak pair: strongest peak above, second below
  // ==========================================================================

  localparam int PAIR_W          = 2 * CAND_W;

  // ==========================================================================
  // Prior-frame record
  // ==========================================================================

  localparam int REC_W           = 46;
  localparam int REC_VALID       = 45;
  localparam int REC_CONFIRMED   = 44;
  localparam int REC_RANGE_LSB   = 34;
  localparam int REC_MOTION_LSB  = 26;
  localparam int REC_INT_LSB     = 14;
  localparam int REC_SCORE_LSB   = 0;

  // ==========================================================================
  // Point
  // ==========================================================================

  localparam int POINT_W         = 64;
  localparam int PT_ROW_LSB      = 0;
  localparam int PT_COL_LSB      = 5;
  localparam int PT_RANGE_LSB    = 15;
  localparam int PT_INT_LSB      = 25;
  localparam int PT_SCORE_LSB    = 37;
  localparam int PT_CAND_LSB     = 51;
  localparam int PT_VALID        = 54;

  // ==========================================================================
  // DMA beat: two records, column index and frame-start flag
  // ==========================================================================

  localparam int DMA_W           = 128;
  localparam int DMA_REC0_LSB    = 0;
  localparam int DMA_COL_LSB     = 46;
  localparam int DMA_SOF         = 56;
  localparam int DMA_REC1_LSB    = 64;
  localparam int DMA_BEATS       = ROWS / 2;

  // ==========================================================================
  // Register map (byte addresses)
  // ==========================================================================

  localparam logic [7:0] REG_ID        = 8'h00;
  localparam logic [7:0] REG_CTRL      = 8'h04;
  localparam logic [7:0] REG_ECHO_MIN  = 8'h08;
  localparam logic [7:0] REG_AMB_TOL   = 8'h0C;
  localparam logic [7:0] REG_PEAK_MIN  = 8'h10;
  localparam logic [7:0] REG_RANGE_CFG = 8'h14;
  localparam logic [7:0] REG_STATUS    = 8'h18;

  localparam logic [31:0] ID_VALUE          = 32'h4C52_5031;
  localparam logic [23:0] ECHO_MIN_RESET    = 24'd256;
  localparam logic [23:0] AMB_TOL_RESET     = 24'd8192;
  localparam logic [11:0] PEAK_MIN_RESET    = 12'd16;
  localparam logic [5:0]  KS_SLOPE_RESET    = 6'd3;
  localparam logic [5:0]  KS_MIN_RESET      = 6'd2;
  localparam logic [3:0]  KP_SLOPE_RESET    = 4'd2;

endpackage
