// ============================================================================
// lrp_nsum.sv
// Admitted neighbour sum and ambient subtraction of one row
// ============================================================================

module lrp_nsum
  import lrp_pkg::*;
(
  input  logic             clk,

  // Rows r-1, r, r+1 at stage 4, each columns c-2, c-1, c
  input  logic [71:0]      neighbour_bins,
  input  logic [8:0]       mask,
  input  logic [INT_W-1:0] level,

  // L(b) at stage 7
  output logic [INT_W-1:0] excess
);

  // ==========================================================================
  // Row sums
  // ==========================================================================

  logic [9:0] row_sum   [3];
  logic [9:0] row_sum_q [3];

  always_comb begin
    for (int dr = 0; dr < 3; dr++) begin
      row_sum[dr] = '0;
      for (int col = 0; col < 3; col++) begin
        if (mask[3*dr+col]) begin
          row_sum[dr] = row_sum[dr] + 10'(neighbour_bins[24*dr+8*col +: 8]);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    row_sum_q <= row_sum;
  end

  // ==========================================================================
  // Total less ambient level
  // ==========================================================================

  logic [INT_W-1:0] total;
  logic [INT_W:0]   difference;

  always_ff @(posedge clk) begin
    total <= 12'(row_sum_q[0]) + 12'(row_sum_q[1]) + 12'(row_sum_q[2]);
  end

  assign difference = {1'b0, total} - {1'b0, level};

  always_ff @(posedge clk) begin
    if (difference[INT_W]) begin
      excess <= '0;
    end else begin
      excess <= difference[INT_W-1:0];
    end
  end

endmodule
