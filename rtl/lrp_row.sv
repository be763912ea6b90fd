// ============================================================================
// lrp_row.sv
// Row SRAM schedule and neighbour bins of one row
// ============================================================================

module lrp_row (
  input  logic        clk,
  input  logic        scan_en,

  // Beat at stage 2, bin position at stage 1
  input  logic        bin_beat,
  input  logic [2:0]  bin_pos_next,
  input  logic [7:0]  lane,

  // Shared SRAM schedule
  input  logic        sram_ce,
  input  logic        sram_we,
  input  logic [7:0]  sram_addr,
  input  logic        capture_prev1,
  input  logic        capture_prev2,
  input  logic        capture_in_bins,

  // Columns c-2, c-1, c at stage 3
  output logic [23:0] column_bins
);

  // ==========================================================================
  // Bin position
  // ==========================================================================

  // Each row registers its own copy, which selects 128 bits of the row
  logic [2:0] bin_pos;

  always_ff @(posedge clk) begin
    bin_pos <= bin_pos_next;
  end

  // ==========================================================================
  // Row SRAM
  // ==========================================================================

  logic [63:0] write_word;
  logic [63:0] read_word;

  lrp_sram_256x64 u_sram (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (sram_ce),
    .we      (sram_we),
    .addr    (sram_addr),
    .wdata   (write_word),
    .rdata   (read_word)
  );

  // ==========================================================================
  // Staging words
  // ==========================================================================

  logic        write_clk;
  logic        prev1_clk;
  logic        prev2_clk;
  logic [63:0] prev1_word;
  logic [63:0] prev2_word;
  logic [7:0]  prev1_tail;
  logic [15:0] prev2_tail;
  logic        prev1_swapped;
  logic        prev2_swapped;
  logic        word_end;

  lrp_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (bin_beat),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  lrp_clock_gate u_prev1_gate (
    .clk         (clk),
    .enable      (capture_prev1),
    .test_enable (scan_en),
    .gated_clk   (prev1_clk)
  );

  lrp_clock_gate u_prev2_gate (
    .clk         (clk),
    .enable      (capture_prev2),
    .test_enable (scan_en),
    .gated_clk   (prev2_clk)
  );

  always_ff @(posedge write_clk) begin
    write_word <= {lane, write_word[63:8]};
  end

  // Next words land while the last bins of the current word are still due.
  // Those bins move to the tail registers: bins 6 and 7 of column c-2 and
  // bin 7 of column c-1.
  always_ff @(posedge prev1_clk) begin
    prev1_word <= read_word;
    prev1_tail <= prev1_word[63:56];
  end

  always_ff @(posedge prev2_clk) begin
    prev2_word <= read_word;
    prev2_tail <= prev2_word[63:48];
  end

  assign word_end = bin_beat && bin_pos == 3'd7;

  always_ff @(posedge clk) begin
    if (capture_prev1) begin
      prev1_swapped <= capture_in_bins && !word_end;
    end else if (word_end) begin
      prev1_swapped <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (capture_prev2) begin
      prev2_swapped <= capture_in_bins && !word_end;
    end else if (word_end) begin
      prev2_swapped <= 1'b0;
    end
  end

  // ==========================================================================
  // Neighbour bins
  // ==========================================================================

  logic [7:0] prev1_bin;
  logic [7:0] prev2_bin;

  always_comb begin
    prev1_bin = prev1_word[8*bin_pos +: 8];
    if (bin_pos == 3'd7 && prev1_swapped) begin
      prev1_bin = prev1_tail;
    end
  end

  always_comb begin
    prev2_bin = prev2_word[8*bin_pos +: 8];
    if (bin_pos == 3'd6 && prev2_swapped) begin
      prev2_bin = prev2_tail[7:0];
    end
    if (bin_pos == 3'd7 && prev2_swapped) begin
      prev2_bin = prev2_tail[15:8];
    end
  end

  always_ff @(posedge clk) begin
    column_bins <= {prev2_bin, prev1_bin, lane};
  end

endmodule
