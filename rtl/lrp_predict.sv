// ============================================================================
// lrp_predict.sv
// Window prediction into the partitions' next sets
// ============================================================================

module lrp_predict
  import lrp_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,

  // Schedule
  input  logic                        predict_go,
  output logic                        predict_done,

  // Range settings of the frame
  input  logic [5:0]                  cfg_ks_slope,
  input  logic [5:0]                  cfg_ks_min,
  input  logic [3:0]                  cfg_kp_slope,

  // Record ring reads
  output logic                        ring_ce,
  output logic [4:0]                  ring_addr,
  input  logic [REC_W-1:0]            ring_rdata,

  // Next window sets
  output logic [PARTS-1:0]            win_we,
  output logic [3*PARTS-1:0]          win_row,
  output logic [PARTS*WINDOWS*WIN_W-1:0] win_data
);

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
    logic               valid;
    logic [SCORE_W-1:0] score;
    logic [WIN_W-1:0]   moving;
    logic [WIN_W-1:0]   still;
  } entry_t;

  logic                active;
  logic [5:0]          issue;
  logic                read_valid;
  logic                read_real;
  logic                calc_valid;
  logic                calc_record;
  logic [RANGE_W-1:0]  calc_range;
  logic [7:0]          calc_ks;
  logic [9:0]          calc_kp_motion;
  logic signed [11:0]  calc_centre;
  logic [SCORE_W-1:0]  calc_score;
  logic                entry_valid;
  entry_t              entry_new;
  entry_t              up;
  entry_t              own;
  entry_t              down;
  logic [5:0]          shifts;
  logic                emit;
  logic [4:0]          emit_row;
  logic                choose_up;
  logic [WINDOWS*WIN_W-1:0] list;

  // ==========================================================================
  // Read sequence: 32 rows and one empty row below the band
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      issue  <= '0;
    end else if (predict_go) begin
      active <= 1'b1;
      issue  <= '0;
    end else if (active) begin
      issue <= issue + 6'd1;
      if (issue == 6'd32) begin
        active <= 1'b0;
      end
    end
  end

  assign ring_ce   = active && !issue[5];
  assign ring_addr = issue[4:0];

  logic               fetch_valid;
  logic               fetch_real;
  logic [REC_W-1:0]   record;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_valid <= 1'b0;
      read_valid  <= 1'b0;
    end else begin
      fetch_valid <= active;
      read_valid  <= fetch_valid;
    end
  end

  always_ff @(posedge clk) begin
    fetch_real <= !issue[5];
    read_real  <= fetch_real;
    record     <= ring_rdata;
  end

  // ==========================================================================
  // Window arithmetic, three stages
  // ==========================================================================

  logic [RANGE_W-1:0]        read_range;
  logic signed [MOTION_W-1:0] read_motion;
  logic [MOTION_W-1:0]       read_motion_abs;
  logic [12:0]               ks_high_product;
  logic [12:0]               ks_low_product;
  logic [11:0]               kp_product;
  logic [12:0]               calc_ks_high;
  logic [12:0]               calc_ks_low;
  logic [15:0]               ks_product;

  assign read_range      = record[REC_RANGE_LSB +: RANGE_W];
  assign read_motion     = record[REC_MOTION_LSB +: MOTION_W];
  assign read_motion_abs = read_motion[MOTION_W-1] ? MOTION_W'(-read_motion) : read_motion;
  assign ks_high_product = read_range * ks_slope[5:3];
  assign ks_low_product  = read_range * ks_slope[2:0];
  assign kp_product      = kp_slope * read_motion_abs;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      calc_valid <= 1'b0;
    end else begin
      calc_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    calc_record    <= read_real && record[REC_VALID];
    calc_range     <= read_range;
    calc_ks_high   <= ks_high_product;
    calc_ks_low    <= ks_low_product;
    calc_kp_motion <= kp_product[11:2];
    calc_centre    <= $signed({2'b00, read_range}) + 12'(read_motion);
    calc_score     <= record[REC_SCORE_LSB +: SCORE_W];
  end

  logic [7:0]          ks;
  logic [7:0]          ks_next;
  logic [10:0]         kp;
  logic signed [12:0]  low;
  logic signed [12:0]  high;
  logic [10:0]         still_high;

  // The range product is split in two halves across the stages
  assign ks_product = {calc_ks_high, 3'b000} + 16'(calc_ks_low);
  assign calc_ks    = ks_product[15:8];
  assign ks_next    = (calc_ks > 8'(ks_min)) ? calc_ks : 8'(ks_min);

  logic                width_valid;
  logic                width_record;
  logic [RANGE_W-1:0]  width_range;
  logic signed [11:0]  width_centre;
  logic [SCORE_W-1:0]  width_score;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      width_valid <= 1'b0;
    end else begin
      width_valid <= calc_valid;
    end
  end

  always_ff @(posedge clk) begin
    width_record <= calc_record;
    width_range  <= calc_range;
    width_centre <= calc_centre;
    width_score  <= calc_score;
    ks           <= ks_next;
    kp           <= 11'(ks_next) + 11'(calc_kp_motion);
  end

  assign low        = 13'(width_centre) - $signed({2'b00, kp});
  assign high       = 13'(width_centre) + $signed({2'b00, kp});
  assign still_high = 11'(width_range) + 11'(ks);

  always_comb begin
    entry_new.valid  = width_record;
    entry_new.score  = width_score;

    entry_new.moving = '0;
    if (width_record && high >= 0 && low <= 13'sd1023) begin
      entry_new.moving[WIN_VALID]                 = 1'b1;
      entry_new.moving[WIN_LO_LSB +: RANGE_W]     = (low < 0) ? '0 : low[RANGE_W-1:0];
      entry_new.moving[WIN_HI_LSB +: RANGE_W]     = (high > 13'sd1023) ? 10'd1023 : high[RANGE_W-1:0];
    end

    entry_new.still = '0;
    if (width_record) begin
      entry_new.still[WIN_VALID]                  = 1'b1;
      entry_new.still[WIN_LO_LSB +: RANGE_W]      = (width_range < 10'(ks)) ? '0 : width_range - 10'(ks);
      entry_new.still[WIN_HI_LSB +: RANGE_W]      = still_high[10] ? 10'd1023 : still_high[RANGE_W-1:0];
    end
  end

  // ==========================================================================
  // Rows r-1, r and r+1
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n || predict_go) begin
      entry_valid <= 1'b0;
      up          <= '0;
      own         <= '0;
      down        <= '0;
      shifts      <= '0;
      choose_up   <= 1'b0;
    end else begin
      entry_valid <= width_valid;
      if (width_valid) begin
        up        <= own;
        own       <= down;
        down      <= entry_new;
        shifts    <= shifts + 6'd1;
        choose_up <= own.valid && (!entry_new.valid || own.score >= entry_new.score);
      end
    end
  end

  assign emit     = entry_valid && shifts >= 6'd2;
  assign emit_row = 5'(shifts - 6'd2);

  always_comb begin
    list = '0;
    list[0 +: WIN_W] = own.moving;
    if (WINDOWS > 1) begin
      list[(WINDOWS > 1 ? 1 : 0) * WIN_W +: WIN_W] = choose_up ? up.moving : down.moving;
    end
    if (WINDOWS > 2) begin
      list[(WINDOWS > 2 ? 2 : 0) * WIN_W +: WIN_W] = choose_up ? down.moving : up.moving;
    end
    if (WINDOWS > 3) begin
      list[(WINDOWS > 3 ? 3 : 0) * WIN_W +: WIN_W] = own.still;
    end
  end

  // ==========================================================================
  // Window writes, one register set for each partition
  // ==========================================================================

  for (genvar p = 0; p < PARTS; p++) begin : g_write
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        win_we[p] <= 1'b0;
      end else begin
        win_we[p] <= emit && emit_row[4:3] == 2'(p);
      end
    end

    always_ff @(posedge clk) begin
      win_row[3*p +: 3]                       <= emit_row[2:0];
      win_data[p*WINDOWS*WIN_W +: WINDOWS*WIN_W] <= list;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      predict_done <= 1'b0;
    end else begin
      predict_done <= emit && emit_row == 5'd31;
    end
  end

endmodule
