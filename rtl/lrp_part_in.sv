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

  // The check starts once this block has been in reset, because its
  // registers power up in any state and gate-level runs start at random.
  // Nothing but the assertion reads the flag, so synthesis keeps no cell.
  logic check_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (reset) begin
      check_armed <= 1'b1;
    end
  end

  // Active set changes only with an event's first beat
  assert property (@(posedge clk) disable iff (reset || !rst_n || !check_armed)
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
  // too late for a compare of the whole word. The byte of ECHO_MIN that
  // each beat needs waits in its own register, off the wide compares, and
  // the last byte goes straight into the mask of column c.
  logic [7:0] echo_min_byte;

  always_ff @(posedge clk) begin
    if (r4_hdr_valid) begin
      case (r4_hbeat)
        3'd0:    echo_min_byte <= echo_min_q[7:0];
        3'd3:    echo_min_byte <= echo_min_ev[15:8];
        3'd4:    echo_min_byte <= echo_min_ev[23:16];
        default: ;
      endcase
    end
  end

  logic [NROWS-1:0] echo_upper;

  always_comb begin
    for (int j = 0; j < NROWS; j++) begin
      echo_upper[j] = r4_hdr_bytes[8*j +: 8] > echo_min_byte
                   || (r4_hdr_bytes[8*j +: 8] == echo_min_byte && echo_ge[j]);
    end
  end

  always_ff @(posedge clk) begin
    if (r4_hdr_valid) begin
      for (int j = 0; j < NROWS; j++) begin
        case (r4_hbeat)
          3'd3:    echo_ge[j] <= r4_hdr_bytes[8*j +: 8] >= echo_min_byte;
          3'd4:    echo_ge[j] <= echo_upper[j];
          default: ;
        endcase
      end
    end
  end

  // ==========================================================================
  // Admission
  // ==========================================================================

  localparam int HALF_W  = TOTAL_W / 2;
  localparam int LOWER_W = 14;

  logic [NROWS-1:0]   echo_hi_gt [2];
  logic [NROWS-1:0]   echo_hi_eq [2];
  logic [NROWS-1:0]   echo_lo_ge [2];
  logic [NROWS-1:0]   echo_ok [2];
  logic [NROWS-1:0]   row_ok;
  logic [2:0]         older_step;
  logic               distance_step;
  logic               column_step;
  logic               admit_a_clk;
  logic               admit_b_clk;
  logic               admit_c_clk;
  logic [3:0]         admit_a [PART_ROWS];
  logic [1:0]         admit_b [PART_ROWS];
  logic [2:0]         admit_c [PART_ROWS];
  logic [8:0]         admit_pre [PART_ROWS];

  always_ff @(posedge clk) begin
    if (reset) begin
      older_step    <= '0;
      distance_step <= 1'b0;
      column_step   <= 1'b0;
    end else begin
      older_step    <= {older_step[1:0], r4_hdr_valid && r4_hbeat == 3'd0};
      distance_step <= r4_hdr_valid && r4_hbeat == 3'd2;
      column_step   <= distance_step;
    end
  end

  // The older echoes are steady from the cycle after beat 0 until the next
  // event. Their compares with ECHO_MIN run every cycle, a half word each,
  // and the halves are joined where the admission is registered.
  always_ff @(posedge clk) begin
    for (int j = 0; j < NROWS; j++) begin
      for (int col = 0; col < 2; col++) begin
        echo_hi_gt[col][j] <= echo[col+1][j][TOTAL_W-1:HALF_W] >  echo_min_ev[TOTAL_W-1:HALF_W];
        echo_hi_eq[col][j] <= echo[col+1][j][TOTAL_W-1:HALF_W] == echo_min_ev[TOTAL_W-1:HALF_W];
        echo_lo_ge[col][j] <= echo[col+1][j][HALF_W-1:0]       >= echo_min_ev[HALF_W-1:0];
      end
    end
  end

  always_comb begin
    for (int col = 0; col < 2; col++) begin
      echo_ok[col] = echo_hi_gt[col] | (echo_hi_eq[col] & echo_lo_ge[col]);
    end
  end

  always_comb begin
    row_ok          = '1;
    row_ok[0]       = part_q != 2'd0;
    row_ok[NROWS-1] = part_q != 2'd3;
  end

  // Three distance units a pixel take the eight neighbours in three steps:
  // the older columns in the two cycles after the history moves on, and
  // column c in the cycle after beat 2 completes its ambient total. A unit
  // compares a neighbour with the bounds of the centre a half word at a
  // time, and joins the halves a cycle later, so each admission lands one
  // cycle after its step.
  lrp_clock_gate u_admit_a_gate (
    .clk         (clk),
    .enable      (older_step[1]),
    .test_enable (scan_en),
    .gated_clk   (admit_a_clk)
  );

  lrp_clock_gate u_admit_b_gate (
    .clk         (clk),
    .enable      (older_step[2]),
    .test_enable (scan_en),
    .gated_clk   (admit_b_clk)
  );

  lrp_clock_gate u_admit_c_gate (
    .clk         (clk),
    .enable      (column_step),
    .test_enable (scan_en),
    .gated_clk   (admit_c_clk)
  );

  for (genvar r = 0; r < PART_ROWS; r++) begin : g_admit
    logic [TOTAL_W-1:0] low;
    logic [TOTAL_W-1:0] high;
    logic [TOTAL_W-1:0] other [3];
    logic [2:0]         low_hi_gt;
    logic [2:0]         low_hi_eq;
    logic [2:0]         low_lo_ge;
    logic [2:0]         high_hi_lt;
    logic [2:0]         high_hi_eq;
    logic [2:0]         high_lo_le;
    logic [2:0]         near;

    // Bounds of the centre, clipped to the totals' range. They are taken at
    // beat 0 from column c, which becomes column c-1 in the same edge.
    // AMB_TOL has ridden with the first beat since four cycles before, so
    // each row keeps its own copy of it, and the lower parts of both bounds
    // are added a cycle ahead, every cycle.
    logic [TOTAL_W-1:0]        tolerance;
    logic [LOWER_W:0]          low_part;
    logic [LOWER_W:0]          high_part;
    logic [TOTAL_W-LOWER_W:0]  low_upper;
    logic [TOTAL_W-LOWER_W:0]  high_upper;

    always_ff @(posedge clk) begin
      tolerance <= amb_tol_q;
      low_part  <= {1'b0, amb[0][r+1][LOWER_W-1:0]} - {1'b0, tolerance[LOWER_W-1:0]};
      high_part <= {1'b0, amb[0][r+1][LOWER_W-1:0]} + {1'b0, tolerance[LOWER_W-1:0]};
    end

    assign low_upper  = {1'b0, amb[0][r+1][TOTAL_W-1:LOWER_W]} - {1'b0, tolerance[TOTAL_W-1:LOWER_W]}
                      - (TOTAL_W-LOWER_W+1)'(low_part[LOWER_W]);
    assign high_upper = {1'b0, amb[0][r+1][TOTAL_W-1:LOWER_W]} + {1'b0, tolerance[TOTAL_W-1:LOWER_W]}
                      + (TOTAL_W-LOWER_W+1)'(high_part[LOWER_W]);

    always_ff @(posedge g_head[0].header_clk) begin
      low  <= low_upper[TOTAL_W-LOWER_W]  ? '0 : {low_upper[TOTAL_W-LOWER_W-1:0], low_part[LOWER_W-1:0]};
      high <= high_upper[TOTAL_W-LOWER_W] ? '1 : {high_upper[TOTAL_W-LOWER_W-1:0], high_part[LOWER_W-1:0]};
    end

    // Each row keeps its own copy of the first two steps, which select
    // 72 bits a row
    logic step_a;
    logic step_b;

    always_ff @(posedge clk) begin
      step_a <= r4_hdr_valid && r4_hbeat == 3'd0;
      step_b <= step_a;
    end

    always_comb begin
      if (step_a) begin
        other[0] = amb[1][r];
        other[1] = amb[2][r];
        other[2] = amb[2][r+1];
      end else if (step_b) begin
        other[0] = amb[1][r+2];
        other[1] = amb[2][r+2];
        other[2] = amb[2][r+1];
      end else begin
        other[0] = amb[0][r];
        other[1] = amb[0][r+1];
        other[2] = amb[0][r+2];
      end
    end

    always_ff @(posedge clk) begin
      for (int u = 0; u < 3; u++) begin
        low_hi_gt[u]  <= other[u][TOTAL_W-1:HALF_W] >  low[TOTAL_W-1:HALF_W];
        low_hi_eq[u]  <= other[u][TOTAL_W-1:HALF_W] == low[TOTAL_W-1:HALF_W];
        low_lo_ge[u]  <= other[u][HALF_W-1:0]       >= low[HALF_W-1:0];
        high_hi_lt[u] <= other[u][TOTAL_W-1:HALF_W] <  high[TOTAL_W-1:HALF_W];
        high_hi_eq[u] <= other[u][TOTAL_W-1:HALF_W] == high[TOTAL_W-1:HALF_W];
        high_lo_le[u] <= other[u][HALF_W-1:0]       <= high[HALF_W-1:0];
      end
    end

    assign near = (low_hi_gt | (low_hi_eq & low_lo_ge))
                & (high_hi_lt | (high_hi_eq & high_lo_le));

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

  // Column c with its echo, at beat 5
  logic [3*PART_ROWS-1:0] column_mask;

  always_ff @(posedge g_head[5].header_clk) begin
    for (int r = 0; r < PART_ROWS; r++) begin
      for (int dr = 0; dr < 3; dr++) begin
        column_mask[3*r+dr] <= admit_c[r][dr] && echo_upper[r+dr];
      end
    end
  end

  always_comb begin
    for (int r = 0; r < PART_ROWS; r++) begin
      mask[9*r +: 9] = admit_pre[r];
      for (int dr = 0; dr < 3; dr++) begin
        mask[9*r+3*dr] = column_mask[3*r+dr];
      end
    end
  end

  // ==========================================================================
  // Ambient level
  // ==========================================================================

  // The admitted totals are kept as a carry-save pair, three more a step,
  // so that no step waits on a carry chain: the older columns in the two
  // cycles after admit_a is known, column c in the cycle after beat 5.
  // The pair is added into the level a cycle later. Between the steps the
  // pair takes three zeros, which keeps its sum, so it needs no enable.
  localparam int LEVEL_W = TOTAL_W + 4;

  function automatic logic [2*LEVEL_W-1:0] carry_save(logic [LEVEL_W-1:0] a,
                                                      logic [LEVEL_W-1:0] b,
                                                      logic [LEVEL_W-1:0] c);
    logic [LEVEL_W-1:0] sum;
    logic [LEVEL_W-1:0] carry;
    sum   = a ^ b ^ c;
    carry = ((a & b) | (a & c) | (b & c)) << 1;
    return {carry, sum};
  endfunction

  logic [LEVEL_W-1:0] amb_sum   [PART_ROWS];
  logic [LEVEL_W-1:0] amb_carry [PART_ROWS];
  logic [LEVEL_W-1:0] level_sum [PART_ROWS];

  for (genvar r = 0; r < PART_ROWS; r++) begin : g_level
    logic [LEVEL_W-1:0]   held_sum;
    logic [LEVEL_W-1:0]   held_carry;
    logic [LEVEL_W-1:0]   term [3];
    logic [2*LEVEL_W-1:0] first_pair;
    logic [2*LEVEL_W-1:0] second_pair;
    logic [2*LEVEL_W-1:0] third_pair;

    // Each row keeps its own copy of the three steps, which select 128 bits
    // a row
    logic sum_first;
    logic sum_second;
    logic sum_third;

    always_ff @(posedge clk) begin
      sum_first  <= older_step[1];
      sum_second <= sum_first;
      sum_third  <= r4_hdr_valid && r4_hbeat == 3'd5;
    end

    assign held_sum   = sum_first ? '0 : amb_sum[r];
    assign held_carry = sum_first ? '0 : amb_carry[r];

    always_comb begin
      for (int u = 0; u < 3; u++) begin
        term[u] = '0;
      end
      if (sum_first) begin
        term[0] = admit_pre[r][1] ? LEVEL_W'(amb[1][r])   : '0;
        term[1] = admit_pre[r][2] ? LEVEL_W'(amb[2][r])   : '0;
        term[2] = admit_pre[r][4] ? LEVEL_W'(amb[1][r+1]) : '0;
      end
      if (sum_second) begin
        term[0] = admit_pre[r][5] ? LEVEL_W'(amb[2][r+1]) : '0;
        term[1] = admit_pre[r][7] ? LEVEL_W'(amb[1][r+2]) : '0;
        term[2] = admit_pre[r][8] ? LEVEL_W'(amb[2][r+2]) : '0;
      end
      if (sum_third) begin
        term[0] = mask[9*r]   ? LEVEL_W'(amb[0][r])   : '0;
        term[1] = mask[9*r+3] ? LEVEL_W'(amb[0][r+1]) : '0;
        term[2] = mask[9*r+6] ? LEVEL_W'(amb[0][r+2]) : '0;
      end
    end

    assign first_pair  = carry_save(held_sum, held_carry, term[0]);
    assign second_pair = carry_save(first_pair[LEVEL_W-1:0], first_pair[2*LEVEL_W-1:LEVEL_W], term[1]);
    assign third_pair  = carry_save(second_pair[LEVEL_W-1:0], second_pair[2*LEVEL_W-1:LEVEL_W], term[2]);

    always_ff @(posedge clk) begin
      amb_sum[r]   <= third_pair[LEVEL_W-1:0];
      amb_carry[r] <= third_pair[2*LEVEL_W-1:LEVEL_W];
    end

    assign level_sum[r] = amb_sum[r] + amb_carry[r];
  end

  always_ff @(posedge clk) begin
    for (int r = 0; r < PART_ROWS; r++) begin
      if (|level_sum[r][LEVEL_W-1:22]) begin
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
