// ============================================================================
// lrp_sram_32x46.sv
// Wrapper of the 32x46 ring SRAM and its clock gate
// ============================================================================

module lrp_sram_32x46 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        ce,
  input  logic        we,
  input  logic [4:0]  addr,
  input  logic [45:0] wdata,
  output logic [45:0] rdata
);

  // The macro's clock pin draws its energy on every edge, access or not,
  // so the clock runs only on cycles with ce high. The read port then holds
  // the last word read where an idle edge would have left it undefined.
  // scan_en forces the gate on, as for every clock gate.
  logic mem_clk;

  lrp_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (ce),
    .test_enable (scan_en),
    .gated_clk   (mem_clk)
  );

  fakeram_32x46 u_mem (
    .clk     (mem_clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
