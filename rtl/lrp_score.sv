// ============================================================================
// lrp_score.sv
// Neighbour scoring and best-candidate choice
// ============================================================================

module lrp_score
  import lrp_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,

  // Schedule
  input  logic                          score_go,
  input  logic [1:0]                    score_slot,
  input  logic                          score_bank,
  input  logic                          score_left,
  input  logic                          score_right,
  output logic                          score_done,
  output logic                          idle,

  // Range settings of the frame
  input  logic [5:0]                    cfg_ks_slope,
  input  logic [5:0]                    cfg_ks_min,
  input  logic [3:0]                    cfg_kp_slope,

  // Ring reads
  output logic [3:0]                    pair_ce,
  output logic [3:0]                    rec_ce,
  output logic [4:0]                    ring_addr,
  input  logic [4*PAIR_W-1:0]           pair_rdata,
  input  logic [4*REC_W-1:0]            rec_rdata,

  // Window candidates
  input  logic [2*WINDOWS*CAND_W-1:0]   bank_head,
  output logic [1:0]                    bank_shift,

  // Results, one a pixel
  input  logic                          room,
  output logic                          res_valid,
  output logic                          res_point_valid,
  output logic [2:0]                    res_index,
  output logic [SCORE_W-1:0]            res_score,
  output logic [INT_W-1:0]              res_intensity,
  output logic [RANGE_W-1:0]            res_range,
  output logic                          res_confirmed,
  output logic [MOTION_W-1:0]           res_motion
);

  localparam int SQ_W  = 22;
  localparam int ROW_W = WINDOWS * CAND_W;

  // Range settings copied beside the arithmetic. They change only at a
  // frame start, cycles before this unit's first use of them.
  logic [5:0] ks_slope;
  logic [5:0] ks_min;
  logic [3:0] kp_slope;

  always_ff @(posedge clk) begin
    ks_slope <= cfg_ks_slope;
    ks_min   <= cfg_ks_min;
    kp_slope <= cfg_kp_slope;
  end

  typedef struct packed {
    logic       own;
    logic [2:0] index;
    logic       first;
    logic       last;
    logic       centre;
    logic       last_index;
    logic       present;
    logic [1:0] slot;
  } item_t;

  typedef struct packed {
    logic                valid;
    logic [RANGE_W-1:0]  range;
    logic [INT_W-1:0]    intensity;
  } cand_t;

  typedef struct packed {
    logic [4:0] hh;
    logic [5:0] ll;
  } split_t;

  function automatic logic [SQ_W-1:0] square_join(logic [9:0] hh, logic [10:0] hl, logic [11:0] ll);
    return (SQ_W'(hh) << 12) + (SQ_W'(hl) << 7) + SQ_W'(ll);
  endfunction

  function automatic logic [SCORE_W-1:0] score_code(logic [SUM_W-1:0] sum);
    logic [SCORE_W-1:0] code;
    code = {4'd0, sum[9:0]};
    if (sum[SUM_W-1]) begin
      code = 14'h3FFF;
    end else begin
      for (int p = 10; p <= 24; p++) begin
        if (sum[p]) begin
          code = {4'(p - 9), 10'(sum >> (p - 10))};
        end
      end
    end
    return code;
  endfunction

  // ==========================================================================
  // Sequencer: own pair, then each candidate against nine neighbours
  // ==========================================================================

  // Only row 0 has an item of its own for the pair. The last neighbour of a
  // pixel reads row r+1 of the next column, so the next pixel's pair is read
  // beside it from this column's slot at the same address, and that item
  // waits for room in the output buffers instead.

  logic        active;
  logic        at_own;
  logic [1:0]  slot_m;
  logic        bank;
  logic        left;
  logic        right;
  logic [4:0]  row;
  logic [2:0]  index;
  logic [1:0]  dc;
  logic [1:0]  dr;
  logic        issue;
  item_t       item_i;
  logic        row_ok;
  logic        col_ok;
  logic [4:0]  nb_row;
  logic        pixel_end;
  logic        fetch_own;

  assign pixel_end = !at_own && index == 3'(CANDIDATES - 1) && dc == 2'd2 && dr == 2'd2;
  assign fetch_own = pixel_end && row != 5'd31;
  assign issue     = active && (!(at_own || fetch_own) || room);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active     <= 1'b0;
      at_own     <= 1'b0;
      row        <= '0;
      index      <= '0;
      dc         <= '0;
      dr         <= '0;
      score_done <= 1'b0;
      slot_m     <= '0;
      bank       <= 1'b0;
      left       <= 1'b0;
      right      <= 1'b0;
    end else begin
      score_done <= 1'b0;
      if (score_go) begin
        active <= 1'b1;
        at_own <= 1'b1;
        row    <= '0;
        slot_m <= score_slot;
        bank   <= score_bank;
        left   <= score_left;
        right  <= score_right;
      end else if (issue) begin
        if (at_own) begin
          at_own <= 1'b0;
          index  <= '0;
          dc     <= '0;
          dr     <= '0;
        end else if (dr != 2'd2) begin
          dr <= dr + 2'd1;
        end else begin
          dr <= '0;
          if (dc != 2'd2) begin
            dc <= dc + 2'd1;
          end else begin
            dc    <= '0;
            index <= index + 3'd1;
            if (pixel_end) begin
              index <= '0;
              row   <= row + 5'd1;
              if (row == 5'd31) begin
                active     <= 1'b0;
                score_done <= 1'b1;
              end
            end
          end
        end
      end
    end
  end

  assign nb_row = row + 5'(dr) - 5'd1;
  assign row_ok = !(dr == 2'd0 && row == 5'd0) && !(dr == 2'd2 && row == 5'd31);
  assign col_ok = (dc == 2'd1) || (dc == 2'd0 && left) || (dc == 2'd2 && right);

  always_comb begin
    item_i.own        = at_own;
    item_i.index      = index;
    item_i.first      = dc == 2'd0 && dr == 2'd0;
    item_i.last       = dc == 2'd2 && dr == 2'd2;
    item_i.centre     = dc == 2'd1 && dr == 2'd1;
    item_i.last_index = index == 3'(CANDIDATES - 1);
    item_i.present     = at_own || (row_ok && col_ok);
    item_i.slot       = at_own ? slot_m : slot_m + dc - 2'd1;
  end

  for (genvar s = 0; s < 4; s++) begin : g_ce
    assign pair_ce[s] = issue && ((item_i.present && item_i.slot == 2'(s))
                                  || (fetch_own && slot_m == 2'(s)));
    assign rec_ce[s]  = issue && !at_own && item_i.present && item_i.slot == 2'(s);
  end

  assign ring_addr = at_own ? row : nb_row;

  // ==========================================================================
  // Stage R: ring words and candidate select
  // ==========================================================================

  logic                r_valid;
  item_t               r_item;
  logic                r_fetch;
  logic [PAIR_W-1:0]   r_pair;
  logic [REC_W-1:0]    r_rec;
  logic [PAIR_W-1:0]   own_pair;
  cand_t               r_cand;
  logic [CAND_W-1:0]   r_cand_word;
  logic [2*ROW_W-1:0]  bank_head_q;
  logic [ROW_W-1:0]    i_bank_row;
  logic [CAND_W-1:0]   i_bank_word;
  logic [CAND_W-1:0]   r_bank_word;
  logic [15:0]         r_ks_product;
  logic                r_differs;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r_valid <= 1'b0;
    end else begin
      r_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    r_item  <= item_i;
    r_fetch <= fetch_own;
  end

  assign r_pair = r_item.present ? pair_rdata[r_item.slot*PAIR_W +: PAIR_W] : '0;
  assign r_rec  = (r_item.present && !r_item.own) ? rec_rdata[r_item.slot*REC_W +: REC_W] : '0;

  always_ff @(posedge clk) begin
    if (r_valid && (r_item.own || r_fetch)) begin
      own_pair <= pair_rdata[slot_m*PAIR_W +: PAIR_W];
    end
  end

  // Bank heads are copied beside the scorer and the word is picked at issue.
  // A head shifts only after the last candidate's first neighbour, many
  // items before the next candidate that reads it, so both copies are current.
  always_ff @(posedge clk) begin
    bank_head_q <= bank_head;
  end

  assign i_bank_row = bank_head_q[bank*ROW_W +: ROW_W];

  always_comb begin
    i_bank_word = i_bank_row[0 +: CAND_W];
    for (int a = 2; a < CANDIDATES; a++) begin
      if (index == 3'(a)) begin
        i_bank_word = i_bank_row[(a-2)*CAND_W +: CAND_W];
      end
    end
  end

  always_ff @(posedge clk) begin
    r_bank_word <= i_bank_word;
  end

  always_comb begin
    r_cand_word = r_bank_word;
    if (r_item.index == 3'd0) begin
      r_cand_word = own_pair[CAND_W +: CAND_W];
    end else if (r_item.index == 3'd1) begin
      r_cand_word = own_pair[0 +: CAND_W];
    end
  end

  assign r_cand.valid     = r_cand_word[CAND_VALID];
  assign r_cand.range     = r_cand_word[CAND_RANGE_LSB +: RANGE_W];
  assign r_cand.intensity = r_cand_word[CAND_INT_LSB +: INT_W];

  assign r_ks_product = r_cand.range * ks_slope;
  assign r_differs    = !(own_pair[PAIR_W-1] && own_pair[CAND_W+CAND_RANGE_LSB +: RANGE_W] == r_cand.range)
                        && !(own_pair[CAND_VALID] && own_pair[CAND_RANGE_LSB +: RANGE_W] == r_cand.range);

  assign bank_shift[0] = r_valid && !r_item.own && r_item.first && r_item.last_index && !bank;
  assign bank_shift[1] = r_valid && !r_item.own && r_item.first && r_item.last_index && bank;

  // ==========================================================================
  // Stage Q: candidate settings, loaded with the candidate's first neighbour
  // ==========================================================================

  logic                q_valid;
  item_t               q_item;
  logic [PAIR_W-1:0]   q_pair;
  logic [REC_W-1:0]    q_rec;
  cand_t               q_cand;
  logic [7:0]          q_ks_raw;
  logic                q_own_term;
  logic [7:0]          q_ks;
  logic [RANGE_W-1:0]  q_rec_range;
  logic signed [MOTION_W-1:0] q_rec_motion;
  logic [MOTION_W-1:0] q_rec_motion_abs;
  logic [12:0]         q_ks_high;
  logic [12:0]         q_ks_low;
  logic [11:0]         q_kp_product;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      q_valid <= 1'b0;
    end else begin
      q_valid <= r_valid && !r_item.own;
    end
  end

  always_ff @(posedge clk) begin
    q_item <= r_item;
    q_pair <= r_pair;
    q_rec  <= r_rec;
  end

  always_ff @(posedge clk) begin
    if (r_valid && !r_item.own && r_item.first) begin
      q_cand     <= r_cand;
      q_ks_raw   <= r_ks_product[15:8];
      q_own_term <= r_item.index >= 3'd2 && r_cand.valid && r_differs;
    end
  end

  assign q_ks = (q_ks_raw > 8'(ks_min)) ? q_ks_raw : 8'(ks_min);

  // Window half-width terms of the neighbour's record
  assign q_rec_range      = q_rec[REC_RANGE_LSB +: RANGE_W];
  assign q_rec_motion     = q_rec[REC_MOTION_LSB +: MOTION_W];
  assign q_rec_motion_abs = q_rec_motion[MOTION_W-1] ? MOTION_W'(-q_rec_motion) : q_rec_motion;
  assign q_ks_high        = q_rec_range * ks_slope[5:3];
  assign q_ks_low         = q_rec_range * ks_slope[2:0];
  assign q_kp_product     = kp_slope * q_rec_motion_abs;

  cand_t               cur;
  logic signed [11:0]  cur_low;
  logic [10:0]         cur_high;
  logic                cur_own_term;

  always_ff @(posedge clk) begin
    if (q_valid && q_item.first) begin
      cur          <= q_cand;
      cur_low      <= $signed({2'b00, q_cand.range}) - $signed({4'b0000, q_ks});
      cur_high     <= 11'(q_cand.range) + 11'(q_ks);
      cur_own_term <= q_own_term;
    end
  end

  // ==========================================================================
  // Stage C: range compares, window terms and squarer halves
  // ==========================================================================

  logic                c_valid;
  item_t               c_item;
  logic [PAIR_W-1:0]   c_pair;
  logic [REC_W-1:0]    c_rec;
  logic [12:0]         c_ks_high;
  logic [12:0]         c_ks_low;
  logic [9:0]          c_kp_motion;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      c_valid <= 1'b0;
    end else begin
      c_valid <= q_valid;
    end
  end

  always_ff @(posedge clk) begin
    c_item      <= q_item;
    c_pair      <= q_pair;
    c_rec       <= q_rec;
    c_ks_high   <= q_ks_high;
    c_ks_low    <= q_ks_low;
    c_kp_motion <= q_kp_product[11:2];
  end

  logic                      c_peak0;
  logic                      c_peak1;
  logic [RANGE_W-1:0]        c_range0;
  logic [RANGE_W-1:0]        c_range1;
  logic [INT_W-1:0]          c_int0;
  logic [INT_W-1:0]          c_int1;
  logic                      c_match0;
  logic                      c_match1;
  logic                      c_rec_valid;
  logic [RANGE_W-1:0]        c_rec_range;
  logic signed [MOTION_W-1:0] c_rec_motion;
  logic [15:0]               c_ks_product;
  logic [7:0]                c_ks;
  logic [INT_W-1:0]          c_rec_int;
  logic signed [12:0]        c_diff;
  logic [10:0]               c_sq_in [4];
  logic [9:0]                c_hh [4];
  logic [10:0]               c_hl [4];
  logic [11:0]               c_ll [4];

  assign c_peak0  = c_pair[CAND_W + CAND_VALID];
  assign c_range0 = c_pair[CAND_W + CAND_RANGE_LSB +: RANGE_W];
  assign c_int0   = c_pair[CAND_W + CAND_INT_LSB +: INT_W];
  assign c_peak1  = c_pair[CAND_VALID];
  assign c_range1 = c_pair[CAND_RANGE_LSB +: RANGE_W];
  assign c_int1   = c_pair[CAND_INT_LSB +: INT_W];

  assign c_match0 = c_peak0 && $signed({2'b00, c_range0}) >= cur_low && 11'(c_range0) <= cur_high;
  assign c_match1 = c_peak1 && $signed({2'b00, c_range1}) >= cur_low && 11'(c_range1) <= cur_high;

  assign c_rec_valid      = c_rec[REC_VALID];
  assign c_rec_range      = c_rec[REC_RANGE_LSB +: RANGE_W];
  assign c_rec_motion     = c_rec[REC_MOTION_LSB +: MOTION_W];
  assign c_rec_int        = c_rec[REC_INT_LSB +: INT_W];
  assign c_ks_product     = {c_ks_high, 3'b000} + 16'(c_ks_low);
  assign c_ks             = (c_ks_product[15:8] > 8'(ks_min)) ? c_ks_product[15:8] : 8'(ks_min);
  assign c_diff           = $signed({3'b000, cur.range}) - $signed({3'b000, c_rec_range})
                            - 13'(c_rec_motion);

  assign c_sq_in[0] = c_int0[INT_W-1:1];
  assign c_sq_in[1] = c_int1[INT_W-1:1];
  assign c_sq_in[2] = c_rec_int[INT_W-1:1];
  assign c_sq_in[3] = cur.intensity[INT_W-1:1];

  for (genvar k = 0; k < 4; k++) begin : g_half
    split_t part;
    assign part    = c_sq_in[k];
    assign c_hh[k] = part.hh * part.hh;
    assign c_hl[k] = part.hh * part.ll;
    assign c_ll[k] = part.ll * part.ll;
  end

  // ==========================================================================
  // Stage D: record window test and squarer sums
  // ==========================================================================

  logic                d_valid;
  item_t               d_item;
  cand_t               d_cand;
  logic                d_own_term;
  logic                d_match0;
  logic                d_match1;
  logic                d_rec_valid;
  logic                d_confirmed;
  logic [RANGE_W-1:0]  d_rec_range;
  logic [7:0]          d_ks;
  logic [9:0]          d_kp_motion;
  logic signed [12:0]  d_diff;
  logic [9:0]          d_hh [4];
  logic [10:0]         d_hl [4];
  logic [11:0]         d_ll [4];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      d_valid <= 1'b0;
    end else begin
      d_valid <= c_valid;
    end
  end

  always_ff @(posedge clk) begin
    d_item      <= c_item;
    d_cand      <= cur;
    d_own_term  <= cur_own_term && c_item.first;
    d_match0    <= c_match0;
    d_match1    <= c_match1;
    d_rec_valid <= c_rec_valid;
    d_confirmed <= c_rec[REC_CONFIRMED];
    d_rec_range <= c_rec_range;
    d_ks        <= c_ks;
    d_kp_motion <= c_kp_motion;
    d_diff      <= c_diff;
    d_hh        <= c_hh;
    d_hl        <= c_hl;
    d_ll        <= c_ll;
  end

  logic [10:0]     d_kp;
  logic            d_holds;
  logic [SQ_W-1:0] d_sq [4];

  assign d_kp    = 11'(d_ks) + 11'(d_kp_motion);
  assign d_holds = d_rec_valid && d_diff <= $signed({2'b00, d_kp}) && d_diff >= -$signed({2'b00, d_kp});

  for (genvar k = 0; k < 4; k++) begin : g_join
    assign d_sq[k] = square_join(d_hh[k], d_hl[k], d_ll[k]);
  end

  // ==========================================================================
  // Stage E: term sum
  // ==========================================================================

  logic                e_valid;
  item_t               e_item;
  cand_t               e_cand;
  logic [SQ_W+1:0]     e_term [4];
  logic                cand_confirmed;
  logic [RANGE_W-1:0]  cand_prior;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      e_valid <= 1'b0;
    end else begin
      e_valid <= d_valid;
    end
  end

  always_ff @(posedge clk) begin
    e_item    <= d_item;
    e_cand    <= d_cand;
    e_term[0] <= d_match0 ? (SQ_W+2)'(d_sq[0]) : '0;
    e_term[1] <= d_match1 ? (SQ_W+2)'(d_sq[1]) : '0;
    e_term[2] <= !d_holds ? '0 : d_confirmed ? (SQ_W+2)'({d_sq[2], 1'b0}) : (SQ_W+2)'(d_sq[2]);
    e_term[3] <= d_own_term ? (SQ_W+2)'(d_sq[3]) : '0;
  end

  // The own record's test decides the next record of the candidate
  always_ff @(posedge clk) begin
    if (d_valid && d_item.centre) begin
      cand_confirmed <= d_holds;
      cand_prior     <= d_rec_range;
    end
  end

  // ==========================================================================
  // Stage F: 26-bit accumulator
  // ==========================================================================

  logic                f_valid;
  item_t               f_item;
  cand_t               f_cand;
  logic [SQ_W+1:0]     f_terms;
  logic [SUM_W-1:0]    acc;
  logic [SUM_W-1:0]    acc_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      f_valid <= 1'b0;
    end else begin
      f_valid <= e_valid;
    end
  end

  always_ff @(posedge clk) begin
    f_item  <= e_item;
    f_cand  <= e_cand;
    f_terms <= e_term[0] + e_term[1] + e_term[2] + e_term[3];
  end

  assign acc_next = (f_item.first ? '0 : acc) + SUM_W'(f_terms);

  always_ff @(posedge clk) begin
    if (f_valid) begin
      acc <= acc_next;
    end
  end

  // ==========================================================================
  // Stage G: best candidate, the lower index on a tie
  // ==========================================================================

  logic                g_valid;
  item_t               g_item;
  cand_t               g_cand;
  logic [SUM_W-1:0]    g_sum;
  logic                g_confirmed;
  logic [RANGE_W-1:0]  g_prior;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      g_valid <= 1'b0;
    end else begin
      g_valid <= f_valid && f_item.last;
    end
  end

  always_ff @(posedge clk) begin
    g_item      <= f_item;
    g_cand      <= f_cand;
    g_sum       <= acc_next;
    g_confirmed <= cand_confirmed;
    g_prior     <= cand_prior;
  end

  logic                best_valid;
  logic [2:0]          best_index;
  logic [SUM_W-1:0]    best_sum;
  cand_t               best_cand;
  logic                best_confirmed;
  logic [RANGE_W-1:0]  best_prior;
  logic                base_valid;
  logic                take;
  logic                next_valid;
  logic [2:0]          next_index;
  logic [SUM_W-1:0]    next_sum;
  cand_t               next_cand;
  logic                next_confirmed;
  logic [RANGE_W-1:0]  next_prior;

  assign base_valid = best_valid && g_item.index != 3'd0;
  assign take       = g_cand.valid && (!base_valid || g_sum > best_sum);

  assign next_valid     = base_valid || take;
  assign next_index     = take ? g_item.index : best_index;
  assign next_sum       = take ? g_sum : best_sum;
  assign next_cand      = take ? g_cand : best_cand;
  assign next_confirmed = take ? g_confirmed : best_confirmed;
  assign next_prior     = take ? g_prior : best_prior;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      best_valid <= 1'b0;
    end else if (g_valid) begin
      best_valid <= next_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (g_valid) begin
      best_index     <= next_index;
      best_sum       <= next_sum;
      best_cand      <= next_cand;
      best_confirmed <= next_confirmed;
      best_prior     <= next_prior;
    end
  end

  // ==========================================================================
  // Stage H: score code and motion of the pixel
  // ==========================================================================

  logic                h_valid;
  logic                h_point_valid;
  logic [2:0]          h_index;
  logic [SUM_W-1:0]    h_sum;
  cand_t               h_cand;
  logic                h_confirmed;
  logic [RANGE_W-1:0]  h_prior;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      h_valid <= 1'b0;
    end else begin
      h_valid <= g_valid && g_item.last_index;
    end
  end

  always_ff @(posedge clk) begin
    h_point_valid <= next_valid;
    h_index       <= next_index;
    h_sum         <= next_sum;
    h_cand        <= next_cand;
    h_confirmed   <= next_confirmed;
    h_prior       <= next_prior;
  end

  logic signed [RANGE_W:0] h_motion;

  assign h_motion = $signed({1'b0, h_cand.range}) - $signed({1'b0, h_prior});

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
    end else begin
      res_valid <= h_valid;
    end
  end

  always_ff @(posedge clk) begin
    res_point_valid <= h_point_valid;
    res_index       <= h_point_valid ? h_index : '0;
    res_score       <= h_point_valid ? score_code(h_sum) : '0;
    res_intensity   <= h_point_valid ? h_cand.intensity : '0;
    res_range       <= h_point_valid ? h_cand.range : '0;
    res_confirmed   <= h_point_valid && h_confirmed;
    if (!h_point_valid || !h_confirmed) begin
      res_motion <= '0;
    end else if (h_motion > 11'sd127) begin
      res_motion <= 8'sd127;
    end else if (h_motion < -11'sd128) begin
      res_motion <= 8'h80;
    end else begin
      res_motion <= h_motion[MOTION_W-1:0];
    end
  end

  assign idle = !active && !r_valid && !q_valid && !c_valid && !d_valid && !e_valid && !f_valid
                && !g_valid && !h_valid && !res_valid;

endmodule
