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
  input  logic               frame_start,
  input  logic [1:0]         frame_tag,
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

  // Frame-end flag and frame tag of a DMA beat. They stay out of the package
  // because the partition is built from the package too, and needs no new
  // netlist.
  localparam int DMA_EOF     = DMA_SOF + 1;
  localparam int DMA_TAG_LSB = DMA_SOF + 2;

  // A read gives up after 65,536 cycles without a beat on the pins
  localparam int WAIT_W = 16;

  logic               active;
  logic [COL_W-1:0]   column;
  logic [4:0]         beat;
  logic               overrun;
  logic               column_err;
  logic               land_valid;
  logic [DMA_W-1:0]   land_data;
  logic               land_last;
  logic               peek_valid;
  logic [1:0]         peek_tag;
  logic               second;
  logic               beat_ok;
  logic [REC_W-1:0]   record;
  logic [1:0]         own_tag;
  logic               land_older;
  logic               peek_take;
  logic               peek_newer;
  logic               started;
  logic               frame_ended;
  logic [WAIT_W-1:0]  wait_count;
  logic               wait_over;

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

  // A beat that was offered while ready was low stays on the pins until it
  // is taken, so its tag is known a cycle before ready rises for it. A beat
  // of the next frame is then never taken.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      peek_valid <= 1'b0;
    end else begin
      peek_valid <= dmi_tvalid && !dmi_tready;
    end
  end

  always_ff @(posedge clk) begin
    peek_tag <= dmi_tdata[DMA_TAG_LSB +: 2];
  end

  // ==========================================================================
  // Beat checks
  // ==========================================================================

  // The frame reads the previous frame's tag. Tags one and two before that
  // are older frames' records, and the frame's own tag is the next frame's.
  assign own_tag    = frame_tag - 2'd1;
  assign land_older = land_data[DMA_TAG_LSB +: 2] != own_tag;
  assign peek_take  = peek_valid && peek_tag != frame_tag;
  assign peek_newer = peek_valid && peek_tag == frame_tag;

  assign beat_ok = land_data[DMA_COL_LSB +: COL_W] == column
                   && land_data[DMA_SOF] == (column == '0)
                   && land_last == (beat == 5'd15)
                   && !overrun;

  // The read has taken a beat of its own tag
  assign started = second || beat != '0;

  // ==========================================================================
  // Read wait
  // ==========================================================================

  // Cycles of the read in progress with dmi_tvalid low, counted from the
  // landing and look-ahead flops, so the pin drives no new path. A host
  // that lost a column's last beats never ends the read with tlast, and the
  // beats of the next frame that would end it may wait for this very read.
  always_ff @(posedge clk) begin
    if (!rst_n || !active || land_valid || peek_valid) begin
      wait_count <= '0;
    end else begin
      wait_count <= wait_count + WAIT_W'(1);
    end
  end

  assign wait_over = &wait_count;

  // ==========================================================================
  // Column read
  // ==========================================================================

  // Each beat writes two rows, so ready is offered at most every third
  // cycle and no beat of the next column is ever taken early.
  //
  // The frame's reads end at a tlast beat with the frame-end flag, at a
  // waiting beat of the next frame, which is left on the pins, or when the
  // read has waited too long for a beat. The later reads of the frame end
  // at once with no record.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active      <= 1'b0;
      dmi_tready  <= 1'b0;
      second      <= 1'b0;
      read_done   <= 1'b0;
      dmi_err     <= 1'b0;
      slot_ok     <= '0;
      column      <= '0;
      beat        <= '0;
      overrun     <= 1'b0;
      column_err  <= 1'b0;
      ring_slot   <= '0;
      frame_ended <= 1'b0;
    end else begin
      read_done <= 1'b0;
      dmi_err   <= 1'b0;
      if (frame_start) begin
        frame_ended <= 1'b0;
      end
      if (read_go) begin
        ring_slot  <= read_slot;
        column     <= read_col;
        beat       <= '0;
        overrun    <= 1'b0;
        column_err <= 1'b0;
        slot_ok[read_slot] <= 1'b0;
        if (prior_en && !frame_ended) begin
          active <= 1'b1;
        end else begin
          read_done <= 1'b1;
        end
      end else if (active) begin
        if (dmi_tready) begin
          dmi_tready <= 1'b0;
        end else if (land_valid && !second) begin
          if (!land_older) begin
            second <= 1'b1;
            if (!beat_ok) begin
              column_err <= 1'b1;
            end
          end
        end else begin
          if (second) begin
            second <= 1'b0;
            if (beat == 5'd15) begin
              overrun <= 1'b1;
            end else begin
              beat <= beat + 5'd1;
            end
          end

          if (second && land_last) begin
            active             <= 1'b0;
            read_done          <= 1'b1;
            dmi_err            <= column_err;
            slot_ok[ring_slot] <= !column_err;
            frame_ended        <= land_data[DMA_EOF];
          end else if (peek_take) begin
            dmi_tready <= 1'b1;
          end else if (peek_newer) begin
            active      <= 1'b0;
            read_done   <= 1'b1;
            dmi_err     <= started;
            frame_ended <= 1'b1;
          end else if (wait_over) begin
            active      <= 1'b0;
            read_done   <= 1'b1;
            dmi_err     <= 1'b1;
            frame_ended <= 1'b1;
          end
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
      ring_we <= active && !overrun
                 && ((land_valid && !second && !dmi_tready && !land_older) || second);
    end
  end

  always_ff @(posedge clk) begin
    ring_addr  <= {beat[3:0], second};
    ring_wdata <= record;
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================

  // Armed once this block has been in reset, as its registers power up in
  // any state. Only the assertions read the flags.
  logic check_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_armed <= 1'b1;
    end
  end

  // Ready rises only for a waiting beat, and never for the next frame's.
  // The host withdraws a beat when the rst_n pin falls, up to four cycles
  // before this block's reset, so ready without valid is judged four
  // cycles late and only if no reset has come by then.
  logic [3:0] unheld;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      unheld <= '0;
    end else begin
      unheld <= {unheld[2:0], dmi_tready && !dmi_tvalid};
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n || !check_armed)
                   !unheld[3]);

  assert property (@(posedge clk) disable iff (!rst_n || !check_armed)
                   dmi_tready && dmi_tvalid |-> dmi_tdata[DMA_TAG_LSB +: 2] != frame_tag);

  // No beat taken for the rest of a frame
  assert property (@(posedge clk) disable iff (!rst_n || !check_armed)
                   frame_ended |-> !dmi_tready);

  // A frame starts while no read is open, and its tag holds during its reads
  assert property (@(posedge clk) disable iff (!rst_n || !check_armed)
                   frame_start |-> !read_go && !active);

  assert property (@(posedge clk) disable iff (!rst_n || !check_armed)
                   active |-> $stable(frame_tag));

  // Older frames' beats write no record
  assert property (@(posedge clk) disable iff (!rst_n || !check_armed)
                   land_valid && !second && land_older |=> !ring_we);

endmodule
