// ============================================================================
// lrp_dmi.sv
// Prior-record stream checks and record-ring writes
// ============================================================================

module lrp_dmi
  import lrp_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,

  // DMA-in pins
  input  logic               dmi_tvalid,
  output logic               dmi_tready,
  input  logic [DMA_W-1:0]   dmi_tdata,
  input  logic               dmi_tlast,

  // Schedule
  input  logic               read_go,
  input  logic [COL_W-1:0]   read_col,
  input  logic [1:0]         read_slot,
  input  logic               prior_en,
  output logic               read_done,
  output logic               dmi_err,

  // Record ring writes
  output logic               ring_we,
  output logic [1:0]         ring_slot,
  output logic [4:0]         ring_addr,
  output logic [REC_W-1:0]   ring_wdata,
  output logic [3:0]         slot_ok
);

  logic               active;
  logic [COL_W-1:0]   column;
  logic [4:0]         beat;
  logic               overrun;
  logic               column_err;
  logic               land_valid;
  logic [DMA_W-1:0]   land_data;
  logic               land_last;
  logic               second;
  logic               beat_ok;
  logic [REC_W-1:0]   record;

  // ==========================================================================
  // Landing flops
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      land_valid <= 1'b0;
    end else begin
      land_valid <= dmi_tvalid && dmi_tready;
    end
  end

  always_ff @(posedge clk) begin
    if (dmi_tready) begin
      land_data <= dmi_tdata;
      land_last <= dmi_tlast;
    end
  end

  // ==========================================================================
  // Beat checks
  // ==========================================================================

  assign beat_ok = land_data[DMA_COL_LSB +: COL_W] == column
                   && land_data[DMA_SOF] == (column == '0)
                   && land_last == (beat == 5'd15)
                   && !overrun;

  // ==========================================================================
  // Column read
  // ==========================================================================

  // Each beat writes two rows, so ready is offered at most every other
  // cycle and no beat of the next column is ever taken early
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active     <= 1'b0;
      dmi_tready <= 1'b0;
      second     <= 1'b0;
      read_done  <= 1'b0;
      dmi_err    <= 1'b0;
      slot_ok    <= '0;
      column     <= '0;
      beat       <= '0;
      overrun    <= 1'b0;
      column_err <= 1'b0;
      ring_slot  <= '0;
    end else begin
      read_done <= 1'b0;
      dmi_err   <= 1'b0;
      if (read_go) begin
        ring_slot  <= read_slot;
        column     <= read_col;
        beat       <= '0;
        overrun    <= 1'b0;
        column_err <= 1'b0;
        slot_ok[read_slot] <= 1'b0;
        if (prior_en) begin
          active     <= 1'b1;
          dmi_tready <= 1'b1;
        end else begin
          read_done <= 1'b1;
        end
      end else if (active) begin
        if (dmi_tready) begin
          dmi_tready <= 1'b0;
        end else if (land_valid && !second) begin
          second <= 1'b1;
          if (!beat_ok) begin
            column_err <= 1'b1;
          end
        end else if (second) begin
          second <= 1'b0;
          if (beat == 5'd15) begin
            overrun <= 1'b1;
          end else begin
            beat <= beat + 5'd1;
          end
          if (land_last) begin
            active              <= 1'b0;
            read_done           <= 1'b1;
            dmi_err             <= column_err;
            slot_ok[ring_slot]  <= !column_err;
          end else begin
            dmi_tready <= 1'b1;
          end
        end else begin
          dmi_tready <= 1'b1;
        end
      end
    end
  end

  // ==========================================================================
  // Ring writes
  // ==========================================================================

  always_comb begin
    record = second ? land_data[DMA_REC1_LSB +: REC_W] : land_data[DMA_REC0_LSB +: REC_W];
    if (record[REC_INT_LSB +: INT_W] > INT_W'(INT_MAX)) begin
      record[REC_INT_LSB +: INT_W] = INT_W'(INT_MAX);
    end
  end

  // The clamp and the record select are registered before the SRAM, whose
  // input setup leaves no room for them in the same cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ring_we <= 1'b0;
    end else begin
      ring_we <= active && !overrun && ((land_valid && !second && !dmi_tready) || second);
    end
  end

  always_ff @(posedge clk) begin
    ring_addr  <= {beat[3:0], second};
    ring_wdata <= record;
  end

endmodule
