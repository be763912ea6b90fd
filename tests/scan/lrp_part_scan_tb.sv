// ============================================================================
// lrp_part_scan_tb.sv
// Scan shift bench of the partition netlist
// ============================================================================

module lrp_part_scan_tb;

  localparam int CHAINS = 28;

  logic              clk;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  initial clk = 1'b0;
  always #5 clk = !clk;

  lrp_part u_dut (
    .clk      (clk),
    .rst_n    (1'b1),
    .scan_en  (1'b1),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  scan_check #(.CHAINS(CHAINS)) u_check (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule
