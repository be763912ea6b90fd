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

  localparam int NROWS = PART_ROWS + 2;

  // ==========================================================================
  // Input registers, history and admission
  // ==========================================================================

  logic                          reset;
  logic                          r1_valid;
  logic                          r1_beat0;
  logic                          r1_hdr;
  logic [2:0]                    r1_hbeat;
  logic                          r1_bin;
  logic                          r1_bfirst;
  logic                          r1_blast;
  logic [9:0]                    r1_bidx;
  logic [8*PART_ROWS-1:0]        r1_data;
  logic [PART_ROWS*WINDOWS-1:0]  r2_inwin;
  logic                          r4_hdr_valid;
  logic [2:0]                    r4_hbeat;
  logic [8*NROWS-1:0]            r4_hdr_bytes;
  logic                          peak_first;
  logic [9*PART_ROWS-1:0]        mask;
  logic [INT_W*PART_ROWS-1:0]    level;
  logic [INT_W-1:0]              peak_min;
  logic                          emit;

  lrp_part_in u_in (
    .clk          (clk),
    .rst_n        (rst_n),
    .reset        (reset),
    .scan_en      (scan_en),
    .part_index   (part_index),
    .bin_valid    (bin_valid),
    .bin_first    (bin_first),
    .bin_cols     (bin_cols),
    .bin_data     (bin_data),
    .cfg_echo_min (cfg_echo_min),
    .cfg_amb_tol  (cfg_amb_tol),
    .cfg_peak_min (cfg_peak_min),
    .win_we       (win_we),
    .win_row      (win_row),
    .win_data     (win_data),
    .r1_valid     (r1_valid),
    .r1_beat0     (r1_beat0),
    .r1_hdr       (r1_hdr),
    .r1_hbeat     (r1_hbeat),
    .r1_bin       (r1_bin),
    .r1_bfirst    (r1_bfirst),
    .r1_blast     (r1_blast),
    .r1_bidx      (r1_bidx),
    .r1_data      (r1_data),
    .r2_inwin     (r2_inwin),
    .r4_hdr_valid (r4_hdr_valid),
    .r4_hbeat     (r4_hbeat),
    .r4_hdr_bytes (r4_hdr_bytes),
    .peak_first   (peak_first),
    .mask         (mask),
    .level        (level),
    .peak_min     (peak_min),
    .emit         (emit)
  );

  // ==========================================================================
  // SRAM schedule
  // ==========================================================================

  // Column c writes over column c-2 in the slot of its parity, and the slot
  // flips at each first beat. Word w+1 of columns c-2 and c-1 is read at
  // bins 5 and 6 of word w, late enough that only the tail of the current
  // words has to be kept in the rows.
  logic       slot;
  logic [6:0] word;
  logic [2:0] pos;
  logic       sram_ce;
  logic       sram_we;
  logic [7:0] sram_addr;
  logic       read_prev1;
  logic       read_prev2;
  logic       read_in_bins;

  assign word = r1_bidx[9:3];
  assign pos  = r1_bidx[2:0];

  always_ff @(posedge clk) begin
    if (reset) begin
      slot <= 1'b0;
    end else if (r1_valid && r1_beat0) begin
      slot <= !slot;
    end
  end

  always_ff @(posedge clk) begin
    sram_ce      <= 1'b0;
    sram_we      <= 1'b0;
    sram_addr    <= {slot, word};
    read_prev1   <= 1'b0;
    read_prev2   <= 1'b0;
    read_in_bins <= r1_bin;
    if (r1_valid && r1_hdr) begin
      case (r1_hbeat)
        3'd0: begin
          sram_ce   <= 1'b1;
          sram_we   <= 1'b1;
          sram_addr <= {slot, 7'd127};
        end
        3'd1: begin
          sram_ce    <= 1'b1;
          sram_addr  <= {!slot, 7'd0};
          read_prev1 <= 1'b1;
        end
        3'd2: begin
          sram_ce    <= 1'b1;
          sram_addr  <= {slot, 7'd0};
          read_prev2 <= 1'b1;
        end
        default: ;
      endcase
    end else if (r1_valid && r1_bin) begin
      if (pos == 3'd0 && word != 7'd0) begin
        sram_ce   <= 1'b1;
        sram_we   <= 1'b1;
        sram_addr <= {slot, word - 7'd1};
      end
      if (pos == 3'd5 && word != 7'd127) begin
        sram_ce    <= 1'b1;
        sram_addr  <= {slot, word + 7'd1};
        read_prev2 <= 1'b1;
      end
      if (pos == 3'd6 && word != 7'd127) begin
        sram_ce    <= 1'b1;
        sram_addr  <= {!slot, word + 7'd1};
        read_prev1 <= 1'b1;
      end
    end
  end

  // ==========================================================================
  // Beat tags, stages 2 to 7
  // ==========================================================================

  logic                          r2_valid;
  logic                          r2_hdr;
  logic [2:0]                    r2_hbeat;
  logic                          r2_bin;
  logic                          r2_bfirst;
  logic                          r2_blast;
  logic [9:0]                    r2_bidx;
  logic [8*PART_ROWS-1:0]        r2_data;

  logic                          r3_valid;
  logic                          r3_hdr;
  logic [2:0]                    r3_hbeat;
  logic                          r3_bin;
  logic                          r3_bfirst;
  logic                          r3_blast;
  logic [9:0]                    r3_bidx;
  logic [PART_ROWS*WINDOWS-1:0]  r3_inwin;
  logic                          capture_prev1;
  logic                          capture_prev2;
  logic                          capture_in_bins;

  logic                          r4_valid;
  logic                          r4_hdr;
  logic                          r4_bin;
  logic                          r4_bfirst;
  logic                          r4_blast;
  logic [9:0]                    r4_bidx;
  logic [PART_ROWS*WINDOWS-1:0]  r4_inwin;

  logic                          r5_valid;
  logic                          r5_bfirst;
  logic                          r5_blast;
  logic [9:0]                    r5_bidx;
  logic [PART_ROWS*WINDOWS-1:0]  r5_inwin;

  logic                          r6_valid;
  logic                          r6_bfirst;
  logic                          r6_blast;
  logic [9:0]                    r6_bidx;
  logic [PART_ROWS*WINDOWS-1:0]  r6_inwin;

  logic                          r7_valid;
  logic                          r7_bfirst;
  logic                          r7_blast;
  logic [9:0]                    r7_bidx;
  logic [PART_ROWS*WINDOWS-1:0]  r7_inwin;

  always_ff @(posedge clk) begin
    if (reset) begin
      r2_valid <= 1'b0;
      r3_valid <= 1'b0;
      r4_valid <= 1'b0;
      r5_valid <= 1'b0;
      r6_valid <= 1'b0;
      r7_valid <= 1'b0;
    end else begin
      r2_valid <= r1_valid;
      r3_valid <= r2_valid;
      r4_valid <= r3_valid;
      r5_valid <= r4_valid && r4_bin;
      r6_valid <= r5_valid;
      r7_valid <= r6_valid;
    end
  end

  always_ff @(posedge clk) begin
    r2_hdr          <= r1_hdr;
    r2_hbeat        <= r1_hbeat;
    r2_bin          <= r1_bin;
    r2_bfirst       <= r1_bfirst;
    r2_blast        <= r1_blast;
    r2_bidx         <= r1_bidx;
    r2_data         <= r1_data;

    r3_hdr          <= r2_hdr;
    r3_hbeat        <= r2_hbeat;
    r3_bin          <= r2_bin;
    r3_bfirst       <= r2_bfirst;
    r3_blast        <= r2_blast;
    r3_bidx         <= r2_bidx;
    r3_inwin        <= r2_inwin;
    capture_prev1   <= read_prev1;
    capture_prev2   <= read_prev2;
    capture_in_bins <= read_in_bins;

    r4_hdr          <= r3_hdr;
    r4_hbeat        <= r3_hbeat;
    r4_bin          <= r3_bin;
    r4_bfirst       <= r3_bfirst;
    r4_blast        <= r3_blast;
    r4_bidx         <= r3_bidx;
    r4_inwin        <= r3_inwin;

    r5_bfirst       <= r4_bfirst;
    r5_blast        <= r4_blast;
    r5_bidx         <= r4_bidx;
    r5_inwin        <= r4_inwin;

    r6_bfirst       <= r5_bfirst;
    r6_blast        <= r5_blast;
    r6_bidx         <= r5_bidx;
    r6_inwin        <= r5_inwin;

    r7_bfirst       <= r6_bfirst;
    r7_blast        <= r6_blast;
    r7_bidx         <= r6_bidx;
    r7_inwin        <= r6_inwin;
  end

  // ==========================================================================
  // Rows
  // ==========================================================================

  logic [23:0] row_bins [PART_ROWS];

  for (genvar r = 0; r < PART_ROWS; r++) begin : g_row
    lrp_row u_row (
      .clk             (clk),
      .scan_en         (scan_en),
      .bin_beat        (r2_valid && r2_bin),
      .bin_pos_next    (r1_bidx[2:0]),
      .lane            (r2_data[8*r +: 8]),
      .sram_ce         (sram_ce),
      .sram_we         (sram_we),
      .sram_addr       (sram_addr),
      .capture_prev1   (capture_prev1),
      .capture_prev2   (capture_prev2),
      .capture_in_bins (capture_in_bins),
      .column_bins     (row_bins[r])
    );
  end

  // ==========================================================================
  // Edge rows
  // ==========================================================================

  // Own rows wait one more stage, so that they meet the neighbours' rows,
  // which cross two registers
  logic [23:0] rows_q [NROWS];

  assign edge_w_out = row_bins[0];
  assign edge_e_out = row_bins[PART_ROWS-1];

  always_ff @(posedge clk) begin
    rows_q[0]       <= edge_w_in;
    rows_q[NROWS-1] <= edge_e_in;
    for (int r = 0; r < PART_ROWS; r++) begin
      rows_q[r+1] <= row_bins[r];
    end
  end

  assign r4_hdr_valid = r4_valid && r4_hdr;

  always_comb begin
    for (int j = 0; j < NROWS; j++) begin
      r4_hdr_bytes[8*j +: 8] = rows_q[j][7:0];
    end
  end

  // ==========================================================================
  // Neighbour sums
  // ==========================================================================

  logic [INT_W-1:0] excess [PART_ROWS];

  for (genvar r = 0; r < PART_ROWS; r++) begin : g_nsum
    lrp_nsum u_nsum (
      .clk            (clk),
      .neighbour_bins ({rows_q[r+2], rows_q[r+1], rows_q[r]}),
      .mask           (mask[9*r +: 9]),
      .level          (level[INT_W*r +: INT_W]),
      .excess         (excess[r])
    );
  end

  // ==========================================================================
  // Peak test of bin b as L(b+1) arrives
  // ==========================================================================

  logic                          test;
  logic                          flush;
  logic                          done_wait;
  logic                          done;
  logic [9:0]                    test_bidx;
  logic [PART_ROWS*WINDOWS-1:0]  test_inwin;
  logic [RANGE_W-1:0]            peak_bin;

  assign peak_first   = r7_valid && r7_bfirst;
  assign test         = (r7_valid && !r7_bfirst) || flush;

  // L(1024) = 0 is tested in the cycle after the last bin, which is free
  // because the next event's header beats come first
  always_ff @(posedge clk) begin
    if (reset) begin
      flush     <= 1'b0;
      done_wait <= 1'b0;
      done      <= 1'b0;
    end else begin
      flush     <= r7_valid && r7_blast;
      done_wait <= flush;
      done      <= done_wait;
    end
  end

  always_ff @(posedge clk) begin
    if (r7_valid) begin
      test_bidx  <= r7_bidx;
      test_inwin <= r7_inwin;
    end
    peak_bin <= test_bidx;
  end

  // ==========================================================================
  // Peaks
  // ==========================================================================

  logic [CANDIDATES*CAND_W-1:0]            row_cands [PART_ROWS];
  logic [PART_ROWS*CANDIDATES*CAND_W-1:0]  all_cands;

  for (genvar r = 0; r < PART_ROWS; r++) begin : g_peaks
    lrp_peaks u_peaks (
      .clk          (clk),
      .reset        (reset),
      .scan_en      (scan_en),
      .excess_valid (r7_valid),
      .excess_first (r7_bfirst),
      .excess       (excess[r]),
      .test         (test),
      .flush        (flush),
      .peak_min     (peak_min),
      .test_inwin   (test_inwin[WINDOWS*r +: WINDOWS]),
      .peak_bin     (peak_bin),
      .clear        (done),
      .cands        (row_cands[r])
    );
    assign all_cands[CANDIDATES*CAND_W*r +: CANDIDATES*CAND_W] = row_cands[r];
  end

  // ==========================================================================
  // Candidate handover
  // ==========================================================================

  lrp_cand_out u_cand_out (
    .clk        (clk),
    .reset      (reset),
    .scan_en    (scan_en),
    .load       (done && emit),
    .cands      (all_cands),
    .cand_valid (cand_valid),
    .cand_ready (cand_ready),
    .cand_data  (cand_data)
  );

  // ==========================================================================
  // Scan
  // ==========================================================================

  assign scan_out = '0;

endmodule
