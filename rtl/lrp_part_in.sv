// ============================================================================
// lrp_part_in.sv
// Partition input registers, totals history and admission
// ============================================================================

module lrp_part_in
  import lrp_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  output logic                          reset,
  input  logic                          scan_en,

  // Partition ports
  input  logic [1:0]                    part_index,
  input  logic                          bin_valid,
  input  logic                          bin_first,
  input  logic [2:0]                    bin_cols,
  input  logic [8*PART_ROWS-1:0]        bin_data,
  input  logic [TOTAL_W-1:0]            cfg_echo_min,
  input  logic [TOTAL_W-1:0]            cfg_amb_tol,
  input  logic [INT_W-1:0]              cfg_peak_min,
  input  logic                          win_we,
  input  logic [2:0]                    win_row,
  input  logic [WINDOWS*WIN_W-1:0]      win_data,

  // Beat stage 1
  output logic                          r1_valid,
  output logic                          r1_beat0,
  output logic                          r1_hdr,
  output logic [2:0]                    r1_hbeat,
  output logic                          r1_bin,
  output logic                          r1_bfirst,
  output logic                          r1_blast,
  output logic [9:0]                    r1_bidx,
  output logic [8*PART_ROWS-1:0]        r1_data,

  // Window flags of the stage 1 bin, registered
  output logic [PART_ROWS*WINDOWS-1:0]  r2_inwin,

  // Header bytes of rows -1 .. 8 at stage 4
  input  logic                          r4_hdr_valid,
  input  logic [2:0]                    r4_hbeat,
  input  logic [8*(PART_ROWS+2)-1:0]    r4_hdr_bytes,

  // First bin at the peak stage
  input  logic                          peak_first,

  // Per-event results
  output logic [9*PART_ROWS-1:0]        mask,
  output logic [INT_W*PART_ROWS-1:0]    level,
  output logic [INT_W-1:0]              peak_min,
  output logic                          emit
);

  localparam int NROWS = PART_ROWS + 2;

  // ==========================================================================
  // Reset and input registers
  // ==========================================================================

  logic                     rst_q;
  logic [1:0]               part_q;
  logic                     in_valid;
  logic                     in_first;
  logic [8*PART_ROWS-1:0]   in_data;
  logic [TOTAL_W-1:0]       echo_min_q;
  logic [TOTAL_W-1:0]       amb_tol_q;
  logic [INT_W-1:0]         peak_min_q;
  logic [2:0]               cols_q;
  logic                     we_q;
  logic [2:0]               we_row_q;
  logic [WINDOWS*WIN_W-1:0] we_data_q;

  always_ff @(posedge clk) begin
    rst_q <= rst_n;
  end

  assign reset = !rst_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      in_valid <= 1'b0;
      we_q     <= 1'b0;
    end else begin
      in_valid <= bin_valid;
      we_q     <= win_we;
    end
  end

  always_ff @(posedge clk) begin
    part_q    <= part_index;
    in_first  <= bin_first;
    in_data   <= bin_data;
    we_row_q  <= win_row;
    we_data_q <= win_data;
  end

  // Settings ride with the first beat
  always_ff @(posedge clk) begin
    if (bin_valid && bin_first) begin
      echo_min_q <= cfg_echo_min;
      amb_tol_q  <= cfg_amb_tol;
      peak_min_q <= cfg_peak_min;
      cols_q     <= bin_cols;
    end
  end

  // ==========================================================================
  // Beat count
  // ==========================================================================

  // The bin index runs beside the beat count, from -6 on beat 0
  logic [10:0] beat_next;
  logic [10:0] beat;
  logic [9:0]  bin_next;
  logic [9:0]  bin_index;

  assign beat      = in_first ? 11'd0 : beat_next;
  assign bin_index = in_first ? 10'(-HEADER_BEATS) : bin_next;

  always_ff @(posedge clk) begin
    if (in_valid) begin
      beat_next <= beat + 11'd1;
      bin_next  <= bin_index + 10'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      r1_valid <= 1'b0;
    end else begin
      r1_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    r1_beat0  <= in_first;
    r1_hdr    <= beat < 11'(HEADER_BEATS);
    r1_hbeat  <= beat[2:0];
    r1_bin    <= beat >= 11'(HEADER_BEATS);
    r1_bfirst <= beat == 11'(HEADER_BEATS);
    r1_blast  <= beat == 11'(EVENT_BEATS - 1);
    r1_bidx   <= bin_index;
    r1_data   <= in_data;
  end

  // ==========================================================================
  // Window sets
  // ==========================================================================

  logic [PART_ROWS-1:0][WINDOWS*WIN_W-1:0] win_next;
  logic [PART_ROWS-1:0][WINDOWS*WIN_W-1:0] win_active;
  logic                                    active_clk;

  for (genvar r = 0; r < PART_ROWS; r++) begin : g_next
    logic                     next_clk;
    logic [WINDOWS*WIN_W-1:0] next_set;

    lrp_clock_gate u_next_gate (
      .clk         (clk),
      .enable      (we_q && we_row_q == 3'(r)),
      .test_enable (scan_en),
      .gated_clk   (next_clk)
    );

    always_ff @(posedge next_clk) begin
      next_set <= we_data_q;
    end

    assign win_next[r] = next_set;
  end

  lrp_clock_gate u_active_gate (
    .clk         (clk),
    .enable      (in_valid && in_first),
    .test_enable (scan_en),
    .gated_clk   (active_clk)
  );

  always_ff @(posedge active_clk) begin
    win_active <= win_next;
  end

  // Active set changes only with an event's first beat
  assert property (@(posedge clk) disable iff (reset || !rst_n)
                   win_active != $past(win_active) |-> $past(in_valid && in_first));

  always_ff @(posedge clk) begin
    for (int r = 0; r < PART_ROWS; r++) begin
      for (int w = 0; w < WINDOWS; w++) begin
        r2_inwin[r*WINDOWS+w] <= win_active[r][w*WIN_W+WIN_VALID]
                              && r1_bidx >= win_active[r][w*WIN_W+WIN_LO_LSB +: 10]
                              && r1_bidx <= win_active[r][w*WIN_W+WIN_HI_LSB +: 10];
      end
    end
  end

  // ==========================================================================
  // Totals history: column c, c-1, c-2 of rows -1 .. 8
  // ==========================================================================

  logic [TOTAL_W-1:0] amb       [3][NROWS];
  logic [TOTAL_W-1:0] echo      [3][NROWS];
  logic [TOTAL_W-1:0] amb_prev  [2][NROWS];
  logic [TOTAL_W-1:0] echo_prev [2][NROWS];
  logic [NROWS-1:0]   echo_ge;
  logic [TOTAL_W-1:0] echo_min_ev;
  logic [TOTAL_W-1:0] amb_tol_ev;
  logic [2:0]         cols_ev;

  for (genvar k = 0; k < HEADER_BEATS; k++) begin : g_head
    logic       header_clk;
    logic [7:0] head [NROWS];

    lrp_clock_gate u_header_gate (
      .clk         (clk),
      .enable      (r4_hdr_valid && r4_hbeat == 3'(k)),
      .test_enable (scan_en),
      .gated_clk   (header_clk)
    );

    always_ff @(posedge header_clk) begin
      for (int j = 0; j < NROWS; j++) begin
        head[j] <= r4_hdr_bytes[8*j +: 8];
      end
    end

    // Beat 0 also moves the history on and takes the event's settings
    if (k == 0) begin : g_shift
      always_ff @(posedge header_clk) begin
        echo_min_ev  <= echo_min_q;
        amb_tol_ev   <= amb_tol_q;
        cols_ev      <= cols_q;
        amb_prev[1]  <= amb_prev[0];
        echo_prev[1] <= echo_prev[0];
        for (int j = 0; j < NROWS; j++) begin
          amb_prev[0][j]  <= amb[0][j];
          echo_prev[0][j] <= echo[0][j];
        end
      end
    end
  end

  always_comb begin
    for (int j = 0; j < NROWS; j++) begin
      amb[0][j]  = {g_head[2].head[j], g_head[1].head[j], g_head[0].head[j]};
      echo[0][j] = {g_head[5].head[j], g_head[4].head[j], g_head[3].head[j]};
      amb[1][j]  = amb_prev[0][j];
      echo[1][j] = echo_prev[0][j];
      amb[2][j]  = amb_prev[1][j];
      echo[2][j] = echo_prev[1][j];
    end
  end

  // The echo of column c is compared a byte at a time, over beats 3 to 5.
  // Its last byte comes one cycle before the first bin can need the mask,
  // too late for a compare of the whole word.
  always_ff @(posedge clk) begin
    if (r4_hdr_valid) begin
      for (int j = 0; j < NROWS; j++) begin
        case (r4_hbeat)
          3'd3: echo_ge[j] <= r4_hdr_bytes[8*j +: 8] >= echo_min_ev[7:0];
          3'd4: echo_ge[j] <= r4_hdr_bytes[8*j +: 8] >  echo_min_ev[15:8]
                          || (r4_hdr_bytes[8*j +: 8] == echo_min_ev[15:8] && echo_ge[j]);
          3'd5: echo_ge[j] <= r4_hdr_bytes[8*j +: 8] >  echo_min_ev[23:16]
                          || (r4_hdr_bytes[8*j +: 8] == echo_min_ev[23:16] && echo_ge[j]);
          default: ;
        endcase
      end
    end
  end

  // ==========================================================================
  // Admission
  // ==========================================================================

  // a - b > tol, from the sign of a - b - tol - 1
  function automatic logic beyond(logic [TOTAL_W-1:0] a, logic [TOTAL_W-1:0] b,
                                  logic [TOTAL_W-1:0] tol);
    logic [TOTAL_W+1:0] difference;
    difference = {2'b00, a} - {2'b00, b} - {2'b00, tol} - 26'd1;
    return !difference[TOTAL_W+1];
  endfunction

  logic [NROWS-1:0]   echo_ok [2];
  logic [NROWS-1:0]   row_ok;
  logic [4:0]         older_step;
  logic               distance_step;
  logic               echo_step;
  logic               admit_a_clk;
  logic               admit_b_clk;
  logic               admit_c_clk;
  logic [3:0]         admit_a [PART_ROWS];
  logic [1:0]         admit_b [PART_ROWS];
  logic [2:0]         admit_c [PART_ROWS];
  logic [8:0]         admit_pre [PART_ROWS];

  always_ff @(posedge clk) begin
    if (reset) begin
      older_step  <= '0;
      echo_step  <= 1'b0;
      distance_step <= 1'b0;
    end else begin
      older_step  <= {older_step[3:0], r4_hdr_valid && r4_hbeat == 3'd0};
      distance_step <= r4_hdr_valid && r4_hbeat == 3'd2;
      echo_step  <= r4_hdr_valid && r4_hbeat == 3'd5;
    end
  end

  always_comb begin
    for (int j = 0; j < NROWS; j++) begin
      echo_ok[0][j] = echo[1][j] >= echo_min_ev;
      echo_ok[1][j] = echo[2][j] >= echo_min_ev;
    end
  end

  always_comb begin
    row_ok          = '1;
    row_ok[0]       = part_q != 2'd0;
    row_ok[NROWS-1] = part_q != 2'd3;
  end

  // Three distance units a pixel take the eight neighbours in three steps:
  // the older columns in the two cycles after the history moves on, and
  // column c in the cycle after beat 2 completes its ambient total.
  lrp_clock_gate u_admit_a_gate (
    .clk         (clk),
    .enable      (older_step[0]),
    .test_enable (scan_en),
    .gated_clk   (admit_a_clk)
  );

  lrp_clock_gate u_admit_b_gate (
    .clk         (clk),
    .enable      (older_step[1]),
    .test_enable (scan_en),
    .gated_clk   (admit_b_clk)
  );

  lrp_clock_gate u_admit_c_gate (
    .clk         (clk),
    .enable      (distance_step),
    .test_enable (scan_en),
    .gated_clk   (admit_c_clk)
  );

  for (genvar r = 0; r < PART_ROWS; r++) begin : g_admit
    logic [TOTAL_W-1:0] other [3];
    logic [2:0]         near;

    always_comb begin
      if (older_step[0]) begin
        other[0] = amb[1][r];
        other[1] = amb[2][r];
        other[2] = amb[2][r+1];
      end else if (older_step[1]) begin
        other[0] = amb[1][r+2];
        other[1] = amb[2][r+2];
        other[2] = amb[2][r+1];
      end else begin
        other[0] = amb[0][r];
        other[1] = amb[0][r+1];
        other[2] = amb[0][r+2];
      end
      for (int u = 0; u < 3; u++) begin
        near[u] = !beyond(other[u], amb[1][r+1], amb_tol_ev)
               && !beyond(amb[1][r+1], other[u], amb_tol_ev);
      end
    end

    always_ff @(posedge admit_a_clk) begin
      admit_a[r][0] <= near[0] && echo_ok[0][r]   && cols_ev[1] && row_ok[r];
      admit_a[r][1] <= near[1] && echo_ok[1][r]   && cols_ev[2] && row_ok[r];
      admit_a[r][2] <=            echo_ok[0][r+1] && cols_ev[1];
      admit_a[r][3] <= near[2] && echo_ok[1][r+1] && cols_ev[2];
    end

    always_ff @(posedge admit_b_clk) begin
      admit_b[r][0] <= near[0] && echo_ok[0][r+2] && cols_ev[1] && row_ok[r+2];
      admit_b[r][1] <= near[1] && echo_ok[1][r+2] && cols_ev[2] && row_ok[r+2];
    end

    // Echo of column c joins in the mask
    always_ff @(posedge admit_c_clk) begin
      admit_c[r][0] <= near[0] && cols_ev[0] && row_ok[r];
      admit_c[r][1] <= near[1] && cols_ev[0];
      admit_c[r][2] <= near[2] && cols_ev[0] && row_ok[r+2];
    end

    assign admit_pre[r] = {admit_b[r][1], admit_b[r][0], admit_c[r][2],
                           admit_a[r][3], admit_a[r][2], admit_c[r][1],
                           admit_a[r][1], admit_a[r][0], admit_c[r][0]};
  end

  always_comb begin
    for (int r = 0; r < PART_ROWS; r++) begin
      mask[9*r +: 9] = admit_pre[r];
      for (int dr = 0; dr < 3; dr++) begin
        mask[9*r+3*dr] = admit_pre[r][3*dr] && echo_ge[r+dr];
      end
    end
  end

  // ==========================================================================
  // Ambient level
  // ==========================================================================

  // The admitted totals of columns c-1 and c-2 are added two a cycle, once
  // their admission is known. Column c follows in the two cycles after
  // beat 5.
  logic [TOTAL_W+3:0] amb_sum [PART_ROWS];
  logic [TOTAL_W-1:0] term_a  [PART_ROWS];
  logic [TOTAL_W-1:0] term_b  [PART_ROWS];
  logic [TOTAL_W+3:0] level_sum [PART_ROWS];

  always_comb begin
    for (int r = 0; r < PART_ROWS; r++) begin
      term_a[r] = '0;
      term_b[r] = '0;
      for (int dr = 0; dr < 3; dr++) begin
        if (older_step[dr+2]) begin
          term_a[r] = admit_pre[r][3*dr+1] ? amb[1][r+dr] : '0;
          term_b[r] = admit_pre[r][3*dr+2] ? amb[2][r+dr] : '0;
        end
      end
      if (echo_step) begin
        term_a[r] = mask[9*r]   ? amb[0][r]   : '0;
        term_b[r] = mask[9*r+3] ? amb[0][r+1] : '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int r = 0; r < PART_ROWS; r++) begin
      if (older_step[2]) begin
        amb_sum[r] <= 28'(term_a[r]) + 28'(term_b[r]);
      end else if (older_step[3] || older_step[4] || echo_step) begin
        amb_sum[r] <= amb_sum[r] + 28'(term_a[r]) + 28'(term_b[r]);
      end
    end
  end

  always_comb begin
    for (int r = 0; r < PART_ROWS; r++) begin
      level_sum[r] = amb_sum[r] + (mask[9*r+6] ? 28'(amb[0][r+2]) : '0);
    end
  end

  always_ff @(posedge clk) begin
    for (int r = 0; r < PART_ROWS; r++) begin
      if (|level_sum[r][TOTAL_W+3:22]) begin
        level[INT_W*r +: INT_W] <= '1;
      end else begin
        level[INT_W*r +: INT_W] <= level_sum[r][21:10];
      end
    end
  end

  // ==========================================================================
  // Settings at the peak stage
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (peak_first) begin
      peak_min <= peak_min_q;
      emit     <= cols_q[1];
    end
  end

endmodule
