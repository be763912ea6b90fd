// ============================================================================
// lrp_reset_sync.sv
// Reset synchronizer with synchronous assertion and release
// ============================================================================

module lrp_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  output logic rst_n_out
);

  // Plain flops: the scan flops of the kit have no asynchronous reset, so
  // the raw reset is sampled as data and both edges take two cycles
  logic stage1;
  logic stage2;

  always_ff @(posedge clk) begin
    stage1 <= rst_n_in;
    stage2 <= stage1;
  end

  assign rst_n_out = stage2;

endmodule
