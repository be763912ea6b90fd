// ============================================================================
// lrp_emit.sv
// Point and next-record streams with output buffers
// ============================================================================

module lrp_emit
  import lrp_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 frame_start,
  input  logic [1:0]           frame_tag,

  // Frame's last column, once the scorer has started it
  input  logic                 last_known,
  input  logic [COL_W-1:0]     last_col,

  // Pixel results in row and column order
  input  logic                 res_valid,
  input  logic                 res_point_valid,
  input  logic [2:0]           res_index,
  input  logic [SCORE_W-1:0]   res_score,
  input  logic [INT_W-1:0]     res_intensity,
  input  logic [RANGE_W-1:0]   res_range,
  input  logic                 res_confirmed,
  input  logic [MOTION_W-1:0]  res_motion,
  output logic                 room,
  output logic                 idle,

  // Points
  output logic                 pt_tvalid,
  input  logic                 pt_tready,
  output logic [POINT_W-1:0]   pt_tdata,
  output logic                 pt_tlast,

  // Next records
  output logic                 dmo_tvalid,
  input  logic                 dmo_tready,
  output logic [DMA_W-1:0]     dmo_tdata,
  output logic                 dmo_tlast
);

  // Frame-end flag and frame tag of a DMA beat. They stay out of the package
  // because the partition is built from the package too, and needs no new
  // netlist.
  localparam int DMA_EOF     = DMA_SOF + 1;
  localparam int DMA_TAG_LSB = DMA_SOF + 2;

  localparam int PT_W   = PT_VALID + 1;
  localparam int BEAT_W = 2 * REC_W + COL_W + 2;

  logic [4:0]          row;
  logic [COL_W-1:0]    column;
  logic [PT_W-1:0]     point;
  logic [REC_W-1:0]    record;

  // ==========================================================================
  // Formats
  // ==========================================================================

  always_comb begin
    point                               = '0;
    point[PT_VALID]                     = res_point_valid;
    point[PT_CAND_LSB +: 3]             = res_index;
    point[PT_SCORE_LSB +: SCORE_W]      = res_score;
    point[PT_INT_LSB +: INT_W]          = res_intensity;
    point[PT_RANGE_LSB +: RANGE_W]      = res_range;
    point[PT_COL_LSB +: COL_W]          = column;
    point[PT_ROW_LSB +: 5]              = row;

    record                              = '0;
    record[REC_VALID]                   = res_point_valid;
    record[REC_CONFIRMED]               = res_confirmed;
    record[REC_RANGE_LSB +: RANGE_W]    = res_range;
    record[REC_MOTION_LSB +: MOTION_W]  = res_motion;
    record[REC_INT_LSB +: INT_W]        = res_intensity;
    record[REC_SCORE_LSB +: SCORE_W]    = res_score;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || frame_start) begin
      row    <= '0;
      column <= '0;
    end else if (res_valid) begin
      row <= row + 5'd1;
      if (row == 5'd31) begin
        column <= column + COL_W'(1);
      end
    end
  end

  // ==========================================================================
  // Point buffer: two entries and the output register
  // ==========================================================================

  logic [PT_W-1:0]     pt_mem [2];
  logic                pt_wr;
  logic                pt_rd;
  logic [1:0]          pt_count;
  logic                pt_load;

  assign pt_load = pt_count != 2'd0 && (!pt_tvalid || pt_tready);

  always_ff @(posedge clk) begin
    if (res_valid) begin
      pt_mem[pt_wr] <= point;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pt_wr     <= 1'b0;
      pt_rd     <= 1'b0;
      pt_count  <= '0;
      pt_tvalid <= 1'b0;
      pt_tlast  <= 1'b0;
    end else begin
      pt_wr    <= pt_wr ^ res_valid;
      pt_rd    <= pt_rd ^ pt_load;
      if (res_valid && !pt_load) begin
        pt_count <= pt_count + 2'd1;
      end else if (pt_load && !res_valid) begin
        pt_count <= pt_count - 2'd1;
      end
      if (pt_load) begin
        pt_tvalid <= 1'b1;
        pt_tlast  <= pt_mem[pt_rd][PT_ROW_LSB +: 5] == 5'd31;
      end else if (pt_tready) begin
        pt_tvalid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pt_load) begin
      pt_tdata[PT_W-1:0] <= pt_mem[pt_rd];
    end
  end

  assign pt_tdata[POINT_W-1:PT_W] = '0;

  // ==========================================================================
  // Record buffer: a half beat, two beats and the output register
  // ==========================================================================

  logic [REC_W-1:0]    half;
  logic [BEAT_W-1:0]   beat;
  logic [BEAT_W-1:0]   dmo_mem [2];
  logic                dmo_wr;
  logic                dmo_rd;
  logic [1:0]          dmo_count;
  logic                dmo_push;
  logic                dmo_load;
  logic [3:0]          dmo_beats;
  logic                last_column;

  assign last_column = last_known && column == last_col;
  assign dmo_push    = res_valid && row[0];
  assign beat        = {record, last_column, column == '0, column, half};
  assign dmo_load    = dmo_count != 2'd0 && (!dmo_tvalid || dmo_tready);

  // dmo_tready arrives late in the cycle, so the control flops take both
  // outcomes made ahead and let it pick only at the end
  logic       load_ready;
  logic       load_held;
  logic [1:0] count_ready;
  logic [1:0] count_held;

  assign load_ready  = dmo_count != 2'd0;
  assign load_held   = dmo_count != 2'd0 && !dmo_tvalid;
  assign count_ready = dmo_count + 2'(dmo_push) - 2'(load_ready);
  assign count_held  = dmo_count + 2'(dmo_push) - 2'(load_held);

  always_ff @(posedge clk) begin
    if (res_valid && !row[0]) begin
      half <= record;
    end
    if (dmo_push) begin
      dmo_mem[dmo_wr] <= beat;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dmo_wr     <= 1'b0;
      dmo_rd     <= 1'b0;
      dmo_count  <= '0;
      dmo_tvalid <= 1'b0;
      dmo_beats  <= '0;
      dmo_tlast  <= 1'b0;
    end else begin
      dmo_wr <= dmo_wr ^ dmo_push;
      if (dmo_tready) begin
        dmo_rd     <= dmo_rd ^ load_ready;
        dmo_count  <= count_ready;
        dmo_beats  <= dmo_beats + 4'(load_ready);
        dmo_tvalid <= load_ready;
        if (load_ready) begin
          dmo_tlast <= dmo_beats == 4'd15;
        end
      end else begin
        dmo_rd     <= dmo_rd ^ load_held;
        dmo_count  <= count_held;
        dmo_beats  <= dmo_beats + 4'(load_held);
        dmo_tvalid <= dmo_tvalid || load_held;
        if (load_held) begin
          dmo_tlast <= dmo_beats == 4'd15;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (dmo_load) begin
      dmo_tdata[DMA_REC0_LSB +: REC_W]      <= dmo_mem[dmo_rd][0 +: REC_W];
      dmo_tdata[DMA_COL_LSB +: COL_W]       <= dmo_mem[dmo_rd][REC_W +: COL_W];
      dmo_tdata[DMA_SOF]                    <= dmo_mem[dmo_rd][REC_W + COL_W];
      dmo_tdata[DMA_EOF]                    <= dmo_mem[dmo_rd][REC_W + COL_W + 1];
      dmo_tdata[DMA_TAG_LSB +: 2]           <= frame_tag;
      dmo_tdata[DMA_REC1_LSB +: REC_W]      <= dmo_mem[dmo_rd][REC_W + COL_W + 2 +: REC_W];
    end
  end

  assign dmo_tdata[DMA_REC1_LSB-1:DMA_TAG_LSB+2] = '0;
  assign dmo_tdata[DMA_W-1:DMA_REC1_LSB+REC_W]   = '0;

  // ==========================================================================
  // Credit for the scorer
  // ==========================================================================

  // At most one pixel is in the scorer's pipeline when the next one starts,
  // so two free places in each buffer are enough
  logic [2:0] points_held;
  logic [3:0] records_held;

  assign points_held  = 3'(pt_count) + 3'(pt_tvalid);
  assign records_held = 4'(row[0]) + 4'({dmo_count, 1'b0}) + 4'({dmo_tvalid, 1'b0});

  assign room = points_held <= 3'd1 && records_held <= 4'd5;
  assign idle = points_held == '0 && records_held == '0;

  // ==========================================================================
  // Assertions
  // ==========================================================================

  // Armed once this block has been in reset, as its registers power up in
  // any state. Only the assertions read the flag.
  logic check_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_armed <= 1'b1;
    end
  end

  // The last column is known before its first beat is formed
  assert property (@(posedge clk) disable iff (!rst_n || !check_armed)
                   last_known && !$past(last_known) |-> column != last_col || row < 5'd2);

  // The tag is loaded with each beat, so it may change only once the
  // previous frame is written out
  assert property (@(posedge clk) disable iff (!rst_n || !check_armed)
                   !$stable(frame_tag) |-> $past(idle) && $past(!res_valid));

endmodule
