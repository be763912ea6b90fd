// ============================================================================
// lrp_top.sv
// Kankakee-LRP top level
// ============================================================================

module lrp_top
  import lrp_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   reg_clk,
  input  logic                   reg_rst_n,

  // Event bus
  input  logic                   ev_valid,
  output logic                   ev_ready,
  input  logic [255:0]           ev_data,
  input  logic                   ev_last,
  input  logic                   ev_sof,
  input  logic                   ev_eof,

  // DMA in
  input  logic                   dmi_tvalid,
  output logic                   dmi_tready,
  input  logic [DMA_W-1:0]       dmi_tdata,
  input  logic                   dmi_tlast,

  // DMA out
  output logic                   dmo_tvalid,
  input  logic                   dmo_tready,
  output logic [DMA_W-1:0]       dmo_tdata,
  output logic                   dmo_tlast,

  // Points
  output logic                   pt_tvalid,
  input  logic                   pt_tready,
  output logic [POINT_W-1:0]     pt_tdata,
  output logic                   pt_tlast,

  // Register port
  input  logic                   reg_req,
  output logic                   reg_ack,
  input  logic                   reg_we,
  input  logic [7:0]             reg_addr,
  input  logic [31:0]            reg_wdata,
  output logic [31:0]            reg_rdata,

  // Scan
  input  logic                   scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

endmodule
