// ============================================================================
// lrp_part.sv
// Kankakee-LRP partition: eight rows of sums and peaks
// ============================================================================

module lrp_part
  import lrp_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic [1:0]                    part_index,

  // Event slice
  input  logic                          bin_valid,
  input  logic                          bin_first,
  input  logic [2:0]                    bin_cols,
  input  logic [8*PART_ROWS-1:0]        bin_data,

  // Configuration
  input  logic [TOTAL_W-1:0]            cfg_echo_min,
  input  logic [TOTAL_W-1:0]            cfg_amb_tol,
  input  logic [INT_W-1:0]              cfg_peak_min,

  // Next window set
  input  logic                          win_we,
  input  logic [2:0]                    win_row,
  input  logic [WINDOWS*WIN_W-1:0]      win_data,

  // Candidates
  output logic                          cand_valid,
  input  logic                          cand_ready,
  output logic [CANDIDATES*CAND_W-1:0]  cand_data,

  // Edge rows
  output logic [23:0]                   edge_w_out,
  output logic [23:0]                   edge_e_out,
  input  logic [23:0]                   edge_w_in,
  input  logic [23:0]                   edge_e_in,

  // Scan
  input  logic                          scan_en,
  input  logic [PART_SCAN_CHAINS-1:0]   scan_in,
  output logic [PART_SCAN_CHAINS-1:0]   scan_out
);

endmodule
