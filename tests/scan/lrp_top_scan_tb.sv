// ============================================================================
// lrp_top_scan_tb.sv
// Scan shift bench of the top netlist
// ============================================================================

module lrp_top_scan_tb;

  localparam int CHAINS = 137;

  logic              clk;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  // Both clocks shift in phase, since no chain crosses between them
  initial clk = 1'b0;
  always #5 clk = !clk;

  lrp_top u_dut (
    .clk       (clk),
    .reg_clk   (clk),
    .rst_n     (1'b1),
    .reg_rst_n (1'b1),
    .scan_en   (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  scan_check #(.CHAINS(CHAINS)) u_check (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule
