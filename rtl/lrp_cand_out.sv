// ============================================================================
// lrp_cand_out.sv
// Candidate buffer and handover to the top
// ============================================================================

module lrp_cand_out
  import lrp_pkg::*;
(
  input  logic                                    clk,
  input  logic                                    reset,
  input  logic                                    scan_en,

  // Candidates of all rows once the column is done
  input  logic                                    load,
  input  logic [PART_ROWS*CANDIDATES*CAND_W-1:0]  cands,

  // Handover
  output logic                                    cand_valid,
  input  logic                                    cand_ready,
  output logic [CANDIDATES*CAND_W-1:0]            cand_data
);

  localparam int ROW_W = CANDIDATES * CAND_W;

  logic [ROW_W-1:0] held [PART_ROWS];
  logic [2:0]       remaining;
  logic             taken;
  logic             held_clk;

  assign taken     = cand_valid && cand_ready;
  assign cand_data = held[0];

  lrp_clock_gate u_held_gate (
    .clk         (clk),
    .enable      (load || taken),
    .test_enable (scan_en),
    .gated_clk   (held_clk)
  );

  // Rows leave in order from the head of the buffer
  always_ff @(posedge held_clk) begin
    for (int r = 0; r < PART_ROWS; r++) begin
      if (load) begin
        held[r] <= cands[ROW_W*r +: ROW_W];
      end else if (r < PART_ROWS - 1) begin
        held[r] <= held[r+1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      cand_valid <= 1'b0;
      remaining  <= '0;
    end else if (load) begin
      cand_valid <= 1'b1;
      remaining  <= 3'(PART_ROWS - 1);
    end else if (taken) begin
      cand_valid <= remaining != '0;
      remaining  <= remaining - 3'd1;
    end
  end

endmodule
