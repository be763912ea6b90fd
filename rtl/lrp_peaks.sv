// ============================================================================
// lrp_peaks.sv
// Local maxima and candidate trackers of one row
// ============================================================================

module lrp_peaks
  import lrp_pkg::*;
(
  input  logic                          clk,
  input  logic                          reset,
  input  logic                          scan_en,

  // L(b+1) at stage 6
  input  logic                          excess_valid,
  input  logic                          excess_first,
  input  logic [INT_W-1:0]              excess,

  // Test of bin b at stage 6
  input  logic                          test,
  input  logic                          flush,
  input  logic [INT_W-1:0]              peak_min,
  input  logic [WINDOWS-1:0]            test_inwin,

  // Peak of bin b at stage 7
  input  logic [RANGE_W-1:0]            peak_bin,

  // Trackers
  input  logic                          clear,
  output logic [CANDIDATES*CAND_W-1:0]  cands
);

  localparam int ENTRY_W = RANGE_W + INT_W;

  // ==========================================================================
  // Local maxima
  // ==========================================================================

  logic [INT_W-1:0]   excess_prev;
  logic [INT_W-1:0]   excess_cur;
  logic [INT_W-1:0]   excess_next;
  logic               peak;
  logic               peak_q;
  logic [INT_W-1:0]   peak_int;

  always_ff @(posedge clk) begin
    if (excess_valid) begin
      excess_prev <= excess_first ? '0 : excess_cur;
      excess_cur  <= excess;
    end
  end

  assign excess_next = flush ? '0 : excess;
  assign peak        = test
                    && excess_prev < excess_cur
                    && excess_cur >= excess_next
                    && excess_cur >= peak_min;

  always_ff @(posedge clk) begin
    peak_q   <= peak;
    peak_int <= excess_cur;
  end

  // ==========================================================================
  // Trackers
  // ==========================================================================

  // Every peak has an intensity of at least 1, so an empty entry (all zero)
  // loses every compare and needs no valid bit.
  logic                 track_clk;
  logic [ENTRY_W-1:0]   peak_entry;
  logic [ENTRY_W-1:0]   first;
  logic [ENTRY_W-1:0]   second;
  logic [ENTRY_W-1:0]   window [WINDOWS];
  logic                 above_first;
  logic                 above_second;
  logic [WINDOWS-1:0]   above_window;

  lrp_clock_gate u_track_gate (
    .clk         (clk),
    .enable      (peak_q || clear || reset),
    .test_enable (scan_en),
    .gated_clk   (track_clk)
  );

  assign peak_entry = {peak_bin, peak_int};

  // Bin b+1 cannot be a peak when bin b is, so the trackers have taken the
  // last peak before the next test, and the compares run in the test cycle
  always_ff @(posedge clk) begin
    above_first  <= excess_cur > first[INT_W-1:0];
    above_second <= excess_cur > second[INT_W-1:0];
    for (int w = 0; w < WINDOWS; w++) begin
      above_window[w] <= test_inwin[w] && excess_cur > window[w][INT_W-1:0];
    end
  end

  // Bins arrive in order, so a later peak of equal intensity never displaces
  always_ff @(posedge track_clk) begin
    if (reset || clear) begin
      first  <= '0;
      second <= '0;
      window <= '{default: '0};
    end else if (peak_q) begin
      if (above_first) begin
        first  <= peak_entry;
        second <= first;
      end else if (above_second) begin
        second <= peak_entry;
      end
      for (int w = 0; w < WINDOWS; w++) begin
        if (above_window[w]) begin
          window[w] <= peak_entry;
        end
      end
    end
  end

  // ==========================================================================
  // Candidates
  // ==========================================================================

  always_comb begin
    cands[0 +: CAND_W]      = {|first[INT_W-1:0], first};
    cands[CAND_W +: CAND_W] = {|second[INT_W-1:0], second};
    for (int w = 0; w < WINDOWS; w++) begin
      cands[(w+2)*CAND_W +: CAND_W] = {|window[w][INT_W-1:0], window[w]};
    end
  end

endmodule
