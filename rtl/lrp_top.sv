// ============================================================================
// lrp_top.sv
// Kankakee-LRP top level
// ============================================================================

module lrp_top
  import lrp_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   reg_clk,
  input  logic                   reg_rst_n,

  // Event bus
  input  logic                   ev_valid,
  output logic                   ev_ready,
  input  logic [255:0]           ev_data,
  input  logic                   ev_last,
  input  logic                   ev_sof,
  input  logic                   ev_eof,

  // DMA in
  input  logic                   dmi_tvalid,
  output logic                   dmi_tready,
  input  logic [DMA_W-1:0]       dmi_tdata,
  input  logic                   dmi_tlast,

  // DMA out
  output logic                   dmo_tvalid,
  input  logic                   dmo_tready,
  output logic [DMA_W-1:0]       dmo_tdata,
  output logic                   dmo_tlast,

  // Points
  output logic                   pt_tvalid,
  input  logic                   pt_tready,
  output logic [POINT_W-1:0]     pt_tdata,
  output logic                   pt_tlast,

  // Register port
  input  logic                   reg_req,
  output logic                   reg_ack,
  input  logic                   reg_we,
  input  logic [7:0]             reg_addr,
  input  logic [31:0]            reg_wdata,
  output logic [31:0]            reg_rdata,

  // Scan
  input  logic                   scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  // ==========================================================================
  // Resets
  // ==========================================================================

  logic             core_rst_sync_n;
  logic             regs_rst_n;
  logic             land_rst_n;
  logic             gate_rst_n;
  logic             dmi_rst_n;
  logic             predict_rst_n;
  logic             collect_rst_n;
  logic             score_rst_n;
  logic             emit_rst_n;
  logic [PARTS-1:0] part_rst_n;
  logic             reg_rst_sync_n;
  logic             reg_side_rst_n;

  lrp_reset_sync u_core_reset (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .rst_n_out (core_rst_sync_n)
  );

  lrp_reset_sync u_reg_reset (
    .clk       (reg_clk),
    .rst_n_in  (reg_rst_n),
    .rst_n_out (reg_rst_sync_n)
  );

  // One reset register for each block and partition, so that no single
  // flop drives the synchronous resets across the whole die
  always_ff @(posedge clk) begin
    regs_rst_n    <= core_rst_sync_n;
    land_rst_n    <= core_rst_sync_n;
    gate_rst_n    <= core_rst_sync_n;
    dmi_rst_n     <= core_rst_sync_n;
    predict_rst_n <= core_rst_sync_n;
    collect_rst_n <= core_rst_sync_n;
    score_rst_n   <= core_rst_sync_n;
    emit_rst_n    <= core_rst_sync_n;
    part_rst_n    <= {PARTS{core_rst_sync_n}};
  end

  always_ff @(posedge reg_clk) begin
    reg_side_rst_n <= reg_rst_sync_n;
  end

  // ==========================================================================
  // Registers
  // ==========================================================================

  logic               req_level;
  logic               access_we;
  logic [7:0]         access_addr;
  logic [31:0]        access_wdata;
  logic               ack_level;
  logic [31:0]        access_rdata;
  logic               cfg_prior_en;
  logic [TOTAL_W-1:0] cfg_echo_min;
  logic [TOTAL_W-1:0] cfg_amb_tol;
  logic [INT_W-1:0]   cfg_peak_min;
  logic [5:0]         cfg_ks_slope;
  logic [5:0]         cfg_ks_min;
  logic [3:0]         cfg_kp_slope;
  logic               frame_start;
  logic               cfg_load;
  logic               frame_busy;
  logic               frame_err;
  logic               frame_err_set;
  logic               dmi_err;

  lrp_reg_if u_reg_if (
    .reg_clk      (reg_clk),
    .reg_rst_n    (reg_side_rst_n),
    .reg_req      (reg_req),
    .reg_ack      (reg_ack),
    .reg_we       (reg_we),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_rdata    (reg_rdata),
    .req_level    (req_level),
    .access_we    (access_we),
    .access_addr  (access_addr),
    .access_wdata (access_wdata),
    .ack_level    (ack_level),
    .access_rdata (access_rdata)
  );

  lrp_regs u_regs (
    .clk           (clk),
    .rst_n         (regs_rst_n),
    .reg_rst_n     (reg_rst_n),
    .req_level     (req_level),
    .access_we     (access_we),
    .access_addr   (access_addr),
    .access_wdata  (access_wdata),
    .ack_level     (ack_level),
    .access_rdata  (access_rdata),
    .frame_start   (cfg_load),
    .frame_active  (frame_busy),
    .frame_err_set (frame_err_set),
    .dmi_err_set   (dmi_err),
    .cfg_prior_en  (cfg_prior_en),
    .cfg_echo_min  (cfg_echo_min),
    .cfg_amb_tol   (cfg_amb_tol),
    .cfg_peak_min  (cfg_peak_min),
    .cfg_ks_slope  (cfg_ks_slope),
    .cfg_ks_min    (cfg_ks_min),
    .cfg_kp_slope  (cfg_kp_slope)
  );

  // ==========================================================================
  // Event landing and schedule
  // ==========================================================================

  logic                   admit_ok;
  logic                   event_start;
  logic                   first_reached;
  logic                   frame_end;
  logic                   pass_done;
  logic [PARTS-1:0]       bin_valid;
  logic [PARTS-1:0]       bin_first;
  logic [3*PARTS-1:0]     bin_cols;
  logic [8*ROWS-1:0]      bin_data;
  logic [1:0]             frame_base;
  logic                   read_go;
  logic [COL_W-1:0]       read_col;
  logic                   read_done;
  logic                   predict_go;
  logic                   predict_done;
  logic                   collect_go;
  logic [COL_W-1:0]       collect_col;
  logic                   collect_done;
  logic                   score_go;
  logic [COL_W-1:0]       score_col;
  logic                   score_left;
  logic                   score_right;
  logic                   score_done;
  logic                   score_idle;
  logic                   emit_idle;
  logic [1:0]             read_slot;
  logic [1:0]             collect_slot;
  logic [1:0]             score_slot;

  lrp_ev_land u_ev_land (
    .clk           (clk),
    .rst_n         (land_rst_n),
    .ev_valid      (ev_valid),
    .ev_ready      (ev_ready),
    .ev_data       (ev_data),
    .ev_last       (ev_last),
    .ev_sof        (ev_sof),
    .ev_eof        (ev_eof),
    .admit_ok      (admit_ok),
    .frame_busy    (frame_busy),
    .frame_start   (frame_start),
    .cfg_load      (cfg_load),
    .event_start   (event_start),
    .first_reached (first_reached),
    .frame_end     (frame_end),
    .pass_done     (pass_done),
    .frame_err     (frame_err),
    .bin_valid     (bin_valid),
    .bin_first     (bin_first),
    .bin_cols      (bin_cols),
    .bin_data      (bin_data)
  );

  // Framing errors reach the status register a cycle late: the landing
  // block lies across the die from the register block
  always_ff @(posedge clk) begin
    frame_err_set <= frame_err;
  end

  // Frame and event starts reach the schedule a cycle late, both together.
  // Its first decision on a new column comes cycles after either.
  logic gate_frame_start;
  logic gate_event_start;

  always_ff @(posedge clk) begin
    gate_frame_start <= frame_start;
    gate_event_start <= event_start;
  end

  // Frames are counted from rst_n, modulo 4, for the tags of the DMA
  // streams. The count steps at each frame start, so the first frame is 0.
  logic [1:0] frame_count;

  always_ff @(posedge clk) begin
    if (!gate_rst_n) begin
      frame_count <= 2'd3;
    end else if (gate_frame_start) begin
      frame_count <= frame_count + 2'd1;
    end
  end

  lrp_gate u_gate (
    .clk           (clk),
    .rst_n         (gate_rst_n),
    .frame_start   (gate_frame_start),
    .event_start   (gate_event_start),
    .first_reached (first_reached),
    .frame_end     (frame_end),
    .pass_done     (pass_done),
    .admit_ok      (admit_ok),
    .frame_busy    (frame_busy),
    .frame_base    (frame_base),
    .read_go       (read_go),
    .read_col      (read_col),
    .read_done     (read_done),
    .predict_go    (predict_go),
    .predict_done  (predict_done),
    .collect_go    (collect_go),
    .collect_col   (collect_col),
    .collect_done  (collect_done),
    .score_go      (score_go),
    .score_col     (score_col),
    .score_left    (score_left),
    .score_right   (score_right),
    .score_done    (score_done),
    .out_idle      (score_idle && emit_idle)
  );

  assign read_slot    = frame_base + read_col[1:0];
  assign collect_slot = frame_base + collect_col[1:0];
  assign score_slot   = frame_base + score_col[1:0];

  // ==========================================================================
  // Rings
  // ==========================================================================

  logic                   dmi_we;
  logic [1:0]             dmi_slot;
  logic [4:0]             dmi_addr;
  logic [REC_W-1:0]       dmi_wdata;
  logic [3:0]             slot_ok;
  logic                   predict_ce;
  logic [4:0]             predict_addr;
  logic                   collect_we;
  logic [1:0]             collect_ring_slot;
  logic [4:0]             collect_addr;
  logic [PAIR_W-1:0]      collect_wdata;
  logic [3:0]             score_pair_ce;
  logic [3:0]             score_rec_ce;
  logic [4:0]             score_addr;
  logic [4*PAIR_W-1:0]    pair_rdata;
  logic [4*REC_W-1:0]     rec_rdata;

  for (genvar s = 0; s < 4; s++) begin : g_ring
    logic [1:0]        pair_write;
    logic [4:0]        pair_addr [2];
    logic [PAIR_W-1:0] pair_wdata [2];
    logic              rec_write;
    logic              rec_predict;
    logic [REC_W-1:0]  rec_word;

    // Pair writes cross the die in two register steps of their own. A
    // column is scored only after its collection is counted, which is later
    // than its last write.
    always_ff @(posedge clk) begin
      if (!collect_rst_n) begin
        pair_write <= '0;
      end else begin
        pair_write <= {pair_write[0], collect_we && collect_ring_slot == 2'(s)};
      end
    end

    always_ff @(posedge clk) begin
      pair_addr[0]  <= collect_addr;
      pair_addr[1]  <= pair_addr[0];
      pair_wdata[0] <= collect_wdata;
      pair_wdata[1] <= pair_wdata[0];
    end

    assign rec_write   = dmi_we && dmi_slot == 2'(s);
    assign rec_predict = predict_ce && dmi_slot == 2'(s);

    lrp_sram_32x46 u_pair_ram (
      .clk     (clk),
      .scan_en (scan_en),
      .ce      (pair_write[1] || score_pair_ce[s]),
      .we      (pair_write[1]),
      .addr    (pair_write[1] ? pair_addr[1] : score_addr),
      .wdata   (pair_wdata[1]),
      .rdata   (pair_rdata[s*PAIR_W +: PAIR_W])
    );

    lrp_sram_32x46 u_rec_ram (
      .clk     (clk),
      .scan_en (scan_en),
      .ce      (rec_write || rec_predict || score_rec_ce[s]),
      .we      (rec_write),
      .addr    (rec_write ? dmi_addr : rec_predict ? predict_addr : score_addr),
      .wdata   (dmi_wdata),
      .rdata   (rec_word)
    );

    // A column whose read failed, or that was not read, holds no record
    assign rec_rdata[s*REC_W +: REC_W] = {rec_word[REC_W-1] && slot_ok[s], rec_word[REC_W-2:0]};
  end

  // ==========================================================================
  // Prior records and windows
  // ==========================================================================

  logic [PARTS-1:0]                win_we;
  logic [3*PARTS-1:0]              win_row;
  logic [PARTS*WINDOWS*WIN_W-1:0]  win_data;

  // The DMA-in block learns of a frame start a cycle after the schedule,
  // and of the frame's tag a cycle later, still cycles before the frame's
  // first read
  logic       dmi_frame_start;
  logic [1:0] dmi_frame_tag;

  always_ff @(posedge clk) begin
    dmi_frame_start <= gate_frame_start;
    dmi_frame_tag   <= frame_count;
  end

  lrp_dmi u_dmi (
    .clk         (clk),
    .rst_n       (dmi_rst_n),
    .dmi_tvalid  (dmi_tvalid),
    .dmi_tready  (dmi_tready),
    .dmi_tdata   (dmi_tdata),
    .dmi_tlast   (dmi_tlast),
    .frame_start (dmi_frame_start),
    .frame_tag   (dmi_frame_tag),
    .read_go     (read_go),
    .read_col    (read_col),
    .read_slot   (read_slot),
    .prior_en    (cfg_prior_en),
    .read_done   (read_done),
    .dmi_err     (dmi_err),
    .ring_we     (dmi_we),
    .ring_slot   (dmi_slot),
    .ring_addr   (dmi_addr),
    .ring_wdata  (dmi_wdata),
    .slot_ok     (slot_ok)
  );

  lrp_predict u_predict (
    .clk          (clk),
    .rst_n        (predict_rst_n),
    .predict_go   (predict_go),
    .predict_done (predict_done),
    .cfg_ks_slope (cfg_ks_slope),
    .cfg_ks_min   (cfg_ks_min),
    .cfg_kp_slope (cfg_kp_slope),
    .ring_ce      (predict_ce),
    .ring_addr    (predict_addr),
    .ring_rdata   (rec_rdata[dmi_slot*REC_W +: REC_W]),
    .win_we       (win_we),
    .win_row      (win_row),
    .win_data     (win_data)
  );

  // ==========================================================================
  // Candidates and scoring
  // ==========================================================================

  logic [PARTS-1:0]                    cand_valid;
  logic [PARTS-1:0]                    cand_ready;
  logic [PARTS*CANDIDATES*CAND_W-1:0]  cand_data;
  logic [1:0]                          bank_shift;
  logic [2*WINDOWS*CAND_W-1:0]         bank_head;
  logic                                emit_room;
  logic                                res_valid;
  logic                                res_point_valid;
  logic [2:0]                          res_index;
  logic [SCORE_W-1:0]                  res_score;
  logic [INT_W-1:0]                    res_intensity;
  logic [RANGE_W-1:0]                  res_range;
  logic                                res_confirmed;
  logic [MOTION_W-1:0]                 res_motion;

  lrp_collect u_collect (
    .clk          (clk),
    .rst_n        (collect_rst_n),
    .scan_en      (scan_en),
    .collect_go   (collect_go),
    .collect_slot (collect_slot),
    .collect_bank (collect_slot[0]),
    .collect_done (collect_done),
    .cand_valid   (cand_valid),
    .cand_ready   (cand_ready),
    .cand_data    (cand_data),
    .ring_we      (collect_we),
    .ring_slot    (collect_ring_slot),
    .ring_addr    (collect_addr),
    .ring_wdata   (collect_wdata),
    .bank_shift   (bank_shift),
    .bank_head    (bank_head)
  );

  lrp_score u_score (
    .clk             (clk),
    .rst_n           (score_rst_n),
    .score_go        (score_go),
    .score_slot      (score_slot),
    .score_bank      (score_slot[0]),
    .score_left      (score_left),
    .score_right     (score_right),
    .score_done      (score_done),
    .idle            (score_idle),
    .cfg_ks_slope    (cfg_ks_slope),
    .cfg_ks_min      (cfg_ks_min),
    .cfg_kp_slope    (cfg_kp_slope),
    .pair_ce         (score_pair_ce),
    .rec_ce          (score_rec_ce),
    .ring_addr       (score_addr),
    .pair_rdata      (pair_rdata),
    .rec_rdata       (rec_rdata),
    .bank_head       (bank_head),
    .bank_shift      (bank_shift),
    .room            (emit_room),
    .res_valid       (res_valid),
    .res_point_valid (res_point_valid),
    .res_index       (res_index),
    .res_score       (res_score),
    .res_intensity   (res_intensity),
    .res_range       (res_range),
    .res_confirmed   (res_confirmed),
    .res_motion      (res_motion)
  );

  // The output block clears its column count two cycles after the frame
  // starts, and takes the frame's tag a cycle later, long before the
  // frame's first result
  logic       emit_frame_start;
  logic [1:0] emit_frame_tag;

  always_ff @(posedge clk) begin
    emit_frame_start <= gate_frame_start;
    emit_frame_tag   <= frame_count;
  end

  // The column that is scored with no right neighbour is the frame's last.
  // It is known many cycles before its first result.
  logic             emit_last_known;
  logic [COL_W-1:0] emit_last_col;

  always_ff @(posedge clk) begin
    if (!emit_rst_n || emit_frame_start) begin
      emit_last_known <= 1'b0;
    end else if (score_go && !score_right) begin
      emit_last_known <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (score_go) begin
      emit_last_col <= score_col;
    end
  end

  lrp_emit u_emit (
    .clk             (clk),
    .rst_n           (emit_rst_n),
    .frame_start     (emit_frame_start),
    .frame_tag       (emit_frame_tag),
    .last_known      (emit_last_known),
    .last_col        (emit_last_col),
    .res_valid       (res_valid),
    .res_point_valid (res_point_valid),
    .res_index       (res_index),
    .res_score       (res_score),
    .res_intensity   (res_intensity),
    .res_range       (res_range),
    .res_confirmed   (res_confirmed),
    .res_motion      (res_motion),
    .room            (emit_room),
    .idle            (emit_idle),
    .pt_tvalid       (pt_tvalid),
    .pt_tready       (pt_tready),
    .pt_tdata        (pt_tdata),
    .pt_tlast        (pt_tlast),
    .dmo_tvalid      (dmo_tvalid),
    .dmo_tready      (dmo_tready),
    .dmo_tdata       (dmo_tdata),
    .dmo_tlast       (dmo_tlast)
  );

  // ==========================================================================
  // Partitions
  // ==========================================================================

  logic [24*PARTS-1:0] edge_w_out;
  logic [24*PARTS-1:0] edge_e_out;
  logic [24*PARTS-1:0] edge_w_in;
  logic [24*PARTS-1:0] edge_e_in;

  // Each partition's east output feeds its east neighbour's west input
  assign edge_w_in = {edge_e_out[0 +: 24*(PARTS-1)], 24'd0};
  assign edge_e_in = {24'd0, edge_w_out[24 +: 24*(PARTS-1)]};

  lrp_part u_part0 (
    .clk          (clk),
    .rst_n        (part_rst_n[0]),
    .part_index   (2'd0),
    .bin_valid    (bin_valid[0]),
    .bin_first    (bin_first[0]),
    .bin_cols     (bin_cols[0 +: 3]),
    .bin_data     (bin_data[0 +: 64]),
    .cfg_echo_min (cfg_echo_min),
    .cfg_amb_tol  (cfg_amb_tol),
    .cfg_peak_min (cfg_peak_min),
    .win_we       (win_we[0]),
    .win_row      (win_row[0 +: 3]),
    .win_data     (win_data[0 +: WINDOWS*WIN_W]),
    .cand_valid   (cand_valid[0]),
    .cand_ready   (cand_ready[0]),
    .cand_data    (cand_data[0 +: CANDIDATES*CAND_W]),
    .edge_w_out   (edge_w_out[0 +: 24]),
    .edge_e_out   (edge_e_out[0 +: 24]),
    .edge_w_in    (edge_w_in[0 +: 24]),
    .edge_e_in    (edge_e_in[0 +: 24]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[0 +: PART_SCAN_CHAINS]),
    .scan_out     (scan_out[0 +: PART_SCAN_CHAINS])
  );

  lrp_part u_part1 (
    .clk          (clk),
    .rst_n        (part_rst_n[1]),
    .part_index   (2'd1),
    .bin_valid    (bin_valid[1]),
    .bin_first    (bin_first[1]),
    .bin_cols     (bin_cols[3 +: 3]),
    .bin_data     (bin_data[64 +: 64]),
    .cfg_echo_min (cfg_echo_min),
    .cfg_amb_tol  (cfg_amb_tol),
    .cfg_peak_min (cfg_peak_min),
    .win_we       (win_we[1]),
    .win_row      (win_row[3 +: 3]),
    .win_data     (win_data[1*WINDOWS*WIN_W +: WINDOWS*WIN_W]),
    .cand_valid   (cand_valid[1]),
    .cand_ready   (cand_ready[1]),
    .cand_data    (cand_data[1*CANDIDATES*CAND_W +: CANDIDATES*CAND_W]),
    .edge_w_out   (edge_w_out[24 +: 24]),
    .edge_e_out   (edge_e_out[24 +: 24]),
    .edge_w_in    (edge_w_in[24 +: 24]),
    .edge_e_in    (edge_e_in[24 +: 24]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[1*PART_SCAN_CHAINS +: PART_SCAN_CHAINS]),
    .scan_out     (scan_out[1*PART_SCAN_CHAINS +: PART_SCAN_CHAINS])
  );

  lrp_part u_part2 (
    .clk          (clk),
    .rst_n        (part_rst_n[2]),
    .part_index   (2'd2),
    .bin_valid    (bin_valid[2]),
    .bin_first    (bin_first[2]),
    .bin_cols     (bin_cols[6 +: 3]),
    .bin_data     (bin_data[128 +: 64]),
    .cfg_echo_min (cfg_echo_min),
    .cfg_amb_tol  (cfg_amb_tol),
    .cfg_peak_min (cfg_peak_min),
    .win_we       (win_we[2]),
    .win_row      (win_row[6 +: 3]),
    .win_data     (win_data[2*WINDOWS*WIN_W +: WINDOWS*WIN_W]),
    .cand_valid   (cand_valid[2]),
    .cand_ready   (cand_ready[2]),
    .cand_data    (cand_data[2*CANDIDATES*CAND_W +: CANDIDATES*CAND_W]),
    .edge_w_out   (edge_w_out[48 +: 24]),
    .edge_e_out   (edge_e_out[48 +: 24]),
    .edge_w_in    (edge_w_in[48 +: 24]),
    .edge_e_in    (edge_e_in[48 +: 24]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[2*PART_SCAN_CHAINS +: PART_SCAN_CHAINS]),
    .scan_out     (scan_out[2*PART_SCAN_CHAINS +: PART_SCAN_CHAINS])
  );

  lrp_part u_part3 (
    .clk          (clk),
    .rst_n        (part_rst_n[3]),
    .part_index   (2'd3),
    .bin_valid    (bin_valid[3]),
    .bin_first    (bin_first[3]),
    .bin_cols     (bin_cols[9 +: 3]),
    .bin_data     (bin_data[192 +: 64]),
    .cfg_echo_min (cfg_echo_min),
    .cfg_amb_tol  (cfg_amb_tol),
    .cfg_peak_min (cfg_peak_min),
    .win_we       (win_we[3]),
    .win_row      (win_row[9 +: 3]),
    .win_data     (win_data[3*WINDOWS*WIN_W +: WINDOWS*WIN_W]),
    .cand_valid   (cand_valid[3]),
    .cand_ready   (cand_ready[3]),
    .cand_data    (cand_data[3*CANDIDATES*CAND_W +: CANDIDATES*CAND_W]),
    .edge_w_out   (edge_w_out[72 +: 24]),
    .edge_e_out   (edge_e_out[72 +: 24]),
    .edge_w_in    (edge_w_in[72 +: 24]),
    .edge_e_in    (edge_e_in[72 +: 24]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[3*PART_SCAN_CHAINS +: PART_SCAN_CHAINS]),
    .scan_out     (scan_out[3*PART_SCAN_CHAINS +: PART_SCAN_CHAINS])
  );

  assign scan_out[SCAN_CHAINS-1:PARTS*PART_SCAN_CHAINS] = '0;

endmodule
